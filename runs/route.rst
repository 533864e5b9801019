=====================================
Clock tree and global route, route-1
=====================================

Run route-1 takes the placed database of run place-3 (commit 64bb295, before the scan-end
constraint change of b716bd0, which touches no path inside the block) through
``flow/cts.tcl`` and ``flow/route.tcl`` at 8 threads, in a build folder of its own. Slow
is SS at 0.63 V and 100 C, fast is FF; both corners are loaded and repaired together.

Clock tree
==========

The SRAM clock pins are taken off before the tree is built and hung on the register
tree after it, so the macros are not clocked early. From ``logs/cts.log``::

    clock clk_dec, slow: mean arrival 193.9 ps, skew 36.2 ps; 1371 port registers, farthest 16.3 ps from the mean
    clock clk_core, slow: mean arrival 338.8 ps, skew 110.7 ps; 272 port registers, farthest 24.7 ps from the mean
    clock clk_reg, slow: mean arrival 137.7 ps, skew 7.4 ps; 82 port registers, farthest 5.0 ps from the mean

Every port register lies within 30 ps of its clock's mean arrival, the window of the
clocks check for ASAP7.

.. list-table::
   :header-rows: 1

   * - step
     - slow WNS
     - slow TNS
     - slow hold
     - fast hold
   * - tree built, placement's repair only
     - -135.3 ps
     - -7528.3 ps
     - -268.4 ps
     - -169.4 ps
   * - constraints read again, port budgets from the built tree
     - -52.7 ps
     - -243.5 ps
     - -69.7 ps
     - -70.3 ps
   * - setup repair, then hold repair (4,525 hold buffers)
     - +0.8 ps
     - 0
     - +8.7 ps
     - +2.5 ps

The hold buffers raise the placed area from 17,723 to 18,755 um2 (63% with macros).
Fast-corner setup slack is +369.7 ps.

Global route
============

Signals on M2 to M7, clocks on M4 to M7, a layer adjustment of 0.25. The router needed
four extra iterations and then reported::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              511669        156105           30.51%             0 /  0 /  0
    M3              713023        238921           33.51%             0 /  0 /  0
    M4              552518        110597           20.02%             0 /  0 /  0
    M5              640586         91276           14.25%             0 /  0 /  0
    M6              506972        115664           22.81%             0 /  0 /  0
    M7              513436         12988            2.53%             0 /  0 /  0
    Total          3438204        725551           21.10%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 516707 um

So the fractional-drive cells, which the frozen design keeps for area, route at 56%
starting utilization with no overflow at global route.

.. list-table::
   :header-rows: 1

   * - step
     - slow WNS
     - slow TNS
     - slow hold
     - fast hold
   * - global route, parasitics from the routes
     - -80.6 ps
     - -2279.4 ps
     - -5.2 ps
     - -14.6 ps
   * - repair on the global-route parasitics
     - -48.5 ps
     - -610.6 ps
     - -1.5 ps
     - -4.4 ps
   * - hold repaired again after legalization
     - -48.5 ps
     - -610.6 ps
     - +12.1 ps
     - +5.0 ps

The worst endpoints are the completion-queue entry registers of reassembly::

    u_context.u_reassembly.cq_key[8]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1435.96 1484.41  -48.46 (VIOLATED)
    u_context.u_reassembly.cq_count[10]$_SDFFE_PP0P_/D (SDFHx2_ASAP7_75t_R) 1431.22 1478.89  -47.68 (VIOLATED)

They are fed by the record's key and the victim's old key, and by the COUNT rule, in the
cycle that loads the completion-queue register; a register stage there is the RTL fix if
extraction does not recover the margin. The miss of -48.5 ps is within the -60 ps that
the flow allows before detailed routing.

Detailed route
==============

Detailed routing started on the repaired global route. Its first pass ended after 38
minutes with 26,400 violations, most of them on M2 (``logs/route.log``)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0   1179      0    216      0    118      0      7      0      4      0      0
    Metal Spacing      269    485      0   1212      0    384      0    114      0     26      0      7
    Recheck             24   5691      0   3825      0    924      0    137      0     29      0      2
    Short                0   1968     86    663     20    408     27    129     13    103      2      0
    eolKeepOut           0   6441      0    787      0    575      0     39      0     12      0      0
    Total wire length = 428326 um.

The first repair pass stood at 60% with 13,715 markers after 24 minutes when the run was
stopped to leave the machine to the continuous-integration trial, so the run reached no
routed database, and no DRC count, extraction or sign-off of a routed design exists yet.
M2 carries 30.5% of its resource at global route, the highest of any layer, and the
eolKeepOut and short markers there point at pin access among the densely packed
fractional-drive cells rather than at overall demand. The next run raises the global
router's adjustment on M2 and M3 so that it spreads the lower wires before the detailed
router sees them, and judges the change at global route and on the first detailed pass.
