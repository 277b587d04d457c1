Release 1.1
===========

Release 1.1 is commit 346c704. One ``make signoff`` from a fresh clone of it,
with an empty build folder and the sign-off command's release bars, rebuilt
the release 1.0 databases and gave SIGNOFF PASS on them at both levels, applied
the ECO of each level, gave SIGNOFF PASS on both ECO layouts, and passed every
one of the project's own checks on the ECO layouts. ``make handoff`` then built
the hand-off views of both levels from the ECO layouts in the same clone.

What was run
------------

On 2026-12-23, on the build machine, eight threads:

.. code-block:: sh

   git clone REPOSITORY release
   ln -s EMPTY_FOLDER release/build
   cd release
   make signoff THREADS=8 SIGNOFF_FLAGS=--release
   make handoff THREADS=8
   make doc/figures/vis_tile_eco.png THREADS=1
   make ir-map RUN=release-1.1

The tile's ECO picture and the cluster's IR map in ``doc/figures`` were drawn
by the last two commands from this run's layouts and sign-off folder, and
copied into the repository.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS vis_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vis_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vis_tile-saturate: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vis_cluster-saturate: 31 passed; not applicable: antenna, rebuilt, faults
   own-checks: PASS
   signoff: every step passed

All four ``record`` checks passed (18 and 19 figures). The release 1.0
configurations' figures equal those of the release-1.0 run, so the rebuild
did not move, and its databases equal the release-1.0 run's bit for bit
(``final.def`` of both levels). The ECO layouts equal those of the
eco-saturate record bit for bit, and their figures equal its rows in
``runs/signoff.csv``. The ECO configurations' ``frozen`` checks passed with
796 swept cells excepted in the tile and 126 in the cluster, and their goals
with no cell moved.

Wall time
---------

The whole ``make signoff`` took 57 min 16 s. Each layout stage of release 1.0
took between 1 s and 35 s, and each ECO stage 18 s. The sign-off command's
whole runs took 6.5 min (tile), 14.7 min (cluster), 8.8 min (tile ECO) and
13.5 min (cluster ECO), most of the cluster's in the DRC deck. The own checks
took about 8 minutes, most of it in the four flat timing sessions.
``make handoff`` took 3 min 58 s, most of it in the three flat port tables
of the view check.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - tile 1.0
     - tile 1.1
     - cluster 1.0
     - cluster 1.1
   * - setup slack at SS
     - +113.1 ps
     - +102.8 ps
     - +83.7 ps
     - +83.7 ps
   * - hold slack at FF
     - +9.7 ps
     - +9.7 ps
     - +7.1 ps
     - +7.1 ps
   * - placed cells, fill and taps aside
     - 14,170
     - 14,777
     - 30,355
     - 30,627
   * - cell area
     - 2,933 um2
     - 2,987 um2
     - 5,114 um2
     - 5,134 um2
   * - workload power at SS
     - 3.94 mW
     - 4.15 mW
     - 40.01 mW
     - 41.71 mW
   * - IR drop on the worse rail
     - 0.25%
     - 0.25%
     - 0.52%
     - 0.53%
   * - cells added, swept, moved by the ECO
     -
     - 1,403, 796, 0
     -
     - 398, 126, 0
   * - nets rerouted by the ECO
     -
     - 3,439
     -
     - 852

The eco-saturate record gives the causes of the changes.

Exit criteria on the ECO netlists
---------------------------------

.. code-block:: text

   flat_timing: PASS func SS: setup WNS 71.5 ps, TNS 0.0 ps; hold WNS 25.5 ps, TNS 0.0 ps
   flat_timing: PASS func FF: setup WNS 286.7 ps, TNS 0.0 ps; hold WNS 8.4 ps, TNS 0.0 ps
   flat_timing: PASS shift SS: setup WNS 4741.5 ps, TNS 0.0 ps; hold WNS 35.0 ps, TNS 0.0 ps
   flat_timing: PASS shift FF: setup WNS 4866.2 ps, TNS 0.0 ps; hold WNS 10.6 ps, TNS 0.0 ps
   clock_tree: PASS insertion delay 571.9 ps, cluster skew 66.6 ps, worst tile skew 40.8 ps
   vt_share: PASS SLVT 1485 of 148843 cells, 1.00% (limit 25%)
   check_floorplan: vis_tile PASSED
   check_floorplan: vis_cluster PASSED
   scan_shift: PASS 136 chains shifted, 9259 bits checked
   reset_state: PASS every valid and ready known after reset

Flat setup fell from +79.4 ps to +71.5 ps, through the tile's new cone. The
SLVT cells rose from 157 to 1,485, 166 of them among each tile's new cells, which
the ECO's repair moved to faster thresholds. ``make test-own-checks``, with
the bad inputs of the ECO's two checks among them, passed on the same ECO
layouts in the working build folder (``test-own-checks: PASS``).

Hand-off
--------

``make handoff`` wrote ``build/handoff/vis_tile`` and
``build/handoff/vis_cluster`` from the ECO layouts, each with the level's GDS
(the cluster's with the tiles of release 1.1 merged in), LEF, Liberty at SS,
TT and FF, netlist with scan, SPEF, the SDC of each mode, scan description,
and the power and IR reports of this run's ECO configurations with a summary,
and the cluster's bump map, with a ``SHA256SUMS`` over all of it. Its view
check compared 1,810 port arcs of the cluster's Liberty with flat timing at
each corner:

.. code-block:: text

   view_timing: SS clock insertion 429.6 to 537.9 ps
   view_timing: PASS SS: 1810 arcs compared, largest difference 5.9 ps pessimistic (mem_st_hart[1] earliest)
   view_timing: TT clock insertion 327.6 to 419.4 ps
   view_timing: PASS TT: 1810 arcs compared, largest difference 4.4 ps pessimistic (scan_out[50] earliest)
   view_timing: FF clock insertion 269.6 to 354.2 ps
   view_timing: PASS FF: 1810 arcs compared, largest difference 3.4 ps pessimistic (mem_st_data[122] earliest)
   scan_chains: cluster chains 136: 112 through tiles, 24 at the top, 318 to 332 flops, 93 inverting, 6509 lock-up latches

The tile's abstract equals release 1.0's byte for byte, so the cluster's
layout stands on the same tile outline and pins. The integration notes carry
this run's port timing.

Workload power and IR drop
--------------------------

Lines from ``build/handoff/LEVEL/power_summary.txt`` of this run, the sustained
workload at SS in the functional mode:

.. code-block:: text

   hardened vis_tile                   8                                33.237   79.7%
   west_units: hart_issue[*]        7379     1.345     0.379    0.059    1.783    4.3%  spine 71%, west column 29%
   west_units: u_arbiter            1242     0.341     0.286    0.008    0.634    1.5%  spine 100%
   west_units: u_result             3355     0.580     0.127    0.029    0.737    1.8%  west column 59%, spine 41%
   spine_units: u_spine             4484     1.301     0.216    0.035    1.552    3.7%  spine 100%
   east_units: u_load               6388     0.180     0.230    0.050    0.460    1.1%  spine 88%, east column 12%
   clock tree                       1158     1.824     1.247    0.042    3.113    7.5%  spine 78%, west column 22%
   total                           30635                                41.706

In the tile, the four lanes take 2.791 mW (2.595 mW in release 1.0), the
issue strip 0.504 mW and the clock tree 0.860 mW of its 4.155 mW.

.. list-table::
   :header-rows: 1

   * - rail
     - tile, worst
     - top, worst
     - both added
     - at 1.25 x
   * - VDD
     - 0.248% (1.56 mV), a clock leaf buffer 4 um from the north edge
     - 0.530% (3.34 mV), a clock buffer in the spine at (58.7, 89.4)
     - 0.778%
     - 0.972%
   * - VSS
     - 0.235% (1.48 mV), the same buffer
     - 0.511% (3.22 mV), a clock delay buffer in the west column at (20.4, 83.2)
     - 0.746%
     - 0.933%

At 1.25 times the workload's power both rails stay under the 3% target by 2
points.

Open items
----------

Nothing stands in ``signoff/pending``. The testbench's known limits, among
them the surviving mutants and the saturating operations' limits, are listed
in ``tests/weaknesses.rst``.

Not checked
-----------

Dynamic IR drop, current density and glitch power were not analysed, and the
workload issues no saturating operation, so its power is that of release 1.0's
workload on the ECO layouts. The cluster's Liberty views time the functional
mode alone. Only the build machine ran the release, and at eight threads
alone.
