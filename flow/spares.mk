# Spare cells and metal revision ties of both levels on their final
# databases, with the table of each, then spoiled databases that the check
# must reject. The revision's expected value is the RTL's default.
SPARE_CHECK     = $(FLOW_DIR)/tools/spare_cells.tcl
SPARE_OUT       = $(BUILD)/own/spares
SPARE_STAGE    ?= 6_final.odb
METAL_REV_VALUE = $(shell sed -n "s/^ *parameter logic \[2:0\] METAL_REV = 3'd\([0-7]\)\$$/\1/p" $(PROJECT_DIR)/rtl/fce_chip.sv)
CHAN_SPARE_CASES = spares.placement:spare_resized spares.clocks:spare_unclocked spares.supplies:spare_supply_open
CHIP_SPARE_CASES = spares.inputs:spare_input_open metal_rev.bit0:metal_rev_lost

# $(1) flow command, $(2) level, $(3) results folder, $(4) revision value
spare_run = $(1) run RUN_SCRIPT=$(SPARE_CHECK) SPARE_ODB=$(SPARE_STAGE) SPARE_TREE=1 \
              SPARE_TABLE=$(3)/spare_cells.csv METAL_REV_VALUE=$(4)

# $(1) flow command, $(2) level, $(3) results folder, $(4) revision value, $(5) cases
define spare_cases
	@for entry in $(5); do \
	  check=$${entry%%:*}; name=$${entry#*:}; log=$(SPARE_OUT)/$(2)_$$name.log; \
	  if $(call spare_run,$(1),$(2),$(3),$(4)) RUN_LOG_NAME_STEM=spare_$$name \
	      SPARE_CASE=$(CASES)/$$name.tcl > $$log 2>&1; then \
	    echo "spare-check passed $$name"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$check:" $$log || { echo "spare-check failed on $$name for another reason"; exit 1; }; \
	  echo "spare-check rejected $$name: $$(grep "^FAIL $$check:" $$log | head -1 | cut -c1-110)"; \
	done
endef

.PHONY: spare-check
spare-check: chan-final chip-final
	@mkdir -p $(SPARE_OUT)
	@test -n "$(METAL_REV_VALUE)" || { echo "FAIL spare-check: no METAL_REV default in fce_chip.sv"; exit 1; }
	$(call spare_run,$(CHAN_ORFS),fce_chan,$(CHAN_RESULTS),) RUN_LOG_NAME_STEM=spare_cells \
	  SPARE_REPORT=$(SPARE_OUT)/fce_chan_spares.csv
	$(call spare_run,$(CHIP_ORFS),fce_chip,$(CHIP_RESULTS),$(METAL_REV_VALUE)) RUN_LOG_NAME_STEM=spare_cells \
	  SPARE_REPORT=$(SPARE_OUT)/fce_chip_spares.csv
	$(call spare_cases,$(CHAN_ORFS),fce_chan,$(CHAN_RESULTS),,$(CHAN_SPARE_CASES))
	$(call spare_cases,$(CHIP_ORFS),fce_chip,$(CHIP_RESULTS),$(METAL_REV_VALUE),$(CHIP_SPARE_CASES))
