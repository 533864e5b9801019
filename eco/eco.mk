# post-route ECO: repairs on extracted parasitics, legalization of the new cells and routing of their nets

.PHONY: eco eco-report eco-kit eco-kit-report

eco: $(BUILD)/5_eco.odb

# The input's SPEF is extracted in a session of its own, since the router can't read wires that
# OpenRCX has put in tree order (see flow/eco.tcl).
$(BUILD)/5_route.spef: $(BUILD)/reports/5_route_timing.log
$(BUILD)/reports/5_route_timing.log: $(BUILD)/5_route.odb flow/report.tcl constraints/func.sdc
	mkdir -p $(dir $@)
	set -o pipefail; REPORT_DB=5_route.odb $(OPENROAD) flow/report.tcl 2>&1 | tee $@.tmp
	mv $@.tmp $@

$(BUILD)/5_eco_repair.odb: $(BUILD)/5_route.spef flow/eco.tcl constraints/func.sdc
	$(call stage,flow/eco.tcl)

$(BUILD)/5_eco.odb: $(BUILD)/5_eco_repair.odb flow/eco_route.tcl constraints/func.sdc
	$(call stage,flow/eco_route.tcl)

# A second pass on the first's routed database, at its extraction, as on the kit update (eco/kit_post.tcl),
# with the setup margin of the kit update's third pass: in run rel11-b the first pass estimated
# +11.4 ps at SS and extraction after its route gave -14.0 ps. The pass changes nothing where the
# first met timing and the electrical limits.
$(BUILD)/5_post_repair.odb $(BUILD)/5_post.odb: private export ECO_OUTPUT = $(BUILD)/5_post.odb
$(BUILD)/5_post_repair.odb: private export ECO_INPUT = $(BUILD)/5_eco.odb
$(BUILD)/5_post_repair.odb: private export ECO_SPEF = $(BUILD)/5_eco.spef
$(BUILD)/5_post_repair.odb: private export KIT_SETUP_MARGIN = 25
$(BUILD)/5_post_repair.odb: $(BUILD)/5_eco.odb eco/kit_post.tcl flow/eco.tcl constraints/func.sdc
	mkdir -p $(BUILD)/logs
	( time $(OPENROAD) eco/kit_post.tcl ) 2>&1 | tee $(BUILD)/logs/eco_post.log; test $${PIPESTATUS[0]} -eq 0
$(BUILD)/5_post.odb: $(BUILD)/5_post_repair.odb flow/eco_route.tcl eco/kit_post_route.sh eco/kit_release.tcl \
		constraints/func.sdc
	mkdir -p $(BUILD)/logs
	bash eco/kit_post_route.sh

# Check and repair rounds on the result (eco/kit_fix_route.sh, as on the kit update's held-net
# passes): the router's own check with every net ordinary names markers between a net that the
# stage routed and another net, which the held-net route did not see against held wiring, and both
# nets are routed again with the nets around them not held. Run rebuild-2 met one: a corner-spacing
# marker on M2 between a net of the stage and a held net, which the router had reported as 0 markers
# and the sign-off's routing check found. Without such a marker the stage copies its input.
$(BUILD)/5_eco_fix.odb: private export ECO_OUTPUT = $(BUILD)/5_eco_fix.odb
$(BUILD)/5_eco_fix.odb: private export FIX_INPUT = $(BUILD)/5_post.odb
$(BUILD)/5_eco_fix.odb: $(BUILD)/5_post.odb eco/kit_fix_route.sh eco/kit_check.tcl eco/kit_shorts.tcl eco/kit_release.tcl \
		flow/eco_route.tcl constraints/func.sdc
	mkdir -p $(BUILD)/logs
	FIX_ROUTED="$$(ls $(BUILD)/reports/5_eco_nets.txt $(BUILD)/reports/5_post_nets.txt \
		$(BUILD)/5_eco_try*.nets $(BUILD)/5_post_try*.nets 2>/dev/null)" bash eco/kit_fix_route.sh

# extracted timing of the result in a new session, to set beside the stage's own
eco-report: $(BUILD)/reports/5_eco_timing.log
$(BUILD)/reports/5_eco_timing.log: $(BUILD)/5_eco.odb flow/report.tcl constraints/func.sdc
	mkdir -p $(dir $@)
	set -o pipefail; REPORT_DB=5_eco.odb $(OPENROAD) flow/report.tcl 2>&1 | tee $@.tmp
	mv $@.tmp $@

# Kit update on the frozen final database, in its own folder. Every stage there takes the patched
# layer RC, extraction rules and don't-use list.
ECO_KIT := $(BUILD)/eco
eco-kit: $(ECO_KIT)/6_final.gds

$(ECO_KIT)/6_frozen.odb: $(BUILD)/6_final.odb
	mkdir -p $(dir $@)
	cp $< $@

$(ECO_KIT)/5_kit.odb $(ECO_KIT)/5_kit.spef $(ECO_KIT)/5_eco_repair.odb $(ECO_KIT)/5_eco.odb $(ECO_KIT)/6_final.odb \
		$(ECO_KIT)/reports/6_final_timing.log: private override BUILD := $(ECO_KIT)
$(ECO_KIT)/5_kit.odb $(ECO_KIT)/5_kit.spef $(ECO_KIT)/5_eco_repair.odb $(ECO_KIT)/5_eco.odb \
		$(ECO_KIT)/reports/6_final_timing.log: private override LAYER_RC := $(KIT_LAYER_RC)
$(ECO_KIT)/5_kit.odb $(ECO_KIT)/5_kit.spef $(ECO_KIT)/5_eco_repair.odb $(ECO_KIT)/5_eco.odb \
		$(ECO_KIT)/reports/6_final_timing.log: private override RCX_RULES := $(KIT_RCX_RULES)
$(ECO_KIT)/5_kit.odb $(ECO_KIT)/5_kit.spef $(ECO_KIT)/5_eco_repair.odb: private override DONT_USE := $(KIT_DONT_USE)
$(ECO_KIT)/5_eco_repair.odb $(ECO_KIT)/5_post_repair.odb $(ECO_KIT)/5_post2_repair.odb: private export ECO_KEEP_CLOCK_TREE = 1

$(ECO_KIT)/5_kit.odb $(ECO_KIT)/5_kit.spef &: $(ECO_KIT)/6_frozen.odb eco/kit_start.tcl eco/replace_banned.tcl \
		$(KIT_LAYER_RC) $(KIT_RCX_RULES)
	$(call stage,eco/kit_start.tcl)

$(ECO_KIT)/5_eco_repair.odb: private export ECO_INPUT = $(ECO_KIT)/5_kit.odb
$(ECO_KIT)/5_eco_repair.odb: private export ECO_SPEF = $(ECO_KIT)/5_kit.spef
$(ECO_KIT)/5_eco_repair.odb: $(ECO_KIT)/5_kit.odb $(ECO_KIT)/5_kit.spef flow/eco.tcl constraints/func.sdc
	$(call stage,flow/eco.tcl)

# The whole die routed again from the guides by the post-route ECO stage (eco/kit_route.sh), with
# the frozen routing's thread count, on which the result depends.
$(ECO_KIT)/5_eco.odb: private override THREADS = $(ROUTE_THREADS)
$(ECO_KIT)/5_eco.odb: $(ECO_KIT)/5_eco_repair.odb flow/eco_route.tcl eco/kit_route.sh eco/kit_unroute.tcl eco/kit_access.tcl \
		constraints/func.sdc
	mkdir -p $(ECO_KIT)/logs
	( time bash eco/kit_route.sh ) 2>&1 | tee $(ECO_KIT)/logs/kit_route.log; test $${PIPESTATUS[0]} -eq 0

# The routed ECO goes through the post-route ECO stage once more, as the frozen flow's routing does:
# its SPEF at the raised rules comes from the routing session, and the few nets that the repairs
# change are routed with the others held. Like every pass, it removes no buffer (flow/eco.tcl).
$(ECO_KIT)/5_post_repair.odb $(ECO_KIT)/5_post.odb $(ECO_KIT)/6_final.odb: private override BUILD := $(ECO_KIT)
$(ECO_KIT)/5_post_repair.odb $(ECO_KIT)/5_post.odb: private override LAYER_RC := $(KIT_LAYER_RC)
$(ECO_KIT)/5_post_repair.odb $(ECO_KIT)/5_post.odb: private override RCX_RULES := $(KIT_RCX_RULES)
$(ECO_KIT)/5_post_repair.odb: private override DONT_USE := $(KIT_DONT_USE)
$(ECO_KIT)/5_post_repair.odb $(ECO_KIT)/5_post.odb: private export ECO_OUTPUT = $(ECO_KIT)/5_post.odb
$(ECO_KIT)/5_post_repair.odb: private export ECO_INPUT = $(ECO_KIT)/5_eco.odb
$(ECO_KIT)/5_post_repair.odb: private export ECO_SPEF = $(ECO_KIT)/5_eco.spef
$(ECO_KIT)/5_post_repair.odb: $(ECO_KIT)/5_eco.odb eco/kit_post.tcl flow/eco.tcl constraints/func.sdc
	mkdir -p $(ECO_KIT)/logs
	( time $(OPENROAD) eco/kit_post.tcl ) 2>&1 | tee $(ECO_KIT)/logs/eco_post.log; test $${PIPESTATUS[0]} -eq 0
$(ECO_KIT)/5_post.odb: $(ECO_KIT)/5_post_repair.odb flow/eco_route.tcl eco/kit_post_route.sh eco/kit_release.tcl \
		constraints/func.sdc
	mkdir -p $(ECO_KIT)/logs
	bash eco/kit_post_route.sh

# A third pass on the second's routed database, aiming above the second's gap between its
# estimate and its extraction (trial kit-6: +6.0 ps estimated, -22.0 ps extracted at SS).
$(ECO_KIT)/5_post2_repair.odb $(ECO_KIT)/5_post2.odb: private override BUILD := $(ECO_KIT)
$(ECO_KIT)/5_post2_repair.odb $(ECO_KIT)/5_post2.odb: private override LAYER_RC := $(KIT_LAYER_RC)
$(ECO_KIT)/5_post2_repair.odb $(ECO_KIT)/5_post2.odb: private override RCX_RULES := $(KIT_RCX_RULES)
$(ECO_KIT)/5_post2_repair.odb: private override DONT_USE := $(KIT_DONT_USE)
$(ECO_KIT)/5_post2_repair.odb $(ECO_KIT)/5_post2.odb: private export ECO_OUTPUT = $(ECO_KIT)/5_post2.odb
$(ECO_KIT)/5_post2_repair.odb: private export ECO_INPUT = $(ECO_KIT)/5_post.odb
$(ECO_KIT)/5_post2_repair.odb: private export ECO_SPEF = $(ECO_KIT)/5_post.spef
$(ECO_KIT)/5_post2_repair.odb: private export KIT_SETUP_MARGIN = 25
$(ECO_KIT)/5_post2_repair.odb: $(ECO_KIT)/5_post.odb eco/kit_post.tcl flow/eco.tcl constraints/func.sdc
	mkdir -p $(ECO_KIT)/logs
	( time $(OPENROAD) eco/kit_post.tcl ) 2>&1 | tee $(ECO_KIT)/logs/eco_post2.log; test $${PIPESTATUS[0]} -eq 0
$(ECO_KIT)/5_post2.odb: $(ECO_KIT)/5_post2_repair.odb flow/eco_route.tcl eco/kit_post_route.sh eco/kit_release.tcl \
		constraints/func.sdc
	mkdir -p $(ECO_KIT)/logs
	bash eco/kit_post_route.sh

# Check and repair rounds on the result of the held-net passes (eco/kit_fix_route.sh): the router's
# own check with every net ordinary names markers between a net of those passes and another net,
# which the router did not see against held wiring (trial kit-6: 4 shorts, then 3 end-of-line
# keep-out markers), and both nets are routed again with the nets around them not held.
$(ECO_KIT)/5_fix.odb: private override BUILD := $(ECO_KIT)
$(ECO_KIT)/5_fix.odb: private override LAYER_RC := $(KIT_LAYER_RC)
$(ECO_KIT)/5_fix.odb: private override RCX_RULES := $(KIT_RCX_RULES)
$(ECO_KIT)/5_fix.odb: private export ECO_OUTPUT = $(ECO_KIT)/5_fix.odb
$(ECO_KIT)/5_fix.odb: private export FIX_INPUT = $(ECO_KIT)/5_post2.odb
$(ECO_KIT)/5_fix.odb: $(ECO_KIT)/5_post2.odb eco/kit_fix_route.sh eco/kit_check.tcl eco/kit_shorts.tcl eco/kit_release.tcl \
		flow/eco_route.tcl constraints/func.sdc
	mkdir -p $(ECO_KIT)/logs
	FIX_ROUTED="$$(ls $(ECO_KIT)/reports/5_post_nets.txt $(ECO_KIT)/reports/5_post2_nets.txt \
		$(ECO_KIT)/5_post_try*.nets $(ECO_KIT)/5_post2_try*.nets 2>/dev/null)" bash eco/kit_fix_route.sh

# fill, final database, DEF, netlist and picture by the frozen flow's own final stage
$(ECO_KIT)/6_final.odb: private export FINAL_INPUT = $(ECO_KIT)/5_fix.odb
$(ECO_KIT)/6_final.odb: $(ECO_KIT)/5_fix.odb flow/final.tcl flow/picture.tcl
	$(call stage,flow/final.tcl)

eco-kit-report: $(ECO_KIT)/reports/6_final_timing.log
$(ECO_KIT)/reports/6_final_timing.log: $(ECO_KIT)/6_final.odb flow/report.tcl constraints/func.sdc
	mkdir -p $(dir $@)
	set -o pipefail; REPORT_DB=6_final.odb $(OPENROAD) flow/report.tcl 2>&1 | tee $@.tmp
	mv $@.tmp $@

$(ECO_KIT)/objects/stream.lyt: $(KLAYOUT_TECH)
	mkdir -p $(dir $@)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(KIT_LEFS) --reference-dir $(ECO_KIT)

$(ECO_KIT)/6_final.gds: $(ECO_KIT)/6_final.odb $(ECO_KIT)/objects/stream.lyt
	set -o pipefail; GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=slrx \
		-rd in_def=$(ECO_KIT)/6_final.def -rd in_files="$(KIT_GDS)" -rd seal_file= -rd layer_map= \
		-rd tech_file=$(ECO_KIT)/objects/stream.lyt -rd out_file=$@ \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_KIT)/logs/gds.log
	! grep -i "warn" $(ECO_KIT)/logs/gds.log | grep -v -e "GDS_ALLOW_EMPTY" -e "DEF UNITS does not match"

# The kit update's own targets on the ECO, which the sign-off command does not measure: banned
# instances of its netlist (must be 0) and the changed share against the frozen final database
# (eco/kit.mk, check-changes). Neither has the databases as prerequisites.
BANNED_FILE = $(ECO_KIT)/6_final.v
.PHONY: check-banned signoff-eco handoff-eco
check-banned:
	mkdir -p $(BUILD)/logs
	set -o pipefail; CHECK_FILE=$(BANNED_FILE) $(OPENROAD) scripts/count_banned.tcl 2>&1 | tee $(BUILD)/logs/count_banned.log

# The ECO to GDS, then its sign-off at the raised rules and every own script on its final
# database. Each part runs even after another has failed. SIGNOFF_FLAGS as for make signoff.
signoff-eco: $(ECO_KIT)/6_final.gds $(BUILD)/power_sources.toml
	failed=0; \
	signoff run signoff/slrx_eco.toml $(SIGNOFF_FLAGS) || failed=1; \
	$(MAKE) --no-print-directory power-table POWER_DB=$(ECO_KIT)/6_final.odb POWER_SIGNOFF=build/signoff/slrx_eco POWER_TAG=_eco || failed=1; \
	$(MAKE) --no-print-directory check-banned || failed=1; \
	$(MAKE) --no-print-directory check-changes || failed=1; \
	$(MAKE) --no-print-directory check-scan SCAN_DB=$(ECO_KIT)/6_final.odb SCAN_CHAINS=$(BUILD)/scan_chains_cts.txt \
		SCAN_BUILD=build/scan_eco || failed=1; \
	$(MAKE) --no-print-directory check-targets TARGET_DB=$(ECO_KIT)/6_final.odb || failed=1; \
	$(MAKE) --no-print-directory eco-kit-report || failed=1; \
	$(MAKE) --no-print-directory clock-skew SKEW_DB=$(ECO_KIT)/6_final.odb SKEW_SPEF=$(ECO_KIT)/6_final.spef \
		SKEW_LOG=$(ECO_KIT)/reports/clock_skew_6_final.log LAYER_RC=$(KIT_LAYER_RC) RCX_RULES=$(KIT_RCX_RULES) || failed=1; \
	test $$failed -eq 0

# the ECO's hand-off views, by the frozen design's targets (flow/handoff.mk), with the raised rules
handoff-eco: $(ECO_KIT)/6_final.gds
	$(MAKE) --no-print-directory handoff HANDOFF=$(ECO_KIT)/handoff HANDOFF_DB=$(ECO_KIT)/6_final.odb \
		HANDOFF_GDS=$(ECO_KIT)/6_final.gds LAYER_RC=$(KIT_LAYER_RC) RCX_RULES=$(KIT_RCX_RULES)

# the check rounds' marker check on a routed database with one cell moved into its neighbour, and
# with one scan flop resized and moved onto other nets' wires: each must classify at least one
# marker as real, between the moved cell's nets and another net, and between a net and the flop
KIT_CHECK_PROBE_DB = $(BUILD)/5_route.odb
KIT_CHECK_PROBE = $(BUILD)/kit_check_probe
.PHONY: kit-check-bad
kit-check-bad:
	set -o pipefail; for mode in move resize; do \
		mkdir -p $(KIT_CHECK_PROBE)/$$mode; \
		PROBE_MODE=$$mode PROBE_DB=$(KIT_CHECK_PROBE_DB) PROBE_OUT=$(KIT_CHECK_PROBE)/$$mode/probe.odb \
			PROBE_NETS=$(KIT_CHECK_PROBE)/$$mode/probe.nets $(OPENROAD) eco/kit_check_probe.tcl || exit 1; \
		CHECK_DB=$(KIT_CHECK_PROBE)/$$mode/probe.odb CHECK_ROUTED=$(KIT_CHECK_PROBE)/$$mode/probe.nets \
			CHECK_REPORT=$(KIT_CHECK_PROBE)/$$mode/check_all.rpt CHECK_MARKED=$(KIT_CHECK_PROBE)/$$mode/check.rpt \
			CHECK_EDGE=$(KIT_CHECK_PROBE)/$$mode/check_edge.rpt CHECK_NETS=$(KIT_CHECK_PROBE)/$$mode/check.nets \
			$(OPENROAD) eco/kit_check.tcl 2>&1 | tee $(KIT_CHECK_PROBE)/$$mode/check.log || exit 1; \
	done
	grep -E "^kit check: marker [0-9]+, .* between \S+ and \S+: real" $(KIT_CHECK_PROBE)/move/check.log
	grep -E "^kit check: marker [0-9]+, .* between \S+ and cell \S+: real" $(KIT_CHECK_PROBE)/resize/check.log
