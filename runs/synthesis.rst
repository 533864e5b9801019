=========================================
First synthesis and the cipher width
=========================================

Runs synth-4col and synth-2col, ``make synth``: the stock flow through synthesis at the
slow corner, with the project's DONT_USE list, clock-gate inference and the delay script.

The plan sized the block at 48,000 cells with one AES round per cycle, and the
requirements let the cipher width be set after the first synthesis to 2 to 4 columns.
The whole design was synthesized once at each end of that range:

.. list-table::
   :header-rows: 1

   * - ``CIPHER_COLUMNS``
     - cells
     - area with macros (Liberty)
     - keystream block
   * - 4
     - 51,925
     - 16,632 um2
     - 11 cycles
   * - 2
     - 49,648
     - 16,413 um2
     - 21 cycles

From ``build/slrx/reports/synth_stat.txt``::

       49648 1.64E+04 cells
      Chip area for module '\slrx': 16413.152560
        of which used for sequential elements: ...

Two columns come nearest 48,000, so ``rtl/slrx.v`` sets ``CIPHER_COLUMNS`` = 2. The
specification's goal of 11 cycles a keystream block belongs to four columns; the build
now gives 21 cycles, within the 11 to 22 that the requirements accept, and the goal is
listed in ``signoff/pending`` for that reason. Three columns would need a round split
over a fraction of cycles and were not built.

About a quarter of the cells are flip-flops (11,849 scan flops after the swap), more than
the plan's sixth: the staging FIFO (16 x 135 bits), the ingress FIFO (8 x 169), the
completion and data queues of egress and the 576 counter bits of the register block
are all in flops. After the fix of run place-3 the count at two columns is 49,495.
