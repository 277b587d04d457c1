Hold closure at its cause in both modes
=======================================

The second-signoff layouts met hold only with thousands of hold buffers and
with thin margins. The tile held 2,911 hold cells, 2,748 of them on scan hops,
and the top 9,085, 7,004 of them on scan hops (counted as below). The top's
repair ran with a hold margin of -1 ps, and the shift mode was never repaired.
This run traced the buffers to two causes, moved the scan chain order after
the clock tree, and repaired hold with a positive margin in both modes. Both
levels passed every sign-off check on the result except ``record``, which
compares with the figures of the earlier layouts (and ``levels`` at the top,
which follows the tile's verdict).

What was run
------------

On 2026-12-23, from commit b560017, eight threads, in a build folder of its
own (``build/exp``) that started from the second-signoff synthesis, which a
fresh synthesis reproduces bit for bit:

.. code-block:: sh

   make finish views LEVEL=vis_tile BUILD=build/exp THREADS=8
   make finish LEVEL=vis_cluster BUILD=build/exp THREADS=8
   signoff run signoff/vis_tile.toml -j 8 --out build/so_full_tile
   signoff run signoff/vis_cluster.toml -j 8 --out build/so_full_cluster
   make own-checks BUILD=build/exp THREADS=4

``build/vis_tile`` and ``build/vis_cluster`` pointed at the folders of
``build/exp`` during the sign-off runs. Hold cells were counted in each
``final.def`` as the instances that the repair named ``hold*`` or that use a
kit hold cell (``HB*``), and a hold cell is on a scan hop when its output
reaches an ``SI`` pin or a lock-up latch through other hold cells.

Scan hops
---------

The chains were stitched at placement by location alone. About 40 register
file entries follow each other along a tile chain, and each entry has its own
clock gate. The early and late delays of two gates differ by about 20 ps at FF
even where their nominal arrivals are equal, because the derates and the
gates' slews act on the gate stage, which the two paths do not share, so a
hop from one entry to the next missed hold by up to 24 ps. A path from the
first trial of the new order, before repair:

.. code-block:: text

   36.90   89.30 ^ gen_lane[0].regfile.gen_entry[53].gate.integrated_gate/GCLK (ICGx2_ASAP7_75t_L)
   33.84  123.24 v gen_lane[0].regfile.gen_entry[53].stored[7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   69.02  120.10 ^ gen_lane[0].regfile.gen_entry[25].gate.integrated_gate/GCLK (ICGx2_ASAP7_75t_L)
   -9.73   slack (VIOLATED)

Reordering by arrival alone does not mend such a hop, and the order at SS
differs from the order at FF. Two layout sessions showed it: with SS and FF
loaded together, the clock pins carried SS arrivals alone, and there the two
gates above stood within 0.2 ps of each other.

The clock tree is now a stage of its own (``tree``), and a new stage
(``chains``) times the built tree at FF alone. It keeps the flops of one clock
net together, orders each chain in windows of about 48 flops from the latest
arrival to the earliest, keeps each chain's two end flops, and then puts a
lock-up latch (``DLLx1_ASAP7_75t_R``, clocked by the launching flop's clock)
on every hop whose estimated hold slack at FF is still under 10 ps. The chain
lengths do not change.

.. code-block:: text

   chains: 14 chains ordered by clock arrival
   chains: 737 lock-up latches on hops under 10 ps of hold slack at FF
   chains: 24 chains ordered by clock arrival
   chains: 147 buffers left idle on the old chain hops removed
   chains: 613 lock-up latches on hops under 10 ps of hold slack at FF

A tile has 512 register file entries of eight flops, and 737 latches stand at
the 10 ps threshold (555 at 5 ps), so most hops between two gate groups carry a
latch. Hold repair may now use the kit's hold cells (``HB1xp67`` to
``HB4xp67``, RVT), which the placement's don't-use pattern still bars.

Hold margin
-----------

The top's repair ran at -1 ps because at 0 ps it padded ends that already met
hold. The router's repair says so itself, and in trials of this run it put 962
cells into the top at global route and about 4,000 after extraction for that
reason:

.. code-block:: text

   [INFO RSZ-9495] 349 endpoints meet hold too narrowly for coupling and variation. They are padded for up to 0.6 % of the area ...

A buffer does not mend two kinds of end at the top. The test clock mux takes
``scan_clk`` (in the functional mode) or ``clk`` (in the shift mode) as data
of a clock gating check, where the data is the other clock itself. The
repair already left ``scan_clk`` alone in the functional mode, and in the
shift mode it now leaves ``clk`` alone, after it reported the end as one that
no number of buffers mends:

.. code-block:: text

   [WARNING RSZ-9497] 1 endpoints miss hold by more than 200 buffers give, such as _21689_/C2. They are left; look at their constraints.

The command links' input registers hang on the trunk's return branch, while
the port budgets count from a register on the spine branch, so these ends
carry the early and late derates of about 300 ps of unshared clock path and
miss hold by up to 59 ps before repair. They are mended by the kit's hold
cells, three or four a bit, and they are what is left of the top's hold
cells.

Every hold repair now pads only the ends that miss the margin
(``-hold_missed_only``). The margin is 10 ps in the tile and 8 ps at the top,
each over the specification's flat 5 ps, because flat timing reads hold
inside a tile a few ps worse than the tile alone and sign-off's extraction
read scan hops 1 to 2 ps worse than the flow's. A new stage (``hold``) repairs
hold in the shift mode in a session of its own after the functional repair,
since a session keeps the first mode's clocks when a second SDC is read. On
these layouts it found nothing left to repair in either level. The route
stage now repairs again after extraction whenever hold is under the margin,
not only under 0 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - tile, second-signoff
     - tile, this run
     - top, second-signoff
     - top, this run
   * - hold cells (on scan hops)
     - 2,911 (2,748)
     - 300 (55)
     - 9,085 (7,004)
     - 1,091 (75)
   * - lock-up latches
     - 0
     - 737
     - 0
     - 613
   * - placed cells, fill and taps aside
     - 16,032
     - 14,170
     - 37,808
     - 30,355
   * - cell area
     - 3,006 um2
     - 2,933 um2
     - 5,652 um2
     - 5,114 um2
   * - wire length
     - 97.7 mm
     - 110.0 mm
     - 352.3 mm
     - 363.4 mm
   * - setup slack at SS (sign-off)
     - +239 ps
     - +113 ps
     - +63 ps
     - +84 ps
   * - hold slack at FF (sign-off)
     - +1 ps
     - +9.7 ps
     - +6 ps
     - +7.1 ps
   * - workload power
     - 3.91 mW
     - 3.94 mW
     - 39.90 mW
     - 40.01 mW
   * - static IR drop, VDD
     - 0.26%
     - 0.25%
     - 0.55%
     - 0.52%

The cluster holds 143,715 placed cells (8 x 14,170 + 30,355), against
166,064 before. The workload's power did not fall with the cells. The lock-up
latches switch with the flops that launch them, and the wire grew by 12.6% in
the tile and 3.2% at the top, which the chain hops likely account for; the
power was not split up to show it. The tile's setup slack fell from +239 to
+113 ps on the same multiply-add path, and the cause was not traced.

The project's own checks on the same layouts:

.. code-block:: text

   flat_timing: PASS func SS: setup WNS 79.4 ps, TNS 0.0 ps; hold WNS 25.5 ps, TNS 0.0 ps
   flat_timing: PASS func FF: setup WNS 287.3 ps, TNS 0.0 ps; hold WNS 8.4 ps, TNS 0.0 ps
   flat_timing: PASS shift SS: setup WNS 4741.3 ps, TNS 0.0 ps; hold WNS 35.2 ps, TNS 0.0 ps
   flat_timing: PASS shift FF: setup WNS 4866.1 ps, TNS 0.0 ps; hold WNS 10.7 ps, TNS 0.0 ps
   clock_tree: PASS insertion delay 570.5 ps, cluster skew 67.2 ps, worst tile skew 41.4 ps
   vt_share: PASS SLVT 157 of 143715 cells, 0.11% (limit 25%)
   scan_shift: PASS 136 chains shifted, 9259 bits checked
   reset_state: PASS every valid and ready known after reset

Flat hold at FF is +8.4 ps in the functional mode and +10.7 ps in the shift
mode, against +1.2 and +3.9 ps before and the specification's 5 ps. The first
floorplan check on these layouts failed 59 times, because it followed only
``BUF`` cells from a cluster chain pin to its tile and now met a hold cell on
the way. It follows hold cells too, and then passed.

Worst paths
-----------

From the sign-off runs above. The release-1.0 run rebuilt the same layouts
from a fresh clone, and its reports list the same paths with the same slacks.
Times are in ps; "clock" gives the launch and capture clock arrivals at the
registers, the capture one late and derated. In the shift mode the hold
paths of each level are those of the functional mode, with the same slacks,
since the tree below the test clock mux is the same.

.. list-table:: Tile, functional mode, setup at SS
   :header-rows: 1

   * - start
     - end
     - slack
     - what dominates
   * - ``gen_lane[2].alu.operand_op[1]``
     - ``gen_lane[2].alu.execute_result[7]``
     - +113
     - 17 stages, eight ``FAx1`` carries of 46 to 133 ps
   * - ``gen_lane[2].alu.operand_op[1]``
     - ``gen_lane[2].alu.execute_result[6]``
     - +114
     - the same carry chain
   * - ``gen_lane[0].alu.operand_op[0]``
     - ``gen_lane[0].alu.execute_result[6]``
     - +125
     - the same carry chain in lane 0
   * - ``gen_lane[1].alu.operand_op[0]``
     - ``gen_lane[1].alu.execute_result[6]``
     - +130
     - the same carry chain in lane 1
   * - ``issue.select_slot[3]``
     - ``gen_lane[1].alu.operand_b[0]``
     - +141
     - the slot select's fanout into the lane's operand mux

The multiply-add's ripple carry of RVT full adders limits the tile. The next
step would be LVT on the carry cells, which the setup repair has not needed.

.. list-table:: Tile, functional and shift modes, hold at FF (the same paths)
   :header-rows: 1

   * - start
     - end
     - slack
     - what dominates
   * - ``gen_lane[0].regfile.gen_entry[79].stored[3]``
     - ``gen_lane[0].regfile.gen_entry[111].stored[7]``
     - +9.7
     - scan hop between two gates, clock 80 against 99
   * - ``gen_lane[3].regfile.gen_entry[23].stored[4]``
     - ``gen_lane[3].regfile.gen_entry[113].stored[5]``
     - +10.2
     - scan hop, clock 77 against 95
   * - ``gen_lane[3].alu.result[6]``
     - ``gen_lane[3].regfile.gen_entry[95].stored[6]``
     - +10.2
     - write into a gated entry, clock 76 against 127
   * - ``gen_lane[0].alu.execute_address[1]``
     - ``gen_lane[0].alu.write_address[1]``
     - +10.3
     - short register-to-register path
   * - ``gen_lane[3].regfile.gen_entry[81].stored[6]``
     - ``gen_lane[3].regfile.gen_entry[117].stored[1]``
     - +10.3
     - scan hop between two gates

Each of these sits at the repair's 10 ps margin. The next step, if hold had
to grow, would be the latch threshold of the chain stage, which would put a
latch on these hops too.

.. list-table:: Tile, shift mode, setup at SS
   :header-rows: 1

   * - start
     - end
     - slack
     - what dominates
   * - ``scan_lockup_9_7``
     - ``gen_lane[2].regfile.gen_entry[88].stored[5]``
     - +4,806
     - a lock-up latch (113 ps) into the next flop's ``SI``
   * - ``scan_lockup_4_33``
     - ``gen_lane[1].regfile.gen_entry[124].stored[1]``
     - +4,810
     - the same
   * - ``scan_lockup_2_0``
     - ``gen_lane[0].regfile.gen_entry[75].stored[3]``
     - +4,811
     - the same
   * - ``scan_lockup_10_12``
     - ``gen_lane[2].regfile.gen_entry[87].stored[1]``
     - +4,811
     - the same
   * - ``scan_lockup_8_7``
     - ``gen_lane[2].regfile.gen_entry[73].stored[2]``
     - +4,811
     - the same

A latch opens at the falling edge of the 10 ns scan clock, so its hop has
half a period. Nothing limits shift at 100 MHz.

.. list-table:: Top, functional mode, setup at SS
   :header-rows: 1

   * - start
     - end
     - slack
     - what dominates
   * - ``mem_ld_hart[1]``
     - ``u_load.mem_ld_ready[2]``
     - +84
     - 13 stages, a 64 ps ``HB2xp67`` hold cell behind the port buffer
   * - ``mem_ld_hart[1]``
     - ``u_load.mem_ld_ready[0]``
     - +84
     - the same hold cell and decode
   * - ``mem_ld_hart[1]``
     - ``u_load.held[5]``
     - +89
     - the same
   * - ``mem_ld_hart[1]``
     - ``u_load.held[1]``
     - +89
     - the same
   * - ``mem_ld_hart[1]``
     - ``u_load.mem_ld_ready[1]``
     - +91
     - the same, with a ``BUFx6f`` to the fanout

The worst setup path at the top is the load port's hart field, which needs a
hold cell for the port's minimum delay of 0 ps and then decodes the hart into
the four ready registers. The next step would be a register on the decode,
or a port budget that places the hold cell's delay outside. The report also
lists ``rst_n`` into the synchronizer (+106 ps) and ``scan_clk`` into the
test clock mux (+127 ps), which are maximum-delay bounds.

.. list-table:: Top, shift mode, setup at SS
   :header-rows: 1

   * - start
     - end
     - slack
     - what dominates
   * - ``scan_lockup_132_21``
     - ``u_store.in_data[223]``
     - +4,729
     - a lock-up latch (73 ps) and a 46 ps buffer on the hop
   * - ``scan_lockup_131_11``
     - ``u_store.store_entry[2].data[90]``
     - +4,737
     - the same
   * - ``scan_lockup_134_6``
     - ``u_store.store_entry[0].data[102]``
     - +4,744
     - a lock-up latch (89 ps)
   * - ``scan_lockup_115_2``
     - ``u_result.hart_buffer[2].delay_index[1][3]``
     - +4,745
     - a lock-up latch (86 ps)
   * - ``scan_lockup_131_22``
     - ``u_store.store_entry[1].data[162]``
     - +4,745
     - a lock-up latch (86 ps)

The report lists ``rst_n`` into the synchronizer first (+5,396 ps), a
maximum-delay bound. As in the tile, a latch's hop has half the scan clock's
period, and nothing limits shift.

.. list-table:: Top, functional and shift modes, hold at FF (the same paths)
   :header-rows: 1

   * - start
     - end
     - slack
     - what dominates
   * - ``u_arbiter.lane_slot[26]``
     - ``u_spine.column_bank[1].top_slot[3]``
     - +7.1
     - direct wire, clock 287 against 332 with 30 ps of common-path credit
   * - ``hart_issue[3].u_queue.head[46]``
     - ``u_arbiter.slot_fields[3].vx``
     - +7.6
     - one inverter, clock 285 against 340 with 37 ps of credit
   * - ``hart_issue[0].u_queue.fifo_entry[1].stored[10]``
     - ``u_result.hart_buffer[1].delay_valid[3]``
     - +7.7
     - direct wire, clock 284 against 332
   * - ``hart_issue[3].u_queue.head[28]``
     - ``u_arbiter.slot_fields[3].scalar[6]``
     - +7.7
     - one inverter
   * - ``hart_issue[3].u_queue.head[50]``
     - ``u_arbiter.slot_fields[3].op[3]``
     - +7.8
     - one inverter

The top's hold paths are short paths between the west column's registers and
the arbiter and spine, whose gated trees land 45 to 55 ps later at FF. They
sit near the 8 ps margin. The next step would be to balance the west gate
taps later in the trunk.

Not checked
-----------

The lock-up latch threshold and the window of 48 flops were set once and not
varied. Power was measured on the functional workload only. The layouts were
built stage by stage in ``build/exp``; the clean-rebuild record covers the
same commit's flow from an empty build folder.
