Workload power and static IR drop of the second sign-off
========================================================

The power and IR figures of the hand-off come from the power and ir checks of
the second-signoff run: the sustained workload (``test=workload``) on the final
netlists with extracted parasitics, at SS (0.63 V, 100 C) in the functional
mode, counted from 245.784 to 622.104 ns of the bench run. Neither level's
``report.json`` has a commit or time field. Its input digests equal the
repository's files at 3c7fa46 (the same files stand from a7baab7 to da9cf55 for
the cluster and from decbff6 for the tile), and its layout digests equal the
second-signoff layouts (cluster ``final.def`` c21c2ea72bea, tile ``final.def``
7fc6575c310b). The tile's report was written at 02:16 and the cluster's at
02:32 on 2026-12-23. The summaries and the map below were made from those two
run folders with:

.. code-block:: sh

   make power-report SIGNOFF_RUNS=build/signoff TILE_LEF=build/next/vis_tile/vis_tile.lef
   make ir-map RUN=second-signoff SIGNOFF_RUNS=build/signoff TILE_LEF=build/next/vis_tile/vis_tile.lef
   make test-power-report SIGNOFF_RUNS=build/signoff

``make power-report`` writes ``build/handoff/LEVEL/power_summary.txt``, which
``make handoff`` collects with the power and ir folders of each run.

Power
-----

The sign-off's power check gives each instance's internal, switching and
leakage power in ``power/instances.tsv``, so the breakdown needs no tool run of
its own. At the top, each tile counts with the 3.91 mW of the tile's own run
and its row in the table is zero. The instance table and the eight tiles add
up to the sign-off total of 39.899 mW to within 0.0001%.

Registers and clock gates keep their unit's name, and each is grouped by the
instance patterns of the flow's settings (``west_units``, ``spine_units``,
``east_units`` at the top, ``lane_pattern`` in the tile). A gate joins the
unit whose cells alone drive it, as the floorplan script sorts them, or else
the unit whose cells alone it drives. At the top, 9,028 cells were grouped by
name, 24,143 by their drivers and 3,799 by their loads, and 846 (5 uW) drive
or are driven by several units. The clock tree is every buffer that the clock
steps put in. It and the clock gates (counted with their units) match
the sign-off's clock power at both levels (3.207 mW and 1.162 mW). The test
clock mux keeps no instance name. Its two gates (2.1 uW) drive only the
trunk's root, so they count with the clock tree.

.. list-table::
   :header-rows: 1

   * - level and group
     - cells
     - power
     - share
     - placed, by power
   * - cluster, total (sign-off)
     - 37,808 and 8 tiles
     - 39.899 mW
     - 100%
     -
   * - tiles, 8 x vis_tile
     - 8 x 16,032
     - 31.281 mW
     - 78.4%
     -
   * - west: hart queues and scoreboards (``hart_issue[*]``)
     - 9,509
     - 1.915 mW
     - 4.8%
     - spine 66%, west column 34%
   * - west: configuration (``u_config``)
     - 902
     - 0.060 mW
     - 0.1%
     - spine
   * - west: arbiter (``u_arbiter``)
     - 1,481
     - 0.633 mW
     - 1.6%
     - spine
   * - west: result unit (``u_result``)
     - 4,045
     - 0.769 mW
     - 1.9%
     - west column 59%, spine 41%
   * - west: reset synchronizer (``u_reset_sync``)
     - 34
     - 0.002 mW
     - 0.0%
     - west column
   * - west: clock mux (``u_clock_mux``)
     - 2, in the clock tree
     - 0.002 mW
     - 0.0%
     - west column
   * - spine (``u_spine``)
     - 5,919
     - 1.904 mW
     - 4.8%
     - spine 96%, east column 4%
   * - east: load unit (``u_load``)
     - 7,070
     - 0.137 mW
     - 0.3%
     - spine
   * - east: store unit (``u_store``)
     - 6,819
     - 0.123 mW
     - 0.3%
     - spine 95%, east column 5%
   * - clock tree
     - 1,183
     - 3.071 mW
     - 7.7%
     - spine 80%, west column 20%
   * - logic of several units
     - 846
     - 0.005 mW
     - 0.0%
     - spine 75%
   * - tile, total (sign-off)
     - 16,032
     - 3.910 mW
     - 100%
     -
   * - tile: four lanes (``gen_lane[*]``)
     - 13,664
     - 2.563 mW
     - 65.6%
     -
   * - tile: issue strip (``issue``, ``outputs``)
     - 2,309
     - 0.507 mW
     - 13.0%
     -
   * - tile: clock tree
     - 59
     - 0.840 mW
     - 21.5%
     -

The top's own cells take 8.618 mW, of which the clock tree is 36%. The load
and store units switch little, because the workload issues only
multiply-accumulates. The columns and the spine are not fenced, so most of the
west units' cells sit at the west end of the spine, not in the west column.

Static IR drop
--------------

The drop is static, so it is linear in the load current, and the figures at
1.25 times the workload's power are the measured ones times 1.25. The summary
holds each worst point of the voltage files to the sign-off's item and its
log, and names what draws current within 5 um of it.

.. code-block:: text

   vis_tile
     net   worst mV       %   x1.25 mV       %  average mV  place
     VDD      1.611   0.256      2.014   0.320       0.084  (43.686, 67.770), 4.0 um from the north edge
          worst at clkbuf_leaf_20_clk (BUFx12f_ASAP7_75t_L), group clock tree
     VSS      1.393   0.221      1.741   0.276       0.088  (49.464, 67.500), 4.3 um from the north edge
          worst at clkbuf_leaf_14_clk (BUFx12f_ASAP7_75t_L), group clock tree
   vis_cluster
     VDD      3.487   0.553      4.359   0.692       0.963  (58.158, 89.370), spine
          worst at clkbuf_leaf_7_clock_tap_spine_08338 (BUFx8_ASAP7_75t_L), group clock tree
          within 5 um: clock tree 43 cells 0.138 mW, west_units: hart_issue[*] 248 cells 0.056 mW, west_units: u_arbiter 60 cells 0.034 mW
     VSS      3.105   0.493      3.881   0.616       0.858  (31.131, 94.500), spine
          worst at clock_delay_gate_47_08510 (BUFx4_ASAP7_75t_L), group clock tree
          within 5 um: clock tree 40 cells 0.085 mW, west_units: u_result 348 cells 0.076 mW, west_units: hart_issue[*] 42 cells 0.007 mW
   Both levels, drops added (target 3% of the supply at 1.25 times the workload's power)
     net     top %  tile %   sum %  x1.25 %   margin
     VDD     0.553   0.256   0.809    1.012    1.988  met
     VSS     0.493   0.221   0.714    0.892    2.108  met

.. list-table::
   :header-rows: 1

   * - rail
     - tile, at the workload
     - top, at the workload
     - both, at the workload
     - both, at 1.25 x
     - target
   * - VDD
     - 1.611 mV, 0.256%
     - 3.487 mV, 0.553%
     - 0.809%
     - 1.012%
     - 3%
   * - VSS
     - 1.393 mV, 0.221%
     - 3.105 mV, 0.493%
     - 0.714%
     - 0.892%
     - 3%

In the tile, both worst points are clock leaf buffers in the issue strip along
the north edge, among the issue registers that switch every cycle, the place
that the first-signoff record traced. At the top, both lie in the west half of
the spine, over the first tile column. The VDD point is a spine clock tap's
leaf buffer among the hart queue and arbiter registers, on the row of bumps
that crosses the spine and about 35 um from the nearest VDD bumps on it (x = 11
to 20 um and x = 91 to 100 um). The VSS point is one of the delay buffers on
the clock gates' tap, beside the result unit. The top's
worst point and the tile's are added wherever they lie, which overstates the
drop that any one cell sees, because the top's worst points are in the spine
and not over a tile. At the tiles' supply terminals the top's analysis gives
1.26 to 2.08 mV on VDD and 1.16 to 2.10 mV on VSS.

.. figure:: ../doc/figures/vis_cluster_ir.png
   :alt: Static IR drop of the cluster's own cells on VDD and VSS

   Static IR drop of the cluster at the workload's power, release-1.1 run
   (commit 346c704, the ECO layouts), drawn by ``make ir-map RUN=release-1.1``
   from the ir check's voltage files. The figures in the text above are the
   second-signoff run's, and the release records give theirs. Each 2.16 um
   square shows its worst cell terminal, in mV on one scale for both rails. The tiles are grey, with the drop at their
   supply terminal. A black square rings each rail's worst point.

The report summary was seen to fail on bad input. ``make test-power-report``
feeds it three damaged copies of the tile's run folder, each refused:

.. code-block:: text

   power_report: FAIL .../truncated_ir_log/vis_tile/ir/VDD.log: the IR script did not finish
   power_report: FAIL .../missing_worst_drop/vis_tile/ir/VSS.log: no line for 'Worstcase IR drop'
   power_report: FAIL .../cut_instance_line/vis_tile/power/instances.tsv:91880: cannot parse, 5 fields

``make power-report`` on the first of these stopped with exit status 2 and
left no summary in the hand-off folder.

Not checked
-----------

The drop is static only. Neither dynamic drop nor current density was
analysed (the ir check writes each segment's current to ``ir/NET.current.csv``,
and no check reads it). No flat analysis feeds the tiles' own grids through the
top's, so the sum above adds two separate runs. The power is the SS corner's
on the one workload, without glitches, because the activity comes from a run
without cell delays. The grouping of gates by connectivity is this summary's
own, and a gate between two units goes to whichever alone drives it first.
Each tile counts with the tile's own run's power, so the eight copies are taken
as equal. The run was not made from one ``make signoff`` on a clean checkout.
The same two commands redo the summaries and the map from the final sign-off's
run.
