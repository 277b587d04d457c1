Release 2.1
===========

Release 2.1 is commit 962c48f: release 2.0's tile and metal revision 1 of
release 2.0's cluster. One ``make signoff`` from a fresh clone of it, with an
empty build folder and the sign-off command's release bars, built release
2.0's levels from the RTL to GDS and metal revision 1 from them, gave SIGNOFF
PASS on the tile, on release 2.0's cluster and on the revision, and passed
every one of the project's own checks on release 2.1's layouts. ``make
handoff`` then built the hand-off views in the same clone. CI passed at the
same commit.

What was run
------------

On 2026-12-23, on the build machine, eight threads, with the clone beside the
folder that holds the locked files, so that the sign-off command's ``lock``
check compared them:

.. code-block:: sh

   git clone <repository> release21
   ln -s <empty folder> release21/build
   cd release21
   make signoff THREADS=8 SIGNOFF_FLAGS=--release
   make handoff THREADS=8

The run began at 22:52 UTC; ``make signoff`` ended after 58 min 25 s,
own checks included. CI (``.ci/run`` from a clean clone of the same commit,
four threads) ran beside the sign-off's first 13 minutes and passed in
745 s.

Verdicts
--------

.. code-block:: text

   $ make signoff THREADS=8 SIGNOFF_FLAGS=--release
   PASS  lock         3 of 3 items passed, 0 s              (vis_tile)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS vis_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s              (vis_cluster, release 2.0)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vis_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   stage: ECO routing, attempt 1 / 2 / 3
   PASS  frozen       17 of 17 items passed, 79 s           (the ECO stage's own --only frozen)
   PASS  lock         2 of 2 items passed, 0 s              (vis_cluster-revision1)
   PASS  frozen       17 of 17 items passed, 167 s
   PASS  mutants      2 of 2 items passed, 728 s
   PASS  drc          3 of 3 items passed, 734 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vis_cluster-revision1: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: every step passed
   3505.42 s

Own checks, from the same run:

.. code-block:: text

   flat_timing: PASS func SS: setup WNS 100.5 ps, TNS 0.0 ps; hold WNS 20.6 ps, TNS 0.0 ps
   flat_timing: PASS func FF: setup WNS 287.1 ps, TNS 0.0 ps; hold WNS 8.2 ps, TNS 0.0 ps
   flat_timing: PASS shift SS: setup WNS 4738.8 ps, TNS 0.0 ps; hold WNS 32.5 ps, TNS 0.0 ps
   flat_timing: PASS shift FF: setup WNS 4865.7 ps, TNS 0.0 ps; hold WNS 9.7 ps, TNS 0.0 ps
   clock_tree: PASS insertion delay 581.3 ps, cluster skew 70.5 ps, worst tile skew 59.3 ps
   vt_share: PASS SLVT 546 of 144379 cells, 0.38% (limit 25%)
   check_floorplan: vis_tile PASSED
   check_floorplan: vis_cluster PASSED
   scan_chains: PASS every scan flop on one chain
   scan_shift: PASS 136 chains shifted, 9188 bits checked
   reset_state: PASS every valid and ready known after reset
   check_spares: PASS vis_tile: 140 spares in 20 groups kept from placed to final, no spare gate output drives a load
   check_spares: PASS vis_cluster: 329 spares in 47 groups kept from placed to final, no spare gate output drives a load
   check_spare_lists: PASS
   check_bumps: PASS
   check_spares: PASS vis_cluster: 329 spares kept as the base list places them, 8 used with the nets that the list gives, the other 321 tied off with unloaded outputs
   check_spare_lists: PASS
   stall: PASS 14 responses on 4 links stable while held and as specified
   mask_changes: PASS layers with a change: M2 V1 V2 M3 V3 M4
   own-checks: PASS

Hand-off
--------

``make handoff THREADS=8`` passed in 4 min 14 s (253.78 s). It collected
release 2.0's tile views from ``build/vis_tile`` and metal revision 1's
cluster views from ``build/revision1/vis_cluster`` (GDS with the tiles merged
in, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode, scan
descriptions, the variant's spare list ``vis_cluster.spares``, the bump map,
and the power and IR reports of the sign-off run of
``vis_cluster-revision1``), with ``SHA256SUMS`` over both folders. Its check of
the cluster's Liberty views against flat timing of the routed revision:

.. code-block:: text

   view_timing: PASS SS: 1810 arcs compared, largest difference 12.7 ps pessimistic (rsp3_ready setup)
   view_timing: PASS TT: 1810 arcs compared, largest difference 8.8 ps pessimistic (rsp3_ready setup)
   view_timing: PASS FF: 1810 arcs compared, largest difference 4.4 ps pessimistic (rsp3_ready setup)

The cluster's power summary (``power_summary.txt``) gives 40.639 mW at the
workload, 31.946 mW of it in the tiles, and the static drop at 1.25 times the
workload's power with the tile's own drop added:

.. code-block:: text

   net     top %  tile %   sum %  x1.25 %   margin
   VDD     0.688   0.378   1.066    1.332    1.668  met
   VSS     0.593   0.356   0.949    1.187    1.813  met

Against release 2.0 (release-2.0 run): setup at SS +106.2 ps against +107.2
(sign-off) and +100.5 against +101.8 (flat); hold at FF +6.0 ps in both modes
(sign-off) and +8.2 / +9.7 ps (flat), all unchanged; the clock tree, the SLVT
share, the outline and the chains unchanged; power 40.639 mW against 40.635;
IR drop at 1.25 x 1.33% against 1.33%.

What was not checked
--------------------

The revision's figures rest on the record run's rows within the record
check's 2%, and ``record`` compared them; release 2.0's levels compared with
the area-recovery rows. No later metal-only change was tried on the spares
that are left. The workload issues no saturating operation and no
configuration packet of an unlisted address.
