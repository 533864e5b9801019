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
routing and fill.

The setup slack of +6.6 ps is the sign-off's worst over all corners; the ECO stage's own timing
of the same routed database, from an OpenRCX extraction in a separate session
(``flow/report.tcl``), gives the same +6.6 ps at SS, and hold +7.8 ps at FF.

The own scripts of ``make signoff`` did not run to their end on this database: the recipe's
sub-makes were started without the flags that mark the reused stage databases as current, and
one of them began to place the design again, so it was stopped. The scan domain check ran and
passed.
