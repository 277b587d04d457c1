Testbench of release 1.1
========================

Release 1.1 adds the saturating add and subtract (operations 24 to 27). The
reference model and the testbench got their changes as patches beside the RTL
patch, and the patched bench ran on the patched RTL and on the release 1.0
RTL. The sign-off's design, bench, coverage and mutants groups passed at both
levels on the patched copy. No layout was built, and nothing was timed.

What was run
------------

On 2026-12-23, at commit b00e7d4, four threads, one sign-off at a time:

.. code-block:: sh

   make saturate-sources
   signoff run signoff/vis_tile-saturate.toml --only design,bench,coverage,mutants -j 4 --out build/so_tile_sat_bench
   signoff run signoff/vis_cluster-saturate.toml --only design,bench,coverage,mutants -j 4 --out build/so_cluster_sat_bench
   signoff run signoff/vis_tile-saturate.toml --only mutants -j 4 --seed 2 --out build/so_tile_sat_seed2

The patched bench and model on the release 1.0 RTL, through the same
configuration, with the RTL of the copy put back to release 1.0 and the patch
applied again afterwards:

.. code-block:: sh

   make saturate-sources
   cp -r rtl/. build/saturate/rtl/
   signoff run signoff/vis_cluster-saturate.toml --only design,bench -j 4 --out build/so_sat_rtl10
   rm build/saturate/sources.done
   make saturate-sources

What the bench checks
---------------------

.. list-table::
   :header-rows: 1

   * - run
     - check
   * - ``lanes``
     - the model against 22 results written out by hand (``0x7F + 1``,
       ``0x80 - 1``, ``0xFF + 1``, ``0 - 1``, ``0x80 + 0x80`` signed,
       ``vssub`` of ``0x00 - 0x80`` and of ``0x7F - 0x80``, and others),
       before any traffic
   * - ``lanes``
     - 32 operand pairs at and across the ends of both ranges, in 32 passes
       that bring each pair to each lane once, through every saturating
       operation by vector, by scalar (``0x01``, ``0x7F``, ``0x80``,
       ``0xFF``), masked with ``vl`` = 29, and by scalar under a mask
   * - ``lanes``
     - dependent chains through ``vs2``, ``vs1``, ``vd`` and ``v0``, on
       quarter-length vectors of all harts side by side and on one hart
       alone
   * - ``lanes``
     - each operation alone completes in the cycles of ``vadd`` (10 after its
       transfer), and 48 of them on two harts side by side take exactly the
       cycles of 48 ``vadd`` (59)
   * - every run with the random mix
     - the four operations at 4 in 25 of the arithmetic draws, and reserved
       operations drawn from 28 to 31 only
   * - ``discard``
     - a ``vssub`` and all four operations by vector and by scalar discarded
       while hart 0 is disabled, and operation 28 on harts 0 and 1 while
       enabled, which must return ``error``

On the release 1.0 RTL
----------------------

Nine of the twelve runs failed, each at its first saturating operation, which
the release 1.0 RTL answers with ``error``. The three runs without one
(``workload``, ``memory``, ``order``) passed. From the sign-off's report:

.. code-block:: text

   FAIL  bench        7 of 16 items passed, 39 s
   fail run/test=lanes: BENCH FAIL lanes: rsp0: response 000000192, expected 000000092 (mask 1ffffffff) for packet 146: vsaddu    vd=8 vs1=17 vs2=16 vl=8 vm=1 scalar=14 tag=92, after: [287]
   fail run/test=random,seed=1: BENCH FAIL random: rsp1: response 000000120, expected 000000020 (mask 1ffffffff) for packet 32: vssubu    vd=28 vs1=8 vs2=11 vl=8 vm=1 scalar=12 tag=20, after: [213]
   fail run/test=discard: BENCH FAIL discard: rsp0: response 000000126, expected 000000226 (mask 1ffffffff) for packet 38: vssub    vd=3 vs1=2 vs2=1 vl=32 vm=1 scalar=30 tag=26, after: [258]

The ``discard`` line is the discarded ``vssub``: release 1.0 returns
``error`` (bit 8) where release 1.1 returns ``discarded`` (bit 9). The other
failing runs are ``random`` with seed 2, ``reset``, ``restart``, ``rebase``,
``disable`` and ``backpressure``.

Each check seen to fail
-----------------------

Each check was run once on a bad input, a changed copy of one file in the
build folder that was not committed, in runs ``lanes`` and ``discard`` with
the simulator.

.. list-table::
   :header-rows: 1

   * - bad input
     - failing line
   * - model clamping a signed result above 127 to ``0x80``
     - ``BENCH FAIL lanes: model: vsadd of 7f and 01 gives 80, expected 7f``
   * - ``lane_alu`` taking the sign of the negated ``B`` as 8 bits, so
       ``0x80`` stays negative in ``vssub``
     - ``mem_st hart 0 beat 0 byte 4: 80, expected 00: vse8.vx vd=7 ...``
       (``0x80 - 0x80``)
   * - ``lane_alu`` choosing the signed limit by the sign of ``B``
     - ``mem_st hart 0 beat 0 byte 0: 80, expected 7f: vse8 vd=11 ...``
   * - ``lane_alu`` clamping an unsigned difference to ``0xFF``
     - ``mem_st hart 0 beat 0 byte 0: ff, expected 00: vse8.vx vd=10 ...``
   * - ``hart_queue`` without the ``vs1`` read of a saturating operation
     - ``mem_st hart 2 beat 0 byte 0: 4e, expected 02: vse8 vd=20 ...``
   * - ``hart_queue`` without the ``vs2`` read
     - ``mem_st hart 0 beat 0 byte 0: f9, expected 00: vse8 vd=20 ...``
   * - ``hart_queue`` without the ``vd`` write
     - ``mem_st hart 0 beat 0 byte 0: aa, expected 80: vse8.vx vd=1 ...``
   * - ``hart_queue`` giving a saturating operation every lane
     - ``BENCH FAIL lanes: side-by-side saturating operations took 107 cycles
       against 59 for vadd``
   * - bench expecting one cycle more than ``vadd`` for an operation alone
     - ``BENCH FAIL lanes: vsaddu alone completed 10 cycles after its
       transfer, vadd 10``
   * - ``hart_queue`` taking operations 28 to 31 as saturating
     - ``BENCH FAIL discard: rsp0: response 00000002c, expected 00000012c
       ... for packet 44: reserved``; run ``lanes`` passed, since it sends
       no reserved operation

The first chains ran on full-length vectors of all four harts, which share
every lane, so each hart issued every fourth cycle and the missing ``vs2``
read passed run ``lanes``. The chains now run on quarter-length vectors side
by side and on one hart alone (commit 14b8a81), and the three scoreboard
faults fail there.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - cluster
     - tile
   * - bench items
     - 16 of 16
     - 15 of 15
   * - lines
     - 100% (733 of 733)
     - 100% (116 of 116)
   * - branches
     - 99.23% (258 of 260)
     - 100% (50 of 50)
   * - mutants, all
     - 30 of 30
     - 29 of 30
   * - mutants, control
     - 18 of 20
     - 19 of 20
   * - simulation time of all runs (``rtl_simulation_s``)
     - 6.3 s
     - 7.0 s
   * - wall time of the four groups
     - 497 s
     - 176 s

The cluster's survivors are those of release 1.0, the local reset register
of tiles 0 and 7 stuck at 1. Three drawn mutants fall in the new logic of the
cluster and five in that of the tile, and all are caught but one at the
tile: ``op <= OP_VSSUB`` stuck at 1 in a lane's write decode. The draw of
``--seed 2`` leaves one survivor of the same kind, bit 3 of ``op`` stuck at 0
in ``op <= OP_VMV_V`` on that line. Both change the lane only for operations
28 to 31, which the cluster never grants, so no test at the cluster's ports
can catch them. The testbench's list of known weaknesses gives them.

Not checked
-----------

Nothing of release 1.1 was synthesized or laid out, so the gate-level runs,
equivalence and every layout check are still to come, and the layout files
that the ECO configurations name do not exist yet. The sustained workload
issues ``vmacc`` alone, so no rate or power with saturating operations is
measured. Run ``lanes`` grew from 1,131 cycles in release 1.0 to 5,373.
The simulator ran every run from a start of zeros, in which ``restart``
fails its own start check as it does for release 1.0, so that run was judged
in the sign-off's Verilator build alone.
