Cluster clock trunk with the top's clock gates
==============================================

Commit 77de1e6 put 122 clock gates into the top, in front of the queues, the
response buffers and the load and store buffers, and the top fell to 21,397
cells at synthesis. The trunk of the cluster-clock-trunk run was taken over
unchanged at first, and two faults showed. Both were fixed in the trunk
script, and the tiles were then balanced by their late clock path. Sign-off's
slack, electrical, clocks, macros, placement, grid, routing and LVS checks
passed on the result.

What was run
------------

On 2026-12-23, ``make synth LEVEL=vis_cluster`` on commit 77de1e6, then the
floorplan, power, scan and place stages, a bump map for the new outline
(347.328 x 177.66 um) and the cts, route and final stages in a scratch folder,
as in the cluster-clock-trunk run, with the tile of the tile-layout run. The
last layout was built by make alone, in a copy of the working tree with an
empty build folder, which an earlier build had shown to give the scratch
run's figures to the last digit:

.. code-block:: sh

   make floorplan LEVEL=vis_cluster THREADS=8
   make bumps LEVEL=vis_cluster
   make finish LEVEL=vis_cluster THREADS=8
   signoff run COPY.toml --only slack,electrical,clocks,macros --out build/signoff_cluster_final
   signoff run COPY.toml --only placement,routing,grid,lvs --out build/signoff_cluster_final

The project's clock and flat timing scripts ran on the same layout at SS and
FF.

Gates with trees of their own
-----------------------------

Every gate drives more than eight flops (the load and store buffers' gates
128 to 300), so none drives its registers alone, and each gets a tree of its
own. The placer puts the load and store buffers' gates near the middle of the
spine, and no register of the east column is left ungated. The east tap was then empty and the stage stopped:

.. code-block:: text

   flow: FAIL no clock sink falls to the east tap

A group without sinks now gets no tap. Each gate with a tree hangs off a tap
of its own region and is delayed on its own, so that the registers behind
different gates are balanced against each other and against the tiles.

A return branch to the west column
----------------------------------

The west column's gates are reached first on the way in, and waited up to
390 ps at SS for the spine's, behind as many as 12 delay buffers. Those
buffers speed up at FF more than the trunk does, and the west column's port
registers came out 72 ps after the mean at FF:

.. code-block:: text

   -72.24   slack (VIOLATED)   cmd0_data[4] to hart_issue[0].u_queue.link_data[4], hold at FF

The west column's taps are now fed by a branch that runs back along the
spine from its middle, built of the trunk's own stages.

.. list-table::
   :header-rows: 1

   * - trunk
     - taps and gates before delay (estimate at SS)
     - delay buffers
     - hold buffers at the tree
   * - west taps at the spine's west end
     - 256 to 650 ps
     - 753 on the gates
     - 9,090
   * - west taps on a return branch
     - 485 to 649 ps
     - 381 on the gates
     - 8,011

Of the 9,404 hold buffers of the final layout, 7,087 sit on scan hops into
``SI`` pins, between registers behind different gates, and 1,424 in front of
the link registers (``hart_issue[*].u_queue.link_data``). The port budgets count
from the mean clock arrival, and with some 600 ps of insertion at SS the 5%
derates alone put a link register's late clock about 50 ps after the
reference register's early one.

Tiles balanced by their late clock path
---------------------------------------

The taps were balanced by the late arrival of their registers, but a tile
counted with the middle of its view's early and late clock tree paths
(150 ps). The project's clock script, run on that layout, put the latest
register, inside a tile, at 590 ps. Flat timing read the result links'
output hold at -8.9 ps at FF, since the flat mean clock arrival takes in the
tile registers, which came later than the top's:

.. code-block:: text

   clock_tree: cluster insertion delay 506.8 to 590.1 ps (limit 600), skew 83.4 ps (limit 100)
   -8.9  u_result.hart_buffer[3].link_data[11] to rsp3_data[11], hold at FF, flat

A tile now counts with its view's late path (182 ps), and the top's registers
wait for the tiles' a little longer.

.. list-table::
   :header-rows: 1

   * - tile counted with
     - insertion at SS (clock script)
     - cluster skew at SS
     - cluster skew at FF
     - worst flat hold at FF, ``scan_clk`` aside
   * - middle path, 150 ps
     - 507 to 590 ps
     - 83.4 ps
     - 69.6 ps
     - -8.9 ps
   * - late path, 182 ps
     - 483 to 562 ps
     - 78.9 ps
     - 71.5 ps
     - +3.7 ps

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells (fill and taps aside)
     - 38,019, of which 9,404 hold buffers
   * - cell area, utilization outside the tiles
     - 5,672 um2, 27.7%
   * - global route overflow, router violations
     - 0, 0
   * - setup at SS, sign-off
     - +73 ps
   * - hold at FF, sign-off
     - +7.0 ps (``u_store.store_entry[0].data[41]`` to a spine register's ``SI``)
   * - insertion delay at SS, clock script
     - 483 to 562 ps (limit 600 ps)
   * - cluster skew, clock script
     - 78.9 ps at SS, 71.5 ps at FF (limit 100 ps)
   * - worst skew within a tile, clock script
     - 55.1 ps at SS, 59.3 ps at FF (limit 80 ps)
   * - mean arrival of the top registers at SS, sign-off
     - 495 ps
   * - port register skew, sign-off
     - 25 ps at SS, 12 ps at FF (limit 59 ps)
   * - clock slew at TT, sign-off
     - 25 ps (limit 60 ps)

.. code-block:: text

   PASS  macros       7 of 7 items passed, 99 s
   PASS  electrical   13 of 13 items passed, 118 s
   PASS  slack        36 of 36 items passed, 118 s
   PASS  clocks       10 of 10 items passed, 636 s
   figures: period_ns=1.176 setup_slack_ns=0.072753 hold_slack_ns=0.006959

   PASS  placement    4 of 4 items passed, 27 s
   PASS  grid         7 of 7 items passed, 84 s
   PASS  lvs          7 of 7 items passed, 167 s
   PASS  routing      6 of 6 items passed, 178 s

   clock_tree: PASS insertion delay 561.8 ps, cluster skew 78.9 ps, worst tile skew 55.1 ps
   flat_timing: FAIL func SS: setup WNS -455.3 ps, TNS -455.3 ps; hold WNS -175.9 ps, TNS -175.9 ps
   flat_timing: FAIL func FF: setup WNS -252.6 ps, TNS -252.6 ps; hold WNS -319.8 ps, TNS -319.8 ps

Flat timing fails only on the ``scan_clk`` gating check at the test clock mux
(see the cluster-clock-trunk run). Without it, the worst flat setup at SS is
+59 ps and the worst flat hold at FF +3.7 ps, on a scan hop into a spine
register. Inside the tiles, flat hold at FF is +3.9 ps.

What was not checked
--------------------

The first sign-off run of this layout found no TT view of the tile, because
``make finish LEVEL=vis_cluster`` built only the SS and FF views that the
layout needs. The cluster's finish target now builds every tile view. DRC,
power and IR drop were not run on this layout. The committed bump map is for
an older outline, so ``make bumps`` has to run before the cluster's power
stage.
