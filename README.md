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

**Status: frozen design signed off; kit-update ECO not signed off; release 1.0 not made.**
Run route-6 (routing at 85a3e7f on route-5's placement and tree, post-route ECO stage at
1d9c6a4; `runs/route6.rst`, `runs/eco.rst`) is the frozen design, in the frozen outline. Its
whole sign-off, `signoff run signoff/slrx.toml -j 6 --record` at commit a69571f, is recorded in
`runs/signoff.csv`: **SIGNOFF PASS**, with `signoff/pending` empty and every own check passing
on its final database. The kit-update ECO has not been routed: both trials
stopped in detailed routing (`runs/eco.rst`), so `signoff/slrx_eco.toml`, the ECO's own
targets, the ECO's hand-off views and release 1.0 are open.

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
database. The ECO column stays empty until the kit-update ECO has been routed.

| target | limit | frozen design | run | kit-update ECO |
|---|---|---|---|---|
| core clock | 1162.574 ps | setup slack +4.5 ps at SS with 5% OCV, routed and extracted (route-4: +26.9 ps, route-3: -32.1 ps); `make report` gives +4.5 ps too | route-6 with ECO | not run |
| hold, functional mode | 0 ps | +6.7 ps at FF; +26.5 ps at SS (`make report`) | route-6 with ECO | not run |
| hold, shift mode | 0 ps | met at SS, TT and FF (route-3: -22.5 ps) | route-6 with ECO | not run |
| global route overflow | 0 | 0 | route-6 | not run |
| detailed route | no marker | 0 markers; drc, lvs and routing checks pass | route-6 with ECO | not run |
| clock-pin slew | 60 ps at TT | met (route-3: 140.3 ps, 80 pins) | route-6 with ECO | not run |
| clk_core skew, insertion delay | | 91.0 ps, 272.7 to 363.7 ps at SS (route-4: 79.9 ps, route-3: 139.7 ps), `make clock-skew` | route-6 with ECO | not run |
| signal slew and capacitance | 320 ps | met (route-6 before its ECO: 8 pins up to 334.3 ps at SS, 9 up to 321.0 ps at FF; route-4: 110 pins) | route-6 with ECO | not run |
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
| banned cells after the kit update | 0 | 18,938 banned instances in route-6's database before its ECO, all with a replacement (`eco/kit_start.tcl`, trial kit-2) | kit-2 | not routed |
| changed instances in the ECO | under 10% | | | not run |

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
| `bash .ci/run` | the test command that CI calls: sign-off of the sources (lock, design, bench, coverage, mutants), the flow through placement with its checks, `signoff run --early` on the placed database, the floorplan, scan, reset, clock-skew, formal and claims checks, each with its failing case |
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
| `make eco-kit`, `make check-changes` | the kit-update ECO on the frozen final database (in trial); its changed-instance share and banned count |
| `make handoff` | the hand-off views of a final database: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC |
| `make signoff` | every result from a clean checkout to GDS, then `signoff run signoff/slrx.toml` and the own checks on the final database (hours; outside CI; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make power-sources` | regenerates `signoff/power_sources.toml`, the bump feed points, from the power grid |
| `make bench` | the twelve bench runs on the RTL |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | the Murphi models (outside CI) |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the committed
files by `make place`.

## Open items

- **Kit-update ECO.** Not routed. Trials kit-1 (route-3's database) and kit-2 (route-6's,
  `runs/eco.rst`) replaced every banned instance and repaired the timing before routing, but
  their detailed route, which reroutes about half of the nets, stopped in its second or third
  pass with DRT-1231 (a pin without access point) on SE and SI pins of replaced scan flops.
  Both ran with the guides of unchanged nets cleared; `flow/eco.tcl` keeps them since commit
  d0a6645, and that trial (kit-3) was stopped by a memory guard before it gave a result. The
  ECO's sign-off (`signoff/slrx_eco.toml`), its banned count and changed-instance share, and
  the after-update figures of `doc/kit_update.rst` have not run.
- **Hand-off views and release 1.0.** `make handoff` ran on route-6's final database and its
  read-back check passed (11 views: GDS, LEF, netlist, SPEF and Liberty at SS, TT and FF, SDC of
  both modes); the views are build results and are not committed. It has not run on an ECO
  database, and no `--release` run has been made.
- **One-command rebuild.** Route-6 was built in stages with the committed scripts: synthesis
  to clock tree at 35c948c (route-5), routing at 85a3e7f, the post-route ECO, fill and GDS at
  1d9c6a4, the sign-off at a69571f; the stage scripts of those steps are the same at each of
  these commits. `make signoff` from a clean checkout, in one run, has not been run at this
  commit.
- **Margin for the kit update.** The frozen design closed with +4.5 ps of setup at SS and
  +6.7 ps of hold at FF, far under the update's cost of about 56 ps of setup
  (`runs/kit_margin.rst`); the ECO's repair has to find it.
- **Verification weaknesses** are listed in `doc/verification.rst`.
