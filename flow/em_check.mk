# Supply current density of the sign-off power runs against the kit's DC limits
# The target reads what sign-off wrote as it stands and builds nothing, so a
# level without a power run fails. EM_SIGNOFF names another sign-off folder.

EM_SIGNOFF ?= $(BUILD)/signoff
EM_OUT     ?= $(BUILD)/own/em
EM_CHECK    = $(PYTHON) $(FLOW_DIR)/tools/em_check.py --lef $(EM_LEF) --cells $(EM_CELLS)
EM_LEF      = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
EM_CELLS    = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
              $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
              $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
              $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
              $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
              $(CHAN_VIEWS)/fce_chan.lef
EM_SPOILED  = $(EM_OUT)/spoiled

# Both levels, then a copy of the partition's VDD file whose worst row
# carries twice its limit, which must fail on that layer alone
.PHONY: em-check
em-check:
	@status=0; rm -f $(EM_OUT)/worst.tsv; \
	$(EM_CHECK) --nets VDD VSS --out $(EM_OUT) \
	  --level fce_chan $(EM_SIGNOFF)/fce_chan/layout/final.def $(EM_SIGNOFF)/fce_chan/ir/*.current.csv \
	  --level fce_chip $(EM_SIGNOFF)/fce_chip/layout/final.def $(EM_SIGNOFF)/fce_chip/ir/*.current.csv \
	  || status=1; \
	rm -rf $(EM_SPOILED); mkdir -p $(EM_SPOILED); \
	set -- $$(awk -F'\t' '$$1 == "fce_chan" && $$2 == "VDD" && $$4 > 0 { print $$3, $$4, $$5, $$6; exit }' \
	  $(EM_OUT)/worst.tsv 2>/dev/null); \
	if [ $$# -ne 4 ]; then echo "FAIL em-check: no fce_chan VDD row to spoil"; exit 1; fi; \
	layer=$$1; ratio=$$2; original=$$3; line=$$4; \
	awk -F, -v OFS=, -v line=$$line -v ratio=$$ratio \
	  'NR == line { $$7 = sprintf("%.4e", $$7 * 2 / ratio) } { print }' $$original > $(EM_SPOILED)/VDD.current.csv; \
	if cmp -s $$original $(EM_SPOILED)/VDD.current.csv; then \
	  echo "FAIL em-check: line $$line of $$original was not changed"; exit 1; \
	fi; \
	if $(EM_CHECK) --nets VDD --out $(EM_SPOILED) \
	    --level fce_chan $(EM_SIGNOFF)/fce_chan/layout/final.def $(EM_SPOILED)/VDD.current.csv \
	    > $(EM_SPOILED)/run.log 2>&1; then \
	  echo "FAIL em-check passed a VDD file with one $$layer row at twice its limit"; status=1; \
	elif grep -q "^FAIL em-check: fce_chan VDD $$layer 1 of " $(EM_SPOILED)/run.log && \
	    [ $$(grep -c '^FAIL em-check: fce_chan' $(EM_SPOILED)/run.log) -eq 1 ]; then \
	  echo "em-check rejected the spoiled VDD file as expected:" \
	    "$$(grep '^FAIL em-check: fce_chan' $(EM_SPOILED)/run.log)"; \
	else \
	  cat $(EM_SPOILED)/run.log; echo "FAIL em-check failed on the spoiled VDD file for another reason"; status=1; \
	fi; \
	exit $$status
