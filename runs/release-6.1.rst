Release 6.1
===========

Release 6.1 is commit 85aa12f: release 6.0's RTL, constraints and layout
flow, timing views written as the sign-off and the flat timing time the
layouts (the view accuracy record), and the locked model that answers
``REV`` = 2, with the bench judging ``PARAMS`` against it. One ``make
signoff`` from a fresh clone of it, with an empty build folder and the
sign-off command's release bars, built all four layouts from the RTL to GDS,
equal to release 6.0's byte for byte, and gave SIGNOFF PASS on ``vis_tile``,
``vis_cluster``, ``vis_tile-column`` and ``vis_cluster-column`` in one pass,
with every one of the project's own checks passing on both variants. ``make
handoff`` then collected both products in the same clone, and CI passed at
the same commit.

What was run
------------

On 2026-12-25, on the build machine, eight threads, with the clone beside the
folder that holds the locked files, so that the sign-off command's ``lock``
check compared them, and 84 GB free on the disk of the build folder:

.. code-block:: sh

   git clone <repository> release61
   ln -s <empty folder> release61/build
   cd release61
   make signoff THREADS=8 SIGNOFF_FLAGS=--release
   make handoff THREADS=8

The run began at 22:20:53 UTC; ``make signoff`` ended after 80 min 7 s, own
checks of both variants included, and ``make handoff`` after another
8 min 48 s. CI (``.ci/run`` from a clean clone of the same commit, with an
empty home folder) ran beside it and passed in 15 min 51 s.

``runs/signoff.csv`` did not change: the layouts are release 6.0's, and the
release run's ``record`` check compared every figure against the file as
release 6.0 left it.

Verdicts
--------

.. code-block:: text

   $ make signoff THREADS=8 SIGNOFF_FLAGS=--release
   signoff: the row variant
   PASS  bench        15 of 15 items passed, 292 s
   PASS  goals        3 of 3 items passed, 0 s              (period_ns 1, power_mw 2.656)
   PASS  faults       2 of 2 items passed, 100 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS vis_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   PASS  slack        36 of 36 items passed, 124 s          (vis_cluster: setup +9.3 ps, hold +7.4 ps, min_period +92.5 ps)
   PASS  bench        16 of 16 items passed, 139 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s              (period_ns 1, power_mw 31.685)
   PASS  faults       8 of 8 items passed, 140 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vis_cluster: 31 passed; not applicable: frozen, antenna, rebuilt
   own-checks: PASS
   signoff: every step of the row variant passed
   signoff: the column variant
   SIGNOFF PASS vis_tile-column: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS vis_cluster-column: 31 passed; not applicable: frozen, antenna, rebuilt
   own-checks: PASS
   signoff: every step of the column variant passed
   signoff: every step passed

The figures in brackets are the runs' ``report.json`` figures. Every
recorded figure of the four runs equals release 6.0's: setup +99.2, +9.3,
+123.3 and +14.5 ps, hold +9.3, +7.4, +9.0 and +6.9 ps, power 2.656,
31.685, 2.664 and 31.377 mW, ``clock_skew_ns`` 0.0885 and 0.0834 at the
clusters. The cluster's ``min_period`` slack, set by the tile view's minimum
period, reads +92.5 ps (+89.0 ps in release 6.0) in the row product and
+113.2 ps (+112.7 ps) in the column product. The clusters' benches ran
against the model that answers ``REV`` = 2, and their eight faults include
``rev_one``, whose ``PARAMS`` reads the bench refused.

The own checks gave the same figures as in release 6.0: flat timing at SS
+16.9 / +24.0 ps setup and +22.4 / +8.1 ps hold, flat hold at FF +8.2 /
+5.2 ps (functional mode) and +10.6 / +8.6 ps (shift), insertion 558.4 /
516.7 ps, skew 55.5 / 35.6 ps, SLVT 1.32% / 1.70% (row / column); scan
shift (9,186 bits), reset, stalled links, spare lists and bumps passed in
both variants.

Layouts
-------

All four layouts equal release 6.0's (first 16 digits of SHA-256, the same
for GDS, DEF, netlist and SPEF of each):

.. list-table::
   :header-rows: 1

   * - layout
     - ``final.gds``
     - ``final.def``
   * - ``vis_tile``
     - 103537f233ac9a16
     - 71b99e39c5dd8e60
   * - ``vis_cluster``
     - 97dc782ec805c136
     - 7878f00e07bdf1b1
   * - ``vis_tile-column``
     - 34d4b169a79ead83
     - 4804225f4704d092
   * - ``vis_cluster-column``
     - d2ed3cf98aa27fb8
     - 834c0048bd68266e

Hand-off
--------

``make handoff THREADS=8`` wrote both products, ``build/handoff`` and
``build/handoff-column``, each with its SHA256SUMS. Its check of each
cluster's Liberty views against flat timing of that routed cluster:

.. code-block:: text

   view_timing: SS clock insertion 426.1 to 521.9 ps
   view_timing: PASS SS: 1810 arcs compared, largest difference 3.1 ps pessimistic (scan_in[111] hold)
   view_timing: TT clock insertion 324.8 to 396.4 ps
   view_timing: PASS TT: 1810 arcs compared, largest difference 3.2 ps pessimistic (scan_in[62] hold)
   view_timing: FF clock insertion 267.4 to 326.9 ps
   view_timing: PASS FF: 1810 arcs compared, largest difference 3.2 ps pessimistic (scan_in[74] hold)
   handoff: views of the row variant from build/vis_tile and build/vis_cluster in build/handoff, ...
   view_timing: SS clock insertion 404.5 to 482.0 ps
   view_timing: PASS SS: 1810 arcs compared, largest difference 3.1 ps pessimistic (scan_in[105] hold)
   view_timing: TT clock insertion 311.0 to 369.6 ps
   view_timing: PASS TT: 1810 arcs compared, largest difference 3.1 ps pessimistic (scan_in[96] hold)
   view_timing: FF clock insertion 256.9 to 304.8 ps
   view_timing: PASS FF: 1810 arcs compared, largest difference 3.2 ps pessimistic (scan_in[42] hold)
   handoff: views of the column variant from build/vis_tile-column and build/vis_cluster-column in build/handoff-column, ...

The least pessimistic arcs, read from the check's tables, were clock-to-output
arcs, which carry no margin: -0.2, -0.3 and -0.2 ps in the row product and
-0.4, -0.2 and -0.2 ps in the column product at SS, TT and FF. The row
product's port timing in the integration notes comes from the same tables.

What was not run
----------------

The tests of the own checks (``make test-own-checks``) were not run;
``make signoff`` does not run them, and no own check changed since release
6.0. The tile's views were not compared with flat timing of the tile, and
no project check does so.
