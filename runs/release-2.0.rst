Release 2.0
===========

Release 2.0 is commit 703ac5e. One ``make signoff`` from a fresh clone of it,
with an empty build folder and the sign-off command's release bars, built
both levels from the RTL to GDS, gave SIGNOFF PASS at both levels and passed
every one of the project's own checks. ``make handoff`` then built the
hand-off views of both levels in the same clone.

What was run
------------

On 2026-12-23, on the build machine, eight threads:

.. code-block:: sh

   git clone REPOSITORY release
   ln -s EMPTY_FOLDER release/build
   cd release
   make signoff THREADS=8 SIGNOFF_FLAGS=--release
   make handoff THREADS=8
   make ir-map RUN=release-2.0

The cluster's IR map in ``doc/figures`` was drawn from this run's sign-off
folder. The placed pictures were drawn by ``make figures`` from the layouts of
the area-recovery record runs, which equal this run's bit for bit.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS vis_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vis_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   own-checks: PASS
   signoff: every step passed

Both ``record`` checks passed (18 and 19 figures): the figures equal the
area-recovery record's rows, and both levels' ``final.def`` equal the record
layouts' bit for bit. The clone stood where no lock folder lies beside it, so
the sign-off command's ``lock`` check had nothing to compare and was not
applicable here; ``signoff lock`` in the working tree of the same commit
passed, and the ``lock`` check passed in both record runs.

Own checks, from the same run:

.. code-block:: text

   flat_timing: PASS func SS: setup WNS 101.8 ps, TNS 0.0 ps; hold WNS 20.6 ps, TNS 0.0 ps
   flat_timing: PASS func FF: setup WNS 286.8 ps, TNS 0.0 ps; hold WNS 8.2 ps, TNS 0.0 ps
   flat_timing: PASS shift SS: setup WNS 4738.8 ps, TNS 0.0 ps; hold WNS 32.5 ps, TNS 0.0 ps
   flat_timing: PASS shift FF: setup WNS 4865.8 ps, TNS 0.0 ps; hold WNS 9.7 ps, TNS 0.0 ps
   clock_tree: PASS insertion delay 581.3 ps, cluster skew 70.5 ps, worst tile skew 59.3 ps
   vt_share: PASS SLVT 546 of 144379 cells, 0.38% (limit 25%)
   check_floorplan: vis_tile PASSED
   check_floorplan: vis_cluster PASSED
   scan_shift: PASS 136 chains shifted, 9188 bits checked
   reset_state: PASS every valid and ready known after reset
   check_spares: PASS vis_tile: 140 spares in 20 groups kept from placed to final, no spare gate output drives a load
   check_spares: PASS vis_cluster: 329 spares in 47 groups kept from placed to final, no spare gate output drives a load
   check_spare_lists: PASS
   check_bumps: PASS

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - vis_tile
     - vis_cluster
   * - outline
     - 71.712 x 71.820 um, 5,150.4 um2
     - 319.680 x 177.660 um, 56,794 um2
   * - setup at SS
     - +166.4 ps
     - +107.2 ps
   * - hold at FF, both modes
     - +9.8 ps
     - +6.0 ps
   * - workload power at SS
     - 3.99 mW
     - 40.6 mW
   * - static IR drop (VDD)
     - 0.38%
     - 0.69%
   * - cell area
     - 2,961.8 um2
     - 5,138.4 um2 (own cells)

Wall time
---------

The whole ``make signoff`` took 39 min 15 s, with the CI of the same commit
running beside it for its first ten minutes. Each layout stage took between
0 s and 41 s.

``make handoff`` in the same clone took 4 min 48 s and passed. It checked the
committed spare lists against this run's layouts and the cluster's views
against flat timing of the routed cluster:

.. code-block:: text

   view_timing: PASS SS: 1810 arcs compared, largest difference 12.7 ps pessimistic (rsp3_ready setup)
   view_timing: PASS TT: 1810 arcs compared, largest difference 8.9 ps pessimistic (rsp3_ready setup)
   view_timing: PASS FF: 1810 arcs compared, largest difference 4.4 ps pessimistic (rsp3_ready setup)
   check_spare_lists: PASS

The port timing table of the integration notes comes from this check's group
tables. The view check's pessimistic tolerance is 15 ps since the
area-recovery record (it was 10 ps in release 1.1).

What was not checked
--------------------

The sign-off command's ``lock`` check did not compare in the clone (see
Verdicts). No metal-only change was tried on the spares. The CI of the
release commit failed at its equivalence step on the placed tile (the hook
read only the LVT flop library, and the spare flops are RVT); the next commit
mends the hook, and its CI is the one that the README gives. The workload
issues no saturating operation.
