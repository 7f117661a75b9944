route_r43: release 1.7, diodes at the SRAMs, a clean make signoff
==================================================================

``make signoff NUM_THREADS=12`` ran from 11:03:03 UTC on 2026-12-27 in a
fresh clone of commit 315bd9b, whose build folder began empty, with an
empty home folder (``env -i`` with only ``PATH``, ``PDK_ROOT``,
``FLOW_HOME``, ``PYTHON_EXE``, ``HOME`` and ``TMPDIR``). The GDS was
written at 12:50. Every project check of that make passed with its cases
up to ``check-antenna-strict``, which failed because KLayout wrote no
report: the script gave it a relative report path, which KLayout takes
from the layout's folder, and KLayout then exits with 0. Commit 347c999
gives it absolute paths and fails on an ``ERROR`` line in its log. The
make was stopped at 13:25 during the parts after that check, and the same
clone, checked out at 347c999, ran ``make signoff NUM_THREADS=12`` again
from 13:26:02 with the same environment. 347c999 changes only
``tests/antenna_strict.sh`` and ``doc/test_checks.rst`` against 315bd9b,
so every stage kept its input hash and none was rebuilt; the second make
ran every project check and the sign-off run again.

The stages up to the clock tree have the inputs of release 1.6: the
clock-tree database of this run has the same MD5 as that of a ``make
cts NUM_THREADS=12`` of 71ca2bc run the same morning (route_r42,
01d98169).

.. code-block:: text

   final.odb    d2df82f26dd120a92c57e6bbfb3e9662
   final.def    da8714472fd3bc189023e1b47fe8a1d2
   9_droute.odb ad1059766183d8caffb95502bbf8fb88
   7_cts.odb    01d981695af8d0184030b04b883888f2
   6_dplace.odb 4a2e116f8fc83f05731a73fc4a5f8953

Diodes at the SRAMs
-------------------

``flow/macro_diodes.tcl`` lists 2,650 pins: the signal inputs of the ten
macros (2,336) and the cell inputs that their outputs drive (314). At the
start of the global route it added 2,632 diodes (18 pins already had
one within 60 um, added for another pin of the same net) and legalised them with
``detailed_placement``: every cell placed, no failure. After the timing
repair of the global route it added 5 more. The three ECO rounds and the
last ECO stage added none. The final database holds 2,637 of these diodes
(14,344.7 um2) and 448 diodes of the router's antenna repair.

On the final database the pin-to-diode distance (Manhattan, centre to
centre) is under 10 um for 119 pins, 10 to 30 um for 2,136, 30 to 40 um
for 296, 40 to 50 um for 75 and 50 to 60 um for 24; the farthest is
59.34 um. The nearest rows lie outside the macros' halo of 7.56 um, and
the rows along a macro's pin edge are already full of logic, so the
legaliser spreads the diodes over up to eight rows (``doc/diodes.png``,
``doc/diodes_cpar0.png``, ``make diode-picture``).

Strict antenna check
--------------------

``make check-antenna-strict`` on ``final.gds`` (KLayout, 12 threads):
31 rules, 0 markers, with the SRAMs' own layout in the GDS. The plate case
was flagged on all seven Ant.b rules and the plate with a diode passed.
The same script at 4 threads on a copy of the GDS took 14 min 33 s.

To see what the diodes change, the final DEF was copied with the 2,637
``macro_diode_*`` components and their net connections taken out (their
wires left in place), streamed with ``flow/stream.py`` and run through the
same check at 3 threads: 246 markers, Ant.b on Metal2 6, Metal3 40,
Metal4 44 and Metal5, TopMetal1 and TopMetal2 52 each. Of the 52 markers
at Metal5, 32 lie inside ``u_wbuf_lo.u_sram`` (gates of its inputs) and
20 outside the macros. That copy is not a layout of the flow: without the
diodes the router would have routed those nets differently.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - stage report
     - figure
     - time at 12 threads
   * - ``1_synth``
     - 42,431 cells, 822,065.5 um2 (as release 1.6)
     - 39 s
   * - ``4_gplace``, ``6_dplace``
     - as release 1.6
     - 475 s, 63 s
   * - ``7_cts``
     - as release 1.6 (same MD5)
     - 291 s
   * - ``8_groute.txt``
     - overflow 0 at each of the three routes; before repair setup
       -3.880 ns, after repair -0.101 ns (TNS -0.42), hold +0.050 fast;
       0 pins without a diode
     - 675 s
   * - ``9_droute.txt``
     - trunk 853 nets held; 3 antenna rounds, 1 antenna net left, 0
       markers, 0 unrouted nets
     - 206 s + 1,735 s
   * - ``9_eco.txt``
     - routed (extracted) setup +0.061 ns, 147 slew pins slow; after
       three rounds +0.118 ns, 0 slew and capacitance pins
     - 455 s
   * - ``9_eco_route``, ``9_eco_clean``
     - 0 markers, 0 antenna nets; clean pass found 0 markers and
       changed 0 wires
     - 107 s + 1,693 s, 193 s
   * - ``9_eco_fix.txt``
     - 0 drivers; the named net ``u_check_cache.tag[964]`` rerouted; 0
       markers, 0 antenna nets; setup +0.134 ns, hold +0.033 ns fast
     - 66 s + 365 s
   * - ``10_final_cells.txt``
     - 52,487 cells (release 1.6: 50,011), 982,626.4 um2 of standard
       cells (969,279.7)
     - 9 s

Project checks
--------------

Every part of the second make passed (make exit 0): the constraint
reader with its case; the spares placed and routed (18 and 19 items, each
case caught); the routing of the detailed route (sign-off's routing check,
6 of 6); the ECO clean-up case; idle power 42.987 mW; the floorplan (36
items); the trunk report (853 nets above the leaves, 2,335 leaf nets,
7,067 segments, 0 failed); the clock nets joined; ``check-macro-diodes``
(10 blocks, 2,650 pins, 0 failed, farthest 59.34 um; ``macro_diodes_far``
caught on 26 pins, ``macro_diodes_removed`` on 1); ``check-antenna-strict``
(31 rules, 0 markers; plate caught on 7 rules, plate with diode passed);
the scan shift (8 chains) with its cases; the four-state reset check with
its cases; the upset, core-reset write, reset-crossing, write-handshake,
table-alone, table-both and read-rate checks with their cases.

Sign-off
--------

The make's own ``signoff run`` (build/larache_iecc/signoff) gave SIGNOFF
PASS, 29 passed, not applicable lock, frozen, rebuilt, levels and faults,
with release 1.5's record (19 of 19). DRC took 2,283 s.

.. code-block:: text

   setup +0.29254 ns (u_request_table.result_entry[1] to miss_request_line[9], func slow)
   hold func: +0.152021 slow, +0.142743 typ, +0.050468 fast
   hold shift: +0.152021 slow, +0.126725 typ, +0.04101 fast (output hold axi_rdata[2])
   removal +0.24664 ns fast (u_reg_reset_sync.stage2 to axi_rresp[1]), recovery +0.88274 ns slow
   power 64.685 mW (clock 25.018, macros 12.123, leakage 0.014)
   IR 0.594 mV VDD, 0.701 mV VSS (at macro_diode_2465)
   clock slew 111.6 ps typ; sign-off clock skew 0.499 ns; port skew 0.202 ns core_clk slow
   cells placed 52,487, cell area 982,626.4 um2, utilisation 54.83%
   wire length 3,689,766 um, vias 390,187; router violations 0; drc 0
   antenna (sign-off, check_antennas) 0 nets
   mutants 26 of 30 (survivors 5, 17, 24, 26), control 20 of 20
   coverage 99.655% lines, 98.680% branches; gatesim 24 of 24; lvs 13 of 13

Register skew (``make arrival-ends`` on the final database, extraction of
the routed timing): core_clk 0.384 ns slow (1.323 to 1.707), 0.198 ns
fast (0.582 to 0.780); reg_clk 0.107 ns slow, 0.044 ns fast.

Against release 1.6 (route_r41 with its ECO, release_r41): cells 52,487
against 50,011 (52,487 include the 2,637 block diodes and 448 diodes of
the router's antenna repair; release 1.6's count of repair diodes was not
read); cell area +13,346.7 um2; wire length +0.6%; setup +0.004 ns; power
+0.042 mW; the worst IR drop moved onto a block diode's rail.

Record and release
------------------

``signoff run --record -j 12`` from the repository at 9f4e003 on this
build (14:50 to 15:23 UTC) gave SIGNOFF PASS, 29 passed, lock 3 of 3,
and wrote 17 figures to ``runs/signoff.csv``, committed in 398daa6.
``signoff run --release -j 12`` from the repository at 398daa6 on the same
build (15:23 to 15:37 UTC) gave SIGNOFF PASS, 30 passed, lock 3 of 3,
record 19 of 19, not applicable frozen, rebuilt, levels and faults; DRC
took 798 s. Its figures equal the make's own sign-off run above.

Not run on this build: ``make views`` (the views of release 1.7 were not
generated), the equivalence proofs against earlier releases (``make
signoff`` no longer runs them), and a second clean build at another
thread count.
