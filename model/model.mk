# Protocol model checks

MODEL_BUILD := build/model
MODEL_SOURCE := model/murphi
MODEL_NAMES := dll_link_protocol dll_replay_pipeline
MODEL_TIME_LIMIT := 300
MODEL_VERIFIERS := $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
MODEL_LOGS := $(addsuffix .log,$(MODEL_VERIFIERS))

.PHONY: model
model: $(MODEL_LOGS)

# generate the verifier, one thread
$(addsuffix .c,$(MODEL_VERIFIERS)): $(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@mkdir -p $(MODEL_BUILD)
	@echo "model: generating $*"
	rumur --threads 1 --deadlock-detection stuck --colour off --output $@ $<

$(MODEL_VERIFIERS): %: %.c
	@echo "model: compiling $(notdir $*)"
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# A run passes only on exit 0 with the verifier's own pass line, so a
# time-out or a crash leaves no log behind and make stops.
$(MODEL_LOGS): %.log: %
	@echo "model: checking $(notdir $*), limit $(MODEL_TIME_LIMIT) s"
	@rm -f $@ $@.tmp
	timeout $(MODEL_TIME_LIMIT) ./$< > $@.tmp 2>&1 || { tail -n 40 $@.tmp; exit 1; }
	@grep -q "No error found" $@.tmp || { tail -n 40 $@.tmp; exit 1; }
	@grep "states, " $@.tmp
	@mv $@.tmp $@
