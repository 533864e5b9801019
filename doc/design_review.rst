=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given
only the requirements and the plan. Each finding below was shown with a failing case.
A second set of cases was later found by reading the plan against the requirements. The
bench runs named here are those of ``tb/slrx_tb.sv`` (``+test=NAME``), and the models are
described in ``models.rst``.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A decoder reset alone while a subPDU is half received leaves the core side waiting
       for beats that never come, or lets the next block complete the old PDU.
     - serious
     - The FIFO's core side closes the block with a flagged last beat. The parser and
       writer drop the subPDU (status truncated) and free its cells by the normal path.
     - run ``reset_dec``
   * - R2
     - A register reset alone during a long command lets the core acknowledge the old
       command later, which the register side takes as the acknowledge of the next access.
     - serious
     - The core finishes a command whose request fell without acknowledging it, and the
       register side starts a request only after the synchronized acknowledge is low.
     - run ``reset_reg``
   * - R3
     - A rekey while PDUs received under the old key wait in the completion queue
       deciphers them with the new key.
     - serious
     - An install waits while a record, a completion-queue entry or the egress reader
       holds its context.
     - run ``install``
   * - R4
     - Four broadcast sources fold to the set of a keyed unicast link and evict it
       silently; its later PDUs are delivered as plaintext with good status.
     - serious
     - Eviction stays least-recently-used, as required, but every eviction of a valid
       context gives a descriptor with its key and keyed flag, and PDUs of a context without
       a key carry status unkeyed. Locking keyed ways was not taken, because it changes
       the required eviction rule.
     - run ``evict``
   * - R5
     - With a "wrapped below the last SN" rule, arrivals 0, 4095, 1 after reference SN 4094
       advance HFN twice.
     - serious
     - COUNT follows the PDCP receive rule against the highest COUNT received; the
       reference only moves forward and is carried by the context bypass.
     - run ``count``, reference model self-test
   * - R6
     - Sweep and an eviction read the same context in one round and both free its chain.
     - serious
     - The sweep reads in cycle 3 and writes in cycle 1 of the next round, and skips a
       context that has a record in flight.
     - lookup-round model; run ``expiry``
   * - R7
     - A context index is reused by another source without a descriptor that says so, so
       the host cannot route either stream.
     - serious
     - Every descriptor carries the 54-bit key.
     - every run: the scoreboard checks the key field of each descriptor
   * - R8
     - Widened replacements of one-third-drive cells that push neighbours use the whole
       10% change allowance of the kit-update ECO.
     - serious
     - Replacements are legalized with every other instance locked; the frozen placement
       keeps free sites near the dense regions.
     - kit-update ECO run (not built yet)
   * - R9
     - Six pin channels in the south macro row need 217.9 um against a 216 um core.
     - serious
     - The macros stand in four back-to-back pairs that share four channels.
     - first floorplan run; floorplan check script
   * - R10
     - ``clk_core`` at the south edge falls on bank 1, and the test pins have no room on the
       south edge.
     - minor
     - ``clk_core``, ``rst_core_n`` and the test pins are on the north edge.
     - floorplan check script (pin sides)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - A key install that sets HFN but no reference SN gives a link reinstalled at SN 3000
       the wrong HFN for good.
     - serious
     - The install loads a full 32-bit reference COUNT (``LINK_COUNT``), and the eviction
       descriptor reports the evicted context's reference COUNT.
     - run ``install`` (reinstall above half the SN range)
   * - S2
     - A core reset in the middle of a block makes the parser read the rest of the block as
       a new block.
     - serious
     - The decoder side keeps a block-open flag that a core reset does not clear, and
       discards the beats through ``in_tlast`` once ``in_tready`` rises.
     - run ``reset_core``
   * - S3
     - A key install while a context holds a partial SDU deciphers that SDU with the new
       key.
     - serious
     - An install drops the context's open SDU (status flushed) before it writes the key.
     - run ``install``; reassembly model
   * - S4
     - The context bypass passes on the state of a segment that is later dropped for lack
       of cells, and the next segment completes an SDU whose start is gone.
     - serious
     - Reassembly takes records strictly in order and resolves the bypass against the
       final outcome of the record before.
     - run ``segments``; lookup-round model
   * - S5
     - Data lookups continue while an install waits, so a new link takes the install's way
       and receives its key, or the install never finishes.
     - serious
     - Data lookups are held from the install's own lookup until its writes finish.
     - run ``install``; lookup-round model

Review of the frozen design and the kit-update ECO
==================================================

The frozen design was reviewed against its layout, its constraints and its verification
plan, and the kit-update ECO against the budgets of the update. Runs that do not exist yet
are marked so.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R11
     - The layout picture of the README is drawn with every signal wire on top, so the
       macro row, the standard-cell area and the pin sides cannot be told apart in it.
     - minor
     - A small picture of the placed or routed layout with cells, macros and pins drawn
       and the signal wires left out.
     - ``flow/picture.tcl`` and ``scripts/layout_image.py``, run by the final stage; the README's picture
       (``runs/slrx_rel11d_eco.png``, run rel11-d)
   * - R12
     - The stitcher orders scan flops by domain, so chain 0 ends on a ``clk_dec`` flop and
       chain 15 on a ``clk_reg`` flop, and both mode SDCs time ``scan_out[0]`` and
       ``scan_out[15]`` against those clocks. A change of the order, or of the chain
       count, moves a chain end into another domain while the SDCs stay as written, and
       the port is then timed against a tree that arrives 100 to 200 ps away from the
       flop's own.
     - minor
     - The floorplan check and the scan shift check follow each scan output back to the
       element that drives it, trace that element's clock pin to its port, and fail
       unless every mode SDC times the scan output against that clock alone. The clocks
       are read by running the SDC files themselves.
     - ``make check-floorplan`` (scan-domains) on the placed database of route-3 and
       ``make check-scan`` on its placed and final databases: pass;
       ``make check-scan-domains-bad`` (every scan output on ``clk_core``): both checks
       fail as expected
   * - R13
     - The verification plan called three surviving mutants (7, 21 and 24 of the
       sign-off's draw) invisible at the ports, and the lookup round's wait for a victim
       with a record in flight unreachable, with no run behind either claim. A wrong claim
       would leave a real gap in the bench unnoticed.
     - minor
     - The wait and mutant 7 are proved unreachable by k-induction. Mutants 21 and 24 get
       checks inside the design in a bench of their own, which fire if the state that the
       claim excludes is reached. What remains argued only is listed in
       ``verification.rst``. No design change is made to remove a mutant.
     - ``make formal`` (both proofs pass), ``make formal-bad`` (both fail with the state
       cut loose), ``make bench-claims`` (12 runs pass), ``make bench-claims-bad`` (both
       checks fire)
   * - R14
     - 18 of the 30 one-third-drive functions (A2O1A1I, AOI32, AOI33, AOI222 and the
       other complex AOI and OAI cells) exist in no other drive, so the ECO cannot
       replace them by resizing. A replacement put together by hand and not proved would
       change the function.
     - serious
     - Each such instance is re-expressed with allowed cells (a non-inverting AO or OA
       cell with an inverter, or a NAND or NOR form), and the ECO layout is proved
       equivalent by the sign-off's equivalence check.
     - ``make check-banned`` on release-1's ECO netlist: 0 of 58,647 (``runs/release1.rst``;
       trial kit-7: 0 of 58,641, ``runs/eco.rst``); its bad case runs in ``make
       check-targets-bad``. ECO sign-offs of release-1 and kit-7 (``signoff run
       signoff/slrx_eco.toml``, SIGNOFF PASS): equiv passes (6 of 6), the layout proved against
       the frozen synthesized netlist.
   * - R15
     - Timing the frozen database at the raised wire capacitance alone misses the cost of
       the replacements: they load their drivers with 2 to 2.5 times the input
       capacitance, which costs setup, and they are faster at FF, which costs hold.
     - serious
     - The margin study on the latest routed database swaps every banned instance to its
       planned replacement before it extracts with the raised rules, and the frozen
       design is closed with those setup and hold margins where they come cheaply.
     - margin study ``make kit-margin`` (run kit-1, ``runs/kit_margin.rst``); kit-6's first
       repair started from the replacements and the raised rules together (-78.0 ps at SS),
       as did release-1's (-78.2 ps); ECO sign-offs of kit-7 and release-1: slack 42 of 42 and
       electrical 13 of 13 passed at the raised rules (``runs/eco.rst``, ``runs/release1.rst``)
   * - R16
     - The final database has every empty site filled, so no widened replacement can be
       legalized, and counting fill and taps as instances moves the 10% change limit
       about sevenfold.
     - serious
     - The ECO removes fill first and fills again after routing. Fill and taps are left
       out of the changed count and of its denominator, both taken against the frozen
       final netlist.
     - ``make check-changes`` on release-1's ECO final database: 0.42% (239 of 57,543: 108
       resized, 131 added; kit-7: 0.41%), limit under 10%; macros and special wiring as frozen,
       fill and taps left out;
       its bad case, ``make check-changes-bad``, runs in CI
   * - R17
     - The clock-pin slew at TT rises with the wire capacitance, and a frozen clock tree
       cannot be mended: a leaf at 56 ps goes over 60 ps at the raised capacitance.
     - serious
     - Closure keeps every clock pin at or below about 55 ps at TT. The ECO may repair
       leaves within its 10% and then drops the clock tree from the frozen keep.
     - ECO sign-offs of kit-7 and release-1, clocks: 22 of 22 passed, clock-pin slew at TT included (the tree was left as frozen and
       ``clock_tree`` stays in the frozen keep)
   * - R18
     - An ECO sign-off whose synthesized netlist is the ECO's own netlist compares the
       layout with itself and proves nothing about the re-expressed gates.
     - serious
     - ``synth`` of the ECO configuration stays the frozen flow's synthesized netlist,
       which the frozen sign-off proved against the RTL.
     - ECO sign-offs of kit-7 and release-1: equiv passes with ``synth`` at the frozen flow's netlist
   * - R19
     - A stage or report that reads the layer RC script, the extraction rules or the
       don't-use list from a fixed kit path times the ECO at the old capacitance and may
       pick a banned master again in repair.
     - serious
     - The layer RC script, the extraction rules and the don't-use list are the make
       variables ``LAYER_RC``, ``RCX_RULES`` and ``DONT_USE``, which default to the
       installed kit and which every own stage and ``make report`` read.
     - kit-7: the fix stage's last extraction gave +6.4 ps of setup at SS and +6.5 ps of
       hold at FF; the ECO sign-off at the same extraction rules gave +6.35 ps and +6.46 ps and
       passed slack (42 of 42); release-1: the fix stage's extraction gave +12.0 ps and +5.7 ps,
       the ECO sign-off +12.0 ps and +5.68 ps, slack 42 of 42

Review of release 1.1: power recovery
=====================================

The power plan of release 1.1 (SRAM clock gates, register clock gates and a rebuilt clock tree)
was reviewed before the RTL change (R20 to R24). The RTL change itself (commits 0a6a084 and
75103b9) was then given to one reviewer with no part in it, with the requirements, the plan and
the review above (R25 to R31). The reworked clock tree stage and the post-route clock pin split
were given to another reviewer with no part in them, who read the scripts and ran the tree stage
and timing on its databases, without routing (R32 to R39). The change of the post-route split
after release 1.1 (commit 5b94e99) was given to a third reviewer with no part in it, who read the
change and the trial's logs and timed the trial's, rel11-d's frozen and rel11-d's ECO databases
(R40 to R45).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R20
     - A register-sized gate (ICGx1) driving a 25 fF macro clock pin gives about 190 ps of
       slew at TT, far over the 60 ps bar. The tree builder leaves a net with one sink alone,
       leaf and ECO repairs leave macro nets alone, and the tree stage of 1.0 looks for a
       register leaf on the macro pin's old net, which a gate would hide.
     - serious
     - Each SRAM wrapper has its own gate, which synthesis maps to ICGx5. The placement stage
       puts it beside the macro's clock pin, and the tree stage takes the gate's clock pin
       (not the macro's) off the tree and hangs it on the parent of the nearest register
       leaf, one gate delay ahead of the leaves.
     - tree stages of runs rel11-a and rel11-b (``runs/rel11b.rst``): 5 gates on a leaf's
       parent, 3 on a leaf where the parent's driver was far; ``make clock-skew``: the SRAM
       gates' clock pins at 40.0 ps or less at TT; rel11-b's sign-off: hold passes at every
       SRAM pin (+3.8 ps at FF overall), clocks fails on 9 register pins, not on the gates;
       rel11-c's sign-off passes both (``runs/rel11c.rst``)
   * - R21
     - An enable taken a cycle early from the lookup round gives the sweep's tag read in the
       free slot no edge, so the read data still holds the last lookup's set.
     - serious
     - The gate's enable is the wrapper's ``ce``, the net on the macro's ``ce_in``.
     - ``make formal`` (``sram_gate``: an edge at the macro's clock pin for every clock rise
       with the select high, none otherwise); ``make formal-bad`` (a wrapper whose gate opens
       a cycle late fails); runs ``expiry``, ``evict`` and ``install``
   * - R22
     - Control registers reset synchronously, so a gate opened by the load alone keeps stale
       bits through a core reset alone (the lookup's valid and tree flops, and through them
       the cell pool and the state macro).
     - serious
     - Every register gate's enable is its load condition OR the reset.
     - ``make formal`` (``register_gate``: each gate is open whenever its registers load or
       reset); ``make formal-bad`` (each enable term removed in turn fails); runs
       ``reset_core``, ``reset_dec`` and ``reset_reg``
   * - R23
     - A gate brings clones and a balance buffer (about 2 uW each) while a gated flop saves
       under 0.3 uW, so a small group costs more than it saves.
     - minor
     - Only large groups that load rarely are gated: the control register file (285 flops),
       each statistics counter (32 flops) and the lookup's valid bits and tree (448 flops).
       The lookup's 64 sets are gated as one group, not set by set.
     - power table by part before and after (``runs/power.rst``): in rel11-b the flops fell by
       1.33 mW and the tree buffers by 0.78 mW, the clock gates rose by 0.04 mW
   * - R24
     - The ECO keeps the tree frozen and its raised capacitance adds about 4 ps at a leaf, so
       a leaf at 56 to 60 ps passes the frozen sign-off and fails the ECO's.
     - minor
     - The frozen sign-off's clock-slew bar is 55 ps (``[limits]`` in ``signoff/slrx.toml``),
       and ``make clock-skew`` holds the gates' and the macros' clock pins to 55 ps too.
     - ``make clock-skew-bad``; rel11-b's frozen sign-off, clocks: **fails**, 9 register
       clock pins over 55 ps at TT, worst 64.69 ps, two leaves whose drivers stood 25 um from
       their registers; since then the post-route stage splits register clock pins over 50 ps
       at SS (``flow/eco.tcl``), and rel11-c's sign-off, clocks: passes, worst 37.5 ps
       (``runs/rel11c.rst``)
   * - R25
     - The first SRAM gate property compared the gate's enable with the macro's select, which
       are one net in every wrapper, so a gate with its test enable tied off, a latch open
       while the clock is high, or no latch at all still passed.
     - minor
     - The property now watches the macro's clock pin with a free-running clock: an edge for
       every clock rise with the select high or in test mode, no other edge, and a low gated
       clock while the clock is low.
     - ``make formal`` (``sram_gate``, three wrappers); ``make formal-bad`` (the late enable,
       the tied-off test enable, the latch in the wrong phase and the gate without latch
       each fail)
   * - R26
     - The register-gate bad cases failed in the reset cycle only, so they did not show that
       the load conditions in the property reach real signals.
     - minor
     - One bad case for each enable term: a copy of the RTL with that term removed
       (``formal/gate_mutant.sh``), each of which must fail.
     - ``make formal-bad`` (five enable terms and one test enable)
   * - R27
     - The load conditions in the register-gate property are written out by hand, so a load
       added later to a gated block would not be covered.
     - note
     - None in the RTL. A new load must be added to the property with its bad case. The
       bench compares every output with the model in all twelve runs, which a missed load
       would break where it is exercised.
     - ``make bench``
   * - R28
     - Nothing checked the test enable of the new gates.
     - minor
     - The register-gate property checks that each gate's test enable is the unit's test
       enable, and the SRAM property checks an edge for every clock rise in test mode.
     - ``make formal``; ``make formal-bad`` (tied-off test enables fail)
   * - R29
     - The core reset asserts asynchronously and feeds 20 gate enables, so a reset edge at a
       clock edge can leave a latch metastable for one pulse.
     - note
     - None. The reset synchronizer holds the internal reset for further clean edges with
       the gates open, so no state is lost. The synchronizer must not be shortened.
     - run ``reset_core``
   * - R30
     - Every gate's test enable is ``test_mode``, not ``scan_en``, so in capture the gates
       are open and the enable logic is not tested.
     - note
     - None. The 1.0 gates work the same way.
     - none
   * - R31
     - The sweep-phase proof left the lookup's new test enable unconnected.
     - note
     - Tied low in the proof.
     - ``make formal``
   * - R32
     - The post-route split took register clock pins only, so nothing after the tree stage
       repaired a clock gate's pin. On rel11-c the extracted slew at a gate pin read up to
       13.7 ps above the tree stage's estimate, and the reworked tree (trial t8) had six gate
       pins at 42.3 to 44.4 ps at TT on that estimate.
     - minor
     - The split now takes every sequential clock pin except the macros' (each macro has its
       gate beside it) over 50 ps at SS, with a buffer for each group of pins within 15 um
       (``flow/eco.tcl``).
     - run rel11-d: the first frozen build gave u_bank1's SRAM gate 72.3 ps at TT and
       ``make clock-skew`` failed; the post-route stage of 731c1b4 put 18 gate pins behind 10
       buffers, and ``make clock-skew`` passed with the gates at 36.8 ps at most
       (``runs/rel11d.rst``)
   * - R33
     - The tree stage checks an SRAM gate's slew when it hangs the gate on a leaf parent, and
       later steps of the same stage add loads to that net (leaf siblings, moved leaf drivers,
       further SRAM gates). In t8 u_bank0's gate went from 48.7 to 55.8 ps at SS that way.
     - minor
     - None in the tree stage for release 1.1. The post-route split (R32) repairs such a pin
       before the repairs, and ``make clock-skew`` judges every gate pin on the final database.
     - run rel11-d, ``make clock-skew``
   * - R34
     - The tree stage repairs hold before its last legalization, which moved a hold buffer
       16 um and left hold at FF at -1.5 ps in the database that it writes.
     - minor
     - None. The routing stage repairs hold again with a 15 ps margin before detailed
       routing, so the signed-off design does not depend on the tree stage's hold.
     - ``flow/route.tcl`` log line "timing global route, hold repaired again"
   * - R35
     - ``make clock-skew`` holds the gates' and macros' clock pins to 55 ps in the ECO's run as
       in the frozen one, while the ECO's sign-off holds register pins to the kit's 60 ps, so a
       frozen gate at 53 ps can fail the ECO's own check on a tree that the ECO may not touch.
     - minor
     - None in release 1.1: the post-route split leaves the frozen gate pins well under 55 ps
       (36.8 ps at most in rel11-d), so the ECO's 3 to 4 ps rise stays under the bar. A gate over 55 ps in the ECO fails
       ``make signoff-eco``, which is the intended order of bars (R24).
     - run rel11-d, ``make clock-skew`` on the frozen final database (gate pins at most 36.8 ps at
       TT) and on the ECO's at the raised rules (at most 39.2 ps, a rise of 2.4 ps)
   * - R36
     - The frozen and the ECO's ``make clock-skew`` write the same log
       (``build/slrx/reports/clock_skew_6_final.log``), so after ``make signoff`` only the
       ECO's remains.
     - minor
     - The ECO's log now goes to its own folder.
     - both logs after ``make signoff``
   * - R37
     - A clock gate with fewer than 24 registers is never split into groups, whatever their
       span: two gates' groups span about 89 um on rel11-b's placement, where the groups are
       meant to stay within 45 um.
     - note
     - None. The reworked tree's leaves serve those registers within 8.3 ps of each other.
     - ``make clock-skew``
   * - R38
     - With a minimum leaf group of one register, 53 of the 93 new leaf buffers drive a single
       register, and 28 of the 75 balance buffers stand behind another one (about 0.1 mW in
       all, and a longer unshared clock path).
     - note
     - None in release 1.1.
     - power table by part (``runs/power.rst``)
   * - R39
     - ``flow/eco.tcl`` tested only that ``ECO_KEEP_CLOCK_TREE`` exists, so a shell exporting
       it as 0 would skip the clock pin split in the frozen flow.
     - note
     - The value must be 1.
     - none
   * - R40
     - A wire-bound gate pin reads 0.91 to 0.93 of its SS slew at TT, and the kit update, which
       keeps the tree, raised gate pins by up to 11.5% at TT on rel11-d (``_84332_``, 29.2 to
       32.6 ps), so a gate just under the 55 ps trigger at SS can reach 55 to 57 ps at TT in
       the ECO, where it can't be split. The comment's 2.4 ps was only the worst pin's rise.
     - serious
     - The gate trigger is 52 ps at SS (ef9f685), and the comment gives the ratio and the rise.
     - trial of ccbe7ce on rel11-d's routed database (``runs/clock_tree.rst``); run rel12-b
       (``runs/rel12.rst``): gate pins at most 39.6 ps at TT in the frozen design and 40.1 ps in
       its ECO
   * - R41
     - The bypassing buffer stood at the moved pins' centre, 44 um from the bypassed buffer, so
       the upstream net gained a long branch: a gate on it rose from 28.9 to 40.7 ps at SS, and
       the two latest branches, behind the bypassed buffer, came 3 ps later. The record said the
       split did not touch them.
     - minor
     - The buffer stands midway between the bypassed buffer and the pins (ef9f685), and the
       record names the effect.
     - trial of ccbe7ce (``runs/clock_tree.rst``)
   * - R42
     - The first trial ran a text of ``flow/eco.tcl`` whose only difference from 5b94e99 was a log
       message, and the record did not say so or name the net left over the trigger on the
       estimate (``delaynet_4_clk_core``, whose data_entry clones read 65.6 to 66.0 ps on the
       placement estimate and 51.8 ps routed).
     - minor
     - The trial was run again from the committed file of ccbe7ce, and the record names what
       ran and what was left.
     - ``runs/clock_tree.rst``
   * - R43
     - Figures off: rel11-d's split took 18 gate pins, not 17, and "108 clock pins" matched no
       count; ``insert_buffer`` appends a counter to the names that it is given.
     - minor
     - Corrected in the records and the comment; the records give the log's names and one
       database name.
     - ``runs/clock_tree.rst``, ``runs/rel11d.rst``
   * - R44
     - The move assumed a non-inverting driver with an A input; an inverting balance cell would
       invert the moved pins' clock. A move of two or more pins at once had not run.
     - note
     - The move requires a BUF master (ef9f685). The first move of two pins, in the trial of
       ef9f685, stopped the stage with EST-0104 (inconsistent parasitics state) at
       ``insert_buffer``; since ccbe7ce the buffer is inserted on the split net and only its
       input is moved.
     - trial of ccbe7ce (``runs/clock_tree.rst``): two pins behind ``clock_balance_13``
   * - R45
     - Bookkeeping of the move: the nets estimated again, the nets routed again and the check
       rounds' changed cells include the moved pins' old and new nets.
     - note
     - None needed.
     - the first trial's ``reports/5_eco_nets.txt`` and log

Review of the reset and reassembly mends
========================================

The mends of the superseding first segment, the register access cut by a core reset and the
ingress FIFO's reset rounds (commits cfe419d, 8c57f3b and 5f84ad2 with their merges) were given
to one reviewer with no part in them. The reviewer read the RTL changes, ran the FIFO unit
test, stress runs of it with bursts of core pulses from 0.2 to 4 ns, a four-state power-up of
the FIFO with the real synchronizers, and a copy of the register port with a modelled path
difference. No proof and no clock-domain-crossing tool was run, and the reassembly change was
read but not simulated by the reviewer.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R46
     - The core reset synchronized into ``clk_reg`` falls at any time in a cycle, and it fed
       the decision to take the acknowledge in the port's state, request, acknowledge and
       read-data flops. With 50 ps of path difference between them and the pin falling 30 ps
       before the acknowledge edge, the request fell while the state stayed in wait, the core
       never answered, and ``reg_ack`` never rose.
     - serious
     - ``access_req`` alone takes the decision and ``reg_ack`` is ``busy && !access_req``
       (20a8894). A reset inside that one flop's aperture can still let the access count as
       acknowledged before the reset.
     - bench runs ``reset_core`` and ``reset_reg``, ``make check-reset-x`` and its bad case;
       the modelled path difference was not run again, because one flop alone now reads the
       reset
   * - R47
     - A core pulse shorter than a ``clk_core`` period can end the core's round on an echo left
       from the round before. In stress runs 94 of 349 seeds tripped the unit test's internal
       check, with no lost, repeated or early beat at the ports, because ``in_tready`` is still
       held low for the earlier reset's pool rebuild. The comment claimed the decoder was still
       stopped.
     - minor
     - The comment states the case (20a8894). The core does not wait for the echo to fall,
       which would deadlock while the decoder keeps it up. Pulses of a ``clk_core`` period or
       more, which the integration note gives full effect, did not trip the check (0 of 497
       seeds).
     - ``make check-fifo-reset`` with its own episodes passes; the stress form was the
       reviewer's and is not in the tree; listed in ``verification.rst``
   * - R48
     - The FIFO comment said a reset starts a round only if the FIFO was written since the
       last, where the flag is set on every live cycle. The integration note's least decoder
       reset width of one ``clk_dec`` cycle is now more than the rounds need.
     - note
     - The comment is corrected (20a8894). The integration note keeps the width as a
       sufficient condition.
     - none
   * - R49
     - An acknowledge whose fall and the core reset's release land in the same ``clk_reg``
       aperture could still be taken. This was argued, not run.
     - note
     - None. The request is still up when the core leaves reset, so the core serves the access
       again before the data is sampled, and no second acknowledge reaches a new access.
     - none
   * - R50
     - Margins measured by the reviewer: ``in_tready`` rose within 25 ``clk_dec`` cycles of a
       decoder reset's release for pulses of 1.17 ns or more (bound 32), and within 311 ns of a
       core reset's release (bound 450 ns). The three-cycle hold after a core reset has about
       one ``clk_dec`` cycle of margin at the specified clocks, by hand count.
     - note
     - None.
     - ``make check-fifo-reset``; bench runs ``reset_core`` and ``reset_dec``
