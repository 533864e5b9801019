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
