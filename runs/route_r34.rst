route_r34: working build of release 1.3
=======================================

The repository's tree between 173e2a6 and 2b594a7 was built in
``build`` of the working copy, from synthesis, to find the faults of the
new stage before the release build. It ran at eight threads up to the
tree and at six for the global and detailed route, and was stopped in
its main route pass at 15:56 UTC once the release build route_r35 had
caught up with it. Its databases from ``1_synth.v`` to ``9_1_trunk.odb``
are byte for byte route_r35's.

What it found
-------------

* The constraint reader stopped the global placement stage on the spare
  flip-flops' tied clock pins (``Warning: There are 118 unclocked
  register/latch pins``). The reader now takes that list out of
  ``check_setup``'s report when every pin is a spare's clock pin (RV13-3).
* The case ``floorplan_spare_stitched`` could not reconnect a spare's
  pins on its dont_touch tie net (``ODB-0372``) and so was not caught; it
  now lifts the mark first and is caught.
* ``tests/check_spares.tcl``, run by hand on copies of the placed
  databases, failed the spare table (the revision rows had one column too
  few) and the spares' supplies: ``global_connect`` ran after the spares
  were marked ``dont_touch`` and skipped all 2,832 supply pins, and every
  later stage's ``global_connect`` skips them too. The stage now connects
  the supplies first and stops on an open supply pin. Placement, the tree
  and the global route were redone after the fix.
* Global placement ended at -1.87 ns with ideal clocks (release 1.2:
  +0.01 ns), on a ``u_scheduler_port`` path with a ``sg13g2_nand2b_1``
  driving 149 fF before repair; detailed placement reached +0.121 ns.

Figures
-------

.. code-block:: text

   3_spares    59 islands (48 grid, 11 added), 21,088.8 um2, largest
               sample distance 193.7 um
   6_dplace    setup +0.121 ns slow (ideal clocks), check_spares 18 of 18,
               largest distance 194.2 um, floorplan check 36 of 36
   7_cts       setup -0.036 ns slow, hold +0.056 ns fast; 48,450 cells,
               943,031 um2 with the spares
   8_groute    overflow 0; setup -0.024 ns after repair

Sign-off checks on its first placed database, before the supply fix
(``--only``, own folders, with ``final_odb`` set to a copy of
``6_dplace.odb``): equiv against 53e2a76's netlist
passed with nothing in points.txt; rtl, structure, crossings and gatesim
passed; constrained could not run there (no routed net to extract), and
passed on route_r35's final database. The scan shift simulation passed
on the same database (8 chains, 4,244 gated flip-flops).
