=====================================================================
Run rel11-d: release 1.1's frozen design and kit-update ECO
=====================================================================

Run rel11-d is ``make signoff SIGNOFF_FLAGS="--record -j 8"`` on a clean checkout of 8940165 with
an empty build folder, started 2026-12-25 22:31 UTC on the 15-core AMD EPYC machine (family 23,
model 49, FMA and AVX2, no AVX-512; ``build/slrx/lscpu.txt``). It is the first routed build of
the reworked tree stage (``runs/clock_tree.rst``). Its first frozen sign-off failed, the
post-route stage was changed (5a05063, 74921a7, 731c1b4), and make ran the stages from the first
post-route pass on again in the same build folder, with the outputs of those stages deleted
first. The stages before the first post-route pass read none of the changed files. After the
frozen design was signed off, the checkout was brought to baa8fdf (documents, a comment in
``eco/eco.mk`` and the probe of ``make kit-check-bad``, none of them read by a stage) and
``make signoff SIGNOFF_FLAGS="--record -j 8"`` was run once more in the same build folder
(2026-12-26 04:47 to 08:08 UTC, exit status 0). Make found the frozen design up to date, signed
it off again, and built and signed off its kit-update ECO ("Kit-update ECO" below).

.. image:: slrx_rel11d.png

Layout of the frozen design. The ECO's is ``slrx_rel11d_eco.png``.

Up to detailed routing
======================

Synthesis to placement took 6 minutes. The placed database has the same DEF body as rel11-b's
(digest 513b2eafcf36ddf10d898cb65d785476), and the tree stage gave the figures of trial t8 (109
leaves split or moved with 93 buffers, 75 balance buffers, 26 gates moved up the tree). The
stage's own hold at FF is -1.5 ps (R34 of ``doc/design_review.rst``); the routing stage repairs
hold again before detailed routing.

.. list-table::
   :header-rows: 1

   * - step, SS unless noted
     - rel11-d
     - rel11-b
   * - global route, before repair
     - -83.9 ps (TNS -951.5 ps), overflow 0
     - -68.8 ps (TNS -1,857.5 ps)
   * - after repair
     - -32.9 ps (TNS -85.1 ps)
     - -16.4 ps
   * - hold repaired again (FF hold)
     - -32.9 ps; +13.4 ps
     - -16.4 ps; +14.7 ps
   * - detailed route
     - 4,340 s, 0 violations
     - 0 violations

The worst path after repair ran from ``u_egress.u_cipher.g_half_round.phase`` to
``u_egress.u_cipher.state[43]``, with the capture clock 40.6 ps earlier than the launch clock.

First post-route stage and sign-off
===================================

The post-route stage of 8940165 started at -17.7 ps (2 endpoints), hold +7.2 ps at FF, and ended
at +23.9 ps and +7.2 ps after its second pass. Its check round found 848 markers over the die and
none between two nets of which one had been routed by a held-net pass, so the stage ended there.

``signoff run signoff/slrx.toml --record -j 8`` then gave **SIGNOFF FAIL slrx: 27 passed; failed:
routing, lvs**, with slack 42 of 42 and 27.053 mW:

::

    fail rules/Short/M2: 4 ... _29729_ and inst:u_context.u_cell_pool.tail[2]$_SDFFE_PN1P_ at 102.546 79.731 um, ...
    fail rules/Corner_Spacing/M2: 1 ... inst:u_context.u_cell_pool.pool_ready$_SDFFE_PN0P_ and net15198 at 103.206 70.875 um
    fail shorts: 1 shorts: _29729_ to net11249 to the inside of u_context.u_cell_pool.tail[2]$_SDFFE_PN1P_

The second pass had resized ``tail[2]`` from SDFHx2 to SDFHx3, and legalization had moved it from
(103.194, 78.300) to (102.330, 79.650) um, onto M2 wires of two nets that no pass routed again.
The first pass had resized ``pool_ready`` from SDFHx1 to SDFHx2 and moved it by one site. The
check round had seen these markers, but they lie between a net and a cell, and it took only those
between two nets. Commit 5a05063 makes it also take markers between a net and a cell with a pin
on a net that a pass routed, which is how a cell that a pass added, resized or moved shows.

``make clock-skew`` failed too: u_bank1's SRAM gate had 72.3 ps at TT. Its clock pin stood at
the far end of ``clknet_3_4__leaf_clk_core_regs``, 41 um west of the net's BUFx12, with u_bank2's
gate 39 um away at the east end. The post-route clock pin split took register pins only. In
5a05063 it takes clock gate pins too, and in 731c1b4 it puts one buffer on each group of pins
within 15 um: a first try of 5a05063 put a single BUFx12 midway between the two SRAM gates and
left one of them over the bar, and was stopped. A second try ran beside a ``make eco-kit`` that
had been started in the same build folder by mistake; both built the same post-route stages, so
its results were thrown away.

Post-route stage of 731c1b4
===========================

.. list-table::
   :header-rows: 1

   * - pass
     - result
   * - first pass, start (extracted)
     - setup -17.7 ps at SS, hold +7.2 ps at FF, 7 slew and capacitance misses
   * - clock pin splits
     - 10 BUFx12 in front of 18 clock gate pins at 50.6 to 79.8 ps at SS on 6 nets (the two
       SRAM gates of ``clknet_3_4__leaf_clk_core_regs`` each behind its own, u_bank0's SRAM
       gate, three balance buffers' gates, ``delaynet_4_clk_core``'s six gates in three groups); hold at FF fell
       to -1.7 ps on the estimate, which the repairs then restored
   * - first pass, repairs and route
     - 86 cells added, 8 resized; 188 nets routed with the rest held, 7 markers after try 1
       (537 s), 0 after try 2 (36 s); end, extracted: +8.8 ps at SS, hold +1.5 ps at FF
   * - second pass (``5_post``, 25 ps margin)
     - +26.1 ps with unchanged nets extracted after round 1; 4 cells added, 2 resized, 3 swaps
       in place; 27 nets routed, 0 markers (152 s); end, extracted: +24.8 ps at SS, hold
       +5.1 ps at FF
   * - check rounds
     - round 1: 841 markers, 1 real between ``net15198`` and the resized ``pool_ready`` (corner
       spacing on M2), 153 nets routed with the neighbours not held, 5 markers after try 1
       (654 s), 0 after try 2 (98 s), then +26.2 ps at SS and hold +3.1 ps at FF; round 2: 836
       markers, 1 between such nets, a work-box edge marker, so the stage ended

Round 1's real marker is the new class of 5a05063, in the database that the run made; the same
marker failed the first sign-off's routing check.

Sign-off and own scripts
========================

``signoff run signoff/slrx.toml --record -j 8`` gave **SIGNOFF PASS slrx: 29 passed** (not
applicable: frozen, antenna, levels, faults, record) and wrote ``runs/signoff.csv``'s ``slrx``
rows. The own scripts of the same make run all passed: ``make check-scan`` 16 of 16 chains,
``make check-reset-x`` control outputs known after each reset, ``make check-targets`` SLVT
10.45% and utilization 56.23% at floorplan and 63.26% final, ``make check-floorplan``, ``make
report`` (+26.2 ps at SS, hold +3.1 ps at FF, no endpoint below zero) and ``make clock-skew``.
Make was then stopped where its kit-update part starts.

On the same database, ``signoff run signoff/slrx.toml --release -j 8 --out
build/signoff/slrx_release`` gave **SIGNOFF PASS slrx: 30 passed** (not applicable: frozen,
antenna, levels, faults), record 19 of 19 within its bounds, and ``make handoff`` gave ``PASS
handoff: 11 views``; its port figures are in ``doc/integration.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - rel11-d
     - rel11-d, first sign-off
     - rel11-c
     - release 1.0 (release-1)
   * - setup at SS, extracted
     - +26.2 ps
     - +23.9 ps
     - +19.7 ps
     - +25.2 ps
   * - hold at FF
     - +3.1 ps
     - +7.2 ps
     - +1.48 ps
     - +8.28 ps
   * - power at the workload run
     - 27.11 mW
     - 27.05 mW
     - 27.47 mW
     - 44.97 mW
   * - worst clock-pin slew at TT, registers / gates and macros
     - 21.6 / 36.8 ps
     - 21.6 / 72.3 ps
     - 37.5 / 40.0 ps
     - 42.3 ps (registers)
   * - clk_core insertion delay min / mean / max at SS
     - 314.1 / 344.3 / 420.1 ps
     - 313.1 / 342.2 / 407.7 ps
     - 305.5 / 375.4 / 447.2 ps
     - 270.3 / 314.9 / 368.2 ps
   * - clk_core skew at SS
     - 106.0 ps
     - 94.6 ps
     - 141.7 ps
     - 97.9 ps
   * - clk_core tree buffers and inverters
     - 1,641
     - 1,631
     - 1,695
     - 1,545 (base-1)
   * - wire length, cell area
     - 420,581 um, 8,269.7 um2
     - 420,380 um, 8,262.8 um2
     - 421,448 um, 8,303.3 um2
     - 412,602 um, 8,248.1 um2

The power table by part (``make power-table``): SRAMs 16.00 mW added and 4.15 mW from Liberty,
flops and latches 2.20 mW, clock tree buffers 2.53 mW, clock gates 0.13 mW, other buffers and
inverters 0.97 mW, logic 1.14 mW, 27.11 mW in all.

The gate splits add a BUFx12 delay in front of 18 gates, which raises clk_core's skew from
94.6 to 106.0 ps at SS; the latest pin is now under one of them
(``u_egress.data_entry[3]``). The tree is still 35.7 ps tighter than rel11-c's, with 54 fewer
buffers and 27 ps less maximum insertion delay, but its skew is 8 ps over release 1.0's.

Kit-update ECO
==============

The second ``make signoff`` run re-ran the frozen sign-off, with the same verdict and figures
(**SIGNOFF PASS slrx: 29 passed**, the same ``slrx`` rows in ``runs/signoff.csv``) and every own
script passing, in 24 minutes. It then ran ``make signoff-eco``: the kit update on the frozen
final database in ``build/slrx/eco``, to GDS in 2 h 33 min, and its sign-off and own scripts in
24 minutes.

.. image:: slrx_rel11d_eco.png

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - start (``eco/kit_start.tcl``)
     - 18,714 banned instances replaced, 1,016 of them re-expressed with two cells, 25,503
       extra sites (371.8 um2); 16,454 instances new, replaced or moved, 31,250 nets to route
       again
   * - first pass (``flow/eco.tcl``, frozen tree kept)
     - start: setup -49.7 ps (TNS -378.1 ps) at SS, hold -4.2 ps at FF, 99 slew and
       capacitance misses (rel11-c: -30.8 ps, 105 misses); two rounds, +6.0 ps read with
       unchanged nets extracted; 40 cells added, 21 resized, 5 swaps in place
   * - whole-die route (``eco/kit_route.sh``)
     - 28,477 nets lose their wires and keep their guides, 59,807 nets routed to 0 markers in
       4,712 s (78.5 min); extracted: setup -27.5 ps (TNS -531.1 ps) at SS, hold +5.0 ps at FF
   * - second pass (``5_post``)
     - 63 misses at the start; one round, +2.9 ps read with unchanged nets extracted;
       65 cells added, 29 resized, 9 swaps in place; 212 nets routed, 11 markers after try 1
       (783 s), 0 after try 2 (114 s); extracted: setup -9.4 ps at SS, hold +4.5 ps at FF
   * - third pass (``5_post2``, 25 ps margin)
     - +23.2 ps read with unchanged nets extracted after round 1; 14 cells added, 21 resized,
       27 swaps in place; 86 nets routed, 0 markers (194 s); extracted: setup +9.1 ps at SS,
       hold +5.5 ps at FF
   * - check rounds
     - round 1: 863 markers over the die, 11 between a held-pass net or changed cell and
       another net, 6 of them real (4 corner spacing, 2 shorts on M2 and M3) and 5 at work-box
       edges; 879 nets routed with the neighbours not held, 1 marker (1,286 s), its 2 nets
       routed again, 0 markers (78 s); then +9.2 ps at SS and hold +5.5 ps at FF. Round 2: 860
       markers, 12 candidates, all at work-box edges, so the stage ended

The ECO's sign-off at the raised rules (``signoff run signoff/slrx_eco.toml --record -j 8``)
gave **SIGNOFF PASS slrx_eco: 29 passed** (not applicable: antenna, rebuilt, levels, faults,
record; frozen keeps pins, pin order, outline and clock tree) and wrote the ``slrx_eco`` rows of
``runs/signoff.csv``: setup +8.9 ps at SS, hold +5.46 ps at FF, worst register clock-pin slew
24.2 ps at TT, IR drop 0.76%, power 27.52 mW at the workload run (goal at most 34.0 mW,
release 1.0's ECO 45.40 mW), 424,835 um of wire and 8,660.6 um2 of cells. The own scripts of the
same make run all passed: ``make check-banned`` 0 banned of 58,654 instances, ``make
check-changes`` 220 of 57,527 frozen instances changed (0.38%: 101 resized, 119 added, none moved
or removed; 18,714 replacements left out; special wiring and macros as frozen), ``make
check-scan`` 16 of 16 chains, ``make check-targets`` SLVT 10.44% and 64.58% final, ``make
power-table`` 27.52 mW in all, ``make eco-kit-report`` +9.2 ps at SS and +5.5 ps at FF with no
endpoint below zero, and ``make clock-skew`` at the raised rules: clk_core 324.2 / 355.0 /
429.7 ps of insertion delay and 105.5 ps of skew at SS, the gates' and macros' clock pins at most
39.2 ps at TT (frozen 36.8 ps), clk_dec 27.3 ps of skew.

``signoff run signoff/slrx_eco.toml --release -j 8 --out build/signoff/slrx_eco_release`` on the
ECO's final database then gave **SIGNOFF PASS slrx_eco: 30 passed** (not applicable: antenna,
rebuilt, levels, faults), record 19 of 19 within its bounds, and ``make handoff-eco`` gave ``PASS
handoff: 11 views``; its port figures are in ``doc/integration.rst``.

The power table by part (``make power-table`` on the ECO): SRAMs 16.00 mW added and 4.16 mW
from Liberty, flops and latches 2.22 mW, clock tree buffers 2.59 mW, clock gates 0.13 mW, other
buffers and inverters 1.09 mW, logic 1.35 mW, 27.52 mW in all.

.. list-table::
   :header-rows: 1

   * - figure
     - rel11-d, ECO
     - rel11-c, ECO
     - release 1.0, ECO (release-1)
   * - setup at SS, extracted at the raised rules
     - +8.9 ps
     - +11.5 ps
     - +12.0 ps
   * - hold at FF
     - +5.46 ps
     - +6.02 ps
     - +5.68 ps
   * - power at the workload run
     - 27.52 mW
     - 27.88 mW
     - 45.40 mW
   * - worst register clock-pin slew at TT
     - 24.2 ps
     - 36.2 ps
     - 50.4 ps
   * - clk_core insertion delay min / max and skew at SS
     - 324.2 / 429.7 ps, 105.5 ps
     - 317.1 / 461.0 ps, 143.9 ps
     - 277.2 / 379.4 ps, 102.2 ps
   * - changed instances, replacements left out
     - 0.38% (220 of 57,527)
     - 0.39% (224 of 57,764)
     - 0.42% (239 of 57,543)
   * - banned instances
     - 0 of 58,654
     - 0 of 58,889
     - 0 of 58,647

What was not run
================

- A single ``make signoff`` from a clean checkout of baa8fdf. The frozen design's stages from
  the first post-route pass on and the whole ECO were made in the build folder of the clean
  checkout of 8940165, as described above.

``make kit-check-bad`` was run on its own after the ECO's runs (2026-12-26 08:32 to 08:37 UTC)
in the same folder, on rel11-d's ``5_route.odb``, and passed: the first case (a cell moved by two
sites into its neighbour) gave 3 real shorts between two nets, and the second (a scan flop
resized to SDFHx3 and moved five rows up, as ``tail[2]`` was) gave 4 real markers, 3 of them
between a net and the flop. In a first form (the flop resized in place) the second case had
given no marker and failed the target.
