==========
Kit update
==========

The late kit update changes the ASAP7 views that ``slrx`` is built on in two ways. Wire
capacitance per unit length rises by 12% on M1 to M4 and by 8% on M5 to M7, in the flow's
layer RC and in the extraction rules, with resistance unchanged. Every one-third-drive cell
(``*xp33*``) in R, L and SL and every SLVT scan flop (``SDF*_ASAP7_75t_SL``) is banned. The
update is absorbed into the signed-off frozen database by an ECO, and the outline, pins, macros
and power grid stay as frozen. Apart from the replaced banned instances, under 10% of the
instances may change master or location.

Applying the update
===================

``make kit-update`` writes the patched views under ``build/slrx/kit_update/`` from the
installed kit (``scripts/kit_update.py``): ``setRC.tcl``, ``rcx_patterns.rules`` and the
banned list. ``eco/kit.mk`` names them ``KIT_LAYER_RC``, ``KIT_RCX_RULES`` and
``KIT_DONT_USE``. Every own stage, ``make report`` and the hand-off views take the layer RC,
the extraction rules and the don't-use list from the make variables ``LAYER_RC``,
``RCX_RULES`` and ``DONT_USE``, which default to the installed kit, so the ECO stages run with
the patched files by setting them. ``make kit-rc-check`` extracts one database with both rule
files and shows the rise per layer (1.1200 on M2 to M4, 1.081 on M5 to M7 in run kit-1).

Banned instances
================

The frozen design keeps the one-third drives, since the die is priced by area, and holds no
SLVT scan flop, which the flow's don't-use list already bars. ``scripts/count_banned.tcl``
counts them in a netlist (``make check-banned`` on the ECO's final netlist; the same script on
release-1's frozen final netlist for the frozen design); ``runs/kit_margin.rst`` has the count by
function for route-3.

.. list-table::
   :header-rows: 1

   * - kind
     - before the update (release-1's frozen final netlist)
     - after the ECO (release-1's ECO netlist)
   * - one-third drives, RVT
     - 17,118
     - 0
   * - one-third drives, LVT
     - 232
     - 0
   * - one-third drives, SLVT
     - 1,585
     - 0
   * - SLVT scan flops
     - 0
     - 0
   * - all banned, of the instances in the netlist
     - 18,935 of 57,535
     - 0 of 58,647

Twelve functions take the next drive of the same function. The other eighteen (A2O1A1I,
AOI32, AOI33, AOI222, AOI311, AOI321, AOI331, AOI332, AOI333, their OAI twins, OAI222 and
OAI322) have no other drive and are re-expressed with two allowed cells: 981 instances in
release-1's frozen database, as in rebuild-1's. ``eco/replace_banned.tcl`` makes both kinds of replacement, and the ECO's
sign-off proves the result against the frozen synthesized netlist by equivalence. In release-1
(and kit-6) the replacements needed 25,097 more sites (365.9 um2).

The ECO
=======

``make signoff-eco`` (``eco/eco.mk``) runs on a copy of the frozen final database, in
``build/slrx/eco/``, every stage with the patched layer RC, extraction rules and don't-use
list:

1. ``eco/kit_start.tcl``: fill removed, every banned instance replaced, the replacements
   legalized with every other cell locked, the frozen SPEF read again at the raised rules.
2. The post-route ECO stage's repair (``flow/eco.tcl``) on estimates for the changed nets.
3. ``eco/kit_route.sh``: every signal net loses its wires and keeps its guides, and the whole
   die is routed from the guides at the frozen routing's 12 threads. Routes that kept the
   unchanged nets' wires stopped on DRT-1231 in trials kit-1 to kit-4.
4. Two more post-route passes (``eco/kit_post.tcl``: ``flow/eco.tcl`` with no buffer removal,
   since a removal's route merge stopped trial kit-5 with GRT-0703; the second aims 25 ps
   above the first's gap between estimate and extraction), each routing its changed nets with
   every other net held (``eco/kit_post_route.sh``, which releases the nets around a marker
   that outlasts the held route's tries, ``eco/kit_release.tcl``).
5. A fix stage (``eco/kit_fix_route.sh``): the router's own rule check over the die with every
   net ordinary (``eco/kit_check.tcl``) names the markers between a net of the held-net passes
   and another net, which the held-net route did not see against held wiring; both nets are
   routed again with the nets around the marker not held, for up to two rounds.
6. Fill, final database, DEF, netlist, picture and GDS by the frozen flow's own final stage.

Timing before and after
=======================

Functional mode unless named. "Before" is release-1's frozen design on the installed kit, from
its whole sign-off (``runs/release1.rst``, ``signoff run signoff/slrx.toml --record -j 8`` in
``make signoff`` at 1291b53); "update applied, no repair" is the same database with the
replacements in and the raised rules, at the start of release-1's first ECO repair (the stage's
own OpenRCX timing); "after" is release-1's ECO final database: its sign-off at the raised
extraction rules (``signoff run signoff/slrx_eco.toml --record -j 8`` in the same make run,
SIGNOFF PASS; slack 42 of 42, electrical 13 of 13, clocks 22 of 22), and ``make eco-kit-report``
for the SS hold figure. Kit-6 and kit-7 on rebuild-1's database gave -78.0 ps at the start and
+6.35 ps of setup after the ECO (``runs/eco.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - before the update (release-1, frozen)
     - update applied, no repair (release-1, ECO start)
     - after the ECO (release-1, ECO)
   * - setup WNS / TNS at SS
     - +25.2 / 0 ps
     - -78.2 / -995.0 ps
     - +12.0 ps / 0 (sign-off worst over the corners)
   * - hold WNS at SS / FF
     - +29.4 / +8.3 ps
     - +30.3 / +6.9 ps
     - +25.5 / +5.7 ps (sign-off worst: +5.68 ps at FF)
   * - shift-mode hold, SS / TT / FF
     - +24.4 / +19.1 / +8.3 ps
     - not timed
     - +25.5 / +18.3 / +5.7 ps (sign-off slack)
   * - signal slew and capacitance misses
     - none
     - 155 pins or nets at SS or FF
     - none (sign-off electrical)
   * - clock-pin slew at TT (limit 60 ps)
     - met (42.3 ps)
     - not timed
     - met (50.4 ps, sign-off clocks); the tree was left as frozen
   * - changed instances against the frozen database, replacements left out
     -
     -
     - 0.42% (239 of 57,543: 108 resized, 131 added), limit under 10%; macros and special wiring as frozen

The margin study on route-3 (run kit-1, ``runs/kit_margin.rst``) gives the cost by kind: the
capacitance raise alone costs 55.6 ps of setup at SS and shows no hold miss; the replacements'
input capacitance and their speed at FF add the rest, which is why both the study and the ECO
swap them in before timing.

Runs
====

Trials kit-1 to kit-5 (``runs/eco.rst``, ``runs/kit_margin.rst``) ran on route-3's and
route-6's databases; kit-5 routed the ECO but stopped in its repair after routing with GRT-0703.
Trial kit-6 ran on rebuild-1's final database, started by ``make signoff`` from a clean checkout
at 8533607, with the stages of 5be3ab5 after its second post-route pass: 18,935 banned instances
replaced, a whole-die route from the guides to 0 markers, three post-route passes, and a fix
stage for the 4 shorts that the first ECO sign-off's LVS found, from a hand list. Its second ECO
sign-off gave SIGNOFF FAIL on routing alone: 3 end-of-line keep-out markers on M2 between a net
and a held clock net, which the held-net route had not seen. Trial kit-7 kept kit-6's databases
up to the third pass and ran the fix stage by check rounds (2bc563c): the check found the 4 shorts
and the 3 end-of-line markers that the two sign-offs had found, and after two rounds the ECO's
sign-off gives **SIGNOFF PASS slrx_eco: 29 passed** (255f397), among them frozen (pins, pin
order, outline, clock tree), equiv against the frozen synthesized netlist, routing, lvs, drc,
slack, electrical and clocks.
Trial kit-8 repeated the whole ECO by one make command from rebuild-1's final database at 2bc563c,
and its final DEF and netlist were byte-identical to kit-7's (``runs/eco.rst``).

Release 1.0 (run release-1, ``runs/release1.rst``) rebuilt the frozen design and the ECO from a
clean checkout of 1291b53 in one ``make signoff``: the ECO's sign-off gives **SIGNOFF PASS
slrx_eco: 29 passed** at the raised rules, every own script of the ECO passes, and ``signoff run
signoff/slrx_eco.toml --release`` on the same database gives **SIGNOFF PASS slrx_eco: 30 passed**. Its fix stage
kept one corner-spacing marker of the router's own check after two rounds, which the sign-off's
routing check does not report (README, open items).

Release 1.1
===========

Run rel11-d (``runs/rel11d.rst``) applied the update to release 1.1's frozen design (SRAM and
register clock gates, reworked clock tree, 27.11 mW). It replaced 18,714 banned instances and
started from -49.7 ps of setup at SS with 99 slew and capacitance misses, against release-1's
-78.2 ps and 155; why the start is nearer closure than release 1.0's was not analysed. The first
pass does not remove buffers (GRT-0703 stopped it once, in run rel11-c), and the third pass
repeats its rounds until the setup slack with unchanged nets extracted reaches 10 ps. Run
rel11-c had applied the same stages to rel11-c's frozen design (-30.8 ps at the start, +11.5 ps
signed off, 27.88 mW; ``runs/rel11c.rst``). Timing and power figures here are estimates on the
SRAMs' typical view (``tt_1.0_25.0``), which every corner uses with a 10% derate.

.. list-table::
   :header-rows: 1

   * - figure
     - before the update (rel11-d, frozen)
     - update applied, no repair (rel11-d, ECO start)
     - after the ECO (rel11-d, ECO)
   * - setup WNS / TNS at SS
     - +26.2 / 0 ps
     - -49.7 / -378.1 ps
     - +8.9 ps / 0 (sign-off worst over the corners)
   * - hold WNS at SS / FF
     - +19.4 / +3.1 ps
     - +12.4 / -4.2 ps
     - +24.3 / +5.5 ps (sign-off worst: +5.46 ps at FF)
   * - signal slew and capacitance misses
     - none
     - 99 pins or nets at SS or FF
     - none (sign-off electrical)
   * - clock-pin slew at TT
     - 21.6 ps on registers, 36.8 ps on gates (limit 55 ps)
     - not timed
     - 24.2 ps on registers (limit 60 ps), 39.2 ps on gates; the tree was left as frozen
   * - power at the workload run (goal at most 34.0 mW), estimate
     - 27.11 mW
     -
     - 27.52 mW
   * - changed instances against the frozen database, replacements left out
     -
     -
     - 0.38% (220 of 57,527: 101 resized, 119 added), limit under 10%; macros and special wiring as frozen

The ECO's sign-off at the raised rules (``make signoff-eco SIGNOFF_FLAGS="--record -j 8"``, part
of ``make signoff``) gives **SIGNOFF PASS slrx_eco: 29 passed**, and ``make check-banned`` finds
0 banned of 58,654 instances.

Release 1.2
===========

Run rel12-b (``runs/rel12.rst``) applied the update to release 1.2's frozen design (the reset
and reassembly mends, scan inputs of chains 0 and 1 on ``clk_dec``, and the post-route clock
split that keeps the branch's depth). It replaced 18,986 banned instances (17,325 RVT, 181 LVT,
1,480 SLVT), 1,048 of them re-expressed with two cells (26,108 extra sites, 380.7 um2), and
started from -54.9 ps of setup at SS with 109 slew and capacitance misses. The stages are those
of release 1.1: the first pass reached +5.3 ps on estimates, the whole-die route ended at
-37.7 ps extracted, the second pass at +2.0 ps and the third at +15.4 ps; the fix stage's check
found 10 real markers after the third pass, routed them again, and found none in its second
round. Timing and power figures here are estimates on the SRAMs' typical view.

.. list-table::
   :header-rows: 1

   * - figure
     - before the update (rel12-b, frozen)
     - update applied, no repair (rel12-b, ECO start)
     - after the ECO (rel12-b, ECO)
   * - setup WNS / TNS at SS
     - +22.0 / 0 ps
     - -54.9 / -804.4 ps
     - +15.4 ps / 0 (sign-off worst over the corners)
   * - hold WNS at SS / FF
     - +24.7 / +3.25 ps
     - +23.6 / +1.4 ps
     - +21.4 / +6.65 ps (sign-off)
   * - signal slew and capacitance misses
     - none
     - 109 pins or nets at SS or FF
     - none (sign-off electrical)
   * - clock-pin slew at TT
     - 23.9 ps on registers, 39.6 ps on gates (limit 55 ps)
     - not timed
     - 24.3 ps on registers (limit 60 ps), 40.1 ps on gates; the tree was left as frozen
   * - power at the workload run (goal at most 34.0 mW), estimate
     - 27.34 mW
     -
     - 27.75 mW
   * - changed instances against the frozen database, replacements left out
     -
     -
     - 0.49% (284 of 58,174: 122 resized, 162 added), limit under 10%; macros and special wiring as frozen

The ECO's sign-off at the raised rules (``make signoff-eco SIGNOFF_FLAGS="--record -j 8"``)
gives **SIGNOFF PASS slrx_eco: 29 passed**, and ``make check-banned`` finds 0 banned of 59,376 instances.
