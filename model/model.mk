# Murphi models of the release protocol, checked by rumur outside CI.

MODEL_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODELS := rsch_messages rsch_pipeline

RUMUR ?= rumur
MODEL_CC ?= cc

.PHONY: model model-tools

model: $(MODELS:%=$(MODEL_BUILD)/%.log)

model-tools:
	@command -v $(RUMUR) >/dev/null 2>&1 || \
	  { echo "model: $(RUMUR) not found, install the Debian package rumur" >&2; exit 1; }
	@command -v $(MODEL_CC) >/dev/null 2>&1 || \
	  { echo "model: $(MODEL_CC) not found" >&2; exit 1; }

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m | model-tools
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on a failed property, and a run that ends
# without its closing line (a crash or a kill) counts as a failure too.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	@echo "model: checking $*"
	@start=$$(date +%s); \
	status=0; $(abspath $<) > $@.part 2>&1 || status=$$?; \
	end=$$(date +%s); \
	grep -E "states, .* rules fired" $@.part | tail -n 1; \
	echo "model: $* took $$((end - start)) s"; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.part; then \
	  sed -n '/error trace for the error/,/^Startstate/p' $@.part >&2; \
	  echo "model: $* failed, trace in $@.part" >&2; \
	  exit 1; \
	fi; \
	mv $@.part $@

# A check that cannot fail proves nothing, so each model is also run once with
# one known fault put in, and that run must end in an error trace:
#   rsch_messages: a bundle is released before its completion arrives,
#     which must break the ownership check;
#   rsch_pipeline: the release scan reads a lane's done bit without its lap
#     polarity, so a done bit left from the previous lap releases a bundle early.
BAD_EDIT_rsch_messages := s/window\[q\] > 0 & lane\[q\]\[release_head\[q\]\].done/window[q] > 0/
BAD_EDIT_rsch_pipeline := s/return l.done = LapValue(p);/return l.done;/

.PHONY: model-bad

model-bad: $(MODELS:%=$(MODEL_BUILD)/bad/%.refused)

$(MODEL_BUILD)/bad/%.m: $(MODEL_SOURCE)/%.m
	@mkdir -p $(MODEL_BUILD)/bad
	sed -e '$(BAD_EDIT_$*)' $< > $@
	@if cmp -s $< $@; then echo "model-bad: the fault edit for $* matched nothing" >&2; exit 1; fi

$(MODEL_BUILD)/bad/%.c: $(MODEL_BUILD)/bad/%.m | model-tools
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/bad/%.verifier: $(MODEL_BUILD)/bad/%.c
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/bad/%.refused: $(MODEL_BUILD)/bad/%.verifier
	@echo "model-bad: checking $* with a fault put in"
	@status=0; $(abspath $<) > $@.part 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || grep -q "No error found" $@.part; then \
	  echo "model-bad: $* passed with a fault put in, so the model cannot see it" >&2; \
	  exit 1; \
	fi; \
	grep -m 1 -iE "error|failed|deadlock" $@.part; \
	mv $@.part $@
