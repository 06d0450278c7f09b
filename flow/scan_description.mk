# Scan chains for the tester, described from the final netlists and the
# stitcher's records as they stand. Nothing is built here, and a missing
# input fails.
HANDOFF_OUT  ?= $(BUILD)/handoff
SCAN_DESCRIBE = $(PYTHON) $(FLOW_DIR)/tools/scan_description.py
SCAN_SPOILED  = $(HANDOFF_OUT)_work/scan_spoiled

# $(1) case, $(2) netlist, $(3) record, $(4) the FAIL line it must give
define scan_description_case
	@if $(SCAN_DESCRIBE) fce_chan $(2) $(3) --out $(SCAN_SPOILED)/$(1) > $(SCAN_SPOILED)/$(1).log 2>&1; then \
	  echo "scan description passed the spoiled $(1)"; exit 1; \
	fi
	@grep -q '$(4)' $(SCAN_SPOILED)/$(1).log || \
	  { cat $(SCAN_SPOILED)/$(1).log; echo "scan description failed on the spoiled $(1) for another reason"; exit 1; }
	@echo "scan description rejected the spoiled $(1): $$(grep '$(4)' $(SCAN_SPOILED)/$(1).log | head -1 | cut -c1-110)"
endef

# The partition, then a copy of its netlist whose chain skips one flop and
# a copy of its record with one line spoiled, then the chip
.PHONY: scan-description
scan-description:
	$(SCAN_DESCRIBE) fce_chan $(CHAN_RESULTS)/6_final.v $(CHAN_RESULTS)/scan_chains.txt --out $(HANDOFF_OUT)/scan
	@mkdir -p $(SCAN_SPOILED)
	@$(SCAN_DESCRIBE) spoil fce_chan $(CHAN_RESULTS)/6_final.v $(CHAN_RESULTS)/scan_chains.txt \
	  --out $(SCAN_SPOILED)/fce_chan.v
	$(call scan_description_case,netlist,$(SCAN_SPOILED)/fce_chan.v,$(CHAN_RESULTS)/scan_chains.txt,^FAIL link fce_chan )
	@sed '2s/^flop /flop-/' $(CHAN_RESULTS)/scan_chains.txt > $(SCAN_SPOILED)/scan_chains.txt
	@! cmp -s $(CHAN_RESULTS)/scan_chains.txt $(SCAN_SPOILED)/scan_chains.txt || \
	  { echo "the record's second line is not a flop"; exit 1; }
	$(call scan_description_case,record,$(CHAN_RESULTS)/6_final.v,$(SCAN_SPOILED)/scan_chains.txt,^FAIL .*cannot parse)
	$(SCAN_DESCRIBE) fce_chip $(CHIP_RESULTS)/6_final.v $(CHIP_RESULTS)/scan_chains.txt \
	  $(CHAN_RESULTS)/6_final.v $(CHAN_RESULTS)/scan_chains.txt --out $(HANDOFF_OUT)/scan
