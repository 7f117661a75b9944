Larache-IECC microarchitecture
==============================

The block is built from eight units of logic around the ten SRAM macros.
Write ingress, merge, read return and the beat half of the scheduler port
form the 64-bit datapath in band A. The request table, the check-line cache
and the registers sit in band B. The rules that the table, the cache and the
merge follow are given in the Larache-IECC protocol, and this document gives
the structure that carries them out, cycle by cycle.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - module
     - contents
   * - ``iecc_write_ingress``
     - ``arb_wc`` and ``arb_wd`` with their skid buffers, write-buffer slot
       allocation, input parity check, write-buffer port A for ingress and
       merge
   * - ``iecc_request_table``
     - ``arb_rc`` with its skid buffer, acceptance order of the two command
       ports, ``REQ_ENTRIES`` entries, age matrix, same-line links, cache
       lookups, issue selection, merge chains
   * - ``iecc_check_cache``
     - tags and state of 2 ways x 32 sets, LRU, miss engine, write-holding
       register, arbitration and capture of the check-word banks
   * - ``iecc_merge``
     - merge sequencer, strobe merge, forward from the merge register,
       merge parity compare, poison
   * - ``iecc_scheduler_port``
     - ``sch_cmd`` issue and its skid buffer, read-return slot allocation,
       slot table, write egress with encoder and check-word collection,
       read capture and steering to cycle 4
   * - ``iecc_read_return``
     - decoder stage, read-return buffer, line order and bypass, ``arb_rr``
       with its skid buffer
   * - ``iecc_registers``, ``iecc_alarms``
     - AXI4-Lite registers, counters, logs, injection arms, alarm status
   * - ``iecc_encoder``, ``iecc_decoder``
     - the (72,64) code with predicted parity, used in the egress and the
       read pipeline

Every control flip-flop is reset asynchronously by the synchronized reset
of its domain. Where a flip-flop is read by logic that its reset does not
clear, the reset must change it only at a clock edge: the write readies,
``CHECK_BASE``, the injection arms, ``INJECT_BIT`` and the write toggle
pair take each reset from ``iecc_reset_seen``, whose output changes only at
``reg_clk`` edges, and the report fields that the logs copy (addresses,
beats, syndrome) have no reset. The flip-flops that a reset still changes
for such logic are listed, with the reason each stands, in
tests/reset_crossings/accepted.txt, which ``make reset-crossings`` holds
the RTL to. Every output port is driven from a flip-flop, and every ready input
drives only the load enable of its own output register and the skid buffer
behind it.

Signals between units
---------------------

Each table lists the signals that one unit drives into the others. Names
are those of the top level. ``E`` is ``clog2(REQ_ENTRIES)``.

Write ingress
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 6 14 54

   * - signal
     - width
     - to
     - meaning
   * - ``command_accept``
     - 1
     - table
     - a write command is accepted at the pins in this cycle
   * - ``command_backlog``
     - 2
     - table
     - write commands in the skid buffer plus ``arb_wc_ready``
   * - ``command_wanted``
     - 1
     - table
     - ``arb_wc_valid`` of the previous cycle
   * - ``command_address``, ``command_slot``
     - 24, 5
     - table
     - oldest write command and the free slot it takes
   * - ``line_done``, ``line_done_slot``, ``line_done_full``
     - 1, 5, 1
     - table
     - last beat of a slot written, and whether all 64 strobes were set
   * - ``wbuf_write_*``
     - 
     - macros
     - write-buffer port A

Request table
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 6 14 54

   * - signal
     - width
     - to
     - meaning
   * - ``command_take``, ``command_space``
     - 1, 1
     - ingress
     - the oldest write command is taken; a write command may be accepted
   * - ``issue_valid``, ``issue_write``, ``issue_merge``
     - 1, 1, 1
     - scheduler port
     - offered command: line read, full-line write or old-line read
   * - ``issue_address``, ``issue_slot``, ``issue_id``, ``issue_way``, ``issue_entry``
     - 24, 5, 6, 1, E
     - scheduler port
     - line, write-buffer slot, arbiter id, way and entry of the offer
   * - ``lookup_valid``, ``lookup_tag``, ``lookup_set``
     - 1, 16, 5
     - cache
     - lookup of the check line of one entry
   * - ``lookup_set_miss``, ``lookup_urgent``
     - 1, 1
     - cache
     - the set has a waiting miss; the entry is awaited by a pinned one
   * - ``miss_request``, ``miss_request_line``
     - 1, 21
     - cache
     - check line of the oldest waiting entry
   * - ``pinned_way_0``, ``pinned_way_1``
     - 1, 1
     - cache
     - a pin is held in way 0 or 1 of ``miss_set``
   * - ``merge_start``, ``merge_last``, ``merge_slots``, ``merge_old_slot``, ``merge_address``
     - 1, 2, 20, 5, 24
     - merge
     - a chain of ``merge_last + 1`` writes, oldest first, with the slot of
       its old line

Check-line cache
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 6 14 54

   * - signal
     - width
     - to
     - meaning
   * - ``lookup_hit``, ``lookup_way``
     - 1, 1
     - table
     - the entry pins this way
   * - ``lookup_missing``, ``lookup_filling``
     - 1, 1
     - table
     - the check line is not resident, or is being filled
   * - ``victim_taken``, ``fill_done``, ``fill_done_way``, ``engine_line``
     - 1, 1, 1, 21
     - table
     - the miss engine has taken its victim, or has filled it
   * - ``miss_valid``, ``miss_write``, ``miss_address``, ``miss_way``, ``miss_set``
     - 1, 1, 24, 1, 5
     - scheduler port
     - write-back or fill command of the miss engine
   * - ``writeback_grant``
     - 1
     - scheduler port
     - a write-back word is read from its bank in this cycle
   * - ``hold_free``
     - 1
     - scheduler port
     - the write-holding register is empty
   * - ``check_written``, ``check_written_entry``
     - 1, E
     - table
     - a held check word was written into its bank
   * - ``check_word_0``, ``check_word_1``
     - 64, 64
     - read return, scheduler port
     - word captured at each bank, or the held word on an address match

Merge
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 6 14 54

   * - signal
     - width
     - to
     - meaning
   * - ``merge_busy``, ``merge_done``
     - 1, 1
     - table
     - a chain is running; its last merged beat is written
   * - ``merge_wbuf_read``, ``merge_wbuf_address``
     - 1, 8
     - scheduler port
     - write-buffer port B read, ahead of the egress
   * - ``merge_rbuf_read``, ``merge_rbuf_address``
     - 1, 8
     - read return
     - read-return port B read, ahead of the drain
   * - ``merge_release``, ``merge_release_slot``
     - 1, 5
     - scheduler port
     - the old line has been read and its slot is free
   * - ``merge_release_next``
     - 1
     - scheduler port
     - ``merge_release`` follows in the next cycle
   * - ``merge_write``, ``merge_write_*``
     - 
     - ingress
     - merged beat for write-buffer port A

Scheduler port
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 6 14 54

   * - signal
     - width
     - to
     - meaning
   * - ``issue_taken``, ``issue_rbuf_slot``
     - 1, 5
     - table
     - the offer enters the command skid buffer, with the slot reserved
       for a read
   * - ``read_slots``, ``write_slots``
     - 6, 3
     - table
     - free read-return slots, with the slots released in this cycle and
       a merge's slot released in the next; free egress queue places
   * - ``miss_taken``
     - 1
     - cache
     - the miss command enters the command skid buffer
   * - ``slot_release``, ``slot_release_slot``
     - 1, 5
     - ingress
     - the eighth beat of a line has been read out of its slot
   * - ``wbuf_data``, ``wbuf_parity``, ``wbuf_strobe``
     - 64, 8, 8
     - merge
     - port-B word captured at the write buffer, with the parity of the
       data as read
   * - ``writeback_read``, ``writeback_read_way``, ``writeback_read_address``
     - 1, 1, 8
     - cache
     - the egress asks for a write-back word
   * - ``hold_write``, ``hold_word``, ``hold_parity``, ``hold_way``, ``hold_address``, ``hold_entry``
     - 1, 64, 8, 1, 8, E
     - cache
     - finished check word of a line
   * - ``check_read``, ``check_read_way``, ``check_read_address``
     - 1, 1, 8
     - cache
     - check-word read of a line's first beat (cycle 2)
   * - ``read_unpin``, ``read_unpin_slot``
     - 1, 5
     - table
     - a line read has read its check word
   * - ``fill_write``, ``fill_beat``, ``fill_last``, ``fill_data``, ``fill_parity``
     - 1, 3, 1, 64, 8
     - cache
     - a fill beat for the bank (cycle 2)
   * - ``beat_*``
     - 
     - read return
     - the beat at cycle 4 with its data parity, the data part of the
       syndrome, its slot, id, line and way
   * - ``drain_id``
     - 6
     - read return
     - arbiter id of the slot at the head of the return order

Read return
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 6 14 54

   * - signal
     - width
     - to
     - meaning
   * - ``rbuf_data``, ``rbuf_parity``, ``rbuf_uncorrectable``
     - 64, 8, 1
     - merge
     - port-B word captured at the read-return buffer
   * - ``old_line``, ``old_line_slot``
     - 1, 5
     - table
     - the eighth beat of an old line is in its slot
   * - ``return_release``, ``return_release_slot``
     - 1, 5
     - table, scheduler port
     - the last beat of a line has left for ``arb_rr``; the slot and the
       read's entry are free
   * - ``return_release_next``
     - 1
     - table
     - ``return_release`` follows in the next cycle
   * - ``drain_slot``
     - 5
     - scheduler port
     - slot at the head of the return order

Pipelines
---------

Ingress
~~~~~~~

A write command is captured in the two-entry skid buffer of ``arb_wc``. The
table takes the oldest command, in acceptance order with the read port,
into its allocation register, and the ingress gives it the lowest free
write-buffer slot in the same cycle. The entry is written one cycle later.
``arb_wd_ready`` rises one cycle after the take. Beats enter the two-entry
skid buffer of ``arb_wd``, are parity checked at its head and are written
through port A at ``{slot, beat}`` in the cycle they leave it, unless the
merge holds port A. The write buffer stores the parity of the data as
received, so a beat with wrong parity raises only the input alarm. Each
parity bit is stored XOR the byte's strobe, and the word read on port B
is checked byte by byte as data, strobe and parity together. A strobe
that flips in the macro would otherwise select the old byte and its old
parity in the merge, and the merge's parity compare would pass.

Egress
~~~~~~

A write line enters the four-entry egress queue when its command enters the
``sch_cmd`` skid buffer, and its beats are read only after that command has
been accepted.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - action
   * - 0
     - port-B read of ``{slot, beat}``, or a bank read for a write-back
       word; the merge has priority on port B
   * - 1
     - macro access
   * - 2
     - capture at the macro, check of the stored word's data, strobes and
       parity, encoder,
       poison byte, error injection; the beat goes to the ``sch_wd``
       output register or its skid buffer
   * - 3
     - ``sch_wd`` output register

The skid buffer behind ``sch_wd`` holds three beats, because the two reads
in flight and the registered copy of ``sch_wd_ready`` make a loop of three
cycles. Beat 0 to 6 leave their check bytes in a collection register. Beat 7
is read only while the write-holding register is empty, and its check byte
completes the word, which enters the holding register at the end of cycle
2. The slot is freed once the eighth beat has been read out of the buffer.

Read pipeline
~~~~~~~~~~~~~

Counted from the cycle in which the first beat of a line is valid at the
``sch_rd`` pins:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - action
   * - 0
     - beat at the pins
   * - 1
     - input register; byte parity of the data; the slot table gives the
       line, way and id for ``sch_rd_id[4:0]``, and the set is folded from
       the line
   * - 2
     - check-word read of the first beat into its bank, or the bank write
       of a fill beat; a line read unpins
   * - 3
     - macro access; encoder of the data; compare of the read address with
       the write-holding register
   * - 4
     - check word captured at the bank, or the held word on a match; the
       check byte is the low byte of that word for the first beat and of a
       shift register for the others; decoder, predicted parity and its
       compare
   * - 5
     - ``arb_rr`` output register, when the line heads the return order and
       the skid buffer has room; every beat is also registered for a
       read-return buffer write at the end of cycle 5

A line keeps the bypass for as long as each of its beats finds room, and
drains from its slot through port B from its first missed beat on. The
drain reads a beat only after it is written, and a new line takes the
bypass only when no drained beat is in flight, so lines leave in the order
of their first beats and are never interleaved. The ``arb_rr`` skid buffer
holds three beats for the same reason as the egress. An old line of a
partial write is written into its slot and never returned, and its
corrected and uncorrectable beats are not counted, because only the merged
result is seen.

Merge and chain
~~~~~~~~~~~~~~~

The merge runs one step a cycle, beat-major, over the ``n`` writes of a
chain (1 to 4), and takes ``8n`` cycles of port B followed by three cycles
to the last port-A write.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - action
   * - 0
     - port-B read of beat ``i`` of slot ``k``; for ``k = 0`` also beat
       ``i`` of the old line
   * - 1
     - macro access
   * - 2
     - capture; old beat from the read-return capture for ``k = 0``, else
       from the merge register; byte-wise strobe merge of data, parity and
       poison into the merge register
   * - 3
     - port-A write of the merge register with strobe field ``8'hFF``, or
       ``8'h00`` when poisoned; parity compare of the merge register

``merge_done`` follows the last port-A write, and only then do the writes
of the chain become full-line writes. The table builds a chain one write
every two cycles before the start, following the same-line write link of
each entry.

Miss engine
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - state
     - action
   * - idle
     - takes the check line of the oldest waiting entry, two cycles after
       the last fill so that the table's request is current
   * - wait
     - waits for a way of the set that is invalid or unpinned
   * - choose
     - blocks every new pin in the set for two cycles, so that pins from
       earlier lookups reach the table's summary, then takes the victim
       (invalid, least recently used, other) and writes the new tag with
       the way invalid
   * - address
     - adds ``CHECK_BASE`` and the check line in two halves
   * - write-back
     - sends the write command of a dirty victim and waits until the
       egress has read its eight words from the bank
   * - fetch, fill
     - sends the fill read with id ``6'h20`` and writes its eight beats at
       ``{set, beat}``; after the last one the way is valid and every
       entry of the line is pinned in one cycle

Lookups, pins and issue
-----------------------

A new entry is looked up in the cycle after it is written. The cache
answers in the same cycle, and the entry is pinned, marked missing (or
filling), or held back by DR-10. A set has a waiting miss while an entry of
it is missing and not filling, and the lookup that found a miss in the
cycle before counts too. A held-back entry is looked up again round-robin.
It may pin the least recently used way after all when a pinned younger
entry of its line waits for it, because the two would otherwise keep that
way pinned for ever. Such entries are older than a pin already held, so the
way still drains.

Each entry holds a link to the youngest older unissued write of its line,
which is cleared when that write issues, and a write holds the count of
older reads of its line that have not read their check word. The count is
formed over the two cycles after allocation and is lowered one cycle after
each of those reads. The issue selection is round-robin over entries that
are pinned, unlinked and, for a full-line write, without pending reads. The
pick is registered and offered to the scheduler port a cycle later.

A read or a partial write is picked only while the read-return slots
outnumber the reads and partial writes already picked or offered, and a
full-line write only while the egress queue has a place for it beside
the writes already picked or offered. A slot counts as free from the
cycle before its release, when the release register of the read return
or the merge is about to be set. A read picked in that cycle is offered
two cycles later, when the slot is free, and is taken in the cycle after
the release. An offer therefore never waits for a slot or a place, and
never holds back a command of the other kind. The read return's early
release arrives late in the cycle, so it is joined to the room test
last. The round-robin
pointer moves to the pick only in cycles in which reads may be picked.
A write picked while reads wait for a slot would otherwise move the
pointer back below them, and the highest entries would starve.

While both command ports have commands waiting, each kind keeps a reserve
of ``REQ_ENTRIES / 4`` entries: a kind may take an entry only while the
entries it holds, plus the larger of the other kind's entries and that
reserve, leave one free. The last free entry goes to the kind that has a
command waiting. While both have, or neither, it goes by ``turn``, which
passes to the other kind only when the entry is given out, because
entries free at the period of the lines and a turn that changed every
cycle would meet them in the same phase each time. While reads wait, a
write command is accepted only while fewer than three accepted writes
still wait for their beats (``beats_awaited`` and the ingress skid), so
writes offered long before their beats cannot hold the entries that reads
need. Reads, which hold an entry for longer than the round trip (Sizes),
then take what writes (about 30 cycles an entry) leave.

Arbitration
-----------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - resource
     - users, highest priority first
   * - write buffer port A
     - merge, ingress
   * - write buffer port B
     - merge, egress
   * - read-return buffer port A
     - read pipeline only
   * - read-return buffer port B
     - merge, drain
   * - check-word bank of a way
     - read pipeline at cycle 2 (check-word read or fill write), holding
       register, write-back read; the holding register also waits while a
       read of its own address is being compared
   * - ``sch_cmd``
     - miss engine, table offer

A check-word bank is busy for one cycle of each line read that uses it,
for eight cycles of each fill and of each write-back, and for one cycle of
each held check word. Fills return on ``sch_rd`` without back-pressure.
The miss engine handles one miss at a time, and its write-back and its
fill are a round trip apart, so a bank is taken from the holding register
for at most one fill or write-back of eight cycles at a time. The egress
reads beat 7 of a line only while the holding register is empty, so a
finished check word waits in the holding register and the next one is
held back at its last beat, never overwritten.

Scheduler ids
-------------

A line read or an old-line read takes the lowest free read-return slot
when it enters the command skid buffer, and is sent with
``sch_cmd_id = {1'b0, slot}``. The slot table records its line, way, id and
whether it is an old line. Fills use ``6'h20``, and write commands carry
``6'h00``.

Life cycles
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - resource
     - taken
     - freed
   * - write-buffer slot
     - when the table takes the write command
     - when the eighth beat has been read for egress
   * - read-return slot
     - when a read enters the command skid buffer
     - when its last beat leaves for ``arb_rr``, or when the merge has read
       the eighth beat of an old line
   * - read entry
     - at allocation
     - when its last beat leaves for ``arb_rr`` (unpinned at its check-word
       read)
   * - write entry
     - at allocation
     - when its check word is written into the bank

Sizes
-----

A line is 8 beats, so 32 slots of a buffer fill the 256 words of its
macros, and 32 sets of 8 words fill each 256-word check-word bank. The
slot table has one row for each of the 32 read-return slots. The egress
queue holds four lines, enough for the line being sent and the write
commands between issue and acceptance. The skid buffers of the ready inputs
hold two transfers, and those behind a macro read hold three. The age
matrix holds ``REQ_ENTRIES (REQ_ENTRIES - 1) / 2`` bits.

At full rate a read holds its entry for the scheduler round trip plus 21
cycles of issue, return and delivery, and a write for about 30 cycles
from its command to its check word. Reads alone at 16 entries hold full
rate up to a round trip of 107 cycles, 16 x 8 less 21. With both ports
busy at a round trip of 4 x ``REQ_ENTRIES`` cycles, reads hold 12 of 16
entries and writes 4 (Larache-IECC interface, Throughput and latency).

Clock gating
------------

From release 1.2 the register banks below hold their value by stopping
their clock instead of through a feedback multiplexer. A bank is the set
of bits that share one load enable. Each byte lane of a bank, at most
eight flip-flops, gets its own ``iecc_clock_gate`` (sg13g2_slgcp_1) in the
unit that owns the bank, with the bank's load enable on ``enable`` and
``scan_en`` on ``test_enable``. The gate's latch is open while the clock
is low, so an enable that settles before the rising edge clocks the lane
at that edge. The flip-flops then take their data input directly.

.. list-table::
   :header-rows: 1
   :widths: 16 30 10 8 36

   * - unit
     - register
     - bits
     - gates
     - enable
   * - ``iecc_write_ingress``
     - ``command_entry[e]``
     - 2 x 24
     - 2 x 3
     - ``command_push && command_tail == e``
   * - ``iecc_write_ingress``
     - ``beat_data[e]``, ``beat_strobe[e]``, ``beat_parity[e]``
     - 2 x 80
     - 2 x 10
     - ``beat_push && beat_tail == e``
   * - ``iecc_request_table``
     - ``read_skid[e]``
     - 2 x 30
     - 2 x 4
     - ``read_push && read_tail == e``
   * - ``iecc_request_table``
     - ``allocate_line``, ``allocate_key``, ``allocate_write``
     - 31
     - 4
     - ``take``
   * - ``iecc_request_table``
     - ``line[j]``, ``set[j]``, ``key[j]``
     - ``REQ_ENTRIES`` x 35
     - ``REQ_ENTRIES`` x 5
     - ``allocate && new_entry == j``
   * - ``iecc_request_table``
     - ``issue_address``
     - 24
     - 3
     - ``!offer_valid || issue_taken``
   * - ``iecc_request_table``
     - ``merge_address``
     - 24
     - 3
     - ``chain_begin``
   * - ``iecc_check_cache``
     - ``tag[w][s]``
     - 64 x 16
     - 64 x 2
     - ``victim_commit && victim == w && engine_set == s``
   * - ``iecc_check_cache``
     - ``engine_line``, ``engine_set``
     - 26
     - 4
     - ``engine_idle && miss_request``
   * - ``iecc_check_cache``
     - ``address_low``
     - 13
     - 2
     - ``state == ADDRESS_LOW``
   * - ``iecc_check_cache``
     - ``miss_address``
     - 24
     - 3
     - ``state == ADDRESS_HIGH``
   * - ``iecc_check_cache``
     - ``hold_word_q``, ``hold_parity_q``, ``hold_address_q``,
       ``hold_way_q``, ``hold_entry_q``
     - 81 + E
     - 11
     - ``hold_write``
   * - ``iecc_merge``
     - ``chain_slots``, ``chain_address``, ``chain_last``, ``old_slot``
     - 51
     - 7
     - ``start && !busy``
   * - ``iecc_merge``
     - ``merge_data``, ``merge_parity``, ``merge_slot``, ``merge_beat``
     - 80
     - 10
     - ``capture_valid``
   * - ``iecc_scheduler_port``
     - ``sch_cmd_addr``, ``sch_cmd_write``, ``sch_cmd_id``
     - 31
     - 4
     - ``sch_cmd_ready || !sch_cmd_valid``
   * - ``iecc_scheduler_port``
     - ``command_skid[e]``
     - 2 x 31
     - 2 x 4
     - ``command_skid_push && command_tail == e``
   * - ``iecc_scheduler_port``
     - ``slot_address[s]``, ``slot_id[s]``, ``slot_way[s]``,
       ``slot_merge[s]``
     - 32 x 32
     - 32 x 4
     - ``issue_taken && !issue_write && issue_rbuf_slot == s``
   * - ``iecc_scheduler_port``
     - ``queue_slot[q]``, ``queue_word[q]``, ``queue_set[q]``,
       ``queue_way[q]``, ``queue_writeback[q]``, ``queue_entry[q]``
     - 4 x (15 + E)
     - 4 x 3
     - ``queue_push && queue_tail == q``
   * - ``iecc_scheduler_port``
     - ``check_collect[8b+7:8b]``
     - 7 x 8
     - 7 x 1
     - ``encode_valid && !stage2_last && stage2_beat == b``
   * - ``iecc_scheduler_port``
     - ``sch_wd_data``
     - 64
     - 8
     - ``sch_wd_ready || !sch_wd_valid``
   * - ``iecc_scheduler_port``
     - ``wd_skid[e]``
     - 3 x 65
     - 3 x 9
     - ``wd_push && wd_tail == e``
   * - ``iecc_read_return``
     - ``check_shift``
     - 56
     - 7
     - ``beat_valid``
   * - ``iecc_read_return``
     - ``arb_rr_data``, ``arb_rr_par``
     - 72
     - 9
     - ``arb_rr_ready || !arb_rr_valid``
   * - ``iecc_read_return``
     - ``rr_skid[e]``
     - 3 x 81
     - 3 x 11
     - ``rr_push && rr_tail == e``
   * - ``iecc_registers``
     - ``check_base[8b+7:8b]``
     - 3 x 8
     - 3 x 1
     - ``select_check_base && write_strobe[b]``
   * - ``iecc_registers``
     - ``corrected_log_address``, ``corrected_log_syndrome``
     - 32
     - 4
     - ``clear_corrected_log || (corrected_event && !corrected_log_valid)``
   * - ``iecc_registers``
     - ``uncorrectable_log_address``
     - 24
     - 3
     - ``clear_uncorrectable_log || ((uncorrectable_event || poison_event)
       && !uncorrectable_log_valid)``
   * - ``iecc_registers`` (``reg_clk``)
     - ``write_data``
     - 32
     - 4 (3 after synthesis, because byte 3 is never read)
     - ``axi_awready && axi_awvalid && axi_wvalid``
   * - ``iecc_registers`` (``reg_clk``)
     - ``axi_rdata``
     - 32
     - 4
     - ``axi_arready && axi_arvalid``


The table holds 4,225 of the 7,155 flip-flops behind 550 gates in the RTL
(549 after synthesis, which removes the gate of the unread byte 3 of
``write_data``). E is the entry-index width, ``$clog2(REQ_ENTRIES)``. A
bank is cut into lanes of at most eight flip-flops in bit order, so 491
gates drive eight flip-flops and the rest four to seven, except bit 64 of
each ``wd_skid`` entry and bit 80 of each ``rr_skid`` entry, which have a
gate of their own.

``scan_en`` opens every gate, so scan shift clocks every flip-flop at each
edge as before, and the chains need no change. Reset is unchanged. Each
flip-flop keeps its asynchronous reset from the synchronized reset of its
domain and is reset whatever its gate does, and the gates themselves have
no reset. The ``reg_clk`` lanes are gated below ``clock_gated``, after the
register clock gate. No gate drives a synchronizer stage or the two
hit-select registers ``hold_hit``.

Some banks are gated although the estimate of release 1.1's power gave
them no saving (run power_r28). The output registers ``sch_cmd_*``,
``sch_wd_data`` and ``arb_rr_*`` and ``issue_address`` load in nearly
every cycle, and the input skid buffers ``command_entry``, ``beat_*`` and
``read_skid`` have 0.087 to 0.099 ns of hold slack at the fast corner.
Each gate takes the place of a leaf buffer of the clock tree, so a gate
that is always open costs about what that buffer did, and the multiplexers
it removes save area. The hold of the skid buffers is repaired at the tree
stage like any other hold path.

These registers of eight bits or more keep their multiplexers or have no
load enable:

- ``u_check_cache.address_line`` (21 bits) loads in two states of the miss
  engine. Gated on both states together it differs from release 1.1 only
  in start states with two engine state bits set, which the engine never
  reaches but the equivalence proof does not exclude.
- ``u_request_table.merge_slots`` (20 bits) holds four 5-bit fields that
  load under different conditions.
- Arrays with narrow entries (``slot_queue``, ``line_queue``, ``rbuf_slot``,
  ``phase``, ``prev``, ``next``, ``reads`` and the one-bit flags), and small
  fields beside a gated bank (``issue_id``, ``issue_slot``, ``arb_rr_id``,
  ``sch_wd_last``, ``beat_last``, ``write_strobe``, the log beat and poison
  fields), which would need a gate for a few bits each.
- Pipeline registers that load every cycle (the read pipeline from
  ``in_*`` to ``beat_*``, the check-word and buffer capture registers,
  ``rbuf_write_*``, ``lookup_tag``, ``miss_request_line``, ``set_tag``,
  ``segment_full``, ``poison_address`` and others) and the event counters
  ``counts``, which have no load enable to gate with. Their valid bits
  could serve as one, which changes the RTL further and is left for a
  later release.
