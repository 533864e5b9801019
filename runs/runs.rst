====
Runs
====

Each row is one build of the whole ``slrx`` design from its RTL, made with the Makefile at
8 threads. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, the setup
uncertainty of the specification, scan flops and clock gates in, and ideal clocks, because
no clock tree is built before run route-1. Hold is not judged before the tree. Area is the placed
standard-cell area; utilization counts cells and macros over the core.

The SRAM parts have a typical view only (``tt_1.0_25.0``), which every corner uses with a 10%
derate, so the timing and power figures of every run are estimates that rest on it.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells, area
   * - synth-4col
     - a3e38a1
     - synthesis, ``CIPHER_COLUMNS`` = 4
     -
     -
     -
     -
     -
     - 51,925 cells, 16,632 um2 with macros
   * - synth-2col
     - 6a08659
     - synthesis, ``CIPHER_COLUMNS`` = 2
     -
     -
     -
     -
     -
     - 49,648 cells, 16,413 um2 with macros
   * - place-4col
     - a3e38a1
     - detailed placement
     - +30.4
     - 0
     - not timed
     - not routed
     - not routed
     - 17,914 um2, 60%
   * - place-2col
     - 6a08659
     - detailed placement
     - +51.0
     - 0
     - not timed
     - not routed
     - not routed
     - 17,748 um2, 60%
   * - place-3
     - 64bb295
     - detailed placement
     - +4.7
     - 0
     - not timed
     - not routed
     - not routed
     - 49,495 cells at synthesis, 17,723 um2, 60%

   * - route-1
     - 64bb295
     - global route, repaired (clock tree built)
     - -48.5
     - -610.6
     - +12.1 slow, +5.0 fast
     - 0
     - 26,400 after the first detailed pass; repair not finished
     - 18,755 um2 after the tree, 63%

   * - route-2
     - 038af81
     - GDS and the whole sign-off run
     - -9.4
     - -14.5
     - +9.2 slow, -0.2 fast
     - 0
     - 0 router markers; drc passed
     - 54,682 cells, 18,596 um2, 63%

   * - route-3
     - bb0787b
     - GDS and the whole sign-off run
     - -32.1
     - -263.0
     - +18.9 slow, +1.6 fast
     - 0
     - 0 router markers; drc passed
     - 55,611 cells, 18,589 um2, 63%

   * - route-4
     - f82963f
     - GDS and the whole sign-off run; die grown by the netlist
     - +26.9
     - 0
     - +22.1 slow, +6.5 fast
     - 0
     - 0 router markers; drc passed
     - 8,195 um2 of cells, 18,529 um2 with macros

   * - route-5
     - 35c948c
     - detailed route, stopped in its second pass when the session ended; frozen outline
     - -3.5 at global route, repaired
     - -3.5
     - +33.6 slow, +14.2 fast, global route
     - 0
     - 2,572 in the second pass when stopped
     - die 222.048 x 140.400 um, 56.24% at floorplan

   * - route-6
     - 85a3e7f
     - GDS and the whole sign-off run (at eae6ec3); route-5's tree, fanout bound 100 at global route
     - +6.6
     - 0
     - +26.4 slow, +7.8 fast
     - 0
     - 0 router markers; drc passed
     - 8,243 um2 of cells, 31,175.5 um2 die

   * - route-6 with ECO
     - 1d9c6a4
     - post-route ECO stage, GDS, whole sign-off run (at a69571f): SIGNOFF PASS
     - +4.5
     - 0
     - +26.5 slow, +6.7 fast
     - 0
     - 0 router markers; drc passed
     - 8,248 um2 of cells, 31,175.5 um2 die

   * - rebuild-1
     - 8533607
     - ``make signoff`` from a clean checkout, every stage rebuilt: SIGNOFF PASS
     - +25.4
     - 0
     - +29.4 slow, +8.3 fast
     - 0
     - 0 router markers; drc passed
     - 8,249 um2 of cells, 31,175.5 um2 die

   * - kit-6 (kit-update ECO on rebuild-1)
     - 64ff3f7
     - ECO to GDS, ``signoff run signoff/slrx_eco.toml`` at the raised rules: SIGNOFF FAIL on
       routing only (3 end-of-line keep-out markers)
     - +6.3
     - 0
     - +25.4 slow, +6.5 fast
     - 0
     - 0 router markers; signoff's routing check: 3 markers; drc and lvs pass
     - 8,635 um2 of cells, 31,175.5 um2 die

   * - kit-7 (kit-6 with the fix stage by check rounds)
     - 255f397
     - ``make signoff-eco``: ECO sign-off at the raised rules SIGNOFF PASS (29 passed), every own
       script passing
     - +6.35
     - 0
     - +25.4 slow, +6.46 fast
     - 0
     - 0 router markers; routing, drc and lvs pass
     - 8,635 um2 of cells, 31,175.5 um2 die

   * - rebuild-2
     - 255f397
     - ``make signoff`` from a clean checkout on another machine: SIGNOFF FAIL on routing only
       (1 corner-spacing marker after the post-route stage); stopped in the ECO's first stage
     - +2.6
     - 0
     - +26.5 slow, +6.8 fast
     - 0
     - 0 router markers; signoff's routing check: 1 marker; drc and lvs pass
     - 8,248 um2 of cells, 31,175.5 um2 die

   * - rebuild-2 with check rounds
     - c0cfddb
     - the frozen flow's new check rounds on rebuild-2's post-route database, fill, GDS, whole
       sign-off by hand: SIGNOFF PASS (30 passed)
     - +2.6
     - 0
     - +26.5 slow, +6.8 fast
     - 0
     - 0 router markers; routing, drc and lvs pass
     - 8,248 um2 of cells, 31,175.5 um2 die

   * - release-1, frozen design
     - 1291b53
     - ``make signoff`` from a clean checkout, every stage rebuilt, check rounds in the frozen
       flow: SIGNOFF PASS (29 passed); ``--release``: SIGNOFF PASS (30 passed)
     - +25.2
     - 0
     - +29.4 slow, +8.3 fast
     - 0
     - 0 router markers; routing, drc and lvs pass
     - 8,248 um2 of cells, 31,175.5 um2 die

   * - release-1, kit-update ECO
     - 1291b53
     - the same ``make signoff``, its ECO on the release's frozen database: SIGNOFF PASS slrx_eco
       (29 passed) at the raised rules
     - +12.0
     - 0
     - +25.5 slow, +5.7 fast
     - 0
     - 0 router markers; routing, drc and lvs pass; 1 marker of the fix stage's own check kept
     - 8,635 um2 of cells, 31,175.5 um2 die

   * - base-1
     - f6fb41c
     - ``make gds`` on a fresh clone, then the sign-off's power check alone: 44.972 mW; global
       route, detailed route and check rounds as release-1
     - not signed off
     - 0
     -
     - 0
     - 0 router markers
     - as release-1
   * - rel11-b
     - 75103b9 (RTL), 0166353 (tree stage)
     - release 1.1's first frozen design, ``make gds`` from an empty folder: SIGNOFF FAIL
       (27 passed; slack, clocks and record fail); power 27.473 mW
     - -14.0
     - -14.0
     - +15.2 slow, +3.8 fast
     - 0
     - 0 router markers; routing, drc and lvs pass
     - 8,302 um2 of cells, 31,175.5 um2 die
   * - rel11-c
     - 34b5699 (post-route stage); rel11-b's routed database
     - rel11-b's route through the new post-route stage to GDS: SIGNOFF PASS (29 passed),
       recorded; power 27.473 mW
     - +19.7
     - 0
     - +15.4 slow, +1.48 fast
     - 0
     - 0 router markers; routing, drc and lvs pass
     - 8,303 um2 of cells, 31,175.5 um2 die
   * - rel11-c ECO
     - a86ed39 (ECO stages); rel11-c's frozen database
     - kit update to GDS, raised rules: SIGNOFF PASS (29 passed), recorded; power 27.885 mW;
       0.39% of instances changed
     - +11.5
     - 0
     - +18.7 slow, +6.02 fast
     - 0
     - 0 router markers; routing, drc and lvs pass
     - 8,696 um2 of cells, 31,175.5 um2 die
   * - rel11-d, first sign-off
     - 8940165, clean checkout
     - reworked tree stage to GDS by ``make signoff``: SIGNOFF FAIL (routing, lvs: two nets
       shorted to a flop that the second post-route pass resized and moved); ``make
       clock-skew`` fails (SRAM gate at 72.3 ps at TT); power 27.053 mW
     - +23.9
     - 0
     - +7.2 fast
     - 0
     - 0 router markers; routing and lvs fail
     - 8,263 um2 of cells, 31,175.5 um2 die
   * - rel11-d
     - 731c1b4 (post-route stage on); rel11-d's routed database
     - post-route stage to GDS by the same make command: SIGNOFF PASS (29 passed), recorded;
       power 27.112 mW; every own script passes
     - +26.2
     - 0
     - +19.4 slow, +3.1 fast
     - 0
     - 0 router markers; routing, drc and lvs pass
     - 8,270 um2 of cells, 31,175.5 um2 die
   * - rel11-d ECO
     - baa8fdf (same stage scripts as 5b0b245); rel11-d's frozen database
     - ``make signoff`` again in the same folder: frozen sign-off repeated (29 passed), kit update
       to GDS, raised rules: SIGNOFF PASS slrx_eco (29 passed), recorded; power 27.520 mW; 0.38%
       of instances changed; every own script passes
     - +8.9
     - 0
     - +24.3 slow, +5.46 fast
     - 0
     - 0 router markers; routing, drc and lvs pass
     - 8,661 um2 of cells, 31,175.5 um2 die
   * - rel12-a
     - 20a8894, clean checkout
     - the reset and reassembly mends, stopped by the routing stage's bar before detailed
       routing (worst path through the lend into the completion-queue fields)
     - -60.3 (global route, repaired)
     - -1,112.3
     - +15.0 fast
     - 0
     - not routed
     -
   * - rel12-b
     - baa36be, clean checkout
     - release 1.2's frozen design to GDS by ``make signoff``: SIGNOFF PASS slrx: 29 passed,
       recorded; ``--release`` 30 passed; power 27.339 mW; every own script passes
     - +22.0
     - 0
     - +24.7 slow, +3.25 fast
     - 0
     - 0 router markers; routing, drc and lvs pass
     - 8,325 um2 of cells, 31,175.5 um2 die
   * - rel12-b ECO
     - baa36be; rel12-b's frozen database
     - kit update to GDS by ``make signoff-eco`` in the same folder after the session stop: raised
       rules, SIGNOFF PASS slrx_eco (29 passed), recorded; ``--release`` 30 passed; power
       27.745 mW; 0.49% of instances changed; every own script passes
     - +15.4
     - 0
     - +21.4 slow, +6.65 fast
     - 0
     - 0 router markers; routing, drc and lvs pass
     - 8,727 um2 of cells, 31,175.5 um2 die

From run route-4 on, each row's clock figures come from ``make clock-skew`` on the final
database over every register and SRAM clock pin of the domain (clk_core at the slow corner):

.. list-table::
   :header-rows: 1

   * - run
     - clk_core insertion delay, min / mean / max (ps)
     - clk_core skew (ps)
   * - route-3 (same script)
     - 253.0 / 331.8 / 392.7
     - 139.7
   * - route-4
     - 291.5 / 330.4 / 371.4
     - 79.9
   * - route-6 with ECO
     - 272.7 / 313.4 / 363.7
     - 91.0
   * - rebuild-1
     - 270.4 / 315.0 / 368.1
     - 97.8
   * - kit-6, raised rules
     - 277.8 / 324.4 / 380.4
     - 102.6
   * - kit-7, raised rules
     - 277.8 / 324.4 / 379.2
     - 101.4
   * - rebuild-2 (before its check rounds)
     - 272.6 / 313.3 / 363.5
     - 90.9
   * - rebuild-2 with check rounds
     - 272.6 / 313.3 / 363.5
     - 90.9
   * - release-1, frozen design
     - 270.3 / 314.9 / 368.2
     - 97.9
   * - rel11-b
     - 304.9 / 374.8 / 446.6
     - 141.7
   * - rel11-c
     - 305.5 / 375.4 / 447.2
     - 141.7
   * - rel11-c, kit-update ECO, raised rules
     - 317.1 / 386.7 / 461.0
     - 143.9
   * - rel11-d, first sign-off
     - 313.1 / 342.2 / 407.7
     - 94.6
   * - rel11-d
     - 314.1 / 344.3 / 420.1
     - 106.0
   * - rel11-d, kit-update ECO, raised rules
     - 324.2 / 355.0 / 429.7
     - 105.5
   * - release-1, kit-update ECO, raised rules
     - 277.2 / 323.8 / 379.4
     - 102.2
   * - rel12-b
     - 301.5 / 331.4 / 409.1
     - 107.7
   * - rel12-b, kit-update ECO, raised rules
     - 312.7 / 342.5 / 414.8
     - 102.2

Runs route-1 to route-3 have clock trees. Route-1's setup and hold come from global-route
parasitics; route-2's and route-3's from OpenRCX extraction of the routed database
(``make report``). Their sign-off runs add the shift mode and the SS, TT and FF corners of
the command: the misses are in ``route2.rst`` and ``route3.rst`` and, for the latest run,
``signoff/pending``; ``signoff.csv`` holds the figures of the latest recorded run.
``make check-scan`` on route-2's final database, run again after the script was made to leave
fill out of its netlist, shifted a random pattern through all 16 chains (740 or 741 cycles,
inverted where the count is odd) in 146 s.

The records of the runs that decided something are ``synthesis.rst``,
``placement.rst``, ``route.rst``, ``route2.rst``, ``route3.rst``, ``route4.rst`` and ``route6.rst``, and
``kit_margin.rst`` for the kit update's margin study, and ``rebuild1.rst`` for the frozen design
rebuilt from a clean checkout by ``make signoff``, and ``rebuild2.rst`` for the second such
rebuild, on another machine, and the check rounds that it led to. ``release1.rst`` is the release run release-1: both designs from a clean checkout by one
``make signoff``, then both ``--release`` runs. ``slrx_place.png`` is the layout of run
place-3, ``slrx_route2.png``, ``slrx_route3.png`` and ``slrx_route4.png`` those of runs
route-2 to route-4, ``slrx_route6.png`` the final layout of route-6 after its ECO, and
``slrx_rebuild1.png`` that of rebuild-1, ``slrx_release1.png`` and ``slrx_release1_eco.png``
those of release-1's frozen design and ECO. For release 1.1, ``power.rst`` holds the power by
part of base-1 (release 1.0 rebuilt) and rel11-b, ``rel11b.rst`` and ``slrx_rel11b.png`` run
rel11-b, ``rel11c.rst``, ``slrx_rel11c.png`` and ``slrx_rel11c_eco.png`` run rel11-c, ``rel11d.rst`` and
``slrx_rel11d.png`` and ``slrx_rel11d_eco.png`` run rel11-d (release 1.1's frozen design from a clean checkout and its kit-update ECO), ``clock_tree.rst`` the tree-stage trials, ``v1_libm.rst`` the machine-dependence
experiments and ``v2_check.rst`` the check rounds' marker classes. The
post-route ECO stage's trials, the kit-update trials kit-2, kit-4, kit-5, kit-6 and kit-7 and the
release-bar run on route-6 are in ``eco.rst``, with trial kit-8 (the whole ECO again by one make
command at 2bc563c, final DEF and netlist byte-identical to kit-7's), and ``slrx_kit6.png`` is kit-6's final layout (kit-7's is the
same picture); ``signoff.csv`` holds the figures of rel12-b's frozen and ECO
sign-offs (release 1.2). ``rel12.rst``, ``slrx_rel12b.png`` and ``slrx_rel12b_eco.png`` are runs
rel12-a and rel12-b (release 1.2: the reset and reassembly mends, the frozen design and its
kit-update ECO).
