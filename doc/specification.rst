Gilgit-VIS specification
========================

Gilgit-VIS is the shared vector issue and lane cluster of an inference
accelerator. Four scalar RV32 cores send it decoded element-wise integer RVV
instructions with 8-bit elements, and the cluster executes them on ``L`` lanes
of 8 bits. It is built in ASAP7 at 850 MHz as two levels: the lane tile
``vis_tile``, hardened once and placed eight times, and the cluster top
``vis_cluster``, which holds the issue logic, the memory interface and the
tiles. What the cluster does at its ports is given in the interface document
(doc/interface.rst). This document gives how it is built.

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
     - two-entry skid register behind the link register, 4-entry queue of
       pre-decoded packets, head lane mask
   * - ``config_regs``
     - 1
     - west column
     - base lanes, weights and enables; serves configuration packets at hart
       0's head; runs the base change sequence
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
     - first execute stage (product, logic, shift, compare); load unit output
       register at the east end reaches the spine at edge 3 and the tile input
       at edge 4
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
and grants a hart's head where all of these hold: the hart is enabled; no
register that the head reads or writes is pending; for ``vle8``, the hart's load
vector has arrived; for ``vse8`` and ``vmv.x.s``, a store and scalar credit is
free and no other such instruction is granted in the cycle; a response slot of
the hart is free; and the head's lane set is disjoint from the lane sets
already granted in the cycle. All of these inputs are registers of the west
column. Load arrival is a bit for each hart, set by a registered notice from
the east column and cleared at grant. A configuration packet at hart 0's head
is served by ``config_regs`` and takes no lanes.

Tile boundary
~~~~~~~~~~~~~

Every tile input is registered at the tile's pins and every output comes from
a register. ``SLOT_W`` is 34.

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
     - for lane ``j`` of the tile, bits ``3j+2`` to ``3j``: valid, and the slot
       that the lane executes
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
Each entry has its own clock gate. Bit 0 of each hart's ``v0`` entry is tapped
and selected by hart outside the read multiplexers.
