Reset crossings and the request table's last entry (mends_r37)
==============================================================

Two faults were found in release 1.3's RTL (b9b5451) and mended in the RTL
of release 1.4 (ef20930, 531319c). Each has a check that fails on release
1.3 and passes now. The checks run on the RTL, in Yosys and Verilator,
and are part of ``make ci`` and ``make signoff``. The layout of the
mended RTL is route_r37.

Write channel hang over a core reset
------------------------------------

The write readies were cleared by ``write_reset_n = reg_rst_n_reg &
core_rst_n_reg``, and ``core_rst_n_reg`` came from a reset synchronizer on
``reg_clk`` whose flip-flops ``rst_n`` clears at once. A fall of ``rst_n``
therefore dropped ``axi_awready`` and ``axi_wready`` between two
``reg_clk`` edges. A master that sees the outputs 2 ns late still saw
them high at the next edge and took the write, while ``axi_bvalid`` saw
them low, so no response came and the write channel stayed dead until
``reg_rst_n``. RTL simulation at zero delay hides it, so the check
``tests/axi_reset_handshake`` models the master's delay.

The register side now takes each reset from ``iecc_reset_seen``, a
two-stage synchronizer whose second stage has no reset, so its output
falls and rises only at ``reg_clk`` edges. It drives the readies' reset,
``CHECK_BASE``, the injection arms and ``INJECT_BIT``. The one write that
can be taken at the edge at which the fall is sampled is held in the
write toggle pair, which follows only while the settings are out of
reset, and is written after the release.

Reset crossings elsewhere
-------------------------

The same cause reached the logs, which copied report addresses that
``rst_n`` cleared at once, the injection masks, which read arms and
``INJECT_BIT`` that ``reg_rst_n`` cleared at once, ``axi_rdata``, which
read ``CHECK_BASE`` and the arms, and ``CHECK_BASE`` itself, for which a
register reset could make a write pulse. ``make reset-crossings`` lists
every such place from the flattened RTL. The report fields lost their
reset, the registers copy them on enables without a reset, and the logs
load from the captured event bits and those copies, one cycle later than
before. The crossings that stand are single event bits, each taken by one
flip-flop, report fields and write holding registers without a reset, each
with its reason in ``tests/reset_crossings/accepted.txt``.

Last entry of the request table
-------------------------------

With one entry free, the entry went to writes only in cycles with
``turn`` set and to reads only with it clear, and an idle port's
registered ready, counted against the free space, locked in phase with
``turn``. A port alone got ``REQ_ENTRIES - 1`` entries. The entry now goes
to the kind with a command waiting, and alternates only while both have
one, or neither.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - check
     - release 1.3 (b9b5451)
     - release 1.4 (531319c)
   * - ``make reset-crossings``
     - 78 crossings, 59 not accepted
     - 47 crossings, all accepted, no stale entry
   * - ``tests/axi_reset_handshake``
     - 7 of 13 pass. Below 2 ns no B response for the write that the
       master took, and the readies change off the edges in all six
       falls before the edge
     - 13 of 13 pass
   * - ``tests/table_alone``, reads alone
     - 15 of 16 and 47 of 48 entries
     - 16 of 16 and 48 of 48
   * - ``tests/table_alone``, writes alone
     - 15 of 16, and 32 of 48 (write-buffer slots)
     - 16 of 16, and 32 of 48
   * - reads alone, largest round trip at 1.000 beats a cycle
       (``rate.sh``)
     - 99 cycles at 16 entries, 242 at 48
     - 107 cycles at 16 entries, 242 at 48
   * - locked testbench (``signoff run --only bench``)
     - 15 of 15 items (signoff_r35)
     - 15 of 15 items
   * - mutants, coverage (ef20930)
     - 26 of 30, 20 of 20; 99.648 / 98.973 %
     - 26 of 30, 20 of 20; 99.653 / 98.497 %

Each case was caught: the two of ``reset-crossings`` (the core reset back
on the readies, 9 crossings, and on ``corrected_address``), the readies
case of ``axi_reset_handshake`` (6 of 13 fail) and the last-entry case of
``table_alone`` (3 of 8 fail). The testbench's core-reset-write case was
rewritten for the new reset of the readies and fails all 12 runs with its
message. The release 1.3 figures of the rate and of the handshake and
table checks were taken with these checks on a copy of b9b5451's RTL.

Not checked here: a fall of ``rst_n`` inside an edge's setup window
takes one edge more to reach the register side, which RTL simulation
cannot show. The testbench's reference model still fails a write
handshake at any edge while ``rst_n`` is low. No testbench run takes a
write at the edge that samples a fall, so it passes. Release 1.3's mutant
and coverage figures are route_r35's.
