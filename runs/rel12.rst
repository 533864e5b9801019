=====================================================================
Runs rel12-a and rel12-b: the reset and reassembly mends laid out
=====================================================================

The RTL change after release 1.1 (four faults at resets and in the cell pool) and the scan
inputs of chains 0 and 1 timed from ``clk_dec`` are laid out from a clean checkout by ``make
signoff SIGNOFF_FLAGS="--record -j 8"``, on the 15-core AMD EPYC machine (family 23, model 49,
FMA and AVX2, no AVX-512; ``build/slrx/lscpu.txt``). The SRAM parts have a typical view only, so
every timing and power figure here is an estimate that rests on it.

Run rel12-a
===========

Run rel12-a started on a clean checkout of 20a8894 at 2026-12-26 20:04 UTC. Synthesis to the
tree stage took 25 minutes. Global route had no overflow,
but its repair ended 21 ps short of rel11-d's, and the routing stage refused detailed routing
at its bar of -60 ps.

.. list-table::
   :header-rows: 1

   * - step, SS unless noted
     - rel12-a
     - rel11-d
   * - tree stage, after repair
     - +9.8 ps, hold +2.6 ps at FF
     -
   * - global route, before repair
     - -71.0 ps (TNS -1,315.1 ps), overflow 0
     - -83.9 ps (TNS -951.5 ps), overflow 0
   * - after repair
     - -53.9 ps (TNS -1,100.4 ps)
     - -32.9 ps (TNS -85.1 ps)
   * - hold repaired again (FF hold)
     - -60.3 ps (TNS -1,112.3 ps); +15.0 ps
     - -32.9 ps; +13.4 ps

The worst path ran from the cell pool's ``tail[2]`` through the pool's empty flag into the load
enable of the completion-queue fields (``u_context.u_reassembly.cq_key[38]``, 20 cells, the
capture clock 39.9 ps earlier than the launch clock). The enable had gained the lend of a
superseded chain, which waits on that flag. Commit baa36be loads the writer's queue and release
fields whenever the writer holds the slot and leaves the lend only in the valid flags, with
every bench run passing.

Run rel12-b
===========

Run rel12-b started on a clean checkout of baa36be at 2026-12-26 21:11 UTC.
