===================================================
Run rel11-c: release 1.1's frozen design signed off
===================================================

Run rel11-c takes run rel11-b's routed database (``5_route.odb``, ``runs/rel11b.rst``) through
the post-route stage of commits e329ff7 and 34b5699 and on to GDS, in rel11-b's build folder
with rel11-b's post-route results moved aside. Everything up to detailed routing is rel11-b's,
so the tree is unchanged. The stage gained two things. Register clock pins over 50 ps of slew
at SS go behind a BUFx12 placed at their centre before the repairs, and a second pass repairs
the first pass's routed and extracted database with a 25 ps setup margin.

The first pass ran with e329ff7's script before two later edits that change no database: its
check of the split leaves read slews from before the timing update and printed "2 clock nets
... left" (a run of the fixed script on the same input prints 0), and 34b5699 keeps
``repair_timing`` from removing buffers, which neither frozen pass did. The stages' outputs were
touched after the edits so that make does not run them again.

.. image:: slrx_rel11c.png

Post-route stage
================

.. list-table::
   :header-rows: 1

   * - pass
     - result
   * - first pass, start (extracted)
     - setup +9.9 ps at SS, hold +4.8 ps at FF, 1 slew or capacitance miss
   * - clock leaf splits
     - ``clknet_4_5_0__46144_`` (9 cipher round-key registers, 69.6 ps at SS) and
       ``clknet_1_1__leaf__46174_`` (9 keystream registers, 54.7 ps) each behind a new BUFx12;
       about 16 ps at their pins on the placement estimate
   * - first pass, repairs and route
     - 32 cells added (28 slew buffers in 27 nets, 2 hold buffers), 6 resized; 83 nets routed
       with the rest held, 1 marker after try 1 (314 s), 0 after try 2 (56 s); end, extracted:
       **-13.5 ps** at SS (``u_control.access_rdata[13]``), hold +4.8 ps at FF
   * - second pass (``5_post``)
     - estimated +25.1 ps, +23.8 ps with unchanged nets extracted; 4 cells added, 4 resized,
       3 swaps in place; 23 nets routed, 0 markers (111 s); end, extracted: **+19.6 ps** at SS,
       hold +5.5 ps at FF
   * - check rounds
     - round 1: 805 markers over the die, 1 real short between ``net10979`` and ``net11537``
       (the same pair as in rel11-b), 414 nets routed with the neighbours not held, 0 markers
       (434 s), then +19.7 ps at SS and hold +1.5 ps at FF; round 2: 799 markers, 6 between
       such nets, all work-box edge markers, so the stage ended

Sign-off and own scripts
========================

``signoff run signoff/slrx.toml -j 8`` first gave 27 passed, with slack and clocks failing only
because their pending rows had nothing left to fail under, and record open. With the slack,
clocks and record rows taken out of ``signoff/pending``, ``signoff run signoff/slrx.toml
--record -j 8`` gave **SIGNOFF PASS slrx: 29 passed** (not applicable: frozen, antenna,
levels, faults, record) and wrote ``runs/signoff.csv``'s ``slrx`` rows. It ran beside the
kit-update ECO's first stages and took about 25 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - rel11-c
     - rel11-b
     - release 1.0 (release-1)
   * - setup at SS, extracted
     - +19.7 ps
     - -14.0 ps
     - +25.2 ps
   * - hold at FF / TT / SS
     - +1.48 / +9.7 / +15.4 ps
     - +3.8 ps at FF
     - +8.28 / +19.1 / +29.4 ps
   * - worst register clock-pin slew at TT
     - 37.5 ps
     - 64.69 ps
     - 42.3 ps
   * - power at the workload run
     - 27.47 mW
     - 27.47 mW
     - 44.97 mW
   * - clk_core insertion delay and skew at SS (``make clock-skew``)
     - 305.5 / 375.4 / 447.2 ps, 141.7 ps
     - 304.9 / 374.8 / 446.6 ps, 141.7 ps
     - 270.3 / 314.9 / 368.2 ps, 97.9 ps
   * - clk_core tree buffers and inverters
     - 1,695
     - 1,693
     - 1,545 (base-1)
   * - wire length, cell area
     - 421,448 um, 8,303.3 um2
     - not kept (its sign-off folder was reused)
     - 412,602 um, 8,248.1 um2

``signoff run signoff/slrx.toml --release -j 4 --out build/signoff/slrx_release`` on the same
database, beside the kit-update ECO's post-route passes, gave **SIGNOFF PASS slrx: 30 passed**
(not applicable: frozen, antenna, levels, faults), record 19 of 19 within its bounds. A first
``--release`` run beside the ECO's whole-die route was stopped at its routing check with 5 GB of
memory left.

The own scripts of ``make signoff`` all passed on the final database: ``make check-scan`` 16 of
16 chains (742 or 743 cycles), ``make check-reset-x`` control outputs known after each of the
four resets, ``make check-targets`` SLVT 10.42% and utilization 56.23% at floorplan and 63.37%
final, ``make check-floorplan``, ``make report`` (+19.7 ps at SS, hold +1.5 ps at FF, no
endpoint below zero) and ``make clock-skew`` (gate and macro clock pins at most 40.0 ps at TT).
``make power-table`` gives the same parts as rel11-b (``runs/power.rst``).

Kit-update ECO
==============

``make eco-kit`` then ran the kit update on rel11-c's frozen final database (``build/slrx/eco``),
with the post-route stage of the commits above. Its first pass stopped with GRT-0703 after
``repair_timing`` had removed two buffers, which led to 34b5699 (no pass removes a buffer), and
its third pass first ended at -2.5 ps routed after stopping at +1.4 ps read with unchanged nets
extracted, which led to 412c0ba and a86ed39 (a raised-margin pass repeats its rounds until the setup
slack read that way reaches 10 ps). Each time the stage was run again from its own
input, the earlier stages' outputs being touched, since the edits change no result of theirs.
The ECO's scripts are those of a86ed39; its frozen design is rel11-c's, which a clean
checkout of a86ed39 would not rebuild, because the reworked tree stage is merged there.

.. image:: slrx_rel11c_eco.png

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - start (``eco/kit_start.tcl``)
     - 18,712 banned instances replaced, 1,016 of them re-expressed with two cells, 25,503
       extra sites (371.8 um2); 16,463 instances new, replaced or moved, 31,319 nets to route
       again
   * - first pass (``flow/eco.tcl``, frozen tree kept)
     - start: setup -30.8 ps (TNS -367.5 ps) at SS, hold -0.9 ps at FF, 105 slew and
       capacitance misses (release-1: -78.2 ps, 155 misses); 28 cells added, 18 resized,
       6 swaps in place
   * - whole-die route (``eco/kit_route.sh``)
     - 28,653 nets lose their wires and keep their guides, 60,032 nets routed to 0 markers in
       5,576 s (94.5 min); extracted: setup -45.4 ps (TNS -925.3 ps) at SS, hold +6.8 ps at FF
   * - second pass (``5_post``)
     - 9 misses at the start; three rounds, -0.4 ps read with unchanged nets extracted;
       79 cells added, 28 resized, 30 swaps in place; 226 nets routed, 6 markers after try 1
       (757 s), 0 after try 2 (94 s); extracted: setup -24.5 ps at SS, hold +6.0 ps at FF
   * - third pass (``5_post2``, 25 ps margin)
     - +1.4 ps read with unchanged nets extracted after round 1, +21.9 ps after round 2;
       10 cells added, 17 resized, 25 swaps in place; 76 nets routed, 0 markers (245 s);
       extracted: **setup +12.5 ps at SS, hold +6.0 ps at FF**
   * - check rounds
     - round 1: 819 markers over the die, 4 between a held-pass net and another, 3 of them real
       (2 shorts, 1 corner spacing), 446 nets routed with the neighbours not held, 0 markers
       (304 s), then +11.5 ps at SS and hold +6.0 ps at FF; round 2: 816 markers, 2 between
       such nets, both work-box edge markers, so the stage ended

``make signoff-eco SIGNOFF_FLAGS="--record -j 8"`` (the signoff-eco part of ``make signoff``)
then ran the ECO's sign-off at the raised rules, **SIGNOFF PASS slrx_eco: 29 passed** (not
applicable: antenna, rebuilt, levels, faults, record; frozen keeps pins, pin order, outline and
clock tree), and wrote the ``slrx_eco`` rows of ``runs/signoff.csv``. Setup is +11.5 ps at SS,
hold +6.02 ps at FF and +18.7 ps at SS, the worst register clock-pin slew 36.2 ps at TT and
power 27.88 mW at the workload run (goal at most 34.0 mW, release-1's ECO 45.40 mW), with
425,903 um of wire, 8,695.6 um2 of cells and 64.70% utilization. The own scripts of the same
make run: ``make check-banned`` 0 banned of 58,889 instances, ``make check-changes`` 224 of
57,764 frozen instances changed (0.39%: 107 resized, 117 added, none moved or removed; 18,712
replacements left out), ``make check-scan`` 16 of 16 chains, ``make check-targets`` SLVT 10.45%
and 64.70% final, ``make power-table`` 27.88 mW in all, ``make eco-kit-report`` +11.5 ps at SS
and +6.0 ps at FF with no endpoint below zero, and ``make clock-skew`` at the raised rules
317.1 / 386.7 / 461.0 ps of clk_core insertion delay and 143.9 ps of skew at SS. The make run
ended with exit status 0.

``signoff run signoff/slrx_eco.toml --release -j 6 --out build/signoff/slrx_eco_release`` on the
ECO's final database gave **SIGNOFF PASS slrx_eco: 30 passed** (not applicable: antenna,
rebuilt, levels, faults), record 19 of 19 within its bounds.

``make handoff`` (frozen) and ``make handoff-eco`` each gave ``PASS handoff: 11 views``; their
port figures are in ``doc/integration.rst``.

What is left
============

Hold at FF is +1.48 ps. The first check round routed 414 nets again with their neighbours not
held, and that took 4 ps of hold; no pass repairs after the check rounds.

The clock tree is rel11-b's: 141.7 ps of skew at SS, more insertion delay and more buffers
than release 1.0's, so part 4 of release 1.1 (a tree with lower insertion delay and fewer
buffers) is not met by this run. At 34b5699 no file that the build reads up to detailed
routing had changed since rel11-b's commits, so a clean checkout of 34b5699 should rebuild the
same routed database on this machine; no clean ``make signoff`` of it has been run. The
reworked tree stage merged at 4a13740 (``runs/clock_tree.rst``) changes that from the tree on.
