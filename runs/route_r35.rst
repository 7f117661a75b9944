route_r35: release 1.3 built by one make signoff from a clean checkout
======================================================================

``make signoff NUM_THREADS=8`` ran once, from 15:30 UTC on 2026-12-25,
in a fresh clone of commit a16ac4e whose build folder began empty, with
an empty home folder (``env -i`` with only ``PATH``, ``PDK_ROOT``,
``FLOW_HOME``, ``PYTHON_EXE``, ``HOME`` and ``TMPDIR``). Nothing in the
clone was changed or moved while it ran. A first start of the same build
from 2b594a7 was stopped in global placement, because the idle variant's
design description (``signoff/larache_iecc_idle.json``) still lacked the
new RTL file, on which ``make power-idle`` would have failed; a16ac4e
adds it and changes nothing else of the flow.

The working build route_r34 (the repository's tree between 173e2a6 and
2b594a7, stopped in its main route pass once this build had caught up)
came first. Its databases from synthesis to ``9_1_trunk.odb`` are byte
for byte this run's (MD5), at eight threads to the tree and six for the
global route.

What changed
------------

* ``iecc_metal_revision`` puts ``ID[7:0]`` on eight pairs of tie cells,
  kept through synthesis (18 ties in ``1_synth.v`` against 2). The
  synthesized netlist has 42,203 cells against 42,273 and 810,846 um2
  against 815,666 um2: the read logic of ``ID`` now has eight live
  inputs, and ABC maps the flat design a little differently.
* ``3_spares``: 59 islands (48 on the grid, 11 added), 1,416 cells,
  21,088.8 um2, largest sample distance 193.7 um, the revision pairs at
  1968.48, 1394.82 um. No grid point was skipped; the islands of grid
  row 3 (in macro row M1) moved 34.02 um down into band A, those of
  column 7 (on the spine) 20.28 um west, and two of row 4 56.70 um up
  beside ``u_cword_0``.
* Global placement ended at -1.87 ns with ideal clocks (release 1.2:
  +0.01 ns), on a path of ``u_scheduler_port`` (``queue_head[0]`` to
  ``cleared[2]``) with a ``sg13g2_nand2b_1`` driving 149 fF before
  repair. Detailed placement's repair brought it to +0.121 ns, and the
  later stages closed as in release 1.2.

Two faults of the first spare stage were found by ``make check-spares``
on route_r34 before this build and fixed in 4773b55: the table's
revision rows had one column too few, and ``global_connect`` ran after
the spares were marked ``dont_touch`` and so left all 2,832 supply pins
of the spares open (every later ``global_connect`` skips them too). The
stage now connects the supplies first and stops on an open supply pin.

Stages
------

.. code-block:: text

   1_synth 27 s, 3_spares 35 s, 4_gplace 341 s, 6_dplace 66 s
   7_0_cts_leaves 54 s, 7_1_cts_func 155 s, 7_2_cts_shift 33 s
   8_groute 395 s
   9_1_droute_trunk 324 s, 9_droute 2022 s
   9_eco 357 s, 9_eco_route_trunk 112 s, 9_eco_route 1401 s
   9_eco_clean 228 s, 9_eco_fix_find 54 s, 9_eco_fix 365 s
   10_final 8 s, 10_stream 8 s

Routed figures
--------------

Flow's extraction, one corner a session (``10_timing_*``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - release 1.2 (route_r33)
     - release 1.3 (route_r35)
   * - setup, slow (ns)
     - +0.080
     - +0.220
   * - hold, fast (ns)
     - +0.036
     - +0.034
   * - register skew, slow / fast (ns)
     - 0.395 / 0.212
     - 0.396 / 0.214
   * - ``core_clk`` mean latency, slow (ns)
     - 1.486
     - 1.478
   * - largest clock transition, slow (ns)
     - 0.214
     - 0.188
   * - global-route overflow
     - 0
     - 0
   * - main pass markers, clean-up pass wires changed
     - 0, 0
     - 0, 0
   * - trunk nets held, patches
     - 859, 10,079
     - 865, 10,157
   * - cells, cell area (um2)
     - 48,154, 937,323
     - 49,463, 957,016
   * - logic cells without spares (um2)
     - 937,323
     - 935,927

The spare islands cost no timing: sign-off's setup slack at the slow
corner rose from +0.260 to +0.342 ns and hold at the fast corner stays
+0.055 ns (signoff_r35), and the register skew is within 2 ps of release
1.2's. The logic cells without the spares take 935,927 um2, 1,396 um2
less than release 1.2's 937,323 um2 (the smaller synthesis), and with the
spares 957,016 um2, 54.0% of the core with the macros against the
outline's 52%.

Project checks in make signoff
------------------------------

Every part passed and every bad case was caught:

.. code-block:: text

   check-constraints-reader  clean on 3_spares.odb; case stops with 119
                             unclocked pins
   check-spares-placed       18 of 18; 59 islands, 2.49% of 846,516 um2,
                             largest distance 194.2 um; 8 cases caught
   check-spares              19 of 19; 2.25% of 935,927 um2, largest
                             distance 195.2 um, revision 0x00; 8 cases
   check-droute-routing      sign-off routing 6 of 6 on the main pass
   check-eco-clean-case      caught
   equiv-release-1.2         every point proved against 53e2a76
   equiv-release-1.1         every point proved against fb50cad
   power-idle                43.667 mW
   check-floorplan           36 of 36, every case caught
   check-trunk               0 of 7,038 segments failed (865 trunk, 2,330
                             leaf nets), every case caught
   check-clock-open          3,195 clock nets joined, both cases caught
   scan-sim                  8 chains, 4,244 gated flip-flops shifted;
                             4 cases caught
   xcheck                    19 control outputs known; case caught
   check-upset-case          6 of 6; case caught
   check-core-reset-write    12 of 12; case caught

Sign-off in make signoff
------------------------

The last step, ``signoff run signoff/larache_iecc.toml`` in the clone,
passed 28 checks and failed one, the record, so make exited with status
2 at 18:11:49 (2 h 42 min):

.. code-block:: text

   FAIL  record       18 of 19 items passed, 0 s
         fail cell_area_um2: 9.5702e+05, recorded as 9.3732e+05 (within 1.87e+04)
   SIGNOFF FAIL larache_iecc (not signed off): 28 passed; failed: record;
   not applicable: lock, frozen, rebuilt, levels, faults

The record in a16ac4e is release 1.2's (route_r31 and route_r32), and
the spares add 21,089 um2 of cells, 2.25% of it, where the record allows
2%. Every other figure lies within its bound. The record was renewed
from this build's final database (signoff_r35, committed in c8e83e2), and
``signoff run --release`` from the repository then passed with it. A
``make signoff`` from a clean checkout of a commit that holds the renewed
record was not run in this session (it takes about 2 h 40 min).

Views and pictures
------------------

``make views check-views NUM_THREADS=4`` ran from 17:18 to 17:40 in a
second clone of a16ac4e whose build folder was a copy of this run's,
taken once its GDS was written (views_r35), and exited with status 0.
It rebuilt no stage (every stage hash matched) and wrote:

.. code-block:: text

   views: larache_iecc.lef, 530 pins (528 signal), obstructions on Metal1
     Metal2 Metal3 Metal4 Metal5 TopMetal1
   views: larache_iecc.v, 63 ports, 49473 cells
   views: larache_iecc_supplies.v, 65 ports, 169621 cells, 169621 on both supplies
   views: larache_iecc_{slow,typical,fast}.lib, 1586 tables derated,
     515 of 528 ports with arcs
   views: larache_iecc_shift_{slow,typical,fast}.lib, 1588 tables derated,
     515 of 528 ports with arcs
   views: SDC of func and shift at three corners, 8 derates, 527 ports with delays
   tests/cases/views_axi_false_path.tcl: 1 signal ports without an arc,
     first: axi_araddr[2] (caught)
   tests/cases/views_reg_clk_generated.tcl: 97 signal ports without an
     arc (caught)

The 13 ports without an arc are those of releases 1.1 and 1.2.

doc/layout_routed.png is ``flow/picture.py`` on this run's ``final.def``,
doc/clock_gates.png the scripts of ``make clock-picture`` on its
``final.odb`` (1,760 gates, 570 leaf buffers, 863 trunk buffers), and
doc/spares.png the scripts of ``make spare-picture`` on route_r34's
placed database, which is this run's byte for byte.
