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

# the bench again with checks inside the design for the claims on surviving mutants, then the
# same checks made to fire by forcing the state that each of them guards
CLAIMS_BUILD = $(TB_BUILD)/claims
CLAIMS_FILES = tb/slrx_claims.sv tb/slrx_tb.sv $(TB_RTL) $(TB_MODELS)

.PHONY: bench-claims bench-claims-bad

$(CLAIMS_BUILD)/%/Vslrx_claims: tb/slrx_claims.sv tb/slrx_tb.sv $(TB_RTL) $(TB_MODELS) $(TB_DESIGN_JSON)
	mkdir -p $(dir $@)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module slrx_claims \
		$(if $(filter forced,$*),-DCLAIMS_FORCE) -o Vslrx_claims --Mdir $(dir $@) $(CLAIMS_FILES) > $(dir $@)compile.log 2>&1 \
		|| (tail -n 40 $(dir $@)compile.log; exit 1)

bench-claims: $(CLAIMS_BUILD)/plain/Vslrx_claims
	@failed=0; \
	for run in $(TB_RUNS); do \
	  $< +test=$$run +period_ns=$(TB_PERIOD_NS) > $(CLAIMS_BUILD)/$$run.log 2>&1; \
	  printf '%-13s %s\n' $$run "$$(grep -E '^(BENCH|CLAIMS)|CLAIM FAIL' $(CLAIMS_BUILD)/$$run.log | tr '\n' ' ')"; \
	  grep -q "^BENCH PASS" $(CLAIMS_BUILD)/$$run.log && grep -q "^CLAIMS " $(CLAIMS_BUILD)/$$run.log \
	    && ! grep -q -e "BENCH FAIL" -e "%Error" $(CLAIMS_BUILD)/$$run.log || failed=1; \
	done; \
	exit $$failed

bench-claims-bad: $(CLAIMS_BUILD)/forced/Vslrx_claims
	! $< +test=workload +period_ns=$(TB_PERIOD_NS) +force=record > $(CLAIMS_BUILD)/forced_record.log 2>&1
	grep "CLAIM FAIL record: early record key" $(CLAIMS_BUILD)/forced_record.log
	! $< +test=workload +period_ns=$(TB_PERIOD_NS) +force=head > $(CLAIMS_BUILD)/forced_head.log 2>&1
	grep -E "CLAIM FAIL head: a record of length [0-9]+ with 1 head bytes reads byte" $(CLAIMS_BUILD)/forced_head.log

# proofs of the lookup round's claims, then the same properties with the state that they rest on
# cut loose, where each must fail
FORMAL_BUILD = $(TB_BUILD)/formal
FORMAL_PROOFS = lookup_wait sweep_phase register_file
# the SRAM clock gates, one task for each wrapper (tag: 64x256, state: 256x128, link: 256x32),
# and the register clock gates of slrx_control and slrx_lookup
SRAM_GATE_TASKS = tag state link
REGISTER_GATE_TASKS = control lookup

.PHONY: formal formal-bad

formal:
	mkdir -p $(FORMAL_BUILD)
	@failed=0; \
	for proof in $(FORMAL_PROOFS); do \
	  (cd formal && sby -f -d $(abspath $(FORMAL_BUILD))/$${proof}_prove $$proof.sby prove) > $(FORMAL_BUILD)/$$proof.log 2>&1; \
	  printf '%-12s %s\n' $$proof "$$(grep -E 'summary: (successful|engine)|DONE' $(FORMAL_BUILD)/$$proof.log | sed 's/^.*\] //' | tr '\n' ' ')"; \
	  grep -q "successful proof by k-induction" $(FORMAL_BUILD)/$$proof.log && grep -q "DONE (PASS, rc=0)" $(FORMAL_BUILD)/$$proof.log || failed=1; \
	done; \
	for unit in $(REGISTER_GATE_TASKS); do \
	  (cd formal && sby -f -d $(abspath $(FORMAL_BUILD))/register_gate_$$unit register_gate.sby $$unit) > $(FORMAL_BUILD)/register_gate_$$unit.log 2>&1; \
	  printf '%-12s %s\n' register_gate_$$unit "$$(grep -E 'summary: (successful|engine)|DONE' $(FORMAL_BUILD)/register_gate_$$unit.log | sed 's/^.*\] //' | tr '\n' ' ')"; \
	  grep -q "successful proof by k-induction" $(FORMAL_BUILD)/register_gate_$$unit.log && grep -q "DONE (PASS, rc=0)" $(FORMAL_BUILD)/register_gate_$$unit.log || failed=1; \
	done; \
	for wrapper in $(SRAM_GATE_TASKS); do \
	  (cd formal && sby -f -d $(abspath $(FORMAL_BUILD))/sram_gate_$$wrapper sram_gate.sby $$wrapper) > $(FORMAL_BUILD)/sram_gate_$$wrapper.log 2>&1; \
	  printf '%-12s %s\n' sram_gate_$$wrapper "$$(grep -E 'summary: (successful|engine)|DONE' $(FORMAL_BUILD)/sram_gate_$$wrapper.log | sed 's/^.*\] //' | tr '\n' ' ')"; \
	  grep -q "successful proof by k-induction" $(FORMAL_BUILD)/sram_gate_$$wrapper.log && grep -q "DONE (PASS, rc=0)" $(FORMAL_BUILD)/sram_gate_$$wrapper.log || failed=1; \
	done; \
	exit $$failed

formal-bad:
	mkdir -p $(FORMAL_BUILD)
	(cd formal && sby -f -d $(abspath $(FORMAL_BUILD))/lookup_wait_bad lookup_wait.sby bad) > $(FORMAL_BUILD)/lookup_wait_bad.log 2>&1
	grep "Assert failed in slrx_lookup: u_lookup_wait_props.victim_wait" $(FORMAL_BUILD)/lookup_wait_bad.log
	(cd formal && sby -f -d $(abspath $(FORMAL_BUILD))/sweep_phase_bad sweep_phase.sby bad) > $(FORMAL_BUILD)/sweep_phase_bad.log 2>&1
	grep "Assert failed in sweep_phase: u_sweep.u_sweep_phase_props.reading_in_phase0" $(FORMAL_BUILD)/sweep_phase_bad.log
	(cd formal && sby -f -d $(abspath $(FORMAL_BUILD))/sram_gate_bad sram_gate.sby bad) > $(FORMAL_BUILD)/sram_gate_bad.log 2>&1
	grep "Assert failed in sram_gate_top: edge_on_select" $(FORMAL_BUILD)/sram_gate_bad.log
	bash formal/gate_mutant.sh $(abspath $(FORMAL_BUILD))/mutant_test_enable rtl/slrx_sram_256x128.v sram_gate.sby state \
	  edge_in_test "s/\.test_enable (test_enable),/.test_enable (1'b0),/"
	bash formal/gate_mutant.sh $(abspath $(FORMAL_BUILD))/mutant_latch_phase rtl/slrx_sram_clock_gate.v sram_gate.sby state \
	  no_other_edge 's/if (!clk) begin/if (clk) begin/'
	bash formal/gate_mutant.sh $(abspath $(FORMAL_BUILD))/mutant_no_latch rtl/slrx_sram_clock_gate.v sram_gate.sby state \
	  no_other_edge "s/if (!clk) begin/if (1'b1) begin/"
	(cd formal && sby -f -d $(abspath $(FORMAL_BUILD))/register_gate_control_bad register_gate.sby control_bad) > $(FORMAL_BUILD)/register_gate_control_bad.log 2>&1
	grep "Assert failed in slrx_control: u_control_gate_props.register_gate_open" $(FORMAL_BUILD)/register_gate_control_bad.log
	(cd formal && sby -f -d $(abspath $(FORMAL_BUILD))/register_gate_lookup_bad register_gate.sby lookup_bad) > $(FORMAL_BUILD)/register_gate_lookup_bad.log 2>&1
	grep "Assert failed in slrx_lookup: u_lookup_gate_props.table_gate_open" $(FORMAL_BUILD)/register_gate_lookup_bad.log
	bash formal/gate_mutant.sh $(abspath $(FORMAL_BUILD))/mutant_tick_divider rtl/slrx_control.v register_file.sby prove \
	  u_register_file_props.tick_divider_written "s/ADDR_TICK_DIVIDER: tick_divider <= write_data\[19:0\];/ADDR_TICK_DIVIDER: tick_divider <= write_data[19:0] \& 20'hf7fff;/"
	bash formal/gate_mutant.sh $(abspath $(FORMAL_BUILD))/mutant_execute rtl/slrx_control.v register_gate.sby control \
	  u_control_gate_props.register_gate_open 's/register_clk_enable = !rst_n || execute || /register_clk_enable = !rst_n || /'
	bash formal/gate_mutant.sh $(abspath $(FORMAL_BUILD))/mutant_command rtl/slrx_control.v register_gate.sby control \
	  u_control_gate_props.register_gate_open 's/ || (control_state == CONTROL_COMMAND);/;/'
	bash formal/gate_mutant.sh $(abspath $(FORMAL_BUILD))/mutant_count rtl/slrx_control.v register_gate.sby control \
	  'u_control_gate_props.g_counter\[[0-9]*\].counter_gate_open' 's/clk_enable = !rst_n || count_enable\[n\];/clk_enable = !rst_n;/'
	bash formal/gate_mutant.sh $(abspath $(FORMAL_BUILD))/mutant_slot2 rtl/slrx_lookup.v register_gate.sby lookup \
	  u_lookup_gate_props.table_gate_open 's/table_clk_enable = !rst_n || (slot2 \&\& key_valid) || /table_clk_enable = !rst_n || /'
	bash formal/gate_mutant.sh $(abspath $(FORMAL_BUILD))/mutant_flush rtl/slrx_lookup.v register_gate.sby lookup \
	  u_lookup_gate_props.table_gate_open 's/ || (command == COMMAND_FLUSH_RUN);/;/'
	bash formal/gate_mutant.sh $(abspath $(FORMAL_BUILD))/mutant_table_test rtl/slrx_lookup.v register_gate.sby lookup \
	  u_lookup_gate_props.table_gate_in_test "/u_table_gate (/,/);/ s/\.test_enable (test_enable)/.test_enable (1'b0)/"
