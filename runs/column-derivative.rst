Column derivative
=================

Release 5.0 lays out release 4.0's cluster a second time for the
accelerator's second die, where a cluster takes a slot of 200 x 320 um with
its links on the south edge, its memory port on the north edge and its clock
at the southwest corner. The RTL, constraints, testbench, model and every
target stay release 4.0's at 1.000 ns, and release 4.0's floorplan stays the
row variant. The column variant has its own floorplan, pin plan, grid, bump
map and layout at both levels (``VARIANT=column``), built by the same
scripts from the settings in ``flow/vis_tile/column.tcl`` and
``flow/vis_cluster/column.tcl``. The specification's Column derivative gives
the outline, the spine's width and the bump rule.

Tile
----

The plan doubted that 247 pins would fit on M4 at two tracks apart. They
do: M4's pitch is 48 nm, so the 71.82 um east edge has 1,496 tracks and the
pins take 493 of them at the row variant's spacing. The closest pair of the
final DEF stands 96 nm apart. No pin needed M2, which carries the rails.

The lanes were laid out in two arrangements from the same pin plan. Lane
columns beside the issue strip gave less overflow at the first global route
but a longer wire, and missed setup by 106 ps after placement. Stripes that
run east to west beside the strip put the read multiplexers' wiring on the
horizontal layers and were kept. Figures from each layout's ``placed.log``
and ``route.log``:

.. list-table::
   :header-rows: 1

   * - global route
     - row (release 4.0)
     - column, stripes
     - column, lane columns
   * - first-route overflow
     - 3,557 tracks, 1,689 edges
     - 2,756 tracks, 1,777 edges
     - 2,020 tracks, 1,097 edges
   * - final overflow
     - 0
     - 0
     - 0
   * - tightest area
     - 116%, 5.7% of the die over 100%
     - 111%, 2.3%
     - 114%, at the strip, 2.2%
   * - busiest layer
     - M3, 45.0%
     - M4, 49.9% (M6 43.9%)
     - M3, 41.9%
   * - wire length
     - 153.7k um
     - 155.9k um
     - 165.3k um
   * - setup after placement, SS
     - +41 ps
     - +22 ps
     - -106 ps
   * - setup after detailed routing, SS
     - +89 ps
     - +114 ps
     - +70 ps

The hot spots of the stripes lie in the middle of each stripe, over the read
multiplexers on M4, and along the issue strip. The M5 straps alternate single
VDD and VSS straps at 1.35 um, each net at the row variant's 2.7 um, so that
an MY copy shows the same straps. The first whole sign-off of the column
tile passed (run ``vis_tile-column`` of this record, on the layout that the
release keeps):

.. list-table::
   :header-rows: 1

   * - figure
     - row (release 4.0)
     - column
   * - setup, func, SS
     - +99.2 ps
     - +123.3 ps
   * - hold, FF, both modes
     - +9.3 ps
     - +9.0 ps
   * - workload power at 1 GHz
     - 2.656 mW
     - 2.664 mW
   * - static drop at the workload
     - 0.16%
     - 0.15%
   * - clock skew, mean insertion at SS (sign-off)
     - 50.9 ps
     - 31.6 ps, 173.5 ps
   * - cells, cell area
     - 13,868, 2,934 um2
     - 13,735, 2,917.7 um2
   * - lock-up latches
     - 160
     - 110
   * - chains
     - 14 of 332 to 333 flops
     - 14 of 332 to 333 flops

Cluster
-------

The outline and the spine's width are derived in the specification's Column
derivative: 178.416 x 319.680 um, a 34.992 um spine sized for the row
variant's 920 wires on the tracks that the M5 and M7 straps leave, and a tile
pitch of 74.112 um that keeps every tile origin on the top's M4 and M6 grid.
A first column placement put 902 nets across the spine's busiest cut, at
y 205 um (928 after repair), about as many as the row variant's spine
carries.

The first six layouts were built on a stand-in of the column tile's views
(the tile's pins already on its east edge on M4), while the tile was laid
out beside them. They decided the trunk, the grid and the pin plan. Figures
from each layout's ``tree.log`` and ``route.log`` and from sign-off runs
``--only slack,electrical`` or ``ir``:

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - result
     - cause of the failure, and the fix
   * - 1
     - trunk as a chain of stations up the spine, a tap at each tile row
     - tap inputs from 172 to 432 ps; 14 delay buffers at the south tap and
       1,287 on the gates
     - each tile row added 53 to 60 ps of trunk; the rows are fed from the
       spine's middle instead
   * - 2
     - trunk up the spine to its middle, branches to the midpoints of tile
       rows 0 and 1 and of rows 2 and 3
     - global route 2,705 overflows, then 0; setup +3.6 ps, electrical
       passed; insertion 568.5 ps, skew 59.5 ps
     - ``ir`` could not run: a VSS feed point at x 3.208 um lay on no strap,
       because M9 started with VDD; M9 now starts with VSS
   * - 3
     - M9 starts with VSS
     - VSS drop 3.26% (20.5 mV) on the south edge's rail
     - only 13 of its 33 via stacks stood, because the M3 link pins took the
       others' places; the edge pins now keep off the M5 straps
   * - 4
     - edge pins off the straps
     - drop 0.61% and 0.62%; global route 6,445 overflows, then 1 on M3;
       slack passed
     - electrical failed: tile 7's ``scan_en`` pin at 314.8 ps of slew
       against the tile view's 309.3 ps, on a BUFx2 leaf shared with 19 scan
       flops
   * - 5
     - design repair held to 280, then 200 ps of slew
     - the same pin at 315.9 ps
     - case analysis holds ``scan_en`` constant, so the repair never saw
       the net; dropped
   * - 6
     - a BUFx4 at each tile's ``scan_en`` pin
     - global route 6,585 overflows, then 2; setup +2.2 ps, hold +8.1 ps,
       electrical passed; drop 0.61% and 0.62%
     - none

On the column tile's own views, the next layouts in ``build/`` were:

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - result
     - cause of the failure, and the fix
   * - A
     - layout 6 on the column tile's views
     - whole sign-off passed: setup +6.6 ps, hold +8.3 ps, 31.554 mW, drop
       0.67%
     - the own floorplan check failed on 42 tile chain ends that stood in
       the spine: two tile rows share each edge, and their pins were counted
       per tile and pushed past each other; they are now counted per edge
       and column
   * - B
     - chain ends counted per edge and column
     - setup +7 ps in the flow, floorplan check passed
     - whole sign-off failed ``electrical``: the memory port's input clock
       gate (``u_load.u_in_gate``, at the northwest corner) read 376 ps of
       slew on its SE pin (limit 320 ps), on a ``scan_en`` leaf of nine loads
       that reaches 230 um from the spine's middle
   * - C to F
     - the held test inputs' nets repaired with their case analysis lifted,
       after placement and after the tree; a route-stage repair of the same
       kind was tried once and taken out, because it repaired 5,610 nets
       against crosstalk
     - the pin at 341 ps
     - the estimates before routing keep the net under the limit, and only
       the extracted net (347 ps in the flow's own timer) shows it
   * - G
     - the route stage finds pins over their slew limit on the extracted
       nets with the test inputs switching, and sizes up the buffers that
       drive them (one BUFx3 to a BUFx12f) before its routed repair
     - global route 0 overflows after repair, router clean; whole sign-off
       passed (30 checks): setup +8.4 ps, hold +7.7 ps at FF, 31.923 mW,
       drop 0.75%
     - none; the own checks passed once the spare list of this layout was
       written

Layout G is the one that release 5.0 keeps. Against the row variant's
cluster (release 4.0's record run), from the whole sign-off runs with
``--record`` and the project's own checks (``make own-checks
VARIANT=column``):

.. list-table::
   :header-rows: 1

   * - figure
     - row (release 4.0)
     - column
   * - setup, func, SS (sign-off)
     - +8.9 ps, ``mem_ld_data[68]`` to ``u_load.in_data[68]``
     - +8.4 ps, ``mem_ld_data[14]`` to ``u_load.in_data[14]``
   * - hold, FF, both modes (sign-off)
     - +6.6 ps
     - +7.7 ps
   * - tile view's minimum period at SS
     - 911.0 ps
     - 887.3 ps
   * - flat timing, func SS setup and hold; FF hold func and shift
     - +6.7 ps, +14.9 ps; +8.1 ps, +11.4 ps
     - +15.4 ps, +24.9 ps; +8.2 ps, +8.6 ps
   * - ``rst_n``, ``scan_clk``
     - +437.0 ps, +455.7 ps
     - +436.0 ps, +454.8 ps
   * - workload power at 1 GHz
     - 31.889 mW
     - 31.923 mW
   * - static drop at the top, VDD and VSS
     - 0.67%
     - 0.73%, 0.75%
   * - insertion, skew across the cluster, worst skew within a tile (own
       check)
     - 561.3 ps, 58.7 ps, 49.6 ps
     - 593.6 ps, 67.9 ps, 31.3 ps
   * - sign-off's skew over the top's own registers
     - 93.1 ps
     - 100.1 ps
   * - top's cells, lock-up latches, hold cells
     - 30,823, 544, 1,663
     - 31,284, 731, 1,450
   * - SLVT over both levels
     - 1.61%
     - 1.44%

The memory port keeps the least setup margin in both variants, +8.9 ps in
the row variant and +8.4 ps in the column variant at SS. Its load inputs are
padded for hold at FF: counted from each final DEF along the buffers behind
the 135 ``mem_ld_`` inputs, the row variant has 228 hold cells there and the
column variant 176, at most four on one input in both.

The column's insertion delay, 593.6 ps against the limit of 600 ps, leaves
the least margin of its clock targets. Its latest register is a register file
entry of tile 2: the own check's table puts tile row 2's ``clk`` pins
26.6 ps after rows 0 and 1, because its tap took three delay buffers where
the others took two. An earlier version of this record gave the memory
port's input clock gate (``u_load.u_in_gate``, at the northwest corner) as
the cause; its registers stood about 50 ps before the latest. The column
clock trunk's record gives the cause in full and the fix of release 5.1.
Sign-off's ``clock_skew_ns`` reads 100.1 ps; it is the spread at the top's
own clock pins, lock-up latches included, in the shift mode at SS, while the
specification's skew target is judged over every register by the own clock
tree check, which reads 67.9 ps.

What was not done
-----------------

* The lane columns were laid out once, to compare; no other lane
  arrangement was tried.
* The layouts that decided the trunk, the grid and the pin plan (1 to 6) ran
  on a stand-in of the tile's views, not on the final ones. Layouts A to G
  ran on the final tile.
* The first-die integration rule for clusters stacked north to south is
  stated in the integration notes; no such stack was laid out.
