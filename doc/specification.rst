Gilgit-VIS specification
========================

Gilgit-VIS is the shared vector issue and lane cluster of an inference
accelerator. Four scalar RV32 cores send it decoded element-wise integer RVV
instructions with 8-bit elements, and the cluster executes them on ``L`` lanes
of 8 bits. It is built in ASAP7 at 1 GHz as two levels: the lane tile
``vis_tile``, hardened once and placed eight times, and the cluster top
``vis_cluster``, which holds the issue logic, the memory interface and the
tiles. What the cluster does at its ports and in its configuration registers
is given in the document Interface of vis_cluster. This document gives how the
cluster is built, and derives its sizes and margins. It describes release 1.1,
which adds the saturating add and subtract (operations 24 to 27) to the lanes
as a functional ECO on the release 1.0 layout.

Units and pipeline
------------------

Top units
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - module
     - instances
     - place
     - function
   * - ``hart_queue``
     - 4
     - west column
     - link register, then six entries of pre-decoded packets (the 4-entry
       queue and two skid entries) of which the last is the head, head lane
       mask
   * - ``config_regs``
     - 1
     - west column
     - base lanes, weights and enables, service of configuration packets at
       hart 0's head, and the base change sequence
   * - ``scoreboard``
     - 4
     - west column
     - pending write bit for each of the hart's 32 registers
   * - ``fusion_arbiter``
     - 1
     - west column
     - weighted round robin and greedy grant of up to four disjoint heads
   * - ``result_unit``
     - 1
     - west column
     - a 12-entry in-order response buffer for each hart, and the response link
       registers
   * - ``issue_spine``
     - 1
     - spine
     - grant and reset registers for each tile column and the east column,
       load and return registers
   * - ``load_unit``
     - 1
     - east column
     - ``mem_ld_`` input register, port rotator, one load vector buffer for each
       hart, lane select
   * - ``store_unit``
     - 1
     - east column
     - gathers output bytes, rotates them to element order, store buffer,
       ``mem_st_`` output register, scalar results
   * - ``clock_gate``, ``clock_mux``, ``sync_cell``
     - many
     - everywhere
     - wrappers of the kit's clock gate, the test clock select and the
       two-stage synchronizer

The tile holds ``tile_issue`` (input registers and per-lane slot select), and
for each lane a ``lane_regfile`` and a ``lane_alu``, and the output register.

Issue timeline
~~~~~~~~~~~~~~

Edges are counted from the edge that captures a grant (edge 0). Every stage is
one register stage.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - place
   * - 0
     - grant slots and per-lane slot selects
     - west column
   * - 1
     - spine bank of each tile column, and of the east column
     - spine
   * - 2
     - tile input registers (slots, lane selects)
     - tile
   * - 3
     - operand registers, after the 128-entry read multiplexers
     - tile
   * - 4
     - first execute stage (product, logic, shift, compare, saturating sum
       and difference), and load data at
       the tile input, which leaves the load unit's output register at the
       east end and passes the spine at edge 3
     - tile
   * - 5
     - second execute stage (accumulate, load data select)
     - tile
   * - 6
     - register file write, tile output register
     - tile
   * - 7
     - return bank of each tile column
     - spine
   * - 8
     - store unit input register
     - east column

A dependent instruction of the same hart is granted 4 edges after its
producer at the earliest: a read in the cycle that ends at edge ``g + 3`` sees a
write made at edge ``p + 6`` when ``g >= p + 4``. The scoreboard sets a register's
bit at grant and clears it so that such a grant is allowed. There is no
bypass.

Grant
~~~~~

In each cycle the arbiter takes the harts in their weighted round robin order
and grants a hart's head where all of these hold:

* the hart is enabled,
* no register that the head reads or writes is pending,
* for ``vle8``, the hart's load vector has arrived,
* for ``vse8`` and ``vmv.x.s``, a store and scalar credit is free and the head
  is the one offered the store and scalar path,
* a response slot of the hart is free,
* the head's lane set is disjoint from the lane sets already granted in the
  cycle.

All of these inputs are registers of the west column. Load arrival is a bit
for each hart, set by a registered notice from the east column and cleared at
grant. A weight of 0 counts as 1. While a base change of hart ``h`` is under
way, hart ``h`` is not granted.

Some heads take a response slot and no lanes. A configuration packet at hart
0's head is served by ``config_regs``. A reserved kind or operation, and a
configuration packet on harts 1 to 3, is answered at once with ``error``. While
hart 0 is disabled, a vector instruction at its head is discarded: it is
answered at once with ``discarded``, except that ``vle8`` and ``vse8`` are
granted with an empty lane set, so that ``vle8`` still consumes its load vector
and ``vse8`` still sends its beats with every strobe at 0. Such a grant waits
for the load vector or a store credit as any other, and its completion carries
``discarded`` when the instruction completes. A reserved operation (28 to 31)
is not a vector instruction, so it is answered with ``error`` whether hart 0 is
enabled or not.

The first place in the round robin order passes to the next enabled hart after
a cycle in which the first hart is granted nothing, or after its ``WEIGHT``-th
granted cycle in a row. A hart that is the only enabled one keeps it.

The store and scalar path is offered to one head a cycle. Of the ``vse8`` and
``vmv.x.s`` heads that meet every condition above but the lane set, it is the
first in the path's own round robin over harts 0 to 3, which starts at the hart
after the one granted the path last (hart 0 after reset). A register of the
west column holds that start, and it moves only with a grant of the path. Only
the offered head takes part in the greedy grant of lanes, so there the heads
compete for lanes alone. A head that keeps meeting the conditions is offered the
path before any other hart is granted it twice, and is then granted once the
weighted order lets its lanes through. A disabled hart 0 stays in the path's
order: its discarded ``vse8`` has no lanes and is granted in the cycle in which
it is offered. Its discarded ``vle8`` is in neither order. The weights act on
the lanes alone. There are four store and scalar credits, as many as the store
unit's buffer has entries. A ``vse8`` holds one until its store done notice,
and a ``vmv.x.s`` until the notice of its scalar result.

The head's lane mask is formed from the hart's base and the head's vector
length when the entry becomes the head, and formed again when the hart's base
changes.

Load port
~~~~~~~~~

Each hart has a credit counter of free beat places in its buffer, and
``mem_ld_ready[h]`` is a register that is 1 only when a beat accepted in that
cycle has a place, counting the beat that may already stand in the input
register. The input register therefore empties into its hart's buffer in the
next cycle, and a full buffer never blocks another hart. The port rotator
writes beat ``k`` into lanes ``(BASE + 16k + j) mod L``. During a base change of
hart ``h``, the load unit holds every ready at 0 until the input register is
empty, passes hart ``h``'s buffer through the rotator by the difference of the
new and old bases, and takes the new base into its own copy.

Tile boundary
~~~~~~~~~~~~~

Every tile data input is registered at the tile's pins and every output comes
from a register. ``SLOT_W`` is 34.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - edge
     - content
   * - ``clk``
     - in
     - 1
     -
     - ``core_clk`` or ``scan_clk``, from the top's clock mux
   * - ``rst_n``
     - in
     - 1
     - registered
     - synchronous reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable and clock gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``TILE_CHAINS``
     -
     - chain ends
   * - ``slot_data``
     - in
     - ``4 * SLOT_W``
     - 2
     - four grant slots, slot ``s`` in bits ``SLOT_W*s + SLOT_W-1`` to
       ``SLOT_W*s``
   * - ``lane_sel``
     - in
     - ``3 * LPT``
     - 2
     - for lane ``j`` of the tile, bit ``3j`` is valid and bits ``3j+2`` to
       ``3j+1`` give the slot that the lane executes
   * - ``load_data``
     - in
     - ``8 * LPT``
     - 4
     - the load byte of each lane, for a ``vle8`` granted at edge 0
   * - ``out_data``
     - out
     - ``8 * LPT``
     - 6
     - each lane's store byte, or element 0 for ``vmv.x.s``
   * - ``out_valid``
     - out
     - ``LPT``
     - 6
     - the byte is an active store element, or the scalar element

A slot holds, from bit 0: ``valid`` (1), ``op`` (5), ``vx`` (1), ``vm`` (1),
``vd`` (5), ``vs1`` (5), ``vs2`` (5), ``hart`` (2), ``scalar`` (8) and a
spare bit at 0 (1). A lane whose select is valid executes the slot's
operation on its element. It writes its result where the operation writes a
register and the element is active: ``vm`` is 1, or bit 0 of the hart's ``v0``
entry in that lane is 1. The top sets the lane select only for the lanes of
the slot's lane set, so the tile needs no vector length.

Each ``lane_regfile`` holds 4 harts by 32 registers of 8 bits, entry
``{hart, reg}``. Read port A takes ``vs2``, port B ``vs1`` and port C ``vd``.
The 128 entries form eight groups of 16 (registers 0 to 15 or 16 to 31 of
one hart). A group is written when ``write_enable`` is set and bits 6:4 of the
write address select it. Each group has a clock gate on that condition, ahead
of its entries' own gates, and its write data is forced to 0 while it is not
written. In a workload where each hart runs on its own lanes, only one group
of a lane then sees a clock edge or a data change. The data is gated rather
than held in a register, because a hold register would write at edge 7, while
the operand bypass and the result unit's completion (``COMPLETION_EDGES`` = 6)
assume edge 6. Bit 0 of each hart's ``v0`` entry is tapped and selected by
hart outside the read multiplexers.

Sizing parameter
----------------

``LANES_PER_TILE`` (``LPT``) sets the width of the cluster. Every width that
follows from it (lane masks, base lanes, register slices, load and store beats,
tile chains) is derived from it in the RTL package, so you change it in one
line. The memory port stays 128 bits at every value.

.. list-table::
   :header-rows: 1

   * - quantity
     - rule
     - at ``LPT`` = 4
   * - lanes ``L``
     - ``8 * LPT``
     - 32
   * - VLEN
     - ``8 * L`` bits
     - 256 bits
   * - memory beats a vector ``NB``
     - ``max(1, VLEN / 128)``
     - 2
   * - peak rate
     - ``L`` element operations a cycle
     - 32
   * - register array of a tile
     - ``LPT`` x 4 harts x 32 registers x 8 bits
     - 4,096 bits

The requirements accept 1, 2 or 4 lanes a tile once trial synthesis gives the
area. You synthesize one tile and the top at each candidate value and take the
value whose tile comes nearest 22,000 cells and whose cluster comes nearest
190,000. An estimate before synthesis gives about 10,500 cells for a 2-lane
tile and about 20,600 for a 4-lane tile, so the rule selects 4, and the RTL,
the memory interface and the spine are written for 4 from the start. The
measured counts stand in the trial synthesis run record.

The peak rate follows ``L``. At 4 lanes a tile the sustained workload runs four
harts of 8 elements each on the reset base lanes (0, 8, 16 and 24), which gives
32 element operations a cycle, which is the sign-off goal at 4 lanes a tile.

Four lanes a tile is the largest value allowed, and no logic is added to reach
the estimate of 190,000 cells. The planned size of the cluster is therefore the
count of its final layout, which the README's table gives with the run that
made it.

Floorplan
---------

Tile
~~~~

The tile outline comes from the cell area at 52% utilization. Before RTL freeze
you size it from the plan's estimate:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - cells of one tile (requirements' estimate)
     - 22,000
   * - mean cell area (estimate)
     - 0.15 um2
   * - cell area
     - 3,300 um2
   * - core area at 52%
     - 6,350 um2
   * - outline
     - about 80 x 80 um

The outline is fixed at RTL freeze from the measured cell area of the frozen
RTL, snapped to the placement grid (0.432 um by 0.54 um), and it does not
change after that: the tile's settings hold it as fixed numbers, and the
floorplan stage stops, with the cell area and the utilization that it would
need, when the cells with scan flops would fill more than 56% of it (the
placer's density target of 62% less the repair's growth of about a tenth). At the freeze the tile holds 2,647 um2 of cells after the
scan flop swap (12,041 cells at synthesis), so 52% gives a core of about
5,090 um2 and the outline is 71.712 x 71.820 um. It is smaller than the plan's
estimate because the tile synthesizes to about 0.19 um2 a cell and 12,000
cells, not 22,000. Release 2.0 holds 2,664.2 um2 with scan flops (12,171 cells
at synthesis, with the saturating operations), 51.7% of the fixed outline. The tile's signal, clock, reset and scan pins all lie on its
north edge, which faces the spine in both rows. Inside the tile the lanes are
placed side by side as columns running north to south, each with its register
file and read multiplexers, and ``tile_issue`` runs along the north edge
beside the pins.

.. figure:: figures/vis_tile.png
   :alt: The placed tile: four lane columns under the issue strip

   The placed tile, north up. A lane's cells, which are its registers found by
   name and the logic that only they drive, have the lane's colour. The cells
   of no lane are dark grey: the issue strip along the north edge, and repair
   buffers between the lanes. Drawn by ``make figures`` from the layouts of
   release 4.0's record run, commit 199b21c.

Cluster
~~~~~~~

The plan put the cluster at about 390 x 180 um. At RTL freeze it was
347.328 x 177.660 um, with a 21.6 um west column, a 19.44 um east column and
channels of 6.48 um, each sized from where the floorplan expected its units.
The placer, which is not fenced, put most of the top's cells in the spine
beside the tiles that they feed, and left both columns nearly empty (region
usage in the area-recovery record). Release 2.0 takes the outline down to
whole pitches of the chip's bump grid.

The chip's bump array is one 40 um grid, so a cluster takes a slot of whole
pitches: 347.3 um takes nine (360 um), and only a width of at most eight
pitches saves chip area. The height, 177.66 um in a slot of five pitches,
cannot lose a pitch, since the two tile rows alone are 143.64 um. The outline
is therefore 319.680 x 177.660 um, the widest whole number of 0.432 um sites
within 320 um: 56,794 um2, 8% below release 1.1, 1.8:1.

.. list-table::
   :header-rows: 1

   * - region
     - size
     - contents
   * - west column
     - 18.144 um wide, full height
     - link and control pins with their port registers and buffers, reset
       synchronizer, test clock mux, clock root and the trunk north to the spine
   * - bottom tile row
     - 4 tiles, orientation R0
     - tiles 0 to 3, north edges on the spine
   * - spine
     - 34.02 um high, between the rows
     - ``issue_spine`` banks, ``hart_queue``, ``fusion_arbiter``, return
       registers, load and store units and buses, clock taps
   * - top tile row
     - 4 tiles, orientation MX
     - tiles 4 to 7, mirrored so that their pin edges face the spine
   * - east column
     - 8.208 um wide, full height
     - memory port pins with their registers and buffers
   * - channels
     - 2.160 um between neighbouring tiles
     - nothing: the two tiles' halos

The tiles take 4 x 71.712 = 286.848 um of the width, and the columns and
channels share the other 32.832 um (60.48 um in release 1.1). Every tile pin
faces the spine, so no wire crosses a channel outside it, and release 1.1
placed no cell in its channels, whose rows the halos cut below the 6 um row
minimum: each channel is the two tiles' halos of 1.08 um. Release 1.1 kept
689 um2 of cells in its west column and 141 um2 in its east column, which at
50% need 7.8 um and 1.6 um over the full height. The west column also holds
the clock root at the southwest corner and the trunk north to the spine, and
the link wires from its north half turn into the spine at its corner with
tile 4, where a 15.12 um column left the global route a track over. It takes
18.144 um and the east column the remaining 8.208 um. The width is
18.144 + 4 x 71.712 + 3 x 2.160 + 8.208 = 319.680 um and the height
71.82 + 34.02 + 71.82 = 177.66 um. The cluster's settings hold these numbers,
and the floorplan stage stops if they do not add up to the outline or if the
spine falls below what its wires and logic need. The top's horizontal wires
run only in the spine and the columns, because the tiles block M1 to M6 and M7
is vertical.

The spine height comes from its horizontal wire count at 4 lanes a tile:

.. list-table::
   :header-rows: 1

   * - bus
     - rule
     - wires
   * - grant slots
     - 4 x ``SLOT_W`` (34)
     - 136
   * - lane selects
     - 3 a lane
     - 96
   * - load bytes
     - 8 a lane
     - 256
   * - return bytes and byte valid
     - 9 a lane
     - 288
   * - total
     -
     - 776

The horizontal layers M2, M4 and M6 have pitches of 36, 48 and 64 nm, which
gives 64.2 tracks for each um of spine height. If 60% of them carry the buses
and the rest is left to the banks' local wiring, the clock trunk and the power
straps and vias, the spine needs 776 / (0.6 x 64.2) = 20.1 um, so it was
planned at 20 um. In the first placed cluster 839 nets crossed the busiest cut
of a 20 um spine, and global routing overflowed 11,568 times, since the banks'
own wiring and the hold buffers take more tracks than the estimate left them.
The flow now sizes the spine for 920 wires, which gives 34.0 um; release 1.1
routed it with two tracks of overflow, and release 2.0's narrower cluster,
whose busiest cut after placement carries 885 nets, with none. The count takes every bus at full width along the whole spine. The
lane selects in fact thin out toward the east and the load and return buses
toward the west, so the largest cut (680 wires, at the east column) lies below
it.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ``cmd0_`` to ``cmd3_``, ``rsp0_`` to ``rsp3_``, the top chains'
       ``scan_in`` and ``scan_out``, and at its south end ``rst_n``,
       ``test_mode`` and ``scan_en``
   * - southwest corner
     - ``clk``, ``scan_clk``
   * - east
     - ``mem_ld_``, ``mem_st_``
   * - north
     - ``scan_in`` and ``scan_out`` of the top-row tiles, over each tile column
   * - south
     - ``scan_in`` and ``scan_out`` of the bottom-row tiles, over each tile column

A tile chain reaches its cluster pin over the tile on M7.

Routing layers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - signal routing
     - power
   * - tile
     - M1 to M6
     - M1 and M2 follow-pins, M5 and M6 straps, power pins on M6
   * - top
     - M1 to M7 (M7 only over the tiles)
     - M7 straps, M8 and M9 straps for power only

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - use
   * - ``core_clk``
     - ``clk``
     - 1.000 ns (1 GHz)
     - every register in the functional mode
   * - ``scan_clk``
     - ``scan_clk``
     - 10 ns (100 MHz), asynchronous to ``core_clk``
     - every register in the scan shift mode

The chip's clock distribution fixes the clock pin at the southwest corner. The
test clock mux (``clock_mux``) sits at the pin and passes ``scan_clk`` when
``test_mode`` is 1. A trunk then runs north in the west column to the spine and
east along the spine. It has one tap at each tile column, which feeds the two
tiles' ``clk`` pins and that column's spine banks. The west and east columns
hang off the trunk's two ends. Near taps are delayed to match far ones. The
top's own registers are balanced against each tile's internal insertion delay,
which the tile's timing view gives, so that a spine bank and the tile registers
that it feeds are clocked together.

.. figure:: figures/vis_cluster_clock.png
   :alt: The clock trunk from the southwest corner along the spine, its taps
         and the trees below them

   The cluster's clock tree after clock tree synthesis, over the placed cells.
   Clock cells are drawn as squares larger than the cells, and each clock net
   as straight lines from its driver to its sinks. Drawn by ``make figures``
   from the layouts of release 4.0's record run, commit 199b21c, after the
   clock tree's timing repair (the cts stage).

.. list-table::
   :header-rows: 1

   * - budget at SS
     - top
     - tile
     - cluster limit
   * - insertion delay
     - 350 ps, clock pin to tile ``clk`` pins
     - 250 ps, tile ``clk`` pin to its registers
     - 600 ps
   * - skew
     - 50 ps between the top's taps
     - 50 ps planned (limit 80 ps)
     - 100 ps

Clock buffers, clock gates and flops are LVT, except the tile's register
file entry flops, which are RVT. With RVT clock cells the review of the plan
estimated about 624 ps from the pin to a far flop, over the 600 ps limit. An
entry flop holds its data for many cycles and its read path has over 100 ps
of slack, so its leakage (about 27 nW at SS in LVT, 3 nW in RVT) counts for
more than its clock-to-output delay. Clock gates are the kit's ICG behind the
``clock_gate`` wrapper, with the test enable on ``scan_en`` straight from its
port, at both levels of the register file's gating.

The tree builder legalizes its buffers as cells of no region, and the
legalizer keeps such cells out of the lanes' regions, which put half of the
tile's leaf buffers in the issue strip, up to 57 um from their registers. The
tile's tree stage therefore moves each of its buffers to the centre of its
loads, into the region that they stand in, and legalizes again.

In the tile, each register file entry gate (ICGx2) drives its eight flops
directly, and each group gate (ICGx8DC) drives its sixteen entry gates
directly. The tree stage sizes a gate whose loads are all clock gates as a
group gate and builds no tree behind it, so that the group gate stands where a
leaf buffer would. A tree behind it would clock the entries a whole buffer
level after the other registers, against the insertion and skew limits.

Synthesis infers no clock gates behind the test clock mux, so the top
instantiates its own for the wide storage that is written rarely. Each gate's
enable comes from registers or a port through a few gates, because it must
meet the gate's setup ahead of the clock edge. Gated registers have no reset.

.. list-table::
   :header-rows: 1

   * - unit
     - gated group
     - enable
   * - ``hart_queue``
     - link register
     - ``cmdN_valid``
   * - ``hart_queue``
     - each queue entry
     - link register valid and the write pointer
   * - ``hart_queue``
     - head entry, head lane mask
     - a new head, or a base change for the mask
   * - ``fusion_arbiter``
     - slot fields of each hart, lane slots
     - the hart's grant, any grant
   * - ``result_unit``
     - each response buffer entry
     - a free entry at the tail with a head waiting, or a scalar result
   * - ``result_unit``
     - response link data
     - the head entry leaves
   * - ``issue_spine``
     - slot body of each slot in each column bank, east lane slots
     - the slot's valid bit, a load grant
   * - ``load_unit``
     - input register, each hart's buffer in groups of one beat's lanes, lane
       output register
     - ``mem_ld_valid`` or a move, a write that touches the group, a load grant
   * - ``store_unit``
     - input register, each store buffer entry, ``mem_st_`` output register
     - a store or scalar result, a push at the entry, a new beat

The spine's load and return byte banks load in every cycle and are not gated.

You must clock the top's port registers in the west and east columns within
40 ps of the mean of the top's own registers, at SS and at FF. Sign-off holds
them to 5% of the period (59 ps) from that mean, and the two groups hang off
opposite ends of the trunk, so the 40 ps leaves room for the difference between
the corners.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clock at the registers
     - paths timed
   * - ``func``
     - 0
     - 0
     - ``core_clk``
     - functional paths, setup at SS, hold at SS and FF
   * - ``shift``
     - 1
     - 1
     - ``scan_clk``
     - scan paths from ``scan_in`` through the chains to ``scan_out``

Each mode sets ``test_mode`` and ``scan_en`` by case analysis. Both reach the
clock mux select, the scan flops and the clock gates through buffers only, so
the case value reaches every one of them. Only one clock reaches the registers
in each mode, so there is no crossing between ``core_clk`` and ``scan_clk`` to
constrain. ``rst_n`` is the only asynchronous input, and its path to the
synchronizer's first stage keeps a maximum-delay bound in place of setup and
hold checks (see Constraints and port budgets).

A capture cycle (``test_mode`` 1, ``scan_en`` 0) is not a mode of its own. It
clocks the functional paths from ``scan_clk`` at 10 ns, more than eight times
the functional period, through the same tree below the mux, so the ``func``
mode's setup and hold checks cover it.

Timing budgets
--------------

The core clock period is 1,000 ps. Setup uncertainty is 35 ps, which leaves
965 ps for a register-to-register path, and hold uncertainty is 8 ps.
Sign-off adds 5% derates on cells and nets.

.. list-table::
   :header-rows: 1

   * - path
     - from
     - to
     - cycles
     - note
   * - grant loop
     - queue heads, scoreboards, load bits, credits
     - grant registers
     - 1
     - inside the west column, with no east-end state in the loop
   * - spine stage
     - grant registers
     - spine banks
     - 1
     - up to about 360 um east, to the east column's bank
   * - spine to tile
     - spine bank
     - tile input registers
     - 1
     - short, but hold-critical
   * - return
     - tile output register
     - return bank, then store unit input
     - 1 each
     - up to about 330 um east
   * - notices and credits
     - east column
     - west column
     - 1
     - registered at both ends

The grant loop must close in one cycle at the west end. The arbiter therefore
reads only registers of the west column, and the load-available bits and the
store and response credits are kept there too.

Five notices cross from the east column to the west column: load arrival (one
bit for each hart), store done, the scalar result of ``vmv.x.s``, the store and
scalar credits that these two return, and the acknowledgement of a base change.
Each leaves a register of the east column with no logic after it and is taken
by a register of the west column with no logic before it, so the wire across
the cluster has a cycle of its own and the placer can keep each register beside
the logic that it serves. The logic ahead of each east register is kept within
about half a cycle. The store unit therefore takes the hart's base into a
register together with the returned bytes, so the scalar byte is a single
select away from a register. The west registers add one cycle to every notice.
The workload's rate does not depend on them, because its ``vmacc`` instructions
take no credit and wait for no notice.

The spine has room for one stage. Grant to operands in the farthest lane takes
3 edges, with the spine bank at edge 1, the tile input registers at edge 2 and
the operand registers at edge 3, against the limit of 5. The two spare edges
are kept for a read decode stage in case the 128-entry read multiplexer does
not close, and no second spine stage is planned. The west column and the far
taps share only the trunk's first segment, so the spine stage gets little
common-path credit. You budget the cluster's 100 ps of skew and the derate of
the uncommon clock branches against it.

Spine to tile paths share the trunk up to their tap, but the tile's own tree
(about 250 ps) is uncommon on the capture side, which makes these paths
hold-critical by up to about 90 ps. Hold buffers go in the spine. The
specification keeps 5 ps of flat hold at FF in both modes, and the own flat
timing check fails below it. The tile repairs
hold to 10 ps and the top to 8 ps, because flat timing reads hold inside a
block a few ps worse than the block alone, and sign-off's extraction reads a
little worse than the layout flow's.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the top's registers. The time
left inside the cluster is the period less the outside delay and the setup
uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - outside delay
     - inside budget
   * - ``cmd*``, ``rsp*`` (the cores are adjacent)
     - 470 ps
     - 495 ps
   * - ``mem_ld_*``, ``mem_st_*`` (shared memory is across the cluster row)
     - 590 ps
     - 375 ps

The inside budget holds the port buffer, the wire and the port register's setup
or clock-to-output, and the port register's own offset from the mean (up to
40 ps) comes out of it. ``rspN_ready`` and ``mem_st_ready`` drive their output
register's advance without a register, so that path must fit in the same
budget.

Constraints and port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each level has one constraints file for each mode
(``constraints/LEVEL.MODE.sdc``), in ps and fF. Each sets its mode's clock with
35 ps of setup and 8 ps of hold uncertainty, 5% early and late derates on
cells and nets, a ``BUFx4_ASAP7_75t_R`` driver on every input, the loads below,
and every port delay from the mean clock arrival at the registers. Every
minimum delay is 0.

=====  ==========================================================  ================================
mode   clock                                                       case analysis
=====  ==========================================================  ================================
func   ``core_clk``, 1,000 ps, on ``clk``                          ``test_mode`` 0, ``scan_en`` 0
shift  ``scan_clk``, 10,000 ps, on ``scan_clk`` (tile: ``clk``)    ``test_mode`` 1, ``scan_en`` 1
=====  ==========================================================  ================================

================================================  =========  ==========  ======
cluster ports                                     func (ps)  shift (ps)  load
================================================  =========  ==========  ======
``cmd*``, ``rsp*``                                470        4,000       4 fF
``mem_*``                                         590        4,000       8 fF
``rst_n``, test control, scan ends, idle clock    470        4,000       4 fF
================================================  =========  ==========  ======

``rst_n`` is the only exception, with the idle ``scan_clk`` in the functional
mode. Its path to the synchronizer's first stage must take at most one period
of the mode's clock, outside delay included, so that the reset's length in
cycles holds to within one. The constraint is ``set_max_delay`` with
``-ignore_clock_latency`` and no hold check. Its launch is the input delay,
which counts from the registers' mean clock arrival ``M``, and the first
stage is a register of the same tree, clocked within the skew of ``M``. The
option drops only the capture's latency, so the bound is the period plus
``M``, both counted from the clock's source. Each SDC derives ``M`` from the
layout at the session's corner (0 before the tree), so the bound reads the
same one period at every corner. ``scan_clk`` reaches only the test clock mux
in the functional mode and takes the same bound.

On release 3.0's layout at SS, ``M`` is 504 ps and the bound 1,504 ps. A
bound of the period alone, 1,000 ps, counted the launch from ``M`` and the
capture from the source, and would have left 504 ps less than one period.

The tile's budgets are the top's share of each boundary path at SS, with
100 ps of margin, rounded up to 10 ps:

==========================================  ==================  ==================
top's share (ps)                            input, edge 1 to 2  output, edge 6 to 7
                                            and 3 to 4
==========================================  ==================  ==================
bank clocked against the tile's mean        50 late             50 early
bank clock-to-output (DFFHQNx2, 8.5 fF)     86
repeater and 50 um of channel wire          80                  80
hold buffers in the spine                   60
bank setup                                                      23
5% derate                                   14                  8
sum, with margin                            290, **390**        161, **270**
==========================================  ==================  ==================

The tile keeps 575 ps from its input pins to its registers, and 695 ps from its
output registers to its pins. Scan ends take the top's 470 ps outside delay
and about 100 ps of M7 over the tile (600 ps in func), or 4,000 ps and 200 ps
(4,200 ps in shift, for every tile port). The minimum of 0 holds because the
spine's hold buffers keep the bank's earliest arrival at the tile pin no
earlier than the tile's mean clock, and the tile keeps its own 5 ps on top.
Tile outputs carry 8 fF, about 45 um of channel wire at 0.17 fF/um and a bank
input.

Power grid and IR drop
----------------------

VDD and VSS bumps form a checkerboard at 40 um pitch over the whole cluster,
written once as a fixed bump map that follows the package plan. Bumps of one
rail lie about 57 um apart on the diagonals, so no point of the cluster is more
than 40 um from a bump of each rail. The grid is built from the bump map, and
the drop analysis is fed only from it.

The map keeps the package grid's phase: bump (i, j) stands at
(13.664 + 40 i, 8.830 + 40 j) um from the cluster's southwest corner, carries
VDD where i + j is even and VSS where it is odd, and every 16 um pad lies
within the die. The 319.680 x 177.660 um outline holds eight columns by five
rows. The map is not centred on the outline, so clusters placed at a 320 um
pitch share one array, and each bump keeps the rail that it had in release
1.1. ``flow/bumps/make_bumps.py`` writes the map and the drop analysis's feed
points, and the own bump check holds the committed files to this rule.

.. list-table::
   :header-rows: 1

   * - layer
     - level
     - direction
     - use
   * - M9
     - top
     - vertical
     - straps across each bump's 16 um landing pad
   * - M8
     - top
     - horizontal
     - dense straps
   * - M7
     - top
     - vertical
     - straps over the whole cluster, reaching the tiles' M6 straps
   * - M6
     - tile
     - horizontal
     - straps and the tile's power pins
   * - M5
     - tile
     - vertical
     - straps
   * - M1, M2
     - tile and top rows
     - horizontal
     - follow-pins on the cell rows

The same tile grid serves all eight instances, mirrored or not. In the spine
the M5 and M6 straps are kept sparse, because the buses need those tracks, and
they count in the spine's 40% reserve.

The requirements limit static drop to 3% of the supply on each rail at 1.25
times the peak workload's power. Static drop is linear in current, so this
equals 2.4% at the workload's own power, which sign-off measures at SS. A tile's
cells see the top's drop at the tile's pins plus the tile's own drop, so the
two levels share the 2.4%:

.. list-table::
   :header-rows: 1

   * - share
     - from
     - drop
     - at 0.63 V
   * - tile
     - its M6 power pins to its cells
     - 0.8%
     - 5.0 mV
   * - top
     - the bumps to the tiles' pins and the top's cells
     - 1.6%
     - 10.1 mV
   * - cluster
     - the bumps to every cell
     - 2.4%
     - 15.1 mV

The top takes the larger share because it carries the current of all eight
tiles and its own cells from the bumps through M9, M8 and M7, while a tile
spreads an eighth of that current over its own M5 and M6 mesh.

The register file read multiplexers are each tile's densest switching and its
worst congestion. Straps over them lower the drop there but take the M5 and M6
tracks that the multiplexers need. You set the strap pitch over the lane
columns from the tile's 0.8% share and the router's congestion at global
routing, and the run records give the pitches that were tried.

Test
----

Every register is scannable, and all reset is synchronous, because the kit's
scan flop has no asynchronous reset.

.. list-table::
   :header-rows: 1

   * - rule
     - value
   * - longest chain
     - 350 flops at most
   * - balance
     - every chain of the cluster at least 90% of the longest
   * - chains of a tile
     - ``ceil(flops / 350)``, so 14 chains of about 336 flops at about 4,700
       flops with 4 lanes
   * - chains of the top
     - as many as the top's own flops need at a length within the balance

Tile chains end at the tile's ``scan_in`` and ``scan_out`` ports, which the RTL
declares ``TILE_CHAINS`` wide, and continue to cluster pins on the north and
south edges. The top's own chains stay in the top and end on the west edge.
``scan_en`` and ``test_mode`` are not registered. They reach the scan flops, the
clock gates' test enables and the clock mux through buffers only, and
``scan_en`` gets its own buffer tree. No chain ends on a synchronizer's first
stage, because sign-off's crossing check fails a chain that does.

Chains are stitched by location at placement and ordered again once the
clock tree stands. Flops that share a clock net stay together, and along each
chain, in windows of about 48 flops, they run from the latest clock arrival at
FF to the earliest. A hop whose hold slack is still under 10 ps at FF gets a
lock-up latch (``DLLx1``) clocked by the launching flop's clock. It opens
while that clock is low, so the shifted bit reaches the next flop half a cycle
after the edge. Most such hops go between two register file entries, whose
clock gates add about 20 ps between their early and late delays at FF, which
no ordering removes. A latch adds no bit to a chain and does not invert.

To shift, you set ``test_mode`` and ``scan_en`` to 1 and pulse ``scan_clk``
once for each flop of the longest chain.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a later functional fix can be made by
a change of the metal layers alone. The fixes that this block is likely to
need are small:

.. list-table::
   :header-rows: 1

   * - change
     - example
     - spares it takes
   * - a decode term
     - an operation code or hart number added to a select or a write enable
     - NAND2 and NOR2, or the AND-OR
   * - an inverted enable or polarity
     - a ready, valid or mask bit of the wrong sense
     - inverter
   * - a multiplexer select
     - a result or operand taken from another source
     - AND-OR (``AO22``), with an inverter for the select
   * - a delayed or registered signal
     - a flag or select one cycle later, or a long wire rebuffered
     - flop, buffer

A group holds one of each: ``NAND2x1``, ``NOR2x1``, ``INVx1``, ``BUFx2``,
``AO22x1``, a ``TIELOx1`` that holds every input of the group low, and a scan
flop (``SDFHx1``), seven cells. Groups stand on a regular grid over each
level's rows:

.. list-table::
   :header-rows: 1

   * - level
     - grid
     - groups
     - cells
   * - tile
     - 4 x 4 over the lanes, one over each lane's column in four rows, and a
       row of 4 in the issue strip
     - 20
     - 140, about 1% of the tile's cells
   * - top
     - the spine in two rows of 18, and the columns beside the tile rows: 3
       above and 3 below the spine in the west column, 3 and 2 in the east
     - 47
     - 329, about 1% of the top's cells

The placement stage puts the groups in after the first global placement,
legalizes them with the rest and fixes them there. The gates and the tie cell
are untouchable, with open outputs. A spare flop is not, since an untouchable
flop stops the clock tree builder. It takes the free clock of the nearest
register whose clock no gate drives, so that the tree hangs it on its
region's leaf, the scan enable of the nearest flop and its own tie cell on
``D``, and the chains are stitched through it by location with the other
flops. Every register thus stays scannable, and the chains keep within 350
flops and 10%. A spare flop loads 0 at every functional clock and drives only
the next scan input. In the cluster, the spine's groups keep 8 um off its
busiest vertical cut, and the columns' groups out of the spine's height, where
the link and memory wires turn into the spine: a group in either place pushed
the global route over by a track or two.

``make spare-list`` writes each level's list of spares (name, cell, place,
orientation, group) from its final layout into ``doc/spares/``. For a
metal-only change, the list of the changed layout also gives each used
spare's function and the net on each of its pins (``scripts/spare_list.py
--eco``), as release 2.1's did. The own checks
hold the spares to the placed layout through every later stage (no spare
removed, moved, resized or turned, and no gate output loaded), and the
committed lists to the final layouts; the hand-off carries the lists.

Reset
-----

``rst_n`` is active low and asynchronous at the pin. A two-stage synchronizer
(``sync_cell``) in the west column takes it into ``core_clk``, and the result is
distributed as a synchronous reset through four register stages to the far
tiles and the east column. It is the only reset of the cluster. ``scan_clk``
has no reset, and a reset during shift has no defined effect.

.. list-table::
   :header-rows: 1

   * - what the reset must cover
     - cycles of ``clk``
   * - synchronizer
     - 2
   * - distribution to the farthest registers
     - 4
   * - issue pipeline, edge 0 to edge 8
     - 8
   * - sum
     - 14

The reset must pass the synchronizer and the distribution registers, and must
then stay active while the issue pipeline empties, so that nothing granted
before the west column entered reset reaches a stage after that stage has left
reset. The sum is 14 cycles, and the Reset section of Interface of vis_cluster
sets the minimum at 16 cycles with ``clk`` running, which leaves 2 cycles of
margin. The same section gives the edges at which the ports open after
``rst_n`` rises.

The internal reset is the register behind the synchronizer in the west
column. It is active from the third edge after ``rst_n`` falls, or from the
fourth when the synchronizer's first stage misses the fall at the first edge.
The port registers of both columns take the synchronizer's output directly, so
every ready and valid output is 0 from the same cycle. The east port registers
leave reset one edge after the west ones, together with the east units that
they serve, so no port accepts or offers a transfer while the logic behind it
is in reset.

A reset alone clears every queue, buffer, scoreboard, credit and pending
response, and returns the configuration registers to their reset values.
Vector register contents are unspecified after it. There is no functional
transfer between ``core_clk`` and ``scan_clk``, so the only reset to test
alone and together is ``rst_n``.

Column derivative
-----------------

The column variant lays out the same RTL, constraints and targets for the
accelerator's second die, which stacks the cores, the clusters and shared
memory from south to north. There a cluster takes a slot of five by eight
bump pitches (200 x 320 um), its core and result links on the south edge,
its memory port on the north edge and its clock pin at the southwest corner.
The row variant, release 4.0's floorplan, stays the default product. Both are
built from one checkout: a variant's settings stand in
``flow/LEVEL/column.tcl`` beside the level's own, and its layouts in
``build/vis_tile-column`` and ``build/vis_cluster-column``
(``make ... VARIANT=column``).

Tile of the column variant
~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline stays 71.712 x 71.820 um. Every signal pin stands on the east
edge, which faces the vertical spine in the west column (R0) and, mirrored,
in the east column (MY). The pins lie on M4, the one horizontal layer that
carries no power (M2 holds the rails, M6 the straps and power pins). Its
1,496 tracks along the edge give the 247 pins about six tracks each, so the
pins keep the row variant's gap of two tracks. Each lane's pins stand beside
its stripe in the spine bank's order from south to north: its slot
(``slot_data[34j+33:34j]``), ``lane_sel``, ``load_data``, ``out_data`` and
``out_valid``. ``clk``, ``rst_n`` and ``scan_en`` stand at mid-height, facing
the spine's tap for the tile row. A mirrored tile keeps every pin's height,
so tiles ``k`` and ``k+4`` offer their shared bank the same pin rows.

``tile_issue`` runs as a 5.40 um strip along the east edge, and the four
lanes lie beside it as stripes running east to west, lane 0 in the south.
Each lane then meets the strip and its own pins over its whole height, and
its read multiplexers' wiring runs on the horizontal layers. Lane columns
beside the strip were also laid out, and the stripes gave the lower global
route congestion and better slack (see the column derivative's record in
``runs/``).

The grid keeps the rails on M1 and M2, the M6 straps and the M6 power pins.
On M5, single VDD and VSS straps alternate at 1.35 um (each net at 2.7 um),
symmetric about the tile's vertical centre line, so that an MY copy shows the
top the same straps and pins. Each scan chain takes an east to west band of
the tile and starts and ends on the east edge.

.. figure:: figures/vis_tile-column.png
   :alt: The placed column tile: four lane stripes beside the issue strip

   The placed tile of the column variant, north up. A lane's cells have the
   lane's colour, the issue strip along the east edge and repair buffers are
   dark grey.

Cluster of the column variant
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Tiles 0 to 3 stand in the west column from south to north, as drawn (R0),
and tiles 4 to 7 in the east column, mirrored about their vertical axis
(MY), so that tiles ``k`` and ``k+4`` face each other across the spine and
share its bank at each tile row. The outline is 178.416 x 319.680 um, within
the slot's 200 x 320 um:

.. list-table::
   :header-rows: 1

   * - part
     - size
   * - west and east tile columns
     - 71.712 um each
   * - spine
     - 34.992 um wide
   * - south row (links, control, arbiter, results, clock root)
     - 17.280 um high
   * - four tile rows and three channels
     - 4 x 71.820 + 3 x 2.292 um
   * - north row (memory port)
     - 8.244 um high

The spine's width comes from the wires that cross its busiest cut. Its buses
run north on M3, M5 and M7, where the M5 and M7 straps run beside them and
take their tracks. The first column placement put 902 nets across the busiest
cut (928 after repair), as many as the row variant's spine carries, so the
spine is sized for the row variant's 920 wires:

.. list-table::
   :header-rows: 1

   * - layer
     - tracks per um
     - share for the buses
     - bus tracks per um
   * - M3 (36 nm)
     - 27.8
     - 0.5, the rest for the spine's own cells
     - 13.9
   * - M5 (48 nm)
     - 20.8
     - 0.929, after 0.12 um strap pairs at 5.4 um
     - 19.35
   * - M7 (64 nm)
     - 15.6
     - 0.881, after 0.544 um strap pairs at 10.8 um
     - 13.77
   * - total
     - 64.2
     -
     - 47.0

At 60% of those tracks, 920 wires need 920 / 47.0 / 0.6 = 32.6 um, and the
two tiles' halos of 1.08 um bring it to 34.78 um. The spine takes 34.992 um,
81 sites of 0.432 um. The height is four tiles, three channels and the two
rows. Every stacked tile has its pins on the horizontal layers M4 (48 nm)
and M6 (64 nm), so each tile's origin must lie a multiple of 0.192 um above
tile 0 to keep those pins on the top's tracks. A 2.160 um channel (the row
variant's) would put tile 1 73.980 um above tile 0, off that grid; a 2.292 um
channel gives a tile pitch of 74.112 um (386 steps). The south row is then
17.280 um (90 steps) and the north row takes the remaining 8.244 um, 1,184
cell rows in all. The outline's area is 57,036.0 um2, and the column
variant's own goal is at most 57,040 um2, under the locked 61,706.3 um2. The
row variant's goal of 56,800 um2 would cap the spine at 34.25 um.

The links, ``rst_n``, ``test_mode``, ``scan_en`` and the top's own scan
ends stand on the south edge on M3, with ``clk`` and ``scan_clk`` at the
southwest corner, and the memory port on the north edge on M3, loads before
stores. Pins on both edges keep clear of the M5 straps, so that each edge
row's rail keeps its via stacks. Each tile chain's ends stand on M7 over
their own tile beside the spine, on the south edge for the two southern tile
rows and on the north edge for the others. The arbiter, the hart queues, the
configuration, the results and the reset synchronizer are placed in the
south row and the spine's southern half, where the grant loop closes on
registers of the south row and the spine's south end. The load and store
units are placed in the spine's northern half, next to the north row and
the memory port's pins. Notices and returns run about 300 um along the spine and
are registered at both ends, as in the row variant.

.. figure:: figures/vis_cluster-column.png
   :alt: The placed column cluster: two tile columns about a vertical spine

   The placed cluster of the column variant, north up, coloured by unit as
   the row variant's picture.

The clock root and the test clock mux stand at the southwest corner. The
trunk runs east along the south row to the spine's south end and north up
the spine to its middle, where two branches feed the midpoints of tile rows
0 and 1 and of rows 2 and 3. Each branch feeds a tap for its two tile rows'
four tiles and their banks, the north row hangs off the northern branch and
a return branch feeds the south row. Each tile's ``scan_en`` pin has a
buffer of its own beside the pin, because case analysis holds ``scan_en``
constant in both modes and the repair never sees the slew on its nets.

The column variant balances its taps in its own way, from the settings in
``flow/vis_cluster/column.tcl``:

* Before the tree is built, each clock gate with a tree of its own (more
  than eight registers) moves to the middle of its registers. The placer
  leaves such gates beside the logic of their enables; the store port's
  input gate stood 97 um and the load port's 175 um, at the northwest
  corner, from their registers, behind trees of up to four levels.
* The taps and gates are balanced on placement estimates that follow the
  kit's extraction rules, with the trunk's own nets counted as clock nets.
  The kit's wire values put them 83 to 105 ps later than the final
  extraction, by amounts that differ by 22 ps from one tap to another.
* Each tap or gate counts by its latest register, and a tile by its latest
  register as flat timing sees it: the view's clock tree path at the slew
  that reaches the tile's ``clk`` pin, with the constraints' late derate.
* The four tile rows' taps take the same number of delay buffers, so their
  ``clk`` pins keep the few picoseconds of spread that the trunk gives them.

The own clock tree check at SS then reads the tiles' ``clk`` pins within
3.1 ps of each other, an insertion delay of 521.6 ps and 39.8 ps of skew
across the cluster. The record of the column clock trunk gives each layout
that decided this, with the figures before and after.

.. figure:: figures/vis_cluster-column_clock.png
   :alt: The column cluster's clock trunk from the southwest corner up the
         spine, its taps and the trees below them

   The column cluster's clock tree after the cts stage, drawn as the row
   variant's. Drawn by ``make figures`` from the layouts of commit 98f04c8.

Power grid and bumps of the column variant
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid keeps the row variant's layers, widths and pitches. Its M8 and M9
straps follow the column variant's own bump map. The second die sets its 32
clusters side by side in one band at a 200 um pitch, five bump pitches, so a
single checkerboard over the band would give every second slot the opposite
rail at each bump. Its package plan therefore repeats the slot's own pattern
in every slot, and the bump map holds it: within the 200 x 320 um slot the
bumps stand on a 40 um grid, five columns by eight rows, centred in the slot,
with VDD where ``i + j`` is even. The cluster is centred in its slot, so bump
(i, j) stands at (9.208 + 40 i, 19.840 + 40 j) um from the cluster's
southwest corner, and every 16 um pad lies within the die. At each slot edge
two bump columns of one rail meet. M9 starts with a VSS strap, so that the
west strap under each VSS pad of the first column lies on the die. The tiles
of both columns connect to the same M7 straps through their M6 pins.

Verification and sign-off
-------------------------

The self-checking testbench is written from the interface document, without
the RTL, so that its checks follow the document and not the design it
verifies. It drives the cluster at its ports and
tests the tiles where they stand, so each tile's power comes from the
cluster's workload. It has twelve runs: ``workload``, ``random`` with two
seeds, ``lanes``, ``reset``, ``restart``, ``rebase``, ``disable``, ``discard``,
``backpressure``, ``memory`` and ``order``. The ``restart`` run starts from
random register contents and resets at the minimum length. The ``workload`` run has all four harts issue multiply-accumulates
on random data across all lanes every cycle, prints ``FIGURE ops_per_cycle``
from its steady window, and gives the activity for power.

Both levels are signed off by the ``signoff`` command, the tile first, because
the cluster's check of its levels needs the tile's pass:

.. code-block:: sh

   signoff run signoff/vis_tile.toml
   signoff run signoff/vis_cluster.toml

``make signoff`` rebuilds both levels from a clean checkout and runs the
command and the project's scripts. The scripts measure what the command does
not:

.. list-table::
   :header-rows: 1

   * - script
     - what it measures
   * - flat timing script
     - setup at SS and hold at SS and FF across both levels, with each tile's
       own parasitics, and at least 5 ps of hold at FF
   * - clock script
     - insertion delay and skew over the whole cluster and within a tile
   * - SLVT share script
     - SLVT share over all cells (25% at most)
   * - floorplan check
     - tile utilization, channel widths, pin sides, routing layers, chain
       lengths and balance
   * - scan shift simulation
     - a pattern shifted through every chain of the final netlist
   * - four-state reset simulation
     - no control output unknown after reset, on the final netlist

On every landing, CI runs the command's lock, design and bench checks, its
early checks on each level, and the floorplan check.

Releases
~~~~~~~~

Release 1.0 is the design as frozen. Release 1.1 added the saturating add and
subtract (operations 24 to 27) as a functional ECO on release 1.0's routed
layouts. Release 2.0 carries release 1.1's function in ``rtl/``, ``model/``
and ``tb/`` and lays it out anew. Its testbench and model are release 1.1's
and are locked for the release: a fault found in them is listed in
``signoff/pending`` with its failing case, not mended.

The testbench keeps the twelve runs. Run ``lanes`` takes every
saturating operation through operand pairs at and across the ends of its
range, by vector, by scalar and under a mask, so that each pair reaches every
lane of tile 0. It also checks dependent chains, the latency against
``vadd`` and side-by-side issue. The four operations are part of the random
mix of every run that draws one. Run ``discard`` discards them while hart 0
is disabled and checks that operation 28 still returns ``error``.

Release 2.1 was metal revision 1 of release 2.0's cluster: the change of
function that ``doc/interface.rst`` gives (an unlisted configuration address
returns ``error``, and ``PARAMS`` carries ``REV`` = 1) was made from eight
spare gates in the masks M2 to M4 and V1 to V3 alone, by an ECO stage on
release 2.0's routed cluster. Its patches, stage and checks stand at its
commit, 962c48f. From release 3.0 the change is part of ``rtl/``, ``model/``
and ``tb/``, and both levels are laid out anew from them.

Release 3.0 is a low-power derivative of release 2.1 with the same function
at every port, ``PARAMS`` included, and the same outlines, pins, pin order,
bump map and grid. Its testbench and model are release 2.1's and are locked.
The register file gates each group of entries on its writes (see Tile
boundary) and its entry flops are RVT, both levels are laid out anew, and the
sign-off configurations carry the release's own power goals: the tile at most
3.00 mW and the cluster at most 32.5 mW at the workload, at SS.

Release 3.0.1 carries release 3.0's masks unchanged, with a stronger
testbench and model that the next release takes as locked. Beside the twelve
runs, the sign-off configurations list the project's faults in
``tests/faults/``: deliberate bugs in the unlisted-address decode, in ``REV``
and in the register file's group gating, each of which must fail the bench.
The testbench limits (``tests/weaknesses.rst``) list every surviving mutant
of the draws made for this release with its cause. The bench counts clock
edges of ``clk``, or of ``scan_clk`` while ``test_mode`` is 1, and passes at
a 1.000 ns clock as well as at 1.176 ns.

Release 4.0 is the 1 GHz grade. It keeps release 3.0's function at every
port, ``PARAMS`` included, the same outlines, pins, pin order, bump map and
grid, and release 3.0.1's locked testbench and model. The load unit forms each
hart's accept from that hart's own ready, so that the hart field reaches the
beat counts through a compare and not through a select of the readies; the
unit was proved equal to release 3.0's. The tile's clock tree stage places
each buffer among its loads inside their region. ``core_clk`` is
1.000 ns in the design descriptions and in both levels' functional
constraints, the bound on ``rst_n`` and ``scan_clk`` is restated as above, and
both levels are synthesized and laid out anew at that period. The sign-off
configurations carry the release's own goals: a period of at most 1.000 ns,
and workload power at SS at 1 GHz of at most 2.80 mW for the tile and
32.5 mW for the cluster, so that eight tiles and the top's own cells (about
10.1 mW) fit. Release 3.0 stays the 850 MHz grade.

Release 5.0 adds the column variant, release 4.0's cluster laid out for the
second die (see Column derivative). Its RTL, function, constraints, targets,
testbench and model are release 4.0's. The row variant stays release 4.0's
product bit for bit, and one ``make signoff`` builds and signs off both
variants' four layouts. The column variant's sign-off configuration is the
same file with ``-D suffix=-column``, so the same locked limits bind it, and
its own outline goal is at most 57,040 um2.

Release 6.0 changes the function of both products: the store and scalar path
has the round robin of its own that the Grant section gives, and ``PARAMS``
carries ``REV`` = 2. Both clusters are laid out anew with release 5.1's flow,
and both tiles keep release 5.1's layouts. The testbench is no longer locked
and holds each hart's wait for the path in runs ``lanes`` and ``discard``.
Release 6.1 keeps release 6.0's layouts of all four levels, and the model
answers ``REV`` = 2. It changes how the timing views are written: every
view times the inputs of a gate that carry one net one by one, as the
sign-off and the flat timing time them, and the cluster's views add 3 ps to
each setup, hold, recovery and removal arc, for paths on which a view reads
less than graph-based timing (the view accuracy record in ``runs/`` gives
both causes). Release 5.1 rebuilt only the column cluster's clock tree (see
Column derivative).

The numbers in this document are derived from the requirements and the plan's
estimates. None of them was measured, and the measured figures are in the run
records and the README's table. The pictures are drawn from the layouts that
their captions name.
