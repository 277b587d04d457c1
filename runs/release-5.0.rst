Release 5.0
===========

Release 5.0 is commit 67808b8: release 4.0's cluster, kept bit for bit as
the row variant, and the column variant of both levels for the second die.
One ``make signoff`` from a fresh clone of it, with an empty build folder and
the sign-off command's release bars, built all four layouts from the RTL to
GDS and gave SIGNOFF PASS on ``vis_tile``, ``vis_cluster`` and
``vis_tile-column``. On ``vis_cluster-column`` its ``faults`` check failed
because the machine's disk filled while the seven fault copies compiled
(``No space left on device`` in the compiler's temporary files); every
other check passed. The disk was cleared of old build folders and the
sign-off command's release run of ``vis_cluster-column`` was made again in
the same clone, on the same layouts, and passed. Every one of the project's
own checks passed on both variants. ``make handoff`` then built both
products' views in the same clone, and CI passed at the same commit.

What was run
------------

On 2026-12-25, on the build machine, eight threads, with the clone beside the
folder that holds the locked files, so that the sign-off command's ``lock``
check compared them:

.. code-block:: sh

   git clone <repository> release50
   ln -s <empty folder> release50/build
   cd release50
   make signoff THREADS=8 SIGNOFF_FLAGS=--release
   signoff run signoff/vis_cluster.toml -D suffix=-column --release
   make handoff THREADS=8

The run began at 00:08 UTC; ``make signoff`` ended after 85 min 50 s, own
checks of both variants included, and the second run of the column cluster's
sign-off took 16 min 8 s. CI (``.ci/run`` from a clean clone of the same
commit) ran beside it and passed in 13 min 41 s.

Verdicts
--------

.. code-block:: text

   $ make signoff THREADS=8 SIGNOFF_FLAGS=--release
   signoff: the row variant
   PASS  slack        30 of 30 items passed, 144 s          (vis_tile: setup +99.2 ps, hold +9.3 ps)
   PASS  mutants      2 of 2 items passed, 389 s
   PASS  goals        3 of 3 items passed                   (period_ns 1, power_mw 2.6561, at most 2.8)
   PASS  faults       2 of 2 items passed, 88 s
   PASS  record       18 of 18 items passed
   SIGNOFF PASS vis_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   PASS  slack        36 of 36 items passed, 176 s          (vis_cluster: setup +8.9 ps, hold +6.6 ps, min_period +89.0 ps)
   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed                   (period_ns 1, power_mw 31.889, at most 32.5)
   PASS  faults       7 of 7 items passed, 130 s
   PASS  record       19 of 19 items passed
   SIGNOFF PASS vis_cluster: 31 passed; not applicable: frozen, antenna, rebuilt
   own-checks: PASS
   signoff: every step of the row variant passed
   signoff: the column variant
   PASS  slack        30 of 30 items passed, 79 s           (vis_tile-column: setup +123.3 ps, hold +9.0 ps)
   PASS  goals        3 of 3 items passed                   (period_ns 1, power_mw 2.6637, at most 2.8; die_area_um2 5150.4)
   PASS  faults       2 of 2 items passed, 90 s
   PASS  record       18 of 18 items passed
   SIGNOFF PASS vis_tile-column: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   FAIL  faults       1 of 7 items passed, 126 s            (vis_cluster-column: compile errors, disk full)
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL vis_cluster-column (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, rebuilt
   own-checks: PASS
   signoff: some step of the column variant failed

   $ signoff run signoff/vis_cluster.toml -D suffix=-column --release
   PASS  lock         3 of 3 items passed
   PASS  slack        36 of 36 items passed, 111 s          (setup +8.4 ps, hold +7.7 ps, min_period +112.7 ps)
   PASS  mutants      2 of 2 items passed, 722 s
   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed                   (period_ns 1, power_mw 31.923, at most 32.5; die_area_um2 57036, at most 57040)
   PASS  faults       7 of 7 items passed, 113 s
   PASS  record       19 of 19 items passed
   SIGNOFF PASS vis_cluster-column: 31 passed; not applicable: frozen, antenna, rebuilt

Own checks of the column variant, from the same run (the row variant's
equal release 4.0's, as its record gives):

.. code-block:: text

   flat_timing: PASS func SS: setup WNS 15.4 ps, TNS 0.0 ps; hold WNS 24.9 ps, TNS 0.0 ps
   flat_timing: PASS func FF: setup WNS 163.8 ps, TNS 0.0 ps; hold WNS 8.2 ps, TNS 0.0 ps
   flat_timing: PASS shift SS: setup WNS 4744.3 ps, TNS 0.0 ps; hold WNS 33.0 ps, TNS 0.0 ps
   flat_timing: PASS shift FF: setup WNS 4867.6 ps, TNS 0.0 ps; hold WNS 8.6 ps, TNS 0.0 ps
   clock_tree: PASS insertion delay 593.6 ps, cluster skew 67.9 ps, worst tile skew 31.3 ps
   vt_share: PASS SLVT 2035 of 141164 cells, 1.44% (limit 25%)
   scan_shift: PASS 136 chains shifted, 9188 bits checked
   reset_state: PASS every valid and ready known after reset
   stall: PASS 14 responses on 4 links stable while held and as specified
   check_spare_lists: PASS
   check_bumps: PASS

The mutant survivors of the default draw are release 4.0's at each level of
both variants (the tile's ``slot_hart[2]`` and ``op <= OP_VSSUB``, the
cluster's ``local_rst_n`` in tiles 0 and 7), as the testbench limits list
them. No other draw was made.

Layouts
-------

The row variant's layouts equal release 4.0's (its record's SHA-256 table,
first 16 digits, all seven equal), and the column variant's equal those of
its record runs on commit ae99e4d:

.. list-table::
   :header-rows: 1

   * - file
     - release 5.0
   * - ``vis_tile-column/final.gds``
     - 34d4b169a79ead83
   * - ``vis_tile-column/final.def``
     - 4804225f4704d092
   * - ``vis_tile-column/final.spef``
     - 66aac3cb85fb421e
   * - ``vis_tile-column/vis_tile.v``
     - 78b78ffd59b94dbf
   * - ``vis_cluster-column/final.gds``
     - af0af2e2a7bfadf1
   * - ``vis_cluster-column/final.def``
     - 5a2966df4fde130d
   * - ``vis_cluster-column/final.spef``
     - 90b1086933cd0329

Hand-off
--------

``make handoff THREADS=8`` passed in 8 min 51 s and wrote both products,
``build/handoff`` and ``build/handoff-column``, each with its SHA256SUMS.
Its check of each cluster's Liberty views against flat timing of that
routed cluster:

.. code-block:: text

   view_timing: PASS SS: 1810 arcs compared, largest difference 8.8 ps pessimistic (rsp1_ready setup)
   view_timing: PASS TT: 1810 arcs compared, largest difference 8.0 ps pessimistic (rsp2_ready setup)
   view_timing: PASS FF: 1810 arcs compared, largest difference 6.5 ps pessimistic (rsp2_ready setup)
   handoff: views of the row variant from build/vis_tile and build/vis_cluster in build/handoff, ...
   view_timing: PASS SS: 1810 arcs compared, largest difference 8.9 ps pessimistic (rsp1_ready setup)
   view_timing: PASS TT: 1810 arcs compared, largest difference 7.1 ps pessimistic (rsp2_ready setup)
   view_timing: PASS FF: 1810 arcs compared, largest difference 6.1 ps pessimistic (rsp3_ready setup)
   handoff: views of the column variant from build/vis_tile-column and build/vis_cluster-column in build/handoff-column, ...

The power summaries give the static drop at 1.25 times the workload's power,
top and tile added, as 0.955% on VDD and 1.045% on VSS for the row variant
and 1.090% and 1.122% for the column variant, against 3%.

Not checked
-----------

The bench on netlists ran without cell delays, as sign-off's ``gatesim``
runs it. No mutant draw beyond the default one was made. The power
summary's placement column classifies the column cluster's cells by the row
variant's regions, so it reads "channel between tiles" for every group
there; its power figures are unaffected.
