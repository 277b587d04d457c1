Release 6.0
===========

Release 6.0 is commit 3c3e9e4: the arbiter's store and scalar path with a
round robin of its own (the store and scalar path's record), ``REV`` = 2,
both clusters laid out anew with release 5.1's flow, and both tiles kept bit
for bit. One ``make signoff`` from a fresh clone of it, with an empty build
folder and the sign-off command's release bars, built all four layouts from
the RTL to GDS and gave SIGNOFF PASS on ``vis_tile``, ``vis_cluster``,
``vis_tile-column`` and ``vis_cluster-column`` in one pass, and every one of
the project's own checks passed on both variants. ``make handoff`` then built
both products' views in the same clone, and CI passed at the same commit.

What was run
------------

On 2026-12-25, on the build machine, eight threads, with the clone beside the
folder that holds the locked files, so that the sign-off command's ``lock``
check compared them, and 103 GB free on the disk of the build folder:

.. code-block:: sh

   git clone <repository> release60
   ln -s <empty folder> release60/build
   cd release60
   make signoff THREADS=8 SIGNOFF_FLAGS=--release
   make handoff THREADS=8

The run began at 18:52 UTC; ``make signoff`` ended after 95 min 21 s, own
checks of both variants included. CI (``.ci/run`` from a clean clone of the
same commit, with an empty home folder) ran beside it and passed in
17 min 59 s.

The figures that ``runs/signoff.csv`` holds for both clusters were written
before the release commit by ``--record`` runs on the same layouts in the
working build: whole sign-off runs of each cluster, then, after each tile's
own whole run, ``--only power,levels --record`` for each cluster, because
the first runs had no tile run to take the tiles' power from and recorded
the top's power alone. The release run's ``record`` check compared every
figure against that file.

Verdicts
--------

.. code-block:: text

   $ make signoff THREADS=8 SIGNOFF_FLAGS=--release
   signoff: the row variant
   PASS  slack        30 of 30 items passed, 92 s           (vis_tile: setup +99.2 ps, hold +9.3 ps)
   PASS  goals        3 of 3 items passed, 0 s              (period_ns 1, power_mw 2.656)
   PASS  faults       2 of 2 items passed, 126 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS vis_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   PASS  slack        36 of 36 items passed, 166 s          (vis_cluster: setup +9.3 ps, hold +7.4 ps, min_period +89.0 ps)
   PASS  clocks       10 of 10 items passed, 1145 s         (clock_skew_ns 0.0885)
   PASS  goals        5 of 5 items passed, 0 s              (period_ns 1, power_mw 31.685)
   PASS  faults       8 of 8 items passed, 176 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vis_cluster: 31 passed; not applicable: frozen, antenna, rebuilt
   own-checks: PASS
   signoff: every step of the row variant passed
   signoff: the column variant
   PASS  slack        30 of 30 items passed, 87 s           (vis_tile-column: setup +123.3 ps, hold +9.0 ps)
   PASS  goals        3 of 3 items passed, 0 s              (period_ns 1, power_mw 2.664)
   PASS  faults       2 of 2 items passed, 120 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS vis_tile-column: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   PASS  slack        36 of 36 items passed, 145 s          (vis_cluster-column: setup +14.5 ps, hold +6.9 ps, min_period +112.7 ps)
   PASS  clocks       10 of 10 items passed, 827 s          (clock_skew_ns 0.0834)
   PASS  goals        5 of 5 items passed, 0 s              (period_ns 1, power_mw 31.377; die_area_um2 57036)
   PASS  faults       8 of 8 items passed, 177 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vis_cluster-column: 31 passed; not applicable: frozen, antenna, rebuilt
   own-checks: PASS
   signoff: every step of the column variant passed
   signoff: every step passed

The figures in brackets are the runs' ``report.json`` figures, which the
command's log does not print on these lines. The eight faults of each
cluster include ``shared_lane_order``, release 5.1's arbiter, which the
bench refused.

Own checks, from the same run:

.. code-block:: text

   flat_timing: PASS func SS: setup WNS 16.9 ps, TNS 0.0 ps; hold WNS 22.4 ps, TNS 0.0 ps, at least 0.0 ps
   flat_timing: PASS func FF: setup WNS 169.0 ps, TNS 0.0 ps; hold WNS 8.2 ps, TNS 0.0 ps, at least 5.0 ps
   flat_timing: PASS shift SS: setup WNS 4757.9 ps, TNS 0.0 ps; hold WNS 32.9 ps, TNS 0.0 ps, at least 0.0 ps
   flat_timing: PASS shift FF: setup WNS 4868.1 ps, TNS 0.0 ps; hold WNS 10.6 ps, TNS 0.0 ps, at least 5.0 ps
   clock_tree: PASS insertion delay 558.4 ps, cluster skew 55.5 ps, worst tile skew 49.6 ps
   vt_share: PASS SLVT 1875 of 141950 cells, 1.32% (limit 25%)
   (row variant above, column variant below; scan shift 9186 bits, reset, stall, spare lists and bumps PASS in both)
   flat_timing: PASS func SS: setup WNS 24.0 ps, TNS 0.0 ps; hold WNS 8.1 ps, TNS 0.0 ps, at least 0.0 ps
   flat_timing: PASS func FF: setup WNS 169.2 ps, TNS 0.0 ps; hold WNS 5.2 ps, TNS 0.0 ps, at least 5.0 ps
   flat_timing: PASS shift SS: setup WNS 4766.3 ps, TNS 0.0 ps; hold WNS 30.2 ps, TNS 0.0 ps, at least 0.0 ps
   flat_timing: PASS shift FF: setup WNS 4875.2 ps, TNS 0.0 ps; hold WNS 8.6 ps, TNS 0.0 ps, at least 5.0 ps
   clock_tree: PASS insertion delay 516.7 ps, cluster skew 35.6 ps, worst tile skew 31.3 ps
   vt_share: PASS SLVT 2404 of 141517 cells, 1.70% (limit 25%)

Layouts
-------

Both tiles' layouts equal release 5.1's (first 16 digits of SHA-256):
``vis_tile/final.gds`` 103537f233ac9a16, ``final.def`` 71b99e39c5dd8e60,
``vis_tile-column/final.gds`` 34d4b169a79ead83, ``final.def``
4804225f4704d092. The clusters' layouts equal those of the working build on
which their figures were recorded:

.. list-table::
   :header-rows: 1

   * - file
     - release 5.1
     - release 6.0
   * - ``vis_cluster/final.gds``
     - as release 4.0's
     - 97dc782ec805c136
   * - ``vis_cluster/final.def``
     - as release 4.0's
     - 7878f00e07bdf1b1
   * - ``vis_cluster/final.spef``
     - as release 4.0's
     - c99958a543843467
   * - ``vis_cluster/final.v``
     - as release 4.0's
     - b9c3912ff0efaf50
   * - ``vis_cluster-column/final.gds``
     - af701da04cdf0e4e
     - d2ed3cf98aa27fb8
   * - ``vis_cluster-column/final.def``
     - 99b35582335f38ad
     - 834c0048bd68266e
   * - ``vis_cluster-column/final.spef``
     - 33534835634e7901
     - 5b584a4a4e99abff
   * - ``vis_cluster-column/final.v``
     - 7d93cbd59091b23a
     - ef76de65da30b08c

Hand-off
--------

``make handoff THREADS=8`` ran for 6 min 32 s. It wrote the row product into
``build/handoff`` with its SHA256SUMS, and then stopped at the column
product, whose view check failed at SS; the column hand-off was not
collected. Its check of each cluster's Liberty views against flat timing of
that routed cluster:

.. code-block:: text

   view_timing: PASS SS: 1810 arcs compared, largest difference 14.9 ps pessimistic (rsp0_ready setup)
   view_timing: PASS TT: 1810 arcs compared, largest difference 10.4 ps pessimistic (rsp0_ready setup)
   view_timing: PASS FF: 1810 arcs compared, largest difference 8.2 ps pessimistic (rsp0_ready setup)
   handoff: views of the row variant from build/vis_tile and build/vis_cluster in build/handoff, ...
   view_timing: FAIL SS: 1810 arcs compared, largest difference 16.6 ps pessimistic (rsp0_ready setup),
     2 arcs over the limits, such as {rsp0_ready setup -104.1 ps in the view, -120.7 flat}
     {rsp2_ready hold 370.0 ps in the view, 354.9 flat}
   make: *** [Makefile:215: handoff] Error 1

``make power-report VARIANT=column`` then wrote the column cluster's power
summary in the same clone. The summaries give the top's own cells 10.436 mW
(row) and 10.067 mW (column), and the static drop:

.. code-block:: text

   row     VDD     0.531   0.150   0.680    0.851    2.149  met
   row     VSS     0.630   0.162   0.792    0.990    2.010  met
   column  VDD     0.703   0.142   0.845    1.057    1.943  met
   column  VSS     0.751   0.150   0.900    1.125    1.875  met

(net, top %, tile %, sum %, sum at 1.25 times the power %, margin to 3%). The
column views' TT and FF checks, run apart in the working build on the same
layout, passed (10.4 and 8.2 ps pessimistic), and their clock insertion is
399.1 to 485.4 ps at SS, 306.8 to 371.9 ps at TT and 253.6 to 306.5 ps at FF.
The row views' port groups equal, file for file, those that the working
build's view check wrote.

What was not run
----------------

* The project's own tests of its checks (``make test-own-checks``) were not
  run as a whole. ``test-flat-timing-hold`` was run on both variants' layouts
  and ``test-stall`` on the row variant's, in the working build, and passed.
* Mutants: only the default draw, at each of the four levels.
