# slrx: NR sidelink layer-2 receive engine

`slrx` is the sidelink layer-2 receive engine of a V2X handset modem. It takes decoded
transport blocks from the decoder on a 128-bit AXI4-Stream, splits SL-SCH MAC subPDUs,
finds the receive context of each in a 64-set, 4-way table, reassembles RLC-UM segments
in a 16 KiB cell buffer, deciphers PDCP PDUs with 128-NEA2 and delivers them to the
PDCP/host fabric with a descriptor. It is one flat block on ASAP7 with eight SRAM macros,
clocked at 860.16 MHz, with a decoder clock of 491.52 MHz and a 100 MHz register port.

![layout of run route-6](runs/slrx_route6.png)

Final layout of run route-6 after its post-route ECO: cells by kind, the eight macros along
the south edge and the signal pins on the west (ingress), east (egress) and north (register
port, clock and test) edges; wires are left out.

**Status: frozen design signed off; kit-update ECO routed but not signed off; release 1.0 not made.**
Run route-6 (routing at 85a3e7f on route-5's placement and tree, post-route ECO stage at
1d9c6a4; `runs/route6.rst`, `runs/eco.rst`) is the frozen design, in the frozen outline. Its
whole sign-off, `signoff run signoff/slrx.toml -j 6 --record` at commit a69571f, is recorded in
`runs/signoff.csv`: **SIGNOFF PASS**, with `signoff/pending` empty and every own check passing
on its final database; a later `--release` run on the same database passed too. The kit-update
ECO (trial kit-5) is routed with 0 markers, 0 banned instances and 0.10% of instances changed,
but misses setup by 77.9 ps at SS at the raised capacitance and is not signed off (see "Open
items").

**RTL freeze.** The outline is frozen: core 217.728 x 136.080 um (29,628.4 um2), die
222.048 x 140.400 um (31,175.5 um2), fixed at RTL freeze from 56% utilization. One RTL change
has been made since, at commit f82963f, with its reason from run route-3 (`doc/plan.rst`,
"RTL freeze"): the parser stage FIFO keeps one read pointer per 16-bit slice of its read mux.
Utilization at floorplan is now 56.24%.

## Targets and results

Figures name the run in `runs/runs.rst` that made them. Bench figures come from
`signoff run signoff/slrx.toml --only lock,design,bench,coverage,mutants` on the RTL of
f82963f, and again from route-6's whole sign-off. Route-6's figures come from its whole
sign-off run at a69571f or, where a make target is named, from that target on its final
database. The ECO column gives trial kit-5 (`runs/eco.rst`, commit 301430a), which is routed but
not repaired after routing and not signed off; "not run" marks what needs its final database.

| target | limit | frozen design | run | kit-update ECO |
|---|---|---|---|---|
| core clock | 1162.574 ps | setup slack +4.5 ps at SS with 5% OCV, routed and extracted (route-4: +26.9 ps, route-3: -32.1 ps); `make report` gives +4.5 ps too | route-6 with ECO | kit-5, routed, before its repair pass: -77.9 ps at SS (TNS -491.3 ps), raised rules, from the routing session's extraction; not signed off |
| hold, functional mode | 0 ps | +6.7 ps at FF; +26.5 ps at SS (`make report`) | route-6 with ECO | kit-5 as above: +8.0 ps at FF, +25.8 ps at SS |
| hold, shift mode | 0 ps | met at SS, TT and FF (route-3: -22.5 ps) | route-6 with ECO | not run |
| global route overflow | 0 | 0 | route-6 | not run |
| detailed route | no marker | 0 markers; drc, lvs and routing checks pass | route-6 with ECO | kit-5: 0 markers from the router (all nets routed again); no sign-off |
| clock-pin slew | 60 ps at TT | met (route-3: 140.3 ps, 80 pins) | route-6 with ECO | not run |
| clk_core skew, insertion delay | | 91.0 ps, 272.7 to 363.7 ps at SS (route-4: 79.9 ps, route-3: 139.7 ps), `make clock-skew` | route-6 with ECO | not run |
| signal slew and capacitance | 320 ps | met (route-6 before its ECO: 8 pins up to 334.3 ps at SS, 9 up to 321.0 ps at FF; route-4: 110 pins) | route-6 with ECO | kit-5 as above: up to 406.4 ps at SS |
| port registers from the clock's mean arrival | 30 ps | met | route-6 with ECO | not run |
| die area | 31,175.6 um2 | 31,175.5 um2 (222.048 x 140.400 um) | route-6 with ECO | |
| lookup interval | 4 cycles | 4.000 | bench | |
| lookup latency, key register to tag write-back | 6 cycles | 3 | bench | |
| payload writes | 1.0 cycle a beat | 1.000 | bench | |
| keystream | 22 cycles a block | 21 at `CIPHER_COLUMNS` = 2 | bench | |
| planned size | about 48,000 cells | 50,397 synthesized; 57,538 cells counted by the SLVT check on the final database | route-6 with ECO | |
| utilization at floorplan | 56% | 56.24% in the frozen outline; 63.19% final (`make check-targets`) | route-6 with ECO | |
| SLVT share | at most 32% of cells | 10.57% (`make check-targets`) | route-6 with ECO | not run |
| scan | 16 balanced chains | 16 chains of 742 or 743 shift cycles each, 2 lockup latches | `make check-floorplan` | |
| scan shift through every chain | every chain | 16 of 16 on the final database (`make check-scan`, 183 s) | route-6 with ECO | not run |
| no unknown control output after reset (four-state) | none | none | `make check-reset-x` | |
| static IR drop | 2% on VDD and VSS | passes | route-6 with ECO | not run |
| power | | 44.97 mW | route-6 with ECO | |
| bench coverage, mutants | 90%; 26 of 30 | lines 100%, branches 99.4%; 27 of 30 | f82963f | |
| banned cells after the kit update | 0 | 18,936 in route-6's final database (17,125 RVT, 230 LVT, 1,581 SLVT one-third drives; no SLVT scan flop) | route-6 with ECO | 0 of 58,553 instances on kit-5's routed database (`scripts/count_banned.tcl`) |
| changed instances in the ECO | under 10% | | | 0.10% (58 of 57,546; macros and special wiring as frozen) on kit-5's routed database before its repair pass (`scripts/count_changes.tcl`) |

The kit-update margin study (`runs/kit_margin.rst`, run kit-1 on route-3's database) shows
what the update costs before any repair: setup at SS falls by about 56 ps and 240 endpoints
miss, hold at FF by 3.7 ps, and the slew misses rise from 7 to 209 pins. The frozen design
closed with +4.5 ps of setup and +6.7 ps of hold, so the margin covers almost none of it:
kit trial kit-2 on route-6's database started at -101.5 ps of setup at SS with the
replacements in, and its repair estimated +8.0 ps before routing (`runs/eco.rst`).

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
| `make eco` | the post-route ECO stage on the routed database, part of the flow before fill |
| `make kit-update`, `make kit-margin` | the kit update's patched layer RC, extraction rules and banned list under `build/`; the margin study |
| `make eco-kit`, `make check-changes`, `make check-banned` | the kit-update ECO on the frozen final database (routed in trial kit-5, not signed off); its changed-instance share with macros and special wiring, and the banned count of its netlist |
| `make signoff-eco`, `make handoff-eco` | the ECO to GDS, `signoff run signoff/slrx_eco.toml` and the own scripts on it; its hand-off views with the raised rules (neither has run to the end) |
| `make handoff` | the hand-off views of a final database: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC |
| `make signoff` | every result from a clean checkout to GDS, then `signoff run signoff/slrx.toml` and the own checks on the final database, then `make signoff-eco` (hours; outside CI; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make power-sources` | regenerates `signoff/power_sources.toml`, the bump feed points, from the power grid |
| `make bench` | the twelve bench runs on the RTL |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | the Murphi models (outside CI) |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the committed
files by `make place`.

## Open items

- **Kit-update ECO: routed, not signed off.** Trial kit-5 (`runs/eco.rst`, commit 301430a,
  on route-6's final database) replaced every banned instance, repaired the estimate and routed
  the whole die from the guides to 0 markers (4,437 s at 12 threads), after trials kit-1, kit-2
  and kit-4 had stopped on DRT-1231 with the unchanged nets' wires kept. On that routed
  database, before fill: 0 banned instances (`scripts/count_banned.tcl`), 0.10% of the frozen
  instances changed with macros and special wiring as frozen (`scripts/count_changes.tcl`). Its
  extracted timing at the raised rules misses: setup -77.9 ps at SS (TNS -491.3 ps, worst a
  cloned clock gate's enable and SRAM write data), signal slew up to 406.4 ps at SS; hold passes
  (+8.0 ps at FF). The second post-route pass that is to repair them stopped with GRT-0703 in
  `repair_timing` (also after a fresh global route, in a scratch trial; cause open), so the ECO has no final database, GDS, sign-off (`signoff/slrx_eco.toml`),
  hand-off views (`make handoff-eco`) or after-update figures in `doc/kit_update.rst`.
- **Release 1.0** is not made. `signoff run signoff/slrx.toml --release` on route-6's frozen
  database gave SIGNOFF PASS (`runs/eco.rst`), but not after a rebuild from a clean checkout,
  and the ECO has no sign-off. `make handoff` ran on route-6's final database and its read-back
  check passed (11 views: GDS, LEF, netlist, SPEF and Liberty at SS, TT and FF, SDC of both
  modes); the views are build results and are not committed.
- **One-command rebuild.** Route-6 was built in stages with the committed scripts: synthesis
  to clock tree at 35c948c (route-5), routing at 85a3e7f, the post-route ECO, fill and GDS at
  1d9c6a4, the sign-off at a69571f. A rebuild from a clean checkout of d18cfac through the clock
  tree gave a placement DEF and clock-tree figures identical to route-5's; its routing and the
  rest have not run. `make signoff`, which now runs the ECO's sign-off after the frozen one,
  has not run from a clean checkout in one run.
- **Margin for the kit update.** The frozen design closed with +4.5 ps of setup at SS and
  +6.7 ps of hold at FF, far under the update's cost of about 56 ps of setup
  (`runs/kit_margin.rst`); the ECO's repair has to find it.
- **Verification weaknesses** are listed in `doc/verification.rst`.
