Release 3.0.1
=============

Release 3.0.1 is commit 56ce9ea: release 3.0's RTL, constraints and layout
flow with a stronger testbench and the project's own faults. One ``make
signoff`` from a fresh clone of it, with an empty build folder and the
sign-off command's release bars, rebuilt both levels from the RTL to GDS bit
for bit as release 3.0, gave SIGNOFF PASS on the tile and the cluster with
``lock``, ``faults`` and ``record`` judged, and passed every one of the
project's own checks. ``make handoff`` then built the hand-off views in the
same clone, and CI passed at the same commit.

What was run
------------

On 2026-12-24, on the build machine, eight threads, with the clone beside the
folder that holds the locked files, so that the sign-off command's ``lock``
check compared them:

.. code-block:: sh

   git clone <repository> release301
   ln -s <empty folder> release301/build
   cd release301
   make signoff THREADS=8 SIGNOFF_FLAGS=--release
   make handoff THREADS=8

The run began at 09:02 UTC; ``make signoff`` ended after 46 min 11 s, own
checks included, while the mutant draws below ran beside it. CI (``.ci/run``
from a clean clone of the same commit) ran beside its last part and passed in
8 min 39 s.

Verdicts
--------

.. code-block:: text

   $ make signoff THREADS=8 SIGNOFF_FLAGS=--release
   PASS  lock         2 of 2 items passed                   (vis_tile)
   PASS  bench        16 of 16 items passed, 346 s
   PASS  coverage     3 of 3 items passed, 287 s            (lines 114 of 114, branches 48 of 48)
   PASS  mutants      2 of 2 items passed, 411 s            (29 of 30, control 19 of 20)
   PASS  gatesim      24 of 24 items passed, 378 s
   PASS  goals        2 of 2 items passed                   (power_mw 2.2737, at most 3)
   PASS  faults       2 of 2 items passed, 71 s
   PASS  record       18 of 18 items passed
   SIGNOFF PASS vis_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   PASS  lock         2 of 2 items passed                   (vis_cluster)
   PASS  coverage     3 of 3 items passed, 177 s            (lines 731 of 731, branches 258 of 258)
   PASS  mutants      2 of 2 items passed, 1158 s           (30 of 30, control 18 of 20)
   PASS  gatesim      24 of 24 items passed, 320 s
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed                   (power_mw 26.809, at most 32.5)
   PASS  faults       7 of 7 items passed, 153 s
   PASS  record       19 of 19 items passed
   SIGNOFF PASS vis_cluster: 31 passed; not applicable: frozen, antenna, rebuilt
   own-checks: PASS
   signoff: every step passed

The faults, each caught by the named bench run at both levels where it is
listed:

.. code-block:: text

   group_gate_neighbour  caught by bench:run/test=workload: mem_st hart 1 beat 0 byte 0: 00, expected 4a
   group_data_zero       caught by bench:run/test=workload: mem_st hart 1 beat 0 byte 0: 00, expected 4a
   unlisted_0a           caught by bench:run/test=random,seed=1: rsp0: response 100000000, expected 000000184 ... cfg read addr=0a
   unlisted_0f           caught by bench:run/test=random,seed=1: rsp0: response 100000000, expected 000000139 ... cfg read addr=0d
   unlisted_10           caught by bench:run/test=random,seed=1: rsp0: response 0000000bb, expected 0000001bb ... cfg write addr=10
   params_unlisted       caught by bench:run/test=random,seed=1: rsp0: response 000000135, expected 100010420 ... cfg read addr=09
   rev_zero              caught by bench:run/test=random,seed=1: rsp0: response 100000420, expected 100010420 ... cfg read addr=09

Own checks, from the same run, equal release 3.0's:

.. code-block:: text

   flat_timing: PASS func SS: setup WNS 90.2 ps, TNS 0.0 ps; hold WNS 3.4 ps, TNS 0.0 ps
   flat_timing: PASS func FF: setup WNS 304.3 ps, TNS 0.0 ps; hold WNS 8.0 ps, TNS 0.0 ps
   flat_timing: PASS shift SS: setup WNS 4745.8 ps, TNS 0.0 ps; hold WNS 23.5 ps, TNS 0.0 ps
   flat_timing: PASS shift FF: setup WNS 4866.6 ps, TNS 0.0 ps; hold WNS 7.0 ps, TNS 0.0 ps
   clock_tree: PASS insertion delay 566.9 ps, cluster skew 81.0 ps, worst tile skew 52.3 ps
   vt_share: PASS SLVT 702 of 143394 cells, 0.49% (limit 25%)
   scan_shift: PASS 136 chains shifted, 9188 bits checked
   reset_state: PASS every valid and ready known after reset
   stall: PASS 14 responses on 4 links stable while held and as specified

Hold at each corner, sign-off ``slack`` of this run (the same as release
3.0's): tile +25.1 ps at SS and +9.2 ps at FF, cluster +23.4 ps at SS and
+7.5 ps at FF, in both modes. Flat hold at SS in the functional mode is
+3.4 ps, on the load port's input ``mem_ld_data[23]`` into ``u_load.in_data``,
whose input delay counts from the registers' mean clock arrival.

Layouts
-------

Every layout file of this run equals the release-3.0 run's (SHA-256, first
16 digits):

.. list-table::
   :header-rows: 1

   * - file
     - release 3.0 and 3.0.1
   * - ``vis_tile/final.gds``
     - 3ceae273dffb9bdd
   * - ``vis_tile/final.def``
     - 2c31dda2457614c0
   * - ``vis_tile/final.spef``
     - ac072e33204344e9
   * - ``vis_tile/vis_tile.v``
     - 79d6e4a70fcfe09c
   * - ``vis_cluster/final.gds``
     - 1e037f75497081e3
   * - ``vis_cluster/final.def``
     - cfec98aa41891205
   * - ``vis_cluster/final.spef``
     - 98f1da56553b579e

Hand-off
--------

``make handoff THREADS=8`` passed in 4 min 35 s. Its netlists, SPEF, GDS and
LEF equal release 3.0's hand-off (``vis_tile.v`` 79d6e4a7..., ``vis_cluster.v``
40319020...), and its check of the cluster's Liberty views against flat
timing gave release 3.0's figures:

.. code-block:: text

   view_timing: PASS SS: 1810 arcs compared, largest difference 5.7 ps pessimistic (mem_st_ready setup)
   view_timing: PASS TT: 1810 arcs compared, largest difference 4.3 ps pessimistic (mem_st_valid earliest)
   view_timing: PASS FF: 1810 arcs compared, largest difference 4.1 ps pessimistic (rsp0_ready hold)

``make test-power-report`` in the same clone refused all six bad inputs,
among them the cluster's instance table with the spine renamed
(``power_report: FAIL no cell is of kind spine registers``).

Mutant draws
------------

Each level was drawn with the default seed and ``--seed 1`` to ``--seed 6``
(``signoff run signoff/LEVEL.toml --only mutants --seed N -j 3``), against the
bench of 56ce9ea; the default draw is the release run's. The survivors and
their causes are in the testbench limits, section Mutant draws.

.. list-table::
   :header-rows: 1

   * - draw
     - cluster: all, control
     - survivors
     - tile: all, control
     - survivors
   * - default
     - 30 of 30, 18 of 20
     - ``local_rst_n`` in tiles 0 and 7
     - 29 of 30, 19 of 20
     - ``slot_hart[2]``, ``op <= OP_VSSUB``
   * - ``--seed 1``
     - 30 of 30, 20 of 20
     - none
     - 29 of 30, 20 of 20
     - lane 0's output enable
   * - ``--seed 2``
     - 29 of 30, 20 of 20
     - idle lane byte, bit 4 (tile 6)
     - 29 of 30, 20 of 20
     - ``op[3]`` in ``op <= OP_VMV_V``
   * - ``--seed 3``
     - 30 of 30, 18 of 20
     - base change capture, scalar index
     - 30 of 30, 20 of 20
     - none
   * - ``--seed 4``
     - 30 of 30, 20 of 20
     - none
     - 30 of 30, 19 of 20
     - ``op <= OP_VSSUB``
   * - ``--seed 5``
     - 27 of 30, 20 of 20
     - lane 0's output enable (tile 2), lane slot gate, lane enables' reset
       (tile 2)
     - 30 of 30, 19 of 20
     - lane enables' reset
   * - ``--seed 6``
     - 30 of 30, 20 of 20
     - none
     - 30 of 30, 20 of 20
     - none

Against release 3.0's bench, the default draw and seeds 2 to 4 of the cluster
left ten survivors, eight of which a port can show; each of the eight now
fails the run that the check names (``random +seed=1``, ``random +seed=2``,
``reset`` or ``rebase``). The explicit ``--seed 1`` and the held-out seed 5,
first drawn against the bench that answered seeds 2 to 4, left three that a
port can show (hart 2's scalar move wait, errors at a disabled hart 1, and
hart 1's FIFO entry 3 ``writes_vd``), all answered after the draw was seen
and now caught by runs ``memory`` and ``disable``. Seed 6 left none at
either level.

Bench at two periods
--------------------

The twelve runs of the bench of 56ce9ea, one after another from the release
clone's sign-off bench build, each at ``+period_ns=1.0`` and at 1.176: every
run printed BENCH PASS at both and ended at the same edge count (742 in
``workload`` to 10,203 in ``lanes``), in 7.8 s of simulator time at each
period. Run ``reset`` counts the edges of ``scan_clk`` too, whose 10 ns period
does not follow ``+period_ns``.

What was not checked
--------------------

The record rows were compared, not written again, since no figure moved.
The draws were not repeated at other thread counts. The bench was not run at
1.000 ns on the netlists, only on the RTL. A scan shift with ``scan_en`` at 1
is judged by the own scan shift check on the final netlists, not by the
bench.
