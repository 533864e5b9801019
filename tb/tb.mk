# testbench: cases from the reference model, and the bench runs on the RTL of design.json

TB_RUNS = workload segments evict expiry install count nea2 backpressure malformed reset_dec reset_core reset_reg
TB_BUILD = build/tb
TB_DESIGN_JSON ?= $(or $(DESIGN_JSON),design.json)
TB_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TB_DESIGN_JSON))
TB_MODELS = $(wildcard macros/*.v)
TB_PERIOD_NS = 1.162574

.PHONY: cases bench model-selftest

model-selftest:
	python3 model/slrx_model.py --selftest

# the generator is deterministic: every run has its own fixed seed
cases:
	python3 model/slrx_model.py --out tests/cases

$(TB_BUILD)/obj/Vslrx_tb: tb/slrx_tb.sv $(TB_RTL) $(TB_MODELS) $(TB_DESIGN_JSON)
	mkdir -p $(TB_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module slrx_tb \
		-o Vslrx_tb --Mdir $(TB_BUILD)/obj tb/slrx_tb.sv $(TB_RTL) $(TB_MODELS) > $(TB_BUILD)/compile.log 2>&1 \
		|| (tail -n 40 $(TB_BUILD)/compile.log; exit 1)

bench: $(TB_BUILD)/obj/Vslrx_tb
	@failed=0; \
	for run in $(TB_RUNS); do \
	  $(TB_BUILD)/obj/Vslrx_tb +test=$$run +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/$$run.log 2>&1; \
	  verdict=$$(grep -E "^(BENCH|FIGURE)" $(TB_BUILD)/$$run.log | tr '\n' ' '); \
	  cpu=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $(TB_BUILD)/$$run.log); \
	  printf '%-13s %6s s  %s\n' $$run "$$cpu" "$$verdict"; \
	  grep -q "^BENCH PASS" $(TB_BUILD)/$$run.log && ! grep -q "BENCH FAIL" $(TB_BUILD)/$$run.log || failed=1; \
	done; \
	exit $$failed
