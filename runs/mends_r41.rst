Read rate alone at the read-return slots' bound (mends_r41)
===========================================================

Release 1.4's interface stated that reads alone at 48 entries hold one
beat per cycle up to a round trip of 242 cycles, where the 32 line slots
of the read-return buffer bound them, and release 1.4's RTL (66884e2)
met it. Release 1.5's RTL (0bc7aff) held full rate only up to 241 cycles
and gave 0.996 beats a cycle at 242. The mend is in the RTL of 6ac2e0f,
with the check ``tests/read_rate``, which asserts the bounds, fails on
release 1.5 and passes now. It is part of ``make ci`` and ``make
signoff``. The layout of the mended RTL is route_r41.

Cause
-----

Release 1.5 picked a read only while a slot was free or released in the
same cycle, so that no offer waits for a slot. The pick is registered and
offered one cycle later, so with every slot in use a read was taken two
cycles after the release of the slot it would use. Release 1.4 picked
without that rule, and its next read waited at the offer and was taken
in the cycle after the release. Each slot was therefore held one cycle
longer per line, and the slots' bound fell by one cycle. Sizes from 33 to
48 entries were affected. Up to 32 entries the table's own bound,
8 x ``REQ_ENTRIES`` less 21 cycles, is lower and was not changed.

Mend
----

The read return and the merge each register their slot release, so the
release is certain one cycle ahead. Both now give that early release
(``return_release_next``, ``merge_release_next``), and the table counts a
slot as free from that cycle. A read picked then is offered two cycles
later, in the cycle after the release, when the slot is free. The offer
still never waits for a slot, and the next read is taken one cycle after
the release, as in release 1.4.

The read return's early release is decoded from its drain and bypass
state and arrives at about 3.0 ns at the slow corner (placement of
route_r40), against 0.7 ns for the registered release. A first form,
which added it to the slot count ahead of the compare, gave a setup
slack of -0.087 ns at placement, from ``pick_entry`` to
``issue_pointer``. The final form works out the room beside none, one or
two staged commands and lets the late signals choose last. It gave the
pick paths +0.177 ns (``pick_entry``) and +0.184 ns (``issue_pointer``),
against +0.204 and +0.190 ns on route_r40's placement, with the worst
path of the clock at -0.034 ns (``lookup_set`` to ``result_hit``,
route_r40: -0.011 ns). Both forms were placed with ``make place
NUM_THREADS=4`` in a working copy, the final one with the RTL of 6ac2e0f
but for one comment, and the paths read with placement parasitics at the
slow corner. ``.ci/run`` at 6ac2e0f (8 threads) placed it with the same
worst slack, -0.034 ns, and passed in 1,062 s.

The egress queue places of the write side are also counted only once
free, and a place is reused three cycles after its line is sent. Three
other queued lines hold 24 cycles of beats meanwhile, so no rate bound
follows from it, and it was left as it is.

Results
-------

The benches ran on each commit's RTL in Verilator on 2026-12-26
(``tests/read_rate/run.sh``, ``BENCH_JOBS`` 3 or 4). Rates are beats a
cycle at 48 entries, over 6,000 cycles after a warm-up of 3,000 with
``tests/read_rate`` and over 4,000 cycles with ``rate.sh``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - check
     - release 1.4 (66884e2)
     - release 1.5 (0bc7aff)
     - 6ac2e0f
   * - ``tests/read_rate``
     - 6 of 6, exit 0
     - 5 of 6, exit 1; 5,976 beats of 6,000 at 242 cycles
     - 6 of 6, exit 0
   * - ``tests/read_rate``, round trip 241 / 242 / 243
     - 1.000 / 1.000 / 0.996
     - 1.000 / 0.996 / 0.992
     - 1.000 / 1.000 / 0.996
   * - ``tests/read_rate``, round trip 300
     - 0.816
     - 0.813
     - 0.816
   * - ``rate.sh``, largest round trip at full rate
     - not run
     - 107 at 16 entries, 241 at 48, 0.818 at 300
     - 107 at 16 entries, 242 at 48, 0.817 at 300
   * - ``rate_both.sh``, both ports starting together
     - not run
     - both at full rate up to 74 cycles at 16 entries and 240 at 48
       (mends_r40)
     - up to 74 cycles at 16 entries and 242 at 48
   * - ``tests/table_both``
     - not run
     - 188 of 188 (mends_r40)
     - 188 of 188, four cases caught
   * - ``tests/table_alone``
     - not run
     - 8 of 8 (mends_r40)
     - 8 of 8, case caught

At 16 entries both release 1.4's and release 1.5's RTL give 6,000 beats
at 106 and 107 cycles and 5,954 at 108, so the bench counts the round
trip as the interface does.

Cases
-----

``make check-read-rate-case`` on 6ac2e0f: the design passes, and the
case ``read_rate_release_counted_late``, which counts a read-return slot
only from the cycle of its release again, fails at 48 entries and 242
cycles with 5,976 beats of 6,000. ``table_both_offer_without_slot`` was
rewritten for the new room test and is still caught in the same eight
starts (3,671 read and 3,694 write beats of 4,000 at worst). The other
case patches were moved to the new line numbers.

Not covered
-----------

* Each sub-case of ``tests/read_rate`` has one start cycle and one order
  of lines, the scheduler returns in order with a fixed round trip, and
  the read data is all zero.
* Only 16 and 48 entries are run. The bound at other sizes is not
  asserted.
