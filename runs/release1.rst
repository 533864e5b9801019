==============================================================
Release run release-1: both designs from a clean checkout
==============================================================

Run release-1 is ``make signoff SIGNOFF_FLAGS="--record -j 8"`` on a fresh clone of commit
1291b53 with an empty build folder, on a new machine (15 cores, 47 GB), started on 2026-12-24 at 21:10 UTC,
followed by ``signoff run signoff/slrx.toml --release`` and ``signoff run
signoff/slrx_eco.toml --release`` on the databases that it built. Its frozen-flow scripts are
those of c0cfddb (the post-route ECO stage followed by the check rounds); later commits up to
1291b53 change records and docs only. Nothing else ran on the machine but the runs named here.

Frozen design
=============

Stages (``build/slrx/logs``)
----------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis to clock tree (21:10 to 21:22)
     - 50,397 cells and 8 macros, as rebuild-1; clk_core skew 84.6 ps at SS in the tree stage's
       own report
   * - global route and repair
     - setup WNS -57.1 ps (TNS -2,402.7 ps) at SS before repair, as rebuild-1 (rebuild-2 and
       route-6: -70.3 ps); +1.7 ps after repair; hold +32.5 ps at SS and +15.0 ps at FF after
       the second hold repair
   * - detailed route, 12 threads
     - 21,929 markers after the first pass (rebuild-1: 21,944), 0 at the end; routing stage
       90 min in all (to 22:52)
   * - post-route ECO stage (``flow/eco.tcl``, ``flow/eco_route.tcl``)
     - start, extracted: setup +3.3 ps at SS, hold +8.5 ps at FF, 4 slew and capacitance
       misses; 31 cells added, 7 resized, 2 swaps in place, 75 nets routed with the rest held:
       2 markers after try 1 (388 s), 0 after try 2 (4 nets released, 88 s); end, extracted:
       setup +25.2 ps at SS, hold +8.3 ps at FF
   * - check rounds (``5_eco_fix.odb``, ``eco/kit_fix_route.sh``)
     - round 1: 813 markers over the die in the router's check, 1 of them between a net that
       the held-net pass routed and another net (``Lef58EolKeepOut``, ``net10731`` and
       ``net16762``); 176 nets routed again around it with the rest held, 0 markers, 172 s;
       extracted: setup +25.2 ps at SS, hold +8.3 ps at FF. Round 2: 811 markers, none of that
       kind, so the database was kept
   * - fill and GDS
     - 23:22

Sign-off
--------

``signoff run signoff/slrx.toml --record -j 8`` (23:22 to about 23:45, 1,418 s to its last
check): **SIGNOFF PASS slrx: 29 passed**; not applicable: frozen, antenna, levels, faults,
record. Figures written to the clone's ``runs/signoff.csv`` (committed with this record): setup
slack +25.2 ps, hold slack +8.28 ps, 50,664 timed endpoints, cell area 8,248.1 um2, 412,602 um
of wire, 44.97 mW, die 31,176 um2. The mutant check kept survivors 7, 21 and 24, as before.

Own scripts of the same make run, all passing:

- ``make check-scan``: 16 of 16 chains shift (742 or 743 cycles each); the last flop of each
  chain is on the clock that func.sdc and shift.sdc give its scan output
- ``make check-reset-x``: control outputs known after each reset, held and released
- ``make check-targets``: SLVT 6,085 of 57,535 cells (10.58%, limit 32%); utilization 56.24%
  at floorplan, 63.19% final with taps
- ``make check-floorplan``: outline, macros, keep-outs, pins, chains, scan domains, layers
- ``make report``: setup +25.2 ps at SS, hold +29.4 ps at SS and +8.3 ps at FF, 0 endpoints
  below zero
- ``make clock-skew``: clk_core over 10,432 clock pins (8 macros), insertion delay 270.3 /
  314.9 / 368.2 ps and skew 97.9 ps at SS, 77.0 ps at TT, 65.9 ps at FF; clk_dec 18.3 ps and
  clk_reg 6.1 ps at SS

Release bars
------------

``signoff run signoff/slrx.toml --release -j 6 --out build/signoff/slrx_release`` on the same
database, 23:47 to 00:18, beside the own scripts and the ECO's first stages: **SIGNOFF PASS
slrx: 30 passed**; not applicable: frozen, antenna, levels, faults; record 19 of 19 within its
bounds.

``slrx_release1.png`` is the frozen final layout: cells by kind, macros, pins; wires left out.

Kit-update ECO
==============

The same make run went on into ``make signoff-eco`` on that frozen final database at 23:55. The
database differs from rebuild-1's by the post-route stage's 31 cells (rebuild-1: 32) and the
check round's 176 rerouted nets, so the ECO is not kit-7 again.

Stages (``build/slrx/eco/logs``)
--------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - start (``eco/kit_start.tcl``), 55 s
     - fill removed; 18,935 banned instances replaced, 981 of them re-expressed with two cells,
       25,097 extra sites (365.9 um2); 16,540 instances new, replaced or moved, 31,464 nets to
       route again
   * - repair at the raised rules (first pass, ``flow/eco.tcl``)
     - start: setup -78.2 ps (TNS -995.0 ps) at SS, hold +6.9 ps at FF, 155 slew and capacitance
       misses; after two rounds and one net split +5.7 ps estimated, 3 misses; 26 cells added,
       7 resized, 22 swaps in place
   * - whole-die route (``eco/kit_route.sh``), 00:04 to 01:34
     - 28,274 nets lose their wires and keep their guides, 59,774 nets routed; 2,409 markers
       after the first optimization pass, 0 at the end, 5,270 s; extracted at the raised rules:
       setup -53.6 ps (TNS -344.0 ps) at SS, hold +24.7 ps at SS and +5.7 ps at FF
   * - second pass (``5_post``)
     - 82 slew and capacitance misses, 0 after the net splits; 87 cells added, 33 resized, 11
       swaps in place; 257 nets routed with the rest held, 7 markers after try 1 (879 s), 0 after
       try 2 (6 nets released, one of them a clock leaf net, 81 s); extracted: setup -14.2 ps at
       SS, hold +5.7 ps at FF
   * - third pass (``5_post2``)
     - 18 cells added, 21 resized, 34 swaps in place; 111 nets routed, 1 marker after try 1
       (302 s), 0 after try 2 (2 nets released, 33 s); extracted: **setup +12.0 ps at SS, hold
       +25.5 ps at SS and +5.7 ps at FF**
   * - fix stage by check rounds (``eco/kit_fix_route.sh``), 02:20 to 02:45
     - round 1: 957 markers over the die, 24 between a net that a held-net pass routed and another
       net (9 shorts, 11 end-of-line keep-out, 4 corner spacing); 23 nets routed again, 1,084 nets
       routed with the rest held, 0 router markers, 428 s. Round 2: 933 markers, 2 kept (corner
       spacing); 294 nets, 0 router markers, 98 s. Round 3's check: 932 markers, 1 kept, a
       corner-spacing marker on M3 between ``_22239_`` and ``_22626_`` at (171.558, 64.193) um,
       18 x 8 nm; the stage wrote its warning and went on with round 2's database. Each round's
       extraction: setup +12.0 ps at SS, hold +5.7 ps at FF
   * - fill, final database, GDS
     - 02:46

Sign-off
--------

``signoff run signoff/slrx_eco.toml --record -j 8`` at the raised extraction rules (02:46 to
03:08, 1,297 s to its last check): **SIGNOFF PASS slrx_eco: 29 passed**; not applicable:
antenna, rebuilt, levels, faults, record. Routing 6 of 6 (the fix stage's remaining marker is
not among its findings), lvs 7 of 7, drc 3 of 3 (on 69 of the die's 345 windows, as the command
samples them), frozen 4 of 4, equiv 6 of 6, slack 42 of 42, clocks 22 of 22. Figures written to
``runs/signoff.csv``: setup slack +12.0 ps, hold slack +5.68 ps, cell area 8,634.5 um2,
417,653 um of wire, 45.40 mW, utilization 64.49%.

Own scripts of the same make run, all passing:

- ``make check-banned``: 0 banned of 58,647 instances in the ECO netlist
- ``make check-changes``: 239 of 57,543 frozen instances changed (0.42%: 108 resized, 131
  added, none moved or removed), 18,935 replacements left out; macros and special wiring as
  frozen
- ``make check-scan``: 16 of 16 chains shift (742 or 743 cycles); scan domains as the SDC gives
- ``make check-targets``: SLVT 6,238 of 58,647 cells (10.64%); utilization 64.49% final with taps
- ``make eco-kit-report``: setup +12.0 ps at SS, hold +25.5 ps at SS and +5.7 ps at FF at the
  raised rules, 0 endpoints below zero
- ``make clock-skew`` at the raised rules: clk_core over 10,432 clock pins, insertion delay
  277.2 / 323.8 / 379.4 ps and skew 102.2 ps at SS, 80.6 ps at TT, 69.1 ps at FF; clk_dec
  18.5 ps and clk_reg 6.8 ps at SS

``make signoff`` ended with exit status 0 at 03:15 (6 h 5 min after its start).

``slrx_release1_eco.png`` is the ECO's final layout, drawn like the frozen one.

Release bars
------------

``signoff run signoff/slrx_eco.toml --release -j 6 --out build/signoff/slrx_eco_release`` on the
ECO's final database, 03:08 to 03:33, beside the make run's ECO own scripts and the hand-off
views: **SIGNOFF PASS slrx_eco: 30 passed**; not applicable: antenna, rebuilt, levels, faults;
record 19 of 19 within its bounds.

Hand-off views
==============

``make handoff THREADS=4`` on the frozen final database and then ``make handoff-eco THREADS=4``
on the ECO's (raised extraction rules), in the same build folder, 03:17 to 03:33: GDS, LEF,
netlist, SPEF and Liberty at SS, TT and FF (one session a corner), SDC of both modes; the
read-back check gives ``PASS handoff: 11 views`` for each. The views are build results and are
not committed; their ``ports.txt`` figures are in ``doc/integration.rst``.

Release 1.0
===========

Both designs were rebuilt from a clean checkout of 1291b53 by one ``make signoff`` (exit status
0), both sign-offs passed with ``--record`` and every own script, and both ``--release`` runs
passed on the same databases. Release 1.0 is commit 1291b53; the records of the run
(``release1.rst``, ``signoff.csv``, the two pictures) were committed after it.
