=============================================
Frozen design rebuilt from a clean checkout
=============================================

Run rebuild-1 is ``make signoff SIGNOFF_FLAGS="--record -j 6"`` on a fresh checkout of commit
64fd38e with an empty build folder, on a new machine (15 cores, 47 GB). Its frozen part ran
unchanged at 8533607, whose only change (``eco/kit_post.tcl``) is in the kit update's stages,
which run after the frozen sign-off. Every stage of the frozen design was rebuilt from the
committed files: synthesis, floorplan, power grid, scan, placement, clock tree, routing at 12
threads, the post-route ECO stage, fill, GDS, then the sign-off and the own scripts. The
frozen part took 2 h 27 min (00:51 to 03:18 UTC); the log is ``make_signoff.log`` beside the
build folder.

The rebuild is not route-6 again: synthesis gives the same 50,397 cells, but the global route
started at -57.1 ps of setup at SS where route-6's started at -70.3 ps, and the detailed router
left 21,944 markers after its first pass where route-6 left 22,896. Route-6 was put together from
stages built in several sessions and commits (``route6.rst``); which stage first differs was not
looked for, since the stages were not kept. Rebuild-1 is now the frozen design.

Stages (``build/slrx/logs``)
============================

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 50,397 cells and 8 macros
   * - placement
     - setup WNS -76.5 ps after global placement, -14.7 ps after detailed placement
   * - clock tree
     - setup +9.6 ps at SS, hold +3.3 ps at FF after its repair; clk_core skew 84.6 ps at SS
       in the stage's own report
   * - global route and repair
     - overflow 0; setup -57.1 ps at SS before repair, +1.7 ps after; hold +15.0 ps at FF
       after the second hold repair; 508 buffers for slew and fanout, 30 for setup, 295
       resized, 1 clone, 221 hold buffers
   * - detailed route, 12 threads
     - 3,850 s, 0 markers (21,944 after the first pass)
   * - post-route ECO stage (``flow/eco.tcl``, ``flow/eco_route.tcl``)
     - start, extracted: setup +3.7 ps at SS, hold +8.5 ps at FF, 4 slew and capacitance
       misses; one round: 32 cells added, 7 resized, 77 nets routed with the rest held, 2
       markers after try 1 (406 s), 0 after try 2 (4 nets released, 80 s); end, extracted:
       setup +25.4 ps at SS, hold +8.3 ps at FF

Sign-off
========

``signoff run signoff/slrx.toml --record -j 6``: **SIGNOFF PASS slrx: 29 passed**; not
applicable: frozen, antenna, levels, faults, record. Figures written to ``signoff.csv``: setup
slack +25.4 ps, hold slack +8.3 ps, 50,664 timed endpoints, cell area 8,248.5 um2, 412,606 um
of wire, 44.97 mW, die 31,175.5 um2. ``signoff/pending`` is empty.

Own scripts of ``make signoff`` on the final database, all passing:

- ``make check-scan``: 16 of 16 chains shift (742 or 743 cycles each); the last flop of each
  chain is on the clock that func.sdc and shift.sdc give its scan output
- ``make check-reset-x``: control outputs known after each reset, held and released
- ``make check-targets``: SLVT 6,085 of 57,536 cells, 10.58% (limit 32%); utilization 56.24% at
  floorplan, 63.19% final with taps
- ``make check-floorplan``: outline, macros, keep-outs, pins, 16 chains holding all 11,881
  scan flops, scan domains, layers
- ``make report`` (OpenRCX in a session of its own): setup +25.4 ps at SS, hold +8.3 ps at FF,
  no endpoint below zero
- ``make clock-skew``, clk_core over 10,432 clock pins (8 macros): insertion delay 270.4 /
  315.0 / 368.1 ps (min / mean / max) and skew 97.8 ps at SS; 76.9 ps at TT, 65.9 ps at FF

``slrx_rebuild1.png`` is the final layout: cells by kind, macros, pins; wires left out.

Release bars
============

``signoff run signoff/slrx.toml --release -j 2`` on rebuild-1's final database, started after
the recorded run, beside the kit-update ECO's stages: **SIGNOFF PASS slrx: 30 passed**; not
applicable: frozen, antenna, levels, faults; record 19 of 19 within its bounds; 4,327 s to the
last check (mutants). A first attempt, started beside the ECO's whole-die routing, was
stopped by a memory guard (under 4 GB free) after 1,790 s and gave no verdict.

Hand-off views
==============

``make handoff`` on rebuild-1's final database (at commit 5be3ab5): GDS, LEF, netlist, SPEF
and Liberty at SS, TT and FF, SDC of both modes; the read-back check passes (``PASS handoff: 11
views``). The views are build results and are not committed; ``ports.txt`` is compared with the
ECO's in ``doc/integration.rst``.
