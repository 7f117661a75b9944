Request table with both command ports busy (mends_r40)
=====================================================

With both command ports busy and write commands offered ahead of their
beats, release 1.4's request table (RTL of 66884e2) could hold reads to
their quarter reserve, so that reads ran at 0.37 beats a cycle at a round
trip of 4 x ``REQ_ENTRIES`` cycles in some start cycles. The mend is in
the RTL of 0bc7aff, with the check ``tests/table_both``, which fails on
release 1.4 and passes now. It is part of ``make ci`` and ``make
signoff``. The layout of the mended RTL is route_r40.

Causes
------

Four causes were found, each in ``iecc_request_table``:

* While both kinds had commands waiting and one entry was free, ``turn``
  gave it out, and ``turn`` changed in every cycle. Entries free at the
  8-cycle period of the lines, so the contested entry went to the same
  kind each time, and the other kind grew only when two entries were
  free at once.
* A write command was taken as soon as an entry and a write-buffer slot
  were free, long before its beats. Writes waiting for their beats then
  held every entry beyond the reads' reserve. With the turn mended alone
  this cost nothing while beats came at full rate, but with a write beat
  every second cycle the reads ran at the write rate.
* The issue stage picked a read whenever one read-return slot was free,
  even with a read already picked or offered. The offer then waited for
  a slot and held back every write behind it. At 48 entries, with the
  turn mended, both directions ran at 0.916 and 0.925 beats a cycle at a
  round trip of 192 cycles.
* The round-robin pointer followed every pick. While reads waited for a
  slot only writes were picked, and a write below the pointer sent it
  back past the reads, so the highest entries were never reached. With
  the slot rule mended, three reads at 48 entries were still outstanding
  after more than 5,000 cycles.

The mended table passes ``turn`` to the other kind only when the last
entry is given out, takes a write command while reads wait only while
fewer than three accepted writes wait for their beats, picks a command
only with a slot or queue place left for it beside those already picked
and offered, and moves the pointer only on picks made while reads may be
picked. A slot released in the cycle of the pick counts as free, for
which the scheduler port now gives the table its free slot and queue
counts.

Results
-------

``tests/table_both`` was run on release 1.4's RTL and on 0bc7aff's, 44
runs of 188 sub-cases each (``BENCH_JOBS=2``, 2026-12-26). Held counts
are the most reads accepted and not returned, and the most writes
accepted and not sent on ``sch_wd``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - check
     - release 1.4 (66884e2)
     - 0bc7aff
   * - ``tests/table_both``
     - 158 of 188 pass, exit 1
     - 188 of 188 pass, exit 0
   * - rate, 16 entries, round trip 64
     - 6 of 12 starts fail, 1,489 to 1,504 read beats of 4,000, with 4
       reads and 12 writes held
     - 12 of 12 pass, 12 reads and 4 writes held
   * - rate, 48 entries, round trip 192
     - 10 of 12 starts fail, 2,351 to 3,664 read beats of 4,000
     - 12 of 12 pass, 36 reads and 6 to 9 writes held
   * - write beats every second cycle
     - 8 of 8 starts fail, reads at 1,492 to 2,416 beats of 4,000
     - 8 of 8 pass, reads 4,000, writes 2,000
   * - 48 entries, round trip 300
     - 6 of 12 starts hold at most 23 to 27 reads, so the read-return
       slots are not exceeded
     - 12 of 12 hold 36 reads, oldest read 621 to 626 cycles against the
       bound of 1,068
   * - ``tests/table_alone``
     - 8 of 8
     - 8 of 8
   * - reads alone, largest round trip at full rate (``rate.sh``)
     - 107 cycles at 16 entries, 242 at 48
     - 107 at 16, 241 at 48 (0.818 beats a cycle at 300)
   * - both busy, both ports starting together (``rate_both.sh``)
     - 16 entries: 0.372 read beats a cycle at 64 cycles in one start
       delay
     - both at full rate up to 74 cycles at 16 entries and 240 at 48, in
       both start delays

The reads-alone bound at 48 entries is one cycle lower because a read is
now picked only once its slot is free, where before one could wait at the
offer for the next slot. Up to 32 entries the table's own bound, 8 x
``REQ_ENTRIES`` less 21 cycles, is lower and unchanged.

Cases
-----

``make check-table-both-case`` on 0bc7aff: the design passes, and each
case, which undoes one of the four rules, is caught.

.. code-block:: text

   table_both_offer_without_slot: caught   rate, 48 entries, 8 starts,
                                           3,671 and 3,694 beats of 4,000
   table_both_pointer_every_pick: caught   age, 48 entries, a read
                                           outstanding 6,460 cycles
   table_both_turn_every_cycle: caught     rate, 16 entries, 2 starts,
                                           3,724 read beats of 4,000
   table_both_writes_ahead_unbounded: caught
                                           slow beats, reads 2,000 of 4,000
                                           at 16 entries

The table-alone case patch was moved to the new line numbers and is still
caught (writes alone take 14 of 16 entries). The locked bench passes on
0bc7aff (``signoff run --only lock,design,bench``, 15 of 15, read and
write beats 1 per cycle, hit latency 5 cycles).

Not covered
-----------

* Write ages are not bounded by the check, only seen to move in every
  2,000-cycle slice of the long runs.
* The rates are asserted at 4 x ``REQ_ENTRIES`` cycles only. Above it
  they are measured and not judged.
* Every read of the check hits the check-line cache after the warm-up,
  so misses with both ports busy are not exercised here.
