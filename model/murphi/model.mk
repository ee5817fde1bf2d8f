MODEL_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD := build/model
MODEL_NAMES := bank_messages bank_pipeline
MODEL_PROGRAMS := $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
MODEL_RUNS := $(addprefix model-,$(MODEL_NAMES))
MODEL_THREADS := 2
MODEL_SECONDS := 300

.PHONY: model model-tools $(MODEL_RUNS)

model: $(MODEL_RUNS)

model-tools:
	@command -v rumur >/dev/null || { echo "model: rumur not found" >&2; exit 1; }
	@command -v cc >/dev/null || { echo "model: cc not found" >&2; exit 1; }

$(MODEL_PROGRAMS): $(MODEL_BUILD)/%: $(MODEL_SOURCE)/%.m | model-tools
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --colour off --output $@.c $<
	cc -O2 -mcx16 -o $@ $@.c -lpthread

# the verifier exits 0 only without errors, and a time-out gives 124
$(MODEL_RUNS): model-%: $(MODEL_BUILD)/%
	@echo "model: $*"
	@status=0; timeout $(MODEL_SECONDS) $< > $<.log 2>&1 || status=$$?; \
	grep -A2 'error trace for' $<.log; \
	grep -E 'states, .* rules fired|error\(s\) found|No error found' $<.log; \
	if [ $$status -eq 124 ]; then echo "model: $* did not finish in $(MODEL_SECONDS) s" >&2; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "model: $* failed with status $$status, see $<.log" >&2; exit 1; fi; \
	grep -q 'No error found' $<.log || { echo "model: $* gave no verdict, see $<.log" >&2; exit 1; }
