# scan shift through the placed netlist, and unknown control outputs around reset in the RTL

# The scan check reads whatever database build/slrx holds, without a prerequisite, so that it
# never starts the flow when a source is newer. CI gives it the placement, make signoff the final database.
SCAN_DB = $(BUILD)/3_place.odb
# chain order as stitched; from the clock tree on, as reordered by leaf (scan_chains_cts.txt)
SCAN_CHAINS = $(BUILD)/scan_chains.txt
SCAN_BUILD = build/scan
RESETX_BUILD = build/resetx

.PHONY: check-scan check-scan-bad check-reset-x check-reset-x-bad

check-scan:
	mkdir -p $(SCAN_BUILD)
	FLOW_HOME=$(FLOW_HOME) python3 scripts/scan_shift.py $(SCAN_DB) $(SCAN_CHAINS) $(SCAN_BUILD)/$(basename $(notdir $(SCAN_DB))) \
		2>&1 | tee $(SCAN_BUILD)/check_scan.log; test $${PIPESTATUS[0]} -eq 0

# chain 5 bypasses one flop, so it is one cycle short and no longer inverts
check-scan-bad:
	mkdir -p $(SCAN_BUILD)
	! FLOW_HOME=$(FLOW_HOME) python3 scripts/scan_shift.py $(BUILD)/3_place.odb $(BUILD)/scan_chains.txt $(SCAN_BUILD)/bad \
		--edit tests/cases/scan_skip.tcl > $(SCAN_BUILD)/check_scan_bad.log 2>&1
	grep "FAIL chain 5: 740 cycles, not inverted; expected 741 cycles, inverted" $(SCAN_BUILD)/check_scan_bad.log

check-reset-x:
	mkdir -p $(RESETX_BUILD)
	scripts/reset_x.sh $(RESETX_BUILD)/rtl 2>&1 | tee $(RESETX_BUILD)/check_reset_x.log; test $${PIPESTATUS[0]} -eq 0

# the register port's acknowledge flop without its reset
check-reset-x-bad:
	mkdir -p $(RESETX_BUILD)
	! scripts/reset_x.sh $(RESETX_BUILD)/bad tests/cases/reset_x_unreset_ack.v > $(RESETX_BUILD)/check_reset_x_bad.log 2>&1
	grep "FAIL after all: reg_ack is unknown" $(RESETX_BUILD)/check_reset_x_bad.log
