Integration notes
=================

``vis_cluster`` is a hard block of about 390 x 180 um in ASAP7, clocked at 850
MHz. It holds eight instances of the hardened lane tile ``vis_tile`` and no
memory macros. The accelerator places it 32 times. You connect it to four
adjacent RV32 cores on its west edge and to shared memory on its east edge, and
you feed its supply from the bumps directly above it. What it does at its ports
is given in the document Interface of vis_cluster, and how it is built in the
Gilgit-VIS specification.

Hand-off views
--------------

The Makefile builds every view below from a clean checkout.

.. list-table::
   :header-rows: 1

   * - view
     - levels
     - content
   * - GDS
     - tile, cluster
     - the cluster's layout with the tiles merged in
   * - LEF
     - tile, cluster
     - outline, pins and routing obstructions (M1 to M6 for the tile, M1 to
       M7 for the cluster), power pins (M6 for the tile, M9 for the cluster)
   * - Liberty
     - tile, cluster
     - one file for each corner: SS (0.63 V, 100 C), FF and TT
   * - netlist
     - tile, cluster
     - the final Verilog netlist, with scan
   * - SPEF
     - tile, cluster
     - one file for each corner
   * - SDC
     - cluster
     - one file for each mode, ``func`` and ``shift``
   * - bump map
     - cluster
     - VDD and VSS bump positions
   * - power and IR reports
     - tile, cluster
     - power of the sustained workload and static drop on each rail, at SS

The Liberty views are written one corner at a time, so that the fast view
keeps its own clock-to-output delays, and from constraints without a driving
cell, so that no arc carries the delay of an assumed clock driver.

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
built tree. The link budgets below count from the mean clock arrival at the
cluster's registers, so your tree must deliver ``clk`` to the pin early by that
latency, to line the cluster's registers up with the cores' and with shared
memory's.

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
Scan inputs and outputs have 4 ns outside paths in the shift mode. Take the
chain order and the polarity between flops from the final netlist.

Supply
------

VDD and VSS bumps form a checkerboard at 40 um pitch over the whole cluster, as
the package plan gives, and the bump map records their positions. M8 and M9
carry power only. The cluster's static drop is measured from the bumps as ideal
sources, so the drop in the package and the bumps comes on top of it. The limit
is 3% on each rail at 1.25 times the peak workload's power, shared as 0.8% in
each tile and 1.6% at the top.

Status
------

The cluster is not yet signed off. The README's table of targets against
measured results gives the figures of the latest run, and each open item is
listed with its figure among the sign-off's pending items.
