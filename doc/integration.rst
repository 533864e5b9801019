=================
Integration notes
=================

``slrx`` is delivered as one hard block. This page lists what the chip top must provide
and what it can rely on. Port behaviour is specified in ``interface.rst``.

Design to integrate
===================

The design to integrate is the ECO design, the frozen database with the kit update absorbed
(``kit_update.rst``). Its views are built by the same make targets as the frozen design's,
run with the ECO's build folder, final database and GDS, and with ``LAYER_RC`` and
``RCX_RULES`` set to the raised copies that the ECO stage uses, so that its parasitics and
timing models include the raised wire capacitance. The frozen design's views, built from
``build/slrx``, serve for comparison only.

Views
=====

``make handoff`` writes the views of one final database into ``$(BUILD)/handoff/``. The
database and GDS are given by ``HANDOFF_DB`` and ``HANDOFF_GDS`` (default ``6_final.odb`` and
``6_final.gds`` of ``$(BUILD)``).

.. list-table::
   :header-rows: 1

   * - view
     - files
     - made by
   * - layout
     - ``slrx.gds``
     - a copy of the flow's GDS; the SRAM cells are empty, as the kit has no layout for them
   * - abstract
     - ``slrx.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - timing models
     - ``slrx_ss.lib``, ``slrx_tt.lib``, ``slrx_ff.lib``
     - ``write_timing_model``, functional mode, one openroad session for each corner
   * - netlist
     - ``slrx.v``
     - ``write_verilog`` without fill and tap cells and without supply ports
   * - parasitics
     - ``slrx_ss.spef``, ``slrx_tt.spef``, ``slrx_ff.spef``
     - OpenRCX with ``RCX_RULES``
   * - constraints
     - ``slrx_func.sdc``, ``slrx_shift.sdc``
     - ``write_sdc`` after reading ``constraints/func.sdc`` or ``constraints/shift.sdc`` on the
       routed database with the clocks propagated

The corners are those of the kit's Liberty: SS at 0.63 V and 100 C, TT at 0.70 V and 25 C,
and FF at 0.77 V and 0 C. The SRAMs have a typical view only, which every corner uses. The
extraction rules hold a single process corner, so the three SPEF files contain the same
extraction, and only the cell timing differs between the corners.

The netlist leaves out fill and tap cells because they have no signal pins and serve only the
layout. They are in the GDS and under the abstract's obstructions. The supply connections are
implicit in the netlist (``VDD`` and ``VSS``, as in the abstract).

The port budgets of ``constraints/func.sdc`` and ``constraints/shift.sdc`` refer to the mean
clock arrival at the port registers, which the sign-off's helper procedures measure in the
layout. In the written copies each budget refers instead to the clock pin of the register
nearest that mean at all three corners (``-reference_pin``), so they read with ``slrx.v``
alone, without those procedures.

Every view is read back in a new openroad session, and ``make handoff`` fails unless each
file is present and not empty, the netlist links against the kit, each SPEF annotates every
net that has a load, each SDC reads on the netlist without a warning, the abstract and the
three timing models have a pin for every port, and the GDS has the single top cell ``slrx``
of the abstract's size. ``make handoff-bad`` shows the check failing on a cut-off timing
model and on constraints that name a missing pin. The check's log is ``check.log`` beside the
views.

Clocks
======

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - source
   * - ``clk_core``
     - 860.16 MHz
     - 28 x the 30.72 MHz NR reference
   * - ``clk_dec``
     - 491.52 MHz
     - 16 x the 30.72 MHz reference, the decoder's clock
   * - ``clk_reg``
     - 100 MHz
     - the register fabric's clock

The three clocks are treated as asynchronous inside the block, so no phase relation is
needed between them. In scan shift, all three ports are driven from one tester clock at
100 MHz.

Timing budgets at the ports
===========================

The block's constraints (``constraints/func.sdc``) assume the following outside the
block, counted from the mean clock arrival at the block's port registers. The chip top
must meet the complementary budgets.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``in_*``
     - ``clk_dec``, 2034.505 ps
     - 915 ps
     - 815 ps (``in_tready``)
   * - ``eg_*``
     - ``clk_core``, 1162.574 ps
     - 465 ps (the two readies)
     - 580 ps
   * - ``reg_*``
     - ``clk_reg``, 10 ns
     - 4.0 ns
     - 4.0 ns

Every input is modelled as driven by a BUFx4 and every output as loading 5 fF. The
three resets are asynchronous: each is bounded to one core period and has no hold
requirement. In functional operation ``test_mode`` and ``scan_en`` must be tied low.

Port timing in the timing models
================================

The timing models describe the block in functional mode, as seen from its pins:

.. list-table::
   :header-rows: 1

   * - pins
     - arcs
   * - clock ports
     - the shortest and longest insertion delay from the port to the clocked cells
       (``min_clock_tree_path``, ``max_clock_tree_path``)
   * - inputs
     - setup and hold against the rising edge of the capturing clock's port, one value each,
       the worst over the port's paths
   * - outputs
     - delay and transition from the rising edge of the launching clock's port, as tables over
       the external load (0.36 to 23.04 fF)
   * - every pin
     - its capacitance, which is the port's net and the pins on it

The three SRAM parts have a typical view only (``tt_1.0_25.0``), which every corner uses with a
10% derate. Every SS and FF figure of the models and of this note, and every power figure,
therefore rests on those typical views and is an estimate. A path that starts or ends at a
macro may be slower at SS than the models state.

``test_mode`` and ``scan_en`` carry no arcs, because functional mode holds them low, and
neither do the reserved descriptor bits ``eg_desc_tdata[127:115]``, which are constant. The
supply pins appear as inputs without arcs. Shift mode has no timing model. It is timed at the
chip top with ``slrx.v``, the SPEF and ``slrx_shift.sdc``.

The models are written from a copy of ``constraints/func.sdc`` without ``set_driving_cell``,
because ``write_timing_model`` would otherwise count the input driver into every arc, and the
chip top has its own drivers. The tool also sets the constraints' port delays, output load and
derating factors aside while it works: with and without the 5% OCV derates the SS model came
out identical (final database of run route-3). The chip top must therefore apply its own
on-chip variation to the block's arcs.

Each output has a single clock-to-output arc, and it follows the late path. A hold check at
the chip top on a path out of the block is therefore optimistic by at least the difference
between the block's late and early delay to the port. On the final database of run route-3 at
SS with 5 fF, ``eg_tdata[0]`` fell at its port 520.0 ps after the clock edge at the clock port
on the late path with derates and 449.5 ps on the early path, while the SS model gives
530.6 ps. Hold into logic driven by the block's outputs must be checked flat, with ``slrx.v``,
the SPEF and the functional constraints, or with a margin of that size.

``ports.txt`` beside the views lists these figures for each port group, clock and corner
(insertion delay range, worst setup and hold, clock-to-output range at 5 fF, largest pin
capacitance).

What the kit update changed at the ports
========================================

Figures in this section are estimates on the SRAMs' typical views (see above).
From ``ports.txt`` of the hand-off views of release 1.0 (run release-1, ``runs/release1.rst``):
``make handoff`` on its frozen final database and ``make handoff-eco`` on its ECO final
database (raised extraction rules), both at 1291b53 after its ``make signoff``, each ending
``PASS handoff: 11 views``. Figures come from the models at an output load of 5 fF. Times in ps,
pin capacitance in fF; setup and hold are the models' constraints at the port, clock to output is
the range over the group. Both files list every group at SS, TT and FF; the groups that moved
most are below. The frozen views give the same figures in this table as rebuild-1's did (at
5be3ab5); the ECO's differ from trial kit-7's (at 255f397) by at most 3.5 ps and 0.33 fF here.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen (release-1)
     - ECO (release-1)
   * - clk_core insertion delay, SS / FF
     - 233.3-369.0 / 143.9-226.6
     - 238.2-377.9 / 146.8-233.5
   * - clk_dec insertion delay, SS
     - 152.2-194.9
     - 153.4-195.5
   * - clk_reg insertion delay, SS
     - 112.2-136.1
     - 112.5-137.2
   * - ``eg_desc_tdata`` clock to output, SS / FF
     - 409.2-649.0 / 240.9-352.7
     - 415.9-657.7 / 245.5-358.1
   * - ``eg_tdata`` clock to output, SS
     - 481.9-512.3
     - 487.5-522.8
   * - ``eg_tready`` setup / hold, SS
     - 233.4 / 149.9
     - 262.5 / 149.3
   * - ``eg_desc_tready`` setup / hold, SS
     - 245.9 / 188.7
     - 267.9 / 202.9
   * - ``in_tvalid`` setup / hold, SS
     - 494.5 / 5.2
     - 464.6 / 8.6
   * - ``in_tdata`` setup / hold, SS; pin capacitance
     - 63.7 / 93.5; 7.50
     - 63.5 / 95.9; 8.15
   * - ``scan_out`` (clk_core) clock to output, SS; pin capacitance
     - 399.8-450.2; 29.61
     - 408.2-463.5; 31.64

The raised wire capacitance lengthens the clock tree (up to 9 ps more clk_core insertion at
SS) and the output paths (up to 13 ps more clock to output, on ``scan_out``), and raises every
input's pin capacitance by 2 to 16%, since the port nets' wires count into it. The egress ready
inputs need up to 29 ps more setup, and ``in_tvalid`` 30 ps less. Hold at the ports moved by
at most 14.2 ps (``eg_desc_tready`` at SS, a larger hold time). No port, clock or pin position
changed: the ECO's sign-off keeps pins, pin order and outline as frozen.

Release 1.2 at the ports
========================

From ``ports.txt`` of the hand-off views of runs rel11-d (``runs/rel11d.rst``, release 1.1) and
rel12-b (``runs/rel12.rst``, release 1.2): ``make handoff`` on each frozen final database and
``make handoff-eco`` on each kit-update ECO, each ending ``PASS handoff: 11 views``. Figures as
in the table above (ps, fF, 5 fF output load).

.. list-table::
   :header-rows: 1

   * - figure
     - frozen (release-1)
     - frozen (rel11-d)
     - ECO (rel11-d)
     - frozen (rel12-b)
     - ECO (rel12-b)
   * - clk_core insertion delay, SS / FF
     - 233.3-369.0 / 143.9-226.6
     - 277.7-424.2 / 169.8-244.5
     - 286.7-430.2 / 171.9-246.0
     - 262.3-415.0 / 160.3-244.0
     - 271.8-418.5 / 165.8-245.9
   * - clk_dec insertion delay, SS
     - 152.2-194.9
     - 155.8-202.6
     - 157.3-204.5
     - 152.9-200.7
     - 154.5-203.4
   * - clk_reg insertion delay, SS
     - 112.2-136.1
     - 111.9-136.5
     - 112.2-137.2
     - 112.1-136.0
     - 112.4-136.6
   * - ``eg_desc_tdata`` clock to output, SS / FF
     - 409.2-649.0 / 240.9-352.7
     - 465.7-566.3 / 276.4-316.2
     - 474.4-580.6 / 282.0-324.3
     - 418.0-612.8 / 246.6-332.6
     - 425.4-623.0 / 250.9-338.3
   * - ``eg_tdata`` clock to output, SS
     - 481.9-512.3
     - 501.4-526.4
     - 509.1-534.3
     - 486.3-536.3
     - 494.0-548.6
   * - ``eg_tready`` setup / hold, SS
     - 233.4 / 149.9
     - 230.6 / 218.7
     - 246.2 / 222.0
     - 224.7 / 102.5
     - 242.7 / 94.1
   * - ``eg_desc_tready`` setup / hold, SS
     - 245.9 / 188.7
     - 212.4 / 201.9
     - 229.1 / 211.2
     - 228.2 / 200.0
     - 242.3 / 204.0
   * - ``in_tvalid`` setup / hold, SS
     - 494.5 / 5.2
     - 416.2 / 49.3
     - 450.2 / 57.5
     - 413.3 / 47.6
     - 366.3 / 56.3
   * - ``in_tdata`` setup / hold, SS; pin capacitance
     - 63.7 / 93.5; 7.50
     - 79.7 / 102.5; 7.01
     - 79.2 / 104.4; 8.12
     - 69.1 / 102.7; 6.32
     - 69.0 / 104.7; 7.12
   * - ``scan_out`` (clk_core) clock to output, SS; pin capacitance
     - 399.8-450.2; 29.61
     - 424.8-520.0; 44.57
     - 435.7-539.6; 51.17
     - 403.6-512.9; 46.15
     - 414.1-531.8; 50.85
   * - ``scan_in`` (clk_dec, chains 0 and 1) setup, SS
     - (timed from clk_core)
     - (timed from clk_core)
     - (timed from clk_core)
     - 14.9
     - 16.6
   * - ``rst_core_n`` recovery to clk_reg, SS
     - (no clk_reg arc)
     - (no clk_reg arc)
     - (no clk_reg arc)
     - -57.4
     - -54.4

Release 1.2's views are run rel12-b's. Against release 1.1's frozen views, its clk_core tree
arrives 9 ps earlier at the latest pin at SS (415.0 against 424.2 ps) and ``eg_tready`` needs
116 ps less hold at SS (102.5 against 218.7 ps); ``eg_desc_tdata``'s latest output is 47 ps
later at SS (612.8 against 566.3 ps). Two arcs are new: ``scan_in[0]`` and ``scan_in[1]`` are
timed from ``clk_dec`` (chains 0 and 1 start on decoder flops), and ``rst_core_n`` reaches
``clk_reg`` through the register side's reset synchronizer, so it has a recovery arc there as
well as to ``clk_core`` and ``clk_dec``. The ECO's views are a further 7 to 12 ps later at the data outputs at SS,
and ``in_tvalid`` needs 47 ps less setup. A chip top built on release 1.1's views must be timed
again on 1.2's. Release 1.1's tree arrived later than release 1.0's because the SRAM and
register clock gates lengthen the gated branches and the free registers' tree is padded to
match.

Resets
======

Each reset may be asserted at any time and on its own. The block releases each reset
through its own synchronizer, so the chip top needs no sequencing between them. Two
limits of the reset handling hold at the specified clocks but not at any ratio: a
register-port reset is seen by the core only while ``clk_core`` runs faster than about
50 MHz, and a decoder reset must last at least one ``clk_dec`` cycle to be seen by the
core side. A ``rst_core_n`` pulse of one ``clk_core`` period or longer has the full effect.
After ``rst_core_n`` is released the cell pool is rebuilt, and ``in_tready`` rises once it
is ready, within 450 ns of the release at the specified clocks.

Power
=====

The supply nets are ``VDD`` and ``VSS``, with block pins on the M9 mesh (1.6 um straps
every 25 um). Sign-off of the static IR drop assumes that the die's bump array feeds the
block's M9 straps under bumps of 16 um, with each rail's bumps 50 um apart. A chip top
that feeds the block differently must redo that analysis. The drop limit of 2% covers
this block alone; a chip top adds its own drop above the block pins, so its budget must
be shared between the levels.

Layers
======

Signals use M1 to M7, and M8 and M9 carry the supply only. The abstract blocks every layer
from M1 to M9 over the whole outline, so a chip top routes nothing across the block. The
signal pins are on M4 along the west and east edges and on M5 along the north edge. No pins
are on the south edge, which the macro row covers. The supply pins are the M9 straps of
``VDD`` and ``VSS`` (see Power).

Test
====

Sixteen scan chains run from ``scan_in[i]`` to ``scan_out[i]``, 742 or 743 flops each.
Every scan flop inverts, so a chain of odd length inverts the pattern. Chains 0 and 1 start
on ``clk_dec`` flops and the other chains on ``clk_core`` flops. Chain 0 ends on a
``clk_dec`` flop and chain 15 on a ``clk_reg`` flop, and the other ends are on
``clk_core``. Each scan port is timed from the mean arrival of the clock of the flop at its
end of the chain.
``constraints/shift.sdc`` holds the shift-mode constraints.
