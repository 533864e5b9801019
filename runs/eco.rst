==================================================
Post-route ECO stage and kit-update trial, route-6
==================================================

The post-route ECO stage (``flow/eco.tcl``, ``flow/eco_route.tcl``, ``eco/eco.mk``) runs
between detailed routing and fill. It reads the SPEF that ``flow/report.tcl`` extracts from
the routed database in a session of its own, repairs slack, slew and capacitance, legalizes
only new and resized cells, routes the nets whose pins changed with every other net held as
special wiring, and times the result on a new extraction. These trials ran on run route-6's
routed database (``runs/route6.rst``), in a worktree per commit and at 8 threads.

Frozen design
=============

.. list-table::
   :header-rows: 1

   * - trial (commit)
     - what changed
     - result
   * - eco-1 (0dc8976)
     - the stage in the frozen flow; a repair round also starts on slew and capacitance misses
     - 17 misses at start, 9 after two rounds; 38 cells added, 7 resized, 91 nets to route,
       58,678 held; 3 markers (M2 shorts between held wires and the nets of new buffers) from
       the 9th pass to the 64th, 1,092 s; failed
   * - eco-2 (0f684c5, scratch)
     - a retry in a new session for the nets named in the markers, with guides over their pins'
       box made by hand
     - the router stopped with DRT-0053 (``updateGCWorker cannot find frNet``); with the
       held nets' guides left in place it stopped the same way in the first try: a special net
       with guides stops the router
   * - eco-3 (1d9c6a4 without the net split)
     - held nets lose their guides only while they are held; the released nets of a retry keep
       their wires and guides and are routed as ordinary nets
     - try 1: 3 markers after 20 passes (453 s); try 2, 6 nets released: 0 markers in 85 s.
       Extracted after the stage: setup WNS +4.6 ps at SS, hold +26.5 ps at SS and +6.7 ps at
       FF; 9 scan-enable pins of the parser stage FIFO still 0.1 to 1.0 ps over 320 ps at FF,
       on net ``net220`` (84 loads behind the scan_en port's BUFx16f), which ``repair_design``
       judges on its own estimate and leaves
   * - eco-4 (1d9c6a4)
     - a net with slew misses left on the extracted parasitics is split: its loads beyond the
       median distance from the driver go behind a new BUFx12f at their centre
     - 0 misses after the split; 39 cells added, 7 resized, 93 nets routed (try 1: 3 markers
       after 20 passes, 483 s; try 2, 6 nets released: 0 markers, 85 s). Setup WNS +4.5 ps at
       SS and hold +6.7 ps at FF, the same as the whole sign-off of the result, which passed
       (``runs/route6.rst``, section "ECO and sign-off")

The stage's own timing of route-6's routed database before any change (+6.6 ps of setup at
SS, +7.8 ps of hold at FF) equals the whole sign-off's figures for the same database.

Kit update, trial kit-2
=======================

``make build/slrx/eco/5_eco.odb`` at commit eae6ec3 on route-6's final database, with the
raised layer RC and extraction rules and the kit's banned cells added to the don't-use list:

- ``eco/kit_start.tcl``: 18,938 banned instances replaced, 981 of them re-expressed with two
  cells, 25,099 extra sites (365.9 um2); 16,535 instances new, replaced or moved, and 31,462
  nets to route again.
- ``flow/eco.tcl``: timing at the start with the raised rules, the new nets estimated: setup
  WNS -101.5 ps (TNS -1,262.4 ps) at SS, hold -3.1 ps at FF. After two rounds, estimated:
  +8.0 ps and +7.6 ps; 12 cells added, 4 resized, 8 swapped in place. 8 min 18 s.
- ``flow/eco_route.tcl``: 52.7% of the nets to route, so none held. 29,845 markers after
  the first pass, 3,253 after the second; the third stopped with DRT-1231 (a pin without
  access point) on ``u_control.key[124]$_SDFFE_PN0P_/SE`` and
  ``u_egress.u_desc_buffer.spare_data[80]$_DFFE_PP_/SI``, after 65 min 50 s. The earlier
  trial on route-3's database stopped the same way with access points stored by
  ``flow/eco.tcl``; this one let the router find them itself, so stored access points are
  not the cause. In both, ``flow/eco.tcl`` had taken the guides off every net that kept its
  wires. It keeps them now (commit d0a6645). Trial kit-3 with that change started on the same
database but was stopped by a memory guard at 17:44, in its first routing pass, when it and
the frozen design's sign-off together left under 4 GB free; it gave no result.

Kit update, trial kit-4
=======================

``make build/slrx/eco/6_final.gds`` at commit 8923b1d on the frozen final database (route-6
with its post-route ECO), 8 threads, the guides of unchanged nets kept (d0a6645), and routing in
rounds (``eco/kit_route.sh``): a round that stops on DRT-1231 takes the wires off the nets on
the named pins, which keep their guides, and routing starts again from the repaired database.

- ``eco/kit_start.tcl``: 18,936 banned instances replaced, 981 re-expressed, 25,099 extra
  sites (365.9 um2); 16,534 instances new, replaced or moved; 31,465 nets to route again.
- ``flow/eco.tcl``: start, extracted where unchanged and estimated elsewhere: setup WNS
  -101.6 ps (TNS -1,302.0 ps) at SS, hold -3.2 ps at FF, 150 slew and capacitance misses.
  One round: +7.9 ps setup at SS, +7.5 ps hold at FF, no slew or capacitance miss (estimated);
  26 cells added, 11 resized, 22 swapped in place; 5 min 55 s.
- Round 1 (52.7% of nets, none held): 24,262 markers after the first pass, 3,114 after the
  second; the third stopped with DRT-1231 on ``u_control.key[124]$_SDFFE_PN0P_/SE`` and
  ``u_egress.u_desc_buffer.spare_data[80]$_DFFE_PP_/SI`` after 71 min 27 s, the same pins
  as in kit-2. Both flops are unchanged LVT scan flops (SDFHx1_ASAP7_75t_L), and their nets
  had kept their wires and, this time, their guides. Keeping the guides is not the cure.
- Round 2, with those two nets' wires taken off: 24,266 and 3,108 markers, then DRT-1231 on
  two other pins of unchanged flops (``u_ingress_fifo.entry[3].word[21]$_DFF_P_/D``,
  ``u_egress.u_beat_buffer.out_data[26]$_DFFE_PP_/SE``) after 79 min 1 s. Each round moves
  the stop to new pins, so round 3 was stopped at its start.

Kit update, trial kit-5
=======================

Commit 301430a: before routing, every signal net loses its wires and keeps its guides
(``eco/kit_unroute.tcl``: 28,270 nets that had kept their wires), and the whole die is routed
from the guides at the frozen routing's 12 threads, as the frozen flow's routing stage does.
The rounds stay as a fallback. Run in the worktree of route-6's build at commit 301430a
(``make build/slrx/eco/6_final.gds``, the first repair's database of kit-4 reused, since
``eco/kit_start.tcl`` and ``flow/eco.tcl`` were unchanged):

- Detailed route of all 59,777 nets: 23,907 markers after the first pass, 2,427 after the
  second, 8 after the sixth, 0 after the seventh; 4,437 s at 12 threads. No DRT-1231.
- Timing of the routed ECO in the routing session, extracted with the raised rules: setup WNS
  -77.9 ps (TNS -491.3 ps) at SS, hold +25.8 ps at SS and +8.0 ps at FF. The repair had
  estimated +7.9 ps before routing. The worst endpoints are the enable of a cloned clock gate
  (``_84685__clone2/ENA``, ICGx1, -77.9 ps) and the write data of two SRAM banks
  (``u_bank3.u_macro/wd_in[52]``, -30.0 ps). Signal slew is over 320 ps on a few nets at SS,
  worst 406.4 ps at ``_50229_/Y`` (AOI211xp5_ASAP7_75t_R, the size that replaced an xp33
  drive, driving 3 loads).
- Own targets on that routed database (before fill): ``scripts/count_banned.tcl``: PASS, 0
  banned of 58,553 instances. ``scripts/count_changes.tcl`` against the frozen final database:
  PASS, 58 of 57,546 frozen instances changed (0.10%: 32 resized, 26 added, none moved or
  removed), 18,936 replacements left out, macros and special wiring as frozen.
- The second post-route pass (``flow/eco.tcl`` on the routed ECO, ``5_post_repair.odb``)
  stopped in its first ``repair_timing`` with GRT-0703 ("No segment was found in the routing
  that connects to the pin position"), so the misses above were not repaired and there is no
  final database, GDS or sign-off of the ECO. The frozen flow's post-route pass runs on a
  database routed by ``flow/route.tcl``, whose global route is of the same session's guides;
  here the guides come from the frozen global route and the kit's incremental one, which the
  detailed router has changed. A scratch trial gave the routed ECO a fresh ``global_route`` (no
overflow) before the pass and stopped at the same place with the same error, so stale guides
are not the cause; the pass counted 47 slew and capacitance misses at its start. The cause is
open.

Release bars on the frozen design
=================================

``signoff run signoff/slrx.toml --release -j 2`` on route-6's final database with its ECO, in
the same worktree (started at commit 8923b1d; later commits touch ``eco/``, make files and
records only): ``SIGNOFF PASS slrx: 30 passed; not applicable: frozen, antenna, levels,
faults``, record within its bounds, 4,296 s at 2 jobs beside the kit routing. This is not the
release run that the rebuild from a clean checkout is to give.

Kit update, trial kit-6
=======================

Run in the clean-checkout rebuild (``rebuild1.rst``): ``make signoff`` went on from the frozen
sign-off into ``make signoff-eco`` at commit 8533607, on rebuild-1's final database, at 8
threads and 12 for the whole-die route. Figures at SS and FF with the raised rules.

- ``eco/kit_start.tcl``: 18,935 banned instances replaced, 981 re-expressed with two cells,
  25,097 extra sites (365.9 um2); 16,540 instances new, replaced or moved; 31,465 nets to route.
- First post-route pass before routing (``flow/eco.tcl`` on ``5_kit.odb``): setup -78.0 ps
  (TNS -992.8 ps) at the start with new nets estimated from placement, 155 slew and capacitance
  misses; after its rounds +5.8 ps estimated, 3 misses after one net split; 26 cells added, 7
  resized, 22 swaps in place.
- Whole-die route from the guides (``eco/kit_route.sh``, 59,775 nets, 12 threads): 22,784
  markers after the first pass, 0 after the last; 4,532 s; no DRT-1231. Extracted in the
  routing session: setup -82.7 ps (TNS -527.3 ps), hold +25.5 ps at SS and +6.6 ps at FF.
- Second post-route pass (``eco/kit_post.tcl``: ``flow/eco.tcl`` with ``repair_timing`` kept
  from removing buffers, new at 8533607): no GRT-0703. 64 slew and capacitance misses at its
  start, three rounds to +6.0 ps estimated, one net split, 0 misses; 89 cells added, 31 resized,
  12 swaps in place; 254 nets to route, 293 s of repair and 208 s of pin access.
- Its held-net route (``flow/eco_route.tcl``, 59,610 nets held): 4 markers after try 1 (915 s);
  2 nets were still in them after try 2 (200 s) and try 3 (176 s): a short on M2 between the
  D and SI nets of ``u_control.write_data[3]``, a scan flop that the pass had resized
  (SDFHx1_L to SDFHx2_R) and moved four rows, so the stage failed. ``eco/kit_release.tcl`` then
  released the 157 nets with a pin within 1.5 um of the marker or a guide there on M1 to M4,
  and try 3 ran again from its own starting database (``eco/kit_post_route.sh``, which make
  now runs; in this trial its fallback half was run by hand with the same commands, after the
  make run had stopped): 0 markers, 256 s.
- Extracted after that route: setup -22.0 ps (TNS -123.5 ps) at SS, hold +25.3 ps at SS and
  +6.5 ps at FF. Worst endpoints: ``u_egress.u_cipher.state[19]/D`` (-22.0 ps), the write
  data of SRAM banks 3 and 0 (``wd_in[52]``, -16.5 ps and -13.3 ps). The pass had estimated
  +6.0 ps, so its estimate of the rerouted nets was 28 ps too kind.
- ``scripts/count_changes.tcl`` on that routed database: PASS, 183 of 57,544 frozen instances
  changed (0.32%: 68 resized, 115 added, none moved or removed), 18,935 replacements left out,
  macros and special wiring as frozen.
- Third post-route pass (``5_post2_repair.odb``, ``eco/kit_post.tcl`` with
  ``KIT_SETUP_MARGIN`` = 25 ps, added to ``eco/eco.mk`` after the second pass's 28 ps gap):
  start -22.0 ps (TNS -123.5 ps), 0 slew and capacitance misses; one round to +11.3 ps
  estimated; 9 cells added, 26 resized, 27 swaps in place; 108 nets routed with the rest held,
  1 marker after try 1 (442 s), 0 after try 2 (2 nets released, 24 s). Extracted: setup
  +5.0 ps at SS, hold +25.4 ps at SS and +6.5 ps at FF. Its routed database
  (``5_post2.odb``) goes on to fill, the final database and GDS.
- First ECO sign-off of kit-6 (``make signoff-eco SIGNOFF_FLAGS="--record -j 6"`` at 5be3ab5 on
  the final database from ``5_post2.odb``): lvs failed with 4 shorts (``_20082_`` to
  ``_20111_``, ``_21634_`` to ``_21676_``, ``_09808_`` to ``_22238_``, ``_19202_`` to
  ``_20328_`` to ``_20329_``), while lock, design, bench, size, structure, frozen (4 of 4),
  equiv, placement, grid, coverage, crossings, parasitics, electrical, slack (42 of 42),
  corners (14 of 14) and power passed. In each short one net had been routed by a held-net
  pass (the second or the third) and the other was held, and the router had reported 0
  markers; for one, a VIA23 of ``_20328_`` sits on an M2 wire of the held ``_19202_`` at
  (215.901, 48.789) um. Why the held copy did not stop the router there was not found. The run
  was stopped after 803 s, once the fix below was routed, so the later checks did not run.
- Fix stage (``eco/kit_shorts.tcl``, nets in ``eco/kit_shorts.txt``, ``5_fix.odb``): both nets
  of each short lose their wires and are routed again with every other net held: 9 nets, 0
  markers, 51 s. Extracted: setup +6.3 ps at SS, hold +25.4 ps at SS and +6.5 ps at FF.
- ``make handoff-eco`` on the final database from ``5_post2.odb`` (before the fix stage): read-back
  check passes, 11 views; its ``ports.txt`` is compared with the frozen design's in
  ``doc/integration.rst``. The fix stage changes the wires of 9 nets only; the views were not
  built again.
- Second ECO sign-off of kit-6, after the fix stage (``make signoff-eco SIGNOFF_FLAGS="--record
  -j 8"`` at 64ff3f7; a run started at 06:06 was stopped once lvs had shown the shorts gone,
  because its pending row for them had become stale and would have failed the verdict):
  **SIGNOFF FAIL slrx_eco: 28 passed; failed: routing**. Routing: 3 Lef58EolKeepOut markers on
  M2 at (171.358, 62.712 to 62.730) um between ``_22238_``, routed again by the fix stage, and
  the clock net ``clknet_4_4_0__46332_``, held in that route; the router reported 0 markers.
  Every other check passed: frozen (pins, pin order, outline, clock tree), equiv, lvs, drc,
  slack (42 of 42), electrical, corners, clocks, ir, gatesim, power, macros. Figures recorded in
  ``signoff.csv``: setup slack +6.3 ps, hold slack +6.5 ps, cell area 8,634.6 um2, 417,860 um
  of wire, 45.40 mW.
- Own scripts of ``make signoff-eco`` on the final database: ``make check-banned`` PASS, 0
  banned of 58,641 instances; ``make check-changes`` PASS, 235 of 57,544 frozen instances
  changed (0.41%: 111 resized, 124 added, none moved or removed), 18,935 replacements left out,
  macros and special wiring as frozen; ``make check-scan``: PASS, 16 of 16 chains shift (742 or 743 cycles), last flops on their scan outputs' clocks; ``make check-targets``:
  PASS, SLVT 6,232 of 58,641 cells (10.63%), utilization 64.49% final with taps; ``make clock-skew`` with the raised rules: clk_core over 10,432 clock pins, insertion delay 277.8 / 324.4 / 380.4 ps and skew 102.6 ps at SS (rebuild-1: 97.8 ps), 80.9 ps at TT.
- ``make handoff-eco`` again on the final database after the fix stage: read-back check
  passes, 11 views; ``ports.txt`` gives the same figures as before the fix.

Kit update, trial kit-7
=======================

Trial kit-6's databases up to the third post-route pass (``5_post2.odb``), with the fix stage
made from the committed scripts at 2bc563c: ``make build/slrx/eco/5_fix.odb`` runs
``eco/kit_fix_route.sh``, which replaces the hand list ``eco/kit_shorts.txt``. Each round
reads the routed database with every net ordinary and runs the detailed router's own rule check
over the die (``eco/kit_check.tcl``, ``drt::check_drc``, 8 threads, about 150 s and 36.5 GB),
keeps the markers between two nets of which one was routed by a held-net pass (the nets listed
in ``reports/5_post_nets.txt``, ``reports/5_post2_nets.txt`` and the tries' ``.nets`` files,
493 nets), routes both nets of each again and releases the nets around each marker, which keep
their wires but are not held (``eco/kit_release.tcl``, 1.5 um).

- Round 1 on ``5_post2.odb``: 895 markers over the die, 21 of them between two nets with one
  routed by a held-net pass: 7 shorts (the 4 that the first ECO sign-off's LVS had found), 11
  end-of-line keep-out markers (among them the 3 between ``_22238_`` and the clock net
  ``clknet_4_4_0__46332_`` that the second ECO sign-off's routing check had found, already present
  before kit-6's hand fix) and 3 corner-spacing markers; 19 nets routed again, 1,028 nets released
  around them, 58,845 held; 124 router markers after the first pass, 0 after the sixth; 590 s.
  Extracted: setup +6.4 ps at SS, hold +25.4 ps at SS and +6.5 ps at FF.
- Round 2: 872 markers over the die, 6 kept (2 end-of-line keep-out, 4 corner spacing, all
  between nets that round 1 had released or routed), 12 nets routed again (3 of them clock leaf
  nets), 806 released; 0 markers, 461 s; extracted as round 1.
- Round 3's check: 855 markers over the die, 7 kept (2 end-of-line keep-out, 5 corner spacing),
  so the stage wrote its warning and went on with round 2's database. The markers that the router's
  check gives away from any change lie on lines of its own work grid (for example y = 95.755 um and
  y = 67.829 um), which is why the stage does not stop on them; whether those 7 are real was not
  looked at one by one.
- ECO sign-off on the final database from that fix (``make signoff-eco SIGNOFF_FLAGS="--record -j
  8"`` at 255f397, 07:51 to 08:19): **SIGNOFF PASS slrx_eco: 29 passed; not applicable: antenna,
  rebuilt, levels, faults, record**. Routing 6 of 6, lvs 7 of 7, drc 3 of 3, frozen 4 of 4 (pins,
  pin order, outline, clock tree), equiv 6 of 6, slack 42 of 42, clocks 22 of 22, electrical 13 of
  13, ir 2 of 2, gatesim 24 of 24. Recorded in ``signoff.csv``: setup slack +6.35 ps, hold slack
  +6.46 ps, 45.40 mW, 417,881 um of wire.
- Own scripts of the same make run: ``make check-banned`` PASS, 0 banned of 58,641 instances;
  ``make check-changes`` PASS, 235 of 57,544 frozen instances changed (0.41%: 111 resized, 124
  added, none moved or removed), 18,935 replacements left out, macros and special wiring as frozen;
  ``make check-scan`` PASS, 16 of 16 chains (742 or 743 cycles); ``make check-targets`` PASS, SLVT
  10.63%, utilization 64.49% final with taps; ``make clock-skew`` at the raised rules: clk_core
  over 10,432 clock pins, insertion delay 277.8 / 324.4 / 379.2 ps and skew 101.4 ps at SS, 80.2 ps
  at TT, 68.9 ps at FF. The layout picture is the same file as kit-6's (``slrx_kit6.png``): the
  picture leaves wires out and the fix changes wires only.

Warnings of the SPEF read in the post-route passes
==================================================

``flow/eco.tcl`` prints STA-1651 ("... not connected to net ...") when it reads the extracted
SPEF again after a repair round, never at its first read. Read from the logs of kit-6's passes
and of rebuild-1's frozen ECO stage: every net named in the printed warnings is a net whose pins
the round changed (in ``reports/5_post_nets.txt``, ``reports/5_post2_nets.txt`` and
``reports/5_eco_nets.txt``, once the escaped brackets of port names are read alike; the frozen
stage and kit-6's second pass stopped printing at the limit of 1,000 warnings, so the rest was
not seen), and the stage times those nets on placement
estimates after the read ("108 nets estimated" in the third pass). The SPEF describes their
wiring before the repair, so the warnings name pins that the repair moved to new nets.

Release bars on kit-7, and trial kit-8
======================================

``signoff run signoff/slrx_eco.toml --release -j 2`` on kit-7's final database was started twice
in the session of 255f397. The first run was stopped by a memory guard (under 4 GB free) while
trial kit-8's whole-die route and the ECO's hand-off views ran beside it; the second started
beside kit-8's sign-off, and the session's machine was replaced before it ended, so its verdict
was never seen. The ECO has no release-bar result yet.

Trial kit-8 repeated the whole ECO from rebuild-1's frozen final database in a build folder of
its own, at 2bc563c, by one make command (``make signoff-eco SIGNOFF_FLAGS="--record -j 6"``,
with the frozen final database and power sources taken as built): the start and repair, the
whole-die route, the three post-route passes with the automatic release of the nets around the
second pass's last marker (157 nets, as in kit-6 by hand), the fix stage by check rounds, fill
and GDS. The router's marker counts equalled kit-6's at every pass, and the final DEF and the
netlist were byte-identical to kit-7's. Stage times: start and repair about 8 min, whole-die
route 70.5 min, second pass about 30 min, third pass about 20 min, fix stage about 30 min, final
database and GDS about 10 min, sign-off about 30 min. Its sign-off at 2bc563c failed on routing
alone, and only because that commit still held the pending row ``slrx_eco:routing`` under which
nothing failed (signoff: "remove the row"); 255f397 removes it. Its own scripts' results and its
record were not read before the machine was replaced, and its figures were not written to
``signoff.csv``.
