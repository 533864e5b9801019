=============================================================
Frozen design rebuilt again from a clean checkout, rebuild-2
=============================================================

Run rebuild-2 is ``make signoff SIGNOFF_FLAGS="--record -j 8"`` on a fresh clone of commit
255f397 with an empty build folder, on a new machine (15 cores, 47 GB), started at 14:42 UTC.
Its frozen-flow scripts are those of rebuild-1 (``git diff 8533607 255f397`` over ``flow/``,
``Makefile``, ``constraints/``, ``rtl/``, ``macros/``, ``scripts/`` and ``signoff/`` is empty). A
trial of ``.ci/run`` on another clone ran beside it from 14:43 to 15:07, during synthesis,
placement, the tree and global route.

Stages (``build/slrx/logs``)
============================

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis, placement, clock tree
     - the figures of rebuild-1 and route-6: setup WNS -76.5 ps after global placement,
       -14.7 ps after detailed placement; after the tree's repair +9.6 ps at SS and hold
       +3.3 ps at FF, clk_core skew 84.6 ps in the stage's own report
   * - global route and repair
     - 158 s, overflow 0; setup WNS -70.3 ps (TNS -2,326.4 ps) at SS before repair, hold +8.2 /
       -10.1 ps: route-6's figures, not rebuild-1's (-57.1 ps). After repair -0.6 ps, hold +29.9 /
       +14.2 ps, as route-6
   * - detailed route, 12 threads
     - 4,474 s (the CI trial shared the machine for its first 20 minutes), 0 markers
   * - post-route ECO stage (``flow/eco.tcl``, ``flow/eco_route.tcl``)
     - 9 slew and capacitance misses, the scan-enable net ``net220`` split behind a BUFx12f;
       41 cells added, 7 resized, 1 swapped, 97 nets routed with the rest held: 3 markers after
       try 1, 0 after try 2 (6 nets released, 101 s). End, extracted: setup +2.6 ps at SS, hold
       +26.5 ps at SS and +6.8 ps at FF

A second run of the routing stage from rebuild-2's ``4_cts.odb``, in a scratch folder on the same
machine, gave the same -70.3 ps after global route (stopped there). On one machine the stage
repeats; rebuild-1's -57.1 ps came from another machine, and what differs there (the installed
tools' build or the processor) was not found.

Sign-off of the frozen part
===========================

``signoff run signoff/slrx.toml --record -j 8`` (16:58 to 17:20, 1,212 s to its last check): **SIGNOFF FAIL slrx (not signed
off): 28 passed; failed: routing**. The routing check found one marker, ``Corner_Spacing`` on M2
between ``_00822_`` and ``net16758`` at (8.420, 39.051) um, where the router had reported 0.
``net16758`` is one of the 97 nets that the post-route stage routed (``reports/5_eco_nets.txt``),
``_00822_`` one of the nets it held: the held-net route's blindness of the kit-update ECO
(``eco.rst``, trials kit-6 and kit-7) in the frozen flow. Every other check passed: lvs, drc,
equiv, slack 42 of 42, electrical, clocks, ir, gatesim, mutants, goals. Figures: setup slack
+2.6 ps, hold slack +6.82 ps, cell area 8,247.7 um2, 413,092 um of wire, 44.97 mW. They were
written to the clone's ``runs/signoff.csv`` and are not committed, since that database is not
signed off.

Own scripts of the same make run, all passing: ``make check-scan`` 16 of 16 chains (742 or 743
cycles) and the scan domains; ``make check-reset-x``; ``make check-targets`` SLVT 6,083 of 57,540
cells (10.57%), utilization 56.24% at floorplan and 63.19% final with taps; ``make
check-floorplan``; ``make report``: setup +2.6 ps at SS, hold +6.8 ps at FF, no endpoint below
zero; ``make clock-skew``: clk_core over 10,432 clock pins, insertion delay 272.6 / 313.3 /
363.5 ps and skew 90.9 ps at SS, 71.7 ps at TT, 62.0 ps at FF; clk_dec 18.7 ps, clk_reg 6.1 ps.

The make run went on into the kit-update ECO and was stopped in its first stage, since the ECO's
start database was not signed off.

The check rounds in the frozen flow
===================================

The frozen flow now runs the check and repair rounds of the kit-update ECO
(``eco/kit_fix_route.sh``) after its post-route stage, as ``5_eco_fix.odb``, before fill: the
router's own rule check with every net ordinary names the markers between a net that the
stage routed (``reports/5_eco_nets.txt`` and the tries' ``.nets`` files) and another net, both
nets lose their wires, the nets within 1.5 um are released, and the held-net route routes them
again; a round without such a marker copies its input. This is a change to the frozen flow after
the freeze. Its reason is this run: the flow as it stood gave a routed database with a marker
on a machine where its global route came out otherwise than on rebuild-1's. Where no marker is
found, the frozen design that the flow gives is the one it gave before.

``make build/slrx/6_final.gds`` in rebuild-2's build folder with that change (17:33 to 17:52):

- Round 1 on ``5_eco.odb``: 779 markers over the die, 1 between a routed net and another: the
  corner-spacing marker of the sign-off. ``_00822_`` (5 pins) and ``net16758`` (81 pins) routed
  again, 91 nets released; 31 markers after the first pass, 0 after the third, 94 s. Extracted:
  setup +2.6 ps at SS, hold +26.5 ps at SS and +6.8 ps at FF.
- Round 2: 779 markers over the die, 2 corner-spacing markers between nets that round 1 had
  routed or released and held nets (``net16758`` again, and the clock leaf net
  ``clknet_leaf_164_clk_core_regs`` beside ``_43234_`` and ``net10574``); 4 nets routed again,
  154 released; 0 markers, 110 s; extracted as round 1.
- Round 3's check: 777 markers over the die, none between a routed net and another, so round 2's
  database goes on to fill, the final database and GDS.

``signoff run signoff/slrx.toml -j 12`` on that final database (17:52 to 18:12, not recorded):
**SIGNOFF PASS slrx: 30 passed; not applicable: frozen, antenna, levels, faults**. Routing 6 of 6,
lvs 7 of 7, drc 3 of 3, slack 42 of 42, electrical 13 of 13, clocks 22 of 22, equiv, gatesim,
mutants, ir and goals pass; record 19 of 19 within 2% of the figures that the failing run had
written to the clone's ``signoff.csv``. Figures: setup slack +2.6 ps, hold slack +6.82 ps, 50,664
timed endpoints, cell area 8,247.7 um2, 413,087 um of wire, 44.97 mW, die 31,175.5 um2. The
rounds moved no slack figure by as much as 0.1 ps.

Own scripts on that final database, each by its make target, all passing: ``make check-scan`` 16
of 16 chains; ``make check-targets`` SLVT 10.57%, utilization 63.19% final; ``make report``: setup
+2.6 ps at SS, hold +6.8 ps at FF; ``make clock-skew``: clk_core 272.6 / 313.3 / 363.5 ps and
90.9 ps of skew at SS, the same figures as before the rounds, although round 2 routed the clock
leaf net ``clknet_leaf_164_clk_core_regs`` again.

This is not a clean-checkout ``make signoff``: the check rounds were added to a build folder whose
earlier stages came from 255f397, and the sign-off was run by hand. Rebuild-1 stays the frozen
design that the README names; the next clean-checkout ``make signoff`` is to run with the rounds
in the flow.

Kit-update ECO on rebuild-2's database, trial kit-9
===================================================

``make build/slrx/eco/6_final.gds`` in the same build folder, at c0cfddb, on the final database
of rebuild-2 with its check rounds (from 18:13; the CI trial of ``.ci/run`` at 0dad6ab ran beside
it at the lowest priority from 18:26 to 18:50). The session ended before the ECO did; what was
seen:

- ``eco/kit_start.tcl``: 18,936 banned instances replaced, 981 re-expressed with two cells,
  25,099 extra sites (365.9 um2); 16,534 instances new, replaced or moved, 31,466 nets to route.
- ``flow/eco.tcl``: start with the raised rules, the new nets estimated: setup WNS -101.6 ps (TNS
  -1,305.4 ps) at SS, hold -3.0 ps at FF, 150 slew and capacitance misses; one round: +7.9 ps
  and +7.5 ps estimated, no miss; 25 cells added, 11 resized, 22 swapped in place.
- Whole-die route from the guides (``eco/kit_route.sh``, 12 threads): 4,809 s, 0 markers, no
  DRT-1231. Extracted: setup -57.5 ps (TNS -411.7 ps) at SS, hold +27.6 ps at SS and +7.3 ps at
  FF (kit-6 on rebuild-1's database: -82.7 ps).
- Second post-route pass: estimated +5.1 ps after three rounds, 3 slew and capacitance misses left
  after one split; 84 cells added, 37 resized, 33 swapped, 266 nets routed with the rest held:
  7 markers after try 1 (1,191 s), 0 after try 2 (14 nets released, 155 s). Extracted: setup
  -12.5 ps (TNS -61.8 ps) at SS, hold +3.5 ps at FF; the estimate was 17.6 ps too kind, as in
  kit-6 (28 ps).
- Third post-route pass: one round, +12.9 ps estimated at SS, no slew or capacitance miss; 4 cells
  added, 20 resized, 44 swapped, 78 nets routed with the rest held: 3 markers after try 1 (695 s),
  0 after try 2 (6 nets released, 113 s). Extracted: setup +13.0 ps at SS, hold +26.6 ps at SS
  and +7.3 ps at FF (kit-7 on rebuild-1's database: +6.4 ps and +6.5 ps after its fix stage).
- The fix stage's first check had started (20:43) when the session ended; the fix stage, fill,
  GDS, the ECO's sign-off and its own scripts did not run on this database.
