======================================
Second full pass and sign-off, route-3
======================================

Run route-3 is built like run route-2, at commit bb0787b, with the changes listed at the end
of ``route2.rst``: ``test_mode`` and the scan inputs buffered, lockup latches and chain-end
buffers moved beside their flops after the leaf reorder, the scan inputs' hold repaired, 15 ps
of setup and 10 ps of hold kept in hand at global route, the denser grid above M5, and the
shift constraints for chain ends and for crossings into D pins. The whole sign-off ran as
``make signoff SIGNOFF_FLAGS="-j 12 --record"``, which wrote ``runs/signoff.csv`` and then
ran the project's own checks. The layout is ``slrx_route3.png``.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, TNS (slow)
     - hold (slow / fast)
     - other
   * - detailed placement, ideal clocks
     - -40.3 ps, -40.3 ps (one endpoint, ``cq_key[12]``)
     - not judged
     - ``scan_en`` and ``test_mode`` freed for port buffering and repair
   * - repair after the tree
     - +0.7 ps, 0
     - +17.5 / +0.6 ps
     - 1,033 hold buffers; chains reordered: 11,746 flops moved, 1,975 leaf changes
   * - global route, repaired
     - -29.9 ps, -188.6 ps
     - +16.6 / +10.0 ps
     - overflow 0; M2 38.4%, M3 34.9%, M6 24.4%, M7 3.5%
   * - detailed route (2,859 s at 12 threads)
     -
     -
     - 22,061 markers after the first pass, 2,650 after the second, 0 at the end; 422,182 um
   * - final, OpenRCX extraction (``make report``)
     - -32.1 ps, -263.0 ps (17 endpoints)
     - +18.9 / +1.6 ps
     - 18,589 um2, 63%

Every port register lies within 24.2 ps of its clock's mean arrival in the clock-tree log
(clk_dec 5.2 ps, clk_core 24.2 ps, clk_reg 4.9 ps at the slow corner).

Sign-off
========

The verdict line::

    SIGNOFF FAIL slrx (not signed off): 24 passed; failed: ir; open: slack, clocks, electrical, goals; not applicable: frozen, antenna, levels, faults, record

ir failed only on its pending row: the drop passed, and the row is removed. Read from the
command's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``, the worst drop is 6.2 mV (0.88%)
on VDD and 7.5 mV (1.07%) on VSS at 44.5 mW, against 3.63% and 3.54% in route-2.

.. list-table::
   :header-rows: 1

   * - check
     - route-2
     - route-3
   * - slack, setup func SS
     - -9.4 ps, 2 endpoints
     - -32.1 ps, 17 endpoints
   * - slack, hold func FF
     - -0.2 ps, 1 endpoint
     - passes
   * - slack, hold shift
     - -161 ps, 229 endpoints (SS)
     - -22.5 ps at SS, -8.6 ps at FF, 1 endpoint: ``scan_in[9]`` into
       ``u_egress.queue_entry[0][128]/SI``
   * - slack, output hold shift
     - -37 ps, 2 endpoints
     - passes
   * - electrical
     - 112 pins over the slew limit, 15 ports without a buffer
     - 7 pins over 320 ps at SS, worst 368.5 ps at ``_65721_/B``; every port buffered
   * - clocks
     - 1 clock pin over 60 ps at TT (99.7 ps, a lockup latch)
     - 80 clock pins over 60 ps at TT, worst 140.3 ps at ``u_context.u_reassembly.cq_key[26]/CLK``
   * - ir
     - 3.63% VDD, 3.54% VSS
     - passes, 0.88% VDD, 1.07% VSS
   * - goals
     - keystream 21 cycles against 11
     - unchanged

The remaining checks pass as in route-2, drc among them on the 69 windows that the command
draws; the markers in rules that the command does not judge rose from 38,619 in 18 rules to
77,991 in 19, with the denser grid.

The 80 clock pins over the slew limit hang on eight leaf nets of gated branches, four of
them under one clock gate (``_82899_``, which gates the reassembly's completion-queue
registers); the worst, ``clknet_3_6__leaf__45443_``, drives 9 flops at 140 ps at TT (timed
again in OpenSTA on this run's OpenRCX SPEF). In route-2 one pin was over.

The worst setup path starts at ``u_parser.u_stage.read_index[1]``, the select of the parser
stage's read mux: its buffer tree drives 77, 59, 105 and 95 loads and takes 480 ps, and the
capture clock of ``u_context.u_reassembly.beat_now[95]`` comes 91 ps before the launch clock
(264 against 355 ps)::

    Startpoint: u_parser.u_stage.read_index[1]$_SDFFE_PN0P_ (clk_core)
    Endpoint: u_context.u_reassembly.beat_now[95]$_DFFE_PP_ (clk_core)
     1385.3   data arrival time
     1353.3   data required time (clock 263.8, uncertainty -34.9, setup -38.3)
      -32.1   slack (VIOLATED)

Global-route repair kept no margin here: it ended at -29.9 ps, and extraction took 2 ps
more, where route-2 gained 10 ps.

Own checks on the final database
================================

All ran in the ``make signoff`` call and passed:

* ``make check-scan``: 16 of 16 chains shift a random pattern, 740 or 741 cycles, inverted
  where the count is odd (136 s).
* ``make check-reset-x``: every control output known after each reset alone and all together.
* ``make check-targets``: SLVT 5,935 of 55,611 cells, 10.67% (limit 32%); utilization
  56.09% at floorplan and 62.74% at the end with taps.
* ``make check-floorplan``: outline, macros, keep-outs, pins, chains (16 chains of 740 to 741
  flops holding all 11,849 scan flops) and layers pass on the placed database.

Open after route-3
==================

* Setup at SS: the parser stage's read-index fan-out and the gated branch of the parser stage
  that launches 91 ps late. A duplicated read-index register per consumer is the RTL change
  that this report gives a reason for; a useful-skew buffer on the reassembly leaf is the
  flow's alternative.
* Clock-pin slew on eight gated leaf nets; the tree builder's leaf wires run long there.
* One scan input's hold in shift, 22.5 ps.
* Seven signal pins over the slew limit, up to 48.5 ps.
* A timing ECO after detailed routing. A second trial from a new session on this run's routed
  database (9 cells added, 13 resized, 63 nets to route again) kept the global-route guides
  only on those 63 nets; the detailed router still worked through the whole die and stood at
  693,910 markers at 30% of its first pass, at 20 GB, when it was stopped.
  A third trial ran the ECO inside the routing session, after ``detailed_route``, where the
  router keeps its state. It reproduced route-3's detailed route (0 markers, -32.1 ps and
  +1.6 ps after extraction), but ``global_route -start_incremental`` then stopped with
  EST-0104 (inconsistent parasitics state) once the extracted SPEF had been read, so no repair
  ran and the change is not in the flow. The next trial keeps the repair on global-route
  parasitics in that session, or drops the SPEF before the incremental route.
