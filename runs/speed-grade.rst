Speed grade at 1 GHz
====================

Release 4.0 closes release 3.0's cluster at 1.000 ns at SS (0.63 V, 100 C)
for the accelerator's faster bin. The function at every port, the outlines,
pins, pin order, bump map and grid stay release 3.0's, and the testbench and
model are release 3.0.1's. One RTL unit changed, proved equal to release
3.0's. The clock period moved from 1.176 ns
to 1.000 ns in the design descriptions and in both levels' functional
constraints, and the bound on the asynchronous inputs was restated (see
Asynchronous inputs). Synthesis and layout of both levels at the new period
met every timing target of the starting table, so none of the plan's levers
was built; their estimates are kept below. Whole sign-off runs and the
project's checks then found a clock slew miss in the tile and, on the next
layout, a flat hold miss at the cluster's load port, which two changes outside
the plan mended: the tile's clock
buffers placed among their registers, and the load port's accept taken per
hart. Both levels sign off at 1.000 ns with them.

Starting table
--------------

Release 3.0's layouts were timed at 1.000 ns before anything else changed
(commit 57a04e0, on the layouts that the release-3.0.1 run built). Sign-off
``--only slack`` read the tile at -72.3 ps (83 of 10,135 endpoints) and the
cluster at -71.9 ps (13 of 17,434), with the tile view's ``min_period`` at
-95.3 ps (1,095.3 ps at SS). The project's flat timing of the whole cluster
(``scripts/slack_table.tcl``, func, SS) sorted every endpoint below 100 ps
into groups of start and end register:

.. list-table::
   :header-rows: 1

   * - path group (flat, every tile)
     - endpoints under 0
     - worst at 1.000 ns
   * - tile: ``issue.select_slot`` to ``alu.operand_b``
     - 256
     - -85.8 ps
   * - tile: ``alu.operand_op`` to ``alu.execute_result``
     - 56
     - -80.0 ps
   * - top: ``mem_st_ready`` to the store output clock gate
     - 1
     - -60.1 ps
   * - tile: ``alu.operand_a``, ``operand_b`` to ``alu.execute_result``
     - 88, 96
     - -59.4, -59.0 ps
   * - tile: ``issue.select_slot`` to ``alu.operand_c``, ``operand_a``
     - 136, 200
     - -58.4, -39.3 ps
   * - top: ``mem_st_ready`` to ``u_store.count``, ``read_pointer``
     - 3, 2
     - -33.8, -8.2 ps
   * - top: ``mem_ld_hart`` to ``u_load.held``
     - 4
     - -14.6 ps
   * - top: ``rst_n``, ``scan_clk`` (sign-off)
     - 0
     - +446.7, +454.7 ps with the restated bound (the plan's estimate for
       a bound of 1,000 ps, not run: about -58 and -50 ps)
   * - top: registers to registers
     - 0
     - +68.8 ps and more

The tile's worst paths run through the slot select of the issue strip into
the register file read (the select's fan-out of 30 and ten levels of AND-OR)
and through the first execute stage's adder, whose eight carries were FAx1
cells in a ripple. Both are register-to-register paths of a netlist
synthesized for 1.176 ns. The top's misses are all at the memory port, whose
590 ps outside delay leaves 375 ps inside at 1.000 ns.

Asynchronous inputs
-------------------

``rst_n`` and the idle ``scan_clk`` were bounded by ``set_max_delay 1176
-ignore_clock_latency``. The launch of such a path is its input delay, which
counts from the registers' mean clock arrival (504.3 ps at SS on release
3.0's layout), while the option drops the capture's latency. The bound
therefore measured one period from the outside register's edge to a capture
504 ps before the first synchronizer stage is clocked. Both functional SDC
files now give the bound as the period plus the mean arrival at the session's
corner, taken from the layout by ``mean_clock_arrival`` of the sign-off
command's SDC procedures, so launch and capture count from the same
reference.
In the shift mode the reset's bound is restated the same way against
``scan_clk``. The specification derives it under Constraints and port
budgets.

Levers
------

Each lever of the plan was estimated from the starting table's paths and the
release-3.0 power report before any was built. Power is the workload's at SS
at 1 GHz, a tile lever counted eight times.

.. list-table::
   :header-rows: 1

   * - lever
     - estimated gain
     - estimated power
     - built
   * - 1 first execute stage's adder as a parallel-prefix adder in the RTL
     - about 200 ps on ``operand_op`` to ``execute_result`` (eight carries
       of about 55 ps against three prefix levels)
     - about 100 cells a tile, under 0.02 mW a tile
     - no
   * - 2 one-hot slot selects, duplicated per lane, in the issue strip's
       stage
     - about 100 ps on ``select_slot`` to the operands (the decode and one
       fan-out buffer, 0.13 ns on the synthesized path)
     - 40 more flops a tile, about 0.06 mW a tile, 0.5 mW in the cluster
     - no
   * - 3 LVT on the critical cones
     - what synthesis and repair at 1.000 ns take
     - leakage counted in the power check
     - by synthesis and repair
   * - 4 a tree of its own for the scan enable in place of the 200 ps slew
       limit
     - up to 58 ps of tile setup (release 3.0's figure)
     - about 50 buffers fewer a tile
     - no
   * - 5 store output clock gate clocked later, memory-port logic at the east
       edge
     - up to about 100 ps on ``mem_st_ready`` to the gate
     - none
     - the memory-port logic already stands in the east column; the gate
       was not moved
   * - 6 top's clock delay behind mostly idle gates
     - none
     - at most 0.6 mW saved
     - no

Two levers outside the plan were built, each for a failure that a layout
below showed: the tile's clock buffers moved back among their registers, and
the load port's accept taken per hart. Their gains are measured, not
estimated, and are given with the layouts.

The levers of the plan were estimated before the first layout. That layout
met every timing target without them, so levers 1, 2, 4 and 5 would only have
bought margin, and lever 2 alone would have spent more than the cluster's
power reserve. Levers 1 and 2 stay the first steps if a later change needs
the tile's time.

Three layouts were built at 1.000 ns, each from the one before, at
``THREADS=8``.

First layout: synthesis and layout again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels were synthesized and laid out again at the new period with the
flow unchanged (commit 92eb642). Synthesis at 1.000 ns mapped the tile with
147 fewer cells and 179 more LVT cells than at 1.176 ns (12,235, of which
5,431 LVT), and repair after the tree resized 1,858 of the tile's cells, 356
of them to another threshold voltage. Sign-off ``--only
slack,electrical,power,goals`` read the tile at +64.0 ps with its view's
``minimum_period`` at 946.1 ps, the cluster at +10.9 ps, and workload power
of 2.709 mW a tile and 10.476 mW in the top's own cells (32.15 mW for the
cluster). The project's flat timing passed in both modes at SS and FF.

The tile's whole sign-off then failed ``clocks``:

.. code-block:: text

   fail slew/func/TT: 62.696 ps (at most 60), spare_g1_flop/CLK; 18 of 4999 pins over

All 18 pins hung on one leaf net, whose buffer stood in the issue strip at
y = 66.4 um while its registers (lane 0's operand and execute registers, two
lock-up latches and two spare flops) stood at y = 7 to 11 um, 90 um of wire.
Eighteen of the tile's 37 leaf buffers stood so, in release 3.0's layout too.
The tree builder legalizes its buffers as cells of no placement group, and the
legalizer keeps such cells out of the lanes' regions.

Second layout: tile clock buffers among their loads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage now moves each of the tree builder's buffers to the centre of
its loads' bounding box, adds it to the region that it then stands in, and
legalizes (commit 9a962ba; the tile's ``clock_buffer_pattern``). It moved 54
buffers, 34 of them into a lane's region. The tile's sign-off setup rose from
+64.0 to +99.2 ps, its view's ``minimum_period`` fell to 911.0 ps, the
lock-up latches fell from 342 to 160, the worst clock pin slew at TT read
within 60 ps, and the tile's workload power fell to 2.656 mW. The tile's
whole sign-off passed.

The cluster, laid out again on the new tile views, then failed two checks.
Sign-off's ``electrical`` found ``mem_st_ready`` driving logic with no buffer:
setup repair in the cts stage had removed the port's buffer. The project's
flat timing failed hold in the functional mode on three registers:

.. code-block:: text

   flat_timing: FAIL func FF: setup WNS 170.0 ps, TNS 0.0 ps; hold WNS -3.3 ps, TNS -7.1 ps
   -3.3 mem_ld_hart[1] -> u_load.held[6]$_DFF_P_

The load port's beat counts took the hart field through a select of the four
readies (``mem_ld_ready[mem_ld_hart]``) and then a compare with each hart.
The same paths read +8.3 ps of setup at SS at sign-off, so hold repair had no
room to pad them.

Third layout: the load port's accept
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_load`` now forms each hart's accept from its own ready and a compare of
the hart field, and the beat counts take those accepts. The function is the
same at every port and register: the old and new ``load_unit`` were proved
equal by Yosys (``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct``,
``equiv_status -assert``: 3,650 cells proved, none unproved), with a clock
gate modelled as an AND gate in both, and the same script refused a copy whose
accept left out the hart compare (9 cells unproved). The cts and route stages
also buffer again any switching input that setup repair leaves bare. In the
third layout no input was left bare, so that step inserted nothing.

Result
------

The third layout is release 4.0's. Its figures come from whole sign-off runs
of both levels with ``--record`` on commit 199b21c (both SIGNOFF PASS) and the
project's own checks on the same layouts (all passed).

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0 at 1.176 ns
     - release 3.0 at 1.000 ns
     - release 4.0 at 1.000 ns
   * - tile setup, sign-off SS
     - +103.7 ps
     - -72.3 ps
     - +99.2 ps
   * - tile view ``minimum_period`` at SS
     - 1,095.3 ps
     - 1,095.3 ps
     - 911.0 ps
   * - cluster setup, sign-off SS
     - +104.1 ps
     - -71.9 ps
     - +8.9 ps
   * - cluster ``min_period/func/SS`` of the tile view
     - +80.7 ps
     - -95.3 ps
     - +89.0 ps
   * - ``rst_n``, ``scan_clk``, sign-off SS
     - +118.4, +126.4 ps
     - +446.7, +454.7 ps (restated bound)
     - +437.0, +455.7 ps
   * - flat setup, func SS
     - +90.2 ps
     - -85.8 ps
     - +6.7 ps
   * - hold, sign-off FF: tile, cluster
     - +9.2, +7.5 ps
     - not run
     - +9.3, +6.6 ps
   * - flat hold, func SS and FF; shift SS and FF
     - +3.4, +8.0; +23.5, +7.0 ps
     - not run
     - +14.9, +8.1; +33.1, +11.4 ps
   * - clock insertion; skew across the cluster, within a tile
     - 566.9 ps; 81.0, 52.3 ps
     - not run
     - 561.3 ps; 58.7, 49.6 ps
   * - workload power: tile, top's own cells, cluster
     - 2.274, 8.620, 26.809 mW
     - not run
     - 2.656, 10.641, 31.889 mW
   * - leakage: tile, top's own cells
     - 0.0625, 0.354 mW
     - not run
     - 0.0674, 0.556 mW
   * - SLVT cells
     - 702 of 143,394
     - not run
     - 2,287 of 141,767 (1.61%)

With dynamic power scaled by 1.176, release 3.0 would take 2.663 mW in a
tile and 10.07 mW in the top's own cells at 1 GHz. The tile takes 0.007 mW
less than that, since its leaf clock wires are shorter, and the top 0.57 mW
more (0.20 of it leakage), from the faster mapping, the repair's LVT and SLVT
cells and 1,663 hold cells (1,087 in release 3.0), most of them on the
memory port's inputs. Eight tiles and the top come to 31.889 mW against the
goal of 32.5 mW, so the cluster keeps 0.61 mW in hand and release 3.0's
unused power lever was not needed.

After the third layout no flat endpoint lies below +6.7 ps, and every group
under 90 ps is at the memory port (``scripts/slack_table.tcl`` with
``MARGIN=100``, func, SS):

.. list-table::
   :header-rows: 1

   * - path group (flat, func, SS)
     - endpoints under 100 ps
     - worst
   * - ``mem_ld_data`` to ``u_load.in_data`` (padded for hold, four hold
       cells on ``mem_ld_data[68]``)
     - 128
     - +6.7 ps
   * - ``mem_ld_valid`` to ``u_load.held``, ``mem_ld_ready``
     - 9
     - +19.3 ps
   * - ``mem_st_ready`` to the store output gate, ``u_store.count``
     - 4
     - +29.2 ps
   * - ``mem_ld_hart`` to ``u_load.held`` (-3.3 ps of hold in the second
       layout)
     - 2
     - +58.7 ps
   * - tile: ``alu.operand_a``, ``operand_b`` to ``alu.execute_result``
     - 32
     - +92.7 ps
   * - tile: ``issue.select_slot`` to the operands
     - 0
     - above +100 ps

Not checked here
----------------

The levers of the plan were estimated and not built, so their gains are not
measured. The step that buffers bare inputs again inserted nothing in the
release's layouts, and was not seen to insert a buffer on any layout. The
memory port keeps the least margin in both directions: its inputs are padded
for hold at FF until about 9 ps of setup remain at SS. The first and second
layouts' figures are from ``--only`` runs and whole runs that failed as
described, and the starting table's paths were not timed at FF.
