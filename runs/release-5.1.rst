Release 5.1
===========

Release 5.1 is commit 0a4600a: release 4.0's cluster, kept bit for bit as
the row variant, release 5.0's column tile, kept bit for bit, and the column
cluster with its clock tree rebuilt (the column clock trunk's record). One
``make signoff`` from a fresh clone of it, with an empty build folder and the
sign-off command's release bars, built all four layouts from the RTL to GDS
and gave SIGNOFF PASS on ``vis_tile``, ``vis_cluster``, ``vis_tile-column``
and ``vis_cluster-column`` in one pass, and every one of the project's own
checks passed on both variants. ``make handoff`` then built both products'
views in the same clone, and CI passed at the same commit.

What was run
------------

On 2026-12-25, on the build machine, eight threads, with the clone beside the
folder that holds the locked files, so that the sign-off command's ``lock``
check compared them, and 78 GB free on the disk of the build folder:

.. code-block:: sh

   git clone <repository> release51
   ln -s <empty folder> release51/build
   cd release51
   make signoff THREADS=8 SIGNOFF_FLAGS=--release
   make handoff THREADS=8

The run began at 05:56 UTC; ``make signoff`` ended after 73 min 2 s, own
checks of both variants included. CI (``.ci/run`` from a clean clone of the
same commit) ran beside it and passed in 12 min 56 s.

Verdicts
--------

.. code-block:: text

   $ make signoff THREADS=8 SIGNOFF_FLAGS=--release
   signoff: the row variant
   PASS  slack        30 of 30 items passed, 78 s           (vis_tile: setup +99.2 ps, hold +9.3 ps)
   PASS  goals        3 of 3 items passed                   (period_ns 1, power_mw 2.656)
   PASS  faults       2 of 2 items passed, 72 s
   PASS  record       18 of 18 items passed
   SIGNOFF PASS vis_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   PASS  slack        36 of 36 items passed, 149 s          (vis_cluster: setup +8.9 ps, hold +6.6 ps, min_period +89.0 ps)
   PASS  goals        5 of 5 items passed                   (period_ns 1, power_mw 31.889)
   PASS  faults       7 of 7 items passed, 103 s
   PASS  record       19 of 19 items passed
   SIGNOFF PASS vis_cluster: 31 passed; not applicable: frozen, antenna, rebuilt
   own-checks: PASS
   signoff: every step of the row variant passed
   signoff: the column variant
   PASS  slack        30 of 30 items passed, 72 s           (vis_tile-column: setup +123.3 ps, hold +9.0 ps)
   PASS  goals        3 of 3 items passed                   (period_ns 1, power_mw 2.664)
   PASS  faults       2 of 2 items passed, 72 s
   PASS  record       18 of 18 items passed
   SIGNOFF PASS vis_tile-column: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   PASS  slack        36 of 36 items passed, 127 s          (vis_cluster-column: setup +28.9 ps, hold +7.1 ps, min_period +112.7 ps)
   PASS  clocks       10 of 10 items passed, 772 s          (clock_skew_ns 0.0786)
   PASS  goals        5 of 5 items passed                   (period_ns 1, power_mw 31.526; die_area_um2 57036)
   PASS  faults       7 of 7 items passed, 104 s
   PASS  record       19 of 19 items passed
   SIGNOFF PASS vis_cluster-column: 31 passed; not applicable: frozen, antenna, rebuilt
   own-checks: PASS
   signoff: every step of the column variant passed
   signoff: every step passed

The figures in brackets are the runs' ``report.json`` figures, which the
command's log does not print on these lines. Own checks of the column
variant, from the same run (the row variant's equal release 4.0's, as its
record gives):

.. code-block:: text

   flat_timing: PASS func SS: setup WNS 39.1 ps, TNS 0.0 ps; hold WNS 10.0 ps, TNS 0.0 ps
   flat_timing: PASS func FF: setup WNS 178.5 ps, TNS 0.0 ps; hold WNS 3.8 ps, TNS 0.0 ps
   flat_timing: PASS shift SS: setup WNS 4757.1 ps, TNS 0.0 ps; hold WNS 30.9 ps, TNS 0.0 ps
   flat_timing: PASS shift FF: setup WNS 4869.0 ps, TNS 0.0 ps; hold WNS 9.6 ps, TNS 0.0 ps
   clock_tree: PASS insertion delay 521.6 ps, cluster skew 39.8 ps, worst tile skew 31.3 ps
   vt_share: PASS SLVT 2389 of 141665 cells, 1.69% (limit 25%)
   scan_shift: PASS 136 chains shifted, 9188 bits checked
   reset_state: PASS every valid and ready known after reset
   stall: PASS 14 responses on 4 links stable while held and as specified
   check_spare_lists: PASS
   check_bumps: PASS

The own clock tree check gives the column cluster's tile ``clk`` pins at
310.4 to 313.5 ps at SS, against 364.0 to 390.7 ps in release 5.0. Only the
default mutant draw was made, as in release 5.0.

Layouts
-------

The row variant's layouts equal release 4.0's (its record's SHA-256 table,
first 16 digits, all seven equal), and the column tile's equal release
5.0's. The column cluster's equal those of the column clock trunk's record
run (layout E, commit 98f04c8):

.. list-table::
   :header-rows: 1

   * - file
     - release 5.0
     - release 5.1
   * - ``vis_tile-column/final.gds``
     - 34d4b169a79ead83
     - 34d4b169a79ead83
   * - ``vis_tile-column/final.def``
     - 4804225f4704d092
     - 4804225f4704d092
   * - ``vis_tile-column/final.spef``
     - 66aac3cb85fb421e
     - 66aac3cb85fb421e
   * - ``vis_tile-column/vis_tile.v``
     - 78b78ffd59b94dbf
     - 78b78ffd59b94dbf
   * - ``vis_cluster-column/final.gds``
     - af0af2e2a7bfadf1
     - af701da04cdf0e4e
   * - ``vis_cluster-column/final.def``
     - 5a2966df4fde130d
     - 99b35582335f38ad
   * - ``vis_cluster-column/final.spef``
     - 90b1086933cd0329
     - 33534835634e7901
   * - ``vis_cluster-column/final.v``
     - not recorded
     - 7d93cbd59091b23a

Hand-off
--------

``make handoff THREADS=8`` passed in 7 min 39 s and wrote both products,
``build/handoff`` and ``build/handoff-column``, each with its SHA256SUMS.
Its check of each cluster's Liberty views against flat timing of that
routed cluster:

.. code-block:: text

   view_timing: PASS SS: 1810 arcs compared, largest difference 8.8 ps pessimistic (rsp1_ready setup)
   view_timing: PASS TT: 1810 arcs compared, largest difference 8.0 ps pessimistic (rsp2_ready setup)
   view_timing: PASS FF: 1810 arcs compared, largest difference 6.5 ps pessimistic (rsp2_ready setup)
   handoff: views of the row variant from build/vis_tile and build/vis_cluster in build/handoff, ...
   view_timing: PASS SS: 1810 arcs compared, largest difference 9.8 ps pessimistic (rsp0_ready hold)
   view_timing: PASS TT: 1810 arcs compared, largest difference 8.2 ps pessimistic (rsp3_ready setup)
   view_timing: PASS FF: 1810 arcs compared, largest difference 6.7 ps pessimistic (rsp3_ready setup)
   handoff: views of the column variant from build/vis_tile-column and build/vis_cluster-column in build/handoff-column, ...

The row product's power summaries equal release 5.0's byte for byte. The
column cluster's summary now places its groups in the column
variant's own regions and names its south and north units:

.. code-block:: text

   south_units: hart_issue[*]       7457     1.612     0.433    0.099    2.144    6.8%  spine 70%, south row 30%
   south_units: u_result            3566     0.700     0.154    0.034    0.888    2.8%  south row 84%, spine 16%
   spine_units: u_spine             4622     1.563     0.276    0.042    1.881    6.0%  spine 99%, north row 1%
   north_units: u_load              6881     0.403     0.290    0.127    0.820    2.6%  spine 77%, north row 23%
   north_units: u_store             5444     0.092     0.000    0.084    0.176    0.6%  spine 89%, north row 11%
   clock tree                       1023     1.950     1.463    0.040    3.453   11.0%  spine 72%, south row 27%
   ...
   VDD     0.787   0.142   0.929    1.162    1.838  met
   VSS     0.734   0.150   0.884    1.105    1.895  met

The column cluster's views give its clock insertion at 399.6 to 489.9 ps at
SS (449.3 to 558.5 ps in release 5.0), 307.8 to 374.6 ps at TT and 254.4 to
308.5 ps at FF; the integration notes give both.

CI
--

``.ci/run`` from a clean clone of 0a4600a, with an empty home folder, ran
``make ci`` and ended ``ci: every step passed`` after 776 s.

What was not run
----------------

* The project's own tests of its checks (``make test-own-checks``) were not
  run as a whole in the release clone. ``make test-power-report`` was run
  for both variants in the working build before the release commit, and
  passed.
* Mutants: only the default draw, at each of the four levels.
