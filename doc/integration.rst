=================
Integration notes
=================

``slrx`` is delivered as one hard block. This page lists what the chip top must provide
and what it can rely on. Port behaviour is specified in ``interface.rst``.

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

Resets
======

Each reset may be asserted at any time and on its own. The block releases each reset
through its own synchronizer, so the chip top needs no sequencing between them. Two
limits of the reset handling hold at the specified clocks but not at any ratio: a
register-port reset is seen by the core only while ``clk_core`` runs faster than about
50 MHz, and a decoder reset must last at least one ``clk_dec`` cycle to be seen by the
core side. After
``rst_core_n`` is released the cell pool is rebuilt, and ``in_tready`` rises once it is
ready (within about 450 ns of the release at the specified clocks).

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

Signals use M1 to M7. M8 and M9 carry the supply only, so a chip top may route over the
block on M8 and M9 only where its own supply mesh leaves room. No pins are on the south
edge, which the macro row covers.

Test
====

Sixteen scan chains run from ``scan_in[i]`` to ``scan_out[i]``, 740 or 741 flops each.
Every scan flop inverts, so a chain of odd length inverts the pattern. Chain 0 ends on a
``clk_dec`` flop and chain 15 on a ``clk_reg`` flop; the other ends are on ``clk_core``.
``constraints/shift.sdc`` holds the shift-mode constraints.
