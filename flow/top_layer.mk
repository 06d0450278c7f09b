# Signal wiring above TopMetal1 on the routed top
# The target reads the final database as it stands and builds nothing, so a
# missing database fails with its path.

TOP_LAYER_OUT   ?= $(BUILD)/own/top_layer
TOP_LAYER_DEF    = $(TOP_LAYER_OUT)/6_final.def
TOP_LAYER_LEFS   = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
                   $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
TOP_LAYER_CHECK  = $(PYTHON) $(FLOW_DIR)/tools/top_layer_check.py
OPENROAD_EXE    ?= openroad

.PHONY: top-layer-check
top-layer-check:
	@mkdir -p $(TOP_LAYER_OUT)
	@test -f $(CHIP_RESULTS)/6_final.odb || { echo "FAIL top_layer no database $(CHIP_RESULTS)/6_final.odb"; exit 1; }
# DEF of the final database, written again when the database is newer
	@if [ ! -f $(TOP_LAYER_DEF) ] || [ $(CHIP_RESULTS)/6_final.odb -nt $(TOP_LAYER_DEF) ]; then \
	  rm -f $(TOP_LAYER_DEF); \
	  printf 'read_db %s\nwrite_def %s\n' $(CHIP_RESULTS)/6_final.odb $(TOP_LAYER_DEF).partial \
	    > $(TOP_LAYER_OUT)/write_def.tcl; \
	  $(OPENROAD_EXE) -no_init -no_splash -exit -threads 2 $(TOP_LAYER_OUT)/write_def.tcl \
	    > $(TOP_LAYER_OUT)/write_def.log 2>&1 && mv $(TOP_LAYER_DEF).partial $(TOP_LAYER_DEF) || \
	    { echo "FAIL top_layer write_def failed, see $(TOP_LAYER_OUT)/write_def.log"; exit 1; }; \
	fi
	$(TOP_LAYER_CHECK) $(TOP_LAYER_DEF) --lef $(TOP_LAYER_LEFS)
# A copy with one TopMetal2 wire across the die's centre on the first signal
# net of NETS, which the check must reject
	@rm -f $(TOP_LAYER_OUT)/spoiled_net.txt
	@awk '/^DIEAREA/ { x = ($$3 + $$7) / 2; y = ($$4 + $$8) / 2 } \
	  /^NETS / { nets = 1 } \
	  nets && !done && /^    - / { name = $$2; signal = 1 } \
	  nets && !done && /\+ USE (POWER|GROUND)/ { signal = 0 } \
	  nets && !done && signal && / ;$$/ { \
	    sub(/ ;$$/, sprintf("\n      + ROUTED TopMetal2 ( %d %d ) ( %d %d ) ;", x - 10000, y, x + 10000, y)); \
	    done = 1; print name > "$(TOP_LAYER_OUT)/spoiled_net.txt" } \
	  { print }' $(TOP_LAYER_DEF) > $(TOP_LAYER_OUT)/spoiled.def
	@test -s $(TOP_LAYER_OUT)/spoiled_net.txt || { echo "FAIL top_layer no signal net to spoil"; exit 1; }
	@if $(TOP_LAYER_CHECK) $(TOP_LAYER_OUT)/spoiled.def --lef $(TOP_LAYER_LEFS) \
	    > $(TOP_LAYER_OUT)/spoiled.log 2>&1; then \
	  echo "FAIL top_layer passed a DEF with a TopMetal2 wire"; exit 1; \
	fi
	@grep -qF "FAIL net $$(cat $(TOP_LAYER_OUT)/spoiled_net.txt) layer TopMetal2 wire" $(TOP_LAYER_OUT)/spoiled.log || \
	  { cat $(TOP_LAYER_OUT)/spoiled.log; echo "FAIL top_layer failed on the spoiled DEF for another reason"; exit 1; }
	@echo "PASS rejected spoiled.def: $$(grep '^FAIL net ' $(TOP_LAYER_OUT)/spoiled.log | head -1 | cut -c1-100)"
