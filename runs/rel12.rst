=====================================================================
Runs rel12-a and rel12-b: the reset and reassembly mends laid out
=====================================================================

The RTL change after release 1.1 (four faults at resets and in the cell pool) and the scan
inputs of chains 0 and 1 timed from ``clk_dec`` are laid out from a clean checkout by ``make
signoff SIGNOFF_FLAGS="--record -j 8"``, on the 15-core AMD EPYC machine (family 23, model 49,
FMA and AVX2, no AVX-512; ``build/slrx/lscpu.txt``). The SRAM parts have a typical view only, so
every timing and power figure here is an estimate that rests on it.

Run rel12-a
===========

Run rel12-a started on a clean checkout of 20a8894 at 2026-12-26 20:04 UTC. Synthesis to the
tree stage took 25 minutes. Global route had no overflow,
but its repair ended 21 ps short of rel11-d's, and the routing stage refused detailed routing
at its bar of -60 ps.

.. list-table::
   :header-rows: 1

   * - step, SS unless noted
     - rel12-a
     - rel11-d
   * - tree stage, after repair
     - +9.8 ps, hold +2.6 ps at FF
     -
   * - global route, before repair
     - -71.0 ps (TNS -1,315.1 ps), overflow 0
     - -83.9 ps (TNS -951.5 ps), overflow 0
   * - after repair
     - -53.9 ps (TNS -1,100.4 ps)
     - -32.9 ps (TNS -85.1 ps)
   * - hold repaired again (FF hold)
     - -60.3 ps (TNS -1,112.3 ps); +15.0 ps
     - -32.9 ps; +13.4 ps

The worst path ran from the cell pool's ``tail[2]`` through the pool's empty flag into the load
enable of the completion-queue fields (``u_context.u_reassembly.cq_key[38]``, 20 cells, the
capture clock 39.9 ps earlier than the launch clock). The enable had gained the lend of a
superseded chain, which waits on that flag. Commit baa36be loads the writer's queue and release
fields whenever the writer holds the slot and leaves the lend only in the valid flags, with
every bench run passing.

Run rel12-b
===========

Run rel12-b started on a clean checkout of baa36be at 2026-12-26 21:11 UTC. It is also the first
full build with the post-route clock split of ccbe7ce (gate pins over 52 ps at SS, the branch's
depth kept). Global route needed 11 extra iterations to clear its overflow (rel12-a: 2) and
started far from closure, but its repair ended 22.6 ps better than rel11-d's, and detailed
routing (5,032 s) left 0 violations. Synthesized area differs from rel12-a's by 8 um2, so the
spread at global route before repair comes from the placement, not from the change.

.. list-table::
   :header-rows: 1

   * - step, SS unless noted
     - rel12-b
     - rel11-d
   * - tree stage, after repair
     - +6.8 ps, hold +3.5 ps at FF
     -
   * - global route, before repair
     - -146.8 ps (TNS -6,597.3 ps), overflow 0 after 11 extra iterations
     - -83.9 ps (TNS -951.5 ps)
   * - after repair
     - -10.3 ps (TNS -22.2 ps)
     - -32.9 ps (TNS -85.1 ps)
   * - first post-route pass, start (extracted)
     - +2.1 ps, hold +6.3 ps at FF
     - -17.7 ps, +7.2 ps
   * - first pass, end (8 clock leaf splits, 16 nets routed again)
     - +5.9 ps, hold +0.8 ps at FF
     -
   * - second pass, end (33 cells added, 5 resized, 80 nets routed again)
     - +22.0 ps, hold +3.2 ps at FF
     - +23.9 ps, +7.2 ps

The frozen design went to GDS by 2026-12-26 23:59 UTC (2 h 48 min from the clean checkout), and
``signoff run signoff/slrx.toml --record -j 8`` gave **SIGNOFF PASS slrx: 29 passed** (not
applicable: frozen, antenna, levels, faults, record) in about 33 minutes, with the crossings
check passing on the FIFO's reset rounds and the core reset's synchronizer in ``clk_reg``. Its
figures are in ``runs/signoff.csv`` with rel12-b's ECO rows (below).

.. list-table::
   :header-rows: 1

   * - figure, frozen design
     - rel12-b
     - rel11-d
   * - setup at SS, hold at FF (estimates)
     - +22.0 ps, +3.25 ps
     - +26.2 ps, +3.1 ps
   * - power at the workload run (estimate)
     - 27.34 mW
     - 27.11 mW
   * - synthesized cells, cell area, wire length
     - 50,395, 8,325.1 um2, 424,048 um
     - 50,256, 8,269.7 um2, 420,581 um
   * - mutants caught
     - 26 of 30 (survivors 6, 9, 22, 25)
     - 26 of 30

The own scripts of ``make signoff`` then passed on the final database: ``make power-table``
(clock tree buffers 2.69 mW, gates 0.12 mW), ``make check-scan`` (16 of 16 chains shifted),
``make check-reset-x``, ``make check-targets`` (SLVT 10.12%, utilization 56.28% at floorplan and
63.45% final), ``make check-floorplan`` (chains 0 and 1 start on ``clk_dec``, chains 2 to 15 on
``clk_core``) and ``make clock-skew``. clk_core at SS has 107.7 ps of skew (301.5 to 409.1 ps,
1,712 tree buffers and inverters), against rel11-d's 106.0 ps (314.1 to 420.1 ps, 1,641), so in
a full build the post-route split of ccbe7ce brought the latest arrival 11 ps earlier but not
the skew down. Gate pins are at most 39.6 ps and register pins 23.9 ps at TT. Then the kit-update
ECO started; the session that ran it ended during the ECO's first repair pass (``flow/eco.tcl``),
after the start stage had written ``build/slrx/eco/5_kit.odb``.

Release bars and hand-off views of the frozen design
----------------------------------------------------

``signoff run signoff/slrx.toml --release -j 6 --out build/signoff/slrx_release`` on the same
database, 2026-12-27 01:25 to 02:09 UTC, beside the ECO's first stages and whole-die route:
**SIGNOFF PASS slrx: 30 passed**; not applicable: frozen, antenna, levels, faults; record 19 of
19 within its bounds. ``make handoff`` (02:10 to 02:31) then gave ``PASS handoff: 11 views``:
567 ports, 58,174 instances in the netlist, every loaded net annotated in each corner's SPEF.
The port figures are in ``doc/integration.rst``.

Kit-update ECO
==============

``make signoff-eco SIGNOFF_FLAGS="--record -j 8"`` in the same checkout and build folder, started
2026-12-27 01:24 UTC, made the ECO from its first repair pass on; the start stage's database
and log were kept from the first session, which had read the same files.

Stages (``build/slrx/eco/logs`` and the make log)
--------------------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - start (``eco/kit_start.tcl``), first session, 00:43 to 00:44
     - fill removed; 18,986 banned instances replaced (17,325 RVT, 181 LVT, 1,480 SLVT), 1,048
       of them re-expressed with two cells, 26,108 extra sites (380.7 um2); 16,694 instances new,
       replaced or moved, 31,696 nets to route again
   * - repair at the raised rules (first pass, ``flow/eco.tcl``), 01:24 to 01:32
     - start: setup -54.9 ps (TNS -804.4 ps) at SS, hold +1.4 ps at FF, 109 slew and capacitance
       misses; after one round +5.3 ps estimated, hold +5.1 ps at FF, 0 misses; 41 cells added,
       26 resized, 5 swaps in place; no clock net over the split triggers, tree kept
   * - whole-die route (``eco/kit_route.sh``), 01:32 to 03:31
     - 60,487 nets routed, 0 violations, 7,120 s (beside the frozen ``--release`` run, the frozen
       hand-off views and a CI trial); extracted at the raised rules: setup -37.7 ps (TNS
       -731.8 ps) at SS, hold +22.4 ps at SS and +7.2 ps at FF
   * - second pass (``5_post``), to 04:12
     - 38 slew and capacitance misses, 0 after one net split; 111 cells added, 30 resized, 20
       swaps in place; 293 nets routed with the rest held, 10 markers after try 1 (1,339 s), 0
       after try 2 (13 nets released, one of them a clock leaf net, 193 s); extracted: setup
       +2.0 ps at SS, hold +5.9 ps at FF
   * - third pass (``5_post2``), to 04:28
     - 10 cells added, 28 resized, 37 swaps in place; 106 nets routed, 0 markers (290 s);
       extracted: **setup +15.4 ps at SS, hold +21.5 ps at SS and +6.7 ps at FF**
   * - fix stage by check rounds (``eco/kit_fix_route.sh``), 04:28 to 05:23
     - round 1: 928 markers over the die, 15 between a net that a held-net pass routed or changed
       and another net or a cell: 10 real (3 shorts, 3 end-of-line keep-out, 3 corner spacing,
       1 metal spacing, on 13 nets), 5 at work-box edges; 910 nets routed with the rest held, 1
       marker after try 1 (2,139 s), 0 after try 2 (2 nets released, one a clock net, 117 s);
       setup +15.4 ps at SS, hold +6.7 ps at FF. Round 2's check: 925 markers, 0 real, 14 at
       work-box edges; the stage ended
   * - fill, final database, GDS
     - 05:24 (ECO to GDS 4 h 0 min from the first pass)

Sign-off
--------

``signoff run signoff/slrx_eco.toml --record -j 8`` at the raised extraction rules (05:24 to
05:59, beside the ECO's hand-off views): **SIGNOFF PASS slrx_eco: 29 passed**; not applicable:
antenna, rebuilt, levels, faults, record. Routing, lvs, drc, frozen, crossings and gatesim
pass. Figures written to ``runs/signoff.csv``: setup slack +15.4 ps, hold slack +6.65 ps (FF),
cell area 8,727.0 um2, 428,614 um of wire, 27.75 mW, utilization 64.80%, IR drop 0.70%.

Own scripts of the same make run, all passing (``make signoff-eco`` exit status 0 at 06:11):

- ``make power-table``: 27.75 mW, the parts in ``runs/power.rst``
- ``make check-banned``: 0 banned of 59,376 instances in the ECO netlist
- ``make check-changes``: 284 of 58,174 frozen instances changed (0.49%: 122 resized, 162
  added, none moved or removed), 18,986 replacements left out; macros and special wiring as
  frozen
- ``make check-scan``: 16 of 16 chains shift (742 or 743 cycles); scan domains as the SDCs give
- ``make check-targets``: SLVT 6,041 of 59,376 cells (10.17%); utilization 56.28% at floorplan,
  64.80% final with taps
- ``make eco-kit-report``: setup +15.4 ps at SS, hold +6.7 ps at FF at the raised rules, 0
  endpoints below zero
- ``make clock-skew`` at the raised rules: clk_core over 10,432 clock pins, insertion delay
  312.7 / 342.5 / 414.8 ps and skew 102.2 ps at SS, 76.7 ps at TT, 66.0 ps at FF; gate pins at
  most 40.1 ps and register pins 24.3 ps at TT; clk_dec 33.0 ps and clk_reg 6.2 ps at SS

``slrx_rel12b_eco.png`` is the ECO's final layout, drawn like the frozen one.

Release bars and hand-off views of the ECO
------------------------------------------

``make handoff-eco`` (05:34 to 05:45) gave ``PASS handoff: 11 views`` (59,384 instances in
the netlist). ``signoff run signoff/slrx_eco.toml --release -j 6 --out
build/signoff/slrx_eco_release`` on the ECO's final database, 05:59 to 06:41, beside the make
run's ECO own scripts: **SIGNOFF PASS slrx_eco: 30 passed**; not applicable: antenna, rebuilt,
levels, faults; record 19 of 19 within its bounds. The port figures of both designs' views are
in ``doc/integration.rst``.

CI trial
========

``bash .ci/run`` on a fresh clone of 444156a (the records of the frozen design, later commits
change only documents and records), with ``env -i``, an empty HOME and ``CI=true``, 02:38 to
03:23 beside the ECO's whole-die route: **21 passed, 0 failed**.

