==============================================
Whole sign-off run on the placed database
==============================================

``signoff run signoff/slrx.toml -j 6`` at commit a69ae93, with ``files.odb`` at the
placed database of run place-3 and ``files.synth`` at its synthesized netlist. The run
took about 11 minutes. It is not the sign-off of the block: there is no routed
database, so every check that needs routes, parasitics or a GDS stops. It was run to
see which checks already hold on the design as it stands.

The verdict line::

    SIGNOFF FAIL slrx (not signed off): 14 passed; failed: routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, record; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - lock, design, bench, coverage, mutants, gatesim (24 of 24, the synthesized and the
       placed netlist from random and all-ones starts), size, equiv (placed netlist equal to
       the synthesized one with ``scan_en`` and ``test_mode`` at 0), rtl, structure,
       crossings, placement, macros, grid
   * - open
     - goals: keystream 21 cycles a block against 11 (``signoff/pending``)
   * - fail, no routed database
     - routing (50,781 of 50,847 signal nets open), parasitics, slack, clocks, electrical,
       sdc, constrained, exceptions, corners ("extraction found no routed net"), power and
       ir (the same), drc and lvs (no GDS), record (no ``runs/signoff.csv`` yet)

Every failing item is listed in ``signoff/pending`` with this run as its figure. The
constraint checks that stop here (sdc, constrained, exceptions) pass in the early run on
the same database, which CI repeats at every landing.
