=====================================================
Fanout bound at global route, frozen outline, route-6
=====================================================

Run route-6 is the frozen flow of commit 85a3e7f (its frozen-flow scripts are those of
a8f15f6) on the frozen outline, die 222.048 x 140.400 um. Its synthesis, floorplan, placement
and clock tree are those of run route-5 (commit 35c948c), whose scripts up to the tree are the
same; route-5 itself was stopped in its second detailed-routing pass when the session ended,
with a global-route repair at -3.5 ps of setup at SS. Route-6 runs the routing stage again with
the fanout bound of commit a8f15f6 (``set_max_fanout 100`` before the global-route repair),
with 12 routing threads. The whole sign-off ran at commit eae6ec3, whose frozen-flow scripts are
the same, with ``signoff run signoff/slrx.toml -j 10 --record``.

Global route and repair
=======================

.. list-table::
   :header-rows: 1

   * - step (``logs/route.log``)
     - result
   * - global route
     - 131 s, overflow 0
   * - timing before repair, SS / FF
     - setup WNS -70.3 ps (TNS -2,326.4 ps), hold +8.2 ps / -10.1 ps
   * - ``repair_design``, fanout bound 100
     - 66 slew and 30 fanout misses found; 518 buffers in 74 nets, 35 resized
   * - setup repair, margin 25 ps
     - 31 buffers, 277 resized (200 threshold swaps), 1 clone
   * - hold repair, margin 15 ps
     - 1,625 buffers, then 220 more
   * - timing after repair, SS / FF
     - setup WNS -0.6 ps, hold +29.9 ps / +14.2 ps (route-5: -3.5 ps, +33.6 / +14.2 ps)
   * - repair and incremental global route
     - 637 s, overflow 0
   * - detailed route, 12 threads
     - 3,354 s, 0 markers (22,896 after the first pass)

Sign-off
========

``SIGNOFF OPEN``: 28 parts pass, among them slack (42 of 42), clocks (22 of 22, clock-pin
slew at TT included), drc, lvs, routing, equiv, gatesim, ir and goals (5 of 5, the die area
31,175.5 um2 within the frozen outline). Figures recorded: setup slack +6.6 ps, hold slack
+7.8 ps, 50,664 timed endpoints, cell area 8,243.0 um2, 413,422 um of wire, 44.97 mW.

Open: electrical. 8 pins over the 320 ps slew limit at SS in both modes, worst 334.3 ps at
``_46757_/A`` (then 331.7 ps at ``_84349_/A2``, 329.6 ps at
``u_context.u_reassembly.new_head[3]``), and 9 at FF, worst 321.0 ps on the scan-enable pins
of ``u_parser.u_stage`` FIFO flops. Route-4's two nets of 186 and 152 loads are gone: the
fanout bound split them at global route. The misses are small and scattered, which is the
post-route ECO stage's work (``flow/eco.tcl``): it is now part of the frozen flow, between
routing and fill (section "ECO and sign-off").

The setup slack of +6.6 ps is the sign-off's worst over all corners; the ECO stage's own timing
of the same routed database, from an OpenRCX extraction in a separate session
(``flow/report.tcl``), gives the same +6.6 ps at SS, and hold +7.8 ps at FF.

The own scripts of ``make signoff`` did not run to their end on this database: the recipe's
sub-makes were started without the flags that mark the reused stage databases as current, and
one of them began to place the design again, so it was stopped. The scan domain check ran and
passed.

ECO and sign-off
================

The post-route ECO stage of commit 1d9c6a4 (trial eco-4 of ``runs/eco.rst``) ran on route-6's
routed database: two repair rounds on the extracted parasitics left 9 slew misses on the
scan-enable net ``net220``, which was split behind one BUFx12f; 39 cells were added and 7
resized, 93 nets routed with 58,677 held (3 markers after 20 passes, 6 nets released, 0 markers
after the second try, 483 s and 85 s). Fill, final database and GDS followed with
``flow/final.tcl``.

``signoff run signoff/slrx.toml -j 6 --record`` at commit a69571f, with ``signoff/pending``
empty: ``SIGNOFF PASS slrx: 29 passed``. Recorded in ``signoff.csv``: setup slack +4.5 ps,
hold slack +6.7 ps, 50,664 timed endpoints, cell area 8,247.6 um2, die 31,175.5 um2,
413,110 um of wire, 44.97 mW. The stage's own timing after routing (a new extraction in its
own session) gave setup WNS +4.5 ps at SS and hold +6.7 ps at FF, the same as the sign-off.

Own checks on the final database, each run by its make target: ``make check-scan`` shifted a
pattern through all 16 chains (742 or 743 cycles) in 183 s; ``make check-reset-x`` passed;
``make check-targets``: SLVT 6,083 of 57,538 cells (10.57%), utilization 56.24% at floorplan
and 63.19% final; ``make check-floorplan`` passed every item, the scan output domains
included; ``make report``: WNS +4.5 ps at SS, hold +26.5 ps at SS and +6.7 ps at FF, no
endpoint below zero; ``make clock-skew``:

.. list-table::
   :header-rows: 1

   * - clock
     - SS insertion min / mean / max (ps)
     - skew SS / TT / FF (ps)
   * - clk_core (10,432 pins, 8 macros)
     - 272.7 / 313.4 / 363.7
     - 91.0 / 71.8 / 62.1
   * - clk_dec (1,383 pins)
     - 177.0 / 182.7 / 195.4
     - 18.4 / 9.8 / 8.7
   * - clk_reg (84 pins)
     - 129.5 / 134.2 / 135.6
     - 6.1 / 4.0 / 2.9

Route-5's tree, which route-6 keeps, has 11 ps more clk_core skew at SS than route-4's
(79.9 ps); both come from the same tree scripts on different placements.

Margin for the kit update: the setup margin reached is +4.5 ps at SS and the hold margin
+6.7 ps at FF. The margin study on route-3's database costs about 56 ps of setup and 3.7 ps of
hold at FF (``kit_margin.rst``), and kit trial kit-2 on route-6's final database started at
-101.5 ps of setup at SS with the replacements in and the new nets estimated
(``eco.rst``), so the kit-update ECO's repair has to find all of it.
