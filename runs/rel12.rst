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

Run rel12-b started on a clean checkout of baa36be at 2026-12-26 21:11 UTC. It is also the first
full build with the post-route clock split of ccbe7ce (gate pins over 52 ps at SS, the branch's
depth kept). Global route needed 11 extra iterations to clear its overflow (rel12-a: 2) and
started far from closure, but its repair ended 22.6 ps better than rel11-d's, and detailed
routing (5,032 s) left 0 violations. Synthesized area differs from rel12-a's by 8 um2, so the
spread at global route before repair comes from the placement, not from the change.

.. list-table::
   :header-rows: 1

   * - step, SS unless noted
     - rel12-b
     - rel11-d
   * - tree stage, after repair
     - +6.8 ps, hold +3.5 ps at FF
     -
   * - global route, before repair
     - -146.8 ps (TNS -6,597.3 ps), overflow 0 after 11 extra iterations
     - -83.9 ps (TNS -951.5 ps)
   * - after repair
     - -10.3 ps (TNS -22.2 ps)
     - -32.9 ps (TNS -85.1 ps)
   * - first post-route pass, start (extracted)
     - +2.1 ps, hold +6.3 ps at FF
     - -17.7 ps, +7.2 ps
   * - first pass, end (8 clock leaf splits, 16 nets routed again)
     - +5.9 ps, hold +0.8 ps at FF
     -
   * - second pass, end (33 cells added, 5 resized, 80 nets routed again)
     - +22.0 ps, hold +3.2 ps at FF
     - +23.9 ps, +7.2 ps

The frozen design went to GDS by 2026-12-26 23:59 UTC (2 h 48 min from the clean checkout), and
``signoff run signoff/slrx.toml --record -j 8`` gave **SIGNOFF PASS slrx: 29 passed** (not
applicable: frozen, antenna, levels, faults, record) in about 33 minutes, with the crossings
check passing on the FIFO's reset rounds and the core reset's synchronizer in ``clk_reg``. Its
figures are in ``runs/signoff.csv`` beside rel11-d's ECO rows.

.. list-table::
   :header-rows: 1

   * - figure, frozen design
     - rel12-b
     - rel11-d
   * - setup at SS, hold at FF (estimates)
     - +22.0 ps, +3.25 ps
     - +26.2 ps, +3.1 ps
   * - power at the workload run (estimate)
     - 27.34 mW
     - 27.11 mW
   * - synthesized cells, cell area, wire length
     - 50,395, 8,325.1 um2, 424,048 um
     - 50,256, 8,269.7 um2, 420,581 um
   * - mutants caught
     - 26 of 30 (survivors 6, 9, 22, 25)
     - 26 of 30

The own scripts of ``make signoff`` then passed on the final database: ``make power-table``
(clock tree buffers 2.69 mW, gates 0.12 mW), ``make check-scan`` (16 of 16 chains shifted),
``make check-reset-x``, ``make check-targets`` (SLVT 10.12%, utilization 56.28% at floorplan and
63.45% final), ``make check-floorplan`` (chains 0 and 1 start on ``clk_dec``, chains 2 to 15 on
``clk_core``) and ``make clock-skew``. clk_core at SS has 107.7 ps of skew (301.5 to 409.1 ps,
1,712 tree buffers and inverters), against rel11-d's 106.0 ps (314.1 to 420.1 ps, 1,641), so in
a full build the post-route split of ccbe7ce brought the latest arrival 11 ps earlier but not
the skew down. Gate pins are at most 39.6 ps and register pins 23.9 ps at TT. Then the kit-update
ECO started. The ECO did not finish: the session that ran it ended first, so neither its
sign-off nor ``--release`` runs of either design were made, and rel12-b is not a release.
