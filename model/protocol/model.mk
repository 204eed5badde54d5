# Murphi models of the allocator and walk protocol (rumur), outside CI

MODEL_SRC   := model/protocol
MODEL_BUILD := build/model
MODEL_CC    := gcc -O2 -mcx16
MODEL_RUMUR := rumur --threads 4 --value-type int16_t

MODEL_NAMES := evb_messages evb_alloc_pipeline

# Each entry is model:variant:settings. A setting NAME flips a boolean
# constant, NAME=VALUE sets one, and a comma joins several. The variants
# below must pass like the models themselves.
MODEL_SETTINGS := \
  evb_messages:window_largest:WINDOW=3 \
  evb_messages:stream:STEADY_STREAM

# Each of these flips the proposed or adopted protocol back to the
# interface as first written, or breaks it, and must fail.
MODEL_AS_WRITTEN := \
  evb_messages:span:SPAN_CHECK \
  evb_messages:stale:STALE_AT_WALK \
  evb_messages:ahead:ONE_AHEAD \
  evb_messages:late:LATE_MARK \
  evb_messages:claim:TIMEOUT_CLAIM \
  evb_messages:first_spill:FIRST_SPILL_IN_SPAN \
  evb_messages:hold:STEADY_STREAM,SPAN_HOLD \
  evb_alloc_pipeline:admit:ADMIT_IN_ORDER \
  evb_alloc_pipeline:alloc:ALLOC_IN_SLOT \
  evb_alloc_pipeline:waits:COMPARE_WAITS

# Copy of a model with its settings applied, built in $(1)/variant. A
# setting that matches no constant stops the build.
define MODEL_VARIANT
name=$${item%%:*}; rest=$${item#*:}; variant=$${rest%%:*}; settings=$${rest#*:}; \
dir=$(1)/$$variant; mkdir -p $$dir; cp $(MODEL_SRC)/$$name.m $$dir/$$name.m; \
for setting in $$(echo $$settings | tr , ' '); do \
  cp $$dir/$$name.m $$dir/before.m; \
  case $$setting in \
    *=*) sed -i -E "s/^(  $${setting%%=*} +: )[^;]+;/\1$${setting#*=};/" $$dir/$$name.m ;; \
    *) sed -i -E "s/^(  $$setting +: )(true|false);/\1__FLIP__\2;/; s/__FLIP__true/false/; s/__FLIP__false/true/" $$dir/$$name.m ;; \
  esac; \
  if cmp -s $$dir/before.m $$dir/$$name.m; then echo "$$variant: $$setting matches no constant"; exit 1; fi; \
done; \
$(MODEL_RUMUR) --output $$dir/$$name.c $$dir/$$name.m; \
$(MODEL_CC) -o $$dir/$$name.bin $$dir/$$name.c -lpthread
endef

.PHONY: model model-settings model-as-written
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODEL_NAMES))) model-settings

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

model-settings:
	mkdir -p $(MODEL_BUILD)/settings
	@set -e; for item in $(MODEL_SETTINGS); do \
	  $(call MODEL_VARIANT,$(MODEL_BUILD)/settings); \
	  timeout 300 ./$$dir/$$name.bin > $$dir/run.log 2>&1 || { tail -40 $$dir/run.log; exit 1; }; \
	  grep -q 'No error found' $$dir/run.log; \
	  echo "$$variant: $$(grep -A2 'State Space Explored' $$dir/run.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	done

# Every variant must fail, each with its own counterexample.
model-as-written:
	mkdir -p $(MODEL_BUILD)/as_written
	@set -e; for item in $(MODEL_AS_WRITTEN); do \
	  $(call MODEL_VARIANT,$(MODEL_BUILD)/as_written); \
	  ( timeout 300 ./$$dir/$$name.bin > $$dir/run.log 2>&1 ) || true; \
	  if ! grep -q 'error trace for' $$dir/run.log; then echo "$$variant: no counterexample"; exit 1; fi; \
	  echo "$$variant: $$(grep -A2 'error trace for' $$dir/run.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	done
