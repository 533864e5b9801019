# slrx: NR sidelink layer-2 receive engine

`slrx` is the sidelink layer-2 receive engine of a V2X handset modem. It takes decoded
transport blocks from the decoder on a 128-bit AXI4-Stream, splits SL-SCH MAC subPDUs,
finds the receive context of each in a 64-set, 4-way table, reassembles RLC-UM segments
in a 16 KiB cell buffer, deciphers PDCP PDUs with 128-NEA2 and delivers them to the
PDCP/host fabric with a descriptor. It is one flat block on ASAP7 with eight SRAM macros,
clocked at 860.16 MHz, with a decoder clock of 491.52 MHz and a 100 MHz register port.

![layout of the kit-update ECO of run rel12-b](runs/slrx_rel12b_eco.png)

Final layout of release 1.2's kit-update ECO (run rel12-b), the design to integrate: cells by
kind, the eight macros along the south edge and the signal pins on the west (ingress), east
(egress) and north (register port, clock and test) edges; wires are left out. The frozen
design's layout is `runs/slrx_rel12b.png`; release 1.1's are `runs/slrx_rel11d.png` and
`runs/slrx_rel11d_eco.png`, release 1.0's `runs/slrx_release1.png` and
`runs/slrx_release1_eco.png`.

**Status: release 1.2 is commit baa36be; release 1.1 is commit baa8fdf, release 1.0 is commit
1291b53.**

Release 1.2 mends four RTL faults at resets and in the cell pool (see "RTL freeze" below), times
the scan inputs of chains 0 and 1 from `clk_dec` in both SDCs with the floorplan check extended
to the chain starts, and states in the specification the rules that it had left open. It also
carries the post-route clock split of 5b94e99 to ccbe7ce (open items). Its databases are those
of run rel12-b (`runs/rel12.rst`), on the 15-core AMD EPYC machine (`lscpu` in the run record):

- the frozen design to GDS, **SIGNOFF PASS slrx: 29 passed** (`signoff run signoff/slrx.toml
  --record`), every own script of `make signoff` passing, `signoff/pending` empty; `--release`
  gives **SIGNOFF PASS slrx: 30 passed** and `make handoff` `PASS handoff: 11 views`;
- the kit-update ECO on that frozen final database to GDS, **SIGNOFF PASS slrx_eco: 29 passed**
  at the raised extraction rules (`signoff run signoff/slrx_eco.toml --record`), every own
  script of the ECO passing (0 banned of 59,376 instances, 0.49% of the frozen instances changed); `--release` gives **SIGNOFF PASS slrx_eco: 30
  passed** and `make handoff-eco` `PASS handoff: 11 views`.

Both sign-offs' figures are in `runs/signoff.csv`. How the databases were built: one `make
signoff SIGNOFF_FLAGS="--record -j 8"` from a clean checkout of baa36be, started 2026-12-26 21:11
UTC, built the frozen design to GDS, signed it off, ran its own scripts and started the ECO; the
session that ran it ended during the ECO's first repair pass. `make signoff-eco
SIGNOFF_FLAGS="--record -j 8"` in the same checkout and build folder (2026-12-27 01:24 to
06:11 UTC, exit status 0) then built the ECO from that pass on and signed it off; the ECO's
start stage, kept from the first session, read the same files. The commits after baa36be change
only records and documents.

The three SRAM parts have a typical view only (`tt_1.0_25.0`), which every corner uses with a
10% derate, so every setup, hold and power figure of this page, in the text and in the tables,
is an estimate that rests on those typical views. A macro that scaled like the kit's cells
(about 1.4 times slower at SS than at TT) would read about 60 ps slower than timed, more than
the setup margin of a path that starts at a macro. Release 1.2's figures (run rel12-b):

- frozen design: setup +22.0 ps at SS, hold +3.25 ps at FF, worst clock-pin slew at TT 23.9 ps
  on registers and 39.6 ps on gates, **27.34 mW** at the bench's workload run (goal at most
  34.0 mW);
- kit-update ECO at the raised rules: setup +15.4 ps at SS, hold +6.65 ps at FF, 24.3 ps on registers and 40.1 ps on gates at TT, **27.75 mW**, 0 banned, 0.49% changed;
- clk_core at SS: skew 107.7 ps, insertion delay 301.5 to 409.1 ps, 1,712 tree buffers and
  inverters (ECO: 102.2 ps, 312.7 to 414.8 ps at the raised rules, the tree as frozen), see the open items.

**Release 1.1** is commit baa8fdf (power recovery). It drew 27.11 mW in the frozen design and
27.52 mW after the kit-update ECO (estimates) at the bench's workload run, against 44.97 and
45.40 mW in release 1.0, at the same function, timing targets and outline. Its databases are
those of run rel11-d (`runs/rel11d.rst`): the frozen design, **SIGNOFF PASS slrx: 29 passed**,
`--release` 30 passed, `make handoff` `PASS handoff: 11 views`; the kit-update ECO, **SIGNOFF
PASS slrx_eco: 29 passed** at the raised rules (0 banned of 58,654 instances, 0.38% of the
frozen instances changed), `--release` 30 passed, `make handoff-eco` `PASS handoff: 11 views`.
Its sign-offs' figures were in `runs/signoff.csv` at baa8fdf. `make signoff` on a clean checkout
of 8940165 built the frozen design to detailed routing; its first sign-off failed, the
post-route stage was fixed (5a05063 to 731c1b4), and a second `make signoff` at baa8fdf in the
same build folder (2026-12-26 04:47 to 08:08 UTC, exit status 0) re-made the stages from the
first post-route pass on, signed the frozen design off again, and built and signed off the ECO.
The stages to detailed routing read no file that changed between 8940165 and baa8fdf.

**Release 1.0** is commit 1291b53. Run release-1 (`runs/release1.rst`) rebuilt both
designs from a clean checkout of that commit with one `make signoff SIGNOFF_FLAGS="--record -j 8"`
(2026-12-24 21:10 to 2026-12-25 03:15 UTC, exit status 0):

- the frozen design to GDS, **SIGNOFF PASS slrx: 29 passed** (`signoff run signoff/slrx.toml
  --record`), every own script passing, `signoff/pending` empty;
- the kit-update ECO on that frozen final database to GDS, **SIGNOFF PASS slrx_eco: 29 passed**
  at the raised extraction rules (`signoff run signoff/slrx_eco.toml --record`), every own script
  of the ECO passing (0 banned of 58,647 instances, 0.42% of the frozen instances changed).

Both sign-offs' figures were in `runs/signoff.csv` at 1291b53. On the same databases, `signoff run
signoff/slrx.toml --release` gave **SIGNOFF PASS slrx: 30 passed** and `signoff run
signoff/slrx_eco.toml --release` gave **SIGNOFF PASS slrx_eco: 30 passed**.
`make handoff` and `make handoff-eco` built both designs' hand-off views from the same
databases (`PASS handoff: 11 views` each; `doc/integration.rst`).
The frozen design of release-1 is the one that the ECO started from; earlier signed-off frozen
databases (rebuild-1, and rebuild-2 with its check rounds) and ECOs (kit-7) came from earlier
commits or machines and are kept in `runs/` as records.

**Release 1.1's changes.** The specification's limits carry a goal of at most 34.0 mW at the
workload run for both designs. Release 1.0 draws 44.97 mW (run base-1, a rebuild of release 1.0
that reproduced release-1's databases, `runs/power.rst`), 35.6 mW of it in the eight SRAMs,
whose views charge their clock pins on every edge while their selects are high in 16.5% of the
workload's cycles on average. Release 1.1 changes:

- each SRAM wrapper gates its macro's clock with an ICGx5 opened by the macro's own select, placed
  at the macro's clock pin and hung on the clock tree one gate delay ahead of the register leaves
  where the tree allows (`rtl/slrx_sram_*.v`, `flow/clock_gates.tcl`, `flow/cts.tcl`);
- the control register file, each statistics counter and the lookup's valid bits and tree, which
  were clocked every cycle and load rarely, have clock gates opened by their loads or the reset
  (`rtl/slrx_control.v`, `rtl/slrx_lookup.v`);
- proofs that every gate gives its macro an edge for every selected or test-mode clock rise and
  none otherwise, and is open whenever its registers load or reset, each failing on broken
  copies (`make formal`, `make formal-bad`); all twelve bench runs pass unchanged;
- a reworked clock tree stage: the gates' tree in clusters, long leaves split beside their
  driver, late gates moved up the tree and early ones sharing balance buffers
  (`flow/cts.tcl`, `flow/clock_leaves.tcl`, `flow/clock_balance.tcl`, `runs/clock_tree.rst`);
- the check rounds of the post-route stages classify each marker between a held-pass net (or a
  cell that a pass changed) and another net as real or as a work-box edge marker, and stop on a
  real one that stays (`eco/kit_check.tcl`, `eco/kit_fix_route.sh`);
- every tool runs with the C library's SSE2 code paths, and `make signoff` records `lscpu`
  (`runs/v1_libm.rst`);
- the post-route stage puts register and clock-gate clock pins over 50 ps at SS behind a BUFx12
  for each group of pins within 15 um (in the frozen flow only, since the kit update keeps the
  frozen tree), runs a second pass with a 25 ps setup margin on the first pass's routed
  database, and no pass removes a buffer (`flow/eco.tcl`, `eco/eco.mk`).

Runs on the way (`runs/runs.rst`): rel11-b built the frozen design with the RTL and tree changes
and missed setup by 14.0 ps at one endpoint, with 9 register clock pins over the 55 ps bar at
TT. Rel11-c took rel11-b's routed database through a new post-route stage and the kit update,
and both designs passed (frozen 27.47 mW, ECO 27.88 mW), on rel11-b's tree (141.7 ps of clk_core
skew). Rel11-d built the reworked tree; its first frozen sign-off failed routing and LVS, on two
nets shorted to a flop that a post-route pass had resized and moved, and `make clock-skew`
failed on an SRAM gate at 72.3 ps at TT, which led to the gate-pin split and the net-to-cell
markers of the check rounds above.

**RTL freeze.** The outline is frozen: core 217.728 x 136.080 um (29,628.4 um2), die
222.048 x 140.400 um (31,175.5 um2), fixed at RTL freeze from 56% utilization. The first RTL
change after it, at commit f82963f, came with its reason from run route-3 (`doc/plan.rst`,
"RTL freeze"): the parser stage FIFO keeps one read pointer per 16-bit slice of its read mux.
Release 1.1 changed the RTL again (commits 0a6a084 and
75103b9) with run base-1's power table as its reason (`runs/power.rst`): the SRAM and register
clock gates above, reviewed as R20 to R31 in `doc/design_review.rst`. Release 1.2 changes the
RTL once more (commits cfe419d, 8c57f3b, 5f84ad2, 20a8894 and baa36be), each with a failing bench or
unit-level case as its reason: a first segment dropped for no buffer while the SDU it
supersedes holds the cells it needs (run `segments`), a register access cut by a core reset
acknowledged with an effect that the reset erased (run `reset_core`), `in_tready` rising
before the pool is rebuilt after a core reset of one to two and a half core periods (run
`reset_core`), and a decoder or core reset that moves a Gray pointer while the other side
still reads it (`make check-fifo-reset`); baa36be takes the lend of a superseded chain out of
the load enable of the completion-queue fields, the worst path of run rel12-a (-60.3 ps at
global route, `runs/rel12.rst`), with every bench run passing. They were reviewed as R46 to R50.
Utilization at floorplan is now 56.28% (run rel12-b).

## Targets and results

Figures name the run in `runs/runs.rst` that made them. All come from run rel12-b at commit
baa36be (release 1.2, `runs/rel12.rst`): bench figures and the frozen design's from its frozen
sign-off (`signoff run signoff/slrx.toml --record -j 8`), the ECO's from its ECO sign-off
(`signoff run signoff/slrx_eco.toml --record -j 8` at the raised extraction rules), or, where a
make target is named, from that target in the same make run.

Setup, hold and power figures in the tables below are estimates on the SRAMs' typical views.

| target | limit | frozen design (rel12-b) | kit-update ECO (rel12-b) |
|---|---|---|---|
| core clock (estimate) | 1162.574 ps | setup slack +22.0 ps at SS with 5% OCV, routed and extracted; `make report` gives +22.0 ps too | setup slack +15.4 ps at SS with the raised rules; `make eco-kit-report` gives +15.4 ps too |
| hold, functional mode (estimate) | 0 ps | +3.25 ps at FF, +14.5 ps at TT, +24.7 ps at SS | +6.65 ps at FF, +16.1 ps at TT, +21.4 ps at SS |
| hold, shift mode (estimate) | 0 ps | +3.25 ps at FF, +11.7 ps at TT, +7.9 ps at SS | +6.65 ps at FF, +16.1 ps at TT, +13.3 ps at SS |
| global route overflow | 0 | 0 (after 11 extra iterations) | 0 in every incremental global route of the ECO |
| detailed route | no marker | 0 markers; drc, lvs and routing checks pass | 0 router markers at the end of every ECO route; the fix stage routed the 10 real markers that its check found after the third pass, and its second check found none; drc, lvs and routing checks pass |
| clock-pin slew | 60 ps at TT | met (sign-off figure `clock_slew_ps` 23.9 ps) | met (24.3 ps); the clock tree kept as frozen (frozen keep `clock_tree` passes) |
| clk_core skew, insertion delay | | 107.7 ps, 301.5 to 409.1 ps at SS (`make clock-skew`) | 102.2 ps, 312.7 to 414.8 ps at SS with the raised rules (`make clock-skew`) |
| signal slew and capacitance | 320 ps | met | met |
| port registers from the clock's mean arrival | 30 ps | met (sign-off figure `port_skew_ns` 21.6 ps) | met (19.3 ps) |
| die area | 31,175.6 um2 | 31,175.5 um2 (222.048 x 140.400 um) | same outline (frozen keep) |
| lookup interval | 4 cycles | 4.000 (bench) | unchanged RTL |
| lookup latency, key register to tag write-back | 6 cycles | 3 (bench) | unchanged RTL |
| payload writes | 1.0 cycle a beat | 1.000 (bench) | unchanged RTL |
| keystream | 22 cycles a block | 21 at `CIPHER_COLUMNS` = 2 (bench) | unchanged RTL |
| planned size | about 48,000 cells | 50,395 synthesized; 58,166 cells counted by the SLVT check on the final database | 59,376 instances in the final netlist without fill and taps (`make check-banned`) |
| utilization at floorplan | 56% | 56.28% in the frozen outline; 63.45% final (`make check-targets`) | 56.28% at floorplan (frozen); 64.80% final (`make check-targets`) |
| SLVT share | at most 32% of cells | 10.12% (5,887 of 58,166, `make check-targets`) | 10.17% (6,041 of 59,376) (`make check-targets`) |
| scan | 16 balanced chains | 16 chains of 742 or 743 shift cycles each, 2 lockup latches; chains 0 and 1 start on `clk_dec`, 2 to 15 on `clk_core` (`make check-floorplan`) | as frozen |
| scan shift through every chain | every chain | 16 of 16 on the final database (`make check-scan`) | 16 of 16 on the final database (`make check-scan`) |
| no unknown control output after reset (four-state) | none | none (`make check-reset-x`) | not run on the ECO (RTL and sequential cells as frozen) |
| static IR drop | 2% on VDD and VSS | 0.65% | 0.70% |
| power (estimate) | | 27.34 mW | 27.75 mW |
| bench coverage, mutants | 90%; 26 of 30 | lines 100%, branches 99.1%; 26 of 30 (survivors 6, 9, 22, 25) | same RTL; the ECO sign-off's coverage and mutants checks pass |
| banned cells after the kit update | 0 | 18,986 in the frozen final database (17,325 RVT, 181 LVT, 1,480 SLVT) | 0 of 59,376 instances in the ECO's final netlist (`make check-banned`) |
| changed instances in the ECO | under 10% | | 0.49% (284 of 58,174: 122 resized, 162 added, none moved or removed; 18,986 replacements left out); macros and special wiring as frozen (`make check-changes` on the final database) |

Release 1.2's figures beside release 1.1's and 1.0's, each from its release run's sign-offs and
make targets:

| figure | 1.0, frozen (release-1; base-1 for the tree stage) | 1.1, frozen (rel11-d) | 1.2, frozen (rel12-b) | 1.0, ECO (release-1) | 1.1, ECO (rel11-d) | 1.2, ECO (rel12-b) |
|---|---|---|---|---|---|---|
| power at the workload run (goal at most 34.0 mW), estimate | 44.97 mW (base-1: 44.972 mW) | 27.11 mW | 27.34 mW | 45.40 mW | 27.52 mW | 27.75 mW |
| setup at SS, extracted, estimate | +25.2 ps | +26.2 ps | +22.0 ps | +12.0 ps | +8.9 ps | +15.4 ps |
| hold at FF, estimate | +8.28 ps | +3.1 ps | +3.25 ps | +5.68 ps | +5.46 ps | +6.65 ps |
| worst register clock-pin slew at TT | 42.3 ps | 21.6 ps | 23.9 ps | 50.4 ps | 24.2 ps | 24.3 ps |
| worst clock-gate clock-pin slew at TT (`make clock-skew`) | | 36.8 ps | 39.6 ps | | 39.2 ps | 40.1 ps |
| clk_core insertion delay and skew at SS (`make clock-skew`) | 270.3 to 368.2 ps, 97.9 ps | 314.1 to 420.1 ps, 106.0 ps | 301.5 to 409.1 ps, 107.7 ps | 277.2 to 379.4 ps, 102.2 ps | 324.2 to 429.7 ps, 105.5 ps at the raised rules | 312.7 to 414.8 ps, 102.2 ps at the raised rules |
| clk_core tree buffers and inverters | 1,545 (base-1, tree stage) | 1,641 | 1,712 | as frozen | as frozen | as frozen |
| cell area, wire length | 8,248.1 um2, 412,602 um | 8,269.7 um2, 420,581 um | 8,325.1 um2, 424,048 um | 8,635 um2 | 8,660.6 um2, 424,835 um | 8,727.0 um2, 428,614 um |
| banned instances after the kit update | | | | 0 of 58,647 | 0 of 58,654 | 0 of 59,376 |
| changed instances in the ECO | | | | 0.42% | 0.38% (220 of 57,527) | 0.49% (284 of 58,174) |

The kit-update margin study (`runs/kit_margin.rst`, run kit-1 on route-3's database) shows
what the update costs before any repair: setup at SS falls by about 56 ps and 240 endpoints
miss, hold at FF by 3.7 ps, and the slew misses rise from 7 to 209 pins. On release-1's frozen
database with the replacements in and the raised rules, setup at SS started at -78.2 ps
(rebuild-1 in kit-6: -78.0 ps), so the frozen design's +25.2 ps covered about a third of it;
the ECO's three post-route passes found the rest.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `slrx.v` is the top |
| `macros/` | behavioural models of the three SRAM parts |
| `tb/` | the self-checking top-level bench |
| `model/` | the reference model that writes the bench cases, and the Murphi models |
| `tests/cases/` | generated bench cases and the bad inputs of the project's own checks |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | synthesis settings, the project's own stages from floorplan on, the post-route ECO and the hand-off views |
| `eco/` | the kit update and its ECO |
| `formal/` | proofs of the clock gates and of the claims on surviving mutants |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `doc/` | specification (`plan.rst`, `interface.rst`), models, verification and design review |
| `runs/` | the table of runs and the record of each run that decided something |

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts at `$FLOW_HOME` with OpenROAD, Yosys, Verilator and KLayout, as
installed on the build machine. `make model` also needs Rumur, which it installs with
apt when it is missing.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command that CI calls: sign-off of the sources (lock, design, bench, coverage, mutants), the flow through placement with its checks, `signoff run --early` on the placed database, the floorplan, scan, reset, ingress FIFO reset, clock-skew, formal and claims checks, each with its failing case, and the failing case of the ECO's changed-share check |
| `make place` | synthesis, floorplan, power grid, scan swap and placement into `build/slrx/` |
| `make ci-flow` | fails on an unconstrained endpoint, an SDC name that matches nothing, an illegal macro or an unconnected supply |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets, the clocks of the scan inputs and outputs among them |
| `make check-targets` | SLVT share and utilization |
| `make check-scan`, `make check-reset-x` | the scan shift simulation and the four-state reset simulation |
| `make check-fifo-reset` | the ingress FIFO alone through random decoder and core resets with every synchronizer bit taking one or two cycles |
| `make formal`, `make bench-claims` | the proofs and the in-design bench behind the surviving mutants |
| `make cts route final gds` | clock tree, routing, final database and GDS from the placed database |
| `make report`, `make clock-skew`, `make clock-branches` | OpenRCX extraction of the final database with slack, paths and limits; skew and insertion delay of each clock; a report of where a clock's early and late pins hang (arrivals by clock gate, the tree cells ahead of the latest pins, gate clock-pin slews at SS and TT) |
| `make eco` | the post-route ECO stage on the routed database, part of the flow before fill; its check and repair rounds follow as `build/slrx/5_eco_fix.odb` |
| `make kit-update`, `make kit-margin` | the kit update's patched layer RC, extraction rules and banned list under `build/`; the margin study |
| `make eco-kit`, `make check-changes`, `make check-banned` | the kit-update ECO on the frozen final database (`doc/kit_update.rst`); its changed-instance share with macros and special wiring, and the banned count of its netlist |
| `make signoff-eco`, `make handoff-eco` | the ECO to GDS, `signoff run signoff/slrx_eco.toml` and the own scripts on it; its hand-off views with the raised rules |
| `make handoff` | the hand-off views of a final database: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC |
| `make signoff` | every result from a clean checkout to GDS, then `signoff run signoff/slrx.toml` and the own checks on the final database, then `make signoff-eco` (hours; outside CI; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make power-table` | power by part from the sign-off's power check (`POWER_SIGNOFF`, `POWER_DB`), each SRAM with its select duty |
| `make kit-check-bad` | the check rounds' marker check on a routed database with one cell moved into its neighbour and with one scan flop resized and moved onto other nets' wires, each of which must give a real marker (the second between a net and the flop) |
| `make cts-trial`, `make grt-repeat` | the tree stage with other tree-builder arguments; global route again under a given C library setting |
| `make power-sources` | regenerates `signoff/power_sources.toml`, the bump feed points, from the power grid |
| `make bench` | the twelve bench runs on the RTL |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | the Murphi models (outside CI) |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the committed
files by `make place`.

A release is `make signoff SIGNOFF_FLAGS="--record -j 8"` from a clean checkout, then
`signoff run signoff/slrx.toml --release` and `signoff run signoff/slrx_eco.toml --release` on the
databases it built. On 15 cores and 47 GB the make run took 6 h 5 min in run release-1: the frozen
design to GDS 2 h 12 min, its sign-off and own scripts 33 min, the ECO to GDS 2 h 51 min, its
sign-off and own scripts 29 min (`runs/release1.rst`). In run rel11-d (release 1.1) the frozen
sign-off and own scripts took 24 min, the ECO to GDS 2 h 33 min and its sign-off and own scripts
24 min (`runs/rel11d.rst`). In run rel12-b (release 1.2) the frozen design to GDS took 2 h
48 min and its sign-off and own scripts about 33 min; the ECO from its first repair pass to GDS
took 4 h 0 min, its whole-die route 7,120 s beside the frozen `--release` run, the frozen
hand-off views and a CI trial, and its sign-off and own scripts 47 min beside the ECO's hand-off
views (`runs/rel12.rst`). Its heavy steps can't share the machine:
the frozen sign-off at `-j 8` takes up to about 24 GB, the ECO's whole-die route 26 GB and the
route check of its fix stage up to 36.5 GB. In release-1 the frozen `--release` run took 31 min
at `-j 6` beside the ECO's first stages, and the ECO's 25 min beside its own scripts and the
hand-off views.

## Open items

- **The held-net route does not see all of the held wiring**, in the kit-update ECO and in the
  frozen flow's post-route stage. The router reported 0 markers where nets that it had routed
  met held nets (kit-6: 4 shorts and 3 end-of-line keep-out markers; rebuild-2: one
  corner-spacing marker; release-1: one end-of-line keep-out marker in the frozen flow, and 9
  shorts, 11 end-of-line keep-out and 4 corner-spacing markers after the ECO's third pass;
  rel11-d's ECO: 2 shorts and 4 corner-spacing markers, classified real; rel12-b's ECO: 3
  shorts, 3 end-of-line keep-out, 3 corner-spacing and 1 metal-spacing marker after the third
  pass, classified real, while its frozen flow had none). The check rounds (`eco/kit_fix_route.sh`) find them with the router's own rule check and route them
  again with their neighbours not held; why the held copies of the wires did not stop the router
  is not found.
- **The fix stage's check reports more than the sign-off does.** The router's rule check over
  the die gives about 810 to 960 markers, most of them of one net or on lines of its own work
  grid; the stage keeps only those between two nets with one routed by a held-net pass. After
  two rounds, one such marker stayed in release-1's ECO (corner spacing on M3 between `_22239_`
  and `_22626_` at (171.558, 64.193) um, 18 x 8 nm) and 7 in kit-7, while the sign-off's routing
  check passed both. Since release 1.1's commits the check rechecks each such marker in a box of
  its own and keeps only those it finds again (real), leaving out work-box edge markers, and a
  real marker that stays after the last round stops the stage. On base-1's final database all 76 two-net markers of the
  die check were edge markers, and a cell moved into its neighbour gave 2 real ones
  (`runs/v2_check.rst`); in rel11-b the rounds routed one real short again and ended with 5 edge
  markers. The markers kept in release-1 and kit-7 were not classified.
- **The frozen flow's database depends on the machine.** From the same scripts, rebuild-1,
  release-1 and base-1 gave -57.1 ps of setup after global route and rebuild-2 (and route-6)
  -70.3 ps. The C library's CPU-specific versions of exp, log, pow, sin and cos round
  differently for some arguments, but placement and global route came out exactly the same
  with either version, and placement the same at 4 and 8 threads (`runs/v1_libm.rst`); the
  flow now pins the SSE2 versions anyway and records `lscpu` in `make signoff`. What differs
  between machines was not found. Release 1.0 is the databases of release-1; another machine
  may rebuild different ones.
- **The clk_core tree since release 1.1 is slower and wider than release 1.0's.** The power plan asked
  for a tree with lower insertion delay and fewer buffers. Three attempts: tree trial d's settings
  in rel11-b's tree stage (not routed: 1,827 buffers, 436.3 ps latest, an SRAM gate at 228.4 ps
  at TT), release 1.0's settings with the SRAM gates hung on leaf parents (rel11-b, routed in
  rel11-c: 141.7 ps of skew, 447.2 ps latest, 1,695 buffers), and the reworked stage in rel11-d,
  the best: 106.0 ps of skew at SS,
  insertion delay 314.1 to 420.1 ps, 1,641 tree buffers, against release 1.0's 97.9 ps, 270.3 to
  368.2 ps and 1,545 (the ECO: 105.5 ps). What limits it (`runs/clock_tree.rst`, from `make
  clock-branches`): the tree builder pads the free registers to its slowest gated branch, which
  sets the mean; the latest 211 pins sit behind post-route split BUFx12s that stand after a delay
  buffer; and of the 18 gate pins that the split took at its 50 ps trigger at SS, only one was
  over the 55 ps bar at TT. Before the split the routed tree had 93.8 ps of skew. Since
  release 1.1 the split takes gate pins over 52 ps at SS only and keeps the branch's depth
  behind a delay or balance buffer (`flow/eco.tcl`, reviewed as R40 to R45): in a trial of the
  first post-route pass on rel11-d's routed database it gave 82.2 ps of skew and 313.2 to
  395.4 ps of arrival where release 1.1's stage gave 104.0 ps and 314.3 to 418.2 ps, with setup
  unchanged and hold at FF +4.6 ps instead of +1.5 ps (`runs/clock_tree.rst`). In the first full
  build with it, run rel12-b (release 1.2), the frozen design gave 107.7 ps of skew at SS, 301.5
  to 409.1 ps, with 1,712 tree buffers, and the ECO 102.2 ps at the raised rules (312.7 to 414.8 ps) (`runs/rel12.rst`): the split
  brought the latest arrival 11 ps earlier than rel11-d's but not the skew down. clk_dec's skew is 32.3 ps at SS in rel12-b's frozen design (rel11-d: 27.5 ps; release 1.0: 18.5 ps). The tree-stage findings R33,
  R34, R37 and R38 of `doc/design_review.rst` have no fix in the tree stage.
- **Release 1.2 was built by one command from a clean checkout and resumed once.** `make
  signoff` from a clean checkout of baa36be built and signed off the frozen design and was
  stopped by the end of its session in the ECO's first repair pass; `make signoff-eco` in the
  same checkout and build folder finished the ECO from there (see the status above). Release
  1.1's databases came from one build folder in which make re-made the post-route stages after
  their fixes; release 1.0's release run was one `make signoff` from a clean checkout without a
  stop.
- **The check rounds' bad cases are run outside CI.** `make kit-check-bad` needs a routed
  database and about 35 GB. On rel11-d's routed database it passed with both cases (2026-12-26):
  the cell moved into its neighbour gave 3 real shorts between two nets, and the scan flop
  resized and moved five rows up gave 4 real markers, 3 of them between a net and the flop. In
  its first form (the flop resized in place) the second case gave no marker and failed.
- **Post-route estimates.** Each post-route pass estimates its rerouted nets too kindly
  (kit-6: +6.0 ps estimated, -22.0 ps extracted; rel11-b's frozen pass: +11.4 and -14.0 ps).
  The passes after the first aim 25 ps above, and since rel11-c they repeat their rounds until
  the setup slack with unchanged nets extracted reaches 10 ps; the cause of the gap was not
  found.
- **Verification weaknesses** are listed in `doc/verification.rst`.
