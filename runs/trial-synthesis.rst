Trial synthesis at 1, 2 and 4 lanes a tile
==========================================

The requirements let the architects choose 1, 2 or 4 lanes a tile once trial
synthesis gives the area. The rule is to take the value whose placed tile
comes nearest 22,000 cells and whose cluster comes nearest 190,000. This run
chose 4, the value that the RTL already holds.

What was run
------------

``make trial`` on 2026-12-22 synthesized the tile alone and the cluster top
with the tile as a black box, at ``LANES_PER_TILE`` 1, 2 and 4, from the RTL of
commit 819ca54. For each value the package is copied into ``build/trial/``
with the parameter changed, and nothing else differs. Each level was built
against its functional constraints at SS. The counts take every kit cell of the
level, so the top's figures are its own logic without the eight tile
instances.

.. list-table::
   :header-rows: 1

   * - lanes a tile
     - level
     - cells
     - flops
     - clock gates
     - area (um2)
     - LVT cells
     - RVT cells
   * - 1
     - tile
     - 3,069
     - 1,256
     - 128
     - 603.5
     - 1,401
     - 1,668
   * - 1
     - top
     - 17,339
     - 4,735
     - 0
     - 2,548.7
     - 5,069
     - 12,270
   * - 2
     - tile
     - 5,985
     - 2,383
     - 256
     - 1,167.9
     - 2,667
     - 3,318
   * - 2
     - top
     - 21,740
     - 5,746
     - 0
     - 3,169.4
     - 6,068
     - 15,672
   * - 4
     - tile
     - 12,041
     - 4,637
     - 512
     - 2,309.3
     - 5,187
     - 6,854
   * - 4
     - top
     - 29,195
     - 7,609
     - 0
     - 4,238.7
     - 8,036
     - 21,159

The cluster at synthesis (8 tiles and the top) is 41,891 cells at 1 lane a
tile, 69,620 at 2 and 125,523 at 4. No SLVT cell is used, because synthesis is
given none.

From synthesized to placed cells
--------------------------------

The rule counts placed cells, and the layout adds scan, port and repair
buffers, the clock tree and hold buffers. The 4-lane tile's synthesized
netlist went through the layout flow to routing on the same day, with the
flow's scripts as they stood then (the clock tree and routing stages were not
yet committed), and that run measured the growth. Tap and filler cells are left
out of every count below.

.. list-table::
   :header-rows: 1

   * - stage of the 4-lane tile
     - cells
     - against synthesis
   * - synthesis
     - 12,041
     -
   * - placement (flops swapped for scan flops one for one, 237 port
       buffers, repair buffers)
     - 13,206
     - +9.7%
   * - routing (3,199 hold buffers, 0.69 a flop, and the clock tree)
     - 16,444
     - +36.6%

The other levels and lane counts were not laid out. They are estimated from
the tile's two measured ratios, as 1.097 times the synthesized cells plus 0.69
hold buffers a flop. The formula gives 16,409 for the 4-lane tile, within
0.2% of the routed count. The hold buffers are scaled by flops, since every
flop is a hold endpoint in both modes. The top may need more,
since the spine to tile paths are hold-critical, so its figures are the less
certain ones.

.. list-table::
   :header-rows: 1

   * - lanes a tile
     - tile
     - top
     - cluster (8 tiles and the top)
     - tile against 22,000
     - cluster against 190,000
   * - 1
     - 4,233
     - 22,284
     - 56,148
     - -81%
     - -70%
   * - 2
     - 8,208
     - 27,808
     - 93,472
     - -63%
     - -51%
   * - 4
     - 16,444 (routed)
     - 37,270
     - 168,822
     - -25%
     - -11%

Four lanes a tile is nearest on both counts, so ``LANES_PER_TILE`` stays 4.
Even at 4 the tile comes out a quarter under the requirements' estimate of
22,000 cells, because the 128-entry read multiplexers map onto complex gates
(``OA331``, ``OA22``, ``OA332``) far more densely than the count by hand
assumed. No logic is added to reach a size. The tile's outline follows the
measured cell area at RTL freeze.

Timing at synthesis
-------------------

Both netlists were read into OpenSTA with the SS Liberty and their functional
and shift constraints. ``check_setup -verbose`` reports nothing at the tile in
either mode. At the top it reports only the 112 tile ``scan_out`` pins, which
the unstitched tile drives with a constant, and which the early sign-off run
also lists as scan pins without a driver yet. The top was timed with a timing
model of the synthesized tile. Clocks are ideal and wires carry no load.

.. code-block:: text

   vis_tile, func:     gen_lane[2].alu.operand_b[0] -> gen_lane[2].alu.execute_result[6]    188.9 slack (MET)
   vis_tile, func:     lane_sel[2] -> issue.select_slot[1]  (min)                           -19.7 slack (VIOLATED)
   vis_cluster, func:  mem_st_ready -> u_store.count[2]                                      31.3 slack (MET)
   vis_cluster, func:  rst_n -> u_reset_sync.first_stage  (max delay 1176)                   688.8 slack (MET)
   vis_cluster, func:  cmd0_data[0] -> hart_issue[0].u_queue.link_data[0]  (min)             13.3 slack (MET)

The tile's hold miss is at its input registers, which the constraints give a
minimum input delay of 0. Placement puts a port buffer there and hold repair
covers the rest (the routed tile closed at +7 ps of hold at SS). The top's
nearest setup paths start at the unregistered ready inputs (``mem_st_ready``
into the store unit's count, ``mem_ld_hart`` into ``mem_ld_ready``), with
about 500 ps of logic behind the 590 ps outside budget. They will lose the
rest to the port buffer and the wire from the east edge.

``signoff run --early`` on both synthesized netlists passed lock, sdc,
constrained and exceptions (SIGNOFF PARTIAL). The tile passed only with port
entries for its budgets in its configuration, which the run without them
fails on every port.

Equivalence
-----------

The equivalence hook proved the synthesized tile and the synthesized top equal
to their RTL, with ``scan_en`` held at 0, ``test_mode`` at 0 at the top, and
the tiles compared at their pins. It also proved the routed, scan-stitched tile
netlist equal to the RTL with the scan outputs taken off. ``tools/README.rst``
gives the settings and the log lines.

What this run did not settle
----------------------------

- The top was not laid out. Its placed count rests on the tile's ratios.
- The 1- and 2-lane tiles were not laid out either.
- No clock gate was inferred at either level. The tile has no wide enable
  outside its register file, whose gates the RTL instantiates. The top's
  registers are clocked through the test clock mux, which synthesis builds
  from logic (one RVT ``OA222x2``), and behind which it infers no gate, so the
  top's enabled registers keep their hold multiplexers.
- The top's own logic is 29,195 cells against the requirements' estimate of
  14,000, and the estimate of its placed count (37,270) is above the planned
  28,000 of its limits. Synthesized cells stay within sign-off's allowance of
  1.5 times the planned size (42,000).
