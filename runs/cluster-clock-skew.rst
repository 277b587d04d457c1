Cluster clock skew on the gated top
===================================

The project's clock script first ran on a routed cluster whose trunk predated
the one of the cluster-clock-gates run, and it read a cluster skew of 211 ps.
The cause was traced to that trunk's balancing. A rebuild by make with the
committed trunk meets every clock target and both modes' flat timing, and no
flow file was changed.

What was run
------------

On 2026-12-23, from commit b8ce0e9 with the working tree's tile settings,
eight threads, in a build folder of its own. The tile and the cluster started
from the synthesized netlists of that day's tile rebuild (the denser power
grid) and cluster build, and make redid every layout stage of both levels:

.. code-block:: sh

   make finish LEVEL=vis_cluster BUILD=build/skew THREADS=8
   make check-clock-tree check-flat-timing BUILD=build/skew \
     FINAL_CLUSTER=build/skew/vis_cluster FINAL_TILE=build/skew/vis_tile
   signoff run COPY.toml --only slack,clocks --out build/skew/signoff

``COPY.toml`` is ``signoff/vis_cluster.toml`` with its cluster and tile files
pointing at that build folder.

The early registers
-------------------

The earlier layout gave these lines:

.. code-block:: text

   clock_tree: cluster insertion delay 387.7 to 599.2 ps (limit 600), skew 211.4 ps (limit 100)
   387.7 u_spine.return_data[194]$_DFF_P_/CLK
   599.2 u_result.hart_buffer[3].link_data[19]$_DFF_P_/CLK
   flat_timing: FAIL shift FF: setup WNS 5670.4 ps, TNS 0.0 ps; hold WNS -1.9 ps, TNS -1.9 ps

The early registers' clock path in its netlist runs from the mux through the
root, west, spine, middle and east branch stations straight into the tap
``clock_tap_spine_2`` and its tree, with no delay buffer. In that trunk the
clock gates hung in the tree of their region's register tap, and a tap was
balanced by the mean arrival of every register below it. The tap of column 2
held 247 ungated registers and 20 gates with 2,902 registers behind them (the
load and store buffers), whose own trees are about 100 ps deeper. The mean
was late enough that the tap got no delay, so the 247 ungated registers
(``u_spine.return_data``, ``u_store.scalar_data``,
``u_result.scalar_notice_data``) came out some 200 ps before the rest. The
west tap had the opposite fault. Its 36 gates were balanced with its 79
registers behind 10 delay buffers, and ``u_result.hart_buffer[3]`` landed at
599 ps.

The shift-mode hold misses into ``u_result.rsp_valid[3]`` followed from that
skew. Both modes count port budgets from the mean clock arrival with a
minimum delay of 0 ps, and the tree below the test clock mux is the same in
both modes. Once the registers behind the result gates sit near the mean,
shift input hold follows func input hold within a few ps.

The committed trunk gives every gate with a tree a tap of its own region and
balances it as an item of its own, and it feeds the west column from a return
branch (see the cluster-clock-gates run). In the rebuilt layout every
register tap holds only ungated registers and every gate tap only gates:

.. code-block:: text

   trunk: round 3, 131 taps and gates from 626.4 to 654.6 ps at SS
   trunk: 122 gates with trees from 626.4 to 654.6 ps at SS behind 452 delay buffers
   clock_tree: cluster insertion delay 511.5 to 570.0 ps (limit 600), skew 58.5 ps (limit 100)

The balancing figures are placement estimates, and the clock script's come
from the extracted routes.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - earlier layout
     - rebuilt layout
   * - insertion delay at SS, clock script
     - 387.7 to 599.2 ps
     - 511.5 to 570.0 ps
   * - cluster skew at SS
     - 211.4 ps
     - 58.5 ps
   * - worst skew within a tile at SS
     - 55.1 ps
     - 41.1 ps
   * - tile ``clk`` pins, tree inside the tile
     - about 356 ps, 197 ps
     - 387 to 391 ps, 179 ps
   * - flat func setup at SS, hold at SS and FF
     - +48.9, +16.8, +4.0 ps
     - +50.0, +17.7, +1.2 ps
   * - flat shift hold at SS and FF
     - -1.0, -1.9 ps
     - +23.8, +3.9 ps
   * - flow's final report, setup at SS, hold at FF
     - not kept
     - +45 ps, +3 ps
   * - sign-off slack, setup at SS and hold at FF, func
     - not run
     - +63 ps, +6.4 ps
   * - sign-off slack, hold at SS and FF, shift
     - not run
     - +21 ps, +6.6 ps
   * - cells, cell area (own logic)
     - not kept
     - 37,808, 5,652 um2

The worst func hold at FF (+1.2 ps) lies inside a tile, between two register
file entries. The worst shift hold at FF (+3.9 ps) is ``scan_in[87]`` into a
tile's issue register and ``mem_st_ready`` into ``u_store.mem_st_valid``.
Global route overflow and router violations were 0. Sign-off printed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 111 s
   PASS  clocks       10 of 10 items passed, 612 s
   figures: period_ns=1.176 setup_slack_ns=0.063298 hold_slack_ns=0.006396

What was not changed or checked
-------------------------------

The hold repair still times the functional constraints alone. A second
mode cannot be read into the same session, because clearing the timer's state
leaves ``core_clk`` defined, and the shift constraints read on top of it gave
a mixed setup of -4.6 ns. Shift hold therefore rests on the skew and has
3.9 ps at FF. The flat checks and sign-off's slack and clocks checks ran
on this layout only. Sign-off times the tiles by their Liberty views. DRC,
LVS, power, IR drop and the other sign-off checks were not run on it.
