run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,utilization_pct,note
place_r1,2026-12-22,uncommitted,dplace,-16.009,-22877.76,-0.278,,,1099860.2,67379,62.7,first placement of the full RTL; scan enable left unbuffered
place_r2,2026-12-22,uncommitted,dplace,-13.887,-22718.91,-0.276,,,1119541.0,69851,63.4,scan enable and test mode repaired; RTL changed since place_r1
place_r3,2026-12-22,uncommitted,dplace,-12.803,-20488.70,-0.277,,,1110403.7,68892,63.1,global placement ran with -skip_io and without its timing mode
place_r4,2026-12-22,uncommitted,scan,,,,,,,,,timing-driven placement sized flops up and the scan stage refused them
place_r5,2026-12-22,uncommitted,dplace,-4.305,-2989.32,-0.276,,,1178514.5,74163,65.4,timing- and routability-driven global placement
place_r6,2026-12-22,uncommitted,dplace,-3.813,-1898.73,-0.276,,,1183426.1,74499,65.6,same scripts as place_r5 on the RTL of 56813 cells
flow_checks,2026-12-22,uncommitted,floorplan,,,,,,,,,five bad inputs each stopped the flow at floorplan or pdn
be_standin_1,2026-12-22,uncommitted,final,-1.825,-42.95,-0.398,0,0,374494.0,19876,38.0,first trunk on the stand-in top to GDS; trunk report 883 faults from pin-access jogs; routed hold misses at macro inputs
be_standin_2,2026-12-22,uncommitted,droute,-3.038,-2000.69,0.046,0,,367060.4,19532,37.8,second trunk with arms and macro taps; skew 0.315 ns; stopped in the second antenna pass after 5744 diodes on the unbuffered scan enable
be_real_1,2026-12-22,uncommitted,groute,-6.246,-10860.08,0.056,,,1150895.7,69610,64.5,tree on place_r1; global route did not converge and dropped the trunk rule on 7 nets (GRT-0273)
be_real_2,2026-12-22,uncommitted,groute,-4.106,-599.69,0.056,,,1230453.5,76655,67.2,final trunk on place_r6; skew 0.341 ns slow; router dropped the trunk rule on 3 nets (GRT-0273) and the run was stopped in overflow iterations
place_r7,2026-12-22,d2d142c without the part-select edits,dplace,-1.152,-70.35,-0.680,,,891432.9,53575,52.0,REQ_ENTRIES 16 on the widened outline; worst paths in the miss engine's address and the table's pin state
place_r8,2026-12-22,d2d142c,dplace,-0.774,-61.94,-0.674,,,894023.8,54019,52.0,clean checkout through .ci/run at 8 threads; worst path from the write-holding hit to the read-return error flags
cts_r8,2026-12-22,d2d142c,cts,-0.014,-0.01,0.059,,,,55784,,tree and post-tree repair on place_r8; skew 0.294 ns slow; port offset 0.152 ns
groute_r8,2026-12-22,d2d142c,groute,,,,1440,,,,,global route on cts_r8 ended with congestion (GRT-0116) after dropping the trunk rule on clock_spine (GRT-0273)
place_r9,2026-12-22,546aea3,dplace,-0.575,-64.71,-0.660,,,887709.7,53513,51.8,clean checkout through .ci/run after the miss-engine retiming; worst path from the lookup set into the table's filling state
place_r10,2026-12-22,88ec73c,dplace,-0.414,-23.22,-0.669,,,888186.9,53466,52.0,table lookup result registered a cycle later; worst path from the held-word select through the decoder into the parity-event flag
cts_r10,2026-12-22,88ec73c,cts,0.001,0.00,0.021,,,,,,tree and post-tree repair on place_r10
groute_r10,2026-12-22,88ec73c,groute,,,,2267,,,,,global route on cts_r10 ended with congestion (GRT-0116) after dropping the trunk rule on clock_spine (GRT-0273); 1820 of 2084 congested gcells have no capacity and lie over the macros of rows M1 and M2
place_r11,2026-12-22,45048c6,dplace,-0.446,-4.98,-0.609,,,886405.2,53179,52.0,decoder parity compare moved behind the register and quarter reserve in the table; worst path from arb_rr_ready on the north edge through a buffer chain to the south port registers
place_r12,2026-12-22,15e148c,dplace,-0.114,-0.97,-0.609,,,887096.4,53179,52.0,setup repair before legalisation; worst path from the lookup set into the table's hit flag
cts_r12,2026-12-22,15e148c,cts,0.009,0.00,0.056,,,925663.3,54974,,tree and post-tree repair on place_r12; skew 0.305 ns slow and 0.183 ns fast; port offset 0.103 ns
groute_r12,2026-12-22,2209903,groute,-0.344,-0.58,0.052,0,,933009.8,,,global route of cts_r12 with no reserve on Metal4: no overflow after 12 iterations and no rule dropped; -7.062 ns before repair from nets detouring round u_rbuf_hi through C2
route_r12,2026-12-22,2209903,final,-1.828,-536.73,0.140,0,0,933009.8,,,detailed route of groute_r12 with no router marker and no antenna left; timing re-read with extracted parasitics through a SPEF (f7e2375); trunk report 688 lower-layer segments
signoff_r12,2026-12-22,2209903,signoff,-1.670,-361.4,,,2,933350,54708,,whole sign-off run on route_r12: 20 checks pass; mutants gatesim structure routing drc lvs slack electrical and record fail
groute_r13,2026-12-22,uncommitted,groute,,,,,,,,,"rows M1 and M2 one row apart plus soft blockages over the free parts of row M2: overflow kept through 50 extra iterations and the trunk rule dropped on clock_spine (GRT-0273); stopped, and the blockages dropped"
route_r14,2026-12-22,uncommitted,groute,,,,122,,940881,,,rows M1 and M2 one row apart with the extracted wire capacitance in the estimates (cts: setup -0.003 hold 0.050 fast); global route kept 122 overflow after 50 extra iterations (GRT-0116) and dropped the trunk rule on clock_spine; 75 of the congestion report's gcells at the north end of C1
route_r15,2026-12-23,42f983a,groute,,,,,,,,,"as route_r14 with region adjustments of 0.33 on Metal2 and 0.25 on Metal3 over C1 and C2 through rows M1 and M2: the router read the regions as 308% and 638% more Metal2 and Metal3 capacity, not less reserve, and still ran past 50 extra iterations; stopped, regions and the capacitance estimate reverted"
route_r16,2026-12-23,d358a0a,groute,,,,122,,925870,,,"kit-rule estimates with rows M1 and M2 one row apart (cts: setup 0.013 slow; hold 0.069 slow and 0.050 fast): global route kept 122 overflow after 50 extra iterations (GRT-0116); 85 congested gcells at x 700-1000 um and y 750-810 um, where the gap between rows M1 and M2 meets C1; route_r12 with abutted rows converged in 12 iterations"
route_r17,2026-12-23,502caf2,groute,,,,,,,,,rows M1 and M2 one row apart with the gap closed to Metal1-Metal4 routing over its two macro spans: global route still past 50 extra iterations; stopped
route_r18,2026-12-23,1c031a2,final,-1.828,-536.73,0.025,0,0,933347.3,,53,"abutted rows and kit-rule estimates at NUM_THREADS=6 (the figures of route_r12 again: global route 0 overflow in 12 iterations and -0.344 ns after repair; detailed route 72 min with one antenna round, no marker); routed by make signoff at 762ffe3 without the ECO"
signoff_r18,2026-12-23,762ffe3,signoff,-1.670,-361.4,0.025,0,2,933347.3,,53,make signoff at NUM_THREADS=6 on route_r18: SIGNOFF OPEN with 23 checks passing (gatesim and structure now among them); routing lvs drc slack electrical and record open and on the pending list; power 84.669 mW
eco_r19,2026-12-23,24f93b1,eco,-3.748,-1316.09,0.054,,0,,,,flow/eco.tcl on the detailed route of route_r18 with every signal wire removed after the incremental global route: detailed route 36 min with no DRT-1010 and no marker; setup worse (was -1.828) because the 20 buffers of repair_design were sized as buf_1 with no parasitics for their new nets
route_r19,2026-12-23,aebe970,groute,,,,1095,,903611.1,54439,,"RTL of the second review with the wire capacitance estimate at 0.192 fF/um (cts: setup -0.016 slow after repair; hold 0.092 slow and 0.050 fast): global route kept 1095 overflow after 50 extra iterations and dropped the trunk rule on clock_spine (GRT-0273); 806 of 1037 congested gcells have no capacity, on Metal4 over u_rbuf_hi and in C2, on nets from band A to the free part of row M2 east of u_cpar_0"
route_r19k,2026-12-23,36b4d39,groute,,,,,,888437.3,53416,,as route_r19 with the kit-rule estimates (the capacitance commit reverted): global route still past 47 extra iterations where route_r18 of the old RTL converged in 12; stopped
eco_r20,2026-12-23,f597333,eco,-3.616,-970.09,0.052,,0,,,,"flow/eco.tcl with global-route estimates for the nets that repair_design created and setup repair by sizing only (estimated -0.024 ns after repair): detailed route clean, extracted setup still worse than before the ECO (-1.828) through a buf_1 of repair_design driving 0.567 pF"
route_r21,2026-12-23,761add3,groute,,,,108,,903611.1,54439,,as route_r19 (capacitance estimate 0.192 fF/um) with the Metal2 reserve at 0.5 and Metal3 at 0.4: global route kept 108 overflow after 50 extra iterations
route_r20,2026-12-23,d233b38,final,-2.035,-567.31,0.018,0,0,934443.2,55797,53.3,RTL of the second review with the kit estimate and the Metal2 reserve at 0.5 and Metal3 at 0.4: global route 0 overflow in 12 iterations and -0.323 ns after repair; detailed route 75 min at 8 threads with 2 antenna rounds and no marker
route_r22,2026-12-23,b381c90,droute,,,0.047,0,0,,,,"as route_r20 with rows M1 and M2 one row apart: global route 0 overflow in 12 iterations (route_r16 with the old reserve kept 122) and -0.636 ns after repair; detailed route 98 min at 6 threads with 3 antenna rounds and no marker; signoff --only routing,lvs found no short and a clean LVS; DRC and timing not run"
signoff_r20,2026-12-23,55507a1,signoff,-1.897,-344.2,0.030,0,2,934443.2,55797,53.3,own checks and the whole sign-off run side by side on route_r20 (flow files as d233b38): SIGNOFF OPEN with 23 checks passing; routing lvs drc slack (setup and now recovery -0.519 ns) electrical and record open and on the pending list; power 84.469 mW
rc_fit_r22,2026-12-23,bf334e3,groute,-1.675,-959.00,,,,,,,estimates fitted to route_r22's extraction: WNS at global route -1.675 ns fitted against -1.684 ns extracted and -0.370 ns with the kit rules
views_r22,2026-12-23,e2d9079,views,,,,,,,,,make views on copies of final.odb and final.gds of route_r22: every view written and checked; Liberty arcs derated by measuring each arc with and without the grade (1278 tables a corner matched the model within 0.01 ps underated); 106 axi_ ports without an arc
trunk_r22,2026-12-23,530f1f0 with runs/trunk_r22/flow.patch,droute,,,,0,0,,,,fast test on the clock tree of route_r22: a trunk pass on Metal4 and Metal5 alone routes the 307 trunk nets with 0 report failures and 0 markers; after the main pass 495 failures (1096 with one pass); not in the flow
route_r23,2026-12-23,bf334e3,groute,-6.184,-550.62,0.031,0,,957130.5,56043,,"fitted estimates, no buf_1 in repair, repair margins, on route_r22's floorplan: global route needed all 50 extra iterations and repair's reroute stopped on 3 congested gcells (GRT-0232) at bf334e3 and again at e04ff31; WNS is that of the unrepaired route"
route_r24,2026-12-23,57ad509,groute,-0.515,-5.44,0.051,0,,970393.7,56567,54.4,as route_r23 with bands at equal density and u_cpar_0 flush east: global route 0 overflow in 12 extra iterations (3 min 11 s) and -0.515 ns after repair with the fitted estimate
eco_r22,2026-12-23,a9a91db,eco,-0.732,-20.34,0.001,,0,938848.6,55768,,make eco on a copy of route_r22 at 4 threads: repair by sizing with the SPEF read by name so that new nets keep their global-route estimate (1553 slew and 7 capacitance pins to 0; estimated -0.623 ns); whole reroute clean in 186 min with 3 antenna rounds and 1 antenna net left; extracted setup -0.732 (was -1.684) with 129 slew pins back after the reroute
route_r24,2026-12-23,57ad509,final,-0.503,-3.01,0.020,0,0,970861.9,56653,54.5,detailed route 66 min at 10 threads with 2 antenna rounds and no marker; extracted setup -0.503 ns against -0.515 ns estimated; recovery +2.84 ns; trunk report 1122 of 2854 failed
signoff_r24,2026-12-23,57ad509,signoff,-0.362,,0.038,0,0,970861.9,56653,54.5,plain and release sign-off runs side by side on route_r24: setup -0.362 ns on 9 endpoints open; recovery electrical routing lvs drc pass; record and lock file failed; release gatesim build killed for memory beside the plain run's
views_r24,2026-12-23,1de0c7c and later,views,,,,,,,,,"make views on route_r24's databases: every view written and passed its script's checks (LEF 530 pins, netlists 56663 cells, Liberty 1278 tables derated a corner with 110 of 528 ports without an arc, SDC of both modes at three corners); not committed"
trunk_r25_ref,2026-12-23,93fbb0d,droute,-,-,-,0,0,-,-,-,clock-only testbed of trunk_r25 (7_cts.odb of 23 Dec with the clk pin on Metal4): one main pass in 159 s at 4 threads; trunk report 1003 of 2869 failed with 634 lower-layer segments; read again in a session of its own the router finds 75 markers all within single trunk nets
trunk_r25_a2,2026-12-23,93fbb0d,droute,-,-,-,0,10,-,-,-,main pass then trunk repair on Metal4 and Metal5 with the other nets held by taking their guides away (20 iterations in 948 s): trunk report 0 failed and 0 lower segments; 10 markers left and 73 leaf nets rerouted by iteration 17; not in the flow
trunk_r25_a2f,2026-12-23,93fbb0d,droute,-,-,-,0,6,-,-,-,as trunk_r25_a2 with the other nets held as FIXED (30 iterations in 1179 s): trunk report 0 failed; 6 markers left between trunk and leaf wires on Metal4 beside trunk pins; leaf wires unchanged; not in the flow
trunk_r25_a3,2026-12-23,93fbb0d,droute,-,-,-,0,0,-,-,-,trunk pass (125 s) then main pass with the trunk nets held by taking their guides away (387 s): 507 failed with 336 lower segments and 118 trunk nets left open by iterations 17 and 41 which rerouted them without guides; no marker
trunk_r25_a3d,2026-12-23,93fbb0d,droute,-,-,-,0,3,-,-,-,as trunk_r25_a3 stopped after iteration 20 (345 s): already 507 failed; the 3 markers left all within single trunk nets
trunk_r25_a3f,2026-12-23,93fbb0d,droute,-,-,-,0,0,-,-,-,trunk pass (125 s) then main pass with the trunk wires rewritten as FIXED (132 s): trunk report 0 of 2660 failed with 0 lower segments; no marker; no open net; trunk wires unchanged by the main pass; 0 markers when read again with the trunk FIXED
trunk_r25_patch,2026-12-23,93fbb0d with runs/trunk_r25/flow.patch,droute,-,-,-,0,0,-,-,-,flow/droute_trunk.tcl and flow/droute.tcl of the patch on the trunk_r25 testbed without fillers: trunk session 272 s with one diode round; main pass with the trunk FIXED and one antenna round 323 s; 0 markers and 0 unrouted; every trunk net passes; 70 failures on the 4 macro leaf nets that got diodes and count as mixed nets
route_r25,2026-12-23,c0c73aa,droute,-0.503,-3.01,0.015,0,0,970861.9,56682,54.5,make signoff NUM_THREADS=10 in a clean clone: global route 0 overflow in 12 extra iterations (5 min 23 s) and -0.515 ns after repair; detailed route 30 min 28 s with 2 antenna rounds and no marker; the sizing-only ECO stopped at -0.450 ns estimated (8 cells resized) and its reroute was stopped
route_r25,2026-12-23,74d6f09,final,-0.094,-0.34,0.021,0,0,971273.7,56682,54.5,"the same build with the ECO that moves repair buffers next to weak drivers: -0.503 to +0.088 ns estimated in 3 rounds (44 resized 8 moved); whole reroute 29 min 50 s clean with 2 antenna rounds and 0 antenna nets; extracted -0.094 ns; sign-off slack +0.046 ns setup and +0.040 ns hold; own checks pass except the trunk report (1131 of 3180); the extraction before the database was written dropped the minimum-area patches, so sign-off's routing check failed on 9706 Min Area items"
route_r25,2026-12-23,5bd79d6,final,-0.094,-0.34,0.025,0,0,971273.7,56682,54.5,ECO route redone from the same repair with the database written before extraction: 31 min 29 s at 10 threads with 2 antenna rounds; 97588 minimum-area patches kept; same timing; trunk report 1117 of 2862
views_r25,2026-12-23,5bd79d6,views,,,,,,,,,"make views NUM_THREADS=4 on route_r25's final database: every view written and passed its script's checks (LEF 530 pins, netlists 56692 cells, Liberty 1278 tables derated a corner with 110 of 528 ports without an arc, SDC of both modes at three corners); not committed"
signoff_r25,2026-12-24,5bd79d6,signoff,0.046,,0.040,0,0,971274,56682,54.5,signoff run --record on route_r25 after the ECO route was redone: SIGNOFF PASS with 28 checks passing (lock N/A outside the lock folder); DRC 2146 s with the kit's extra rules; power 84.018 mW; 17 figures written to runs/signoff.csv; own checks pass except the trunk report (1117 of 2862)
signoff_r25_release,2026-12-24,1f61d57,signoff,0.046,,0.040,0,0,971274,56682,54.5,signoff run --release from the repository on route_r25's databases with the recorded figures committed: SIGNOFF PASS with 30 checks passing (lock and record included; DRC 635 s)
trunk_r26,2026-12-24,74449fb,droute,-0.419,-2.52,0.006,0,0,972511.1,56872,54.5,trunk patch of trunk_r25 in make route at 6 threads: trunk pass 198 s clean and main pass with the trunk FIXED 3131 s with 3 antenna rounds and no marker; 2 trunk nets left with no wire so the trunk report on 9_droute.odb gives 2 of 2622 failed (not routed) with 0 lower-layer segments and no mixed net; 2 trunk-to-signal gaps of 0.12 um on Metal5; timing extracted with those 2 clock nets open; cells and area after the ECO repair (+0.044 ns estimated); ECO route trunk pass crashed (signal 11 in dbITerm::setAccessPoint) until a841e71 cleared the old access points; ECO route first pass 27 min with 0 markers then stopped at the time limit in its first antenna round (10 nets); no final database
signoff_r25_make,2026-12-24,ddad6f7,signoff,0.046,,0.040,0,0,971274,56682,54.5,make signoff NUM_THREADS=10 in a second clean clone (route stages built there at the same flow files and identical to route_r25's): SIGNOFF PASS with 29 checks passing and the record compared; project checks pass with bad cases caught except check-trunk (1117 of 2862) so make exits 1
views_cts_r27,2026-12-24,49ebb52 and 56d5fed,views,,,,,,,,,Liberty and SDC views on a copy of 7_cts.odb of cts_r27 with estimated parasitics (no routed database yet): functional model 1586 and shift model 1588 tables a corner matching underated within 0.01 ps; 515 of 528 ports with arcs and 13 without (constant by case analysis or tie; or read by no cell) against 110 in views_r25; check-views caught both cases (1 and 97 ports)
trunk_r27,2026-12-24,8aa8095,droute,,,,,0,,,,clock-tree testbed of route_r27's 7_cts.odb (1227 clock nets only; scripts in runs/trunk_r27): trunk pass 524/1/1/0 markers; main pass with the trunk held as special wiring and 7919 blockages 161 s with 0 markers and every clock net joined; trunk report 0 of 2665 with closest gap 0.44 um; ECO trunk pass on the result without crash
route_r27,2026-12-24,8aa8095,route,-0.124,-0.43,0.013,0,0,972752.5,56913,54.5,make route NUM_THREADS=10 beside route_r28: trunk pass 273 s; detailed route 3354 s with 3 antenna rounds and 0 markers; trunk report 0 of 2646 after the detailed route and 0 of 2644 on final.odb (no lower segment; closest gap 0.44 um); ECO +0.051 estimated; ECO route 2474 s with 0 markers; setup open because hold_hit[1] launched 0.43 ns late; no sign-off run
route_r27_recheck,2026-12-24,10bbe2f,cts,,,,,,,,,make check-trunk check-clock-open in route_r27's folder found cts.tcl changed and rebuilt tree and global route at 2 threads; stopped by its time-out in the detailed route; route_r27's 9_droute.odb and final.odb were kept and checked directly
cts_r28,2026-12-24,uncommitted,cts,-0.069,-0.07,0.050,,,,,,flow/cts.tcl with the early leaves on a copy of route_r27's 6_dplace.odb at 4 threads: hold_hit[1] clocked at 1.198 ns instead of 1.599 ns; no path from it among the failing ones after the tree
route_r28,2026-12-24,10bbe2f to 6a01c74,route,0.102,0.00,0.028,0,0,972950.2,56923,54.5,release 1.1 build: make signoff NUM_THREADS=8 in a clean clone; global route -0.154 after repair; detailed route 3530 s 0 markers; ECO +0.184 estimated; ECO route +0.104 with 0 markers; clean-up pass (6a01c74) found and cleared 123 faults beside trunk via stacks; trunk report 0 of 2653; 4 slow and 1 fast slew pins left; runs/route_r28.rst
signoff_r28_first,2026-12-24,9f26de8,signoff,,,,,,,,,make signoff on route_r28 before the clean-up pass: project checks all pass with bad cases caught (trunk report 0 failed); sign-off routing failed (19 Metal3 shorts and 104 spacing faults beside trunk via stacks) and electrical failed; stopped in DRC together with a --record run started beside it
signoff_r28,2026-12-24,6a01c74,signoff,0.201,,0.048,0,0,972950,56923,54.5,"signoff run --record on route_r28's final database: SIGNOFF FAIL with 27 checks passing; electrical fails (4 pins at 0.930 ns on the net of place18068 at the slow corner, u_cword_1 A_MEN 0.396 ns at the fast corner); routing LVS DRC (2486 s) pass; power 83.982 mW; record written to runs/signoff.csv"
views_r28,2026-12-24,615cd08,views,,,,,,,,,make views on a copy of route_r28's final database: LEF 530 pins; netlists 56933 cells; functional Liberty 1586 tables and shift Liberty 1588 tables at each corner with 515 of 528 ports with arcs (13 constant or unread); SDC of both modes at three corners; make check-views caught both bad cases
eco_fix_r28,2026-12-24,uncommitted,eco,,,,,,,,,a sizing stage for the slew pins left on a copy of route_r28's clean-up database: first try stopped on place17022 (sg13g2_buf_16 driving u_cword_1 A_MEN) which has no larger size; second try sized place18068 to sg13g2_buf_4 and put a buf_8 before A_MEN then stopped in its trunk check on a BTERM opcode in the clk wire; not in the flow
signoff_r28_make,2026-12-24,6a01c74,signoff,0.201,,0.048,0,0,972950,56923,54.5,make signoff NUM_THREADS=8 in the route_r28 clone after the clean-up pass: routed timing and every project check redone (trunk report 0 of 2653; clock nets 1229 joined; all bad cases caught); SIGNOFF FAIL with 28 checks passing and the record compared (19 of 19); electrical fails on 5 slew pins; DRC 2443 s
eco_fix_r28b,2026-12-24,uncommitted,eco,,,,,,,,,first version of the last ECO stage on a copy of route_r28's clean-up database: it extracted in the same session before fixing and stopped on the reordered wires that extraction leaves (the router's minimum-area patches dropped from the database it read); led to finding the pins in a session of their own (flow/eco_fix_find.tcl)
route_r28_fix,2026-12-24,fb50cad,eco,0.102,0.00,0.023,0,0,972979.3,56924,54.5,make finish in the route_r28 clone at fb50cad: eco_fix_find 72 s found 5 pins and 2 drivers; eco_fix 457 s sized place18068 to sg13g2_buf_4 and put buf_8 eco_fix_buffer_029579 before u_cword_1 A_MEN; 4 nets rerouted (violations 74 5 4 0); 0 slew pins at every corner; hold +0.146 slow +0.023 fast in the stage's own extraction
signoff_r28_fix_record,2026-12-24,fb50cad,signoff,0.201,,0.048,0,0,972979,56924,54.5,signoff run --record on route_r28's final database after the slew fix: SIGNOFF PASS with 28 checks passing (record written not compared); electrical 19 of 19; DRC 2990 s; power 83.982 mW; IR VDD 1.17 mV VSS 0.963 mV; wrote runs/signoff.csv
signoff_r28_fix_make,2026-12-24,fb50cad,signoff,0.201,,0.048,0,0,972979,56924,54.5,make signoff NUM_THREADS=8 in the route_r28 clone after the slew fix: routed timing +0.102/+0.146 slow +2.466/+0.028 fast; every project check passes with bad cases caught (trunk report 0 of 2653; 1229 clock nets joined); SIGNOFF PASS with 29 checks and the record compared (19 of 19); no make error in the log; exit status not written down
views_r28_fix,2026-12-24,fb50cad,views,1.772,0.00,0.095,,,,56934,,make views and check-views on a copy of route_r28's final database after the slew fix: functional Liberty 1586 and shift Liberty 1588 tables at each corner with 515 of 528 ports with arcs (13 constant or unread); netlist 56934 cells; SDC of both modes at three corners; both bad cases caught; typical timing func setup +1.772 hold +0.095 (figures in the wns and hold columns are typical)
signoff_r28_release,2026-12-24,fcd7470,signoff,0.201,,0.048,0,0,972979,56924,54.5,signoff run --release from the repository with its build folder on route_r28's final database after the slew fix: SIGNOFF PASS with 30 checks passing including lock (2 of 2) and record (19 of 19); DRC 958 s; exit 0
route_r29,2026-12-24,fb50cad,route,0.102,0.00,0.028,0,0,972979.3,56924,54.5,"make signoff NUM_THREADS=8 once in a fresh clone of fb50cad with an empty build folder and an empty HOME, nothing moved while it ran: every stage database, final.odb and final.def byte for byte as route_r28's, final.gds the same but for header dates; stages to GDS 9598 s; detailed route 2870 s, ECO route 2985 s; routed timing +0.102/+0.146 slow, +2.466/+0.028 fast; project checks all pass with bad cases caught (trunk report 0 of 2653)"
signoff_r29_make,2026-12-24,fb50cad,signoff,0.201,,0.048,0,0,972979,56924,54.5,"the sign-off run inside route_r29's make signoff: SIGNOFF PASS with 29 checks passing and the record compared (19 of 19); DRC 2475 s; make exited 0 at 18:11:35 UTC, 3 h 31 min after its start"
views_r29,2026-12-24,fb50cad,views,,,,,,,56934,,"make views check-views NUM_THREADS=8 in route_r29's build folder after its make signoff: LEF 530 pins (528 signal); netlist 56934 cells; functional Liberty 1586 tables and shift Liberty 1588 tables at each of three corners with 515 of 528 ports with arcs (13 constant by case analysis or driver or read by no cell); SDC of both modes at three corners; both bad cases caught; make exited 0"
bands_r30,2026-12-24,8f2926d,dplace,,,,,,918222.5,54202,52.8,"make synth floorplan pdn gplace then check-floorplan and band-density at REQ_ENTRIES=16 NUM_THREADS=4 with band factors measured on route_r28 (1.230 and 0.984): band A 301.51 um (79.38 lower) and band B 536.45 um; free row area at global placement band A 28.1% and band B 47.2% (33.4% and 47.1% before), 30.3% and 48.4% after detailed placement; gplace slack -0.16 ns TNS -0.78 ns; 1_synth.v byte-identical to route_r28; synthesis 52.38 s; check-floorplan 35 passed with all ten cases caught; placed timing not run; not routed"
bands_r30b,2026-12-24,5183867,dplace,,,,,,918968.2,54287,52.8,the same targets with band factors that give the release 1.1 RTL the heights in use (1.6760 and 0.9335): bands 380.89 and 457.07 um as route_r28; 1_synth.v and 2_floorplan to 6_dplace databases byte-identical to route_r28; band A 33.4% and band B 47.1% at global placement; synthesis 40.71 s against 40.08 s for the old script side by side; check-floorplan 35 passed with all ten cases caught including the two band cases; placed timing not run
scan_sim_rel11,2026-12-24,26b2004,scan_sim,,,,,,,,,"make check-scan-sim-case on release 1.1's 6_dplace.odb unchanged (route_r28's) with the trace through clock gates and the 100 ps flop output delay: design passes, 8 chains, 75 of 75 flops behind the reg_clk gate shifted; scan_skipped_flop, scan_enable_tied, scan_gate_test_low (reg_clk gate, chain 7 unknown) and scan_clock_buffered caught; 397 s wall, five runs on one core"
scan_sim_gated,2026-12-24,26b2004,scan_sim,,,,,,,,,"make check-scan-sim-case on a copy of release 1.1's 6_dplace.odb with 36 sg13g2_slgcp_1 in front of slot_address[0..287] from tests/cases/gated_banks_testbed.tcl: design passes, 363 of 363 flops behind 37 gates shifted in chains 4 to 7; all four cases caught, scan_gate_test_low on u_scheduler_port.u_slot_address_gate_0.u_cell (8 flops, chains 5 and 6 unknown); 487 s wall, five runs on one core"
scan_sim_gated_undelayed,2026-12-24,26b2004,scan_sim,,,,,,,,,"the testbed's netlist by hand with the wrappers' 100 ps output delay removed: chains 4, 5 and 6 fail with measured delays 998, 955 and 957 for 1012, 1011 and 1012; chains 0 to 3 and 7 pass; 59 s"
so_idle_r28,2026-12-24,uncommitted,power,,,,,,,56924,,"signoff run signoff/larache_iecc_idle.toml --only power --out build/larache_iecc/so_idle_r28 on route_r28's final database with the idle bench (no traffic, both clocks running, resets released) and activity from 1000 to 30002.5 ns: PASS 3 of 3 items, 100% of 201181 pins annotated; power_mw 65.244 (clock 23.153, sequential 42.081, combinational 0.009, macro 0.001, internal 54.415, switching 10.815, leakage 0.014) against 83.982 at the workload; files as committed in 05c366a"
power_idle_r28,2026-12-24,a3022a9,power,,,,,,,56924,,"make power-idle (the same idle sign-off variant into signoff_idle) on route_r28's final database: PASS, power_mw 65.244, instance table identical to so_idle_r28's; 119 s"
enables_r28,2026-12-24,a3022a9,rtl,,,,,,,,,"make enables: load-enable monitor of 50 register banks (5508 of 7155 flip-flops) on the RTL beside the testbench's workload run (3445 core cycles after reset, BENCH PASS, 157.7 s) and the idle bench (4101 cycles, 9.8 s); make check-enables-case: design pass, enables_renamed_push caught (a named enable not in the design)"
slack_r28,2026-12-24,a3022a9,timing,0.20,,0.05,,,,,,"make bank-slack on route_r28's final.odb with its sign-off SPEF and SDC, two threads, one corner a session: worst setup 0.20 and hold 0.18 at the slow corner, setup 2.56 and hold 0.05 at the fast corner (as signoff_r28), D and Q slack of all 7155 flip-flops; 68.8 s"
power_r28,2026-12-24,5a429af,power,,,,,,,56924,,"make power-split and gating-estimate on route_r28's sign-off power: 83.982 mW of which flip-flops 42.73, clock tree 23.15, macros 12.40, other cells 5.70; gating 23 banks (3804 flip-flops in 500 byte lanes) estimated to save 23.655 mW with the leaf buffers kept (60.327 mW) or 28.998 mW with each gate in place of a leaf buffer (54.984 mW) against the 75.6 mW target; idle 65.244 to 35.794 mW; not gated: 3 input skid buffers on hold slack, 4 output and issue registers with enables high in 99-100% of cycles, 20 banks with no load enable"
cts_r30_rel11,2026-12-24,5e863de,cts,-0.069,-0.58,0.057,,,956644.2,56039,,"release 1.1's 7_cts.odb timed again with flow/backend_timing.tcl at the tree stage: skew 0.601 slow, 0.257 fast; 0.353 and 0.193 without the two hit-select registers"
cts_r30_stock,2026-12-24,d93fb9f,cts,0.000,0.00,0.060,,,964504.2,56260,,"flow of 5e863de on the testbed of 374 bank clock gates (runs/cts_r30/insert_gates.tcl): gates hung below leaf buffers of their own; skew 0.523 slow, 0.206 fast; gated and free mean 1.593 and 1.524 ns slow; 456 trunk nets"
cts_r30,2026-12-24,a17a89c,cts,-0.156,-1.68,0.055,,,949578.9,56020,,"make cts NUM_THREADS=4 on the testbed: gates at the leaf level by two passes with stand-ins, leaves and their drivers sized; skew 0.625 slow, 0.248 fast (0.436 and 0.187 without the hit-select registers); gated and free mean 1.636 and 1.583 ns slow, 0.695 and 0.677 fast; reg_clk skew 0.148 slow; 309 trunk nets; fanout at most 8; not routed"
cts_r30_nogates,2026-12-24,a51e336,cts,-0.003,-0.00,0.056,,,955731.6,56006,,"the cts_r30 flow by hand on release 1.1's 6_dplace.odb without gates: skew 0.582 slow, 0.251 fast against the tree stage's 0.601 and 0.257; 0.295 slow without the hit-select registers; early leaves three levels up as before; 293 trunk nets"
cts_r30_gated_target,2026-12-24,uncommitted,cts,0.005,0.00,0.055,,,,,,"variant of cts_r30 with the drivers of the leaves sized towards the gated mean, by hand on the testbed, not kept: skew 0.632 slow, 0.255 fast; gated and free mean 1.645 and 1.602 ns slow; reg_clk means still 111 ps apart"
routing_rel11_droute,2026-12-24,a032d17,signoff,,,,,111,,,,"signoff run signoff/larache_iecc_droute.toml --only routing on release 1.1's 9_droute.odb (route_r29): routing fails with 18 Metal3 shorts and 85 Metal2 3 Metal3 5 Metal4 spacing faults, each nearest a minimum-area patch of a trunk via stack; 0 of 64347 signal nets open; 223 s"
trunk_r30,2026-12-24,2a28144,droute,,,,,0,,,,"make droute NUM_THREADS=8 on release 1.1's 8_groute.odb in a build folder of its own, with the stacks' patches held and blockages on Metal2 and Metal3: trunk pass 208 s gave 9_1_trunk.odb byte for byte; main pass 2666 s with 3903 patches and 17926 blockages; antenna rounds 150 10 1 0 nets; 0 markers; trunk report 0 of 2655 with the closest gap 0.44 um"
trunk_r30_routing,2026-12-24,a032d17,signoff,,,,,0,,,,"make check-droute-routing on trunk_r30's 9_droute.odb: routing passes 6 of 6 items with 0 violations and 0 shorts; 0 of 64347 signal nets open; 161 s"
trunk_r30_eco,2026-12-24,a032d17,eco,0.063,0.00,0.025,,0,,,,"make build/larache_iecc/9_eco_clean.odb NUM_THREADS=8 on trunk_r30's 9_droute.odb: ECO 441 s (setup -0.185 extracted to 0.197 estimated; 42 resized 4 moved); ECO route 2301 s with the stacks held and 0 markers; clean-up pass 246 s found 0 markers in its one iteration and changed 0 wires; setup and hold are the ECO route's own extraction"
trunk_r30_eco_routing,2026-12-24,a032d17,signoff,,,,,0,,,,"signoff run signoff/larache_iecc_droute.toml --only routing -D droute_odb on trunk_r30's 9_eco.odb: routing passes 6 of 6 items with 0 violations; 0 of 64347 signal nets open; 166 s"
trunk_r30_clean_case,2026-12-24,a032d17,eco,,,,,,,,,"make check-eco-clean-case NUM_THREADS=8 on trunk_r30's 9_eco.odb: eco_clean_signal_across_stack.tcl (_000000_ on Metal3 across clk's stack) caught with 2 markers found and 1 wire changed; 331 s"
trunk_r30_finish,2026-12-24,a032d17,route,0.063,0.00,0.031,0,0,,,,"make finish and make route NUM_THREADS=8 on trunk_r30's clean-up database: last ECO stage resized 1 cell and added 1 buffer on 2 drivers (4 nets rerouted; 0 markers; 0 slew pins); routed timing +0.063/+0.153 slow +2.456/+0.031 fast; check-trunk 0 of 2653 failed and check-clock-open 1229 joined with every bad case caught; signoff run --only routing on final.odb passes 6 of 6 items in 153 s"
trunk_r30_routing_bad,2026-12-24,2e701bb,signoff,,,,,111,,,,"make check-droute-routing with a scratch BUILD_DIR whose 9_droute.odb links to release 1.1's (make -o on it): routing fails with the same 85 3 5 spacing faults and 18 shorts; make stops with Error 1 on the target (exit 2)"
signoff_r30,2026-12-24,a032d17,signoff,0.188,,0.051,0,0,972967,56916,,"signoff run signoff/larache_iecc.toml on trunk_r30's final database (testbed on release 1.1's global route): SIGNOFF PASS with 29 checks passing; electrical 19 of 19; routing 6 of 6; DRC 2268 s; record 19 of 19; power 83.977 mW"
route_r30_place,2026-12-24,512f46d,dplace,-0.029,-0.03,-0.234,,,845662.8,43799,,"first layout of the gated RTL (549 clock gates): make place NUM_THREADS=8; 42,273 cells and 815,666 um2 after synthesis; band A 24.1% and band B 46.7% of free row area at global placement; ideal clocks, hold repaired later"
route_r30_cts_stock,2026-12-24,512f46d,cts,,,,,,,,,"tree stage of release 1.1 on the gated design, gates as sinks of the taps: stopped on its fanout check, six nets with 16 loads"
route_r30_cts_leaf,2026-12-24,566adf2,cts,,,,,,,,,"two-pass tree of cts_r30 on the gated design: crashed in createClockBuffers of the second session (names made twice); then DPL-0033, tap b_west_6 on the rib buffer; then built with skew 1.396 ns slow and a largest clock transition of 1.159 ns from gates whose flops spread up to 857 um"
route_r30_cts,2026-12-24,751df59,cts,0.036,0.00,0.055,,,882319.1,45788,,"make cts NUM_THREADS=4 with leaf buffers renamed, fixed trunk cells kept apart and gates copied per 120 um cluster of flops (270 gates, 347 copies); skew 0.768 slow and 0.325 fast; largest clock transition 0.392 ns; 489 trunk and 1,431 leaf nets; setup +0.036 slow, hold +0.055 fast"
route_r30_cts80,2026-12-24,int-leaf80 (not kept),cts,,,,,,896068.7,,,"the same with 80 um clusters: 706 copies, skew 0.756 slow and 0.322 fast, largest clock transition 0.320 ns; not kept"
route_r30_groute,2026-12-24,e885f26,groute,-0.000,-0.00,0.051,0,,894720.6,46402,,"make groute NUM_THREADS=4 after the bank gates lost their dont_touch mark (RSZ-3006 before): -1.036 ns before repair; equiv against fb50cad's netlist on the tree-stage database passes with nothing unproved; rtl structure crossings pass there"
route_r30_droute,2026-12-24,e885f26,droute,,,,,0,,,,"make route NUM_THREADS=8 from the global route: trunk pass 218 s; main pass 2,717 s with 489 trunk nets and 6,025 patches held, 0 markers, 0 unrouted, 1 antenna net; make check-droute-routing passes 6 of 6; sign-off power on this database 55.291 mW at the workload and 33.170 mW idle"
route_r30_route,2026-12-24,e885f26,route,0.117,0.00,0.018,0,0,897231.7,46855,52.1,"make route continued from the main pass: ECO resized 7 cells; ECO route 2,897 s with 0 markers and no antenna net; clean-up pass found 0 markers and changed 0 wires; slew fix resized 2 drivers; routed skew 0.779 slow and 0.338 fast (flow's extraction); largest clock transition 0.414 ns slow"
so_final_r30,2026-12-24,e885f26,signoff,0.248,,0.032,,,897231.7,46855,,"signoff run --only slack clocks electrical corners parasitics power routing antenna size goals placement equiv on route_r30's final database: slack electrical routing antenna pass; clocks fails (clock-pin slew 249 ps at typical against 150, 2,909 pins); goals fail only for the bench figures left out; power 55.301 mW; make equiv-release-1.1 passes with nothing unproved"
cts_r31,2026-12-25,2b45852,cts,0.028,0.00,0.050,,,,,,"tree stage alone on route_r30's placement: gates split to at most 22 fF estimated (1,785 gates and copies), free leaves within 0.115 ns, no early leaves, buffer distance 80 um; skew 0.441/0.219 ns at the tree stage; 25 fF and early-leaf variants in runs/cts_r31.rst"
route_r31_groute,2026-12-25,2b45852,groute,-0.006,-0.01,0.050,0,,934557.5,47729,,"make signoff NUM_THREADS=8 in a clean clone of 2b45852 with an empty build and home folder; 859 trunk / 2,340 leaf clock nets; no trunk rule dropped"
route_r31_route,2026-12-25,8c8af81,route,0.140,0.00,0.034,0,0,937132.2,48184,53.4,"main pass 2,175 s, 0 markers, routing check 6 of 6; slew-fix stage stopped twice on pin names with brackets, clone moved to b79dc98 and 8c8af81 before it ran again (stages before it ran once at 2b45852); routed skew 0.394 slow and 0.212 fast (flow's extraction); largest clock transition 0.189 ns slow"
route_r32_first,2026-12-25,7f00135,cts,,,,,,,,,"make signoff NUM_THREADS=8 in a clean clone of 7f00135: 1_synth.v to 6_dplace.odb byte for byte as route_r31's, 7_0_leaves.odb not (same instances and places, other copy names and instance order: the second splitting pass walked a Tcl array keyed by odb handles); stopped in the detailed route; fixed in b056656 (review row R12-3)"
route_r32_groute,2026-12-25,b056656,groute,-0.053,-0.07,0.051,0,,,,,"make signoff NUM_THREADS=8 in a clean clone of b056656 with an empty build and home folder; leaf and upper tree stages rerun on the same placement in a folder of their own gave the same MD5; 859 trunk / 2,340 leaf clock nets, 463 trunk nets feeding gates"
route_r32_route,2026-12-25,53e2a76,route,0.080,0.00,0.036,0,0,937322.7,48154,53.4,"main pass 2,335 s, 0 markers, 0 unrouted; ECO sized 9; clean-up pass changed 0 wires; slew fix stopped at b056656 on a clock leaf net (scan flip-flop sch_wd_data[15] resized behind a bank gate); clone moved to 53e2a76 and only the slew fix and later redone: 2 drivers resized, 9 nets (1 clock leaf net) rerouted, no pin over a limit; routed skew 0.395 slow / 0.272 typical / 0.212 fast (flow's extraction)"
signoff_r32_record,2026-12-25,53e2a76,signoff,0.260,,0.056,0,0,937323,48154,53.4,"signoff run --record -j 6 from the repository on route_r32's final database: SIGNOFF PASS with 29 checks (lock 3 of 3); power 65.843 mW (clock 25.578, sequential 22.597); IR 0.576/0.655 mV; clock-pin transition 127.0 ps at typical; mutants 26 of 30 and 20 of 20; coverage 99.648/98.973%; DRC 2622 s"
power_r32,2026-12-25,3074e0d,power,,,,,,,48154,,"power split by owner with the clock tree by kind on route_r32 against release 1.1: tree buffers 13.864 mW (857) against 6.327 (285), leaf buffers 7.337 (555) against 16.818 (942), gates 4.378 (1,786); idle 43.497 mW (signoff run of the idle variant on route_r32) against 65.244"
views_r32,2026-12-25,53e2a76,views,,,,,,,48164,,"make views check-views NUM_THREADS=4 in route_r32's clone after its route: LEF 530 pins (528 signal); netlist 48164 cells; functional Liberty 1586 tables derated and shift Liberty 1588 at three corners, 515 of 528 ports with arcs (13 constant or unread); SDC of both modes at three corners, 527 ports with delays; both views cases caught (axi_araddr[2]: 1 port; reg_clk generated: 97 ports); make exit 0"
route_r33,2026-12-25,53e2a76,signoff,0.260,,0.056,0,0,937323,48154,53.4,"release build: make signoff NUM_THREADS=8 once in a fresh clone of 53e2a76 with an empty build and home folder, nothing moved; every stage database, final.odb and final.def byte for byte route_r32's, GDS only header dates (476 records); all project checks pass with their cases; SIGNOFF PASS 29 checks, record 19 of 19; make exit 0; 3 h 32 min"
route_r34,2026-12-25,2b594a7,droute,-0.024,-0.06,0.052,0,,943031,48450,,"working build of release 1.3 (tree 173e2a6 to 2b594a7): found the tied spare clocks stopping the constraint reader, the stitched-spare case on a dont_touch net, the revision rows' missing column and the spares' supplies skipped by global_connect after dont_touch; placed +0.121 ns, check_spares 18 of 18; stopped in the main route pass when route_r35 caught up; figures at the global route"
route_r35,2026-12-25,a16ac4e,signoff,0.342,,0.055,0,0,957016,49463,54.0,"release build of 1.3: make signoff NUM_THREADS=8 once in a fresh clone with an empty build and home folder, nothing moved; every project check passes with its cases (check-spares 19 of 19, 59 islands, 21,088.8 um2, 2.25%, 195.2 um; equiv against 53e2a76 and fb50cad); sign-off 28 passed, record FAIL (cell area 957,016 against release 1.2's record 937,323 within 2%); make exit 2; 2 h 42 min; flow setup +0.220, skew 0.396/0.214 ns"
signoff_r35,2026-12-25,c8e83e2,signoff,0.342,,0.055,,0,957016,49463,54.0,"record run at a16ac4e SIGNOFF PASS 28 (record written, c8e83e2); release run from the repository at c8e83e2 SIGNOFF PASS 30 with lock 3 of 3 and record 19 of 19; power 66.092 mW, clock-pin transition 106.8 ps, IR 0.517/0.632 mV"
views_r35,2026-12-25,a16ac4e,views,,,,,,,49473,,"make views check-views NUM_THREADS=4 in a second clone on a copy of route_r35's build folder: no stage rebuilt; LEF 530 pins; netlist 49473 cells; Liberty 1586/1588 tables at three corners, 515 of 528 ports with arcs; both views cases caught; make exit 0"
power_r35,2026-12-25,a16ac4e,power,,,,,,,49463,,"release 1.2 and 1.3 side by side: 66.092 mW against 65.843 at the workload, 43.667 against 43.497 idle; spare islands under 0.5 uW (1,416 cells); leakage 0.014 mW in both"
route_r36,2026-12-26,b9b5451,signoff,0.342,,0.055,0,0,957016,49463,54.0,"clean make signoff NUM_THREADS=8 of release 1.3 with the renewed record: SIGNOFF PASS, 29 checks, record 19 of 19, every project check passes with its cases, make exit 0; 3 h 21 min beside route_r37; figures equal to route_r35's record"
route_r37,2026-12-26,531319c,signoff,0.266,,0.036,0,0,967260,,,"release 1.4's first build, clean make signoff NUM_THREADS=8: every project check passes with its cases (reset crossings, write handshake, table fill included); sign-off 27 passed, crossings FAIL (u_reg_reset_seen.stage1 merged with u_reg_reset_sync.stage1 by synthesis), record FAIL (release 1.3's: excepted endpoints 18 against 20, wire length +2.3%); make exit 2; power 65.924 mW, 946,170 um2 without spares"
route_r38,2026-12-26,8b255a7,route,0.140,0.00,-0.010,0,0,969385,49959,54.4,"make signoff NUM_THREADS=12 in a fresh clone of 8b255a7 stopped by hand in 9_droute at 08:00; make route NUM_THREADS=12 in the same clone from 08:18 reran both detailed-route sessions and every later stage, GDS at 09:28, exit 0 (a working build, not a clean one); flow's extraction: setup +0.140, hold +0.015 fast in function, -0.010 removal of rst_n in shift at the fast corner (sign-off +0.025); skew 0.298/0.153 ns; MD5 final.odb 47cf5c4c, final.def 00dae2cb"
signoff_r38,2026-12-26,66884e2,signoff,0.177,,0.025,,0,969385,49959,54.4,"record run on route_r38 in its clone SIGNOFF PASS 28 (record written, 66884e2); release run from the repository at 66884e2 SIGNOFF PASS 30 with lock 3 of 3 and record 19 of 19; power 66.562 mW, clock-pin transition 110.3 ps, IR 0.534/0.594 mV; mutants 26/30 and 20/20, coverage 99.653/98.500"
views_r38,2026-12-26,66884e2,views,,,,,,,49969,,"make views check-views NUM_THREADS=2 in a second clone on a copy of route_r38's build folder: no stage rebuilt; LEF 530 pins; netlist 49969 cells; Liberty 1586 (function) and 1592 (shift) tables at three corners, 515 of 528 ports with arcs; both views cases caught; make exit 0"
route_r39,2026-12-26,66884e2,signoff,0.177,,0.025,0,0,969385,49959,54.4,"release build of 1.4: make signoff NUM_THREADS=12 once in a fresh clone with an empty build and home folder, nothing moved; SIGNOFF PASS, 29 checks, record 19 of 19, every project check passes with its cases (reset crossings 47 accepted, write handshake 13 of 13, table fill 8 of 8, idle 44.171 mW); make exit 0; 2 h 46 min, stages to GDS 1 h 39 min; every stage database, final.odb and final.def equal to route_r38's"
mends_r40,2026-12-26,0bc7aff,rtl,,,,,,,,,"tests/table_both (44 runs, 188 sub-cases, BENCH_JOBS=2): release 1.4's RTL 158 passed 30 failed (reads 0.37 beats a cycle in 6 of 12 starts at 16 entries, 10 of 12 below full rate at 48), 0bc7aff 188 of 188; four cases caught; rate.sh 107 cycles at 16 entries and 241 at 48 (was 242); rate_both.sh full rate both ways up to 74 cycles at 16 entries and 240 at 48"
route_r40,2026-12-26,0bc7aff,signoff,0.057,0.00,0.028,0,0,971999,50271,54.5,"release build of 1.5: make signoff NUM_THREADS=12 once in a fresh clone with an empty build and home folder, nothing moved; SIGNOFF PASS, 29 checks, record 19 of 19 against release 1.4's record; every project check passes with its cases (table_both 188 of 188 with 4 cases); make exit 0; 3 h 3 min, GDS after 1 h 43 min; flow's extraction setup +0.057, hold +0.028 fast; skew 0.453/0.207 ns; MD5 final.odb a10b4d0f, final.def 401f6ba1"
signoff_r40,2026-12-26,76e143e,signoff,0.193,,0.023,,0,971999,50271,54.5,"record run on route_r40 from a second clone SIGNOFF PASS 28 (record written, 76e143e); release run from the repository at 76e143e SIGNOFF PASS 30 with lock 3 of 3 and record 19 of 19; power 65.761 mW, clock-pin transition 117.0 ps, IR 0.543/0.664 mV; mutants 26/30 and 20/20, coverage 99.653/98.671"
views_r40,2026-12-26,76e143e,views,,,,,,,50281,,"make views check-views NUM_THREADS=2 in a second clone on a copy of route_r40's build folder: no stage rebuilt; LEF 530 pins; netlist 50281 cells; Liberty 1586 (function) and 1592 (shift) tables at three corners, 515 of 528 ports with arcs; both views cases caught; make exit 0"
mends_r41,2026-12-26,6ac2e0f,rtl,,,,,,,,,"tests/read_rate (6 sub-cases, round trips 8, 4 x REQ_ENTRIES and 107/242): release 1.5's RTL 5 of 6 (5,976 beats of 6,000 at 242, 48 entries), release 1.4's 6 of 6, 6ac2e0f 6 of 6, case caught; rate.sh 107 at 16 entries and 242 at 48, 0.817 at 300; rate_both.sh both full up to 74 and 242; table_both 188 of 188; make place NUM_THREADS=4 worst func slow setup -0.034 ns, pick paths +0.177/+0.184; local .ci/run passed in 1,062 s"
route_r41,2026-12-26,54d135d,signoff,0.116,0.0,0.021,0,1,969280,50011,54.4,"build of release 1.6's RTL: make signoff NUM_THREADS=12 in a fresh clone of 6ac2e0f stopped in the global route (incremental session reported congestion without a report); the same clone resumed at 54d135d from the global route, synthesis to the clock tree kept by hash; GDS 22:49; every project check passes with its cases (read_rate 6 of 6); flow's extraction setup +0.116, hold +0.021 fast; skew 0.387/0.200 ns; sign-off fails drc on one M2.b notch in u_check_cache.tag[964] at (1972.32, 805.81), made by the ECO route; MD5 final.odb b9d3ffd5, final.def 103de0a8"
signoff_r41,2026-12-26,54d135d,signoff,0.289,,0.037,,1,969280,50011,54.4,"record run on route_r41 from a second clone: SIGNOFF FAIL, 27 passed, drc failed (1 M2.b marker); record not committed; power 64.643 mW, IR 0.574/0.713 mV, clock-pin transition 109.6 ps; mutants 26/30 and 20/20, coverage 99.655/98.680"
eco41,2026-12-27,c509d9a,eco,0.116,0.0,0.021,,0,969280,50011,54.4,"make final.gds NUM_THREADS=12 on a copy of route_r41's build folder: only the ECO stage and the finish rebuilt; u_check_cache.tag[964] routed again (flow/eco_fix_nets.txt), router markers 0, the 5 nm Metal2 step gone; MD5 final.odb 0e418652, final.def aac8ece8"
release_r41,2026-12-27,c509d9a,signoff,0.289,,0.037,,0,969280,50011,54.4,"signoff run --release -j 12 from the repository at c509d9a on eco41's build: SIGNOFF PASS, 30 checks, lock 3 of 3, record 19 of 19 (release 1.5's record, not renewed); drc 3 of 3 in 965 s; power 64.643 mW, IR 0.574/0.713 mV"
