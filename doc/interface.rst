=====================================
SLRX receive engine: interface
=====================================

The engine ``slrx`` takes decoded sidelink transport blocks on the ingress stream, splits
them into MAC subPDUs, reassembles RLC-UM segments into PDCP PDUs, deciphers them with
128-NEA2 and delivers them on the egress streams, each with a descriptor. This page gives
everything that can be seen at the ports and registers. The implementation is described
in the plan (``plan.rst``).

Conventions
===========

Byte 0 of a beat is ``tdata[7:0]`` and is the first byte on the air. Within a byte, bit 7
is the first bit on the air, so a field that the 3GPP specifications draw from the left of
a byte starts at bit 7. Multi-byte fields are sent most significant byte first.

Every interface is synchronous to one clock. A transfer on a valid/ready pair takes place
on a rising clock edge at which both are 1. As AXI4-Stream requires, a valid that has been
raised stays raised, with its payload unchanged, until the transfer.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 860.16 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``clk_dec``
     - in
     - 1
     -
     - decoder-side clock, 491.52 MHz
   * - ``rst_dec_n``
     - in
     - 1
     - async
     - decoder-side reset, active low
   * - ``clk_reg``
     - in
     - 1
     -
     - register port clock, 100 MHz
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``in_tvalid``
     - in
     - 1
     - clk_dec
     - ingress beat valid
   * - ``in_tready``
     - out
     - 1
     - clk_dec
     - ingress beat accepted
   * - ``in_tdata``
     - in
     - 128
     - clk_dec
     - transport block bytes
   * - ``in_tkeep``
     - in
     - 16
     - clk_dec
     - byte enables
   * - ``in_tlast``
     - in
     - 1
     - clk_dec
     - last beat of a transport block
   * - ``in_tuser``
     - in
     - 24
     - clk_dec
     - SCI layer-1 IDs, first beat of a block only
   * - ``eg_tvalid``
     - out
     - 1
     - clk_core
     - egress data beat valid
   * - ``eg_tready``
     - in
     - 1
     - clk_core
     - egress data beat accepted
   * - ``eg_tdata``
     - out
     - 128
     - clk_core
     - PDCP PDU bytes
   * - ``eg_tkeep``
     - out
     - 16
     - clk_core
     - byte enables
   * - ``eg_tlast``
     - out
     - 1
     - clk_core
     - last beat of a PDU
   * - ``eg_desc_tvalid``
     - out
     - 1
     - clk_core
     - descriptor valid
   * - ``eg_desc_tready``
     - in
     - 1
     - clk_core
     - descriptor accepted
   * - ``eg_desc_tdata``
     - out
     - 128
     - clk_core
     - descriptor
   * - ``reg_req``
     - in
     - 1
     - clk_reg
     - register request
   * - ``reg_we``
     - in
     - 1
     - clk_reg
     - 1 for a write
   * - ``reg_addr``
     - in
     - 12
     - clk_reg
     - byte address; bits 1:0 are ignored
   * - ``reg_wdata``
     - in
     - 32
     - clk_reg
     - write data
   * - ``reg_ack``
     - out
     - 1
     - clk_reg
     - register acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - clk_reg
     - read data, valid while ``reg_ack`` is 1
   * - ``scan_en``
     - in
     - 1
     - tester
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - tester
     - 1 in scan test; clock gates then pass the clock
   * - ``scan_in``
     - in
     - 16
     - tester
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - tester
     - scan chain outputs

``scan_en`` and ``test_mode`` must be 0 in functional operation. In scan shift all three
clock ports are driven from the tester at 100 MHz and the three resets are held high.

Ingress
=======

A transport block is one AXI4-Stream packet, from its first beat to the beat with
``in_tlast``. Every beat but the last carries 16 bytes, with ``in_tkeep`` all ones. The last
beat carries 1 to 16 bytes, with ``in_tkeep`` set from bit 0 upwards. The engine reads the
length of a beat as the number of ``in_tkeep`` bits set from bit 0 without a gap. A beat
other than the last that carries fewer than 16 bytes ends the block: its bytes up to the
gap are parsed as the last bytes of the block, a subPDU that they leave incomplete is
dropped as truncated, the block is counted once in ``BLOCKS_MALFORMED``, and the rest of
the packet is discarded.

``in_tuser`` is read on the first beat of a block only: bits 7:0 are the SCI's layer-1
source ID and bits 23:8 its layer-1 destination ID.

SL-SCH MAC PDU
--------------

The block starts with the 4-byte SL-SCH subheader: byte 0 holds V in bits 7:4 and R in
bits 3:0, bytes 1 and 2 hold the 16-bit SRC and byte 3 the 8-bit DST. R bits, here and in
the MAC, RLC and PDCP headers below, are ignored. A block whose V is
not 0, or which is shorter than 4 bytes, is malformed: it is counted in
``BLOCKS_MALFORMED`` and discarded whole. ``BLOCKS`` counts every block, malformed or not.

MAC subPDUs follow. Each starts with a subheader whose first byte holds R (bit 7),
F (bit 6) and LCID (bits 5:0). With F = 0 the next byte is an 8-bit L; with F = 1 the next
two bytes are a 16-bit L. L bytes of payload follow.

.. list-table::
   :header-rows: 1

   * - LCID
     - handling
   * - 0 to 19
     - logical channel data: the payload is one RLC UMD PDU and goes to lookup
   * - 20 to 62
     - skipped by its L field, and counted once its subheader is complete
   * - 63
     - padding: the rest of the block is ignored

A subPDU whose subheader or payload runs past the end of the block is truncated. A data
subPDU whose payload is cut gets a descriptor with status truncated (see below); one whose
subheader is cut produces nothing.

Lookup key
----------

The 24-bit source ID is the MAC SRC above the SCI's 8 bits, and the 24-bit destination ID
is the MAC DST above the SCI's 16 bits. The 54-bit key is ``{source, destination, LCID}``:
source in bits 53:30, destination in bits 29:6 and LCID in bits 5:0.

RLC UMD PDU
-----------

The SN length of each context is 6 or 12 bits (its configuration). SI is bits 7:6 of the
first byte.

.. list-table::
   :header-rows: 1

   * - SI
     - meaning
     - 6-bit SN header
     - 12-bit SN header
   * - 00
     - complete SDU
     - 1 byte, no SN
     - 1 byte, no SN
   * - 01
     - first segment
     - 1 byte: SN in bits 5:0
     - 2 bytes: SN in byte 0 bits 3:0 and byte 1
   * - 11
     - middle segment
     - 3 bytes: SN, then 16-bit SO
     - 4 bytes: SN, then 16-bit SO
   * - 10
     - last segment
     - 3 bytes: SN, then 16-bit SO
     - 4 bytes: SN, then 16-bit SO

A UMD PDU is malformed when L is shorter than its header plus one data byte, when a complete
SDU or first segment is shorter than its header plus the PDCP header, or when a middle or
last segment has SO 0. A malformed PDU gets a descriptor with status malformed and leaves
the context's state unchanged.

PDCP PDU
--------

The reassembled SDU is a PDCP PDU. Its PDCP SN length is 12 or 18 bits (the context's
configuration). Bit 7 of byte 0 is D/C. A 12-bit SN is byte 0 bits 3:0 and byte 1, with a
2-byte header; an 18-bit SN is byte 0 bits 1:0, byte 1 and byte 2, with a 3-byte header.
A control PDU (D/C = 0) is delivered as received, with status control. A data PDU (D/C = 1)
of a keyed context is deciphered from the byte after the PDCP header to its end; the
header is delivered in the clear. Integrity protection is not handled: a MAC-I, if
present, is deciphered with the data, as the PDCP specification orders.

Reassembly
==========

Each context reassembles one SDU at a time, with its segments in SO order.

.. list-table::
   :header-rows: 1

   * - segment
     - context has no open SDU
     - context has an open SDU
   * - complete (SI 00)
     - delivered
     - delivered; the open SDU is left as it is
   * - first (SI 01)
     - opens an SDU with its SN
     - the open SDU is dropped (superseded), then a new SDU opens
   * - middle (SI 11)
     - dropped (superseded)
     - appended if SN matches and SO equals the bytes held; otherwise the open SDU is
       dropped (superseded) and then the segment is dropped (superseded)
   * - last (SI 10)
     - dropped (superseded)
     - as middle, and a matching segment completes the SDU, which is delivered

A dropped segment and a dropped SDU get one descriptor each. The length of a drop
descriptor is the number of SDU data bytes discarded (for a dropped open SDU, the bytes it
held). An SDU is limited by the cell buffer: 256 cells of 64 bytes, shared by every context.
Segments are packed end to end, so an SDU takes ceil(bytes / 64) cells. A dropped SDU's
chain is returned at the drop, and a delivered PDU's once egress has read its last word.
When no cell is free for a segment's data and no chain is being returned, the segment and
the SDU that it belongs to are dropped with status no buffer. While a chain is being
returned the segment waits for it. A first segment that finds no cell free first drops the
open SDU that it supersedes and then waits for that SDU's cells. A truncated subPDU leaves
the context as it was, including an open SDU that the subPDU would otherwise have
superseded, unless it is a first segment that had already dropped that SDU for its cells,
which leaves the context with no open SDU.

An open SDU expires when it has been open for t-Reassembly. The sweep visits every context
in increasing index, once each 256 lookup rounds (1,024 core cycles), and drops an SDU whose
age in ticks is at least the context's t-Reassembly (status expired). A tick is
``TICK_DIVIDER + 1`` core cycles. The age is counted from the tick in which the first
segment was accepted, modulo 4,096 ticks. t-Reassembly must therefore not exceed
4,096 - 1,024 / (``TICK_DIVIDER`` + 1) ticks, because a larger value may never expire.

COUNT and deciphering
=====================

Each context keeps a reference COUNT, the highest COUNT received. With an SN of n bits,
reference SN ``r`` (the low n bits of the reference) and reference HFN ``h`` (the rest), a
received SN ``s`` gets:

* HFN ``h + 1`` when ``r - s > 2^(n-1)``,
* HFN ``h - 1`` when ``s - r >= 2^(n-1)``,
* HFN ``h`` otherwise,

and COUNT is ``{HFN, s}`` on 32 bits. The reference becomes that COUNT when it is larger.
A context that has no reference (created by a data PDU, see Contexts) takes its first data
PDU's COUNT as ``{0, s}`` and that becomes its reference. The COUNT is computed when the
PDU completes, in the order in which the PDUs of the context complete.

128-NEA2 is AES-128 in counter mode. The first counter block is
``COUNT[31:0] || BEARER[4:0] || DIRECTION || 0^26 || 0^64`` and each following block adds 1
to its low 64 bits. Ciphered byte ``j`` (counting from the first byte after the PDCP header)
is XORed with byte ``j`` of the keystream, byte 0 being the most significant byte of the
first AES output block. The keystream has one block for every 16 bytes of the PDU that
follow the header, so the low 64 bits never carry into the upper half. The test data of
128-EEA2 in 3GPP TS 33.401, Annex C, apply, because 128-NEA2 is the same algorithm.

Contexts
========

The engine holds 256 receive contexts in 64 sets of 4 ways. The context index is
``{set, way}``; the set is a fixed XOR fold of the 54-bit key (plan, Lookup). A data subPDU
whose key is held uses that context (a hit). A miss takes the least recently used way of
the set (tree pseudo-LRU). ``rst_core_n`` sets every node to 0, so way 0 is a new set's
first victim, and a flush leaves the trees as they are. If that way holds a valid context,
the context is evicted: its
open SDU, if any, is freed, and one descriptor with status evicted reports the old key,
whether it had a cipher key, its reference COUNT and the bytes freed. The new context
starts with ``DEFAULT_CONFIG`` as it stands when its lookup completes, no cipher key and no
reference, so its PDUs are delivered
as received with status unkeyed.

A key install (``COMMAND`` = 1) looks up the key in ``LINK_SRC``, ``LINK_DST`` and
``LINK_LCID`` in the same way, evicting a valid victim on a miss. While the install is in
progress no data subPDU is looked up. The install then waits until no PDU of that context
is being reassembled, waits in the completion queue or is being read by egress, so PDUs
received under the old key are deciphered with it. If the context holds an open SDU, that
SDU is dropped with status flushed. The install then writes ``LINK_CONFIG``, the reference
COUNT ``LINK_COUNT`` and, if ``LINK_CONFIG[31]`` is set, the key ``KEY0`` to ``KEY3``.
With ``LINK_CONFIG[31]`` clear the context has no key and its PDUs are delivered unkeyed.

The steps of an install are issued in this order: the eviction descriptor, if any; the
wait; the flushed descriptor, if any; the key write; the state write. The command finishes
with the state write.

A flush (``COMMAND`` = 2) stops new lookups, lets the PDUs in reassembly complete, drops
every open SDU with status flushed, in increasing context index from where the sweep
stands, and then invalidates every context.

Ordering and shared resources
=============================

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - two data subPDUs of one context
     - handled in arrival order; the second sees the first's state update at the full rate
   * - data subPDU and install of one key
     - in the order in which they reach lookup; an install holds lookups of data from its
       own lookup until its writes have finished
   * - data subPDU and flush
     - subPDUs looked up before the flush complete as usual; later ones are looked up after
       the flush, against an empty table
   * - sweep and a data subPDU of one context
     - the sweep skips a context that has a PDU in reassembly; a subPDU looked up after the
       sweep has dropped an SDU sees the context with no open SDU
   * - eviction and sweep of one context
     - the eviction sees the sweep's update; an SDU is dropped once
   * - a miss whose victim has a PDU in reassembly
     - the miss waits until that PDU completes
   * - reassembly writes and egress reads on one payload bank
     - the write goes first; the read waits one cycle
   * - descriptors from reassembly, sweep, eviction and flush
     - issued one at a time in the order of the events that make them

Egress
======

Every PDU, delivered or dropped, gets one descriptor, and so does every eviction of a valid
context. Descriptors are issued in completion order. An eviction is reported when the
subPDU or install that made it reaches reassembly, after the descriptors of everything
looked up before it. The descriptor of a delivered PDU is
offered at least one cycle before its first data beat, and its data beats follow in
order. Bytes of a beat whose ``eg_tkeep`` bit is 0 are driven 0. A delivered
PDU is sent with byte 0 at ``eg_tdata[7:0]`` of its first beat; every beat but the last
carries 16 bytes, and ``eg_tkeep`` is set from bit 0 upwards. The two channels are
independent: the fabric must not make ``eg_tready`` wait for a descriptor transfer, or
``eg_desc_tready`` wait for a data transfer.

A data PDU of a keyed context is delivered at one beat per keystream block: 21 core
cycles in this build, which has 2 cipher columns (11 with 4). Other PDUs are delivered at
up to one beat per cycle.

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3:0
     - status
     - see below
   * - 11:4
     - context
     - context index ``{set, way}``
   * - 65:12
     - key
     - the context's 54-bit key
   * - 81:66
     - length
     - delivered: PDU bytes; dropped: data bytes discarded; evicted: bytes freed;
       truncated: the payload bytes received after the RLC header; malformed: L minus the
       RLC header length, at least 0
   * - 113:82
     - count
     - delivered data PDU: its COUNT; evicted: the reference COUNT, 0 if it has none;
       otherwise 0
   * - 114
     - keyed
     - the context had a cipher key
   * - 127:115
     - reserved
     - 0

.. list-table::
   :header-rows: 1

   * - status
     - name
     - meaning
   * - 0
     - deciphered
     - delivered, deciphered with the context's key
   * - 1
     - unkeyed
     - delivered as received: the context has no key
   * - 2
     - control
     - delivered as received: a PDCP control PDU
   * - 3
     - superseded
     - dropped: a segment was missing or out of order
   * - 4
     - expired
     - dropped: t-Reassembly ran out
   * - 5
     - evicted
     - a valid context was evicted
   * - 6
     - no buffer
     - dropped: no free cell
   * - 7
     - truncated
     - dropped: the transport block ended inside it
   * - 8
     - malformed
     - dropped: its RLC or PDCP header is invalid
   * - 9
     - flushed
     - dropped by a flush or a key install

Register port
=============

The register port uses a four-phase handshake on ``clk_reg``. The host raises ``reg_req``
with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable. The engine raises ``reg_ack``, with
``reg_rdata`` valid for a read. The host lowers ``reg_req``, and the engine then lowers
``reg_ack``. The host starts the next access only after ``reg_ack`` has fallen. An access
takes several register clock cycles, because every register lives in the core domain. A
write to ``COMMAND`` is acknowledged when the command has finished.

Reads of an unmapped address and of ``COMMAND`` return 0, and ``reg_rdata`` is 0 when a
write is acknowledged. Writes to an unmapped address or to a read-only register are
acknowledged and ignored. Bits outside a register's fields read 0 and are ignored on
write. A write to ``COMMAND`` of a value other than 1 or 2 is acknowledged at once.
``COMMAND_RESULT`` changes only when an install finishes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x534C5258
     - block identifier
   * - 0x004
     - DEFAULT_CONFIG
     - RW
     - 0x00003201
     - configuration of contexts made by a miss (layout as LINK_CONFIG bits 19:0)
   * - 0x008
     - TICK_DIVIDER
     - RW
     - 0x14FFF
     - bits 19:0: core cycles per tick minus 1 (reset: 100 us ticks); a write takes
       effect on the tick in progress
   * - 0x00C
     - STATUS
     - RO
     - 0
     - bit 0: ready (cell pool initialized)
   * - 0x010 to 0x01C
     - KEY0 to KEY3
     - RW
     - 0
     - key bytes 0 to 15; byte 0 in KEY0 bits 31:24
   * - 0x020
     - LINK_SRC
     - RW
     - 0
     - bits 23:0: source ID of the install
   * - 0x024
     - LINK_DST
     - RW
     - 0
     - bits 23:0: destination ID of the install
   * - 0x028
     - LINK_LCID
     - RW
     - 0
     - bits 5:0: LCID of the install
   * - 0x02C
     - LINK_CONFIG
     - RW
     - 0
     - bit 0: RLC SN of 12 bits (else 6); bit 1: PDCP SN of 18 bits (else 12);
       bits 6:2: BEARER; bit 7: DIRECTION; bits 19:8: t-Reassembly in ticks;
       bit 31: install the key
   * - 0x030
     - LINK_COUNT
     - RW
     - 0
     - reference COUNT of the install
   * - 0x040
     - COMMAND
     - WO
     -
     - 1: install; 2: flush; other values do nothing
   * - 0x044
     - COMMAND_RESULT
     - RO
     - 0
     - bits 7:0: context of the last install; bit 8: it was a hit; bit 9: a valid
       context was evicted
   * - 0x080
     - BLOCKS
     - RO
     - 0
     - transport blocks received
   * - 0x084
     - BLOCKS_MALFORMED
     - RO
     - 0
     - blocks discarded for a bad SL-SCH subheader or a short beat
   * - 0x088
     - SUBPDUS_SKIPPED
     - RO
     - 0
     - subPDUs skipped for their LCID
   * - 0x08C
     - LOOKUPS
     - RO
     - 0
     - data subPDUs looked up
   * - 0x090
     - LOOKUP_HITS
     - RO
     - 0
     - data lookups that hit
   * - 0x094
     - EVICTIONS
     - RO
     - 0
     - valid contexts evicted, by data lookups and installs
   * - 0x098
     - LOOKUP_LATENCY_MAX
     - RO
     - 0
     - bits 3:0: the longest time in core cycles from a lookup's key register to its tag
       write-back since reset
   * - 0x09C
     - WRITE_BEATS
     - RO
     - 0
     - payload beats written into the cell buffer
   * - 0x0A0
     - WRITE_CYCLES
     - RO
     - 0
     - core cycles in which reassembly held a payload beat of a PDU body, written or
       waiting to be written
   * - 0x0C0 to 0x0E4
     - DESCRIPTORS0 to DESCRIPTORS9
     - RO
     - 0
     - descriptors accepted on egress, one counter per status (0x0C0 + 4 x status)

Counters are 32 bits, wrap, and are cleared only by ``rst_core_n``. ``WRITE_CYCLES``
divided by ``WRITE_BEATS`` gives the core cycles per payload write while reassembly is
fed, so the input's own rate does not enter it; the staging FIFO is empty in the cycles it
leaves out. Only beats of a PDU that is being written are counted (a complete SDU, a first
segment, or a matching middle or last segment), up to the point where it runs out of cells.

Resets
======

Each domain has its own reset. A reset is asserted asynchronously and released
synchronously to its clock. No port accepts a transfer while the logic behind it is in
reset: ``in_tready`` is 0 while either ``rst_dec_n`` or ``rst_core_n`` is asserted,
``eg_tvalid`` and ``eg_desc_tvalid`` are 0 while ``rst_core_n`` is asserted, and ``reg_ack``
stays 0 while ``rst_reg_n`` is asserted.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - ``rst_dec_n``
     - The ingress FIFO empties, and beats still in it are lost. A block of which the core
       has taken a beat, but not its last, ends as cut short: the subPDU in progress is
       dropped with status truncated and its cells are freed. While the core side is ready,
       ``in_tready`` rises within 32 ``clk_dec`` cycles of the release.
   * - ``rst_core_n``
     - Every context, counter, queue and register of the core domain is cleared, the
       ingress FIFO empties, and the cell pool is rebuilt (256 cycles). ``in_tready`` is 0
       until both sides are out of reset and the pool is ready, and rises within 450 ns of
       the release. If the decoder was in the middle of a block, the rest of that block,
       through ``in_tlast``, is accepted and discarded. A register access that was waiting
       for the core, or was in progress, is served from its start after the release, so a
       ``COMMAND`` write runs after the reset. An access is complete once ``reg_ack`` has
       risen.
   * - ``rst_reg_n``
     - The register side returns to idle. A command that the core is running is finished
       but not acknowledged, so no acknowledge of an old access completes a new one. The
       first access after the release is served normally.
