==============================
Placement of the whole design
==============================

Runs place-4col, place-2col and place-3: ``make place`` (floorplan, power grid, scan swap,
global placement with chain stitching, repair_design and detailed placement), 8 threads.
The figures are at the slow corner with ideal clocks; see ``runs.rst``.

Floorplan
=========

The outline comes from the synthesized cell area and the macro area at 56% utilization
and an aspect ratio of 1.6. In run place-3, from ``build/slrx/logs/floorplan.log``::

    outline: cells 6284.1 um2, macros 10334.1 um2, core 217.728 x 136.080 um, die 222.048 x 140.400 um

The macro row is 187.93 um wide, with four channels of 10 um and 2 um between the pairs,
as the plan derives. ``make check-floorplan`` on the placed database of run place-3::

    PASS utilization: 56.09% at floorplan (cells 6284 um2, macros 10334 um2, core 29628 um2)
    PASS outline: core 217.728 x 136.080 um, aspect 1.600, long edges north and south
    PASS macros: 8 in order, R0/MY facing their channels, flush south; gaps 10.00 2.00 10.00 2.00 10.00 2.00 10.00 um
    PASS pins: west 173, east 277, north 117, south 0; clk_core 0.01 um from the north centre
    PASS chains: 16 chains of 740 to 741 flops hold all 11849 scan flops; scan_en on every SE, test_mode on every clock gate

Timing
======

.. list-table::
   :header-rows: 1

   * - run
     - after global placement
     - after detailed placement
     - worst endpoint
   * - place-4col
     - WNS -12.9 ps
     - WNS +30.4 ps, TNS 0
     - ``u_context.u_reassembly.cq_key[12]``
   * - place-2col
     - WNS -61.4 ps
     - WNS +51.0 ps, TNS 0
     -
   * - place-3
     - WNS -109.9 ps, TNS -408.1 ps
     - WNS +4.7 ps, TNS 0
     - ``u_control.access_rdata[13]`` from ``u_control.address[1]``

Every run meets the bar of -58 ps (5% of the period) after detailed placement. The worst
path of place-3 is the register read multiplexer of ``slrx_control``, which selects one
of 18 counters and the configuration registers in one cycle; it is the first candidate
for a register stage if the tree and wires take the margin. The tag compare and hit-way
encode stay in the tag macro's read cycle with over 500 ps to spare.

SLVT share, from ``scripts/check_slvt.tcl`` on ``build/slrx/3_place.odb`` of place-3::

    PASS slvt: 5886 of 49549 cells are SLVT, 11.88% (limit 32%); LVT 16052, RVT 27611

Run place-3 and what it fixed
=============================

Before place-3 the mutant check could not start: with no mutant on, five bench runs failed
on the RTL as Yosys reads it while all passed on the RTL itself. A random-stimulus
comparison of ``slrx_lookup`` against its own Yosys netlist found the pseudo-LRU tree, a
192-bit vector written at a part-select of ``3*set``, never updated in the netlist, so a
second key into a set took way 0 again. The tree is now three 64-bit vectors indexed by
the set, and the netlist passes every run. The change moved placement from +51.0 ps to
+4.7 ps of slack, by placement noise on a different path.

Not run
=======

No clock tree, routing, extraction or fast-corner timing has been run on the whole
design yet, so hold, overflow and DRC are open.
