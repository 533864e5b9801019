# slrx: NR sidelink layer-2 receive engine

`slrx` is the sidelink layer-2 receive engine of a V2X handset modem. It takes decoded
transport blocks from the decoder on a 128-bit AXI4-Stream, splits SL-SCH MAC subPDUs,
finds the receive context of each in a 64-set, 4-way table, reassembles RLC-UM segments
in a 16 KiB cell buffer, deciphers PDCP PDUs with 128-NEA2 and delivers them to the
PDCP/host fabric with a descriptor. It is one flat block on ASAP7 with eight SRAM macros,
clocked at 860.16 MHz, with a decoder clock of 491.52 MHz and a 100 MHz register port.

![routed layout](runs/slrx_route3.png)

Routed layout of run route-3 (signal wires over the cells and macros).

**Status: not signed off.** Runs route-2 and route-3 took the full design through clock
trees, routing, fill and GDS, and the whole `signoff run signoff/slrx.toml` ran on each in
both modes at every corner (`runs/route2.rst`, `runs/route3.rst`). In the latest, route-3,
24 checks passed and ir failed only on its pending row, which is removed, so 25 hold,
among them routing (no marker, open or short), drc, lvs, ir (0.88% on VDD,
1.07% on VSS), power, parasitics, grid, crossings, equivalence and gate-level simulation,
and the project's own checks. It misses on slack (setup -32.1 ps at SS on 17 endpoints; one
scan input's hold in shift, -22.5 ps), clock-pin slew on eight gated leaf nets, seven signal
pins over the slew limit, and the keystream goal. Each miss is listed in `signoff/pending`
with its figure, and what is open after route-3 is listed at the end of `runs/route3.rst`.

**RTL freeze.** The RTL is frozen since commit 64bb295, with the outline derived from 56%
utilization at floorplan: core 217.728 x 136.080 um (29,628.4 um2), die 222.048 x 140.400 um
(31,175.5 um2), 16,618.2 um2 of cells and macros. A later RTL change needs a reason from a
report, a review or a failing test (`doc/plan.rst`, "RTL freeze"). Bench coverage runs in CI
from the freeze.

## Targets and results

Figures name the run in `runs/runs.rst` that made them. Bench figures come from the
workload run of `signoff run signoff/slrx.toml --only lock,design,bench` at commit 64bb295.
Run route-2 was built at commit 038af81 and run route-3 at bb0787b; their figures come from
their whole sign-off runs (`runs/signoff.csv` holds route-3's) or, where marked `make report`,
from OpenRCX extraction of the final database.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 1162.574 ps | setup WNS -32.1 ps, 17 endpoints, at SS with 5% OCV, routed and extracted (route-2: -9.4 ps, 2 endpoints) | route-3 (sign-off and `make report`) |
| global route overflow | 0 | 0 | route-3 |
| detailed route | no marker | 0 markers; drc and lvs checks pass | route-3 |
| decoder clock, port budgets 915 / 815 ps | 2034.505 ps | worst slack +541 ps | place-3 |
| register port, 4.0 ns budgets | 10 ns | worst slack +5457 ps | place-3 |
| hold, functional mode | 0 ps | met at SS, TT and FF (route-2: -0.2 ps at FF) | route-3 |
| hold, shift mode | 0 ps | -22.5 ps at SS, 1 endpoint (a scan input); route-2: -161 ps, 229 endpoints | route-3 |
| clock-pin slew | 60 ps at TT | 140.3 ps, 80 pins on eight gated leaf nets (route-2: 99.7 ps, 1 pin) | route-3 |
| signal slew | 320 ps at SS | 368.5 ps, 7 pins (route-2: 1.34 ns, 112 pins) | route-3 |
| port registers from the clock's mean arrival | 30 ps | 24.2 ps (clk_core), 5.2 (clk_dec), 4.9 (clk_reg) | route-3, clock-tree log |
| lookup interval | 4 cycles | 4.000 | bench workload |
| lookup latency, key register to tag write-back | 6 cycles | 3 | bench workload |
| payload writes | 1.0 cycle a beat | 1.000 | bench workload |
| keystream | 11 cycles a block (locked limit) | 21 at `CIPHER_COLUMNS` = 2, open | bench workload |
| planned size | about 48,000 cells | 49,495 synthesized | place-3 |
| utilization at floorplan | 56% | 56.09% | place-3 |
| aspect ratio | 1.6 | 1.600, core 217.728 x 136.080 um | place-3 |
| SLVT share | at most 32% of cells | 10.67% of 55,611 cells | route-3, `make check-targets` |
| utilization at the end | | 62.74% with taps | route-3, `make check-targets` |
| scan | 16 balanced chains | 16 chains of 740 to 741 flops, 2 lockup latches | place-3 |
| scan shift through every chain | every chain | 16 of 16 shift a random pattern, 740 or 741 cycles, inverted where the count is odd | final databases of route-2 and route-3, `make check-scan` |
| no unknown control output after reset (Icarus, four-state) | none | none, with each reset alone and all together | RTL at 6a47fab, `make check-reset-x` |
| static IR drop | 2% on VDD and VSS | 0.88% VDD, 1.07% VSS at 44.5 mW (TT), read from the command's voltage files (route-2: 3.63%, 3.54%) | route-3 |
| bench coverage | 90% of lines and branches | pass | bench at 64bb295 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | whole run at a69ae93 |
| kit-update ECO | no banned cells, under 10% changed | not started | |

The keystream goal of 11 cycles belongs to four cipher columns. The first synthesis gave
51,925 cells with four columns and 49,648 with two, and the width is set
nearest the planned size, as the plan states, which is two columns and 21 cycles a block
(`runs/synthesis.rst`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `slrx.v` is the top |
| `macros/` | behavioural models of the three SRAM parts |
| `tb/` | the self-checking top-level bench |
| `model/` | the reference model that writes the bench cases, and the Murphi models |
| `tests/cases/` | generated bench cases and the bad inputs of the project's own checks |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | synthesis settings and the project's own stages from floorplan on |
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
| `bash .ci/run` | the test command that CI calls: sign-off of the sources (lock, design, bench, coverage, mutants), the flow through placement with its checks, `signoff run --early` on the placed database, and the floorplan checks |
| `make place` | synthesis, floorplan, power grid, scan swap and placement into `build/slrx/` |
| `make ci-flow` | fails on an unconstrained endpoint, an SDC name that matches nothing, an illegal macro or an unconnected supply |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-targets` | SLVT share and utilization of the placed design |
| `make check-scan`, `make check-reset-x` | the scan shift simulation and the four-state reset simulation |
| `make cts route final gds` | clock tree, routing, final database and GDS from the placed database |
| `make report` | OpenRCX extraction of the final database, its SPEF, and slack, worst paths and electrical limits at both corners |
| `make signoff` | every result from a clean checkout to GDS, then `signoff run signoff/slrx.toml` and the own checks on the final database (hours; outside CI; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make power-sources` | regenerates `signoff/power_sources.toml`, the bump feed points, from the power grid |
| `make bench` | the twelve bench runs on the RTL |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | the Murphi models (outside CI) |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the committed
files by `make place`.
