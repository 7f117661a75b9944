Larache-IECC interface
======================

Larache-IECC sits between the port arbiter and the DDR2 scheduler of the
DRAM controller. It adds a (72,64) SEC-DED check byte to every 64-bit beat
that goes to DRAM, keeps the check bytes in a reserved region of the same
DRAM, and caches 64 check lines on chip. This document gives what is seen
at the ports and registers, in enough detail to verify the block from it.

Conventions
-----------

A line is 64 bytes, sent as eight 64-bit beats, beat 0 first. Line
addresses are 24-bit line numbers (byte address divided by 64). Beat ``k``
of a line carries bytes ``8k`` to ``8k+7``, and byte ``b`` of a beat is
``data[8b+7:8b]``.

Byte parity is even: parity bit ``b`` is the XOR of the eight bits of byte
``b``, so a byte and its parity bit together hold an even number of ones.

Every handshake is valid and ready. A transfer takes place on a rising
edge of ``clk`` at which both are high. A valid, once high, stays high with
its payload unchanged until the transfer. A ready may change in any cycle
and may wait for valid.

All ports except the AXI4-Lite ports are sampled and driven on the rising
edge of ``clk`` (clock ``core_clk``). The AXI4-Lite ports are on
``reg_clk``, described under `Clocks and resets`_.

Ports
-----

Arbiter side
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - port
     - dir
     - width
     - function
   * - ``arb_wc_valid``
     - in
     - 1
     - write command valid
   * - ``arb_wc_ready``
     - out
     - 1
     - write command accepted
   * - ``arb_wc_addr``
     - in
     - 24
     - line address of the write
   * - ``arb_wd_valid``
     - in
     - 1
     - write beat valid
   * - ``arb_wd_ready``
     - out
     - 1
     - write beat accepted
   * - ``arb_wd_last``
     - in
     - 1
     - high on beat 7 of a line
   * - ``arb_wd_data``
     - in
     - 64
     - write data
   * - ``arb_wd_strb``
     - in
     - 8
     - byte strobes, bit ``b`` for byte ``b``
   * - ``arb_wd_par``
     - in
     - 8
     - even byte parity of ``arb_wd_data``
   * - ``arb_rc_valid``
     - in
     - 1
     - read command valid
   * - ``arb_rc_ready``
     - out
     - 1
     - read command accepted
   * - ``arb_rc_addr``
     - in
     - 24
     - line address of the read
   * - ``arb_rc_id``
     - in
     - 6
     - read id, returned with the data
   * - ``arb_rr_valid``
     - out
     - 1
     - read return beat valid
   * - ``arb_rr_ready``
     - in
     - 1
     - read return beat accepted
   * - ``arb_rr_id``
     - out
     - 6
     - id of the read command
   * - ``arb_rr_last``
     - out
     - 1
     - high on beat 7 of a line
   * - ``arb_rr_corrected``
     - out
     - 1
     - a single-bit error was corrected in this beat
   * - ``arb_rr_error``
     - out
     - 1
     - this beat holds an uncorrectable error
   * - ``arb_rr_data``
     - out
     - 64
     - read data
   * - ``arb_rr_par``
     - out
     - 8
     - even byte parity of ``arb_rr_data``

Scheduler side
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - port
     - dir
     - width
     - function
   * - ``sch_cmd_valid``
     - out
     - 1
     - command valid
   * - ``sch_cmd_ready``
     - in
     - 1
     - command accepted
   * - ``sch_cmd_write``
     - out
     - 1
     - 1 for a line write, 0 for a line read
   * - ``sch_cmd_addr``
     - out
     - 24
     - DRAM line address
   * - ``sch_cmd_id``
     - out
     - 6
     - id of a read, returned on ``sch_rd_id``
   * - ``sch_wd_valid``
     - out
     - 1
     - write beat valid
   * - ``sch_wd_ready``
     - in
     - 1
     - write beat accepted
   * - ``sch_wd_last``
     - out
     - 1
     - high on beat 7 of a line
   * - ``sch_wd_data``
     - out
     - 64
     - write data as stored in DRAM
   * - ``sch_rd_valid``
     - in
     - 1
     - read beat valid; no back-pressure
   * - ``sch_rd_id``
     - in
     - 6
     - id of the read command
   * - ``sch_rd_last``
     - in
     - 1
     - high on beat 7 of a line
   * - ``sch_rd_data``
     - in
     - 64
     - read data as stored in DRAM

Registers, alarms, clocks and test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - port
     - dir
     - width
     - function
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1
     - write address handshake
   * - ``axi_awaddr``
     - in
     - 12
     - byte address of the register
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1
     - write data handshake
   * - ``axi_wdata``
     - in
     - 32
     - write data
   * - ``axi_wstrb``
     - in
     - 4
     - byte strobes of the write data
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1
     - write response handshake
   * - ``axi_bresp``
     - out
     - 2
     - ``00`` OKAY, ``10`` SLVERR
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - 1
     - read address handshake
   * - ``axi_araddr``
     - in
     - 12
     - byte address of the register
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1
     - read data handshake
   * - ``axi_rdata``
     - out
     - 32
     - read data
   * - ``axi_rresp``
     - out
     - 2
     - ``00`` OKAY, ``10`` SLVERR
   * - ``alarm_parity``
     - out
     - 1
     - a predicted-parity compare failed in a datapath stage
   * - ``alarm_memory``
     - out
     - 1
     - a parity or address check failed on an on-chip memory read
   * - ``alarm_uncorrectable``
     - out
     - 1
     - an uncorrectable error was read or written as poison
   * - ``alarm_input``
     - out
     - 1
     - a write beat arrived with wrong byte parity
   * - ``clk``
     - in
     - 1
     - core clock, 137 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``reg_rst_n``
     - in
     - 1
     - register reset, active low, asynchronous assertion
   * - ``reg_clk_en``
     - in
     - 1
     - register clock phase, high in every second core cycle
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - test mode; both resets follow their pins directly
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs

In functional use ``scan_en`` and ``scan_mode`` are held low. Every output
is driven from a flip-flop.

Error code
----------

Each beat gets a check byte ``c[7:0]`` of a Hsiao (72,64) code. Data bit
``j`` has the 8-bit column ``h[j]``. The columns are the 56 values of
weight 3 in ascending order (``0x07``, ``0x0B``, ``0x0D``, ``0x0E``,
``0x13`` and so on up to ``0xE0``) for data bits 0 to 55, then the first
eight values of weight 5 in ascending order (``0x1F``, ``0x2F``, ``0x37``,
``0x3B``, ``0x3D``, ``0x3E``, ``0x4F``, ``0x57``) for data bits 56 to 63.
Check bit ``k`` is the XOR of every data bit ``j`` whose column has bit
``k`` set. Check bit ``k`` itself has the column ``1 << k``.

The code is linear, so an all-zero beat has an all-zero check byte, and
DRAM that is filled with zeros reads clean.

On a read, the syndrome is the recomputed check byte XOR the stored one.

.. list-table::
   :header-rows: 1

   * - syndrome
     - outcome
   * - zero
     - clean
   * - equal to ``h[j]``
     - data bit ``j`` is inverted, ``arb_rr_corrected`` is 1
   * - weight 1
     - a check bit was wrong, the data is returned as read, ``arb_rr_corrected`` is 1
   * - any other value
     - uncorrectable, the data is returned as read, ``arb_rr_error`` is 1

The parity on ``arb_rr_par`` is that of the data actually returned, so a
corrected beat carries the parity of the corrected data.

Storage in DRAM
---------------

The data of line ``L`` is stored at DRAM line ``L``. Its eight check
bytes form a 64-bit check word, with the check byte of beat ``k`` in byte
``k``. The check words of the eight lines ``8n`` to ``8n+7`` form check
line ``n``, whose beat ``m`` is the check word of line ``8n+m``. Check line
``n`` is stored at DRAM line ``CHECK_BASE + n`` (24-bit sum, wrapping). The
check region, ``2^21`` lines from ``CHECK_BASE``, must not overlap the data
that the arbiter addresses. Check lines are read and written on the
scheduler port like data lines, with no check bytes of their own.

Check lines are cached on chip, so DRAM holds a check line only after it
has been written back. The contents of DRAM are valid only if every line
was written through the block since the last core reset, or DRAM was
filled with zeros (data and check region) while the block was in reset.

Write and read traffic
----------------------

Write commands
~~~~~~~~~~~~~~

The arbiter sends a write command on ``arb_wc`` and the line's eight beats
on ``arb_wd``, with ``arb_wd_last`` on beat 7. Beats are taken in command
order. The block raises ``arb_wd_ready`` only while it holds an accepted
command whose line is not complete, so beats may be presented before their
command without harm. A line whose 64 strobes are all 1 is a full-line
write. Any other line is a partial write: the block reads the old line,
corrects it and replaces the strobed bytes. Bytes whose strobe is 0 keep
their old value.

A beat whose byte parity is wrong is written as received, with a check
byte computed from the data as received. The write buffer stores the
parity of the data as received, so the error is reported once, as an
input error. The error is counted and raises
``alarm_input``.

``arb_wc_ready`` is low while the request table or the write buffer is
full, and while read commands wait and three accepted writes still wait
for their beats (Throughput and latency). The beats of an accepted write
must therefore not wait for a later write command to be accepted. A write
has no response on the arbiter side.

Read commands
~~~~~~~~~~~~~

The arbiter sends a read command on ``arb_rc`` with an id. The arbiter
never has two reads with the same id outstanding: an id is outstanding
from its command to the beat with ``arb_rr_last``. ``arb_rc_ready`` is low
while the request table is full.

The eight beats of a line are returned on ``arb_rr`` in beat order, with
the command's id on every beat and ``arb_rr_last`` on beat 7. Lines are not
interleaved. Lines of different reads come back in the order in which
the scheduler returned them, which need not be the command order.

Same-line order
~~~~~~~~~~~~~~~

Requests are ordered by the cycle in which their command is accepted. A
write command and a read command accepted in the same cycle count the
write as older. For requests to the same line:

* a read returns the data of every older write to that line, and of no
  younger one;
* writes take effect in command order, so the last one wins byte by byte;
* two partial writes to one line with disjoint strobes both take effect.

Requests to different lines may be issued to the scheduler in any order.

Scheduler port
~~~~~~~~~~~~~~

The block sends line reads and line writes on ``sch_cmd``. A write's eight
beats follow on ``sch_wd`` in the order of the write commands, beat 0
first, with ``sch_wd_last`` on beat 7. The block sends no beat of a line
before its command has been accepted. ``sch_wd_ready`` may be low in any
cycle.

Every read command has an id that no other outstanding read holds. The
scheduler returns the eight beats of a read back to back, in eight
consecutive cycles of ``sch_rd_valid``, with the read's id on each beat and
``sch_rd_last`` on beat 7. Reads of different lines may come back in any
order. The scheduler must keep same-address order: a read accepted after a
write of the same DRAM line returns that write's data, and a read accepted
before it returns the earlier data. The id of a write command carries no
meaning for the scheduler.

The block's own reads and writes of check lines use the same port. A
full-line write that hits the check-line cache causes exactly one
scheduler write, and a read that hits causes exactly one scheduler read.
A partial write causes one read of the old line and one write, except a
partial write that joins the merge of an earlier partial write of the
same line, which causes one write only.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With full-line writes and reads that hit the check-line cache, every ready
held high, the block moves one beat per cycle in each direction at the
same time. The scheduler round trip is counted from the cycle in which
``sch_cmd`` is taken to the cycle of the line's first ``sch_rd`` beat.
Reads alone hold full rate for a round trip of up to 107 cycles at 16
entries, where a read's entry lifetime, the round trip and 21 cycles of
issue, return and delivery, reaches 8 x ``REQ_ENTRIES`` cycles. At 48
entries they hold it up to 242 cycles, where the 32 line slots of the
read-return buffer bound it. At 48 entries and a round trip of 300
cycles reads run at 0.817 beats a cycle.

With both directions busy, both hold one beat per cycle for a round trip
of up to 4 x ``REQ_ENTRIES`` cycles, from any start cycle and with write
commands offered ahead of their beats. Each kind of request keeps a
reserve of a quarter of the table and may take any entry that the other
kind neither holds nor keeps in reserve. While read commands wait, at most
three accepted write commands may still be waiting for their beats, so
writes offered early cannot hold the entries that reads need. A command
is offered to the scheduler only when a read-return slot or an egress
queue place is left for it, so a read that waits for a slot never holds
back a write. In RTL simulation with both ports starting together, reads
and writes both held full rate up to a round trip of 74 cycles at 16
entries and 242 cycles at 48 entries. No bound is given above 4 x
``REQ_ENTRIES`` cycles.

The read hit latency is counted from the cycle in which the first beat of
a line is valid at the ``sch_rd_data`` pins (cycle 0) to the cycle in
which that beat is valid at the ``arb_rr_data`` pins, with
``arb_rr_ready`` high and no other line in the read-return buffer. It is
5 cycles.

Check-line misses
~~~~~~~~~~~~~~~~~

A request whose check line is not cached waits. The block then picks a
way of the check line's set that no request holds, writes its check line
back to DRAM if it is dirty, and reads the new check line. Waiting
requests of that check line then proceed in arrival order. Once a miss
waits on a set, no new request may take that set's least recently used
way, so the way drains and the miss cannot starve.

Poison
~~~~~~

When a partial write finds an uncorrectable error in an old beat and its
strobes do not cover all eight bytes of that beat, the merged beat is
written with a poisoned check byte: the computed check byte XOR ``0x03``.
It decodes as uncorrectable on every later read, until a write covers the
whole beat. The event is counted and logged as uncorrectable and raises
``alarm_uncorrectable``. An old beat that the strobes cover fully is
written clean, even if it was uncorrectable. It is then not counted or
logged, and it sets no status bit.

Clocks and resets
-----------------

``clk`` is the core clock (``core_clk``, 7.299 ns). The register clock
``reg_clk`` (14.598 ns) is made inside from ``clk`` by a clock gate whose
enable is ``reg_clk_en``. The SoC drives ``reg_clk_en`` high in every
second core cycle. ``reg_clk`` rises at the rising edge of ``clk`` that
ends a cycle in which ``reg_clk_en`` was high. The AXI4-Lite master must
use ``clk`` with ``reg_clk_en`` as its clock enable: it samples the
``axi_`` outputs and changes the ``axi_`` inputs at those edges only.
``reg_clk_en`` must meet the input budget of half a core period.

``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released
synchronously inside the block. Each may be asserted alone.

While ``rst_n`` is low, and until the block's synchronized reset is
released:

* no ``arb_`` or ``sch_`` port accepts a transfer: every ready and valid
  that the block drives is 0, and ``sch_rd`` beats are discarded;
* the request table, the buffers' slot state and the check-line cache
  tags are cleared, and dirty check lines are lost, so DRAM must be
  reinitialized after a core reset;
* ``CHECK_BASE`` and the arms of ``INJECT_CTRL`` return to 0, and every
  other register, ``INJECT_BIT`` included, keeps its value;
* ``axi_awready`` and ``axi_wready`` are 0, so a register write waits on
  ``axi_aw`` and ``axi_w`` until the release. Reads are served, and
  ``CHECK_BASE`` reads 0;
* the arbiter and the scheduler must be reset with ``rst_n`` as well,
  dropping their outstanding commands and half-sent lines, so no beat of
  an earlier read returns after the reset.

The register side samples ``rst_n`` at ``reg_clk`` edges, through a
two-stage synchronizer, so the write readies, ``CHECK_BASE`` and the arms
change only at those edges, and the master and the block always see the
same handshake. The fall is sampled at the first ``reg_clk`` edge after
it, or at the second if it misses the first edge's setup time. A write
whose handshake is at that edge, the only one that can follow the fall,
is answered OKAY and written after the release. A write taken at an
earlier edge is written, and the reset then clears ``CHECK_BASE`` and the
arms. A read beat decoded in the cycle in which ``rst_n`` falls is counted
and logged whole or not at all.

The first transfer after ``rst_n`` rises may come in any cycle; the block
accepts it once its readies rise, at most 4 cycles after ``rst_n`` rises.
A register write is accepted at most 8 core cycles after ``rst_n`` rises,
because the release reaches the AXI4-Lite slave through the same
synchronizer.

While ``reg_rst_n`` is low:

* no ``axi_`` port accepts a transfer, and ``axi_bvalid`` and
  ``axi_rvalid`` are 0;
* every register except ``CHECK_BASE`` returns to its reset value, and
  the alarm outputs fall;
* the datapath keeps running, and ``CHECK_BASE`` keeps its value.

Events that happen while ``reg_rst_n`` is low are not counted.
``INJECT_BIT`` and the arms of ``INJECT_CTRL`` are cleared at the
``reg_clk`` edge at which a two-stage synchronizer samples the fall of
``reg_rst_n``, so an error is injected whole or not at all. The first AXI
transfer after ``reg_rst_n`` rises is accepted at most 8 core cycles
after the rise, because the release passes a two-stage synchronizer on
``reg_clk``.

Registers
---------

The AXI4-Lite slave has 12-bit byte addresses and 32-bit registers. It
takes one write at a time: ``axi_awready`` and ``axi_wready`` rise
together once both valids are high, and the response follows on ``axi_b``.
It takes one read at a time, with the data on ``axi_r``. A write to an
address that is not in the table, or whose ``axi_awaddr[1:0]`` is not 0,
gives SLVERR and changes nothing. A read of such an address gives SLVERR
and data 0. A write to a read-only register gives OKAY and changes
nothing. Byte strobes apply to every read-write and W1C field, and RC
registers ignore the data and the strobes. Fields not shown read 0. A
write takes at least two ``reg_clk`` edges, since ``axi_awready`` and
``axi_wready`` rise one edge after both valids are seen.

.. list-table::
   :header-rows: 1
   :widths: 8 22 8 62

   * - offset
     - register
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - ``0x1ECC_0100``; [7:0] is the metal revision, 0x00 in releases 1.3 and 1.4
   * - 0x004
     - ``CONFIG``
     - RO
     - [7:0] ``REQ_ENTRIES``, [15:8] check-line ways (2), [23:16] sets (32)
   * - 0x010
     - ``CHECK_BASE``
     - RW
     - [23:0] DRAM line address of check line 0
   * - 0x020
     - ``ALARM_STATUS``
     - W1C
     - [0] parity, [1] memory, [2] uncorrectable, [3] input
   * - 0x024
     - ``PARITY_STAGE``
     - W1C
     - [0] encoder, [1] decoder, [2] merge
   * - 0x028
     - ``MEMORY_SOURCE``
     - W1C
     - [0] write buffer, [1] read-return buffer, [2] check-word banks
   * - 0x030
     - ``CORRECTED_COUNT``
     - RC
     - [31:0] corrected read beats
   * - 0x034
     - ``UNCORRECTABLE_COUNT``
     - RC
     - [31:0] uncorrectable read beats and poisoned beats written
   * - 0x038
     - ``PARITY_COUNT``
     - RC
     - [31:0] failed parity compares
   * - 0x03C
     - ``MEMORY_COUNT``
     - RC
     - [31:0] failed memory checks
   * - 0x040
     - ``INPUT_COUNT``
     - RC
     - [31:0] write beats with wrong parity
   * - 0x050
     - ``CORRECTED_LOG``
     - RC
     - [23:0] line address, [26:24] beat, [31] valid
   * - 0x054
     - ``CORRECTED_SYNDROME``
     - RO
     - [7:0] syndrome of the logged beat
   * - 0x058
     - ``UNCORRECTABLE_LOG``
     - RC
     - [23:0] line address, [26:24] beat, [30] poison written, [31] valid
   * - 0x060
     - ``INJECT_CTRL``
     - RW
     - one-shot arms, see below
   * - 0x064
     - ``INJECT_BIT``
     - RW
     - [5:0] data bit for the injected error, read when the error is
       injected, so a write after the arm still takes effect

Every field resets to 0, except those of ``ID`` and ``CONFIG``, which are
constant. The reset that clears each register is given under `Clocks and
resets`_.

``CHECK_BASE`` may be written only between a core reset and the first
command after it. A later write leaves the check region undefined,
because the write-backs of check lines that are already cached go to the
new base, away from the lines they were filled from.

``ALARM_STATUS``, ``PARITY_STAGE`` and ``MEMORY_SOURCE`` bits are set by
the event and cleared by writing 1. An event in the cycle of the clearing write
keeps its bit set. The alarm outputs follow the four
``ALARM_STATUS`` bits, one cycle after the status bit changes, and stay
high until cleared. Each event sets its status bit and its detail bit and
increments its counter a fixed number of core cycles after it happens, so
events in consecutive core cycles are all counted.

A read beat is counted and logged when it is decoded, not when ``arb_rr``
takes it. Counting from the cycle in which the beat is at the ``sch_rd``
pins (cycle 0), an empty log holds it, and the counter includes it, from
cycle 7. The beats of a line that a core reset drops
before they reach ``arb_rr`` may therefore be counted and logged. Errors
found in the old line that a partial write reads are not counted or
logged as read errors, because that line is not returned. A poisoned beat
is counted and logged when it is written. Counters saturate at
``0xFFFF_FFFF``. RC registers are cleared by any
write to their address (the written data is ignored) and not by a read.
The logs capture the first event after they were cleared: a log with its
valid bit set keeps its contents. A counter or log cleared in a cycle
with an event takes that event. ``CORRECTED_SYNDROME`` is cleared with
``CORRECTED_LOG``. When an uncorrectable read and a poisoned write happen
in the same cycle, ``UNCORRECTABLE_LOG`` keeps the read. A write to
``INJECT_CTRL`` in the cycle in which an injection is applied wins, so
the bit stays armed.

``INJECT_CTRL`` fields. Each bit arms a one-shot injection and reads 1
until the injection has been applied, then 0. Writing 0 to an armed bit
disarms it.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - bit
     - injection
   * - 0
     - single error: the next data beat (not a check-line beat) encoded
       after the arm is sent on ``sch_wd`` with data bit ``INJECT_BIT``
       inverted after encoding. Up to four data beats that were encoded
       before the arm can still be sent clean after the response to the
       arming write.
   * - 1
     - double error: as bit 0, with bits ``INJECT_BIT`` and
       ``INJECT_BIT + 1`` (mod 64) inverted. When bits 0 and 1 are armed
       together, one beat takes the double error and both bits clear.
   * - 8
     - encoder parity: the next encoded beat's predicted parity is inverted
   * - 9
     - decoder parity: the next decoded beat's predicted parity is inverted
   * - 10
     - merge parity: the next merged beat's predicted parity is inverted
   * - 16
     - write buffer: the next beat written to the write buffer is stored
       with its parity bit 0 inverted
   * - 17
     - read-return buffer: the next beat that is written to the
       read-return buffer and later read back from it is stored with its
       parity bit 0 inverted. Every beat of a read or of an old line is
       written to the buffer, but a beat that goes straight on to a ready
       ``arb_rr`` is never read back and is skipped. Old-line beats of
       partial writes are read back by the merge and can take the
       injection.
   * - 18
     - check-word banks: the next check word written is stored with its
       parity bit 0 inverted

A parity-stage injection raises ``alarm_parity`` with its ``PARITY_STAGE``
bit. A memory injection raises ``alarm_memory`` with its ``MEMORY_SOURCE``
bit when the word is read back. Neither changes the data. A beat that
fails a parity compare or a memory check is still delivered as computed.
The write buffer's memory check covers each byte's strobe along with its
data and parity, so a strobe bit that flips in the macro raises
``alarm_memory`` too.
