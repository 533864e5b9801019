==================================
SLRX receive engine: Murphi models
==================================

Two Murphi models check the reassembly protocol and the lookup round before and beside
the RTL. ``make model`` translates each with Rumur, compiles the checker with
``gcc -O2 -mcx16`` and runs it with four threads and a limit of five minutes. The models
are not part of CI. They check four properties: every cell has exactly one owner, no
data is delivered twice or lost without a descriptor, records and descriptors keep their
order, and the engine cannot stop while work is waiting.

Results
=======

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time
     - state size
   * - ``reassembly.m``
     - 3,478,456
     - 14,962,496
     - 85 s
     - 154 bits
   * - ``lookup_round.m``
     - 3,147,527
     - 19,092,928
     - 62 s
     - 293 bits

Both models report no error. Times were measured with four threads on a shared machine.

Message model
=============

``model/murphi/reassembly.m`` holds one receive context and the messages that reach it:
segments from the air, cells from the pool, descriptors to the completion queue, the
egress reader that returns delivered chains, the sweep, evictions by other keys, and
host installs and flushes. Each message is taken by a rule that first checks the state
of its receiver, and a message that the state does not expect stops the check with an
error: a cell returned while it is free, a drop descriptor that carries a chain, a
superseded or no-buffer drop of an SDU that is not open, the finish of a dropped
segment, or an install that finds its context taken by another key.

The sender cuts SDUs of 1 or 3 units into segments (complete; first, middle and last;
first and last of 2 units) and puts them on an air of two places, which reorders and
loses them. The RLC SN is 1 bit, so SDUs alternate between two SNs and every SN change is
reached. A cell holds 2 units and the pool has 3 cells, so an SDU of 3 units takes two
cells and appends into a partly filled cell, and a held egress queue of 2 entries runs
the pool dry. Every data unit carries the name and offset of its SDU, and egress checks
that a delivered chain holds exactly its SDU in order. Every descriptor of a drop takes
its length off a count of units received, which must then equal the units held in the
open SDU and in the segment being written. Each SDU also records the key in force when
it opened, and a deciphered delivery must find that key still installed.

Deadlock is checked as a liveness property: from every state the engine can reach a
state with the writer idle, no host command, an empty completion queue and an idle
reader.

The model also checks the COUNT rule of the specification in its start state, for every
reference COUNT of 10 bits and every SN of 6 bits within half the SN space of the
reference, that the rule gives the sender's COUNT and that the reference stays right.
Since each arrival then moves the reference to the larger COUNT, any order of arrivals
that stays within half the SN space of the highest COUNT received is deciphered right.

Size and what is left out
-------------------------

The model runs one context, three cells of two units, SDUs of up to three units, an
air of two places, a 1-bit RLC SN and a completion queue of two entries. It leaves out
truncated and malformed segments, the reference COUNT itself (the rule is checked in the
start state instead), the bytes within a unit, and every other context, which appears
only as an eviction or as an install into the same index. A 2-bit RLC SN was tried,
and its liveness check was far from done after two minutes.

What the writer had to decide
-----------------------------

* A middle or last segment dropped for lack of a cell ends its SDU too: the SDU's
  descriptor (the bytes it held) comes first, then the segment's. A complete SDU or a
  first segment gives one descriptor.
* A complete SDU that arrives while an SDU is open builds a chain of its own and leaves
  the open SDU as it was.
* An install looks up its key, holds every later data lookup, waits until no record,
  queue entry or reader holds the context, drops an open SDU with status flushed, and
  only then writes key and state.
* An install of another key that takes the index of an evicted context waits for the
  same query before it writes its key, so the evicted context's queued PDUs keep their
  key.

Counterexamples
---------------

Each rule above was removed once to see that the model catches its absence.

.. list-table::
   :header-rows: 1

   * - rule removed
     - error found
     - bench scenario
   * - install drops the open SDU
     - deciphered with a key that it was not received under
     - first segment under key 1, install of key 2, last segment: a flushed descriptor,
       then the last segment superseded, no deciphered delivery
   * - data lookups held during an install
     - install writes a context that another key has taken
     - install waiting on a held ``eg_tready`` while misses of other keys arrive in its set:
       no lookup before the install's acknowledge, then ``COMMAND_RESULT`` names the hit
       way and the next PDU of the link is deciphered with the new key
   * - install waits for queue entries and the reader
     - deciphered with a key that it was not received under
     - rekey with three ciphered PDUs held by ``eg_tready``: they are deciphered with the
       old key and the install is acknowledged after them
   * - sweep skips a context with a segment in reassembly
     - superseded without an open SDU (the SDU is dropped twice)
     - open SDU past t-Reassembly and a following segment of it sent at each of the four
       cycle offsets across its sweep visit: one drop of the SDU, then the cell audit
   * - eviction waits for the victim's record
     - the record completes on a context that no longer exists
     - long segment of context A in reassembly while a miss picks A's way: A's segment
       completes, then A's eviction descriptor, then the new key's PDU

Cycle model
===========

``model/murphi/lookup_round.m`` runs the lookup round cycle by cycle with the slots of
the plan. Each cycle one rule takes the environment's choices (a parser record or host
command at cycle 3, whether egress runs for the round, whether the sweep finds an SDU
old) and computes every register's next value from the values of the cycle: key
register, compare stage, tags, valid bits, pseudo-LRU, the state macro with its read in
cycle 2, its sweep read in cycle 3, its sweep write in cycle 1 and record write-backs in
cycles 0 and 1, the two records in flight with their bypass flag, the writer with its
write-back register, the sweep with its pending descriptor and chain, the free list in
the link macro with head, tail and the prefetched successor of the head, the completion
queue register and the egress reader.

A reference model beside it applies each record to its key's state at once, in lookup
order. When the writer starts a record, the state it resolves (the macro's word, or
through the bypass the final state of the record before it) must equal the reference.
The sweep's read and an eviction's read must equal it too. A flag per cell tracks
ownership: a pop of an owned cell or a free of a free cell is an error, and the free
list, walked through the link array, must hold exactly the cells that nothing owns. The
prefetched successor must equal the head's link. The state macro takes at most one access
a cycle. Egress checks each delivered chain against the cells written for it.

Deadlock is checked by a count of cycles in which egress runs, work is waiting and
nothing moves (writer job, units written, write-back, queue, reader, lookups, commands,
sweep frees); it must stay below 12. Rumur's liveness check was tried on this state
space and did not finish within the five-minute limit.

Size and what is left out
-------------------------

The model runs one set of one way, two keys, three cells and SDUs of up to 3 units of
which a cell holds 2. Segments are complete (1 unit), first (1 or 2 units) and last at
SO 1 or 2. The reference COUNT is kept as its parity. Egress progress is chosen once a
round. At one set of two ways the state space passes 13 million states and the run
exceeds five minutes, so the model leaves out:

* two records of different contexts in flight at once, and the pseudo-LRU choice
  between ways (with one way every miss evicts);
* the collision of a sweep write with a record write-back in cycle 1, which needs a
  second context (the port check above is in place for it);
* middle segments, SN changes, truncated and malformed segments, which the message
  model or the bench covers;
* keys, configuration and cipher, and the byte positions of payload.

What the writer had to decide
-----------------------------

* The write-back register keeps the final state of the last record until the next
  record, if it bypasses, has started, because the bypass is resolved at start and the
  predecessor may have been written back already.
* A miss whose victim has a record in flight, like any lookup that finds two records in
  flight, repeats its whole round and changes no tag, valid bit or pseudo-LRU.
* The sweep keeps its place while its descriptor or chain is still waiting, and visits
  the same context again in the next round.
* A flush waits until no record is in flight and then counts one visit of every
  context. It ends outside cycle 3, after its last visit, so that no sweep read sees a
  valid bit that the flush clears.
* A chain returned to a free list of one cell needs no update of the prefetched
  successor for correctness: the list's head then has no valid successor, and the
  prefetch reads the new link once it is written. Setting the successor at once keeps
  the next pop from waiting for that prefetch.

Counterexamples
---------------

.. list-table::
   :header-rows: 1

   * - rule removed
     - error found
     - bench scenario
   * - bypass from the final state of the record before
     - a record starts from the macro's word of a context whose first record has not
       been written back
     - two subPDUs of one new key in consecutive rounds (first segment, then last), and a
       first segment dropped for no buffer followed at once by its last segment, which
       must be superseded
   * - sweep skips the record made in cycle 2 of its round
     - the sweep reads the word of a context that a record is changing
     - expired open SDU and a segment of the same context looked up in the round of its
       sweep visit, at each phase: one drop of the SDU, then the cell audit
   * - flush ends outside cycle 3
     - sweep visits a key that the table does not hold
     - flush with open SDUs, then a PDU of a flushed key in the first round after the
       acknowledge: it misses and is delivered unkeyed
   * - a complete SDU beside an open one builds its own chain
     - SDU longer than two cells
     - complete SDU between the first and last segment of an open SDU of the same context,
       then the last segment; both delivered, then the cell audit
