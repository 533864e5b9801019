=================================
SLRX receive engine: verification
=================================

The engine is verified at its ports by one self-checking testbench, ``tb/slrx_tb.sv``
(top module ``slrx_tb``, instance ``dut``), written from ``interface.rst`` alone. Expected
results come from a transaction-level reference model, ``model/slrx_model.py``, which turns
the scenario of each run (``model/slrx_cases.py``) into input and expected-output files
under ``tests/cases/<run>/``. The bench reads them with ``$readmemh`` and needs no other
input. It drives ``clk_core`` at the period given by ``+period_ns``, ``clk_dec`` at
2.034505 ns and ``clk_reg`` at 10 ns, and keeps ``scan_en``, ``test_mode`` and ``scan_in``
at 0.

.. list-table::
   :header-rows: 1

   * - command
     - action
   * - ``make model-selftest``
     - AES-128, 128-NEA2 known answers and the COUNT rule in the model
   * - ``make cases``
     - regenerates ``tests/cases`` from the model, with a fixed seed per run
   * - ``make bench``
     - builds the bench with Verilator (``--binary --timing``) on the RTL of
       ``design.json`` and runs every run
   * - ``make bench-claims``, ``make bench-claims-bad``
     - the bench inside ``tb/slrx_claims.sv``, with checks on states inside the design
       (below), over every run; then each check made to fire by forcing its state
   * - ``make formal``, ``make formal-bad``
     - the proofs under ``formal/`` with SymbiYosys; then each property with the state it
       rests on cut loose, where it must fail
   * - ``make check-fifo-reset``, ``make check-fifo-reset-bad``
     - the ingress FIFO alone (``tests/ingress_fifo_tb.sv``) through about 1,700 decoder and
       core resets of random width and phase for each of 16 seeds, with every synchronizer
       bit taking one or two cycles of its own (``tests/slrx_sync_free.v``). It checks that
       no beat written before a decoder reset reaches the core, that beats reach it in order
       and once, that a cut-short block ends with its abort, that ``in_tready`` is 0 from a
       core reset until the pool is ready, and that ``in_tready`` rises within 32 ``clk_dec``
       cycles of a decoder reset's release. The bad target puts back each fault of the reset
       rounds, and a bound of 3 cycles, where it must fail

Reference model
===============

The model holds the state that the ports and registers reveal: the 64 x 4 tag table with
its tree pseudo-LRU, each context's configuration, key, reference COUNT and open SDU, the
counters and the number of free cells. It parses each transport block from its bytes as
the engine must (SL-SCH subheader, MAC subheaders, RLC header, PDCP header), so malformed
and truncated input is judged from the same bytes that the bench sends. AES-128 and
128-NEA2 are written out in the model. ``make model-selftest`` checks them against the
AES known answer of "Advanced Encryption Standard (AES)", appendix C.1, and against test
sets 1 to 3 of the 128-EEA2 test data in 3GPP TS 33.401, "Security architecture",
annex C.1, and checks the COUNT rule on the cases of
review finding R5.

The scenario builder keeps a sender for each PDCP entity that ciphers its PDUs with the
COUNT the peer uses, and asserts that the model recovers the plain text wherever the
engine must. A scenario that would make an outcome depend on timing the specification
leaves free (for example a no-buffer drop that depends on when egress returns cells) is
refused by the model, so every expected file is exact. A register step that changes what a
lookup does (a write of ``DEFAULT_CONFIG``, an install or a flush) first polls ``LOOKUPS``
until every earlier data subPDU has been looked up, so the engine meets requests in the
model's order.

Case files
----------

Each file starts with a comment line that names the generator. Every line is one
hexadecimal word.

.. list-table::
   :header-rows: 1

   * - file
     - word
   * - ``counts.hex``
     - numbers of ingress beats, control steps, descriptors and data beats
   * - ``ingress.hex``
     - one beat: ``tdata``, ``tkeep``, ``tuser``, ``tlast``, a flag that holds the beat until
       the control program releases it, and idle cycles before it
   * - ``control.hex``
     - one step: register write or read (with expected value), background write or read,
       release of a block, wait for descriptors, data beats or ingress beats, egress ready
       mode, reset assertion or release, register poll, figure
   * - ``desc.hex``
     - one expected descriptor with a compare mask and its ordering flags
   * - ``data.hex``
     - one expected egress beat with ``tkeep``, ``tlast`` and the number of its descriptor

Checks
======

Every run checks the following at the ports, whatever its scenario.

* Descriptors are compared field by field with the model, in order. An eviction
  descriptor is accepted up to four places early, a tolerance wider than the order that
  the interface gives. The length of a truncated descriptor after a decoder reset depends
  on timing, so it is left out of the compare. Descriptors of one flush, and those of
  the expiry-against-eviction trials, are accepted in any order, because the
  specification leaves the order within a flush and the timing of the sweep free.
* Data beats are compared byte for byte under ``tkeep``, with ``tkeep`` and ``tlast``, in
  order. The first beat of a PDU may transfer only after its descriptor has transferred or
  while it is offered.
* The descriptor of a delivered PDU is offered at least one cycle before its first data
  beat. At the ``clk_core`` edge where that beat first shows on ``eg_tvalid``, the descriptor
  must have transferred at an earlier edge or have been waiting at the previous one.
* ``eg_tvalid`` and ``eg_desc_tvalid`` stay high with their payload unchanged until the
  transfer, and are 0 at every ``clk_core`` edge while ``rst_core_n`` is asserted.
* ``in_tready`` is 0 at every ``clk_dec`` edge while ``rst_dec_n`` or ``rst_core_n`` is
  asserted.
* ``reg_ack`` rises only for a raised ``reg_req``, falls only after ``reg_req`` has
  fallen, and is 0 while ``rst_reg_n`` is asserted. Read data is checked when ``reg_ack``
  is seen.
* A wait for descriptors counts expected entries that are settled, so an optional
  descriptor that did not come does not hold it up.
* At the end of a run every expected descriptor and beat has been seen, and the counters
  ``BLOCKS`` to ``EVICTIONS`` and ``DESCRIPTORS0`` to ``DESCRIPTORS9`` match the model.
* A watchdog of 4 ms of simulated time, and a time-out on every wait, end a run that hangs.

A run started with ``+verbose`` also prints every descriptor it receives.

Several runs end with a cell audit: with ``eg_tready`` held low, two PDUs of 8,190 bytes
must take all 256 cells and a third PDU must be dropped with status no buffer. A lost
cell drops the second PDU, and a cell freed twice lets the third through.

Test plan
=========

.. list-table::
   :header-rows: 1
   :widths: 12 40 14 34

   * - run
     - covers
     - finding or case
     - checks
   * - ``workload``
     - 2,400 short PDUs over 120 contexts with lookup as the bottleneck, then 64 rounds of
       deciphered PDUs on eight keyed links, long unkeyed PDUs and segmented SDUs, with
       ``clk_core`` at its SDC period; the activity for power
     - R7
     - all data and descriptors; the four figures below, each within its limit
   * - ``segments``
     - 6- and 12-bit RLC SN, SO across cells and beats, 16-bit SO, interleaved contexts,
       out of order, SN change, superseded first, complete SDU during an open one, middle
       and last with no SDU, duplicate middle, 18-bit PDCP SN, keyed and control SDUs in
       segments; a bypassed segment whose predecessor is dropped for no buffer; with every
       cell held by open SDUs, first segments of 2 to 1,024 bytes that supersede an SDU
       holding the cells they need, one that needs more, and ones cut after 32, 33 and 300
       bytes
     - case 4
     - statuses and lengths of every drop, reassembled bytes, cell audit; the superseded
       descriptor alone and the new SDU delivered where its own SDU's cells cover it
   * - ``evict``
     - pseudo-LRU order in one set, hits that move it, eviction with an open SDU, eviction
       of a keyed link by four broadcast sources and its later PDUs, install that evicts,
       index reuse over many sets
     - R4, R7
     - context index, key, keyed flag, reference COUNT and bytes freed of every eviction;
       later PDUs unkeyed; ``COMMAND_RESULT``; cell audit
   * - ``expiry``
     - ``TICK_DIVIDER`` 15, an SDU completed inside t-Reassembly, three values of
       t-Reassembly, t-Reassembly 0, expiry racing eviction in all 64 sets in three trials
       whose evictions run through the sets against the order of the sweep
     - R6
     - no expiry before ``(t-Reassembly - 1)`` ticks and none later than t-Reassembly plus
       a sweep pass; each racing SDU reported once (expired, then evicted with 0 bytes, or
       evicted with its bytes); cell audit
   * - ``install``
     - register reset values, read-only and unmapped addresses, no-op commands; rekey with
       three ciphered PDUs held by ``eg_tready``; reinstall at reference SN 3000 of 12
       bits after an eviction, across the SN wrap; install during an open SDU; install
       while PDUs of its set arrive; unkeyed install over a keyed context; flush
     - R3, cases 1, 3, 5
     - old PDUs deciphered with the old key; the install not acknowledged while they wait;
       COUNT 23481 after the reinstall; the open SDU flushed; no lookup overtakes a waiting
       install; flushed descriptors; cell audit
   * - ``count``
     - reordered SNs across the wrap with 12- and 18-bit PDCP SN, both thresholds of the
       rule, first COUNT of a context made by a miss, control PDUs, COUNT of segmented
       SDUs
     - R5
     - COUNT field and deciphered bytes of every PDU
   * - ``nea2``
     - 128-NEA2 test sets 1 to 3 through the engine, PDUs of 2 to 1,500 bytes
     - 
     - deciphered bytes equal to the published plain text
   * - ``backpressure``
     - random ``eg_tready`` and ``eg_desc_tready``, each held low for long while the other
       runs, random ingress gaps; no-buffer drops of a complete PDU and of a last segment
       while egress holds every cell; eight times a drop between two delivered PDUs while
       ``eg_desc_tready`` is held, so that the second PDU's data is read ahead
     - 
     - stream rules under stalls; no-buffer descriptors of the SDU and the segment; the
       second PDU's first beat not offered before its descriptor has been offered for a
       cycle; cell audit
   * - ``malformed``
     - V not 0, blocks of 1 and 3 bytes, short beats, a gap in the last ``tkeep``, skipped
       LCIDs, padding, 8- and 16-bit L fields for lengths on either side of 255, cut
       subheaders, cut payloads, data subheaders of both widths that end the block after a
       subPDU that leaves part of a beat assembled, every bad RLC header of both SN lengths
       while an SDU is open
     - 
     - malformed and truncated descriptors (length 0 for a payload cut whole), counters,
       the open SDU completes afterwards
   * - ``reset_dec``
     - three decoder resets in the middle of a long subPDU, each followed by a clean block
       presented in the first ``clk_dec`` cycle after the release; a reset with no block
       open; an SDU kept open across the resets
     - R1
     - the cut subPDU truncated, the next block delivered intact, no transfer in reset
   * - ``reset_core``
     - a core reset ten beats into a forty-beat block; a read in the first ``clk_reg``
       cycle after the release; a core reset with a PDU held on both egress channels and a
       register write issued during the reset; a core reset of 0.2, 2.2 and 40.2 core
       periods swept one core cycle at a time across a ``KEY3`` write, a ``DEFAULT_CONFIG``
       read and an install; 24 core resets of 1.2 and 2.2 core periods, each met by a block
       of twenty PDUs offered at the release; ``TICK_DIVIDER`` written with bit 15 set and
       read back; core resets of 2.2 core periods swept one core cycle at a time over the
       24 cycles from the acceptance of a one-beat block, one sweep with V not 0 and one with
       a subPDU of a skipped LCID
     - case 2
     - the rest of the block discarded, registers back to reset values, the next blocks
       clean, valids low in reset, the write applied after the reset; an access whose
       ``reg_ack`` had not risen served again after the release, one whose ``reg_ack`` had
       risen not repeated; ``BLOCKS_MALFORMED`` or ``SUBPDUS_SKIPPED``, and ``BLOCKS``,
       read 0 after each release of the one-beat sweeps, whether the parser counted the
       block before the reset or the reset dropped it
   * - ``reset_reg``
     - a register reset while a flush waits on a held ``eg_desc_tready``, a read in the
       first ``clk_reg`` cycle after the release; register resets while idle
     - R2
     - the read returns the value written before, no stale acknowledge, flushed
       descriptors, contexts invalid afterwards

The one-beat sweeps of ``reset_core`` are there for the parser's event flags, which must
clear in reset: a flag that stands through a core reset reaches the event counters at the
release. On the RTL of release 1.2 under Verilator, a sweep's reset meets the parser's
event at offset 3 for the block with V not 0 and at offset 4 for the skipped subPDU (core
cycles after the cycle in which the bench sees the beat accepted), and did so in each of
four passes of the sweeps tried with the clocks at other phases. With the reset of
``ev_block_malformed`` removed from ``slrx_parser.v``, the read of ``BLOCKS_MALFORMED``
after that offset sees 1 where 0 is expected and run ``reset_core`` fails; with the reset
of ``ev_subpdu_skipped`` removed, the read of ``SUBPDUS_SKIPPED`` does, and with the reset
of ``ev_block`` removed, the read of ``BLOCKS`` does in both sweeps.

Figures
=======

The workload run prints four figures as ``FIGURE <name> <value>`` lines, and fails when a
figure is above its limit. The keystream limit of the bench is 22, the top of the accepted
range for the two cipher columns of this build.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measurement
   * - ``lookup_interval_cycles``
     - 4
     - mean ``clk_core`` cycles between descriptor transfers from the 200th to the 2,200th
       of 2,400 back-to-back PDUs of 3 to 6 bytes over 120 contexts, with both egress
       channels ready. Each PDU takes one lookup and one beat, so lookup sets the pace.
   * - ``lookup_latency_cycles``
     - 6
     - ``LOOKUP_LATENCY_MAX`` read after those PDUs, before any install, flush or eviction
   * - ``payload_cycles_per_beat``
     - 1.0
     - ``WRITE_CYCLES`` divided by ``WRITE_BEATS`` at the end of the workload
   * - ``keystream_cycles_per_block``
     - 22 at two columns, 11 at four
     - mean ``clk_core`` cycles between successive beats of one deciphered PDU, over every
       deciphered PDU of the workload, all sent with ``eg_tready`` held high

Decisions taken where the specification is silent
==================================================

The model takes the following readings. They are listed so that the specification can
state them.

* A no-buffer drop of a complete SDU or a first segment gives one descriptor. A middle or
  last segment gives two: the open SDU with the bytes it held, then the segment.
* An install over a context leaves its pseudo-LRU as any other lookup does.
* An install with ``LINK_CONFIG[31]`` clear still loads ``LINK_COUNT`` as the reference.
* At least three entries fit between reassembly and the egress reader, so two held PDUs
  and a drop do not stall reassembly.

Not covered
===========

The bench does not cover scan; scan shift is simulated by the project's own script.
Expiry is checked against its window, not its exact cycle. A miss whose victim still has a
record in flight never happens, so its wait in the lookup round is not exercised. That it
never happens is proved (see below). The bench does not judge HFN wrap at either end of the 32-bit COUNT, R bits set in MAC
subheaders, skipped subPDUs whose subheader ends the block, or a register write cut by
``rst_reg_n``, whose effect the specification leaves free.

A first segment that finds no cell free drops the SDU it supersedes through the descriptor
slot and cell-return port that the finish phase uses. No case makes that drop meet a sweep
descriptor or another chain return in the same cycle, so its wait for them is not exercised,
and a mutant that removes the wait would probably survive. The model refuses as
nondeterministic a case whose cells depend on a chain that the writer returns for an evicted,
superseded or flushed SDU, and a decoder reset that cuts a first segment whose whole length
does not fit in the free cells, so no case covers those.

Claims on unreachable states and surviving mutants
--------------------------------------------------

Four mutants of the sign-off's draw survive every run (numbers as drawn on the RTL whose
ingress FIFO empties in reset rounds, which moved the draw), and one wait of the lookup
round is never taken. Each claim below rests on a state
inside the design, and a proof or a check in the claims bench stands behind it. The claims bench (``tb/slrx_claims.sv``) runs the
twelve runs with the sign-off bench as an instance and looks inside the design, so it is
not part of the sign-off bench. It prints ``CLAIM FAIL`` and stops when a check fires.

.. list-table::
   :header-rows: 1
   :widths: 18 30 30 22

   * - claim
     - reason
     - state excluded
     - run
   * - lookup, a miss waits while its victim has a record in flight
       (``match_hit || !index_held`` in ``accept``)
     - A key is accepted only with at most one record in flight, and that record is the
       newest. Every accepted record points the pseudo-LRU tree of its set away from its
       own way, so the victim of a later miss in that set is another way.
     - a key in cycle 2 with no hit, one record in flight and that record on the
       victim's index
     - ``formal/lookup_wait.sby``: proved by k-induction on ``slrx_lookup`` with every
       input free, from reset; with the tree cut loose the assertion fails
   * - mutant 6, ``slrx_ingress_fifo.v``, ``dec_echo_core`` stuck at 1 in
       ``core_round_done``
     - The core's round then ends without the decoder's echo whenever both pointers are
       already 0. The decoder side still sees every ``core_down`` in the bench, because
       the bench's synchronizers always take two cycles and a core reset holds
       ``core_down`` for longer than a ``clk_dec`` period, so no run can tell. The echo
       matters only where a synchronizer resolves late.
     - ``core_down`` falling after a core reset before the decoder side has echoed it
     - ``make check-fifo-reset``: the FIFO alone with every synchronizer bit taking one or
       two cycles, 16 seeds, none seen; ``make check-fifo-reset-bad`` applies this mutant
       and the check fires
   * - mutant 9, ``slrx_sweep.v``, ``decide_slot`` stuck at 1 (mutant 8 in release 1.1's draw, 7 in 1.0's)
     - ``reading`` is set only by a read in phase 3 and the lookup's phase counter leaves
       reset with the sweep, so ``reading`` is 1 only in phase 0, where ``decide_slot``
       is 1 anyway. The sign-off's proof cuts the two instances apart and so sees a free
       phase.
     - ``reading`` high in a phase other than 0
     - ``formal/sweep_phase.sby``: proved by k-induction on the lookup and the sweep wired
       as in ``slrx_context``, every other input free; with the phase cut loose the
       assertion fails
   * - mutant 22, ``slrx_parser.v``, bit 3 of ``aligned_total`` stuck at 0 in
       ``record_write`` (mutant 21 in 1.0's draw)
     - A subPDU whose first aligned step holds 8 to 15 of its bytes and goes on writes
       its header record one step later, at the step that completes the beat. The record
       holds the same key, length and head, so only the cycle in which the lookup
       starts moves.
     - the step after such a record does not complete a beat or end, or carries another
       key, length or head
     - claims bench, every run: 1,800 such records, none different;
       ``+force=record`` changes the next step's length and the check fires
   * - mutant 25, ``slrx_parser.v``, head lanes at or above ``aligned_total`` set to 0x40
       instead of 0 (mutant 24 in 1.0's draw)
     - Only head bytes past the end of a subPDU of fewer than 8 bytes change, and
       reassembly reads only the first five. A record that is neither truncated nor
       malformed for its length reads its RLC and PDCP header bytes below its length.
     - a record with fewer than five head bytes that is neither truncated nor malformed
       and reads a head byte past them
     - claims bench, every run: 621 records with fewer than five head bytes at the
       writer, 602 of them neither truncated nor malformed, none reading past its bytes; ``+force=head`` cuts a
       short subPDU to one byte and the check fires

Open weaknesses
---------------

* A core reset shorter than a ``clk_core`` period can end the FIFO's core round on an echo
  left from the round before (design review R47). Stress runs with bursts of such pulses trip
  the FIFO test's internal check on that echo, with nothing wrong at the ports. The test's
  own episodes do not trip it, and pulses of a ``clk_core`` period or more did not in the
  stress runs.
* A core reset that falls inside the aperture of the ``clk_reg`` edge at which
  ``access_req`` takes an acknowledge can let the access count as acknowledged although the
  reset came first (design review R46).
* The checks for mutants 22 and 25 hold in the twelve runs. They are not proofs over every
  input sequence.
* Mutant 22 is visible at the ports as timing alone. While the decoder holds back the rest
  of such a subPDU, ``LOOKUPS`` has not yet counted it and an eviction that its lookup makes
  has not yet been reported. The specification sets no time by which a subPDU is looked up,
  so no check rests on it.
* For a truncated record of no bytes at all under 12-bit RLC, mutant 25 can turn the
  writer's action from deliver into malformed. The descriptor keeps status truncated and
  length 0, and the cell field of its completion-queue entry, which then differs, is read
  by egress only for a delivered status. This is argued from the RTL and covered by no
  check.
