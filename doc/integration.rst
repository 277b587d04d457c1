Integration notes
=================

``vis_cluster`` is a hard block of 319.680 x 177.660 um in ASAP7, clocked at
1 GHz. It holds eight instances of the hardened lane tile ``vis_tile`` and no
memory macros. The accelerator places it 32 times. You connect it to four
adjacent RV32 cores on its west edge and to shared memory on its east edge, and
you feed its supply from the bumps directly above it. What it does at its ports
is given in the document Interface of vis_cluster, and how it is built in the
Gilgit-VIS specification.

Hand-off views
--------------

``make handoff`` builds every view below from a clean checkout and collects
them into ``build/handoff/vis_tile`` and ``build/handoff/vis_cluster``, each
file under its level's name, with a ``SHA256SUMS`` file over both. It stops
if any piece is missing. The views are those of release 6.1, which keeps
release 6.0's layouts and writes the timing views anew (see Release 6.1
against release 6.0). Release 6.0 changed the order of the store and scalar
path and laid both clusters out anew on release 5.1's tiles (see Release 6.0
against release 5.1). Release 4.0 was
the 1 GHz grade of release 3.0 (see Release 4.0 against release 3.0).
Release 3.0 (commit aa0674c) stays the 850 MHz grade, a low-power derivative
of release 2.1, and release 3.0.1 changed only its testbench.

Against release 2.1 and 3.0, the outlines, pins, pin order, ports, bump map and power
grid of both levels are unchanged, so the LEF footprints and the chip's
routing to the cluster stand. Both levels are laid out anew, so every mask,
the netlists, SPEF, Liberty views, scan descriptions, spare lists and the
power and IR reports change. Against release 1.1 the cluster's outline is
narrower (319.680 um against 347.328 um, the same height), its pins stand on
the same edges in the same order at new places, and its LEF, Liberty views,
SDC and bump map changed in release 2.0. Both levels carry spare cells,
listed in ``LEVEL.spares``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - GDS
     - ``LEVEL.gds``
     - the layout, the cluster's with the tiles merged in
   * - LEF
     - ``LEVEL.lef``
     - outline, pins and routing obstructions (M1 to M6 for the tile, M1 to
       M9 for the cluster), power pins (M6 for the tile, M9 for the cluster)
   * - Liberty
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - the functional mode at SS (0.63 V, 100 C), TT and FF
   * - netlist
     - ``LEVEL.v``
     - the final Verilog netlist with scan, without fill and tap cells
   * - SPEF
     - ``LEVEL.spef``
     - one file, extracted with the kit's single set of rules, which you read
       at every corner
   * - SDC
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the constraints of each mode as timed on the routed layout
   * - scan description
     - ``LEVEL.scan``
     - each chain's ports, length and flop order, with the polarity at each
       flop
   * - spare cells
     - ``LEVEL.spares``
     - every spare cell for a metal-only change: name, cell, place,
       orientation and group (see Spare cells)
   * - bump map
     - ``vis_cluster.bumps``
     - VDD and VSS bump positions
   * - power and IR reports
     - ``power/``, ``ir/``
     - power of the sustained workload and static drop on each rail, at SS,
       from the last sign-off run

The Liberty views are written one corner at a time, so that the fast view
keeps its own clock-to-output delays, and from constraints without a driving
cell, so that no arc carries the delay of an assumed clock driver. The
cluster's views are written with the tiles' views of the same corner and the
cluster's routed parasitics. They time the inputs of a gate that carry one
net one by one, as the sign-off and the flat timing do. The cluster's views
add 3 ps to every setup, hold, recovery and removal arc, a margin for the
paths on which a view reads a pin's slew from the port's own edges where
graph-based timing takes the slowest edge into the pin (up to 2.3 ps on
release 6.0's layouts); its clock-to-output arcs carry no margin. The tile's
views carry none.

The setup and hold arcs of a Liberty view include the 5% early and late
derates of the sign-off, and its clock-to-output arcs do not. You must derate
the cluster's cell by 0.95 early and 1.05 late, as you derate your own cells,
or the clock-to-output delays are optimistic by 5%. The figures below are
timed so.

The SDC files name, in each port budget, the register whose clock arrival
the budget counts from. They need no other file, so you can time the cluster
alone with them.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ``cmd0_`` to ``cmd3_``, ``rsp0_`` to ``rsp3_``, the top's scan chain
       ends, and ``rst_n``, ``test_mode`` and ``scan_en`` at its south end
   * - southwest corner
     - ``clk``, ``scan_clk``
   * - east
     - ``mem_ld_``, ``mem_st_``
   * - north and south
     - scan chain ends of the tiles, over each tile column

The LEF gives the exact positions. Nothing of the chip may route over the
cluster, because the cluster uses M1 to M7 for signals and M8 and M9 for power.

Clock
-----

The chip's clock distribution delivers ``clk`` to the pin at the southwest
corner. From that pin to the cluster's registers you must expect an insertion
delay of up to 600 ps at SS. The cluster's Liberty view gives the figure of the
built tree (see Port timing). The link budgets below count from the mean clock
arrival at the cluster's registers, so your tree must deliver ``clk`` to the
pin early by that latency, to line the cluster's registers up with the cores'
and with shared memory's.

``scan_clk`` (100 MHz) enters at the same corner and is asynchronous to
``clk``. It may be stopped in the functional mode.

Links
-----

Every link is valid/ready, and every data and valid output comes from a
register. The cluster assumes the outside paths below, counted from the
clock edge at its registers.

.. list-table::
   :header-rows: 1

   * - link
     - width
     - outside path
     - rule
   * - ``cmdN_``
     - 80 bits in, ready out
     - 470 ps
     - at most one packet a cycle, executed in order for each hart
   * - ``rspN_``
     - 33 bits out, ready in
     - 470 ps
     - one response for each accepted packet, in order
   * - ``mem_ld_``
     - 128 bits and a 2-bit hart in, one ready for each hart out
     - 590 ps
     - a beat moves when ``mem_ld_valid`` and the ready of its hart are both
       1, and memory may replace a waiting beat with one for another hart
   * - ``mem_st_``
     - 128 bits, hart and 16 strobes out, ready in
     - 590 ps
     - the beats of one store leave back to back, with ``mem_st_valid`` at 1
       from the first to the last

Every load and store moves ``NB`` beats (2 in the released configuration),
whatever its vector length and mask. The cluster never sees an address. A core
sends the addresses of its loads and stores to shared memory itself, and a
store's completion on ``rspN_`` tells the core that memory has accepted its
last beat. The Links and Load and store transfers sections of the interface
document give the full rules.

Port timing
-----------

The table gives what the cluster's Liberty views carry, with the clock edge
at the ``clk`` pin as time zero. The clock insertion is the view's earliest
and latest clock tree path at a sharp edge on ``clk``. For each port group,
setup and hold are the worst over its inputs (a negative setup lets data
arrive after the edge at the pin), and the output delay is the latest and
earliest clock-to-output over its outputs, into the loads of the functional
constraints (4 fF on links and scan, 8 fF on the memory port). Every time is
in ps.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - clock insertion
     - 426.1 to 521.9
     - 324.8 to 396.4
     - 267.4 to 326.9
   * - ``cmdN_`` inputs, setup / hold
     - -131.3 / 391.4
     - -137.1 / 306.7
     - -131.8 / 256.7
   * - ``cmdN_ready``, output delay
     - 576.8 to 737.5
     - 430.1 to 546.8
     - 344.6 to 437.0
   * - ``rspN_ready``, setup / hold
     - -123.6 / 390.4
     - -112.9 / 306.2
     - -101.1 / 255.3
   * - ``rspN_`` outputs, output delay
     - 534.2 to 718.7
     - 399.6 to 530.6
     - 321.5 to 422.1
   * - ``mem_ld_`` inputs, setup / hold
     - -166.3 / 416.5
     - -145.0 / 320.7
     - -121.2 / 262.5
   * - ``mem_ld_ready``, output delay
     - 606.8 to 738.6
     - 457.5 to 552.6
     - 369.8 to 446.6
   * - ``mem_st_ready``, setup / hold
     - -184.4 / 416.9
     - -154.0 / 318.8
     - -130.3 / 261.6
   * - ``mem_st_`` outputs, output delay
     - 542.1 to 754.1
     - 406.9 to 565.2
     - 328.8 to 456.9

The figures are the row cluster's of release 6.1 and come from the
release-6.1 run (``make handoff`` in a fresh clone of commit 85aa12f, on the
views that the clone built, timed at 1.000 ns). In that run every port arc of
the views was within 3.1 ps of flat timing of the routed cluster at SS and
3.2 ps at TT and FF on the pessimistic side (the 3 ps margin on the setup
and hold arcs), and within 0.3 ps on the optimistic side (clock-to-output
arcs). Against release 6.0's views of the same layout the clock insertion at
SS is 426.1 to 521.9 ps (420.7 to 525.2 before), and every arc moves by a
few ps, so time the cluster again with the new views. The
Liberty views time the functional mode alone, with ``scan_en`` and
``test_mode`` at 0. ``rst_n`` and ``scan_clk`` carry only the bounds of the
functional constraints, and the unread command bits carry no arc.

Reset
-----

``rst_n`` is active low and asynchronous. You must hold it low for at least
16 cycles of ``clk``, with ``clk`` running. Every ready and valid output is 0
while the cluster is in reset. The edges at which the command links and the
load port open after ``rst_n`` rises are given in the Reset section of the
interface document.

Shared memory must drop every load beat of a load that was requested before the
reset, and every store beat that was offered and not accepted, before
``rst_n`` is released. A beat carries only its hart, so the cluster would take
an old beat as the data of the next load. Cores must drop every command that
was not accepted and every response that they wait for. Keep ``rst_n`` high
while you shift the scan chains.

Scan
----

Each tile has 14 chains, and the top has its own chains (``TOP_CHAINS`` in the
RTL package), so the cluster has 112 tile chains and the top's, each with its
own ``scan_in`` and ``scan_out`` pin. No chain is longer than 350 flops, and
every chain is at least 90% of the longest.

To shift, you set ``test_mode`` and ``scan_en`` to 1 and pulse ``scan_clk`` at
up to 100 MHz, once for each flop of the longest chain. For a capture cycle you
keep ``test_mode`` at 1, set ``scan_en`` to 0 and give one ``scan_clk`` pulse.
Scan inputs and outputs have 4 ns outside paths in the shift mode.

The scan description (``LEVEL.scan``) gives, for each chain, its ``scan_in``
and ``scan_out`` pins, its length, and every flop in shift order, the first
taking ``scan_in``. The cluster's description lists the tile flops under
their instance path (``tile_slot[N].u_tile/``). Every flop is an SDFH cell,
which has a ``QN`` output alone, so each flop inverts the bit that it passes
on. The description gives the polarity of the bit at each flop's input and at
``scan_out`` against the bit at ``scan_in``. A lock-up latch, where one is
placed between two flops, is listed in its place, passes its bit unchanged
and does not count in the length.

Supply
------

VDD and VSS bumps form a checkerboard at 40 um pitch over the whole cluster, as
the package plan gives, and the bump map records their positions. The map
keeps the package grid's phase: bump (i, j) stands at
(13.664 + 40 i, 8.830 + 40 j) um from the cluster's southwest corner, VDD
where i + j is even, eight columns by five rows. Clusters placed at a 320 um
pitch therefore share one bump array, and every bump keeps the rail that it
had in release 1.1's map. The rule holds for clusters side by side along a
row. Clusters stacked north to south at a 200 um pitch stand five bump
pitches apart, an odd number, so a single checkerboard over the die would
give every second cluster row the opposite rail at each bump. Such a
package plan must either repeat the cluster's own eight by five pattern in
every cluster row, so that two bump rows of one rail meet at each seam
between rows, or stack the clusters at an even number of pitches (240 um,
for example). M8 and M9
carry power only. The cluster's static drop is measured from the bumps as ideal
sources, so the drop in the package and the bumps comes on top of it. The limit
is 3% on each rail at 1.25 times the peak workload's power, shared as 0.8% in
each tile and 1.6% at the top.

Spare cells
-----------

Each tile carries 140 spare cells in 20 groups and the top 329 in 47, about
1% of each level's cells, for a later fix by a change of the metal layers
alone. A group is a ``NAND2x1``, ``NOR2x1``, ``INVx1``, ``BUFx2``, ``AO22x1``,
a ``TIELOx1`` that holds all their inputs low, and a scan flop ``SDFHx1``.
The gates' outputs are open. The spare flop is on its region's free clock
and on a scan chain, with ``D`` on the group's tie cell, so a fix that uses
it must take it off the tie cell and may keep it on its chain. The lists
(``LEVEL.spares``) give each cell's name, master, origin in um, orientation
and group; a tile's spares stand in each of its eight instances under the
instance's path.

Every spare of release 4.0 is free. A metal-only change lists the spares
that it uses in the changed layout's list, with their function and the net on
each pin, as release 2.1 did.

Column derivative
-----------------

The column variant is the same cluster laid out for the accelerator's
second die, which stacks the cores, the clusters and shared memory from south
to north and sets its 32 clusters side by side in one band at a 200 um slot
pitch. It is a hard block of 178.416 x 319.680 um with the same ports, the
same function at every port, the same constraints and the same port budgets
as the row variant. ``make handoff`` collects its views into
``build/handoff-column/vis_tile`` and ``build/handoff-column/vis_cluster``,
under the same file names as the row variant's, with its own
``SHA256SUMS``. Its tile is a different layout of ``vis_tile`` with its pins
on the east edge, so a column cluster takes the column tile's views, and the
two products' views never mix.

.. list-table::
   :header-rows: 1

   * - edge
     - pins of the column cluster
   * - south
     - ``cmd0_`` to ``cmd3_``, ``rsp0_`` to ``rsp3_``, the top's scan chain
       ends, and ``rst_n``, ``test_mode`` and ``scan_en`` at its west end,
       all on M3
   * - southwest corner
     - ``clk``, ``scan_clk``
   * - north
     - ``mem_ld_``, ``mem_st_``, on M3
   * - south and north
     - scan chain ends of the tiles on M7, over each tile beside the spine
       (south for tile rows 0 and 1, north for rows 2 and 3)

Place the cluster with its links facing the cores to the south and its
memory port facing shared memory to the north, unmirrored. ``make handoff``
checks its Liberty views against flat timing of the routed column cluster.
In the release-6.1 run every port arc was within 3.1 ps at SS and TT and
3.2 ps at FF on the pessimistic side and 0.4 ps on the optimistic side, and
the views were collected into ``build/handoff-column``. The clock
distribution delivers ``clk`` to the southwest corner, as for the row
variant, and the insertion delay stays within 600 ps at SS.

Release 5.1 rebalanced the column cluster's clock tree, release 6.0 laid
it out anew, and release 6.1 writes its views anew on the same layout. The
column cluster's clock insertion, the earliest and latest clock tree path of
its views at a sharp edge on ``clk``, in ps, from the hand-offs of the
release-5.0, release-5.1 and release-6.1 runs and from the view check of
release 6.0's views in the working build, on the layout that the release-6.0
run rebuilt bit for bit:

.. list-table::
   :header-rows: 1

   * - column cluster
     - SS
     - TT
     - FF
   * - release 5.0
     - 449.3 to 558.5
     - 344.5 to 422.8
     - 284.1 to 346.8
   * - release 5.1
     - 399.6 to 489.9
     - 307.8 to 374.6
     - 254.4 to 308.5
   * - release 6.0
     - 399.1 to 485.4
     - 306.8 to 371.9
     - 253.6 to 306.5
   * - release 6.1
     - 404.5 to 482.0
     - 311.0 to 369.6
     - 256.9 to 304.8

The port budgets still count from the mean clock arrival at the cluster's
registers, so deliver ``clk`` to the pin early by the new latency, and time
the column cluster again with the release 6.1 views.

The package plan of the second die repeats the slot's own bump pattern in
every 200 x 320 um slot. Within a slot the bumps stand on a 40 um grid, five
columns by eight rows, centred in the slot, with VDD where ``i + j`` is even.
With the cluster centred in its slot, bump (i, j) stands at
(9.208 + 40 i, 19.840 + 40 j) um from the cluster's southwest corner, and
``vis_cluster-column.bumps`` of the column hand-off gives every position and
rail.
Because the slot pitch is five bump pitches, an odd number, the pattern is
not one checkerboard over the band: at each seam between two slots the last
bump column of one slot and the first of the next carry the same rail, 40 um
apart. One layout then serves every slot. A package plan with a single
checkerboard over the band would give every second cluster the opposite rail
at each bump, which no placement of this layout can cure.

Release 6.1 against release 6.0
-------------------------------

Release 6.1 keeps release 6.0's layouts of all four levels bit for bit, so
the GDS, LEF, netlists, SPEF, constraints as timed, scan descriptions, spare
lists and the power and IR reports are unchanged. Only the Liberty views are
written anew. What changes for you:

- Every view times the inputs of a gate that carry one net one by one, as
  the sign-off and the flat timing do, where release 6.0's views counted
  such inputs as switching together, up to 16.6 ps more on a port's arc.
- The cluster's setup, hold, recovery and removal arcs carry 3 ps of
  margin.
- The row cluster's clock insertion at SS is 426.1 to 521.9 ps, the column
  cluster's 404.5 to 482.0 ps; the row cluster's port timing is the table
  above. Time each cluster again with the new views.
- The tile's views have the same port arcs; its minimum period at SS is
  907.5 ps (911.0 ps before) in the row product and 886.8 ps (887.3 ps) in
  the column product.

Release 6.0 against release 5.1
-------------------------------

Release 6.0 changes the function of both products in one point: the store and
scalar path that ``vse8`` and ``vmv.x.s`` share has a round robin of its own
(interface document, Weight and enable), so no hart waits for it without bound
and a disabled hart 0's discarded ``vse8`` and the configuration packets
behind it go through while other harts store. ``PARAMS`` bits 23:16 read
``REV`` = 2, so software can tell the revisions apart. The ports, outlines,
pins, pin order, LEF footprints, bump maps, grid and port budgets are
unchanged, and both tiles are release 5.1's layouts bit for bit. What changes
for you:

- The cluster of each product is laid out anew, so its Liberty views, port
  timing, constraints as timed, netlist, SPEF, GDS, scan description, spare
  list and power and IR reports change. Time each cluster again with the new
  views.
- The row cluster's port timing is the table above. Its clock insertion at
  SS is 420.7 to 525.2 ps, the column cluster's 399.1 to 485.4 ps.
- The workload power at SS at 1 GHz: the row cluster 31.685 mW (31.889 mW in
  release 5.1), the column cluster 31.377 mW (31.526 mW).
- The specification's 5 ps of flat hold at FF is now checked, and both
  clusters meet it (+8.2 and +5.2 ps in the functional mode).

Release 4.0 against release 3.0
-------------------------------

Release 4.0 has release 3.0's function at every port, ``PARAMS`` included
(``REV`` reads 1), and release 3.0's outlines, pins, pin order, LEF
footprints, bump map and grid. It runs at 1.000 ns, where release 3.0 runs at
1.176 ns, with the same port budgets in absolute time (470 ps on the links,
590 ps on the memory port, outside the cluster). What changes for you:

- The Liberty views and the port timing above, from the new layouts, timed
  at 1.000 ns.
- The workload power at SS at 1 GHz: the tile takes 2.656 mW (2.274 mW at
  850 MHz in release 3.0) and the cluster 31.889 mW (26.809 mW), of which the
  top's own cells 10.641 mW.
- The static drop at that power: 0.16% in a tile and 0.67% at the top, 1.05%
  of the supply together at 1.25 times the power (0.96% in release 3.0).
- The GDS, netlists, SPEF, scan descriptions and spare lists of both levels.

The reset still needs 16 cycles of ``clk``, now 16 ns.

Release 3.0 against release 2.1
-------------------------------

Release 3.0 has release 2.1's function at every port, ``PARAMS`` included
(``REV`` reads 1), and release 2.1's outlines, pins, pin order, bump map and
grid. Against release 2.1 its Liberty views, port timing, workload power
(the tile 2.27 mW at SS and 850 MHz, against 3.99 mW; the cluster 26.8 mW,
against 40.6 mW), static drop (0.96% at 1.25 times that power, against
1.33%), GDS, netlists, SPEF, scan descriptions and spare lists changed.
Release 2.1 made its change of function (an unlisted configuration address
returns ``error``, ``PARAMS`` bits 23:16 read ``REV`` = 1) in the metal
layers alone on release 2.0's cluster; release 3.0 carries it in its RTL.

Status
------

Release 6.1 is signed off at 1 GHz in both products: one ``make signoff``
from a fresh clone of commit 85aa12f gave SIGNOFF PASS on ``vis_tile``,
``vis_cluster``, ``vis_tile-column`` and ``vis_cluster-column`` with the
period, power and outline goals met, as the README states with the run, and
nothing is open among the sign-off's pending items. ``make handoff``
collected both products, with every port arc of both clusters' views within
the view check's limits at SS, TT and FF. Release 6.0 (commit 3c3e9e4),
release 5.1 (commit 0a4600a), release 5.0 (commit 67808b8) and release 3.0
(commit aa0674c, the 850 MHz grade) stay signed off.
