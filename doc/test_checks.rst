Larache-IECC test checks
========================

Two gate-level simulations cover what sign-off does not judge. The scan
shift simulation pushes a pattern through all eight chains of the placed
database and checks that each chain delays it by exactly its length. The
reset simulation starts the synthesized netlist from unknown values and
checks that every control output is 0 or 1 once the resets have acted.
Both run in Icarus on the kit's Verilog models of the standard cells and
of the SRAM macros, the latter with ``FUNCTIONAL`` defined. Specify blocks
are not compiled, so every cell switches without delay. The one exception
is the flip-flop output in the scan shift simulation, described below.

Two RTL checks in Verilator run cases that the top-level testbench cannot
set up on the design as it stands: single upsets in the write-buffer
macros, and the twelve bench runs on a copy of the RTL that a bad case
patches. The testbench's own check of register writes during a core reset,
and the mutants that the bench leaves alive, are described after them.
Four more RTL checks cover the resets and the request table: a list of
reset crossings from the flattened RTL, a register write with ``rst_n``
falling around its handshake, the request table filled by one command
port alone, and its rates with both ports busy.

Scan shift
----------

``make scan-sim`` reads ``6_dplace.odb``, the database after scan
stitching and detailed placement, and writes its netlist without power
pins. Each chain is first traced in the database from ``scan_in[k]``
through SCD and Q, and through any buffers or delay cells between them,
to the port it reaches. The trace must end at ``scan_out[k]``, list the
same flip-flops in the same order as ``5_scan_chains.txt`` from the scan
stage, and find the CLK pin of every flip-flop either on ``clk`` or on the
GCLK output of a clock gate whose own CLK is on ``clk``, directly or
through the register clock gate as for the gated lanes of ``reg_clk``.
Before the clock
tree is built, any other clock net is a wiring fault. A clock gate is any
cell with a GCLK pin, in this design ``sg13g2_slgcp_1``. The flip-flops
behind gates are printed as a count per chain and listed in ``gated.txt``
with their chain, position and gate.

A chain may pass from ``clk`` to a gated clock and back. In a simulation
without delays, GCLK rises some delta cycles after ``clk``, so a gated
flip-flop that follows a free one would take its neighbour's new value
and the chain would lose a bit. The netlist therefore instantiates every
kit flip-flop through a wrapper (``flops_delayed.v``, written by the
trace) that delays Q and Q_N by 100 ps. The kit's models are compiled
unchanged. A gate opens in shift only through its SCE pin, which must
be driven by ``scan_en``, because GATE follows functional logic that the
shift scrambles. A gate that stays closed leaves its flip-flops unknown,
and their chains fail.

The testbench holds the block in shift mode.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - port
     - value
   * - ``clk``
     - 40 ns period (25 MHz)
   * - ``scan_mode``, ``scan_en``
     - 1
   * - ``rst_n``, ``reg_rst_n``
     - 1
   * - ``reg_clk_en``
     - 0
   * - ``scan_in[k]``
     - the pattern of chain ``k``
   * - every other input
     - 0

Chain 7 holds the ``reg_clk`` flip-flops. With ``reg_clk_en`` low it
shifts only because ``scan_en`` opens the clock gate
(``u_clock_divider.u_gate.u_cell``) through its test enable, so the trace
counts its 75 flip-flops as gated.

The pattern has three phases, each as long as the longest chain plus 64
cycles: pseudo-random bits from one xorshift generator per chain, then
zeros, then ones. Inputs change and outputs are sampled on the falling
edge of ``clk``. For a chain of ``L`` flip-flops, the output sampled in
cycle ``n`` must equal the input of cycle ``n - L`` for every ``n`` from
``L`` to the end, and an unknown value counts as a mismatch. The flushes
show that every flip-flop passes both values. The delay until the ones
arrive is printed as the measured length. The check passes when the trace
is clean and every chain matches in every compared cycle. Its last line
gives the flip-flops behind clock gates in the chains that matched,
against all that the trace found (``scan-sim: 363 of 363 flops behind
clock gates shifted``).

Reset to known outputs
----------------------

``make xcheck`` simulates ``1_synth.v``. Flip-flops, latches and SRAM
contents start unknown. Both resets are low from time 0 while ``clk``
runs at 7.299 ns and ``reg_clk_en`` is high in every second cycle. They
are released together after 16 cycles, and the block then idles for 64
cycles.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - inputs
     - value
   * - ``scan_en``, ``scan_mode``, ``scan_in``
     - 0
   * - every valid and last
     - 0
   * - every ready
     - 0
   * - data, address, id, strobe and parity
     - 0

Readies are held low so that an output register that loads only on a
handshake keeps whatever it started with.

The control outputs are sampled on every falling edge from cycle 1, the
first after a rising edge has seen the reset, to cycle 79. Each must be 0
or 1 in all 79 samples.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - interface
     - control outputs
   * - arbiter
     - ``arb_wc_ready``, ``arb_wd_ready``, ``arb_rc_ready``,
       ``arb_rr_valid``, ``arb_rr_last``
   * - scheduler
     - ``sch_cmd_valid``, ``sch_wd_valid``, ``sch_wd_last``
   * - AXI4-Lite
     - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_bresp``,
       ``axi_arready``, ``axi_rvalid``, ``axi_rresp``
   * - alarms
     - ``alarm_parity``, ``alarm_memory``, ``alarm_uncorrectable``,
       ``alarm_input``

A payload is judged only while its valid is high: the rest of ``arb_rr``
with ``arb_rr_valid``, the rest of ``sch_cmd`` with ``sch_cmd_valid``,
``sch_wd_data`` with ``sch_wd_valid`` and ``axi_rdata`` with
``axi_rvalid``. ``scan_out`` is not judged, because it carries no
function outside shift.

Write-buffer upsets
-------------------

``make upset`` simulates the RTL in Verilator with the kit's SRAM models
and flips single bits in the write buffer's macros, which the top-level
testbench cannot do because it stays outside the design. A flip is made
half a cycle after the port-A write of its word, and the word read on port
B afterwards must show it. The block is reset before each case, and each
case must end as the table says.

.. list-table::
   :header-rows: 1
   :widths: 8 54 38

   * - case
     - upset
     - expected
   * - a
     - strobe bit 2 of a waiting partial write, 1 to 0
     - ``alarm_memory``, ``MEMORY_SOURCE`` bit 0
   * - b
     - a clear strobe bit of a waiting partial write, 0 to 1
     - as a
   * - c
     - a parity bit of a waiting partial write
     - as a
   * - d
     - a data bit in ``u_wbuf_lo``
     - as a
   * - e
     - a strobe bit of a merged poisoned beat (all-zero strobe field)
       before the egress reads it
     - as a
   * - f
     - none, a partial write and a poisoned merge
     - no memory alarm, both lines read back as written

On the RTL of commit ded8016, before the write buffer stored parity XOR
strobe, cases a, b and e failed (no alarm, with the new byte lost, an
unwritten byte stored or the poison dropped) and c, d and f passed.

Register writes in core reset
-----------------------------

The AXI4-Lite slave must not take a register write while the core domain
is in reset, because ``CHECK_BASE`` and the injection arms are held by
``rst_n`` and the write would be lost (Larache-IECC interface, Clocks and
resets). The reference model of the testbench checks this in every run.
At every ``reg_clk`` edge it fails the run on a write handshake
(``axi_awvalid`` with ``axi_awready``, or ``axi_wvalid`` with
``axi_wready``) while ``rst_n`` is low and at the first three ``reg_clk``
edges after it rises. The message is ``AXI write accepted while the core
domain is in reset``. The slave takes the release through two ``reg_clk``
flip-flops and its readies are registered, so the fourth edge after the
rise is the earliest at which a write can be taken. The model judges the
pin, so it would also fail the one write that the slave can take at the
``reg_clk`` edge at which it samples a fall of ``rst_n``, which the slave
writes after the release. No run of the testbench asserts ``rst_n`` while
a write waits for that edge. The check ``axi_reset_handshake`` below
covers it.

Every run sets the case up in its power-on reset. Both resets are asserted
together, ``reg_rst_n`` is released about 6 cycles later and ``rst_n`` 12
cycles after that. A ``CHECK_BASE`` write of 0x123400 is presented as soon
as ``reg_rst_n`` rises. It must complete with OKAY at most 8 core cycles
after ``rst_n`` rises and read back, and is then undone with a write of 0.
``test=reset_core`` adds writes that wait through a core reset alone and
writes presented 0 to 3 cycles after the release, and checks that the next
check-line fills use the new base. On the design a waiting write is
accepted 6 or 7 core cycles after ``rst_n`` rises.

``make core-reset-write`` builds the testbench on a copy of the RTL, with
the kit's SRAM models, and runs the twelve runs of ``design.json`` as
sign-off does, with ``+period_ns=7.299``. A run passes when its last line is
``BENCH PASS``. A case is a patch (``tests/cases/core_reset_write_*.patch``)
that is applied to the copy with ``patch -p1``, and its line ``# expect:``
gives the message that it must cause. The case is caught when a run fails
with that message. Runs that fail only for other reasons do not count. The
model is compiled with ``OPT_FAST=-O0``, because Verilator inlines the
bench's tasks into one long process that gcc takes hours to optimise.

Reset crossings
---------------

A reset crossing is a flip-flop or output that a reset changes without a
clock edge and that logic not cleared by that reset samples. Such a sample
can see the reset half done, as when the AXI4-Lite master saw the write
readies high and the slave's response logic saw them low. ``make
reset-crossings`` elaborates the RTL in Yosys without optimization
(``tests/reset_crossings/netlist.tcl``, scan pins tied low), flattens it
and follows every register input and every output back through logic to
the flip-flops behind it (``tests/reset_crossings/crossings.py``). A
flip-flop's reset counts as changing it without a clock edge when the
reset pin reaches its asynchronous reset through logic and through the
asynchronous resets of other flip-flops. A sink counts as cleared by a
reset when that reset reaches it in the same way, or through a
synchronizer that samples the reset pin as data. A clock gate's enable
counts as sampled by every flip-flop behind the gate, and an output as
sampled by logic outside that the resets in ``tests/reset_crossings/ports.txt``
clear. Every crossing must be on ``tests/reset_crossings/accepted.txt``,
which names the reset and the sinks and gives the reason, and every line
there must match a crossing. The two cases put the core reset back on the
write readies and on a report field.

Write handshake across a core reset
-----------------------------------

``tests/axi_reset_handshake`` runs the RTL in Verilator with a master that
sees the ``axi_`` outputs 2 ns late, as behind an output path that the
port budget allows. The master raises both write valids for a
``CHECK_BASE`` write at one ``reg_clk`` edge, the slave raises its readies
at the next, and ``rst_n`` falls 0.2, 1.0, 1.9, 2.1, 3.0 or 7.0 ns, or one
to four ``reg_clk`` periods, before the edge after that, or 0.5, 2 or 7 ns
after it, for 100 ns. Each sub-case passes when the master and the slave
saw the same handshake, every write taken got exactly one B response with
OKAY, no ``axi_`` output changed off a ``reg_clk`` edge, and
``CHECK_BASE`` then reads the written value for a write taken after the
fall and 0 for one taken before it. The case puts the core reset back on
the readies. ``tests/patched_rtl.sh`` runs this check and the next on the
RTL or on a patched copy.

Request table with one port alone
---------------------------------

``tests/table_alone`` runs the RTL in Verilator at 16 and 48 entries. With
reads alone (check lines made resident first, returns 1000 cycles late)
it counts the reads taken before the first line returns, which must be
``REQ_ENTRIES``. With writes alone, held by ``sch_cmd_ready`` low, it
counts the write commands taken, which must be ``REQ_ENTRIES`` at 16
entries and 32 at 48, where the write buffer's 32 line slots bound them.
With both ports waiting it checks that neither kind holds more than
``REQ_ENTRIES - REQ_ENTRIES / 4`` entries. The case gives the last free
entry by turn again. ``tests/table_alone/rate.sh`` measures the read rate
against the round trip and asserts nothing (``tests/read_rate`` asserts
it at the bounds), and ``rate_both.sh`` measures
the rates with both ports busy in the same way.

Request table with both ports busy
----------------------------------

``tests/table_both`` runs the RTL in Verilator at 16 and 48 entries, 44
runs in all, each from its own reset. Reads of one line of each of 32
check lines make them resident, and the block is then idle. From cycle
T, full-line writes go to the lines of the first 16 check lines, one
command after each acceptance, with their beats one per cycle in command
order. From T - 4, T or T + 4, reads go to the lines of the other 16.
T is taken in four consecutive cycles, so each entry count has 12
starts. The scheduler model returns each read's eight beats back to back
a round trip after its command, later only when another line is still
being returned.

* rate: over 4,000 cycles after a warm-up of 2,500, exactly one read beat
  and one write beat per cycle at a round trip of 4 x ``REQ_ENTRIES``
  cycles, in every start.
* age: no read outstanding for longer than 16 x ``REQ_ENTRIES`` cycles
  plus the round trip, counting the reads still outstanding at the end.
* held and progress: at 48 entries and a round trip of 300 cycles, 12
  starts of 20,000 cycles in which more than 32 reads are held at once,
  more than the read-return buffer has slots, and every 2,000-cycle slice
  returns a read line and sends a write line.
* slow beats: four starts at each entry count with a write beat only
  every second cycle, in which reads must hold full rate and writes must
  take every beat offered.
* check lines and returns: no check-line traffic after the warm-up, no
  beat corrected or in error, no stray id, beats framed and data intact.

Write ages are not bounded, only seen to move in each slice. Each of the
four cases undoes one rule of the table's sharing and issue
(Larache-IECC microarchitecture, Lookups, pins and issue).

Read rate alone
---------------

``tests/read_rate`` runs the RTL in Verilator at 16 and 48 entries, with
reads alone and every ready held high. Reads of one line of each of 32
check lines make them resident, and after 200 idle cycles reads go to
the lines of the last 16 of them, with the lowest free id. The scheduler
model returns each read's eight beats back to back a fixed round trip
after its command. Over 6,000 cycles after a warm-up of 3,000 there must
be exactly one ``arb_rr`` beat per cycle at round trips of 8 cycles,
4 x ``REQ_ENTRIES`` cycles and the bound of Larache-IECC interface,
Throughput and latency (107 cycles at 16 entries, 242 at 48). Every
sub-case starts from its own reset. No beat may be corrected or in
error, every beat must belong to an outstanding read, and no check-line
or write command may reach the scheduler while reads run. With
``+round_trip=R`` the bench prints the rate at R without judging it. The
case counts a read-return slot only from the cycle of its release again.

Each sub-case has one start cycle and one order of lines, and the read
data is all zero.

Spare islands and metal revision
--------------------------------

``tests/check_spares.tcl`` holds a database to the table that the spare
stage writes (``reports/3_spares.tsv``). Every island must be complete,
with each of its 24 cells present at its place, orientation and master,
FIRM and ``dont_touch``, with supplies, with ``RESET_B`` on the island's
high tie net and every other input on its low tie net, and with every
output open. No instance may match the spare pattern without a row in
the table. The spare area is reported as a share of the logic cells
(every standard cell except fillers and spares), and on the final
database it must lie between 1.5% and 2.5%. The largest distance from a
logic cell centre to the nearest island cell centre (Manhattan) must be
at most 200 um. The eight metal revision pairs must be present, FIRM,
``dont_touch`` and abutted in one row, with exactly one cell of each
pair driving a load, and the byte that the connections give must equal
the low byte of ``ID_VALUE`` in ``rtl/iecc_registers.sv``. No spare
flip-flop may be in a scan chain.

``make check-spares-placed`` runs it on the placed database, in CI, and
``make check-spares`` on the final database, in ``make signoff``. On
route_r35 both pass: 59 islands, 1,416 cells and 21,088.8 um2 of spares,
2.49% of 846,516 um2 of logic cells placed and 2.25% of 935,927 um2
routed, with the largest distance 194.2 um placed and 195.2 um routed
(``place15981`` near the west side of channel C2), and the revision
0x00.

The flow's constraint reader accepts unclocked register pins only when
every one is a spare flip-flop's clock pin. ``make
check-constraints-reader`` reads the functional constraints on the spare
stage's database, where they must read clean, and then with its case,
where they must stop the reader.

Antenna diodes at the SRAMs
---------------------------

The router's antenna check (``check_antennas``) reads an SRAM only
through its abstract, so it sees neither the wires and gates inside the
macro nor which metal layer joins a driver to a net. The flow therefore
puts an ``sg13g2_antennanp`` beside every signal input of each of the ten
macros and beside every cell input that a macro output drives
(``flow/macro_diodes.tcl``): before the first global route, again after
the timing repair of the global route, after each round of the ECO
repair and in the last ECO stage, each time adding only the diodes that
are missing. The global route stops when a pin has no diode on its net
within 60 um of it. Two project checks judge the result.

``tests/macro_diodes.tcl`` is written apart from the flow's placement. On
a database it lists every signal input of a block and every cell input
that a block output drives, and fails each one whose net has no placed
``sg13g2_antennanp`` within 60 um (Manhattan, from the pin's centre or
the cell's centre to the diode's centre). It prints the number of pins
and the farthest diode that serves one. ``make check-macro-diodes`` runs
it on the final database, in ``make signoff``, and then with its two
cases, each of which must stop it.

``tests/antenna_strict.sh`` runs the kit's antenna deck on a GDS with the
SRAMs' own layout inside, in a copy made at run time with three edits.
The kit's deck takes a net as protected on every layer once any
diffusion larger than 0.16 um2 (a driver's drain or a diode) is joined to
it by any layer, and then judges it by the limits with a diode (Ant.e,
Ant.f). The copy counts a layer's area as zero only where that layer, or
one below it, already joins such a diffusion, and judges every net by the
limits without a diode (Ant.b, 200, and Ant.d, 20), which follows the
order in which the layers are made. The script checks that each edit was
made, runs KLayout with the build's thread count, requires every Ant.b
and Ant.d rule in the report, and fails on any marker, on a report it
cannot read and on a KLayout error. ``make check-antenna-strict`` runs it
on ``final.gds``, in ``make signoff``, and then on the two layouts that
``tests/cases/antenna_gds.py`` writes: a gate of 0.2 um2 joined to a
Metal1 plate of 60 um2 (ratio 300), which must be flagged on Ant.b_Metal1,
and the same plate with a 1.5 um2 diffusion joined on Metal1, which must
pass.

On route_r43 (release 1.7) ``check-macro-diodes`` passes 2,650 of 2,650
pins, the farthest served 59.34 um from its diode, and catches
``macro_diodes_far`` on 26 pins and ``macro_diodes_removed`` on 1.
``check-antenna-strict`` finds 0 markers on the 31 rules, flags the plate
on all seven Ant.b rules and passes the plate with a diode. On a copy of
that layout with the 2,637 block diodes taken out (their wires left),
the same script finds 246 markers, 52 of them at Metal5, so it does see
the faults that the diodes remove (runs/route_r43.rst).

The geometric check does not show which layer joins each diode: a diode
up to 60 um away, joined by a higher metal than the pin's, protects less.
Only the strict deck measures that. The strict deck itself counts any
diffusion over 0.16 um2 as a protection once it is joined, as the kit's
deck does, and neither check runs in ``make ci``.

Surviving mutants
-----------------

The sign-off mutants check draws 30 mutants over all modules and 20 more
in control logic. Each survivor is answered here with a bench test that
kills it, or with the reason why it is left. A mutant is numbered as in
``mutants/mutants.csv`` of the sign-off run. The draw follows the text of
each expression, so it is the same in every run.

.. list-table::
   :header-rows: 1
   :widths: 8 34 14 44

   * - mutant
     - change
     - verdict
     - reason or test
   * - 5
     - ``u_core_reset_reg_sync.stage1`` is never reset
     - killed
     - The first flip-flop of the synchronizer stays at 1 once ``reg_clk``
       has run, so the slave leaves the core reset one ``reg_clk`` edge
       early. The power-on write is taken at the third edge after
       ``rst_n`` rises, and the reference check above fails every run.
   * - 93
     - ``hit_way == lookup_lru`` stuck at 1 in ``u_check_cache.blocked``
       (``iecc_check_cache.sv``)
     - killed
     - Every hit in a set with a waiting miss is held back, not only one
       on the least recently used way. ``test=misses`` pins both ways of
       set 5 with reads of check lines A and then B (round trip of 150
       cycles), sends a read of a third check line C and then a read of
       another line of B. The read of B must reach ``sch_cmd`` before the
       first pinned read returns, and the fill of C must come after it.
   * - 0
     - ``u_check_cache.lru[3]`` inverted
     - killed
     - Caught by ``test=misses`` at commit 530f1f0, but it survived the
       longer power-on reset of d21c8bc. The inverted output is fed back
       through the hold path, so the bit of set 28 flips in every cycle
       without an update, and the victim depends on the number of cycles
       since the bit was written. ``test=misses`` now writes check lines
       A and B into every set after a core reset and then a third check
       line C, which must write back A. The second round sends the writes
       of C one cycle later.
   * - 23
     - ``u_check_cache.read_address`` is never reset
       (``iecc_check_cache.sv``)
     - equivalent
     - ``read_address[w]`` is used only through ``bypass_compare[w]``,
       gated by ``read_done[w]``, and through ``capture_address[w]``,
       gated by ``capture_valid[w]``. Both flags are reset. The flip-flop
       keeps loading while ``rst_n`` is low, and every edge that sets
       ``read_done[w]`` loads ``read_address[w]`` as well, so a value from
       before the reset is never used.
   * - 108
     - ``head_next == beat_index`` stuck at 1 in
       ``u_read_return.head_bypass`` (``iecc_read_return.sv``)
     - equivalent
     - The branch clears ``head_bypass`` when a beat of the head slot
       arrives and is not bypassed. While ``head_bypass`` is set,
       ``head_next`` counts the bypassed beats of the head line, and the
       scheduler returns the eight beats of a line back to back and in
       order (Larache-IECC interface, Scheduler port). The arriving beat
       of the head slot therefore always has index ``head_next`` where
       the branch is reached. Only a scheduler that breaks the beat order
       could tell the two apart.
   * - 109
     - ``missing_stored`` set instead of cleared when ``release_pin``
       pins an entry (``iecc_request_table.sv``)
     - equivalent
     - An entry that ``release_pin`` pins keeps its pin until its check
       word is read (``READ_DONE``) or it retires. Every use of
       ``missing[j]`` (``waiting``, ``blocked``) is gated by
       ``needs_pin[j]``, which is 0 in those states, and allocation clears
       ``missing_stored``.
   * - 4
     - ``&counts[i][4*s +: 4]`` stuck at 1 in ``u_registers.segment_full``
       (``iecc_registers.sv``), segment 6 of ``UNCORRECTABLE_COUNT``
     - out of reach
     - The flag is used only when bits 23:4 of the count are all ones and
       the low segment carries, so the count first goes wrong after
       16,777,200 uncorrectable events. At two events a cycle at most
       that is about 8.4 million core cycles, and no write presets a
       counter. The longest bench run (``test=misses``) lasts 34,192
       cycles.
   * - 16
     - ``!allocate`` stuck at 1 in ``u_request_table.retry_to_lookup``
       (``iecc_request_table.sv``)
     - survives
     - When a retry and an allocation want the lookup in the same cycle,
       the allocation takes it and the retry is dropped instead of held.
       The entry stays held back, and the retry pointer chooses it again
       a few cycles later. Only the cycle in which a held-back entry pins
       changes. No rule of the protocol bounds that delay, so the bench
       has no cycle to compare against. It is not proved equivalent.

Load-enable duty
----------------

The enable monitor measures, for every register bank of eight bits or
more, the share of clock cycles in which the bank's load enable is high.
``tests/enables/banks.txt`` names each bank with its unit, width, number
of copies, clock, its load enable as an expression of the RTL's signals
under ``dut``, the valid bit that could serve as an enable where the bank
loads every cycle, and a pattern for its flip-flops in the netlist.
``tests/enables/banks.py`` writes from it a module that is compiled as a
second top beside the bench and samples each enable by hierarchical
reference at every rising edge of the bank's clock once that domain's
reset is released. The testbench is not changed. The run goes beside the
testbench's ``+test=workload`` run and beside the idle bench
(``tests/idle/larache_iecc_idle_tb.sv``), which releases both resets,
runs ``clk`` at 7.299 ns with ``reg_clk`` at half that rate, holds every
request input idle and every ready high, and fails if any valid or alarm
output rises.

The check fails when an enable names a signal that the design does not
have, or when no cycle of a clock was counted. ``banks.py flops`` checks
the patterns against the netlist's flip-flops: each must match exactly
its bits times its copies, and no flip-flop may match twice.

Bad cases
---------

Each case changes the database in memory, a copy of the netlist or of the
RTL, or the simulation's plusargs, and must make its check fail.

.. list-table::
   :header-rows: 1
   :widths: 32 38 30

   * - case
     - change
     - expected failure
   * - ``tests/cases/scan_skipped_flop.tcl``
     - flip-flop 600 of chain 3 is left out. The next flip-flop's SCD
       is moved to the Q before it.
     - trace ends at a fork after 600 flip-flops, and chain 3 shows a
       delay of 1,209 for 1,210
   * - ``tests/cases/scan_enable_tied.tcl``
     - the SCE of flip-flop 600 of chain 5 is moved to a tie-low net.
       SCD and Q links are unchanged.
     - trace passes, and chain 5 shows unknown values
   * - ``tests/cases/scan_gate_test_low.tcl``
     - the SCE and GATE of one clock gate on ``clk`` are moved to a
       tie-low net. The first gate by name with at most eight scan
       flip-flops is taken, or the ``reg_clk`` gate when there is none.
       GATE is tied as well because a load enable can be high in shift.
     - trace passes, and the chains through that gate show unknown
       values
   * - ``tests/cases/scan_clock_buffered.tcl``
     - flip-flop 300 of chain 1 is clocked through a new buffer on
       ``clk``
     - trace fails chain 1 for a flip-flop neither on ``clk`` nor behind
       a clock gate on ``clk``
   * - ``tests/cases/xcheck_unreset_valid.py``
     - the RESET_B of the flip-flop that drives ``sch_cmd_valid`` is
       tied high
     - ``sch_cmd_valid`` is unknown in every sample
   * - ``tests/cases/upset_switched_off.args``
     - the upset check runs with ``+upset=off``, so no bit is flipped
     - cases a to e fail for want of an alarm
   * - ``tests/cases/core_reset_write_unheld.patch``
     - the write readies are reset by the register reset alone
       (``write_reset_n = reg_rst_n_reg``)
     - every run fails with ``AXI write accepted while the core domain is
       in reset`` at the power-on write
   * - ``tests/cases/reset_crossings_readies_core_reset.patch``
     - the write readies are reset by the core reset synchronizer
       (``write_reset_n = reg_rst_n_reg & core_rst_n``)
     - ``rst_n: axi_awready -> port axi_awready`` and eight more crossings
   * - ``tests/cases/reset_crossings_report_field_reset.patch``
     - ``corrected_address`` is reset by ``rst_n`` again
     - ``rst_n: corrected_address -> u_registers.corrected_address_q``
   * - ``tests/cases/axi_reset_handshake_readies_core_reset.patch``
     - as ``reset_crossings_readies_core_reset``
     - 6 of 13 sub-cases fail, below 2 ns with no B response for the
       write that the master took, and the readies change off the edges
   * - ``tests/cases/table_alone_last_entry_by_turn.patch``
     - the last free entry goes by turn alone
     - writes alone take 14 of 16 entries
   * - ``tests/cases/table_both_turn_every_cycle.patch``
     - ``turn`` changes in every cycle
     - rate at 16 entries in two starts, 3,724 read beats of 4,000
   * - ``tests/cases/table_both_writes_ahead_unbounded.patch``
     - write commands are taken however many wait for their beats
     - rate with slow beats, reads at the write rate (2,000 of 4,000 at
       16 entries)
   * - ``tests/cases/table_both_offer_without_slot.patch``
     - a command is picked while any slot or queue place is free
     - rate at 48 entries in eight starts, 3,671 read and 3,694 write
       beats of 4,000
   * - ``tests/cases/table_both_pointer_every_pick.patch``
     - the round-robin pointer follows every pick
     - age at 48 entries, a read outstanding for 6,460 cycles
   * - ``tests/cases/read_rate_release_counted_late.patch``
     - a read-return slot counts only from the cycle of its release
     - 48 entries at a round trip of 242 cycles, 5,976 beats of 6,000
   * - ``tests/cases/spares_resized.tcl``
     - one spare ``sg13g2_nand2_1`` becomes a ``sg13g2_nand2_2``
     - island cell masters, island contents
   * - ``tests/cases/spares_moved.tcl``
     - one spare moves by three sites
     - island cells in place
   * - ``tests/cases/spares_output_connected.tcl``
     - a spare gate's output joins a functional net with loads
     - spare outputs open
   * - ``tests/cases/spares_island_missing.tcl``
     - every cell of island 10 is removed
     - island cells present, island contents, island tie drivers, spare
       distance
   * - ``tests/cases/spares_far.tcl``
     - one logic cell moves to the north-west corner of ``u_cword_1``
     - spare distance (290.3 um)
   * - ``tests/cases/spares_revision_both.tcl``
     - the unconnected cell of one revision pair drives its partner's
       loads too
     - revision pairs one connected, metal revision
   * - ``tests/cases/spares_revision_lost.tcl``
     - the unconnected cell of one revision pair is removed
     - revision pairs present, revision pairs abutting
   * - ``tests/cases/spares_scan_stitched.tcl``
     - a spare flip-flop is stitched into a chain
     - spare inputs tied, spare outputs open, spare flops unchained
   * - ``tests/cases/floorplan_spare_stitched.tcl``
     - a spare flip-flop is stitched in at the end of chain 0 (floorplan
       and scan check)
     - spare flops unchained, every flop chained, eight chains
   * - ``tests/cases/constraints_functional_unclocked.tcl``
     - one functional flip-flop is clocked from a spare tie net
     - the constraint reader stops with 119 unclocked register pins
   * - ``tests/cases/macro_diodes_removed.tcl``
     - every diode on the net of ``u_cpar_0.u_sram`` pin ``A_ADDR[5]``
       is removed
     - ``check-macro-diodes`` fails the pins of that net
   * - ``tests/cases/macro_diodes_far.tcl``
     - every diode on the nets out of ``u_cword_0.u_sram`` is moved
       60 um east
     - ``check-macro-diodes`` fails the cell inputs left without a diode
       within 60 um
   * - ``tests/cases/antenna_gds.py``, ``antenna_plate.gds``
     - a gate of 0.2 um2 on a Metal1 plate of 60 um2, no diffusion on the
       net
     - ``check-antenna-strict`` flags Ant.b_Metal1 and the layers above
   * - ``tests/cases/enables_renamed_push.txt``
     - the write-data skid buffer's enable names ``wd_pushed`` in place of
       ``wd_push``
     - the monitor does not build, and the run reports the missing name

Running the checks
------------------

The targets are defined in ``flow/checks.mk`` and read their inputs from
the build folder of the design.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - target
     - input
     - passes when
   * - ``scan-sim``
     - ``6_dplace.odb``, ``5_scan_chains.txt``
     - trace and shift both pass
   * - ``check-scan-sim-case``
     - as ``scan-sim``
     - the design passes and every ``tests/cases/scan_*`` case fails
   * - ``xcheck``
     - ``1_synth.v``
     - every control output is known in every sample
   * - ``check-xcheck-case``
     - as ``xcheck``
     - the design passes and every ``tests/cases/xcheck_*`` case fails
   * - ``upset``
     - the RTL
     - cases a to f of the write-buffer upsets pass
   * - ``check-upset-case``
     - as ``upset``
     - the design passes and every ``tests/cases/upset_*`` case fails
   * - ``core-reset-write``
     - the RTL and the testbench
     - all twelve bench runs pass
   * - ``check-core-reset-write-case``
     - as ``core-reset-write``
     - the design passes, and every ``tests/cases/core_reset_write_*``
       case fails a run with its message
   * - ``enables``
     - the RTL, the testbench and the idle bench
     - both runs pass and every clock counted cycles. The tables are
       ``enables/workload/enables.tsv`` and ``enables/idle/enables.tsv``.
   * - ``check-enables-case``
     - as ``enables``, idle bench
     - the design passes and every ``tests/cases/enables_*`` case fails
   * - ``reset-crossings``
     - the RTL
     - every crossing is accepted and every accepted entry is used
   * - ``check-reset-crossings-case``
     - as ``reset-crossings``
     - the design passes, and every ``tests/cases/reset_crossings_*`` case
       fails with its message
   * - ``check-axi-reset-handshake-case``
     - the RTL
     - every sub-case passes on the design, and every
       ``tests/cases/axi_reset_handshake_*`` case fails with its message
   * - ``check-table-alone-case``
     - the RTL
     - every sub-case passes on the design, and every
       ``tests/cases/table_alone_*`` case fails with its message
   * - ``check-table-both-case``
     - the RTL
     - every sub-case passes on the design, and every
       ``tests/cases/table_both_*`` case fails with its message
   * - ``check-read-rate-case``
     - the RTL
     - every sub-case passes on the design, and every
       ``tests/cases/read_rate_*`` case fails with its message
   * - ``check-macro-diodes`` (``flow/backend.mk``)
     - ``final.odb``
     - every block pin has a diode within 60 um, and every
       ``tests/cases/macro_diodes_*`` case fails
   * - ``check-antenna-strict`` (``flow/backend.mk``)
     - ``final.gds``
     - no marker of the strict deck, the plate case flagged and the plate
       with a diode passed

The run scripts (``tests/scan_shift/run.sh``, ``tests/xcheck/run.sh``,
``tests/upset/run.sh``, ``tests/core_reset_write/run.sh``,
``tests/enables/run.sh``, ``tests/reset_crossings/run.sh``,
``tests/axi_reset_handshake/run.sh``, ``tests/table_alone/run.sh``,
``tests/table_both/run.sh``, ``tests/read_rate/run.sh``) exit with 0 on a pass, 1 on a failed check
and 2 when the check could not run, for
example on a missing file, a patch that does not apply, a compile error,
or a simulation that stops early or runs past its time-out (600 s for the
shift and the enable monitor, 300 s for the reset run, the upsets and
each run of the read rate check, 120 s for each bench run and for each
run of the handshake and table checks).
A case of ``core-reset-write`` whose runs fail without its message also
exits with 2. A case counts as caught only on exit status 1. The case
targets run the design and the cases side by side, one process each, and
leave their logs in ``scan_sim/``, ``xcheck/``, ``upset/`` and
``core_reset_write/`` under the build folder. The upset and core-reset
cases build their own models, with two compile jobs each.

Limits
------

* Timing is not covered. Cells have no delay but for the flip-flop
  output of the shift, so neither check says anything about shift hold
  or reset recovery.
* The scan check reads the database from before the clock tree. After
  the tree the flip-flops hang on leaf nets of buffers and gates, which
  the trace refuses. The 100 ps output delay covers any number of delta
  cycles, but not a clock path with real delays.
* Whether a gate's SCE is on ``scan_en`` is judged by the shift alone. A
  gate with SCE tied low whose GATE happens to be high through the whole
  shift is not caught.
* Only shift is simulated. No pattern is captured through the functional
  logic, and no fault coverage is measured.
* The reset run idles. A reset of one domain alone, a reset in
  mid-traffic and an access in the first cycle after each reset are left
  to the testbench of the RTL.
* The reset check reads the synthesized netlist only, not the placed
  one with its port buffers and stitched chains.
* At the end of the reset run ``arb_rr_data``, ``arb_rr_par``,
  ``arb_rr_corrected`` and ``arb_rr_error`` (74 bits) and
  ``sch_wd_data`` (64 bits) are unknown. They follow SRAM outputs, which
  the kit's model leaves unknown until the first read. Their valids stay
  low, so they are not failures.
* Gate models spread unknowns pessimistically where logic reconverges. A
  reported unknown must therefore be traced in the netlist before it is
  taken as a design fault.
* The register-write check watches the handshake at the pins only.
  Whether a write that waited lands in ``CHECK_BASE`` is checked by the
  power-on read-back and by ``test=reset_core``.
* Mutants 23, 108 and 109 are shown equivalent by the arguments above, not
  by a proof, and mutants 4 and 16 remain survivors.
* Release 1.2's gated RTL changes the text that the draw follows. In the
  mutants check of ``make ci`` at commit 89fdcac, 26 of 30 are caught
  (bar 85%) and 20 of 20 in control. The survivors are 3 (the
  ``segment_full`` mutant, number 4 above), 16 and 23 as above, and 6,
  ``u_scheduler_port.wbuf_access`` never reset, which is new and not
  answered: the testbench is locked for release 1.2, so no test was
  added, and the mutant stays a listed miss. Mutant 13 is set aside by
  the check. Sign-off's record run on route_r31 (signoff_r31) drew the
  same mutants with the same verdicts: 26 of 30 and 20 of 20, survivors
  3, 6, 16 and 23, and so did the record run on route_r32 (signoff_r32).
* Release 1.4's reset and request-table mends change the draw again. In
  the mutants check of ``make ci`` at commit 6ce33d0, 26 of 30 are caught
  and 20 of 20 in control. The survivors are 5 (``wbuf_access`` never
  reset, 6 in release 1.2's draw), 17 (the ``retry_to_lookup`` mutant, 16
  above), 24 (``read_address``, 23 above) and 26 (``segment_full``, 4
  above), each with the verdict given above. Mutant 5 of the table, on the
  ``u_core_reset_reg_sync`` that release 1.4 removes, is no longer drawn.

Results
-------

The runs below used one build folder of the flow. The scan check read
its ``6_dplace.odb`` (74,499 cells, 8,540 scan flip-flops in eight chains,
ten macros). The reset check read its ``1_synth.v`` (122,706 cells, of
which 65,891 are buffers, and 8,540 flip-flops), which comes from a later
synthesis than the placed database. The reset check and its case were
repeated on a synthesis of newer request table and check-line cache RTL
(120,618 cells, 8,652 flip-flops), with the same verdicts in 12 s each.

.. code-block:: text

   PASS chain 0: 1209 flops on clk, scan_in[0] to scan_out[0]
   PASS chain 6: 1210 flops on clk, scan_in[6] to scan_out[6]
   PASS chain 7: 73 flops on reg_clk, scan_in[7] to scan_out[7]
   chains: 0 of 8 failed
   chain 0: 1209 flops, delay 1209, 2613 cycles compared, pass
   chain 6: 1210 flops, delay 1210, 2612 cycles compared, pass
   chain 7: 73 flops, delay 73, 3749 cycles compared, pass
   SCAN SHIFT PASS: 8 chains, 3822 shift cycles

   reset released at cycle 16, samples from cycle 1 to 79
   data outputs unknown at the end: arb_rr 74, sch_cmd 0, sch_wd_data 64, axi_rdata 0 bits
   XCHECK PASS: 19 control outputs known in all 79 samples

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - run
     - result
     - time (s)
   * - ``scan-sim``, design
     - pass, all 8 chains
     - 92
   * - ``scan_skipped_flop``
     - caught, trace fork and chain 3 delay 1,209
     - 108
   * - ``scan_enable_tied``
     - caught, chain 5 wrong in 2,612 of 2,612 cycles
     - 108
   * - ``xcheck``, design
     - pass, 19 outputs in 79 samples
     - 13
   * - ``xcheck_unreset_valid``
     - caught, ``sch_cmd_valid`` unknown in 79 of 79 samples
     - 13

The case targets took 108 s and 13 s of wall time, since their runs go
side by side.

The scan check through clock gates was run at commit 26b2004 on release
1.1's ``6_dplace.odb`` (7,155 scan flip-flops in eight chains) and on a
copy of it with 36 ``sg13g2_slgcp_1`` cells put in front of
``u_scheduler_port.slot_address`` by ``tests/cases/gated_banks_testbed.tcl``.
Both pass, and all four scan cases are caught on both. On the copy, 363
flip-flops behind 37 gates shift in chains 4 to 7. With the output delay
removed, chains 4, 5 and 6 of the copy lose 14, 56 and 55 bits.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - run
     - release 1.1
     - gated copy
   * - ``scan-sim``, design
     - pass, 75 of 75 gated flip-flops shifted
     - pass, 363 of 363 gated flip-flops shifted
   * - ``scan_skipped_flop``
     - caught, trace fork in chain 3
     - caught, trace fork in chain 3
   * - ``scan_enable_tied``
     - caught, chain 5 unknown
     - caught, chain 5 unknown
   * - ``scan_gate_test_low``
     - caught, ``reg_clk`` gate, chain 7 unknown
     - caught, first ``slot_address`` gate, chains 5 and 6 unknown
   * - ``scan_clock_buffered``
     - caught by the trace in chain 1
     - caught by the trace in chain 1

``make check-core-reset-write-case`` ran on the files of commit 983aaff,
with ``BUILD_DIR`` and ``NUM_THREADS=4``. Most of its time is the build of
each copy (two compile jobs, 5.8 GB peak), and the twelve runs take about
9 s unoptimised.

.. code-block:: text

   design: pass (308.18 s elapsed, 5846532 kB peak)
   core_reset_write_unheld: caught (312.53 s elapsed, 5846208 kB peak)
     case: core_reset_write_unheld.patch patches 1 file, expects "AXI write accepted while the core domain is in reset"
     test=workload: fail, ERROR cycle 13 reference: AXI write accepted while the core domain is in reset (rst_n low, axi_awready 1, axi_wready 1)
     test=random,seed=3: fail, ERROR cycle 13 reference: AXI write accepted while the core domain is in reset (rst_n low, axi_awready 1, axi_wready 1)
     bench runs: 12 of 12 failed with the expected message, 0 failed otherwise

In ``test=reset_core`` the case also fails the bench's own checks of the
reset sequence (the write taken while ``rst_n`` was low, ``CHECK_BASE``
read as 0 instead of 0x200000, and fills at the old base), with 9 errors in
all.

The mutants check was run with ``signoff run --only mutants -j 4`` before
the bench changes, once after the reference check and the most recently
used hit were added, and at the end with bench and coverage. The draw was
the same in all three.

.. list-table::
   :header-rows: 1
   :widths: 16 24 22 38

   * - commit
     - all (at least 85%)
     - control (at least 70%)
     - survivors
   * - 530f1f0
     - 26 of 30, 86.7%
     - 17 of 20, 85%
     - 4, 5, 16, 23, 93, 108, 109
   * - d21c8bc
     - 26 of 30, 86.7%
     - 18 of 20, 90%
     - 0, 4, 16, 23, 108, 109
   * - a409201
     - 27 of 30, 90%
     - 18 of 20, 90%
     - 4, 16, 23, 108, 109

In each run one more mutant was set aside by sign-off's rule for RAM pins
(number 12, ``b_enable`` stuck at 1 at ``B_REN`` of ``u_rbuf_lo``). The
last run, ``signoff run --only bench,mutants,coverage``, passed all twelve
bench runs (1.9 s of simulation in all), 99.61% of lines (1,534 of 1,540)
and 98.79% of branches (489 of 495).
