================================
SLRX receive engine: plan
================================

``slrx`` is the NR sidelink layer-2 receive engine of a V2X handset modem. It sits between
the sidelink transport-block decoder and the PDCP/host fabric, and is one flat block on
ASAP7 with eight SRAM macros, clocked at 860.16 MHz. The ports, registers and rules that
can be seen from outside are in ``interface.rst``. This page describes how the engine is
built: units, the lookup round, memories, clocks and resets, and the floorplan.

Data flow
=========

A transport block enters on the ingress stream in the decoder clock domain and crosses
into the core domain through a dual-clock FIFO. The parser walks the SL-SCH subheader and
the MAC subheaders, forms the key of each data subPDU and sends a header record to lookup,
while the payload, aligned to byte 0 of the subPDU, waits in a 16-entry staging FIFO.
Lookup finds or allocates the context and reads its state. Reassembly decodes the RLC
header, decides what the segment does to the context, and writes the payload into 64-byte
cells, chained through the link macro. A completed SDU, and every drop, goes to the
completion queue. Egress walks each completed chain, XORs the keystream from the cipher
and sends the PDU with its descriptor.

Units
=====

.. list-table::
   :header-rows: 1

   * - module
     - clock
     - function
   * - ``slrx``
     - all
     - top: reset synchronizers, memories and units
   * - ``slrx_ingress_fifo``
     - dec, core
     - 8 entries of 169 bits in flops, Gray pointers; block closing on a decoder reset
       and block discard after a core reset
   * - ``slrx_parser``
     - core
     - SL-SCH and MAC subheaders, key, header record, 16-lane byte rotator, staging FIFO
   * - ``slrx_lookup``
     - core
     - set hash, tag read and compare, hit-way encode, pseudo-LRU, victim, state macro
       slots, context bypass, install and flush sequencing
   * - ``slrx_reassembly``
     - core
     - RLC header, context state update, COUNT, second byte rotator, payload writes with
       read-merge-write of the boundary word, bank arbitration
   * - ``slrx_cell_pool``
     - core
     - free list in the link macro, head and tail in flops, link macro arbitration
   * - ``slrx_sweep``
     - core
     - tick counter, t-Reassembly expiry, one context a round
   * - ``slrx_egress``
     - core
     - completion queue, chain walk, bank reads, keystream alignment and XOR,
       descriptor queue, key macro port
   * - ``slrx_cipher``
     - core
     - AES-128 encryption with on-the-fly key expansion, ``CIPHER_COLUMNS`` S-box columns
   * - ``slrx_register_port``
     - reg
     - four-phase port, request and acknowledge crossing
   * - ``slrx_control``
     - core
     - registers, commands, counters
   * - ``slrx_sram_64x256``, ``slrx_sram_256x128``, ``slrx_sram_256x32``
     - core
     - macro wrappers
   * - ``slrx_clock_gate``, ``slrx_sync``, ``slrx_reset_sync``
     -
     - clock gate, two-flop synchronizer and reset synchronizer wrappers

Unit interfaces
===============

Signals between units are listed where they cross between modules that are written and
tested apart. Every valid/ready pair follows the AXI4-Stream rule. Widths are in bits.

Ingress FIFO to parser
----------------------

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``fifo_valid``, ``fifo_ready``
     - 1, 1
     - beat handshake
   * - ``fifo_data``, ``fifo_keep``, ``fifo_last``, ``fifo_user``
     - 128, 16, 1, 24
     - the ingress beat as received
   * - ``fifo_abort``
     - 1
     - with ``fifo_last``: the block was cut by a decoder reset; data and keep are 0
   * - ``pool_ready``
     - 1
     - from the cell pool: the pool is initialized; the FIFO carries it into the decoder
       domain for ``in_tready``

Parser to lookup and reassembly
-------------------------------

One header record for every data subPDU, and its payload beats in a separate stream.
A record is issued once the first 8 payload bytes (or all of them, if fewer) are in.
A record with length 0 has no payload beats. Every other record is followed by the
payload beats of its subPDU, ``min(L, bytes received)`` bytes, the last with
``pay_last``, and also ``pay_truncated`` when the block ended early.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``hdr_valid``, ``hdr_ready``
     - 1, 1
     - record handshake
   * - ``hdr_key``
     - 54
     - ``{source, destination, LCID}``
   * - ``hdr_length``
     - 16
     - L of the subPDU
   * - ``hdr_head``
     - 64
     - payload bytes 0 to 7, byte 0 in bits 7:0; bytes past L are 0
   * - ``pay_valid``, ``pay_ready``
     - 1, 1
     - payload beat handshake
   * - ``pay_data``
     - 128
     - subPDU bytes, byte 0 of the subPDU in bits 7:0 of its first beat
   * - ``pay_count``
     - 5
     - bytes in the beat, 1 to 16 (0 only on a truncated last beat)
   * - ``pay_last``, ``pay_truncated``
     - 1, 1
     - last beat of the subPDU; the subPDU was cut short
   * - ``ev_block``, ``ev_block_malformed``, ``ev_subpdu_skipped``
     - 1 each
     - one-cycle event pulses for the counters

Control to lookup
-----------------

``cmd_valid`` stays high, with the other ``cmd_`` signals stable, until the one-cycle
``cmd_done``.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``cmd_valid``, ``cmd_done``
     - 1, 1
     - command request and completion
   * - ``cmd_op``
     - 2
     - 1 install, 2 flush
   * - ``cmd_key``
     - 54
     - key of the install
   * - ``cmd_config``
     - 20
     - LINK_CONFIG bits 19:0
   * - ``cmd_keyed``
     - 1
     - LINK_CONFIG bit 31
   * - ``cmd_count``
     - 32
     - reference COUNT
   * - ``cmd_cipher_key``
     - 128
     - KEY0 to KEY3, key byte 0 in bits 127:120
   * - ``cmd_result``
     - 10
     - ``{evicted, hit, index}`` of the install
   * - ``cfg_default``
     - 20
     - DEFAULT_CONFIG bits 19:0
   * - ``cfg_tick_divider``
     - 20
     - TICK_DIVIDER
   * - ``ev_lookup``, ``ev_hit``, ``ev_evict``
     - 1 each
     - event pulses for the counters

Context pipeline to egress
--------------------------

The completion queue takes one entry per descriptor. Drops carry no chain: the unit that
drops an SDU frees its cells itself.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``cq_valid``, ``cq_ready``
     - 1, 1
     - entry handshake
   * - ``cq_status``, ``cq_index``, ``cq_key``
     - 4, 8, 54
     - descriptor fields
   * - ``cq_length``, ``cq_count``, ``cq_keyed``
     - 16, 32, 1
     - descriptor fields
   * - ``cq_head``, ``cq_tail``
     - 8, 8
     - first and last cell of a delivered PDU
   * - ``cq_bearer``, ``cq_direction``, ``cq_pdcp_sn18``
     - 5, 1, 1
     - cipher inputs; ``cq_pdcp_sn18`` gives a 3-byte PDCP header
   * - ``busy_index``, ``busy_hit``
     - 8, 1
     - query: ``busy_hit`` is 1 in the same cycle when a queue entry or the egress reader
       holds context ``busy_index``
   * - ``bank_rd_req``, ``bank_rd_bank``, ``bank_rd_addr``, ``bank_rd_gnt``
     - 1, 2, 8, 1
     - payload bank read request; granted in the same cycle unless the writer uses
       that bank
   * - ``bank_rd_data``
     - 128
     - read data, in the cycle after the grant
   * - ``link_rd_req``, ``link_rd_addr``, ``link_rd_gnt``
     - 1, 8, 1
     - link macro read request, granted in the same cycle by the cell pool
   * - ``link_rd_next``
     - 8
     - next cell, in the cycle after the grant
   * - ``free_valid``, ``free_ready``, ``free_head``, ``free_tail``
     - 1, 1, 8, 8
     - return of a delivered chain to the free list
   * - ``key_wr_valid``, ``key_wr_ready``, ``key_wr_index``, ``key_wr_data``
     - 1, 1, 8, 128
     - key macro write of an install

Lookup
======

The set is the XOR of the nine 6-bit slices of the key: ``set = key[5:0] ^ key[11:6] ^ ...
^ key[53:48]``. Way ``w`` of a set occupies bits ``64w+53 : 64w`` of the tag word (the key;
bits ``64w+63 : 64w+54`` are spare and written 0). Valid bits (256) and the tree
pseudo-LRU (three bits a set) are in flops. Node 0 of the tree points to the pair that
holds the victim (0 for ways 0 and 1), node 1 to the victim within ways 0 and 1, node 2
within ways 2 and 3. An access sets the nodes on its path to point away from its way.

One lookup starts every 4 core cycles, in fixed slots. The key is registered in cycle 0.

.. list-table::
   :header-rows: 1

   * - cycle
     - tag macro
     - flops
     - state macro
   * - 0
     - read the set
     - valid bits and pseudo-LRU read
     - record write-back
   * - 1
     - data out; compare 4 ways, encode the hit way, register
     -
     - sweep write, else record write-back
   * - 2
     - write the set back (new key on a miss)
     - pseudo-LRU and valid update
     - lookup read of the context
   * - 3
     - free
     -
     - sweep read

The tag write-back lands at the end of cycle 2, three cycles after the key register, so
the next lookup, four cycles later, reads the updated set and pseudo-LRU without a bypass.
The lookup latency, from the key register to the tag write-back, is 3 cycles against a
limit of 6.

A context's state is read once per PDU in cycle 2 and written once, when the PDU's payload
has been written. Between the two the PDU is a record in flight; at most two are in flight.
A lookup that hits a context with a record in flight takes the newest record's final state
in place of the macro's (the context bypass). Reassembly handles records strictly in order
and resolves the bypass when it starts a record, against the final outcome of the record
before it, so a dropped predecessor is seen. A miss whose victim has a record in flight
waits until the record retires. The two records in flight include the one waiting for the
writer. The writer builds each record's chain as its beats arrive and decides the outcome
at the last beat.

A lookup that cannot be accepted in cycle 2 repeats its round. It waits when two records
are in flight, when the writer has not taken the previous record, or when its victim has a
record in flight. Each repeat adds 4 cycles to the latency reported in
``LOOKUP_LATENCY_MAX``, which saturates at 15. With at most two records in flight, the tree
pseudo-LRU never names a way that has a record in flight, so the victim wait is a guard
that no input reaches.

The sweep reads in cycle 3 and writes in cycle 1 of the next round, so its read and write
fall between two lookup reads. It skips a context with a record in flight, including the
one made in cycle 2 of the same round. A lookup whose victim is the sweep's context sees
the sweep's write before its own read.

State word
----------

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - next_so
     - 14:0
     - bytes held of the open SDU; 0 when no SDU is open
   * - rlc_sn
     - 26:15
     - RLC SN of the open SDU
   * - head, tail
     - 34:27, 42:35
     - first and last cell of the open SDU
   * - open_tick
     - 54:43
     - tick in which the first segment was written
   * - pdcp_sn
     - 72:55
     - PDCP SN of the open SDU, from its first segment
   * - pdcp_dc
     - 73
     - D/C bit of the open SDU
   * - configuration
     - 93:74
     - ``LINK_CONFIG`` bits 19:0
   * - keyed
     - 94
     - a cipher key is installed
   * - ref_valid, ref_count
     - 95, 127:96
     - reference COUNT

``next_so`` has 15 bits because one SDU can hold all 16,384 bytes of the cell buffer.

Cells
=====

A cell is 64 bytes. Word ``w`` of cell ``c`` is address ``c`` of payload bank ``w``, so a
PDU's beats run across banks 0 to 3 in turn. Link entry ``c`` holds the next cell of the
chain in bits 7:0; bits 31:8 are written 0. The link port serves, in this order, the link
write that appends a cell (the cycle after the pop), the prefetch of the free list head's
successor, a chain return and an egress read. A pop needs no port. At any time each cell belongs to exactly one owner: the free list, one context's open
SDU, a complete SDU being written, the completion queue or the egress reader. The free list
is a chain in the link macro with its head and tail in flops; a whole chain is returned with
one link write.

Cipher
======

The datapath does one AES round per cycle with ``CIPHER_COLUMNS`` = 4 (16 S-boxes, plus 4
in the key expansion), giving 11 cycles per 128-bit keystream block: one cycle loads the
block XOR the key and ten cycles run the rounds. With 2 columns a round takes 2 cycles, on
8 S-boxes and a 64-bit holding register, and a block 21. The key expansion keeps its 4
S-boxes in both cases and restarts from the cipher key for every block. The keystream is
aligned to the PDCP header length (2 or 3 bytes) before the XOR.

The parameter was set after the first synthesis of the whole design, which is
``make synth`` at the slow corner with the flow's settings:

.. list-table::
   :header-rows: 1

   * - ``CIPHER_COLUMNS``
     - synthesized cells
     - cell area (Liberty, macros included)
     - keystream block
   * - 4
     - 51,925
     - 16,632 um2
     - 11 cycles
   * - 2
     - 49,648
     - 16,413 um2
     - 21 cycles

Two columns come nearest the planned 48,000 cells, so the design is built with
``CIPHER_COLUMNS`` = 2. Keyed data PDUs are then delivered at one beat per 21 cycles,
within the 11 to 22 cycles that the requirements accept for 0.5 to 1 round per cycle.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - period
     - setup uncertainty
   * - ``clk_core``
     - 860.16 MHz (28 x 30.72 MHz)
     - 1162.574 ps
     - 34.88 ps
   * - ``clk_dec``
     - 491.52 MHz (16 x 30.72 MHz)
     - 2034.505 ps
     - 61.04 ps
   * - ``clk_reg``
     - 100 MHz
     - 10 ns
     - 300 ps

The three clocks are asynchronous to each other. The only crossings are the ingress FIFO
pointers and the reset-state signals beside them, the register request and acknowledge,
and the reset synchronizers. Hold uncertainty is 8 ps on every clock.

A reset of either side empties the ingress FIFO in a round. The side raises its down flag
and holds its Gray pointer, the other side stops reading the pair and echoes the flag, and
only then is the pointer cleared. A side uses the other's pointer again only once its
synchronized copy reads 0 in every bit, so a pointer never jumps while the other side reads
it, and the down flag and the pointer may cross with any difference in latency. A decoder
reset starts a round only once the echo of the last round has fallen, so an old echo is
never taken for a new one. After a core reset, ``in_tready`` is held low for three
``clk_dec`` cycles past the release of the core reset in ``clk_dec``, by which time the
synchronized pool status shows the rebuilt pool. That holds because ``clk_core`` is faster
than ``clk_dec``.

Each reset is asserted asynchronously and released by the domain's reset synchronizer.
The core reset also has a synchronizer on ``clk_reg``, and the register port takes no
acknowledge while it is asserted, so an access cut by a core reset is served again.
Datapath registers have no reset; control registers reset synchronously from the
synchronized reset, so every flop but those of the reset synchronizers has a scan twin.

Test
====

Scan is inserted after synthesis: every flop but the ten of the reset synchronizers is
swapped for its scan twin and the flops are stitched into 16 chains within one flop of
equal length, ordered by domain (decoder, core, register port) and by location. A chain
that crosses from one domain to the next does so through a lockup latch; with the core
domain between the other two there are two such latches. In ``shift`` all three clock
ports run at 100 MHz from the tester, ``scan_en`` and ``test_mode`` are 1, every clock gate
passes the clock through its test enable, and the three resets are held high. The
kit's scan flop has only an inverted output, so every chain inverts at each flop.

Once the clock trees are built, each run of flops between lockup latches keeps its members
and is put in order leaf by leaf of the tree (``flow/scan_reorder.tcl``), so that
neighbours in a chain mostly share a leaf buffer and their clock skew does not eat the
scan input's hold margin. The new order is written to ``scan_chains_cts.txt`` in the build
folder.

Floorplan
=========

The block is a rectangle of aspect ratio 1.6, long edges north and south. Its size is
fixed by 56% utilization at floorplan (standard cells and macros over the core area),
from the synthesized cell area:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - macro area (tag 33.25 x 46.80, six parts of 16.72 x 84.00, link 8.36 x 42.00)
     - 10,334 um2
   * - standard cells at floorplan (run place-3, scan flops swapped)
     - 6,284 um2
   * - core area at 56%
     - 29,628 um2
   * - core
     - 217.728 x 136.080 um
   * - die, with 2.16 um between die and core
     - 222.048 x 140.400 um

RTL freeze
----------

The RTL is frozen, and with it the outline below, which the 56% utilization at floorplan
fixes. The RTL files have been unchanged since commit 64bb295, from which run place-3 and
every later run start. A later RTL change needs a reason from a report, a review or a
failing test, and leaves the outline as it is. Bench coverage is part of CI from the freeze
on.

One change has been made since the freeze, at commit f82963f. Run route-3 missed setup by
32.1 ps at the slow corner on a path from the read pointer of the parser's staging FIFO
(``u_parser.u_stage``, 16 words of 135 bits) into the reassembly: one pointer bit selected
the read mux for all 135 bits, about 330 loads behind a 480 ps buffer tree
(``runs/route3.rst``). ``slrx_fifo`` now keeps one copy of its read pointer for each slice of
``SELECT_SLICE`` bits of the word, and the staging FIFO sets 16, which gives nine copies of
four bits. Every copy counts on its own, so that synthesis does not merge them. The other
FIFOs keep one pointer. The bench, coverage and mutant runs passed again on the change
(``signoff run --only lock,design,bench,coverage,mutants``), and the outline is unchanged.

The frozen flow's scripts have had one change since the frozen design was signed off (run
rebuild-1): the post-route ECO stage is followed by the check and repair rounds of the
kit-update ECO (``eco/kit_fix_route.sh``, make target ``5_eco_fix.odb``), which route again the
nets of a marker that the held-net route did not see. The reason is run rebuild-2
(``runs/rebuild2.rst``): the same scripts from a clean checkout, on another machine, gave a
different global route, and the post-route stage's held-net route left a corner-spacing marker
that the router reported as 0 markers and the sign-off's routing check found. A round that finds
no such marker copies its input, so a build without one gives the database it gave before. RTL,
constraints and outline are unchanged.

.. list-table::
   :header-rows: 1

   * - frozen outline
     - size (um)
     - area (um2)
   * - core
     - 217.728 x 136.080
     - 29,628.4
   * - die
     - 222.048 x 140.400
     - 31,175.5

The core holds 16,618.2 um2 of cells and macros at floorplan, 56.09% of its area. Its
width and height are whole multiples of the placement site (0.054 um) and of a pair of
rows (0.540 um), which is why the figure lies just above 56%.

The eight macros stand in one row flush with the south core edge, in data-flow order
from west to east, as four pairs whose pin edges face a shared channel: tag (MY) and
state (R0), bank 0 (MY) and bank 1 (R0), bank 2 (MY) and bank 3 (R0), link (MY) and key
(R0). The macro widths add to 141.93 um; four channels of 10 um and three gaps of 2 um
between the pairs make the row 187.93 um, which leaves about 15 um at each end of the
row for the ingress logic in the west and the egress registers in the east. The band of
about 52 um above the 84 um macros holds the parser, lookup, reassembly and cipher. Each
macro has a 1 um halo, so each channel keeps 8 um of rows for the macros' input and output
registers and hold buffers. Soft blockages of 6 um at 50% density sit at the channel
mouths, so the placer doesn't pack them.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
   * - west
     - ingress stream, ``clk_dec``, ``rst_dec_n`` (173 pins)
     - M4
   * - east
     - egress data and descriptor streams (277 pins)
     - M4
   * - north
     - register port, ``clk_reg`` and ``rst_reg_n``, the test pins, and ``clk_core`` and
       ``rst_core_n`` at the centre (117 pins)
     - M5
   * - south
     - none; the macro row covers it
     -

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails on the cell rows
     - 0.018
     - 0.54
   * - M5
     - straps, also over the macros to reach their M4 pins
     - 0.12
     - 5.4
   * - M6
     - straps
     - 0.416
     - 5.4
   * - M7
     - straps
     - 0.544
     - 5.4
   * - M8, M9
     - mesh, supply only, at the layers' widest
     - 2.0
     - 12.5

Vias between M6 and M7 use a cut pitch of 0.078 um and between M8 and M9 of 0.114 um, to
keep the kit's via spacing. Signals are routed on M1 to M7. The block is fed from the
die's bump array on M9: bumps of 16 um, each rail's bumps 50 um apart, feeding the M9
straps beneath them. That bump pattern is an integration requirement. The grid above M5
was made denser after run route-2 dropped 3.6% against the 2% limit, most of it in the
vias between M5 and M9 and along M8 and M9 (``runs/route2.rst``); the earlier grid had M6 at
0.288 um, M7 at a 10.8 um pitch and M8 and M9 1.6 um wide at 25 um.
