Larache-IECC specification
==========================

Larache-IECC is the inline-ECC datapath of the DRAM controller. It sits
between the port arbiter and the DDR2 scheduler of a single 16-bit
DDR2-533 channel. Every 64-bit beat that goes to DRAM gets an 8-bit
(72,64) SEC-DED check byte. The check bytes are stored inline, in a
reserved region of the same DRAM, and the block caches 64 check lines on
chip so that full-line writes and reads that hit the cache cost no extra
DRAM traffic. Byte parity travels with the data from the arbiter and back,
and it is predicted through every stage that changes data, so a fault in
the encoder, the decoder or the merge raises an alarm without a duplicate
datapath.

The block is closed on IHP SG13G2 at 137 MHz (7.299 ns) at the slow
corner (1.08 V, 125 C) under the fifteen-year grade. Ports, registers and
their behaviour are given in the Larache-IECC interface. The unit
partition and pipelines are in the Larache-IECC microarchitecture, the
ordering and cache rules with their model checks in the Larache-IECC
protocol, and the floorplan, power grid and clock structure in the
Larache-IECC floorplan.

Data flow
---------

A full-line write arrives as a command and eight beats from the arbiter.
The beats are parity-checked and written to a write-buffer slot. Once the
line is complete and its check line is cached, the request table pins the
check line and issues the write to the scheduler. The beats are read back,
encoded and sent, and the eight check bytes are gathered into the line's
check word, which is written into the cached check line.

A partial write first reads the old line from DRAM. The old beats are
corrected and merged under the strobes with the buffered beats, and the
merged line is written back into the same write-buffer slot. From there it
is issued like a full-line write. A second partial write of the same line
that waits while the first one merges joins that merge and takes each
merged beat as its old beat.

A read is issued when its check line is cached and pinned and a
read-return slot is free. The returning beats are corrected against the
check word, which is read once for the line, and returned to the arbiter
with byte parity and error flags. When the arbiter is not ready the beats
wait in the read-return buffer.

A request whose check line is not cached waits while the cache writes a
victim check line back, if it is dirty, and reads the new one.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - module
     - function
   * - ``iecc_merge``
     - old beat (corrected DRAM data or the earlier merge's beat, forwarded
       from the merge register) merged with the new beat under strobe;
       predicted parity selected the same way and compared; merged beat
       written back into its write-buffer slot
   * - ``iecc_request_table``
     - ``REQ_ENTRIES`` entries of line address, kind, slot, check-line way
       and state; same-line and same-check-line hazard search; age order
       and issue selection
   * - ``iecc_check_cache``
     - two ways of 32 sets, set index an XOR fold of the check-line
       address; tags, valid, dirty and pin counts in flip-flops; LRU;
       fill and write-back sequencing
   * - ``iecc_decoder``
     - syndrome, single-bit correction, double-bit detection, predicted
       output parity and its compare
   * - ``iecc_encoder``
     - check byte of a beat, its parity predicted from the byte parity and
       compared
   * - ``iecc_write_ingress``
     - arbiter command and beat capture, input parity check, write-buffer
       fill, full or partial decision
   * - ``iecc_read_return``
     - bypass to the arbiter when the read-return buffer holds nothing,
       else buffering, with line order kept
   * - ``iecc_scheduler_port``
     - command issue, write beat egress and read beat capture
   * - ``iecc_registers``
     - AXI4-Lite slave on ``reg_clk``; logs and counters on ``core_clk``;
       check-region base and injection controls
   * - ``iecc_alarms``
     - sticky alarm status from every parity compare and memory check
   * - ``iecc_sram_*``
     - wrappers of the kit's SRAM macros with BIST held off and the delay
       inputs tied high
   * - ``iecc_clock_gate``, ``iecc_clock_divider``
     - the register clock gate, a kit integrated clock gate
   * - ``iecc_reset_sync``
     - two-stage reset synchronizer with a test-mode bypass
   * - ``iecc_reset_seen``
     - two-stage synchronizer that samples a reset pin as data on
       ``reg_clk``, for the register settings and the write readies, with
       a test-mode bypass
   * - ``larache_iecc``
     - the top

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - instance
     - macro
     - contents
   * - ``u_wbuf_lo``, ``u_wbuf_hi``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - write-buffer data, bytes 0 to 3 and 4 to 7, 32 slots of 8 beats
   * - ``u_wbuf_par``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - write-buffer byte strobes, and each byte's parity XOR its strobe
   * - ``u_rbuf_lo``, ``u_rbuf_hi``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - read-return data, 32 slots of 8 beats
   * - ``u_rbuf_par``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - read-return byte parity and the corrected and uncorrectable flags
   * - ``u_cword_0``, ``u_cword_1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - check words of way 0 and way 1, 32 check lines each
   * - ``u_cpar_0``, ``u_cpar_1``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - byte parity of each check word and the address it was written at

All macros use whole-word writes. Every macro output is captured by a
flip-flop at the macro before any logic, because the slow-corner access
time of about 5.25 ns, with the late derate, leaves about 1.1 ns of the
cycle. The two-port macros do no conflict handling, so a read of a word
that the other port writes at the same edge returns the old word. The
merge forwards in exactly that case.

Clocks, resets and modes
------------------------

One clock tree is built from ``clk``. The register clock ``reg_clk`` is
the output of an integrated clock gate (``sg13g2_slgcp_1``) whose enable
is the ``reg_clk_en`` pin, with no flip-flop between, because a registered
enable would make ``reg_clk`` rise one core cycle after the edge on which
the AXI4-Lite master updates. The gate's latch retimes the enable, and the
gating check on the enable is timed. ``reg_clk`` is defined at the gate's
output as a clock generated from ``clk`` with edges 1, 2 and 5. Both
clocks come from one tree, so transfers between them are synchronous.

Events from the datapath are counted and logged on ``core_clk``, because
an event of one core cycle can fall between two ``reg_clk`` edges.

In the shift mode ``scan_en`` is 1, the clock gate's test enable holds it
open, and every flip-flop shifts on ``clk`` at 25 MHz. ``scan_mode`` makes
both resets follow their pins directly, so the synchronizers can be
controlled. There are 8 chains, from ``scan_in[7:0]`` to
``scan_out[7:0]``, stitched by location after placement. Flip-flops on
``reg_clk`` form chains of their own.

A reset of either domain alone is allowed. Its effect at the ports is
given in the Larache-IECC interface. The check-region base is a
``core_clk`` flip-flop reset by ``rst_n`` only, so a register reset never
moves it under running traffic.

Each reset is asserted asynchronously at every flip-flop of its domain and
released through a two-stage synchronizer on that domain's clock. The
final stage of the core synchronizer drives the reset pins of all 7,123
``core_clk`` flip-flops through a buffer tree that repair builds without
``sg13g2_buf_1``. The release must reach every reset pin within the same
clock cycle, so that every register leaves reset on the same edge: the
tree is timed as recovery against the next edge and as removal against
the same one, at every corner, and must meet both with no exception. The
release arrived at most 4.75 ns after the clock edge at the slow corner in
route_r25, after the routed ECO, 2.84 ns inside the recovery limit.

Timing budget
-------------

At the slow corner a path gets 7.299 - 0.22 = 7.08 ns before the derate,
or 7.08 / (1.05 x 1.07) = 6.30 ns of underated cell delay. Scan flip-flop
setup (about 0.3 ns), the late and early derates on the unshared clock
path (about 0.35 ns where clocks split near the root) and the 5% net
derate come out of that. The RTL is therefore budgeted at 5.9 ns of
underated cell delay within a band and 5.7 ns between bands.

The binding paths are the SRAM outputs, the merge with its forward select
and parity compare, the syndrome tree inside the read-latency bound, and
the ready pins on the north edge that enable the south output registers.
A ready pin's path to a south output register has 7.299 - 3.3 - 0.22 =
3.78 ns (4.48 ns for the scheduler readies) to cross about 1.3 mm and
reach 72 enables, and it is buffered for that.

Hold is closed at the slow and fast corners with 50 ps of uncertainty.
The macros' input hold time is up to 1.05 ns at the slow corner with a
sharp clock and about 1.2 ns at the grade's 0.4 ns clock transition, so
the inputs of every macro are padded with delay cells.

Sizes
-----

Each buffer has 32 line slots. A read holds its read-return slot from
issue until its last beat leaves the buffer, so the slots bound the round
trip at full rate to 242 cycles, 32 x 8 cycles less the slot's cycles of
issue and delivery. Up to 32 entries the request table bounds it lower, at
8 x ``REQ_ENTRIES`` less 21 cycles, or 107 cycles at 16 entries
(Larache-IECC interface, Throughput and latency). ``REQ_ENTRIES`` is planned at 32, with 16 to 48
accepted. It is set from the cell count of the first synthesis to come
nearest the estimate of about 31,000 cells, with 32 preferred, because
entries above 32 add capacity for mixed traffic and misses but do not
extend the single-direction bound.

Throughput is one beat a cycle in each direction on full lines that hit
the cache, 64 bits x 137 MHz = 8.8 Gb/s against the channel's 8.5 Gb/s.
