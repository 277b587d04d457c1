Integration notes
=================

``vis_cluster`` is a hard block of 319.680 x 177.660 um in ASAP7, clocked at
850 MHz. It holds eight instances of the hardened lane tile ``vis_tile`` and no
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
if any piece is missing. The views are those of release 3.0, a low-power
derivative of release 2.1 that you can put in release 2.1's place (see
Release 3.0 against release 2.1). Release 3.0.1 changes only the testbench,
and its views are bit for bit release 3.0's.

Against release 2.1, the outlines, pins, pin order, ports, bump map and power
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
cluster's routed parasitics.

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
     - the beats of one store are consecutive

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
     - 409.2 to 533.1
     - 311.5 to 412.5
     - 255.9 to 346.8
   * - ``cmdN_`` inputs, setup / hold
     - -121.4 / 394.0
     - -125.6 / 309.6
     - -118.4 / 260.6
   * - ``cmdN_ready``, output delay
     - 612.5 to 784.4
     - 454.6 to 576.9
     - 363.2 to 456.3
   * - ``rspN_ready``, setup / hold
     - -125.7 / 383.9
     - -122.3 / 303.2
     - -115.6 / 254.5
   * - ``rspN_`` outputs, output delay
     - 536.1 to 744.0
     - 402.4 to 547.8
     - 325.5 to 434.9
   * - ``mem_ld_`` inputs, setup / hold
     - -152.4 / 428.7
     - -129.2 / 327.9
     - -110.3 / 267.7
   * - ``mem_ld_ready``, output delay
     - 646.0 to 814.9
     - 486.5 to 616.7
     - 393.6 to 499.7
   * - ``mem_st_ready``, setup / hold
     - -107.7 / 397.4
     - -96.1 / 311.0
     - -85.0 / 257.9
   * - ``mem_st_`` outputs, output delay
     - 554.4 to 899.6
     - 415.0 to 676.5
     - 335.2 to 551.5

The figures are release 3.0's and come from the release-3.0 run (``make
handoff`` in a fresh clone of commit aa0674c, on the views that the clone
built). In that run every port arc of the views was within 5.7 ps of flat
timing of the routed cluster at SS, 4.3 ps at TT and 4.1 ps at FF, each
largest difference on the pessimistic side, and no arc was more than the
check's 1 ps on the optimistic side. Against release 2.1 the clock insertion at SS is
409.2 to 533.1 ps (436.6 to 546.8 before), and every budget moves with the
new layouts, so time the cluster again with the new views. The Liberty views time
the functional mode alone, with ``scan_en`` and ``test_mode`` at 0. ``rst_n``
and ``scan_clk`` carry only the bounds of the functional constraints, and the
unread command bits carry no arc.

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
had in release 1.1's map. M8 and M9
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

Every spare of release 3.0 is free. A metal-only change lists the spares
that it uses in the changed layout's list, with their function and the net on
each pin, as release 2.1 did.

Release 3.0 against release 2.1
-------------------------------

Release 3.0 has release 2.1's function at every port, ``PARAMS`` included
(``REV`` reads 1), and release 2.1's outlines, pins, pin order, bump map and
grid. What changes for you:

- The Liberty views and the port timing below (see Port timing), from the new
  layouts.
- The workload power and the static drop: the tile takes 2.27 mW at SS
  (3.99 mW in release 2.1) and the cluster 26.8 mW (40.6 mW), and the
  static drop of both levels added is 0.96% of the supply at 1.25 times
  that power (1.33%).
- The GDS, netlists, SPEF, scan descriptions and spare lists of both levels.

Release 2.1 made its change of function (an unlisted configuration address
returns ``error``, ``PARAMS`` bits 23:16 read ``REV`` = 1) in the metal
layers alone on release 2.0's cluster; release 3.0 carries it in its RTL.

Status
------

Release 3.0 is signed off: one ``make signoff`` from a fresh clone of commit
aa0674c gave SIGNOFF PASS on ``vis_tile`` and ``vis_cluster`` with the power
goals met, as the README states with the run, and nothing is open among the
sign-off's pending items. Its function at the ports is release 2.1's, and its
outlines, pins, pin order, bump map and grid are release 2.1's. The port
timing, power and static drop are given above.
