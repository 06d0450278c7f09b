# Final timing reports and scan capture timing
# These targets read the final results as they stand and build nothing, so
# a missing result fails with its path. Each session loads one corner.

REPORTS_OUT    ?= $(BUILD)/reports/final
REPORT_JOBS    ?= 2
REPORT_TIMEOUT ?= 1800
FINAL_REPORTS   = $(PYTHON) $(FLOW_DIR)/tools/final_reports.py
REPORT_RUN      = --out $(REPORTS_OUT) --jobs $(REPORT_JOBS) --timeout $(REPORT_TIMEOUT)
FLAT_INPUTS     = --chip-netlist $(CHIP_RESULTS)/6_final.v --chan-netlist $(CHAN_RESULTS)/6_final.v \
                  --chip-spef $(CHIP_RESULTS)/6_final.spef --chan-spef $(CHAN_RESULTS)/6_final.spef

.PHONY: final-reports final-reports-chan final-reports-chip final-reports-clocks flat-capture

# Both levels in func and shift at the slow, typ and fast corners, the flat
# clock tables, then one summary. A part that fails leaves the others
# running, and the summary marks it.
final-reports:
	@rm -rf $(addprefix $(REPORTS_OUT)/,fce_chan fce_chip flat summary.tsv summary.txt)
	@status=0; \
	for target in final-reports-chan final-reports-chip final-reports-clocks; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	$(FINAL_REPORTS) summary --out $(REPORTS_OUT) || status=1; \
	exit $$status

final-reports-chan:
	$(FINAL_REPORTS) level fce_chan --odb $(CHAN_RESULTS)/6_final.odb --spef $(CHAN_RESULTS)/6_final.spef \
	  --sdc $(CHAN_SDC) $(REPORT_RUN)

# The top reads the partition's timing view of each corner.
final-reports-chip:
	$(FINAL_REPORTS) level fce_chip --odb $(CHIP_RESULTS)/6_final.odb --spef $(CHIP_RESULTS)/6_final.spef \
	  --sdc '$(FLOW_DIR)/fce_chip/{mode}.sdc' --views $(CHAN_VIEWS) $(REPORT_RUN)

# Insertion delay, skew and crossing skew of each partition instance
final-reports-clocks:
	$(FINAL_REPORTS) clocks $(FLAT_INPUTS) $(REPORT_RUN)

# Scan capture, flat at the slow and fast corners: test_mode high, scan_en
# low and every register on clk_core at the shift clock
CAPTURE_OUT ?= $(REPORTS_OUT)/flat_capture
flat-capture:
	$(FLAT) timing --modes capture --corners slow fast --jobs $(REPORT_JOBS) --timeout $(REPORT_TIMEOUT) \
	  $(FLAT_INPUTS) --out $(CAPTURE_OUT)
