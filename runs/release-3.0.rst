Release 3.0
===========

Release 3.0 is commit aa0674c: release 2.1's function on a new layout at
both levels, with the register file's group clock gates, its write data gated
per group and RVT entry flops (the power-recovery record). One ``make
signoff`` from a fresh clone of it, with an empty build folder and the
sign-off command's release bars, built both levels from the RTL to GDS, gave
SIGNOFF PASS on the tile and the cluster with ``lock`` and ``record`` judged
and the power goals met, and passed every one of the project's own checks.
``make handoff`` then built the hand-off views in the same clone. CI passed at
the same commit.

What was run
------------

On 2026-12-24, on the build machine, eight threads, with the clone beside the
folder that holds the locked files, so that the sign-off command's ``lock``
check compared them:

.. code-block:: sh

   git clone <repository> release30
   ln -s <empty folder> release30/build
   cd release30
   make signoff THREADS=8 SIGNOFF_FLAGS=--release
   make handoff THREADS=8

The run began at 03:39 UTC; ``make signoff`` ended after 38 min 55 s
(2335 s), own checks included. CI (``.ci/run`` from a clean clone of the
same commit) ran beside the sign-off's first 12 minutes and passed in 717 s.

Verdicts
--------

.. code-block:: text

   $ make signoff THREADS=8 SIGNOFF_FLAGS=--release
   PASS  lock         3 of 3 items passed, 0 s              (vis_tile)
   PASS  power        3 of 3 items passed, 550 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=2.2737 period_ns=1.176 setup_slack_ns=0.10374 hold_slack_ns=0.009169 ...
   SIGNOFF PASS vis_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s              (vis_cluster)
   PASS  power        3 of 3 items passed, 302 s
   PASS  drc          3 of 3 items passed, 759 s
   PASS  mutants      2 of 2 items passed, 773 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=26.809 period_ns=1.176 setup_slack_ns=0.10409 hold_slack_ns=0.007457 ...
   SIGNOFF PASS vis_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: every step passed

Own checks, from the same run:

.. code-block:: text

   flat_timing: PASS func SS: setup WNS 90.2 ps, TNS 0.0 ps; hold WNS 3.4 ps, TNS 0.0 ps
   flat_timing: PASS func FF: setup WNS 304.3 ps, TNS 0.0 ps; hold WNS 8.0 ps, TNS 0.0 ps
   flat_timing: PASS shift SS: setup WNS 4745.8 ps, TNS 0.0 ps; hold WNS 23.5 ps, TNS 0.0 ps
   flat_timing: PASS shift FF: setup WNS 4866.6 ps, TNS 0.0 ps; hold WNS 7.0 ps, TNS 0.0 ps
   clock_tree: PASS insertion delay 566.9 ps, cluster skew 81.0 ps, worst tile skew 52.3 ps
   vt_share: PASS SLVT 702 of 143394 cells, 0.49% (limit 25%)
   check_floorplan: vis_tile PASSED
   check_floorplan: vis_cluster PASSED
   scan_chains: PASS every scan flop on one chain
   scan_shift: PASS 136 chains shifted, 9188 bits checked
   reset_state: PASS every valid and ready known after reset
   stall: PASS 14 responses on 4 links stable while held and as specified
   check_spares: PASS vis_tile: 140 spares in 20 groups kept from placed to final, no spare gate output drives a load
   check_spares: PASS vis_cluster: 329 spares in 47 groups kept from placed to final, no spare gate output drives a load
   check_spare_lists: PASS
   check_bumps: PASS
   own-checks: PASS

The tile's final layout holds 14,100 cells in 2,919.6 um2, 56.7% of its
core (52% at RTL freeze, which fixed the outline), and the top's own 30,594
cells in 5,135.7 um2, 32.9% of the core outside the tiles.

Hand-off
--------

``make handoff THREADS=8`` passed in 4 min 50 s (290 s). It collected both
levels' views from ``build/vis_tile`` and ``build/vis_cluster`` (GDS, the
cluster's with the tiles merged in, LEF, Liberty at SS, TT and FF, netlist,
SPEF, SDC of each mode, scan descriptions, spare lists, the bump map, and the
power and IR reports of the two sign-off runs), with ``SHA256SUMS`` over both
folders. Its check of the cluster's Liberty views against flat timing of the
routed cluster:

.. code-block:: text

   view_timing: PASS SS: 1810 arcs compared, largest difference 5.7 ps pessimistic (mem_st_ready setup)
   view_timing: PASS TT: 1810 arcs compared, largest difference 4.3 ps pessimistic (mem_st_valid earliest)
   view_timing: PASS FF: 1810 arcs compared, largest difference 4.1 ps pessimistic (rsp0_ready hold)

The cluster's power summary (``power_summary.txt``) gives 26.809 mW at the
workload, 18.189 mW of it in the tiles, and the static drop at 1.25 times the
workload's power with the tile's own drop added:

.. code-block:: text

   net     top %  tile %   sum %  x1.25 %   margin
   VDD     0.497   0.175   0.672    0.839    2.161  met
   VSS     0.598   0.170   0.767    0.959    2.041  met

Against release 2.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 3.0
   * - workload power at SS: tile, cluster, top's own cells
     - 3.993, 40.639, 8.693 mW
     - 2.274, 26.809, 8.620 mW
   * - setup at SS, sign-off: tile, cluster; flat
     - +166.4, +106.2 ps; +100.5 ps
     - +103.7, +104.1 ps; +90.2 ps
   * - hold at FF, sign-off: tile, cluster; flat func, shift
     - +9.75, +5.97 ps; +8.2, +9.7 ps
     - +9.17, +7.46 ps; +8.0, +7.0 ps
   * - clock insertion; skew in the cluster, within a tile
     - 581.3 ps; 70.5, 59.3 ps
     - 566.9 ps; 81.0, 52.3 ps
   * - SLVT share
     - 546 of 144,379 (0.38%)
     - 702 of 143,394 (0.49%)
   * - static drop at 1.25 x the workload's power, both levels added
     - 1.33%
     - 0.96%

The slack given back is 62.7 ps of the tile's setup, 2.1 ps of the cluster's
and 10.3 ps of flat setup. The tile's loss came with the flow's 200 ps slew
limit on its nets (the power-recovery record).

``make figures`` in the same clone redrew the three pictures in
``doc/figures`` byte for byte as committed from the record run.

What was not checked
--------------------

The record rows were written in the working build folder at the same inputs
and eight threads; ``record`` compared this run with them. The workload
issues no saturating operation and no configuration packet of an unlisted
address, so the power figures do not exercise them. No metal-only change was
tried on the new spares.
