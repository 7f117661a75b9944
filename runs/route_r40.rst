route_r40: release 1.5's release build, one make signoff from a clean checkout
==============================================================================

``make signoff NUM_THREADS=12`` ran once, from 14:28:11 UTC on 2026-12-26,
in a fresh clone of commit 0bc7aff (the request-table mend and its check,
runs/mends_r40.rst) whose build folder began empty, with an empty home
folder (``env -i`` with only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``,
``PYTHON_EXE``, ``HOME`` and ``TMPDIR``). Nothing in the clone was changed
or moved. The GDS was written at 16:11:07 (1 h 43 min, beside a local CI
run for 16 of them), and the run ended at 17:31:25 (3 h 3 min in
all, its sign-off run beside the record run of signoff_r40) with
``SIGNOFF PASS`` and make exit status 0.

The sign-off run compared the record committed in 0bc7aff, which was
release 1.4's (route_r38), and every recorded figure lay within its 2%.
The record was renewed from this build afterwards (runs/signoff_r40.rst).

.. code-block:: text

   final.odb    a10b4d0f97b328b9cfb08bb435c26c8f
   final.def    401f6ba1c43c73625b7c48d7936727d2
   9_droute.odb c349b25cb36643cc2937842188afa0c4
   6_dplace.odb 6c55c9ec966961994738a06ac72fc1ef

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - stage report
     - figure
     - time at 12 threads
   * - ``1_synth``
     - 42,546 cells, 7,230 flip-flops, 821,205.1 um2 (release 1.4:
       42,511, 7,224, 820,024.5)
     - 57 s
   * - ``3_spares``
     - 59 islands, 21,088.8 um2, largest distance 194.8 um
     -
   * - ``4_gplace``, ``6_dplace``
     - placed
     - 400 s, 69 s
   * - ``7_cts.txt``
     - 1,847 leaf gates with copies (release 1.4: 1,834)
     - 75 s and 210 s
   * - ``8_groute.txt``
     - overflow 0; setup slow -1.055 ns before repair, -0.009 ns after;
       hold +0.052 fast, +0.159 slow after repair
     - 872 s
   * - ``9_droute.txt``
     - 887 trunk nets, 10,456 trunk patches held, 2 antenna rounds, 0
       markers, 0 unrouted
     - 110 s and 1,557 s
   * - ``9_eco.txt``
     - routed setup +0.028 ns, 121 slow slew pins; round 1 sized 4 cells,
       setup +0.135 ns, 0 slew pins; round 2 setup +0.181 ns
     - 477 s
   * - ``9_eco_route_trunk``, ``9_eco_route``
     - detailed route of the repaired database
     - 107 s, 1,508 s
   * - ``9_eco_clean``
     - 887 trunk nets fixed, 0 markers found, 0 wires changed
     - 213 s
   * - ``9_eco_fix.txt``
     - no driver over a limit; setup +0.057 ns, hold +0.028 fast, +0.112
       slow (flow's extraction)
     - 83 s and 288 s
   * - ``10_final``
     - 50,271 cells, 971,999.5 um2 of cells, 742,722.9 um2 of macros
     - 9 s

The worst setup path of the flow's extraction runs from
``u_request_table.result_valid`` to ``miss_request_line[13]`` (+0.057 ns),
the oldest-waiting-line select of the miss engine, which the mend did not
change. Sign-off's extraction gives +0.193 ns, with the worst path from
``fill_done`` to ``u_request_table.has_prev[5]``.

Sign-off in the same make
-------------------------

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design size placement structure antenna grid crossings
   PASS  equiv parasitics electrical slack corners coverage clocks
   PASS  exceptions constrained sdc routing lvs bench macros power
   PASS  gatesim rtl ir mutants
   PASS  drc          3 of 3 items passed, 2990 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record      19 of 19 items passed, 0 s
   SIGNOFF PASS larache_iecc: 29 passed; not applicable: lock, frozen,
   rebuilt, levels, faults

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
       2.22% of 950,910.7 um2 of logic cells, largest distance 194.7 um;
       revision 0x00; every case caught
   * - ``check-droute-routing``
     - sign-off's routing check on the main pass, 6 of 6
   * - ``check-eco-clean-case``
     - the clean-up pass fails on a signal across a trunk via stack, as
       required
   * - ``power-idle``
     - 44.125 mW (release 1.4: 44.171)
   * - ``check-floorplan``
     - 36 of 36, every case caught
   * - ``check-trunk``
     - 887 trunk nets, 2,409 leaf nets, 7,169 segments, 0 failed; every
       case caught
   * - ``check-clock-open``
     - 3,296 clock nets joined; both cases caught
   * - ``scan-sim``, ``check-scan-sim-case``
     - 8 chains, 3,258 shift cycles, 4,308 of 4,308 gated flip-flops
       shifted; four cases caught
   * - ``xcheck``, ``check-xcheck-case``
     - 19 control outputs known in all 79 samples; case caught
   * - ``check-upset-case``
     - with ``+upset=off``, 5 of the 6 cases fail, as required
   * - ``check-core-reset-write-case``
     - design: 12 of 12 bench runs pass; on the case, 12 of 12 fail with
       the expected message
   * - ``check-reset-crossings-case``
     - design: 7,355 flip-flop bits, 47 crossings, none not accepted;
       both cases fail as expected
   * - ``check-axi-reset-handshake-case``
     - design: 13 of 13; the case: 7 passed and 6 failed, as expected
   * - ``check-table-alone-case``
     - design: 8 of 8; the case: 7 passed and 1 failed, as expected
   * - ``check-table-both-case``
     - design: 188 of 188; the four cases: 180, 168, 186 and 180 passed,
       each failing with its message

Register skew
-------------

``flow/arrival_ends.tcl`` on the final database after the run (the
recipe of ``make arrival-ends`` run by hand, so that make did not touch
the build folder while the release run read it):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - corner
     - earliest ``core_clk`` register
     - latest
     - skew
   * - slow
     - 1.329 ns, ``u_check_cache.tag[69]``
     - 1.782 ns, ``u_request_table.line[320]``
     - 0.453 ns (release 1.4: 0.298)
   * - fast
     - 0.585 ns, ``u_check_cache.tag[69]``
     - 0.792 ns, ``sch_wd_data[11]``
     - 0.207 ns (release 1.4: 0.153)

The routed picture (doc/layout_routed.png) was drawn from this run's
final DEF with ``flow/picture.py``, the recipe of ``make
picture-routed``.
