=====================================
Clock tree trials on base-1's placement
=====================================

Run base-1 rebuilt release 1.0 (f6fb41c) from a clean clone. Its tree stage gave the same
clk_core figures as release-1's (84.6 ps of skew at SS in the stage's own estimate). Its
placed database was then taken through the tree stage again with other settings
(``make cts-trial``, ``scripts/cts_trial.sh``, 4 threads each), and each result was measured
with ``make clock-skew`` on the placement estimate. All figures are at SS unless noted.

Where the latency comes from
============================

The tree builder puts the 157 clock gates on a tree of their own and builds a separate tree for
each gated net, and it then pads the free registers' tree to match. In base-1 the free
registers' tree starts with four delay buffers (about 93 ps), and a typical gated branch runs
root, three tree buffers, two delay buffers, a leaf buffer, the ICGx1 (62 ps, with 95 ps of
output slew into the branch's first buffer) and then two or three more buffers to the flops,
which arrive at 470 ps early (SS, hold analysis). The gates' own stage is the slowest in the
path, so it sets how much delay the rest of the tree must carry. The leaf clusters of each
gated net stop at about nine registers, so 1,257 of the 1,545 buffers are leaf drivers.

Trials
======

.. list-table::
   :header-rows: 1

   * - trial
     - tree buffers and inverters (clk_core)
     - insertion delay min / mean / max (ps)
     - skew (ps)
     - setup WNS, hold at SS / FF after the stage's repair (ps)
   * - a, as release 1.0
     - 1,545
     - 285.1 / 327.8 / 369.6
     - 84.6
     - +9.6, +12.9 / +3.3
   * - b, leaf clusters of up to 30 within 50 um on every net
     - 1,441
     - 287.4 / 328.3 / 369.7
     - 82.3
     - +4.6, +11.9 / -0.9
   * - c, the gates' tree in clusters of 10 within 50 um
     - 1,558
     - 282.0 / 326.5 / 399.4
     - 117.4
     - +8.3, +6.9 / +1.7
   * - d, b with the register gates as ICGx2
     - 1,503
     - 301.4 / 329.0 / 361.6
     - 60.2
     - +3.3, +9.3 / +2.0
   * - e, the register gates as ICGx2 alone
     - 1,570
     - 284.1 / 324.9 / 356.4
     - 72.3
     - +6.1, +9.6 / -3.7

Larger leaf clusters (b) take out about a hundred leaf buffers and leave the latency as it
was. A stronger gate (e) shortens every gated branch, which cuts the skew by 12 ps, but the
balance stage then puts 71 buffers ahead of early gates instead of 34. Together (d) they give
the lowest skew and the lowest maximum latency, with 42 fewer buffers than a. Trial c spreads
the gates' tree and is worse on every count.

The mean latency stays at about 328 ps in every trial, because the delay buffers at the root of
the free registers' tree are sized to the slowest gated branch, which none of these settings
shortens by more than about 10 ps.

Trial d on release 1.1's netlist
=================================

Run rel11-b (SRAM and register clock gates, commit 598e587) took trial d's settings into its
tree stage. There they did not carry over. The free registers' tree came out with only two
H-tree levels, because 30-register clusters leave few sinks for it, so the parent of a
register leaf, where each SRAM's gate is hung, was a level-1 trunk. The gates' clock pins then
sat at the far end of that trunk, and u_link's reached 228.4 ps of slew at TT. With the new
register gates and the faster ICGx2, the gated branches came out early, and the balance stage
put 270 buffers ahead of them.

.. list-table::
   :header-rows: 1

   * - tree stage, clk_core, SS
     - base-1 (1.0 settings)
     - rel11-b with trial d
   * - tree buffers and inverters
     - 1,545
     - 1,827 (270 of them balance buffers)
   * - insertion delay min / mean / max (ps)
     - 285.1 / 327.8 / 369.6
     - 346.5 / 396.1 / 436.3
   * - skew (ps)
     - 84.6
     - 89.8
   * - worst gate or macro clock pin at TT (ps)
     - 48.3
     - 228.4 (u_link's SRAM gate)

Choice
======

Release 1.1 keeps 1.0's tree settings. Trial d's gains on 1.0's placement did not survive the
new netlist, and its shallow register tree breaks the way the SRAM gates are hung. The tree
stage of run rel11-b hung an SRAM gate on the leaf's parent only where that net's driver was
within 40 um of the gate, and on the leaf itself otherwise.

Rework on rel11-b's placement
=============================

The tree stage was reworked on run rel11-b's placed database, which was read and never
written. Each trial ran ``make cts-trial`` at 4 threads from a copy of the flow files as they
stood for that trial, in a folder of its own under ``/var/cache/slrx-build/tree/``, and was
measured with ``scripts/clock_skew.tcl`` on the placement estimate. Trial t0 is the tree stage
as rel11-b ran it and repeats rel11-b's figures exactly. Figures are for clk_core at SS unless
noted. No trial was routed, and no sign-off was run.

Where the latency came from
---------------------------

The tree builder takes the clock gates for macros and gives them a tree of their own, in
clusters of 4 gates within 172 um by its own choice. Leaf nets of that tree ran over 136 um and
gave 115 to 123 ps of slew at SS and 67 ps of delay in one stage, so the earliest gate's clock
pin was at 260 ps. The builder then pads the shallower gated branches with delay buffers ahead of
their gates and the free registers' tree with five delay buffers at its root (175 ps to its top
buffer), up to the slowest gated branch. That padding sets the mean.

The late end had three causes. The long-leaf step put 99 buffers below 35 long leaves, so their
registers came about 30 ps after the rest of their branch (``u_egress.data_entry`` at
473.6 ps, late arrival). Three SRAM gates (u_bank1, u_link, u_tag) found no leaf parent whose
driver was within 40 um and hung on a leaf, so their macro clock pins came a gate delay late (448
to 455 ps). The legalizer put the first buffer of the four ``u_egress.data_entry`` gate clones
19 um from its ICGx1, which drove that wire with 57 ps of slew at SS.

Changes
-------

The stage of commit 764dc2e differs from rel11-b's in these steps.

- The gates' tree is built in clusters of 10 gates within 50 um
  (``-macro_clustering_size 10 -macro_clustering_max_diameter 50``).
- A leaf over 40 um keeps its depth. Its extra groups of registers get buffers beside the leaf's
  driver, off the driver's input, and a leaf driver more than 10 um from its registers' centre
  is moved there (``flow/clock_leaves.tcl``).
- A late gated branch has its gate moved one level up, past the buffer that drives it, where the
  new net spans at most 40 um and the gate's clock pin stays at or below 40 ps at SS. Up to three
  early gates on one net within 10 um share each balance BUFx2 (``flow/clock_balance.tcl``).
- An SRAM gate goes on the nearest leaf parent whose driver is within 60 um and whose slew at the
  gate's clock pin stays at or below 50 ps at SS, and on the nearest leaf otherwise.
- The tree is legalized before the leaves and the balance, and an ICGx1 whose first buffer is
  then more than 5 um away becomes an ICGx2.

Trials
------

Register pins are the worst register clock-pin slew at TT. Figures marked with an asterisk fail
the 55 ps bar of ``scripts/clock_skew.tcl``.

.. list-table::
   :header-rows: 1

   * - trial (folder)
     - change
     - tree buffers
     - insertion min / mean / max (ps)
     - skew (ps)
     - gate and macro pins, register pins, TT (ps)
     - WNS, hold SS / FF after repair (ps)
   * - t0 (``t0_base``)
     - rel11-b's tree stage
     - 1,693
     - 318.8 / 382.6 / 444.5
     - 125.7
     - 40.0, 30.1
     - +3.3, +9.1 / -2.0
   * - t1a (``t1a_macro10_50``)
     - t0, gates' tree 10 within 50 um
     - 1,671
     - 301.7 / 354.7 / 445.7
     - 144.0
     - 43.9, 30.1
     - +7.4, +12.2 / +2.3
   * - t2 (``t2_leaves_advance``)
     - t0, leaves split beside their driver (30 um), late gates moved where the new driver is
       within 40 um
     - 1,709
     - 325.4 / 378.2 / 449.6
     - 124.2
     - 129.5*, 19.0
     - +6.9, +9.0 / +2.9
   * - t3a (``t3a_all_macro10_50``)
     - t2, moves only onto nets within 40 um, SRAM gate on the nearest parent within 40 um,
       gates' tree 10 within 50 um
     - 1,681
     - 308.3 / 351.8 / 423.0
     - 114.7
     - 69.6*, 18.9
     - +4.3, +12.2 / +2.2
   * - t3b (``t3b_all_macro8_40``)
     - t3a, gates' tree 8 within 40 um
     - 1,681
     - 310.9 / 353.4 / 425.9
     - 115.0
     - 64.1*, 19.0
     - +1.2, +8.5 / +3.2
   * - t4a (``t4a_all2_macro10_50``)
     - t3a, moves taken back over 40 ps, SRAM parents within 60 um and 50 ps, each gate's first
       buffer moved next to it
     - 1,694
     - 328.4 / 354.8 / 422.2
     - 93.8
     - 44.4, 18.9
     - +11.4, +8.7 / +1.2
   * - t4b (``t4b_all2_noargs``)
     - t4a, the builder's own gate clusters
     - 1,701
     - 353.9 / 383.2 / 432.5
     - 78.7
     - 44.4, 18.9
     - +11.4, +9.1 / +2.6
   * - t5a (``t5a_shared_macro10_50``)
     - t4a, early gates of a net within 20 um share a BUFx2, leaves split over 40 um
     - 1,604
     - 331.0 / 356.5 / 422.2
     - 91.2
     - 82.3*, 21.2
     - +11.4, +8.7 / +2.3
   * - t5b (``t5b_shared_macro10_50_sink30_50``)
     - t5a, leaf clusters of 30 within 50 um on every net
     - 1,604
     - 300.9 / 375.6 / 451.8
     - 150.9
     - 106.8*, 48.2
     - +7.3, +9.3 / +1.8
   * - t6a (``t6a_final_macro10_50``)
     - t5a, at most 3 gates within 10 um per BUFx2, no first-buffer move, ICGx2 after the
       balance, BUFx12 at the clock ports
     - 1,622
     - 301.8 / 351.1 / 408.9
     - 107.1
     - 44.4, 21.2
     - +9.6, +11.7 / +2.9
   * - t6b (``t6b_noport``)
     - t6a without the port buffers
     - 1,622
     - 302.4 / 351.6 / 409.5
     - 107.1
     - 44.4, 21.2
     - +4.3, +11.7 / +3.2
   * - t7a (``t7a_final_macro10_50``)
     - t6b, ICGx2 before the leaves and the balance
     - 1,631
     - 329.0 / 353.7 / 420.9
     - 91.9
     - 44.4, 21.2
     - +5.7, +9.5 / -1.5
   * - t7b (``t7b_final_noargs``)
     - t7a, the builder's own gate clusters
     - 1,662
     - 353.5 / 381.4 / 431.1
     - 77.6
     - 44.4, 21.2
     - +5.8, +9.9 / +2.8
   * - t8 (``t8_head``)
     - the committed stage, 764dc2e, as t7a
     - 1,631
     - 329.0 / 353.7 / 420.9
     - 91.9
     - 44.4, 21.2
     - +5.7, +9.5 / -1.5

Result
------

Trial t8 ran the stage of commit 764dc2e and repeated t7a's figures exactly. Against
rel11-b's stage, the mean insertion delay fell by 29 ps, the maximum by 24 ps and the skew by
34 ps, with 62 fewer tree buffers. The free registers' late arrivals now span 351.6 to 377.9 ps
against 372.7 to 433.2 ps, and the hold repair that follows the tree added 648 buffers instead of
2,445.

.. list-table::
   :header-rows: 1

   * - clk_core, tree stage on rel11-b's placement
     - t0 (rel11-b's stage)
     - t8 (764dc2e)
   * - tree buffers and inverters
     - 1,693 (99 leaf, 71 balance)
     - 1,631 (93 leaf, 75 balance)
   * - insertion delay min / mean / max at SS (ps)
     - 318.8 / 382.6 / 444.5
     - 329.0 / 353.7 / 420.9
   * - skew at SS / TT / FF (ps)
     - 125.7 / 84.2 / 61.6
     - 91.9 / 64.4 / 50.2
   * - worst gate or macro clock pin at TT (ps)
     - 40.0 (u_bank0's gate)
     - 44.4 (u_bank0's gate)
   * - worst register clock pin at TT (ps)
     - 30.1
     - 21.2
   * - setup WNS at SS, hold at SS / FF after the stage's repair (ps)
     - +3.3, +9.1 / -2.0
     - +5.7, +9.5 / -1.5
   * - clk_dec skew at SS, worst gate pin at TT (ps)
     - 18.5, 13.9
     - 28.6, 31.7

What failed and what is left
----------------------------

Gate moves checked only by the distance to the new driver put gates on trunks (129.5 ps at a
gate's clock pin in t2, 69.6 ps in t3a), so a move is now taken back on its slew. Moving each
gate's first buffer next to it (t4a) made matters worse, because the legalizer then pushed seven
of those buffers 19 to 38 um away, and it was dropped for the ICGx2. One BUFx2 shared by seven
gates over 26 um gave 82.3 ps (t5a). Leaf clusters of 30 within 50 um (t5b) failed as on 1.1's
netlist before, with every SRAM gate on a leaf and 150.9 ps of skew. A BUFx12 beside each clock
port (t6a) gained 0.5 ps at SS and lost 4 ps at TT, and it was dropped.

The mean is still the builder's. It pads the free registers to its slowest gated branch, and the
late-gate move reaches only the buffer next to a gate, so all of the 29 ps came from the gates'
clusters (t7b against t7a). Those clusters cost skew as well, 14 ps on clk_core and 10 ps on
clk_dec, whose gate pins rose to 31.7 ps at TT, because the builder option applies to every
clock. The minimum insertion delay rose by 10 ps. The SRAM gates of u_link and u_tag still find
no parent and hang on a leaf, and their macro pins (428.8 and 433.7 ps, late arrival) are among
the latest. Two pins sit close to the 45 ps aim at TT, u_bank0's gate at 44.4 ps and the
data_entry gate clones at 43.9 ps. The placement estimate gave rel11-b's tree at most 30.1 ps
on any register pin where routing gave 64.7 ps, so it says little about the routed slew. No
trial was routed, so the routed insertion delay, skew and slews of the new stage are unknown.

Routed in run rel11-d
=====================

Run rel11-d (``runs/rel11d.rst``) routed the reworked stage on the same placement. Its tree stage
gave t8's figures. After routing and extraction, ``make clock-skew`` on the final database gave:

.. list-table::
   :header-rows: 1

   * - clk_core at SS
     - rel11-c (tree of 0166353)
     - rel11-d, first sign-off
     - rel11-d
     - release-1
   * - insertion delay min / mean / max
     - 305.5 / 375.4 / 447.2 ps
     - 313.1 / 342.2 / 407.7 ps
     - 314.1 / 344.3 / 420.1 ps
     - 270.3 / 314.9 / 368.2 ps
   * - skew
     - 141.7 ps
     - 94.6 ps
     - 106.0 ps
     - 97.9 ps
   * - tree buffers and inverters
     - 1,695
     - 1,631
     - 1,641
     - 1,545 (base-1)
   * - worst gate or macro clock pin at TT
     - 40.0 ps
     - 72.3 ps (u_bank1's gate)
     - 36.8 ps
     -

The routed skew of the first sign-off's database (94.6 ps) is close to the stage's estimate
(91.9 ps), but u_bank1's SRAM gate, hung at the far end of a 60 um leaf-parent net, read 72.3 ps at
TT against 44.4 ps for the worst gate on the estimate. The post-route stage of 731c1b4 puts every
gate pin over 50 ps at SS behind a BUFx12 of its own group; 18 gates took one, and the
delay that this adds in front of them raised the skew to 106.0 ps. clk_dec has 27.5 ps of skew at
SS, with its gate pins at 31.6 ps at TT.

The late tail of rel11-d's tree
-------------------------------

``scripts/clock_branches.tcl`` (``make clock-branches``) was run on rel11-d's final database
with its SPEF, and on its routed database before the post-route stage (``5_route.odb`` with the
SPEF that the stage reads). It groups every clk_core pin by the last clock gate ahead of it,
lists the tree cells ahead of the latest pins and the gate clock pins over 45 ps at SS. Its
arrivals, midway between early and late as ``make clock-skew`` takes them, give the same
314.1 to 420.1 ps and 106.0 ps of skew at SS on the final database.

- The late end is a few gated branches. 211 of the 10,432 pins lie within 20 ps of the latest.
  They are the four ``u_egress.data_entry`` gate clones (``_84300__clone2`` to
  ``_84303__clone2``, 72 registers, 412.3 to 420.1 ps), ``_84341_`` (34 registers, up to
  412.7 ps), ``_84334_`` (16, up to 409.5 ps), ``u_control.u_register_gate.u_icg_clone3``
  (72, up to 406.7 ps) and ``_84298__clone1`` (17, up to 403.9 ps). Every other branch ends by
  395.1 ps, the SRAM gate of ``u_tag``.
- The two latest groups hang on ``delaynet_4_clk_core``, the output of a delay buffer that the
  tree builder put ahead of early gates; that net spans about 50 um. The post-route split
  (``flow/eco.tcl``) put three BUFx12s behind the delay buffer (``eco_clock_4`` to
  ``eco_clock_6`` in the stage's log; the database names carry a counter, such as
  ``eco_clock_616937``), each of which adds about 35 to 40 ps to its branch: the split buffer's input is at 292.0 ps
  and the data_entry clones' clock pins at 327.2 ps.
- On the routed database the split took 18 gate pins over its 50 ps trigger at SS, behind 10
  BUFx12s: four on the nets of three balance buffers, three on ``delaynet_4_clk_core`` and
  three on register-tree leaves, where the SRAM gates hang. Only u_bank1's SRAM gate was over the 55 ps
  bar at TT (79.8 ps at SS, 72.5 ps at TT). The next were ``_84334_`` at 58.6 and 49.6 ps and
  u_bank0's SRAM gate at 55.5 and 44.6 ps; the other 15 were at 37.4 to 42.6 ps at TT. Before
  the split the routed tree had 93.8 ps of skew (313.7 to 407.5 ps), and the first sign-off's
  database, which had no gate split, 94.6 ps.

What this points to: the split's trigger (50 ps at SS) is stricter than the bar that it serves
(55 ps at TT, with about 4 ps more to allow for the kit update, R24), and wire-dominated nets
such as the SRAM gates' read almost the same at both corners. A trigger on the TT slew at 45 ps
would have split two of the 18 pins. A split on a delay or balance buffer's net could also take
its input from the delay buffer's input and keep the branch's depth. The trial below tries
both. Each changes the frozen design from the first post-route pass on, and so needs a new
frozen build and kit-update ECO.

Trial: a gate trigger of 52 ps and splits that keep the branch's depth
----------------------------------------------------------------------

The post-route split in ``flow/eco.tcl`` was then changed in two ways (commits 5b94e99, ef9f685
and ccbe7ce, after release 1.1):

- Clock gate pins split over 52 ps at SS instead of 50 ps; register pins stay at 50 ps.
- A split on the net of one of the tree stage's delay or balance buffers (a BUF master) gets its
  BUFx12 midway between that buffer and the pins, and the BUFx12's input is then moved to the
  buffer's input net, so that the new buffer stands in the bypassed buffer's place in the branch.
  The bypassed buffer must keep at least one other load.

The frozen flow's first post-route pass of ccbe7ce (``flow/eco.tcl`` and ``flow/eco_route.tcl``
at 8 threads, then ``flow/report.tcl``) was run on a link to rel11-d's ``5_route.odb`` and its
SPEF in a folder of its own (``/var/cache/slrx-build/split``), and measured with ``make
clock-branches`` on its routed and extracted database, beside rel11-d's own first pass
(``5_eco.odb``, release 1.1's stage). No later pass, sign-off or ECO was run on it.

.. list-table::
   :header-rows: 1

   * - first post-route pass on rel11-d's routed database
     - release 1.1's stage (rel11-d)
     - trial of ccbe7ce
   * - gate pin splits
     - 10 buffers for 18 pins
     - 9 buffers for 17 pins, 4 of them ahead of the bypassed buffer (``delaybuf_4_clk_core``
       three times, ``clock_balance_13`` once)
   * - clk_core arrival at SS, skew
     - 314.3 to 418.2 ps, 104.0 ps
     - 313.2 to 395.4 ps, 82.2 ps
   * - pins within 20 ps of the latest
     - 211
     - 743
   * - worst gate clock pin, SS / TT
     - 49.5 / 34.3 ps
     - 49.5 / 34.3 ps
   * - setup at SS, hold at FF after the pass's route, extracted
     - +8.8 ps, +1.5 ps
     - +8.9 ps, +4.6 ps

The four ``u_egress.data_entry`` gate clones arrive at 379.5 to 385.2 ps instead of 415.7 to
418.2 ps. ``u_control.u_register_gate``'s clone 3 and ``_84298__clone1``, which hang behind
``delaybuf_4`` and ``delaybuf_3``, came 10 to 13 ps earlier, since ``delaybuf_4`` now drives
fewer loads. The latest pin is now u_tag's SRAM gate (395.4 ps). No gate or register clock pin
is left over its trigger after the pass. Two balance buffers that drive only split gates
(``clock_balance_16``, ``clock_balance_21``) still get a BUFx12 behind them.

A first trial (5b94e99: a 55 ps gate trigger, the buffer at the pins' centre and the pins moved
before ``insert_buffer``) gave 94.8 ps. Its buffer's long branch on ``clknet_leaf_16_clk_core``
made the two branches behind ``delaybuf_4`` 3 ps later, and the review found its trigger too
loose for the kit update (R40, R41). A second, of ef9f685, stopped at its first move of two pins
with EST-0104 (R44).

Release 1.1's final database had 106.0 ps after its later passes. The trial's later passes, the
sign-off and the ECO with the raised rules have not run, so the change has not been through a
full build.
