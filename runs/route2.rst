======================================================
First full pass to GDS and the whole sign-off, route-2
======================================================

Run route-2 is the first build of the full design through every stage: synthesis, floorplan,
power grid, scan swap, placement with scan stitching, clock trees with the chains reordered by
leaf, global and detailed routing, fill, the final database and its GDS, then the whole
``signoff run signoff/slrx.toml`` in both modes at every corner. It was made at commit 038af81
with the Makefile (8 threads, 12 for routing). The sign-off run was started by
``make signoff SIGNOFF_FLAGS="-j 7 --record"``, which wrote ``runs/signoff.csv``. The layout
is ``slrx_route2.png`` (macros blue, signal wires over them).

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, TNS (slow)
     - hold (slow / fast)
     - other
   * - detailed placement, ideal clocks
     - +4.7 ps, 0
     - not judged
     - ``scan_en`` freed for repair: 497 buffers in 7 nets, its buffer tree among them
   * - clock trees, constraints read again
     - -56.4 ps, -272.6 ps
     - -71.7 / -70.5 ps
     - chains reordered by leaf: 11,702 flops moved, 2,013 leaf changes between neighbours
   * - setup and hold repair after the tree
     - +4.6 ps, 0
     - +10.0 / +2.3 ps
     - 1,414 hold buffers (4,574 with the stitched order, same database); 18,573 um2, 63%
   * - global route, repaired
     - -19.2 ps, -174.1 ps
     - +11.0 / +5.0 ps
     - overflow 0; M2 38.5%, M3 35.1% of their derated resource
   * - detailed route (2,876 s at 12 threads)
     -
     -
     - 19,786 markers after the first pass, 2,567 after the second, 0 at the end; 416,775 um
   * - final, OpenRCX extraction (``make report``)
     - -9.4 ps, -14.5 ps (2 endpoints)
     - +9.2 / -0.2 ps (1 endpoint)
     - 18,596 um2, 63%

The clock-tree log puts every port register within 23.4 ps of its clock's mean arrival
(clk_dec 16.2 ps, clk_core 23.4 ps, clk_reg 5.0 ps at the slow corner).

Reordering the chains by leaf (``flow/scan_reorder.tcl``) was judged on the same placed
database in two runs of ``flow/cts.tcl``: with ideal clocks every scan input has about 14 ps
of hold slack at the fast corner, so the skew between neighbours on different leaves made
most of the hold misses. The reordered chains needed 1,414 hold buffers instead of 4,574,
and global route after it repaired to -19.2 ps where run route-1 had stopped at -48.5 ps.
``make check-scan`` on the reordered clock-tree database shifted every chain (740 or 741
cycles, inverted where the count is odd).

Sign-off
========

The verdict line::

    SIGNOFF FAIL slrx (not signed off): 15 passed; failed: routing, power, drc, lvs, corners, parasitics, sdc, constrained, exceptions, record; open: ir, slack, clocks, electrical, goals; not applicable: frozen, antenna, levels, faults

Every check in "failed" failed only on its pending row: it passed, and ``signoff/pending``
still named it from the run on the placed database. Those rows are removed. The checks
that miss are:

.. list-table::
   :header-rows: 1

   * - check
     - miss
   * - slack
     - setup func SS -9.4 ps, 2 endpoints (worst path below); hold func FF -0.2 ps at
       ``u_state.u_macro/wd_in[40]``; hold shift -161 ps (SS), 229 endpoints; output hold
       shift -37 ps at ``scan_out[15]`` and ``scan_out[0]``
   * - electrical
     - 112 pins over the 320 ps slew limit at SS, worst 1.34 ns: 90 are the clock gates' test
       enables on ``test_mode``, which had no port buffer and no buffer tree; 15 ports reach
       logic without a buffer (``test_mode`` and 14 scan inputs)
   * - ir
     - static drop 3.63% on VDD and 3.54% on VSS against 2%, worst at ``u_link.u_macro``;
       44.5 mW at TT
   * - clocks
     - clock-pin slew 99.7 ps against 60 ps at TT, at ``scan_lockup_15_1/CLK``: the lockup
       latch was hung on the leaf of the flop that now precedes it, and left where it stood
   * - goals
     - keystream 21 cycles a block against the locked 11 (unchanged, ``signoff/pending``)

Passed: lock, rebuilt (``signoff/power_sources.toml`` equals the copy generated from the
grid), design, bench, size, structure, placement, equiv, coverage, crossings, lvs (metal and
vias traced to the cells' pins; the kit has no LVS deck), parasitics, corners, grid, power,
macros, constrained, exceptions, sdc, routing (no router marker, no open, no short), gatesim,
drc (on 69 of 345 windows, as the command draws them), mutants, rtl.

The worst setup path at the slow corner, from ``make report``: the register read mux of
``u_control`` crosses the block through six long-wire buffers, and its capture clock comes
75 ps before the launch clock::

    Startpoint: u_control.address[3]$_DFFE_PP_ (clk_core)
    Endpoint: u_control.access_rdata[13]$_SDFFCE_PP0P_ (clk_core)
      365.8   clock network delay (propagated)
     1423.9   data arrival time
     1414.5   data required time (clock 290.8, uncertainty -34.9, CRPR +17.4, setup -21.5)
       -9.4   slack (VIOLATED)

The worst shift hold path: ``u_register_port.access_wdata[2]`` (clk_reg, 123 ps of clock
latency) into ``u_control.write_data[2]/D`` (clk_core, 369 ps): in shift all three clock
ports come from one tester clock, so a functional crossing is timed with the whole latency
difference between the trees. Timed again in OpenSTA with the command's Liberty copies and
its SS parasitics, 225 hold misses show: 44 from clk_reg and 176 from clk_dec into the core
domain's D pins, and 5 from a scan input into the first flop of a chain deep in a gated tree
(to -50 ps). The 2 output-hold misses are chain ends timed against the core clock although
their last flop is on clk_dec or clk_reg.

Own checks on the final database
================================

* ``make check-scan`` (scan shift simulation) on the final database: did not run in the
  ``make signoff`` call. The netlist that it writes kept the fill cells, which have no model,
  and Icarus stopped (exit 79). The script now leaves fill out of the netlist, and run again on
  the route-2 database it shifted a pattern through all 16 chains (``runs/runs.rst``).
* ``make check-reset-x``: passed, every control output known after each reset alone and all
  together.
* ``make check-targets`` on the final database: SLVT 5,886 of 54,682 cells, 10.76% (limit
  32%); utilization 56.09% at floorplan and 62.77% at the end with taps.
* ``make check-floorplan``: not run on route-2. The ``make signoff`` call was stopped while
  it rebuilt the placed database for this check, because a second build was running in the
  same folder.

Post-route ECO
==============

A post-route ECO was tried on the routed database (repair on OpenRCX parasitics, new cells
legalized around locked ones, wires of the changed nets destroyed, incremental global route,
``detailed_route``). It added 72 cells, resized 4, and marked 146 nets for rerouting, but the
detailed router read 572,744 guides, assigned tracks for the whole design and stood at
1,466,202 markers at 80% of its first pass, so it was stopped and the stage is not in the flow. A timing ECO after
detailed routing remains open.

What the next run changes
=========================

* Placement frees ``test_mode`` as well as ``scan_en`` before port buffering and repair, so
  both get a port buffer and a buffer tree.
* Each scan input reaches its chain through a buffer of its own at the port.
* The leaf reorder puts a lockup latch and a scan-output buffer beside the flop that now
  drives it.
* ``constraints/shift.sdc`` times ``scan_out[0]`` and ``scan_out[15]`` against the clocks of
  their last flops, as ``func.sdc`` does, and drops hold on the decoder and register-port
  paths into the core's scan flops' D pins, which shift does not capture (the lockup-latch
  crossing into an SI pin keeps its check).
* Hold repair after the tree and at global route puts the scan inputs' hold check back while
  it runs, and global-route repair keeps 15 ps of setup and 10 ps of hold in hand.
* The power grid is denser above M5: M6 0.416 um, M7 at a 5.4 um pitch, M8 and M9 2.0 um at
  12.5 um. The drop of route-2 sat mostly in the few vias between M5 and M9 and along M8 and
  M9 (per-segment currents in the command's ``ir/VDD.current.csv``).
