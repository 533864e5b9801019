# scan shift through the placed netlist, and unknown control outputs around reset in the RTL

# The scan check reads whatever database build/slrx holds, without a prerequisite, so that it
# never starts the flow when a source is newer. CI gives it the placement, make signoff the final database.
SCAN_DB = $(BUILD)/3_place.odb
# chain order as stitched; from the clock tree on, as reordered by leaf (scan_chains_cts.txt)
SCAN_CHAINS = $(BUILD)/scan_chains.txt
SCAN_BUILD = build/scan
RESETX_BUILD = build/resetx

.PHONY: check-scan check-scan-bad check-scan-domains-bad check-reset-x check-reset-x-bad

check-scan:
	mkdir -p $(SCAN_BUILD)
	FLOW_HOME=$(FLOW_HOME) python3 scripts/scan_shift.py $(SCAN_DB) $(SCAN_CHAINS) $(SCAN_BUILD)/$(basename $(notdir $(SCAN_DB))) \
		2>&1 | tee $(SCAN_BUILD)/check_scan.log; test $${PIPESTATUS[0]} -eq 0

# chain 5 bypasses one flop, so it is one cycle short and no longer inverts
check-scan-bad:
	mkdir -p $(SCAN_BUILD)
	! FLOW_HOME=$(FLOW_HOME) python3 scripts/scan_shift.py $(BUILD)/3_place.odb $(BUILD)/scan_chains.txt $(SCAN_BUILD)/bad \
		--edit tests/cases/scan_skip.tcl > $(SCAN_BUILD)/check_scan_bad.log 2>&1
	grep -E "FAIL chain 5: [0-9]+ cycles, not inverted; expected [0-9]+ cycles, inverted" $(SCAN_BUILD)/check_scan_bad.log

# every chain end timed on clk_core, while chains 0 and 15 end on decoder and register-port flops;
# both the floorplan check and the scan check must refuse it, and the floorplan check must refuse
# every chain start timed on clk_core, while chains 0 and 1 start on decoder flops
check-scan-domains-bad:
	mkdir -p $(SCAN_BUILD) $(BUILD)/logs
	! SCAN_SDC=tests/cases/scan_out_core.sdc FLOORPLAN_DB=$(BUILD)/2_floorplan.odb PLACED_DB=$(BUILD)/3_place.odb \
		$(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan_domains_bad.log 2>&1
	grep "FAIL scan-domains: scan_out\[0\] is timed on clk_core in scan_out_core.sdc, chain 0 ends on clk_dec" $(BUILD)/logs/check_floorplan_domains_bad.log
	! FLOW_HOME=$(FLOW_HOME) python3 scripts/scan_shift.py $(BUILD)/3_place.odb $(BUILD)/scan_chains.txt $(SCAN_BUILD)/domains_bad \
		--sdc tests/cases/scan_out_core.sdc > $(SCAN_BUILD)/check_scan_domains_bad.log 2>&1
	grep "FAIL domain 15: scan_out\[15\] is timed on clk_core in scan_out_core.sdc, chain 15 ends on clk_reg" $(SCAN_BUILD)/check_scan_domains_bad.log
	! SCAN_SDC=tests/cases/scan_in_core.sdc FLOORPLAN_DB=$(BUILD)/2_floorplan.odb PLACED_DB=$(BUILD)/3_place.odb \
		$(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan_starts_bad.log 2>&1
	grep "FAIL scan-domains: scan_in\[0\] is timed on clk_core in scan_in_core.sdc, chain 0 starts on clk_dec" $(BUILD)/logs/check_floorplan_starts_bad.log

check-reset-x:
	mkdir -p $(RESETX_BUILD)
	scripts/reset_x.sh $(RESETX_BUILD)/rtl 2>&1 | tee $(RESETX_BUILD)/check_reset_x.log; test $${PIPESTATUS[0]} -eq 0

# the register port's busy flop, which drives reg_ack, without its reset
check-reset-x-bad:
	mkdir -p $(RESETX_BUILD)
	! scripts/reset_x.sh $(RESETX_BUILD)/bad tests/cases/reset_x_unreset_ack.v > $(RESETX_BUILD)/check_reset_x_bad.log 2>&1
	grep "FAIL after all: reg_ack is unknown" $(RESETX_BUILD)/check_reset_x_bad.log

# the ingress FIFO alone through resets of either side at random widths and phases, with every
# synchronizer bit taking one or two cycles, for FIFO_RESET_SEEDS seeds
FIFO_RESET_BUILD = build/fifo_reset

.PHONY: check-fifo-reset check-fifo-reset-bad

check-fifo-reset:
	mkdir -p $(FIFO_RESET_BUILD)
	scripts/fifo_reset.sh $(FIFO_RESET_BUILD)/rtl 2>&1 | tee $(FIFO_RESET_BUILD)/check_fifo_reset.log; test $${PIPESTATUS[0]} -eq 0

# ready without its hold after a core reset, a write pointer cleared as the decoder reset comes,
# a read pointer cleared as the core reset comes, a core round that ends without the decoder's
# echo, and a bound of 3 clk_dec cycles on in_tready's rise after a decoder reset: each must fail
check-fifo-reset-bad:
	mkdir -p $(FIFO_RESET_BUILD)
	! FIFO_RESET_SEEDS=4 scripts/fifo_reset.sh $(FIFO_RESET_BUILD)/bad_hold \
		's/ready <= dec_live && core_rst_dec_n && core_reset_hold == 2.d0 && /ready <= dec_live \&\& /' \
		> $(FIFO_RESET_BUILD)/bad_hold.log 2>&1
	grep -m 1 -E "in_tready high [0-9.]+ ns after a core reset, before the pool is ready" $(FIFO_RESET_BUILD)/bad_hold.log
	! FIFO_RESET_SEEDS=4 scripts/fifo_reset.sh $(FIFO_RESET_BUILD)/bad_write \
		's/ || both_in_reset;/ || !dec_rst_n;/' > $(FIFO_RESET_BUILD)/bad_write.log 2>&1
	grep -m 1 "the core side uses a copy of the write pointer" $(FIFO_RESET_BUILD)/bad_write.log
	grep -m 1 -E "beat [0-9]+ \(block [0-9]+, beat [0-9]+\) delivered again or out of order" $(FIFO_RESET_BUILD)/bad_write.log
	! FIFO_RESET_SEEDS=4 scripts/fifo_reset.sh $(FIFO_RESET_BUILD)/bad_read \
		's/read_clear = dec_down_core || (core_down && dec_echo_core);/read_clear = dec_down_core || !core_rst_n;/' \
		> $(FIFO_RESET_BUILD)/bad_read.log 2>&1
	grep -m 1 "the decoder side uses a copy of the read pointer" $(FIFO_RESET_BUILD)/bad_read.log
	! FIFO_RESET_SEEDS=4 scripts/fifo_reset.sh $(FIFO_RESET_BUILD)/bad_echo \
		's/core_round_done = dec_echo_core && /core_round_done = /' > $(FIFO_RESET_BUILD)/bad_echo.log 2>&1
	grep -m 1 "the core side is live after a core reset that the decoder side has not echoed" $(FIFO_RESET_BUILD)/bad_echo.log
	! FIFO_RESET_SEEDS=1 FIFO_RESET_ARGS=+rise_bound=3 scripts/fifo_reset.sh $(FIFO_RESET_BUILD)/bad_rise \
		> $(FIFO_RESET_BUILD)/bad_rise.log 2>&1
	grep -m 1 -E "in_tready up [0-9]+ clk_dec cycles after a decoder reset of [0-9.]+ ns, bound 3" $(FIFO_RESET_BUILD)/bad_rise.log

# skew and insertion delay of each clock over all of its register and SRAM clock pins, at SS, TT and FF,
# with propagated clocks; the final database is timed on the SPEF of make report, earlier ones on the
# placement estimate
SKEW_DB = $(BUILD)/6_final.odb
SKEW_SPEF = $(if $(filter %6_final.odb,$(SKEW_DB)),$(BUILD)/6_final.spef)

.PHONY: clock-skew clock-skew-bad

SKEW_LOG = $(BUILD)/reports/clock_skew_$(basename $(notdir $(SKEW_DB))).log

clock-skew:
	mkdir -p $(dir $(SKEW_LOG))
	SKEW_DB=$(SKEW_DB) SKEW_SPEF="$(SKEW_SPEF)" $(OPENROAD) scripts/clock_skew.tcl 2>&1 \
		| tee $(SKEW_LOG); test $${PIPESTATUS[0]} -eq 0

# where the early and the late clock pins hang: arrivals at SS grouped by the last clock gate
# ahead of each pin, with the tree cells ahead of the latest and the earliest (a report)
BRANCH_CLOCK = clk_core
.PHONY: clock-branches
clock-branches:
	mkdir -p $(BUILD)/reports
	BRANCH_DB=$(SKEW_DB) BRANCH_SPEF="$(SKEW_SPEF)" BRANCH_CLOCK=$(BRANCH_CLOCK) $(OPENROAD) scripts/clock_branches.tcl 2>&1 \
		| grep -v '^\[WARNING STA-11[14]' | tee $(BUILD)/reports/clock_branches_$(BRANCH_CLOCK)_$(basename $(notdir $(SKEW_DB))).log; \
		test $${PIPESTATUS[0]} -eq 0

# an SDC without the decoder clock leaves that clock's pins without an arrival; a slew bar of 1 ps
# fails on the clock gates' pins
clock-skew-bad:
	mkdir -p $(BUILD)/logs
	! SKEW_DB=$(BUILD)/3_place.odb SKEW_SDC=tests/cases/clock_skew_no_dec.sdc $(OPENROAD) scripts/clock_skew.tcl \
		> $(BUILD)/logs/clock_skew_bad.log 2>&1
	grep -E "FAIL clk_dec: [0-9]+ clock pins without an arrival, because clock_skew_no_dec.sdc defines no clock clk_dec" $(BUILD)/logs/clock_skew_bad.log
	! SKEW_DB=$(BUILD)/3_place.odb SKEW_SLEW_PS=1 $(OPENROAD) scripts/clock_skew.tcl > $(BUILD)/logs/clock_skew_slew_bad.log 2>&1
	grep -E "FAIL clk_core: slew [0-9.]+ ps at tt on \S+, over 1.0 ps" $(BUILD)/logs/clock_skew_slew_bad.log

# power by part from the sign-off's power check on a final database (after make signoff's run)
POWER_DB = $(BUILD)/6_final.odb
POWER_SIGNOFF = build/signoff/slrx
POWER_TAG =
.PHONY: power-table power-table-bad
power-table:
	mkdir -p $(BUILD)/reports
	CELLS_DB=$(POWER_DB) CELLS_OUT=$(BUILD)/reports/clock_cells.txt $(OPENROAD) scripts/clock_cells.tcl
	set -o pipefail; python3 scripts/power_table.py --power $(POWER_SIGNOFF)/power --activity $(POWER_SIGNOFF)/activity/activity.tcl \
		--clock-cells $(BUILD)/reports/clock_cells.txt --limits signoff/slrx.limits.toml \
		--report $(POWER_SIGNOFF)/report.json --tsv $(BUILD)/reports/power_table$(POWER_TAG).tsv \
		| tee $(BUILD)/reports/power_table$(POWER_TAG).txt

# a table that does not add up to the check's figure must fail
power-table-bad:
	mkdir -p $(BUILD)/logs
	! python3 scripts/power_table.py --power tests/cases/power_table --activity tests/cases/power_table/activity.tcl \
		--clock-cells tests/cases/power_table/clock_cells.txt --limits signoff/slrx.limits.toml --expect 5.0 \
		> $(BUILD)/logs/power_table_bad.log 2>&1
	grep "FAIL power table: the parts add up to 4.121 mW, the check gives 5.000 mW" $(BUILD)/logs/power_table_bad.log
