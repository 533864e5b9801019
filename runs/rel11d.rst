=================================================================
Run rel11-d: release 1.1's frozen design from a clean checkout
=================================================================

Run rel11-d is ``make signoff SIGNOFF_FLAGS="--record -j 8"`` on a clean checkout of 8940165 with
an empty build folder, started 2026-12-25 22:31 UTC on the 15-core AMD EPYC machine (family 23,
model 49, FMA and AVX2, no AVX-512; ``build/slrx/lscpu.txt``). It is the first routed build of
the reworked tree stage (``runs/clock_tree.rst``). Its first frozen sign-off failed, the
post-route stage was changed (5a05063, 74921a7, 731c1b4), and make ran the stages from the first
post-route pass on again in the same build folder, with the outputs of those stages deleted
first. The stages before the first post-route pass read none of the changed files. The kit-update
ECO of this frozen design has not been run, so ``runs/signoff.csv``'s ``slrx_eco`` rows are still
rel11-c's.

.. image:: slrx_rel11d.png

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
     - 10 BUFx12 in front of 17 clock gate pins at 50.6 to 79.8 ps at SS on 6 nets (the two
       SRAM gates of ``clknet_3_4__leaf_clk_core_regs`` each behind its own, three balance
       buffers' gates, ``delaynet_4_clk_core``'s six gates in three groups); hold at FF fell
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

The gate splits add a BUFx12 delay in front of 17 gates, which raises clk_core's skew from
94.6 to 106.0 ps at SS; the latest pin is now under one of them
(``u_egress.data_entry[3]``). The tree is still 35.7 ps tighter than rel11-c's, with 54 fewer
buffers and 27 ps less maximum insertion delay, but its skew is 8 ps over release 1.0's.

What was not run
================

- The kit-update ECO on this frozen database (``make signoff-eco``), so ``runs/signoff.csv``'s
  ``slrx_eco`` rows, the ECO's figures in the README and ``doc/kit_update.rst`` are rel11-c's.
- ``make kit-check-bad`` with its second bad case. In a first form (a scan flop given its
  three-times drive in place) the check found no marker between a net and the flop, and the
  target failed; the first bad case (a cell moved into its neighbour) passed with the new check,
  3 real shorts between two nets. In the present form the flop is also moved five rows up, as
  ``tail[2]`` was, and the probe and the check, run one after the other with the target's
  settings on rel11-d's ``5_route.odb``, gave 4 real markers, 3 of them between a net and the
  flop (metal spacing and shorts on M1 and M2). The target itself has not been run again.
