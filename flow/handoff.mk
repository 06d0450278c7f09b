# Hand-off views of both levels

HANDOFF_OUT    ?= $(BUILD)/handoff
HANDOFF_CHAN    = $(HANDOFF_OUT)/fce_chan
HANDOFF_CHIP    = $(HANDOFF_OUT)/fce_chip
HANDOFF_WORK    = $(HANDOFF_OUT)_work
HANDOFF_SCRIPT  = $(FLOW_DIR)/tools/handoff_views.tcl
HANDOFF_CORNERS = slow typ fast

# Inputs
# The views are made from the results as they stand. The hand-off never
# runs a flow stage, and stops at the first result that is not there.
CHAN_FINAL = $(addprefix $(CHAN_RESULTS)/6_final.,odb v spef gds)
CHIP_FINAL = $(addprefix $(CHIP_RESULTS)/6_final.,odb v spef) $(CHIP_SIGNOFF_GDS)
CHAN_VIEW_FILES = $(CHAN_VIEWS)/fce_chan.lef $(foreach corner,$(HANDOFF_CORNERS),$(CHAN_VIEWS)/fce_chan_$(corner).lib)
$(CHAN_FINAL) $(CHIP_FINAL) $(CHAN_VIEW_FILES):
	@echo "handoff: $@ is missing, the flow has not written it"; exit 1

# An openroad session of a level on its final database
# It runs in the level's folder under HANDOFF_WORK, which takes its log and
# the extractor's scratch file, so that nothing is written into the build.
handoff_run = mkdir -p $(HANDOFF_WORK)/$(1) && cd $(HANDOFF_WORK)/$(1) && \
  $(2) LOG_DIR=$(HANDOFF_WORK)/$(1) REPORTS_DIR=$(HANDOFF_WORK)/$(1) OBJECTS_DIR=$(HANDOFF_WORK)/$(1) run

# A view that a failed session leaves half written is deleted, so that the
# next run writes it again.
.DELETE_ON_ERROR:

.PHONY: handoff handoff-chan handoff-chip
handoff: scan-description handoff-chan handoff-chip

# fce_chan
CHAN_HANDOFF = $(addprefix $(HANDOFF_CHAN)/fce_chan,.gds .lef .v _lvs.v _func.sdc _shift.sdc \
                 $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef)) \
               $(HANDOFF_CHAN)/source/fce_chan.sdc
handoff-chan: $(CHAN_HANDOFF)

$(HANDOFF_CHAN)/fce_chan.gds: $(CHAN_RESULTS)/6_final.gds
$(HANDOFF_CHAN)/fce_chan.v: $(CHAN_RESULTS)/6_final.v
$(HANDOFF_CHAN)/fce_chan.lef: $(CHAN_VIEWS)/fce_chan.lef
$(HANDOFF_CHAN)/source/fce_chan.sdc: $(CHAN_SDC)
$(HANDOFF_CHAN)/fce_chan.gds $(HANDOFF_CHAN)/fce_chan.v $(HANDOFF_CHAN)/fce_chan.lef \
$(HANDOFF_CHAN)/source/fce_chan.sdc:
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_CHAN)/fce_chan_%.lib: $(CHAN_VIEWS)/fce_chan_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_CHAN)/fce_chan_lvs.v: $(CHAN_RESULTS)/6_final.odb $(HANDOFF_SCRIPT)
	$(call handoff_run,fce_chan,$(CHAN_ORFS)) RUN_SCRIPT=$(HANDOFF_SCRIPT) RUN_LOG_NAME_STEM=lvs \
	  HANDOFF_VIEW=lvs HANDOFF_DIR=$(@D)

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHAN)/fce_chan_$(corner).spef) &: \
    $(CHAN_RESULTS)/6_final.odb $(HANDOFF_SCRIPT)
	$(call handoff_run,fce_chan,$(CHAN_ORFS)) RUN_SCRIPT=$(HANDOFF_SCRIPT) RUN_LOG_NAME_STEM=spef \
	  HANDOFF_VIEW=spef HANDOFF_DIR=$(@D)

# The partition's constraints pick their mode from SIGNOFF_MODE.
$(HANDOFF_CHAN)/fce_chan_%.sdc: $(CHAN_SDC) $(CHAN_RESULTS)/6_final.odb $(CHAN_RESULTS)/6_final.spef \
    $(HANDOFF_SCRIPT)
	$(call handoff_run,fce_chan,$(CHAN_ORFS)) RUN_SCRIPT=$(HANDOFF_SCRIPT) RUN_LOG_NAME_STEM=sdc_$* \
	  SIGNOFF_MODE=$* HANDOFF_VIEW=sdc HANDOFF_SDC=$(CHAN_SDC) HANDOFF_MODE=$* HANDOFF_DIR=$(@D)

# fce_chip
CHIP_HANDOFF = $(addprefix $(HANDOFF_CHIP)/fce_chip,.gds .lef .v _lvs.v _func.sdc _shift.sdc \
                 $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef)) \
               $(HANDOFF_CHIP)/source/func.sdc $(HANDOFF_CHIP)/source/shift.sdc
handoff-chip: $(CHIP_HANDOFF)

$(HANDOFF_CHIP)/fce_chip.gds: $(CHIP_SIGNOFF_GDS)
$(HANDOFF_CHIP)/fce_chip.v: $(CHIP_RESULTS)/6_final.v
$(HANDOFF_CHIP)/fce_chip.gds $(HANDOFF_CHIP)/fce_chip.v:
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_CHIP)/source/%.sdc: $(FLOW_DIR)/fce_chip/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_CHIP)/fce_chip.lef: $(CHIP_RESULTS)/6_final.odb $(HANDOFF_SCRIPT)
	$(call handoff_run,fce_chip,$(CHIP_ORFS)) RUN_SCRIPT=$(HANDOFF_SCRIPT) RUN_LOG_NAME_STEM=lef \
	  HANDOFF_VIEW=lef HANDOFF_DIR=$(@D)

$(HANDOFF_CHIP)/fce_chip_lvs.v: $(CHIP_RESULTS)/6_final.odb $(HANDOFF_SCRIPT)
	$(call handoff_run,fce_chip,$(CHIP_ORFS)) RUN_SCRIPT=$(HANDOFF_SCRIPT) RUN_LOG_NAME_STEM=lvs \
	  HANDOFF_VIEW=lvs HANDOFF_DIR=$(@D)

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHIP)/fce_chip_$(corner).spef) &: \
    $(CHIP_RESULTS)/6_final.odb $(HANDOFF_SCRIPT)
	$(call handoff_run,fce_chip,$(CHIP_ORFS)) RUN_SCRIPT=$(HANDOFF_SCRIPT) RUN_LOG_NAME_STEM=spef \
	  HANDOFF_VIEW=spef HANDOFF_DIR=$(@D)

$(HANDOFF_CHIP)/fce_chip_%.sdc: $(FLOW_DIR)/fce_chip/%.sdc $(CHIP_RESULTS)/6_final.odb \
    $(CHIP_RESULTS)/6_final.spef $(HANDOFF_SCRIPT)
	$(call handoff_run,fce_chip,$(CHIP_ORFS)) RUN_SCRIPT=$(HANDOFF_SCRIPT) RUN_LOG_NAME_STEM=sdc_$* \
	  HANDOFF_VIEW=sdc HANDOFF_SDC=$< HANDOFF_MODE=$* HANDOFF_DIR=$(@D)

# The top's timing views come from its func constraints, written as the
# partition's are (flow/tools/abstract.tcl), one corner per session. The
# top's configuration reads no typical fce_chan view, so the typical
# session is given it here.
CHIP_TYP_LIBS = $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib $(CHAN_VIEWS)/fce_chan_typ.lib
$(HANDOFF_CHIP)/fce_chip_%.lib: $(CHIP_RESULTS)/6_final.odb $(CHIP_RESULTS)/6_final.spef $(CHIP_SDC) \
    $(CHAN_VIEWS)/fce_chan_%.lib $(FLOW_DIR)/tools/abstract.tcl
	$(call handoff_run,fce_chip,$(CHIP_ORFS)) RUN_SCRIPT=$(FLOW_DIR)/tools/abstract.tcl \
	  RUN_LOG_NAME_STEM=lib_$* CORNERS=$* HAND_OFF_VIEWS=1 EXTRA_TYP_LIBS="$(CHIP_TYP_LIBS)" \
	  ABSTRACT_ODB=6_final.odb ABSTRACT_SPEF=6_final.spef ABSTRACT_VIEW=$* ABSTRACT_DIR=$(@D)

# Read-back test
# It reads the views in HANDOFF_OUT as they stand, then spoiled copies of
# the first level's views, each of which must fail its own check.
HANDOFF_LEVELS ?= fce_chan fce_chip
HANDOFF_CELLS   = $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef) \
                  $(wildcard $(KIT)/sg13g2_sram/lef/RM_IHPSG13_*.lef) $(HANDOFF_CHAN)/fce_chan.lef
HANDOFF_CHECK   = $(PYTHON) $(PROJECT_DIR)/tests/handoff/check_views.py --cells $(HANDOFF_CELLS)
HANDOFF_SPOIL   = $(PYTHON) $(PROJECT_DIR)/tests/handoff/spoil.py
HANDOFF_CASES   = lef.pins:lef_pin spef.nets.slow:spef_net

.PHONY: handoff-check
handoff-check:
	@status=0; \
	for level in $(HANDOFF_LEVELS); do \
	  $(HANDOFF_CHECK) --level $$level --views $(HANDOFF_OUT)/$$level || status=1; \
	done; \
	exit $$status
	@level=$(firstword $(HANDOFF_LEVELS)); \
	for entry in $(HANDOFF_CASES); do \
	  check=$${entry%%:*}; spoil=$${entry#*:}; copy=$(HANDOFF_WORK)/spoiled/$$spoil; \
	  $(HANDOFF_SPOIL) $$spoil --level $$level --views $(HANDOFF_OUT)/$$level --out $$copy || exit 1; \
	  if $(HANDOFF_CHECK) --level $$level --views $$copy > $$copy.log 2>&1; then \
	    echo "FAIL handoff-check passed a spoiled copy ($$spoil)"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$check $$level:" $$copy.log || \
	    { echo "FAIL handoff-check: $$spoil failed for another reason"; exit 1; }; \
	  if grep -q "could not be checked" $$copy.log; then \
	    echo "FAIL handoff-check: $$spoil did not read"; exit 1; \
	  fi; \
	  echo "PASS rejected $$spoil: $$(grep "^FAIL $$check " $$copy.log | head -1 | cut -c1-100)"; \
	done
