Store and scalar path
=====================

Release 5.1's arbiter let one hart take the store and scalar path for as long
as the others kept it busy, and it locked a disabled hart 0 out of its own
configuration while other harts stored. This record gives the cause, the
repair in the RTL (commit e18099d), the tests that show both, and the new
layouts of both clusters. The tiles, the constraints and the flow are
unchanged.

Cause
-----

In ``fusion_arbiter`` every ``vse8`` or ``vmv.x.s`` head wanted the path
whenever a store and scalar credit was free, and the one shared grant of a
cycle went to the first such hart in the lanes' weighted order. That order's
first place moves on lane grants alone: at weight 1 in every cycle, at any
weight after a cycle in which the first hart is granted nothing. It never
looked at which hart took the path, and it skips a disabled hart. The credits
come back at a period that the store port or the scalar return sets, so the
rotation and the credit returns locked together and the same hart was first
whenever a credit came free. A disabled hart 0 is never first, so its
discarded ``vse8`` lost to every enabled hart that wanted the path, and the
``ENABLE`` write behind it was never served.

Repair
------

The path has a round robin of its own over harts 0 to 3, held in a register
of the west column (``shared_first``) that moves to the hart after the one
granted the path. In each cycle the path is offered to the first ``vse8`` or
``vmv.x.s`` head in that order that meets every other condition of a grant,
and only that head takes part in the greedy grant of lanes, so the lanes'
conflict term no longer counts two shared heads. The order does not skip a
disabled hart 0. The weighted order of the lanes is unchanged. ``REV`` reads
2. The interface document (Weight and enable, Where requests meet,
Configuration) and the specification's Grant section state the rule.

Tests
-----

The bench's ``lanes`` run drives every hart's queue full of ``vse8`` with the
store port ready in odd cycles and one cycle in three, ``vse8`` on harts 0, 1
and 3 beside ``vmv.x.s`` on hart 2, and ``vmv.x.s`` on every hart at weights
4, 10, 11 and 12. It holds each hart to a bound on its wait and checks, from
the store beats and the ``vmv.x.s`` responses, that no other hart takes the
path twice between two uses of a hart. The ``discard`` run has a disabled
hart 0 send a ``vse8`` and an ``ENABLE`` write beside stores of harts 1 to 3
and bounds the write's answer. On release 5.1's arbiter (with ``REV`` 2, the
fault ``tests/faults/shared_lane_order.patch``) both runs fail:

.. code-block:: text

   BENCH FAIL lanes: hart 0 waited 117 cycles from edge 10459 for its next vse8, over the bound of 80,
     with 1 completed in the window (vse8 on every hart, store port ready in odd cycles)
   BENCH FAIL discard: rsp0: 0 of a discarded vse8 and an ENABLE write answered 102 cycles after the
     write's transfer, over the bound of 100 (discarded vse8 of hart 0 beside vse8 streams of harts 1 to 3)

On the repaired RTL every run passes, with 100% of lines (750) and branches
(263) covered. The twelve runs take 16.2 s of simulation, 12.2 s before. The
bounds and what the runs leave out are in the bench's weaknesses
(Store and scalar path).

Layouts
-------

Both clusters were laid out anew with ``make finish LEVEL=vis_cluster`` in
each variant, at eight threads, on release 5.1's tiles and with release
5.1's flow, constraints and settings. Synthesis gives the top 21,620 cells
(21,269 before), 351 more for the path's pointer and offer. The grant loop
still closes inside the west column: a flat session at SS on each final
layout (the flat timing check's session with a report of the paths into the
arbiter's registers) gave the worst setup into the grant registers at
+157.9 ps in the row cluster and +135.9 ps in the column cluster
(``lane_valid``), and +162.1 and +162.9 ps into the path's pointer. Neither
figure is a check of the project; both come from one session each.

Each cluster's figures before (release 5.1, whose row cluster is release
4.0's) and after, from sign-off and the own checks at SS unless named:

.. list-table::
   :header-rows: 1

   * - figure
     - row, 5.1
     - row, 6.0
     - column, 5.1
     - column, 6.0
   * - sign-off setup
     - +8.9 ps
     - +9.3 ps
     - +28.9 ps
     - +14.5 ps
   * - sign-off hold, SS and FF
     - +24.0, +6.6 ps
     - +24.5, +7.4 ps
     - +23.0, +7.1 ps
     - +24.3, +6.9 ps
   * - flat setup, func
     - +6.7 ps
     - +16.9 ps
     - +39.1 ps
     - +24.0 ps
   * - flat hold, func SS and FF
     - +14.9, +8.1 ps
     - +22.4, +8.2 ps
     - +10.0, +3.8 ps
     - +8.1, +5.2 ps
   * - flat hold, shift SS and FF
     - +33.1, +11.4 ps
     - +32.9, +10.6 ps
     - +30.9, +9.6 ps
     - +30.2, +8.6 ps
   * - clock insertion; skew over the cluster
     - 561.3 ps; 58.7 ps
     - 558.4 ps; 55.5 ps
     - 521.6 ps; 39.8 ps
     - 516.7 ps; 35.6 ps
   * - workload power at 1 GHz
     - 31.889 mW
     - 31.685 mW
     - 31.526 mW
     - 31.377 mW
   * - top's placed cells; lock-up latches, hold cells
     - 30,823; 544, 1,663
     - 31,006; 567, 1,397
     - 31,785; 535, 1,203
     - 31,637; 588, 915
   * - SLVT over both levels
     - 1.61%
     - 1.32%
     - 1.69%
     - 1.70%

The flat hold at FF in the functional mode is held to the specification's
5 ps from this release on. The column cluster meets it by 0.2 ps, on
``mem_ld_data[100]`` into ``u_load.in_data[100]``, with the flow unchanged.
The top's hold repair works to 8 ps in the layout flow's own timing, and
flat timing of the same inputs reads about 3 ps less; that gap was not
analysed. No margin was changed for it, so a later layout of the column
cluster can fall under 5 ps again, and the check then fails.

The view check of the new column cluster fails at SS, on two arcs over its
15 ps pessimistic limit:

.. code-block:: text

   view_timing: FAIL SS: 1810 arcs compared, largest difference 16.6 ps pessimistic (rsp0_ready setup),
     2 arcs over the limits, such as {rsp0_ready setup -104.1 ps in the view, -120.7 flat}
     {rsp2_ready hold 370.0 ps in the view, 354.9 flat}
   view_timing: PASS TT: 1810 arcs compared, largest difference 10.4 ps pessimistic (rsp0_ready setup)
   view_timing: PASS FF: 1810 arcs compared, largest difference 8.2 ps pessimistic (rsp0_ready setup)

Release 5.1's column views lay within 9.8 ps. The flat path of ``rsp0_ready``
runs through eleven cells of the result unit's slot count to
``u_result.hart_buffer[0].count[2]``; why the view reads it 16.6 ps slower was
not analysed, and no fix was tried. The row cluster's views pass, the
largest difference 14.9 ps at SS on the same arc.

What was not run
----------------

* Only the default mutant draw, in the sign-off runs.
* The lane-blocked case of the path's rule (an offered head that loses its
  lanes to an earlier hart) has no test.
* The grant loop figures above are from one session each, outside the
  project's checks.
