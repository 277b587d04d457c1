Cluster clock trunk, routing and GDS
====================================

The cluster was taken from its placed database through its clock trunk,
routing and fill to a GDS with the eight routed tiles merged in. Sign-off's
slack, electrical, clocks, placement, grid, macros, routing and LVS checks
passed on the result. Four runs decided the trunk's shape and the repairs'
settings.

What was run
------------

On 2026-12-22, from commit 2c5583c with the layout stages in the working
tree, with the tile views of the tile-layout run and eight threads. The bump
map of the commit is for a 356.4 um die, and the outline of the current RTL is
354.672 um, so the power stage stops until ``make bumps`` is run. These runs
used a bump map made by ``make_bumps.py`` for the new outline in a scratch
folder, with the stage scripts of the working tree and the same commands as
the make stages (``cts``, ``route``, ``final`` and the GDS rule). Sign-off ran
on that layout through a copy of ``signoff/vis_cluster.toml`` whose ``def`` and
``gds`` point at it:

.. code-block:: sh

   signoff run COPY.toml --only slack,electrical,clocks --out build/signoff_cluster_slack3
   signoff run COPY.toml --only placement,routing,grid,lvs,macros --out build/signoff_cluster_layout3

The trunk
---------

The first trunk was a chain: from the test clock mux north in the west
column, then east along the spine with one station at each tile column, each
feeding the next station and its column's tap. Each station cost about 55 ps
at SS, and the tap trees put the spine registers 70 ps after the tile
registers they feed, because the tree builder balanced them against the
tile's late clock path. The far column's registers came out at 641 ps, over
the 600 ps limit:

.. code-block:: text

   trunk: tap column_0 input at 202.1 ps, its registers at 467.3 ps at SS
   trunk: tap column_3 input at 362.0 ps, its registers at 641.0 ps at SS

The second trunk runs from the mux to the spine's west end, where the west
column's tap hangs, and on to the middle of the spine. There it splits into
two branches, each at the middle of two tile columns, so the four columns are
reached together. Each column has one tap for its two tiles' ``clk`` pins and
one for its spine registers, whose own tree is then delayed by buffers to the
tile registers' mean arrival (the tile's clk pin plus 150 ps, the middle of
the SS view's clock tree paths). The east column hangs off the east branch.
Buffers in front of the early taps bring all ten taps within 30 ps of each
other. The trunk, tap and delay cells are LVT, held against repair, and
their nets are marked as clock nets.

.. list-table::
   :header-rows: 1

   * - trunk
     - far tile column's registers (estimate at SS)
     - spread of the taps (estimate at SS)
   * - chain along the spine
     - 641 ps
     - 313 to 641 ps before balancing
   * - split at the spine's middle, tiles on taps of their own
     - 547 ps
     - 279 to 547 ps before balancing, 531 to 560 ps after

Repairs that flooded
--------------------

The first routed cluster had 53,657 cells. The router's design repair after
global routing buffered every net into or over a tile against crosstalk,
which no limit asks for, and repaired slew on the hand-made trunk with RVT
buffers:

.. code-block:: text

   [INFO RSZ-9972] Found 6592 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 6213 buffers in 6123 nets.

Hold repair then spent 8,800 buffers on the clock gating check that the timer
puts on ``scan_clk`` at the test clock mux, which no data path buffer can
mend, and kept padding ends that already met their margin. The route stage
now skips design repair at the cluster (slew and load are repaired after the
tree), the repair leaves the paths from ``scan_clk`` alone, and the hold margin
at the top is -1 ps, which stops the padding of ends that already meet hold.
The last run also buffers the ``clk`` port ahead of the mux, which sign-off's
electrical check asked for.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - hold buffers
     - setup at SS
     - hold at FF
   * - first routed cluster
     - 53,657
     - 11,211
     - +18 ps
     - +14 ps
   * - repairs held back
     - 40,583
     - about 2,000
     - +64 ps (sign-off)
     - +10 ps (sign-off)
   * - ``clk`` port buffered
     - 40,601
     - 2,025
     - +45 ps (sign-off)
     - +9 ps (sign-off)

The setup and hold of the first routed cluster are the flow's, without the
``scan_clk`` gating check. The port buffer costs about 20 ps of insertion. The flow's final report includes that check, which
reads -395 ps of setup and -355 ps of hold at FF, while sign-off's slack check
passed with every item. The check belongs in the functional constraints.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells (fill and taps aside)
     - 40,601
   * - cell area
     - 5,837 um2
   * - global route overflow
     - 0
   * - router violations, antenna violations
     - 0, 0
   * - setup at SS, sign-off
     - +45 ps (``mem_st_ready`` to ``u_store.count[2]``)
   * - hold at FF, sign-off
     - +9 ps (``cmd0_data[67]`` to ``hart_issue[0].u_queue.link_data[67]``)
   * - tile ``clk`` pins, late arrival at SS, flow extraction
     - 311 to 318 ps
   * - top registers, late arrival at SS, flow extraction
     - 311 to 509 ps, median 459 ps
   * - mean arrival of the top registers at SS, sign-off
     - 434 ps
   * - clock skew of the top registers, sign-off
     - 50 ps
   * - port register skew, sign-off
     - 32 ps at SS, 7 ps at FF (limit 59 ps)
   * - clock slew at TT, sign-off
     - 26 ps (limit 60 ps)

Sign-off printed, on the run before the ``clk`` port buffer:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 129 s
   PASS  clocks       10 of 10 items passed, 775 s
   FAIL  electrical   12 of 13 items passed, 129 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: clk

and on the last run:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 122 s
   PASS  slack        36 of 36 items passed, 122 s
   PASS  clocks       10 of 10 items passed, 709 s
   figures: period_ns=1.176 setup_slack_ns=0.044977 hold_slack_ns=0.008784

   PASS  placement    4 of 4 items passed, 30 s
   PASS  grid         7 of 7 items passed, 89 s
   PASS  macros       7 of 7 items passed, 135 s
   PASS  lvs          7 of 7 items passed, 172 s
           note: traced to their pins, and not checked inside: vis_tile
   PASS  routing      6 of 6 items passed, 181 s

What was not checked
--------------------

Sign-off times the tiles by their Liberty views, so paths inside a tile and
the skew between tile and top registers are not in its figures. The tile
registers' arrival above is the tile pin's plus the view's clock tree path,
not flat timing. DRC, power, IR drop and the levels check were not run, and
the cluster was not built by make from the committed bump map.
