# slrx: NR sidelink layer-2 receive engine

`slrx` is the sidelink layer-2 receive engine of a V2X handset modem. It takes decoded
transport blocks from the decoder on a 128-bit AXI4-Stream, splits SL-SCH MAC subPDUs,
finds the receive context of each in a 64-set, 4-way table, reassembles RLC-UM segments
in a 16 KiB cell buffer, deciphers PDCP PDUs with 128-NEA2 and delivers them to the
PDCP/host fabric with a descriptor. It is one flat block on ASAP7 with eight SRAM macros,
clocked at 860.16 MHz, with a decoder clock of 491.52 MHz and a 100 MHz register port.

![placed layout](runs/slrx_place.png)

Placed layout of run place-3 (macros blue, scan flops green, logic purple, buffers
orange, clock gates red).

**Status: not signed off.** The design is built and placed at full size, and a clock
tree and global route have been run on it (run route-1); detailed routing, GDS and the
whole `signoff` run on a routed design have not been completed yet. A whole run on the
placed database passes 14 checks, among them bench, coverage, mutants, gate-level
simulation and equivalence, and fails every check that needs routes
(`runs/signoff_place3.rst`). The items that miss are listed in `signoff/pending`.

## Targets and results

Figures name the run in `runs/runs.rst` that made them. Bench figures come from the
workload run of `signoff run signoff/slrx.toml --only lock,design,bench` at commit 64bb295.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 1162.574 ps | setup WNS +4.7 ps, TNS 0 at SS with 5% OCV, ideal clocks | place-3 |
| core clock after the tree | 1162.574 ps | setup WNS -48.5 ps, TNS -610.6 ps at global route | route-1 |
| global route overflow | 0 | 0, 21% of the routing resource used | route-1 |
| decoder clock, port budgets 915 / 815 ps | 2034.505 ps | worst slack +541 ps | place-3 |
| register port, 4.0 ns budgets | 10 ns | worst slack +5457 ps | place-3 |
| hold at SS and FF | 0 ps | +12.1 ps slow, +5.0 ps fast, at global route | route-1 |
| lookup interval | 4 cycles | 4.000 | bench workload |
| lookup latency, key register to tag write-back | 6 cycles | 3 | bench workload |
| payload writes | 1.0 cycle a beat | 1.000 | bench workload |
| keystream | 11 cycles a block (locked limit) | 21 at `CIPHER_COLUMNS` = 2, open | bench workload |
| planned size | about 48,000 cells | 49,495 synthesized | place-3 |
| utilization at floorplan | 56% | 56.09% | place-3 |
| aspect ratio | 1.6 | 1.600, core 217.728 x 136.080 um | place-3 |
| SLVT share | at most 32% of cells | 11.88% | place-3 |
| scan | 16 balanced chains | 16 chains of 740 to 741 flops, 2 lockup latches | place-3 |
| scan shift through every chain | every chain | 16 of 16 shift a random pattern, 740 or 741 cycles, inverted where the count is odd | place-3, `make check-scan` |
| no unknown control output after reset (Icarus, four-state) | none | none, with each reset alone and all together | RTL at 6a47fab, `make check-reset-x` |
| static IR drop | 2% on VDD and VSS | not run | |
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
| `bash .ci/run` | the test command that CI calls: sign-off of the sources (lock, design, bench, mutants), the flow through placement with its checks, `signoff run --early` on the placed database, and the floorplan checks |
| `make place` | synthesis, floorplan, power grid, scan swap and placement into `build/slrx/` |
| `make ci-flow` | fails on an unconstrained endpoint, an SDC name that matches nothing, an illegal macro or an unconnected supply |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-targets` | SLVT share and utilization of the placed design |
| `make check-scan`, `make check-reset-x` | the scan shift simulation and the four-state reset simulation |
| `make cts route final gds` | clock tree, routing, final database and GDS from the placed database |
| `make bench` | the twelve bench runs on the RTL |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | the Murphi models (outside CI) |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the committed
files by `make place`.
