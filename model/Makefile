# Murphi models of the pool protocol and the lookup pipeline
#
#   make            generate, build and check every model
#   make variants   check that each broken variant fails with its check

BUILD   := ../build/model
RUMUR   := rumur
CC      := cc
CFLAGS  := -O2 -mcx16 -pthread
THREADS := 4
LIMIT_S := 300

RUMUR_FLAGS := --deadlock-detection stuttering --colour off --quiet

RUNS := pool_protocol lookup_pipeline lookup_pipeline_chains

.PHONY: all variants variant clean $(RUNS)
.SECONDARY:

all: $(RUNS)

$(RUNS): %: $(BUILD)/%.log

# The lookup model also runs with two buckets and three values, where
# chains fill up and rotate.
$(BUILD)/pool_protocol.m: pool_protocol.m | $(BUILD)
	cp $< $@

$(BUILD)/lookup_pipeline.m: lookup_pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/lookup_pipeline_chains.m: lookup_pipeline.m | $(BUILD)
	sed -e 's/^  BUCKETS: 3;/  BUCKETS: 2;/' -e 's/^  TAGS: 2;/  TAGS: 3;/' $< > $@
	grep -q '^  BUCKETS: 2;' $@ && grep -q '^  TAGS: 3;' $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

# A run passes only when the verifier ends within the time limit, exits
# cleanly and reports no error; a time-out or a cut-off run fails.
$(BUILD)/%.log: $(BUILD)/%
	@echo "checking $*"
	@start=$$(date +%s); \
	  timeout $(LIMIT_S) $< > $@.tmp 2>&1; rc=$$?; \
	  secs=$$(( $$(date +%s) - start )); \
	  if [ $$rc -eq 124 ]; then echo "$*: not finished within $(LIMIT_S) s"; exit 1; fi; \
	  if [ $$rc -ne 0 ]; then grep -m1 -A2 "error trace for" $@.tmp; echo "$*: failed ($$rc)"; exit 1; fi; \
	  grep -q "No error found" $@.tmp || { echo "$*: no verdict"; exit 1; }; \
	  states=$$(grep -E "states, .* rules fired" $@.tmp | sed 's/^[[:space:]]*//'); \
	  echo "$*: no error, $$states ($$secs s)"; \
	  mv $@.tmp $@

$(BUILD):
	mkdir -p $@

# Each variant changes one rule. Its run must stop with the error named
# here; the runs use one thread so that the first error is always the same.
pool_protocol_expect_1 := request into a full port buffer
pool_protocol_expect_2 := response out of order
pool_protocol_expect_3 := ownership: free list exact
pool_protocol_expect_4 := data: watched record held exactly once
pool_protocol_expect_5 := deadlock
pool_protocol_expect_6 := chain longer than the limit
pool_protocol_expect_7 := data: watched record held exactly once
pool_protocol_expect_8 := ownership: quiet chains hold exactly
pool_protocol_expect_9 := ownership: free list exact

lookup_pipeline_expect_1 := record compares while a walk slot still owns its bucket
lookup_pipeline_expect_2 := record compares while a walk slot still owns its bucket
lookup_pipeline_expect_3 := record compares against a line that an older record will still write
lookup_pipeline_expect_4 := merge lost: watched record held exactly once
lookup_pipeline_expect_6 := deadlock
lookup_pipeline_expect_7 := merge lost: watched record held exactly once
lookup_pipeline_expect_8 := read and write meet in one bank
lookup_pipeline_expect_9 := record needs a walk slot and none is idle
lookup_pipeline_expect_10 := walk slot's bucket write finds no free write cycle

lookup_pipeline_chains_expect_5 := chain longer than the limit

POOL_VARIANTS   := 1 2 3 4 5 6 7 8 9
LOOKUP_VARIANTS := 1 2 3 4 6 7 8 9 10
CHAINS_VARIANTS := 5

variants: | $(BUILD)
	@fail=0; \
	for v in $(POOL_VARIANTS); do \
	  $(MAKE) --no-print-directory variant RUN=pool_protocol V=$$v || fail=1; done; \
	for v in $(LOOKUP_VARIANTS); do \
	  $(MAKE) --no-print-directory variant RUN=lookup_pipeline V=$$v || fail=1; done; \
	for v in $(CHAINS_VARIANTS); do \
	  $(MAKE) --no-print-directory variant RUN=lookup_pipeline_chains V=$$v || fail=1; done; \
	exit $$fail

variant: $(BUILD)/$(RUN).m
	@out=$(BUILD)/$(RUN)_v$(V); \
	  sed 's/^  VARIANT: 0;/  VARIANT: $(V);/' $< > $$out.m; \
	  grep -q '^  VARIANT: $(V);' $$out.m || exit 1; \
	  $(RUMUR) $(RUMUR_FLAGS) --threads 1 --output $$out.c $$out.m || exit 1; \
	  $(CC) $(CFLAGS) -o $$out $$out.c || exit 1; \
	  timeout $(LIMIT_S) $$out > $$out.log 2>&1; rc=$$?; \
	  if [ $$rc -eq 124 ]; then echo "$(RUN) variant $(V): not finished"; exit 1; fi; \
	  msg=$$(grep -m1 -A2 "error trace for" $$out.log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	  if [ -z "$$msg" ]; then echo "$(RUN) variant $(V): no error found"; exit 1; fi; \
	  case "$$msg" in \
	    *"$($(RUN)_expect_$(V))"*) echo "$(RUN) variant $(V): $$msg";; \
	    *) echo "$(RUN) variant $(V): unexpected error: $$msg"; exit 1;; \
	  esac

clean:
	rm -rf $(BUILD)
