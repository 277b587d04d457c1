Release 4.0
===========

Release 4.0 is commit 5c6ca03: release 3.0's cluster closed at 1.000 ns at
SS, with release 3.0.1's locked testbench and model. One ``make signoff``
from a fresh clone of it, with an empty build folder and the sign-off
command's release bars, built both levels from the RTL to GDS, gave SIGNOFF
PASS on the tile and the cluster with ``lock``, ``faults``, ``record`` and
the period and power goals judged, and passed every one of the project's own
checks. ``make handoff`` then built the hand-off views in the same clone, and
CI passed at the same commit.

What was run
------------

On 2026-12-24, on the build machine, eight threads, with the clone beside the
folder that holds the locked files, so that the sign-off command's ``lock``
check compared them:

.. code-block:: sh

   git clone <repository> release40
   ln -s <empty folder> release40/build
   cd release40
   make signoff THREADS=8 SIGNOFF_FLAGS=--release
   make handoff THREADS=8

The run began at 18:54 UTC; ``make signoff`` ended after 41 min 48 s, own
checks included. CI (``.ci/run`` from a clean clone of the same commit) ran
beside it and passed in 12 min 33 s.

Verdicts
--------

.. code-block:: text

   $ make signoff THREADS=8 SIGNOFF_FLAGS=--release
   PASS  lock         3 of 3 items passed                   (vis_tile)
   PASS  slack        30 of 30 items passed, 103 s          (setup +99.2 ps, hold +9.3 ps)
   PASS  bench        15 of 15 items passed, 328 s
   PASS  coverage     3 of 3 items passed, 343 s            (lines 114 of 114, branches 48 of 48)
   PASS  gatesim      24 of 24 items passed, 459 s
   PASS  mutants      2 of 2 items passed, 484 s            (29 of 30, control 19 of 20)
   PASS  goals        3 of 3 items passed                   (period_ns 1, power_mw 2.6561, at most 2.8)
   PASS  faults       2 of 2 items passed, 84 s
   PASS  record       18 of 18 items passed
   SIGNOFF PASS vis_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   PASS  lock         3 of 3 items passed                   (vis_cluster)
   PASS  bench        16 of 16 items passed, 131 s
   PASS  slack        36 of 36 items passed, 142 s          (setup +8.9 ps, hold +6.6 ps, min_period +89.0 ps)
   PASS  coverage     3 of 3 items passed, 164 s            (lines 734 of 734, branches 258 of 258)
   PASS  gatesim      24 of 24 items passed, 244 s
   PASS  mutants      2 of 2 items passed, 827 s            (30 of 30, control 18 of 20)
   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed                   (period_ns 1, power_mw 31.889, at most 32.5)
   PASS  faults       7 of 7 items passed, 102 s
   PASS  record       19 of 19 items passed
   SIGNOFF PASS vis_cluster: 31 passed; not applicable: frozen, antenna, rebuilt
   own-checks: PASS
   signoff: every step passed

The bench ran at the design descriptions' 1.000 ns clock, on the RTL and, in
``gatesim``, on the synthesized and final netlists of both levels. The
mutant survivors of the default draw are release 3.0.1's at both levels
(the tile's ``slot_hart[2]`` and ``op <= OP_VSSUB``, the cluster's
``local_rst_n`` in tiles 0 and 7), each listed in the testbench limits with
the reason that no port shows it. No new draw was made for this release.

Own checks, from the same run:

.. code-block:: text

   flat_timing: PASS func SS: setup WNS 6.7 ps, TNS 0.0 ps; hold WNS 14.9 ps, TNS 0.0 ps
   flat_timing: PASS func FF: setup WNS 164.7 ps, TNS 0.0 ps; hold WNS 8.1 ps, TNS 0.0 ps
   flat_timing: PASS shift SS: setup WNS 4755.6 ps, TNS 0.0 ps; hold WNS 33.1 ps, TNS 0.0 ps
   flat_timing: PASS shift FF: setup WNS 4867.9 ps, TNS 0.0 ps; hold WNS 11.4 ps, TNS 0.0 ps
   clock_tree: PASS insertion delay 561.3 ps, cluster skew 58.7 ps, worst tile skew 49.6 ps
   vt_share: PASS SLVT 2287 of 141767 cells, 1.61% (limit 25%)
   scan_shift: PASS 136 chains shifted, 9188 bits checked
   reset_state: PASS every valid and ready known after reset
   stall: PASS 14 responses on 4 links stable while held and as specified

Layouts
-------

The layouts of this run equal those of the record run on commit 199b21c,
whose figures ``runs/signoff.csv`` holds (SHA-256, first 16 digits):

.. list-table::
   :header-rows: 1

   * - file
     - release 4.0
   * - ``vis_tile/final.gds``
     - 103537f233ac9a16
   * - ``vis_tile/final.def``
     - 71b99e39c5dd8e60
   * - ``vis_tile/final.spef``
     - e839bbb2c5ca1815
   * - ``vis_tile/vis_tile.v``
     - 62641d4d2473b8dc
   * - ``vis_cluster/final.gds``
     - 9316920a8b20110a
   * - ``vis_cluster/final.def``
     - c822f3130d197f1f
   * - ``vis_cluster/final.spef``
     - 4730fc1e36074d97

Hand-off
--------

``make handoff THREADS=8`` passed in 4 min 44 s, with the views timed at
1.000 ns (``vis_tile.v`` 62641d4d..., ``vis_cluster.v`` e0056856...). Its check
of the cluster's Liberty views against flat timing of the routed cluster:

.. code-block:: text

   view_timing: PASS SS: 1810 arcs compared, largest difference 8.8 ps pessimistic (rsp1_ready setup)
   view_timing: PASS TT: 1810 arcs compared, largest difference 8.0 ps pessimistic (rsp2_ready setup)
   view_timing: PASS FF: 1810 arcs compared, largest difference 6.5 ps pessimistic (rsp2_ready setup)

The tile's SS view, which the hand-off carries, gives a ``minimum_period`` of
911.0 ps, which the cluster's sign-off read as +89.0 ps against 1.000 ns. The
power summary gives the cluster's static drop at 1.25 times the workload's
power as 0.768% on VDD and 0.843% on VSS at the top, with 0.16% in a tile.

Not checked
-----------

The bench on netlists ran without cell delays, as sign-off's ``gatesim``
runs it. The levers of the plan were estimated and not built (see the
speed-grade record). No mutant draw beyond the default one was made for
this release.
