Larache-IECC scan and reset simulations
=======================================

Two gate-level simulations cover what sign-off does not judge. The scan
shift simulation pushes a pattern through all eight chains of the placed
database and checks that each chain delays it by exactly its length. The
reset simulation starts the synthesized netlist from unknown values and
checks that every control output is 0 or 1 once the resets have acted.
Both run in Icarus on the kit's Verilog models of the standard cells and
of the SRAM macros, the latter with ``FUNCTIONAL`` defined. Specify blocks
are not compiled, so every cell switches without delay.

Scan shift
----------

``make scan-sim`` reads ``6_dplace.odb``, the database after scan
stitching and detailed placement, and writes its netlist without power
pins. Each chain is first traced in the database from ``scan_in[k]``
through SCD and Q, and through any buffers or delay cells between them,
to the port it reaches. The trace must end at ``scan_out[k]``, list the
same flip-flops in the same order as ``5_scan_chains.txt`` from the scan
stage, and find every flip-flop of the chain on one clock net. The last
rule is there because, without delays, a flip-flop whose clock passes
more buffers than its neighbour's takes the neighbour's new value, and
the chain loses a bit.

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
shifts only because ``scan_en`` opens the clock gate through its test
enable.

The pattern has three phases, each as long as the longest chain plus 64
cycles: pseudo-random bits from one xorshift generator per chain, then
zeros, then ones. Inputs change and outputs are sampled on the falling
edge of ``clk``. For a chain of ``L`` flip-flops, the output sampled in
cycle ``n`` must equal the input of cycle ``n - L`` for every ``n`` from
``L`` to the end, and an unknown value counts as a mismatch. The flushes
show that every flip-flop passes both values. The delay until the ones
arrive is printed as the measured length. The check passes when the trace
is clean and every chain matches in every compared cycle.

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

Bad cases
---------

Each case changes the database in memory, a copy of the netlist or the
simulation's plusargs, and must make its check fail.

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
   * - ``tests/cases/xcheck_unreset_valid.py``
     - the RESET_B of the flip-flop that drives ``sch_cmd_valid`` is
       tied high
     - ``sch_cmd_valid`` is unknown in every sample
   * - ``tests/cases/upset_switched_off.args``
     - the upset check runs with ``+upset=off``, so no bit is flipped
     - cases a to e fail for want of an alarm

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

The run scripts (``tests/scan_shift/run.sh``, ``tests/xcheck/run.sh``,
``tests/upset/run.sh``) exit with 0 on a pass, 1 on a failed check and 2 when the check could not
run, for example on a missing file, a compile error, or a simulation that
stops early or runs past its time-out (600 s for the shift, 300 s for the
reset run and the upsets). A case counts as caught only on exit status 1. The case
targets run the design and the cases side by side, one process each, and
leave their logs in ``scan_sim/``, ``xcheck/`` and ``upset/`` under the
build folder.

Limits
------

* Timing is not covered. Cells have no delay, so neither check says
  anything about shift hold or reset recovery.
* The scan check reads the database from before the clock tree. After
  the tree the flip-flops of a chain hang on many leaf nets, and the
  trace fails by its one-clock-net rule. Shifting that netlist would
  need cell models with a clock-to-Q delay.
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
