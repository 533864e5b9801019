# slrx: NR sidelink layer-2 receive engine

`slrx` is the sidelink layer-2 receive engine of a V2X handset modem. It takes decoded
transport blocks from the decoder on a 128-bit AXI4-Stream, splits SL-SCH MAC subPDUs,
finds the receive context of each in a 64-set, 4-way table, reassembles RLC-UM segments
in a 16 KiB cell buffer, deciphers PDCP PDUs with 128-NEA2 and delivers them to the
PDCP/host fabric with a descriptor. It is one flat block on ASAP7 with eight SRAM macros,
clocked at 860.16 MHz, with a decoder clock of 491.52 MHz and a 100 MHz register port.

![layout of run rebuild-1](runs/slrx_rebuild1.png)

Final layout of run rebuild-1, the frozen design: cells by kind, the eight macros along
the south edge and the signal pins on the west (ingress), east (egress) and north (register
port, clock and test) edges; wires are left out.

**Status: frozen design signed off and passing the release bars; kit-update ECO signed off (SIGNOFF PASS at the raised capacitance); release 1.0 not made, because both have not yet been rebuilt and signed off by one `make signoff` from a clean checkout.**
Run rebuild-1 (`runs/rebuild1.rst`) is the frozen design: `make signoff SIGNOFF_FLAGS="--record -j 6"`
rebuilt it from a clean checkout (commit 8533607 for its frozen part, whose flow is that of
64fd38e) to GDS and gave **SIGNOFF PASS** for `signoff/slrx.toml`, recorded in
`runs/signoff.csv`, with no pending row for `slrx` and every own script passing. `signoff run signoff/slrx.toml --release` on the same database then passed the release bars (30 passed).
The kit-update ECO (trial kit-7, `runs/eco.rst`) was built on rebuild-1's final database:
trial kit-6's stages by make up to the third post-route pass, then the fix stage of 2bc563c,
which checks the held-net routes with the router's own rule check and routes the nets at each
marker again. Every banned instance is replaced (0 banned of 58,641), 0.41% of the frozen
instances changed, macros, special wiring, pins, outline and clock tree as frozen, setup and hold
met at every corner with the raised capacitance. Its sign-off (`make signoff-eco
SIGNOFF_FLAGS="--record -j 8"` at 255f397, `signoff run signoff/slrx_eco.toml` at the raised
extraction rules, `runs/signoff.csv`) gives **SIGNOFF PASS slrx_eco: 29 passed**, with every own
script of the ECO passing.
The ECO's release bars (`signoff run signoff/slrx_eco.toml --release`) have no result yet: of two
runs on kit-7, one was stopped by a memory guard and the other's verdict was lost with its machine
(`runs/eco.rst`, "Release bars on kit-7, and trial kit-8").
A second clean-checkout `make signoff` (run rebuild-2, `runs/rebuild2.rst`, at 255f397 on another
machine) gave a frozen database that differs from rebuild-1's from its global route on, and
**SIGNOFF FAIL slrx** on routing alone: one corner-spacing marker that the post-route stage's
held-net route had not seen. The frozen flow now runs the ECO's check and repair rounds after
that stage (commit c0cfddb, `doc/plan.rst`); on rebuild-2's build folder they routed the marker's
nets again and the sign-off then gave **SIGNOFF PASS slrx: 30 passed** (setup +2.6 ps at SS, hold
+6.8 ps at FF), by hand rather than by one `make signoff`. The kit-update ECO on that database
(trial kit-9, `runs/rebuild2.rst`) reached the end of its third post-route pass (setup +13.0 ps at
SS and hold +7.3 ps at FF extracted with the raised rules) and was stopped with the session before
its fix stage and sign-off.

**RTL freeze.** The outline is frozen: core 217.728 x 136.080 um (29,628.4 um2), die
222.048 x 140.400 um (31,175.5 um2), fixed at RTL freeze from 56% utilization. One RTL change
has been made since, at commit f82963f, with its reason from run route-3 (`doc/plan.rst`,
"RTL freeze"): the parser stage FIFO keeps one read pointer per 16-bit slice of its read mux.
Utilization at floorplan is now 56.24%.

## Targets and results

Figures name the run in `runs/runs.rst` that made them. Bench figures come from the whole
sign-off of rebuild-1, on the RTL of f82963f (the last RTL change). The frozen design's figures
come from rebuild-1's whole sign-off or, where a make target is named, from that target on its
final database. The ECO's come from trial kit-7: its whole sign-off, `make signoff-eco SIGNOFF_FLAGS="--record -j 8"` at commit 255f397 (`signoff run signoff/slrx_eco.toml` at the raised extraction rules), or the make target named in the same make run.

| target | limit | frozen design (rebuild-1) | kit-update ECO (kit-7) |
|---|---|---|---|
| core clock | 1162.574 ps | setup slack +25.4 ps at SS with 5% OCV, routed and extracted; `make report` gives +25.4 ps too (route-6: +4.5 ps, route-3: -32.1 ps) | setup slack +6.35 ps at SS with the raised rules; the fix stage's own extraction gives +6.4 ps |
| hold, functional mode | 0 ps | +8.3 ps at FF; +29.4 ps at SS (`make report`) | +6.46 ps at FF (sign-off); +25.4 ps at SS (the fix stage's extraction) |
| hold, shift mode | 0 ps | met at SS, TT and FF (route-3: -22.5 ps) | met at SS, TT and FF |
| global route overflow | 0 | 0 | 0 in every incremental global route of the ECO |
| detailed route | no marker | 0 markers; drc, lvs and routing checks pass | 0 router markers in every ECO route; drc, lvs and routing checks pass |
| clock-pin slew | 60 ps at TT | met | met; the clock tree kept as frozen (frozen keep `clock_tree` passes) |
| clk_core skew, insertion delay | | 97.8 ps, 270.4 to 368.1 ps at SS (`make clock-skew`; route-6: 91.0 ps) | 101.4 ps, 277.8 to 379.2 ps at SS with the raised rules (`make clock-skew`) |
| signal slew and capacitance | 320 ps | met | met |
| port registers from the clock's mean arrival | 30 ps | met | met |
| die area | 31,175.6 um2 | 31,175.5 um2 (222.048 x 140.400 um) | same outline (frozen keep) |
| lookup interval | 4 cycles | 4.000 (bench) | unchanged RTL |
| lookup latency, key register to tag write-back | 6 cycles | 3 (bench) | unchanged RTL |
| payload writes | 1.0 cycle a beat | 1.000 (bench) | unchanged RTL |
| keystream | 22 cycles a block | 21 at `CIPHER_COLUMNS` = 2 (bench) | unchanged RTL |
| planned size | about 48,000 cells | 50,397 synthesized; 57,536 cells counted by the SLVT check on the final database | 58,641 instances in the final netlist without fill and taps (`make check-banned`) |
| utilization at floorplan | 56% | 56.24% in the frozen outline; 63.19% final (`make check-targets`) | 56.24% at floorplan (frozen); 64.49% final (`make check-targets`) |
| SLVT share | at most 32% of cells | 10.58% (`make check-targets`) | 10.63% (`make check-targets`) |
| scan | 16 balanced chains | 16 chains of 742 or 743 shift cycles each, 2 lockup latches (`make check-floorplan`) | |
| scan shift through every chain | every chain | 16 of 16 on the final database (`make check-scan`) | 16 of 16 on the final database (`make check-scan`) |
| no unknown control output after reset (four-state) | none | none (`make check-reset-x`) | |
| static IR drop | 2% on VDD and VSS | passes | passes |
| power | | 44.97 mW | 45.40 mW |
| bench coverage, mutants | 90%; 26 of 30 | lines 100%, branches 99.4%; 27 of 30 | same RTL; the ECO sign-off's coverage and mutants checks pass |
| banned cells after the kit update | 0 | 18,935 in rebuild-1's final database (17,118 RVT, 232 LVT, 1,585 SLVT one-third drives; no SLVT scan flop) | 0 of 58,641 instances in the ECO's final netlist (`make check-banned`) |
| changed instances in the ECO | under 10% | | 0.41% (235 of 57,544: 111 resized, 124 added, none moved or removed; 18,935 replacements left out); macros and special wiring as frozen (`make check-changes` on the final database) |

The kit-update margin study (`runs/kit_margin.rst`, run kit-1 on route-3's database) shows
what the update costs before any repair: setup at SS falls by about 56 ps and 240 endpoints
miss, hold at FF by 3.7 ps, and the slew misses rise from 7 to 209 pins. On rebuild-1's
database with the replacements in and the raised rules, setup at SS started at -78.0 ps
(kit-6, `runs/eco.rst`), so the frozen design's +25.4 ps covered about a third of it; the
ECO's three post-route passes found the rest.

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
| `formal/` | proofs of the claims on surviving mutants |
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
| `bash .ci/run` | the test command that CI calls: sign-off of the sources (lock, design, bench, coverage, mutants), the flow through placement with its checks, `signoff run --early` on the placed database, the floorplan, scan, reset, clock-skew, formal and claims checks, each with its failing case, and the failing case of the ECO's changed-share check |
| `make place` | synthesis, floorplan, power grid, scan swap and placement into `build/slrx/` |
| `make ci-flow` | fails on an unconstrained endpoint, an SDC name that matches nothing, an illegal macro or an unconnected supply |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets, the scan outputs' clocks among them |
| `make check-targets` | SLVT share and utilization |
| `make check-scan`, `make check-reset-x` | the scan shift simulation and the four-state reset simulation |
| `make formal`, `make bench-claims` | the proofs and the in-design bench behind the surviving mutants |
| `make cts route final gds` | clock tree, routing, final database and GDS from the placed database |
| `make report`, `make clock-skew` | OpenRCX extraction of the final database with slack, paths and limits; skew and insertion delay of each clock |
| `make eco` | the post-route ECO stage on the routed database, part of the flow before fill; its check and repair rounds follow as `build/slrx/5_eco_fix.odb` |
| `make kit-update`, `make kit-margin` | the kit update's patched layer RC, extraction rules and banned list under `build/`; the margin study |
| `make eco-kit`, `make check-changes`, `make check-banned` | the kit-update ECO on the frozen final database (`doc/kit_update.rst`); its changed-instance share with macros and special wiring, and the banned count of its netlist |
| `make signoff-eco`, `make handoff-eco` | the ECO to GDS, `signoff run signoff/slrx_eco.toml` and the own scripts on it; its hand-off views with the raised rules |
| `make handoff` | the hand-off views of a final database: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC |
| `make signoff` | every result from a clean checkout to GDS, then `signoff run signoff/slrx.toml` and the own checks on the final database, then `make signoff-eco` (hours; outside CI; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make power-sources` | regenerates `signoff/power_sources.toml`, the bump feed points, from the power grid |
| `make bench` | the twelve bench runs on the RTL |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | the Murphi models (outside CI) |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the committed
files by `make place`.

A release is `make signoff SIGNOFF_FLAGS="--record -j 8"` from a clean checkout, then
`signoff run signoff/slrx.toml --release` and `signoff run signoff/slrx_eco.toml --release` on the
databases it built. On 15 cores and 47 GB the make run takes about six hours (`runs/rebuild2.rst`,
`runs/eco.rst`). Its heavy steps can't share the machine: the frozen sign-off at `-j 8` takes up to
about 24 GB, the ECO's whole-die route 26 GB and the route check of its fix stage up to 36.5 GB.

## Open items

- **Release 1.0 is not made.** A clean-checkout `make signoff` with both designs takes about six
  hours on this machine's 15 cores (rebuild-2: frozen design to GDS 2 h 15 min, its sign-off and
  own scripts 35 min; trial kit-8: the ECO to GDS 2 h 50 min, its sign-off 30 min), and the two
  `--release` runs come after it; none has yet run to its end with the check rounds in the
  frozen flow. `make signoff` from a clean checkout ran in one command up to
  the ECO's second post-route pass (rebuild-1 and trial kit-6), where its held-net route failed;
  the ECO's later stages (the release of nets around a marker, the third pass, the fix stage by
  check rounds) were added then. Trial kit-7 ran those stages by make in the same build folder,
  and trial kit-8 repeated the whole ECO from rebuild-1's final database by one make command at
  2bc563c, with a final DEF and netlist byte-identical to kit-7's. No run has yet rebuilt both designs from a clean checkout in one `make signoff`,
  so no release is named.
- **The held-net route does not see all of the held wiring**, in the kit-update ECO and in the
  frozen flow's post-route stage (rebuild-2: one corner-spacing marker). The router reported 0 markers
  where nets that it had routed met held nets (kit-6: 4 shorts and 3 end-of-line keep-out
  markers). The fix stage (`eco/kit_fix_route.sh`) finds them with the router's own rule check
  and routes them again with their neighbours not held; why the held copies of the wires did not
  stop the router is not found.
- **The fix stage's check reports more than the sign-off does.** The router's rule check over
  the die gives about 870 markers, most of them of one net or on lines of its own work grid;
  the stage keeps only those between two nets with one routed by a held-net pass, and in kit-7
  7 of those stayed after two rounds while the sign-off's routing check passed. They were not
  looked at one by one.
- **The frozen flow's database depends on the machine.** Rebuild-1 and rebuild-2, from the same
  scripts, agree through the clock tree and differ from the global route on (-57.1 ps against
  -70.3 ps of setup before repair; route-6 gave -70.3 ps too). The routing stage run twice on one
  machine gave the same figure; what differs between machines was not found.
- **Kit-update estimates.** Each post-route pass of the ECO estimated its rerouted nets too
  kindly (kit-6: +6.0 ps estimated, -22.0 ps extracted); the third pass aims 25 ps above.
- **Verification weaknesses** are listed in `doc/verification.rst`.
