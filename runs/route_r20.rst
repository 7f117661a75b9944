Route of the second review's RTL (route_r19 to route_r22)
==========================================================

The RTL with the fixes of the second design review (the AXI write readies
held through a core-only reset, the write buffer's parity stored XOR its
strobe) adds 66 cells without buffers to the 42,040 of route_r18 and
changes little else. Its placement still broke global routing with the
settings under which route_r18 converged in 12 iterations.

Global routing
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 44 30

   * - run
     - commit
     - settings
     - global route
   * - route_r19
     - aebe970
     - capacitance estimate 0.192 fF/um, Metal2 reserve 0.65
     - 1,095 overflow after 50 extra iterations, trunk rule dropped
   * - route_r19k
     - 36b4d39
     - kit estimate 0.135 fF/um, Metal2 reserve 0.65
     - past 47 extra iterations, stopped
   * - route_r21
     - 761add3
     - 0.192 fF/um, Metal2 reserve 0.5, Metal3 0.4
     - 108 overflow after 50 extra iterations
   * - route_r20
     - d233b38
     - 0.135 fF/um, Metal2 reserve 0.5, Metal3 0.4
     - 0 overflow in 12 iterations
   * - route_r22
     - b381c90
     - as route_r20, rows M1 and M2 one row apart
     - 0 overflow in 12 iterations

Of the 1,037 congested gcells of route_r19, 806 had no capacity at all:
Metal4 over ``u_rbuf_hi`` (x 1556 to 2259 um, y 650 to 787 um) and C2,
on nets from the top of band A straight up to cells in the free part of
row M2 east of ``u_cpar_0``, for example

.. code-block:: text

   net18987: place18986/A @2171,619  _096032_/A2 @2131,876  place18987/X @2152,884

Such a net can only cross the macro wall in C1 or C2, on Metal2 and
Metal4, and the reserve of 0.65 left about a third of Metal2 there. With
0.5 on Metal2 and 0.4 on Metal3 the same placement converged in the 12
iterations of route_r18.

The larger capacitance estimate made repair at placement insert about
1,000 more buffers (10,453 against 9,430 at the detailed placement) and
raised the global route's demand on Metal4 from 98,274 to 110,704 tracks,
and it kept overflow under either reserve, so the kit estimate stays.

route_r22 puts the gap of one row between rows M1 and M2 back, which clears
the supply short and NW.b1 where those rows abut. It converged in 12
iterations with the new reserve, where route_r16 with the old one kept 122
overflow, so the gap's congestion came from the reserve. Its detailed
route (``make droute NUM_THREADS=6``) finished in 98 minutes with three
antenna rounds, no marker and no antenna net. After ``make finish``,
``signoff run --only routing,lvs`` found no short and a clean LVS: both
checks failed only because their pending rows for the short matched
nothing. DRC, timing and the rest of the sign-off were not run on it.

.. code-block:: text

   FAIL  routing  6 of 7 items passed, 374 s
         fail pending/*: nothing fails under the pending row larache_iecc:routing: remove the row
   FAIL  lvs      13 of 14 items passed, 718 s
         fail pending/*: nothing fails under the pending row larache_iecc:lvs: remove the row

route_r20 to GDS
----------------

``make route NUM_THREADS=8`` on d233b38, beside an ECO run at 6 threads for
most of its detailed route.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - route_r18
     - route_r20
   * - setup after the tree, slow
     - 0.009 ns
     - 0.008 ns
   * - setup after global-route repair, slow
     - -0.344 ns
     - -0.323 ns
   * - detailed route
     - 72 min, 6 threads
     - 75 min, 8 threads, 2 antenna rounds
   * - router markers, antenna nets
     - 0, 0
     - 0, 0
   * - extracted setup, slow (flow)
     - -1.828 ns, TNS -536.73 ns
     - -2.035 ns, TNS -567.31 ns
   * - extracted hold, slow and fast
     - +0.140, +0.025 ns
     - +0.107, +0.018 ns
   * - cells, cell area
     - 933,347 um2
     - 55,797, 934,443 um2
   * - utilization with the macros
     - 53%
     - 53.3%

The gap between global-route and extracted setup stays at about 1.7 ns.
Repair at global route sees the kit estimate, and the routed ECO that
would repair with extracted parasitics is not yet sound (runs/eco_r12.rst).
