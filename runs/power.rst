===========================
Power at the workload run
===========================

The sign-off's power check runs the bench's workload on the final netlist, takes the activity of
every pin from it, and adds up each instance's power at TT with the extracted parasitics and the
limits' 2 mW for each SRAM. ``make power-table`` (``scripts/clock_cells.tcl`` and
``scripts/power_table.py``) splits that instance table by part and fails unless the parts add up
to the check's ``power_mw``. Clock tree buffers are the buffers and inverters reached from the
three clock ports through buffers and clock gates; other buffers are every other BUF, HB and INV
cell. The SRAM rows give each part's select duty, the duty of its ``ce_in`` pin in the workload.
Every figure here is an estimate: the SRAM parts have a typical view only (``tt_1.0_25.0``),
and their clock-pin energy and leakage come from it.

Release 1.0 (run base-1)
========================

Run base-1 is ``make gds`` on a fresh clone of f6fb41c (release 1.0's design) with an empty
build folder, followed by ``signoff run signoff/slrx.toml --only power``. Its global route,
detailed route and post-route ECO stage came out as release-1's (-57.1 ps before repair, 811
markers over the die in the check round, none between a held-pass net and another), and its
power is release-1's: **44.972 mW**.

.. list-table::
   :header-rows: 1

   * - part
     - instances
     - mW
   * - SRAMs, the limits' added power
     - 8
     - 16.00
   * - SRAMs, Liberty (internal 18.55, leakage 1.03)
     - 8
     - 19.61
   * - flops and latches
     - 11,891
     - 3.53
   * - clock tree buffers (clk_core 1,545, clk_dec 161, clk_reg 19)
     - 1,725
     - 3.66
   * - clock gates
     - 175
     - 0.08
   * - other buffers and inverters
     - 14,891
     - 0.93
   * - logic
     - 28,853
     - 1.15
   * - total
     -
     - 44.97

Each SRAM's view charges about 2.32 mW of internal power whatever its select does, because the
clock pin switches on every edge:

.. list-table::
   :header-rows: 1

   * - part
     - select duty in the workload
     - internal power (mW)
   * - u_state (256x128)
     - 35.30%
     - 2.322
   * - u_tag (64x256)
     - 30.84%
     - 2.321
   * - u_link (256x32)
     - 21.84%
     - 2.319
   * - u_bank0
     - 17.30%
     - 2.319
   * - u_bank1, u_bank2, u_bank3
     - 9.18%, 8.88%, 8.70%
     - 2.317 each
   * - u_key
     - 0.12%
     - 2.315
   * - mean
     - 16.52%
     - 18.548 in all

With a gate at each clock pin opened by the select alone, the internal power follows the duty,
which puts the eight parts at about 3.1 mW instead of 18.5 mW.

Release 1.1's first frozen design (run rel11-b)
===============================================

Run rel11-b (``runs/rel11b.rst``) has the SRAM clock gates and the register clock gates. Its
sign-off gave **27.473 mW**; it failed on slack and clock slew, so the figure is not signed off.

.. list-table::
   :header-rows: 1

   * - part
     - base-1 (mW)
     - rel11-b (mW)
     - rel11-b instances
     - rel11-d (mW)
     - rel11-d instances
     - rel11-d ECO (mW)
     - rel11-d ECO instances
   * - SRAMs, the limits' added power
     - 16.00
     - 16.00
     - 8
     - 16.00
     - 8
     - 16.00
     - 8
   * - SRAMs, Liberty
     - 19.61
     - 4.15 (internal 3.09, leakage 1.03)
     - 8
     - 4.15
     - 8
     - 4.16
     - 8
   * - flops and latches
     - 3.53
     - 2.20
     - 11,891
     - 2.20
     - 11,891
     - 2.22
     - 11,891
   * - clock tree buffers
     - 3.66
     - 2.88
     - 1,873
     - 2.53
     - 1,819
     - 2.59
     - 1,819
   * - clock gates
     - 0.08
     - 0.12
     - 220
     - 0.13
     - 220
     - 0.13
     - 220
   * - other buffers and inverters
     - 0.93
     - 0.97
     - 15,059
     - 0.97
     - 14,887
     - 1.09
     - 15,032
   * - logic
     - 1.15
     - 1.15
     - 28,707
     - 1.14
     - 28,702
     - 1.35
     - 29,692
   * - total
     - 44.97
     - 27.47
     -
     - 27.11
     -
     - 27.52
     -

The selects' duties are the same in both runs, as the bench and the workload are the same. The
SRAM parts' internal power in rel11-b is 0.824 mW (state), 0.720 (tag), 0.510 (link), 0.405,
0.215, 0.208 and 0.204 (banks 0 to 3) and 0.003 mW (key). The flops fell by 1.33 mW and the clock tree buffers by 0.78 mW, with 861 flops of the control
unit and 448 of the lookup now behind gates that open in 0.4% to 22% of the cycles. The clock
gates rose by 0.04 mW, with 45 more gates and clones than base-1. How the 0.78 mW of the tree
splits between the new gated branches and the rest of the rebuilt tree was not measured.
Run rel11-d (``runs/rel11d.rst``), with the reworked tree stage and the post-route gate splits,
has 54 fewer clock tree buffers than rel11-b, and they draw 0.35 mW less; the other parts are
within 0.01 mW of rel11-b's. Its kit-update ECO (``make power-table`` on the ECO's sign-off, the
raised rules) draws 27.52 mW, 0.41 mW more than the frozen design: 0.21 mW in the logic and 0.12 mW in the
other buffers, whose counts the update's two-cell replacements and the ECO's repairs raised, and
0.06 mW in the tree buffers, whose cells are as frozen, at the raised rules.

Release 1.2
===========

Run rel12-b (``runs/rel12.rst``) is release 1.2: the reset and reassembly mends and the
post-route clock split that keeps the branch's depth. ``make power-table`` on its frozen
sign-off and on its ECO's sign-off (the raised rules):

.. list-table::
   :header-rows: 1

   * - part
     - rel12-b (mW)
     - rel12-b instances
     - rel12-b ECO (mW)
     - rel12-b ECO instances
   * - SRAMs, the limits' added power
     - 16.00
     - 8
     - 16.00
     - 8
   * - SRAMs, Liberty
     - 4.15
     - 8
     - 4.16
     - 8
   * - flops and latches
     - 2.25
     - 11,894
     - 2.27
     - 11,894
   * - clock tree buffers
     - 2.69
     - 1,891
     - 2.75
     - 1,891
   * - clock gates
     - 0.12
     - 207
     - 0.12
     - 207
   * - other buffers and inverters
     - 0.99
     - 15,330
     - 1.11
     - 15,536
   * - logic
     - 1.13
     - 28,844
     - 1.34
     - 29,848
   * - total
     - 27.34
     -
     - 27.75
     -

Against release 1.1 (rel11-d), the frozen design draws 0.23 mW more: 0.16 mW in the clock tree
buffers (1,891 against 1,819 over the three clocks, with the post-route split's buffers) and
0.05 mW in the flops; the other parts are within 0.02 mW. The ECO draws 0.41 mW more than the
frozen design, as in release 1.1: 0.21 mW in the logic and 0.12 mW in the other buffers, whose
counts the update's two-cell replacements and the ECO's repairs raised, and 0.06 mW in the tree
buffers, whose cells are as frozen, at the raised rules. Both stay under the goal of 34.0 mW.
