Hand-off views of both levels
=============================

The views of both levels were written by ``make handoff`` at commit 99899ab
from the layouts of the second-signoff run (commit 3c7fa46), which no layout
file has changed since. The cluster's LEF and its Liberty at SS, TT and FF
agree with flat timing of the routed cluster to within 5.8 ps, never on the
optimistic side, once the cluster cell is derated as the sign-off constraints
derate every cell.

What was run
------------

On 2026-12-23, two threads, in a build folder of its own that held copies of
the second-signoff run's layouts of both levels with the stage keys of this
commit. make redid the views of both levels, the cluster's GDS, the flat port
tables, the view check and the scan descriptions:

.. code-block:: sh

   make views LEVEL=vis_tile THREADS=2
   make views LEVEL=vis_cluster THREADS=2
   make handoff THREADS=2
   make test-view-timing test-scan-chains THREADS=2

The power and IR reports in the hand-off are copies of the second-signoff
run's.

Views
-----

The tile's LEF, Liberty views and netlist came out byte for byte as the
second-signoff run's, and its functional SDC as that run's ``vis_tile.sdc``.
The cluster's LEF is 347.328 x 177.660 um with 1,028 signal pins (804 on M4
at the west and east edges, 224 on M7 at the north and south edges), VDD and
VSS on M9, and every layer from M1 to M9 blocked. Each view is written by a
session of its own, whose time was:

.. list-table::
   :header-rows: 1

   * - session
     - tile
     - cluster
   * - abstract LEF and netlist
     - 0.9 s
     - 0.9 s
   * - func SDC
     - 1.9 s
     - 2.0 s
   * - shift SDC
     - 1.5 s
     - 1.6 s
   * - Liberty at SS
     - 3.5 s
     - 5.9 s
   * - Liberty at TT
     - 4.2 s
     - 7.0 s
   * - Liberty at FF
     - 3.4 s
     - 5.6 s

Each cluster session took about 0.6 GB. Each flat port table took about
2.5 minutes in the timer and 2.7 GB. The whole ``make handoff`` took 6 min
45 s, nearly all of it in the three flat sessions.

Derates in the views
--------------------

The first comparison timed the cluster cell without derates, on the view that
the derates were already inside its arcs. The inputs agreed with the flat
cluster, but every clock-to-output delay was off by about 5%:

.. code-block:: text

   view_timing: FAIL SS: 1810 arcs compared, largest difference -44.5 ps (scan_out[61] latest), 1293 over 5.0 ps,
     such as {cmd0_ready latest 781.1 ps in the view, 816.5 flat} {cmd0_ready earliest 722.6 ps in the view, 691.8 flat}

A tile view written from constraints without the derates showed the cause.
Its 374 setup and 374 hold tables changed, and its 100 clock-to-output
tables and its clock tree paths did not, so the views carry the derates in
their checks and leave them out of their delays. The check
now derates the cluster cell by 0.95 and 1.05, as the cluster's own flow
derates the tile cells, and the integration notes tell the chip to do the
same.

.. list-table::
   :header-rows: 1

   * - arc at SS
     - flat cluster
     - view, no derate
     - view, derated
   * - ``cmd0_ready`` latest
     - 816.5 ps
     - 781.1 ps
     - 820.2 ps
   * - ``cmd0_ready`` earliest
     - 691.8 ps
     - 722.6 ps
     - 686.4 ps
   * - ``cmd0_valid`` setup, hold
     - -59.0, 373.6 ps
     - -55.8, 377.0 ps
     - -55.8, 377.0 ps

Check results
-------------

.. code-block:: text

   view_timing: SS clock insertion 440.2 to 536.1 ps
   view_timing: PASS SS: 1810 arcs compared, largest difference 5.8 ps pessimistic (scan_out[106] earliest)
   view_timing: TT clock insertion 338.6 to 419.6 ps
   view_timing: PASS TT: 1810 arcs compared, largest difference 4.2 ps pessimistic (scan_out[106] earliest)
   view_timing: FF clock insertion 279.6 to 355.2 ps
   view_timing: PASS FF: 1810 arcs compared, largest difference 3.4 ps pessimistic (scan_out[135] earliest)
   test-view-timing: PASS, the bad input was refused
   scan_chains: cluster chains 136: 112 through tiles, 24 at the top, 318 to 332 flops, 93 inverting, 0 lock-up latches
   test-scan-chains: PASS, the latch is listed and the inverter flips the chain
   test-scan-chains: PASS, the bad input was refused

The view is 2 to 6 ps pessimistic on every arc. The layout tool, which
writes the view, and the flat timer differ by that much on the same paths. The clock insertion is the view's clock tree path at a sharp edge,
without derates. The clock tree check of the second-signoff run read 570.0 ps
at the latest register with the late derate and the constraints' driving
cell. The worst arcs of each port group are in the integration notes.

What was not checked
--------------------

The views time the functional mode alone. No timing view of the shift mode
was written. The tile's views were not compared with flat timing of the tile
here. The abstract was checked for its outline, pins and obstructions, and
was not used to place the cluster in a larger floorplan. The scan
descriptions were written from the netlists of the second-signoff run, which
hold no lock-up latch. The tracer passes one only in the test case.
