Release 1.0
===========

Release 1.0 is commit 950abc4. One ``make signoff`` from a fresh clone of it,
with an empty build folder and the sign-off command's release bars, gave
SIGNOFF PASS at both levels, and every one of the project's own checks
passed. ``make handoff`` then built and collected the hand-off views of both
levels in the same clone. This run is also the clean rebuild that the
pending list held open until now: its figures equal those recorded from the
closure layouts in ``runs/signoff.csv``, to the last digit that sign-off
prints.

What was run
------------

On 2026-12-23, on the build machine, eight threads:

.. code-block:: sh

   git clone REPOSITORY release
   ln -s EMPTY_FOLDER release/build
   cd release
   make signoff THREADS=8 SIGNOFF_FLAGS=--release
   make handoff THREADS=8
   make figures THREADS=1
   make ir-map RUN=release-1.0

The pictures in ``doc/figures`` were drawn by the last two commands from this
run's layouts and sign-off folder, and copied into the repository.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS vis_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vis_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own-checks: PASS
   signoff: every step passed

Both ``record`` checks passed (18 of 18 figures in the tile, 19 of 19 at the
top), so the clean rebuild came within the 2% that the check allows of the
closure layouts' figures. Every figure was in fact equal, and the tile's
netlist equals the closure run's bit for bit.

Wall time
---------

.. list-table::
   :header-rows: 1

   * - step
     - tile
     - top
   * - synthesis
     - 2 s
     - 2 s
   * - floorplan, power grid, scan swap
     - 2 s
     - 2 s
   * - placement and chain stitching
     - 4 s
     - 6 s
   * - clock tree
     - 6 s
     - 19 s
   * - chain order and lock-up latches
     - 2 s
     - 3 s
   * - timing repair
     - 11 s
     - 9 s
   * - hold repair in the shift mode
     - 3 s
     - 3 s
   * - global and detailed routing, repair after extraction
     - 18 s
     - 36 s
   * - fill, checks and extraction
     - 4 s
     - 5 s
   * - sign-off command, whole run
     - 574 s
     - 869 s

The tile's GDS was written 58 s after the clone, and the top's GDS 102 s
after the tile's sign-off ended. The project's own checks took about 10
minutes, most of it in the four flat timing sessions. The whole ``make
signoff`` took 36 min 29 s, and ``make handoff`` 4 min 2 s, most of it in the
three flat port tables of the view check.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - tile, second-signoff
     - tile, release-1.0
     - top, second-signoff
     - top, release-1.0
   * - setup slack at SS
     - +239 ps
     - +113 ps
     - +63 ps
     - +84 ps
   * - hold slack at FF
     - +1 ps
     - +9.7 ps
     - +6 ps
     - +7.1 ps
   * - cell area
     - 3,006 um2
     - 2,933 um2
     - 5,652 um2
     - 5,114 um2
   * - placed cells, fill and taps aside
     - 16,032
     - 14,170
     - 37,808
     - 30,355
   * - wire length
     - 97.7 mm
     - 110.0 mm
     - 352.3 mm
     - 363.4 mm
   * - workload power at SS
     - 3.91 mW
     - 3.94 mW
     - 39.90 mW
     - 40.01 mW
   * - peak rate
     - 32
     - 32
     - 32
     - 32

The closure record gives the causes of the changes.

Exit criteria on the final netlists
-----------------------------------

.. code-block:: text

   flat_timing: PASS func SS: setup WNS 79.4 ps, TNS 0.0 ps; hold WNS 25.5 ps, TNS 0.0 ps
   flat_timing: PASS func FF: setup WNS 287.3 ps, TNS 0.0 ps; hold WNS 8.4 ps, TNS 0.0 ps
   flat_timing: PASS shift SS: setup WNS 4741.3 ps, TNS 0.0 ps; hold WNS 35.2 ps, TNS 0.0 ps
   flat_timing: PASS shift FF: setup WNS 4866.1 ps, TNS 0.0 ps; hold WNS 10.7 ps, TNS 0.0 ps
   clock_tree: PASS insertion delay 570.5 ps, cluster skew 67.2 ps, worst tile skew 41.4 ps
   vt_share: PASS SLVT 157 of 143715 cells, 0.11% (limit 25%)
   check_floorplan: vis_tile PASSED
   check_floorplan: vis_cluster PASSED
   scan_chains: PASS every scan flop on one chain
   scan_shift: PASS 136 chains shifted, 9259 bits checked
   reset_state: PASS every valid and ready known after reset

The scan shift simulation shifts a pattern through all 136 chains of the
final netlists, 64 bits past the longest, with the 6,509 lock-up latches in
place (737 in each tile and 613 at the top). The reset simulation starts the
final netlists from unknown state and finds every valid and ready known after
reset.

Hand-off
--------

``make handoff`` wrote ``build/handoff/vis_tile`` and
``build/handoff/vis_cluster``, each with the level's GDS (the cluster's with
the tiles merged in), LEF, Liberty at SS, TT and FF, netlist with scan,
SPEF, the SDC of each mode, scan description, and the power and IR reports of
this run with a summary, and the cluster's bump map, with a ``SHA256SUMS``
over all of it. Its view check compared 1,810 port arcs of the cluster's
Liberty with flat timing at each corner:

.. code-block:: text

   view_timing: SS clock insertion 427.6 to 536.5 ps
   view_timing: PASS SS: 1810 arcs compared, largest difference 5.9 ps pessimistic (mem_ld_ready[2] earliest)
   view_timing: TT clock insertion 326.6 to 418.4 ps
   view_timing: PASS TT: 1810 arcs compared, largest difference 4.4 ps pessimistic (scan_out[50] earliest)
   view_timing: FF clock insertion 268.9 to 353.4 ps
   view_timing: PASS FF: 1810 arcs compared, largest difference 3.5 ps pessimistic (scan_out[53] earliest)
   scan_chains: cluster chains 136: 112 through tiles, 24 at the top, 318 to 332 flops, 93 inverting, 6509 lock-up latches

The integration notes carry this run's port timing.

Workload power and IR drop
--------------------------

From ``build/handoff/LEVEL/power_summary.txt`` of this run, the sustained
workload at SS in the functional mode:

.. code-block:: text

   hardened vis_tile                   8                                31.547   78.8%
   west_units: hart_issue[*]        7107     1.345     0.376    0.058    1.780    4.4%  spine 71%, west column 29%
   west_units: u_arbiter            1242     0.341     0.285    0.008    0.634    1.6%  spine 100%
   west_units: u_config              889     0.057     0.001    0.003    0.060    0.2%  spine 100%
   west_units: u_reset_sync           24     0.002     0.000    0.000    0.002    0.0%  west column 98%, spine 2%
   west_units: u_result             3355     0.580     0.127    0.029    0.736    1.8%  west column 59%, spine 41%
   spine_units: u_spine             4484     1.301     0.215    0.035    1.552    3.9%  spine 100%
   east_units: u_load               6388     0.180     0.230    0.050    0.460    1.2%  spine 88%, east column 12%
   east_units: u_store              5211     0.077     0.000    0.047    0.124    0.3%  spine 95%, east column 5%
   clock tree                       1158     1.824     1.246    0.042    3.111    7.8%  spine 78%, west column 22%
   total                           30363                                40.010

In the tile, the four lanes take 2.595 mW, the issue strip 0.498 mW and the
clock tree 0.851 mW of its 3.943 mW.

.. list-table::
   :header-rows: 1

   * - rail
     - tile, worst
     - top, worst
     - both added
     - at 1.25 x
   * - VDD
     - 0.248% (1.56 mV), a clock leaf buffer 4 um from the north edge
     - 0.523% (3.30 mV), a clock buffer below the gate tap of column 0, in
       the spine at (58.7, 89.4)
     - 0.771%
     - 0.964%
   * - VSS
     - 0.219% (1.38 mV), the same buffer
     - 0.508% (3.20 mV), a clock delay buffer in the west column at (20.4, 83.2)
     - 0.728%
     - 0.910%

The drop is static, so it scales with the current, and at 1.25 times the
workload's power both rails stay under the 3% target by 2 points. The sum adds
each level's worst point wherever it lies.

Open items
----------

Nothing stands in ``signoff/pending``. The testbench's known limits, among
them one surviving mutant in the tile and two at the top, and the review cases that no run
covers in full, are listed in ``tests/weaknesses.rst``.

Not checked
-----------

Dynamic IR drop, current density and glitch power were not analysed. The
cluster's Liberty views time the functional mode alone. The abstract was not
used to place the cluster in a larger floorplan. Only the build machine ran
the release, and at eight threads alone.
