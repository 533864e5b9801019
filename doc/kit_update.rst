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
SLVT scan flop, which the flow's don't-use list already bars. In route-3's final database the
banned instances are these (``runs/kit_margin.rst`` has the count by function):

.. list-table::
   :header-rows: 1

   * - kind
     - before the update
     - after the ECO
   * - one-third drives, LVT, RVT and SLVT together
     - 17,587 of 55,611 cells (route-3); 18,936 of 57,538 in route-6's final database:
       230 LVT, 17,125 RVT, 1,581 SLVT
     - 0 of 58,553 instances on trial kit-5's routed database, before its repair pass and
       fill (``scripts/count_banned.tcl``)
   * - SLVT scan flops
     - 0
     - 0 (same run)

Twelve functions take the next drive of the same function. The other eighteen (A2O1A1I,
AOI32, AOI33, AOI222, AOI311, AOI321, AOI331, AOI332, AOI333, their OAI twins, OAI222 and
OAI322) have no other drive and are re-expressed with two allowed cells, 1,051 instances in
route-3's database. ``eco/replace_banned.tcl`` makes both kinds of replacement, and the ECO's
sign-off proves the result against the frozen synthesized netlist by equivalence. The
replacements need 26,841 more sites (391.3 um2); 9,389 of them fit their old site.

Timing before and after
=======================

The table gives route-3's database timed with the update applied and no repair (run kit-1,
``runs/kit_margin.rst``), functional mode, which shows what the ECO's repair has to recover.
Route-4, the first run with the closure changes, ends at +26.9 ps of setup and +6.5 ps of hold
at FF with the installed kit (``runs/route4.rst``). The ECO has not been run, so its column
is empty.

.. list-table::
   :header-rows: 1

   * - figure
     - installed kit (route-3)
     - update applied, banned cells replaced, no repair (kit-1)
     - after the ECO
   * - setup WNS / TNS at SS
     - -32.1 / -263.0 ps
     - -88.3 / -6,385.6 ps, 240 endpoints
     - kit-5 routed, before its repair pass: -77.9 / -491.3 ps
   * - hold WNS at SS / FF
     - +18.9 / +1.6 ps
     - +18.3 / -2.1 ps
     - kit-5 as above: +25.8 / +8.0 ps
   * - shift-mode hold at SS / FF
     - +32.3 / +8.6 ps
     - +33.2 / +5.7 ps
     - not run
   * - signal slew misses at SS / TT / FF
     - 7 / 0 / 0 pins
     - 209 / 110 / 170 pins
     - kit-5 as above, SS only: worst 406.4 ps
   * - clock-pin slew at TT
     - 140.3 ps
     - 153.1 ps
     - not run
   * - changed instances against the frozen database
     -
     -
     - 0.10% (58 of 57,546: 32 resized, 26 added), limit under 10%; macros and special wiring
       as frozen (kit-5's routed database, ``scripts/count_changes.tcl``)

The capacitance raise alone costs 55.6 ps of setup at SS and shows no hold miss; the
replacements' input capacitance and their speed at FF add the rest, which is why the study
swaps them in before timing.

Runs
====

The study ran on a rebuild of commit 4efbecb, the design of run route-3, whose extracted timing
equals route-3's. The ECO (``make eco-kit``) and its sign-off (``signoff/slrx_eco.toml``) are
written and have not yet given a routed database.

The frozen design is now run route-6 with its post-route ECO (``runs/route6.rst``): SIGNOFF
PASS with +4.5 ps of setup at SS and +6.7 ps of hold at FF on the installed kit. Trial kit-2
(``runs/eco.rst``) ran the kit-update ECO's first stages on route-6's final database before
its post-route ECO: 18,938 banned instances replaced, 981 re-expressed with two cells, 25,099
extra sites (365.9 um2); with the raised rules and the new nets estimated from placement,
setup at SS started at -101.5 ps (TNS -1,262.4 ps) and hold at FF at -3.1 ps, and two repair
rounds estimated +8.0 ps and +7.6 ps. Its detailed route stopped on DRT-1231 in the third pass,
so these are estimates before routing, not results of the ECO.

Trial kit-5 (``runs/eco.rst``, commit 301430a) routed the ECO: every signal net was routed
again from its guides, to 0 markers, after trials with the unchanged nets' wires kept had
stopped on DRT-1231. Its figures in the tables come from the routing session's extraction with
the raised rules and from the project's scripts on that routed database. The second post-route
pass, which is to repair the setup and slew misses, stopped with GRT-0703, so the ECO has no
final database and no sign-off yet; the figures in the last column are not sign-off figures.
