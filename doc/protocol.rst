Larache-IECC protocol
=====================

Every arbiter command holds a request-table entry from acceptance until its
work is finished. An entry needs the check line of its data line in the
check-line cache, and it pins the way that holds it, so the check words it
reads or writes cannot be evicted underneath it. Reads and writes go to the
scheduler as whole lines. Partial writes read the old line, merge their
strobed bytes into it and then leave as full-line writes. This document
gives the rules that the request table, the check-line cache, the merge
engine and the write egress follow, and the two Murphi models that check
them. Port behaviour is specified in Larache-IECC interface.

Request table
-------------

An entry is allocated when a command is accepted: a write on ``arb_wc``,
together with a free write-buffer slot, and a read on ``arb_rc``. Age is the
cycle of acceptance, and a write and a read accepted in the same cycle count
the write as older. The table keeps exact age order (an age matrix).

A write entry is incomplete until the last beat of its line is in the write
buffer. Beats are taken in command order, so writes complete in age order.
A complete line with all 64 strobes set is a full-line write; any other
complete line is a partial write.

A read entry retires when the last beat of its line leaves the read-return
buffer for ``arb_rr``, or passes it on the bypass. Up to four beats of the
line, the last one included, can then still be waiting for ``arb_rr``. A
write entry retires when its check word has been written into the
check-word bank. Its write-buffer slot is free in the cycle after the
egress has read beat 7 of the line from the buffer, when up to four beats
of the line, beat 7 included, can still be waiting for ``sch_wd``.

Check-line cache and pinning
----------------------------

Data line ``L`` belongs to check line ``C = L[23:3]`` and uses word
``L[2:0]`` of it. The cache has 2 ways of 32 sets, and each way has its own
check-word bank. An entry whose check line is resident takes a pin on that
way (a pin count per way) and becomes the most recently used way of the
set. An entry of a missing check line waits without a pin.

Miss handling
~~~~~~~~~~~~~

A single miss engine serves the oldest waiting entry whose check line is
neither resident nor being filled. It needs a way of the set with a pin
count of 0. It takes an invalid way first, then the least recently used
way, then the other way. If the victim is dirty, its 8 check words are read
from the bank (through the holding-register compare) and sent as one line
write to ``CHECK_BASE + C``. The new check line is then read with the id
reserved for fills, and its 8 beats are written into the bank at
``{set, 0..7}`` as they arrive. The way is then valid, clean and most
recently used, and every entry waiting for that check line takes a pin on
it in arrival order.

A miss waits on a set while one of its entries waits for a check line that
is neither resident nor being filled. While a miss waits on a set, no entry
may take a new pin on the least recently used way of that set (DR-10). This
holds for new commands and for entries that were held back earlier. Such an
entry waits without a pin even though its check line is resident, and it is
not a miss. When the miss engine has taken its victim, the entry pins the
way if its check line is still resident and becomes a miss otherwise.

Because the least recently used way gets no new pin and does not change
while a miss waits, the miss waits only for the pins that way already
holds, at most ``REQ_ENTRIES - 1``.

Unpinning
~~~~~~~~~

A read unpins when its check word has been read for its line. A write
unpins when its check word has been written into the bank. A check word in
the write-holding register does not count. A partial write keeps its pin
through the old-line read and the merge.

Issue order
-----------

An entry issues to the scheduler only while it holds its pin.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - command
     - issued when
   * - line read
     - the entry is pinned, a read-return slot is free (it is reserved,
       ``sch_cmd_id = {1'b0, slot}``), and every older write of the line
       has issued its full-line write
   * - old-line read of a partial write
     - the write is complete and pinned, a read-return slot is free, and
       every older write of the line has issued its full-line write
   * - full-line write
     - the write is complete (or merged) and pinned, every older write of
       the line has issued, and every older read of the line has read its
       check word

Writes of one line therefore issue in arrival order. Requests of different
lines issue in any order. The scheduler keeps same-address order, so a
read returns the data of exactly the writes issued before it.

The last row differs from the first statement of the rule, under which a
write waited only until every older read of the line had issued. The
message model showed that this is not enough (counterexample M1 below). The
older read's data can return from the scheduler after the write's check word
has reached the holding register or the bank, and the read is then decoded
against the new check word. This holds for both full-line writes and merged
partial writes.

Write egress and check words
----------------------------

Lines are sent on ``sch_wd`` in the order of their write commands. The
check bytes of a line are collected as its beats are encoded. When the last
beat is encoded, the check word enters the single write-holding register and
is written into the bank in the next cycle in which the bank is free. Every
check-word read compares its address with the holding register and takes
the held word on a match (DR-02).

The egress does not read the last beat of a line from the write buffer while
the holding register is full. Without this stall the next line's check
word overwrites a word that the bank has not yet taken (counterexample P1).
Check words therefore reach the bank in write-command order, and a younger
read of the line cannot reach its check-word read before the word is in the
holding register, because the scheduler returns that read only after the
write's last beat.

Partial writes and the merge chain
----------------------------------

A complete partial write W1 that is pinned and has no older unissued write
of its line reads the old line into a reserved read-return slot. The old
line lands there corrected, with its flags. The merge engine then runs over
beats 0 to 7 and, within each beat, over the writes of the chain, one cycle
per write.

The chain is W1 followed by the writes of the same line that come directly
after it in age order, as long as each is a complete partial write that is
waiting, up to 4 writes. The chain ends at the first later write of the
line that is a full-line write or is still incomplete. The first statement
of the rule let any waiting partial write of the line join, which skips a
full-line write between two partial writes and loses its data
(counterexample M2). A partial write that is not in a chain waits until the
previous write of its line has issued and then reads the line from DRAM
itself.

Merge pipeline
~~~~~~~~~~~~~~

Counting from the cycle in which step ``(beat i, write k)`` presents its
addresses on port B:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - action
   * - 0
     - write buffer port B reads slot ``k`` beat ``i``. For the first write
       of the chain, read-return buffer port B reads beat ``i`` of the old
       line.
   * - 1
     - macro outputs
   * - 2
     - captured at the macros. Merge logic: merged byte = new byte where
       strobed, else old byte; predicted parity likewise from the parities;
       compare of the predicted with the actual parity (merge parity
       alarm). The result goes into the merge register.
   * - 3
     - the merge register is written through write buffer port A into slot
       ``k`` beat ``i``, with the parity and a strobe field of all ones
       (all zeros if poisoned)

The old beat of the first write is the captured read-return word. For every
later write of the chain it is the merge register, which holds the merged
beat ``i`` of the previous write in the very cycle in which that beat is
written through port A. Port B would return the word from before that
write, so the value is forwarded and never read back. The parity and the
poison flag travel with the forwarded beat.

The merge has priority over egress on write buffer port B and over read
return on read-return port B. Ingress beats wait in the skid buffer while
the merge writes port A.

A write of the chain becomes a full-line write only after its last merged
beat has been written through port A. From then on it issues and is sent
like any full-line write, in arrival order. An egress read of a beat in the
cycle in which its merged value is written would send the unmerged word.

Poison
~~~~~~

An old beat that is uncorrectable and not fully covered by the first
write's strobes gives a poisoned merged beat. The flag travels with the
merge register through the chain and is cleared only by a write whose
strobes cover the whole beat. Two writes that together cover a beat, each
in part, leave it poisoned. A poisoned beat is stored with an all-zero
strobe field, and its check byte at egress is the computed byte XOR 0x03.

Model checking
--------------

Two Murphi models, checked with Rumur, cover the rules above. ``make
model`` generates each verifier with 4 threads, compiles it with
``-O2 -mcx16`` and fails if either model reports an error or does not finish
within 300 s.

Message model
~~~~~~~~~~~~~

``model/messages.m`` models the messages between the arbiter, the request
table, the check-line cache and its miss engine, the write egress, the
write-holding register and the scheduler. A line is one unit, and the
read-return of a line and its check-word read are one step. The scheduler
serves its commands in any order that keeps same-address order. A message
that its receiver does not expect in its state is an error.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - property
     - check
   * - ownership
     - every pinned entry sees its check line in its way; pin counts match
       the table; a way being filled holds no pin; no check line is in two
       ways; the victim of a miss holds no pin; a check word reaches the
       bank only in a way that holds its check line
   * - data
     - every read returns the data of the newest older write; every line
       read from DRAM (reads and old-line reads) decodes against the check
       word of the data it reads; every merged line equals the ordered
       writes; when the table, the scheduler and the holding register are
       empty, DRAM holds the data of every write and every stored check
       word matches its line
   * - order
     - through the data checks, with the scheduler free to reorder
       different addresses
   * - deadlock
     - Rumur's deadlock check (no state without a move other than to itself)
   * - starvation
     - bounded wait for a miss: no entry takes a new pin on the least
       recently used way while a miss waits and the engine is idle

Size: 3 entries, 2 read-return slots, 3 write-buffer slots, 1 set of 2 ways,
3 check lines, 4 data lines (lines 0 and 1 share check line 0, line 2 is in
check line 1 and line 3 in check line 2), 2 bytes of 1 bit per line,
chains of up to 3 writes, and a scheduler holding up to 3 commands. Reads go
to every line. Writes go to line 0 with any strobes, and each write inverts
the bytes it strobes, so that a stale value always differs from the
expected one.

Pipeline model
~~~~~~~~~~~~~~

``model/pipeline.m`` models the merge and forwarding pipeline cycle by
cycle: the write-buffer slots of two writes with port A and port B (one-cycle
read, captured at the macro, no conflict handling), the read-return slot of
the old line, the merge register, the chain, the ingress skid buffer of the
second write, the egress with its skid buffer, the write-holding register
and the check-word bank with a read port that the environment keeps busy at
will. One rule is one clock edge, and its arguments are the neighbours'
inputs of that cycle (``arb_wd_valid``, the start of the old line on
``sch_rd``, ``sch_wd_ready`` and a check-word read). The second write
arrives at any time, so it joins the chain, or is a full-line write, or
reads the line back from DRAM after the first write and merges again.

It checks that every merged beat equals the byte-wise merge of the old beat
with every chained write in order, that poison is set and cleared as stated,
that no merge parity alarm or write-buffer parity error occurs, that every
beat and check byte on ``sch_wd`` is the expected one, that no ingress beat
is lost, that a check-word read returns the newest check word, and that the
last line and its check word are in DRAM and in the bank at the end. Its
liveness property requires that the end can be reached from every state.

Size: 2 beats per line, 2 bytes of 1 bit per beat, chains of up to 2
writes. The old line is 0 with any pattern of uncorrectable beats, and the
writes take any strobes and invert the bytes they strobe.

Results
~~~~~~~

Measured with ``make model`` at commit 530f1f0 (Rumur 2025.02.02 from the
Debian package, 4 threads, verifiers built by gcc 12.4 with ``-O2 -mcx16``):

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time
     - result
   * - messages
     - 18,406,047
     - 70,205,012
     - 208 s
     - no error
   * - pipeline
     - 280,080
     - 4,451,520
     - 23 s
     - no error, liveness proved

``make model`` took 244 s in all, compilation included. The states and
rules fired are the same as in the run before, which took 234 s. Each model also
reports cover points, and every one of them was reached (a miss waiting with
both ways pinned, a dirty write-back, a chain of two partial writes, a read
waiting while its check word is held; in the pipeline a chain, a merge
against the line read back, a forwarded beat, a poisoned beat, a check-word
read served by the holding register).

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The message model does not model beats, byte parity, poison, resets,
``CHECK_BASE``, ids, the order of lines on ``arb_rr`` or the skid buffers.
Its read return and check-word read are one step. The three cycles between
them in the RTL are covered by the rule that a write waits for the check-word
reads of older reads, and by the stall that keeps the holding register from
being overwritten. A write-back is sent together with its command, and only
one write-back may be outstanding, so a miss with a dirty victim waits until
the scheduler has taken the previous write-back. Only line 0 is written.
A check of liveness (every state can drain the table) did not finish at
this size in 10 minutes, so the message model checks deadlock and the bounded
wait but not liveness.

The pipeline model has one line and two writes, so chains of 3 or 4 writes
are not checked, and the read-return port B traffic to the arbiter is not
modelled. The read pipeline is reduced to the writes of the old line into
its read-return slot, one beat per cycle.

Counterexamples
~~~~~~~~~~~~~~~

Three counterexamples against the first statement of the rules were found,
and each led to a rule above.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - id
     - trace
     - rule
   * - M1
     - Read R of line 0 accepted, then a partial write W of line 0. R
       issues. W reads and merges its old line and issues its full-line
       write, which is allowed because R has issued. W's line is sent and
       its check word enters the holding register. The scheduler then
       returns R's line with the old data, and R's check-word read takes
       W's check word from the holding register: the line is decoded
       against the check word of other data (12 steps).
     - A full-line write waits until every older read of its line has read
       its check word.
   * - M2
     - Partial write W1, full-line write Wf and partial write W2 of line 0
       are accepted in that order and complete. W1 reads its old line and
       starts its merge, and W2 joins the chain although Wf lies between
       them. W2's merged line is built on W1's data and loses Wf's bytes
       (11 steps).
     - A chain holds only the same-line writes that follow W1 directly in
       age order, and ends at the first full-line or incomplete write.
   * - P1
     - W1 is merged and sent, and its check word enters the holding
       register. Check-word reads keep the bank busy. W2, a full-line write
       of the same line, is sent right behind it, and its last check byte
       is encoded while the holding register still holds W1's word
       (16 cycles).
     - The egress does not read the last beat of a line while the holding
       register is full.

Seeded errors
~~~~~~~~~~~~~

To see that each model fails, one rule at a time was broken in a copy of
the model. Every copy failed:

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - model
     - rule broken
     - failure
   * - messages
     - a write waits only until older reads of its line have issued
     - line decoded against a check word of other data (counterexample M1)
   * - messages
     - any waiting partial write of the line joins the chain
     - chained merge differs from the ordered writes (counterexample M2)
   * - messages
     - no DR-10 restriction on pinning
     - new pin on the least recently used way while a miss waits (15 steps)
   * - messages
     - no holding-register compare on check-word reads
     - line decoded against a check word of other data (13 steps)
   * - pipeline
     - no egress stall on a full holding register
     - check word completed while the holding register is full
       (counterexample P1)
   * - pipeline
     - no forward: every write of the chain takes its old beat from the
       read-return slot
     - merged beat differs from the byte-wise merge (8 cycles)
   * - pipeline
     - a chain write becomes a full-line write when its last merge read is
       issued
     - egress sends a beat whose check byte does not carry its poison
       (10 cycles)
   * - pipeline
     - the poison flag is not forwarded with the merge register
     - merged beat poison differs from the old beat and the chain strobes
       (8 cycles)

Bench tests
~~~~~~~~~~~

Each counterexample and each seeded rule is covered by a directed case of
the top-level testbench. Line ``A`` and line ``B`` have resident check lines
in the same way, the scheduler model holds ``sch_rd`` returns as stated,
and every read is checked against the reference model.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - covers
     - stimulus and expected result
   * - M1
     - Read of ``A``, then after 0, 1, 2 or 4 cycles a full-line write of
       ``A`` with new data, then the same with a partial write (strobes of
       byte 1 only), and once more behind a held ``sch_cmd``. The read's
       round trip is 90 cycles and later ones 8, so the write could finish
       long before the read returns. The read returns the old data with
       ``arb_rr_corrected`` and ``arb_rr_error`` low, a later read returns
       the new data, and the write command appears on ``sch_cmd`` no
       earlier than 3 cycles after the read's first ``sch_rd`` beat.
   * - DR-02
     - Full-line write of ``A``, then a read of ``A``. The scheduler returns
       the read in the cycle after ``sch_wd_last`` while reads of ``B``
       return back to back. The read returns the new data, clean.
   * - M2
     - Partial write of ``A`` (byte 0 of every beat), full-line write of
       ``A``, partial write of ``A`` (byte 1 of every beat), back to back,
       with the old-line read held on ``sch_rd`` until all three lines are
       complete. Three line writes leave on ``sch_wd`` in command order, a
       second read of ``A`` appears on ``sch_cmd`` after the full-line
       write's command, and a final read of ``A`` returns the full-line
       data with byte 1 of every beat from the third write.
   * - DR-10
     - With the check lines of ``A`` and ``B`` resident in one set, reads of
       ``A`` and ``B`` alternate every cycle while the scheduler returns
       each after 20 cycles, and a read of a line of a third check line of
       that set is sent among them. Of ``A`` and ``B``, the line read less
       recently when the third read is accepted has no read that was
       accepted after the third read appear on ``sch_cmd`` before the read
       of the third check line. The third read returns correct data.
   * - P1
     - Reads that miss in every set, so that check-line fills write bank
       0 for 8 cycles each (way 0 invalid, then least recently used), and
       around each fill three full-line writes of lines whose check line
       is in way 0, the fill swept over 0 to 30 cycles against them. Every
       line written reads back with the last data, clean.
   * - forward, issue
     - Two partial writes of ``A`` with disjoint strobes, back to back,
       ``sch_wd_ready`` high from the start of the merge so that egress
       starts at the earliest cycle. Both line writes on ``sch_wd`` carry
       the merged data, and no parity alarm is raised.
   * - poison
     - Double-bit error planted in beat 3 of ``A``, then two partial writes
       of ``A``, one strobing byte 0 and one byte 1 of beat 3: in one
       chain, with the second sent while the first waits behind a held
       ``sch_cmd``, and after the first has reached DRAM. A read of ``A``
       returns ``arb_rr_error`` on beat 3 only, the uncorrectable count and
       log show the poisoned beats, and ``alarm_uncorrectable`` rises.
