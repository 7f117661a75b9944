Whole sign-off run signoff_r20
==============================

The route is route_r20 (``make route NUM_THREADS=8`` at commit d233b38,
runs/route_r20.rst). Its checkout was then moved to commit 55507a1, whose
flow, RTL, constraints and technology files are the same as d233b38's (the
commits between change the testbench and documents), so no stage ran
again. From there the project's own checks (``check-floorplan``,
``check-trunk``, ``scan-sim``, ``check-scan-sim-case``, ``xcheck``,
``check-xcheck-case``, ``check-upset-case``) and ``signoff run
signoff/larache_iecc.toml`` ran side by side, where ``make signoff`` would
run them one after the other. The checkout lies outside the folder of the
lock, so its lock item read N/A there.

Project checks
--------------

``check-floorplan``: 31 passed, 0 failed, and every floorplan case failed
as it must. ``check-trunk``: 311 nets above the leaves, 942 leaf nets,
3055 segments, 1244 failed, all on Metal2 and Metal3 at the pin access of
trunk buffers. The scan shift simulation passed through all eight chains
(3228 shift cycles), the reset simulation and the write-buffer upset check
passed, and each of their bad cases was caught.

Sign-off
--------

.. code-block:: text

   PASS  design size placement structure antenna parasitics crossings
         grid corners equiv bench exceptions constrained clocks sdc macros
         gatesim coverage rtl mutants power ir goals; power 84.469 mW
   OPEN  electrical   9 of 19: 1694 pins over the 0.9 ns slew limit at the
                      slow corner (worst fanout26149/A 3.205 ns); 10 outputs
                      over 300 fF at the slow corner (worst _081859_/X
                      334.7 fF); u_rbuf_par B_DOUT[4] 71.79 fF over 64 fF
                      at the typical corner
   OPEN  slack        40 of 42: setup -1.8966 ns, engine_line[14] to
                      u_request_table.group[11], 834 of 14787 endpoints,
                      344.2 ns in all; recovery -0.51873 ns,
                      u_core_reset_sync.stage2 to u_request_table.group[1],
                      304 of 7123 endpoints
   OPEN  routing      one VDD-VSS short on Metal4 at (19.823, 787.130) um
   OPEN  lvs          the same short, at hold26846
   OPEN  drc          2 NW.b1 markers at (1793.37, 787.13) and
                      (711.40, 823.30), 3841 s (density not checked by the
                      command)
   OPEN  record       runs/signoff.csv has no row until a run passes
   N/A   lock frozen rebuilt levels faults

   SIGNOFF OPEN larache_iecc (not signed off): 23 passed; open: routing,
   drc, lvs, slack, electrical, record

Hold passes in both modes at every corner, worst +0.030 ns at the fast
corner (+0.130 ns slow). Every open check is on the pending list. The trunk report failed as in
route_r18, so ``make signoff`` would have ended with an error.

Compared with signoff_r18, setup is 0.23 ns worse (-1.897 against -1.670
ns) on fewer endpoints (834 against 915), and reset recovery now fails by
0.519 ns on 304 endpoints. The recovery path runs from
``u_core_reset_sync.stage2`` through repair buffers of which two are
``sg13g2_buf_1`` driving 169 fF and 288 fF at 1.06 and 1.81 ns slew:

.. code-block:: text

   8  168.5872  1.0618  0.9395  3.2211 ^ fanout27303/X (sg13g2_buf_1)
   8  288.1413  1.8144  1.4848  5.1902 ^ fanout27281/X (sg13g2_buf_1)

The same kind of buffer gives the worst slew pins. They were sized at
placement and global route with the kit's wire estimate, and nothing
resizes them once the wires are extracted, which is the routed ECO's job.
