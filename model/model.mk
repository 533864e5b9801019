# Murphi models of the reassembly protocol and the lookup round, run outside CI

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
MURPHI_MODELS := reassembly lookup_round

.PHONY: model
model: $(foreach m,$(MURPHI_MODELS),$(MODEL_BUILD)/$(m).log)

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.checker

$(MODEL_BUILD)/%.c: model/murphi/%.m
	command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	gcc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# a model that runs past its time limit fails, and is then cut down
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.checker
	timeout $(MODEL_SECONDS) $< > $@.part 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $@.part; then mv $@.part $@.failed; tail -40 $@.failed; exit 1; fi
	mv $@.part $@
	grep -A3 "State Space Explored" $@
