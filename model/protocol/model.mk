# Murphi models of the allocator and walk protocol (rumur), outside CI

MODEL_SRC   := model/protocol
MODEL_BUILD := build/model
MODEL_CC    := gcc -O2 -mcx16
MODEL_RUMUR := rumur --threads 4 --value-type int16_t

MODEL_NAMES := evb_messages evb_alloc_pipeline

# Each entry is model:variant:constant, the constant flipped from the
# proposed protocol back to the one in the interface document.
MODEL_AS_WRITTEN := \
  evb_messages:span:SPAN_CHECK \
  evb_messages:stale:STALE_AT_WALK \
  evb_messages:ahead:ONE_AHEAD \
  evb_messages:late:LATE_MARK \
  evb_messages:claim:TIMEOUT_CLAIM \
  evb_alloc_pipeline:admit:ADMIT_IN_ORDER \
  evb_alloc_pipeline:alloc:ALLOC_IN_SLOT \
  evb_alloc_pipeline:waits:COMPARE_WAITS

.PHONY: model model-as-written
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODEL_NAMES)))

$(MODEL_BUILD)/%.c: $(MODEL_SRC)/%.m
	mkdir -p $(MODEL_BUILD)
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# A run past five minutes fails like an error does.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	timeout 300 ./$< > $@.part 2>&1 || { tail -40 $@.part; exit 1; }
	grep -q 'No error found' $@.part
	mv $@.part $@
	grep -A3 'State Space Explored' $@

# Every variant must fail, each with its own counterexample.
model-as-written:
	mkdir -p $(MODEL_BUILD)/as_written
	@set -e; for item in $(MODEL_AS_WRITTEN); do \
	  name=$${item%%:*}; rest=$${item#*:}; variant=$${rest%%:*}; constant=$${rest#*:}; \
	  dir=$(MODEL_BUILD)/as_written/$$variant; mkdir -p $$dir; \
	  sed -E "s/^(  $$constant +: )(true|false);/\1__FLIP__\2;/; s/__FLIP__true/false/; s/__FLIP__false/true/" \
	    $(MODEL_SRC)/$$name.m > $$dir/$$name.m; \
	  $(MODEL_RUMUR) --output $$dir/$$name.c $$dir/$$name.m; \
	  $(MODEL_CC) -o $$dir/$$name.bin $$dir/$$name.c -lpthread; \
	  ( timeout 300 ./$$dir/$$name.bin > $$dir/run.log 2>&1 ) || true; \
	  if grep -q 'No error found' $$dir/run.log; then echo "$$variant: no counterexample"; exit 1; fi; \
	  echo "$$variant: $$(grep -A2 'error trace for' $$dir/run.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	done
