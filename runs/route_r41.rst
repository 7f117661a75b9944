route_r41: build of release 1.6's RTL, a clean make signoff resumed at the global route
=======================================================================================

``make signoff NUM_THREADS=12`` ran from 20:05:31 UTC on 2026-12-26 in a
fresh clone of commit 6ac2e0f (the read-rate mend and its check,
runs/mends_r41.rst) whose build folder began empty, with an empty home
folder (``env -i`` with only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``,
``PYTHON_EXE``, ``HOME`` and ``TMPDIR``). Synthesis, floorplan, spares,
placement, scan and the clock tree were built (clock tree done at
20:20:37). The global route stage then stopped, as did each part of the
make that needed it, and the make was stopped at 20:56.

The stage ran the electrical repair's reroute and the timing repair in
an incremental session. Its end printed GRT-0115 (routing finished with
congestion) but wrote no congestion report, so the stage could not count
the gcells over its bound and stopped. ``make groute`` alone in the same
folder stopped in the same way (20:57 to 21:09). The first two routes of
the stage, before and after electrical repair, had no overflow. Commit
54d135d closes the session without the report and routes the design once
more from scratch, which writes the report and the guides, with the
trunk-rule check and the bound of 20 gcells kept.

The same clone was then checked out at 54d135d, which changes only
``flow/groute.tcl`` against 6ac2e0f apart from documents, and ``make
signoff NUM_THREADS=12`` ran again in it from 21:11:40 with the same
environment. The stages from synthesis to the clock tree kept their input
hashes and were not rebuilt. The global route and every later stage were
built at 54d135d. The GDS was written at 22:49:03. Every project check
of the make passed with its bad cases caught. Sign-off failed on one
design-rule marker, which the ECO below mends (see Record run below).

.. code-block:: text

   final.odb    b9d3ffd55da83ab00e2ee5b779aa3b3e
   final.def    103de0a8e65679ef2b6be1c3f55e4031
   9_droute.odb f5d53828a0ebc42d27d4f2b1a59275bb
   6_dplace.odb 194e12750d650fe57a4e93763279f2f8

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - stage report
     - figure
     - time at 12 threads
   * - ``1_synth``
     - 42,431 cells, 7,230 flip-flops, 822,065.5 um2 (release 1.5:
       42,546, 7,230, 821,205.1)
     - 54 s
   * - ``3_spares``
     - 59 islands, 21,088.8 um2, largest distance 194.8 um
     -
   * - ``4_gplace``, ``6_dplace``
     - placed; func slow setup -0.034 ns with placement parasitics
       (``.ci/run`` at 6ac2e0f)
     - 399 s, 79 s
   * - ``7_cts.txt``
     - 1,810 leaf gates with copies (release 1.5: 1,847)
     - 55 s and 204 s
   * - ``8_groute.txt``
     - overflow 0 on each of the three routes; setup slow -3.907 ns
       before repair, -0.219 ns after, on the last route; hold +0.050 fast,
       +0.142 slow
     - 885 s
   * - ``9_droute.txt``
     - 853 trunk nets, 10,043 trunk patches held, 2 antenna rounds, 0
       markers, 0 unrouted
     - 219 s and 2,034 s
   * - ``9_eco.txt``
     - routed setup -0.137 ns, 182 slow slew pins; round 1 sized 13 cells
       and moved 3, setup +0.126 ns, 0 slew pins; round 2 setup +0.182 ns
     - 528 s
   * - ``9_eco_route_trunk``, ``9_eco_route``
     - detailed route of the repaired database
     - 108 s, 1,491 s
   * - ``9_eco_clean``
     - 853 trunk nets fixed, 0 markers found, 0 wires changed
     - 200 s
   * - ``9_eco_fix.txt``
     - no driver over a limit; setup +0.116 ns, hold +0.021 fast, +0.091
       slow (flow's extraction)
     - 76 s and 277 s
   * - ``10_final``
     - 50,011 cells, 969,279.7 um2 of cells, 742,722.9 um2 of macros
     - 9 s

Before its repair the global route's worst path ran into the clock-gate
enables of the read return's skid buffer (-1.577 ns after electrical
repair). After timing repair the worst was ``miss_request_line[12]``,
the miss engine's oldest-waiting-line select, which the mend did not
change.

Record run (signoff_r41)
------------------------

``signoff run signoff/larache_iecc.toml --record -j 8 --out so_rec41``
ran in a second clone of 54d135d whose ``build`` folder was a link to
route_r41's, from 22:55 to 23:52 UTC, beside the end of route_r41's make.
It gave ``SIGNOFF FAIL``: 27 checks passed and ``drc`` failed on one
marker. The record it wrote was not committed, so the record stays
release 1.5's.

.. code-block:: text

   PASS  design size placement structure antenna grid crossings
   PASS  equiv parasitics electrical slack corners coverage clocks
   PASS  exceptions constrained sdc routing lvs bench macros power
   PASS  gatesim rtl ir mutants goals
   FAIL  drc          3 of 4 items passed, 3334 s
         fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch:
         0.21 um.' at (1972.32, 805.81) in larache_iecc
   SIGNOFF FAIL larache_iecc (not signed off): 27 passed; failed: drc;
   not applicable: lock, frozen, rebuilt, levels, faults, record

The marker is a notch inside one net, ``u_check_cache.tag[964]``. Its
Metal2 wire comes up at x = 1972.315 um to y = 805.98 um and steps 5 nm
across to the via at x = 1972.320 um, so the two vertical edges of the
wire are 0.205 um apart across the step (final DEF, ``Metal2 ( 1972315
805980 ) ( 1972320 * )``). The step is not in ``9_droute.odb`` and is
in ``9_eco_clean.odb`` and ``9_eco_fix.odb`` (DEF written from each), so
the detailed route of the ECO-repaired database made it. The router's own
check reports no marker there. It is mended by the ECO below.

route_r41's own make was stopped at about 00:07 UTC on 2026-12-27 during its sign-off
run's DRC, on the same database that the record run had failed, so its
make has no exit status. Every part of the make before its sign-off run
had passed (below).

Figures of the record run, on the database before the ECO, beside
release 1.5's (signoff_r40):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - route_r41
     - release 1.5
   * - setup, slow corner
     - +0.289 ns (``result_entry[1]`` to ``miss_request_line[12]``)
     - +0.193 ns
   * - hold, fast / typical / slow
     - +0.037 / +0.123 / +0.109 ns
     - +0.053 / +0.114 / +0.146 ns
   * - smallest minimum check
     - +0.037 ns, hold at the fast corner, and output hold +0.039 ns
       (``axi_rdata[2]``, shift, fast)
     - +0.023 ns
   * - removal, recovery
     - +0.251 ns fast, +0.866 ns slow
     - +0.261 ns, +0.995 ns
   * - power at the workload
     - 64.643 mW, clock 25.022 mW, leakage 0.014 mW
     - 65.761 mW
   * - cell area
     - 969,279.7 um2, 948,190.9 um2 without the 21,088.8 um2 of spares
     - 971,999.5 and 950,910.7 um2
   * - static drop
     - 0.574 mV VDD, 0.713 mV VSS
     - 0.543 and 0.664 mV
   * - clock-pin transition
     - 109.6 ps
     - 117.0 ps
   * - wire length
     - 3,667,322 um
     - 3,716,972 um
   * - mutants, coverage
     - 26 of 30 (survivors 5, 17, 24, 26), 20 of 20; 99.655% of lines,
       98.680% of branches
     - 26 of 30, 20 of 20; 99.653%, 98.671%

ECO of the notch (eco41)
------------------------

From c509d9a the ECO stage (``flow/eco_fix.tcl``) also routes again
every net named in ``flow/eco_fix_nets.txt``, with its reason, and stops
on a name the database does not hold. The file names
``u_check_cache.tag[964]``. ``make build/larache_iecc/final.gds
NUM_THREADS=12`` ran at c509d9a on a copy of route_r41's build folder
(eco41, 23:57 to 00:07 UTC, GDS at 00:06:45). Only the ECO stage and the finish were
rebuilt, the others kept their hashes.

.. code-block:: text

   named_nets_rerouted          1
   nets_rerouted                1
   drc_markers                  0
   fixed_setup_slow_wns_ns      0.116
   fixed_hold_fast_wns_ns       0.021

.. code-block:: text

   final.odb    0e4186520dc5a723f07ff8e2d7861c30
   final.def    aac8ece89366b6de14942e5600782fbd

The net's Metal2 now runs on track at x = 1972.32 um without a step, and
the final DEF holds no wire at x = 1972.315 um. The stage's own checks
held (trunk wires unchanged, no open clock net). Of the project checks
in the table below, four read the final database, and ``make check-spares
check-trunk check-clock-open power-idle NUM_THREADS=4`` ran them again on
eco41 (00:34 to 00:40 UTC, exit 0): 19 of 19 spare checks with every
case caught, 853 trunk nets and 7,024 segments with 0 failed, 3,188 clock
nets joined, idle power 42.992 mW. The others read the RTL or earlier
stages, which the ECO did not change.

Release run (release_r41)
-------------------------

``signoff run signoff/larache_iecc.toml --release -j 12 --out so_rel41``
ran from this repository at c509d9a, with its ``build`` folder a link to
eco41's, from 00:08 to 00:28:47 UTC on 2026-12-27. It compared the lock
(3 of 3) and the committed record, which is release 1.5's (19 of 19,
every figure within its band), and gave ``SIGNOFF PASS`` with 30 checks.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design size placement structure antenna parasitics electrical
   PASS  slack crossings corners grid equiv bench coverage exceptions
   PASS  clocks constrained sdc routing macros rtl lvs power gatesim
   PASS  mutants ir goals
   PASS  drc          3 of 3 items passed, 965 s
   PASS  record      19 of 19 items passed, 0 s
   SIGNOFF PASS larache_iecc: 30 passed; not applicable: frozen, rebuilt,
   levels, faults

Its figures equal the record run's above (setup +0.289 ns, hold +0.037 ns
fast, power 64.643 mW, IR 0.713 mV VSS). The record was not renewed from
eco41, since a record run did not fit before the end of the session.

Not run: one clean ``make signoff`` of c509d9a from an empty build
folder. The layout is route_r41's at 6ac2e0f (synthesis to the clock
tree) and 54d135d (global route to the ECO route), with the ECO stage and
the finish at c509d9a. Stages have repeated byte for byte at a fixed
thread count before (route_r39 against route_r38), but that was not shown
for c509d9a.

Project checks in the same make
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - part
     - result
   * - ``check-constraints-reader``
     - functional constraints read clean on the spare database; the case
       caught
   * - ``check-spares-placed``, ``check-spares``
     - 18 of 18 and 19 of 19; 59 islands, 1,416 cells, 21,088.8 um2,
       2.22% of 948,190.9 um2 of logic cells, largest distance 195.5 um;
       revision 0x00; every case caught
   * - ``check-droute-routing``
     - sign-off's routing check on the main pass, 6 of 6
   * - ``check-eco-clean-case``
     - the clean-up pass fails on a signal across a trunk via stack, as
       required
   * - ``power-idle``
     - 42.992 mW (release 1.5: 44.125)
   * - ``check-floorplan``
     - 36 of 36, every case caught
   * - ``check-trunk``
     - 853 trunk nets, 2,335 leaf nets, 7,024 segments, 0 failed; every
       case caught
   * - ``check-clock-open``
     - 3,188 clock nets joined; both cases caught
   * - ``scan-sim``, ``check-scan-sim-case``
     - 8 chains, 4,308 gated flip-flops behind 558 clock gates shifted;
       four cases caught
   * - ``xcheck``, ``check-xcheck-case``
     - 19 control outputs known in all 79 samples; case caught
   * - ``check-upset-case``
     - with ``+upset=off``, 5 of the 6 cases fail, as required
   * - ``check-core-reset-write-case``
     - design: 12 of 12 bench runs pass; the case caught
   * - ``check-reset-crossings-case``
     - design: 7,355 flip-flop bits, 47 crossings, none not accepted;
       both cases caught
   * - ``check-axi-reset-handshake-case``
     - design: 13 of 13; the case: 7 passed and 6 failed, as expected
   * - ``check-table-alone-case``
     - design: 8 of 8; the case: 7 passed and 1 failed, as expected
   * - ``check-table-both-case``
     - design: 188 of 188; the four cases caught
   * - ``check-read-rate-case``
     - design: 6 of 6; the case: 5 passed and 1 failed (5,976 beats of
       6,000 at 48 entries and 242 cycles), as expected

Register skew
-------------

``flow/arrival_ends.tcl`` on the final database after the GDS, run by
hand with its report outside the build folder:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - corner
     - earliest ``core_clk`` register
     - latest
     - skew
   * - slow
     - 1.325 ns, ``u_check_cache.tag[264]``
     - 1.712 ns, ``u_write_ingress.beat_data[3]``
     - 0.387 ns (release 1.5: 0.453)
   * - fast
     - 0.582 ns, ``u_scheduler_port.slot_address[463]``
     - 0.782 ns, ``u_write_ingress.beat_data[3]``
     - 0.200 ns (release 1.5: 0.207)

The routed picture (doc/layout_routed.png) was drawn from eco41's final
DEF with ``flow/picture.py``, the recipe of ``make picture-routed``.
