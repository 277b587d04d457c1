Saturating add and subtract as a functional ECO
===============================================

Release 1.1 adds the operations 24 to 27 (``vsaddu``, ``vsadd``, ``vssubu``
and ``vssub``) to the routed databases of release 1.0, at both levels, without
a new layout. The RTL, model and bench changes are the patches in
``eco/saturate``, which make applies to a copy of the sources in
``build/saturate``. Each level's ECO is the stage ``flow/eco.tcl`` on that
level's ``final.odb`` of release 1.0. Both ECO layouts passed every layout,
logic and timing check of the sign-off command at the first whole run of each,
with no start cell moved.

Registers whose next state changes
----------------------------------

These were worked out from the RTL change before any patch was made, and the
ECO takes exactly these (``eco/saturate/vis_tile.registers`` and
``vis_cluster.registers``). Sign-off's ``equiv`` and ``rtl`` checks on the ECO
netlists show that no other register changes.

.. list-table::
   :header-rows: 1

   * - level
     - registers
     - count
     - why
   * - tile
     - ``gen_lane[*].alu.operand_write``
     - 4
     - the register-write decode takes operations 24 to 27
   * - tile
     - ``gen_lane[*].alu.execute_result[*]``
     - 32
     - the first execute stage's value takes the saturated sum or difference
   * - cluster
     - each hart queue's ``fifo_entry[*].stored`` and ``head`` bits 63
       (``vector``), 60 (``error``), 56 (``reads_vs1``), 55 (``reads_vs2``), 53
       (``reads_v0``) and 52 (``writes_vd``)
     - 144 (4 harts x 6 registers x 6 bits)
     - the pre-decode counts operations 24 to 27 as lane operations that
       read ``vs1`` (unless ``vx``), ``vs2`` and ``v0`` (unless ``vm``) and
       write ``vd``

No flop is added, so the clock trees, the scan chains and the frozen table's
``clock_tree`` item stay as they are.

The tile's worst path before the change
---------------------------------------

Release 1.0's worst tile path, ``gen_lane[2].alu.operand_op[1]`` to
``execute_result[7]`` at +113 ps, had +244 ps in the second-signoff layout.
Both layouts were timed the same way in a layout session (final database,
final parasitics, functional constraints) and the path compared stage by
stage. Placement, wires and fanouts are the same to within 0.5 um, and the
clock arrivals within 3 ps. The loss is in cell delay alone:

.. list-table::
   :header-rows: 1

   * - part of the loss on the path
     - ps
   * - six of the eight carry cells (``FAx1``) LVT in second-signoff, RVT in
       release 1.0
     - 92.6
   * - three gates a size smaller (``AND2x4`` against ``x2``, ``INVx5``
       against ``x3``, ``XNOR2``)
     - 36.0
   * - setup time (the worst edge at ``D`` differs)
     - 5.5
   * - wire and clock
     - -2.0
   * - lock-up latches or hold cells on the path
     - 0

In the second-signoff layout the timing repair of the ``cts`` stage resized
339 cells, 46 of them to a faster threshold. In release 1.0 the same repair
call took back every step it tried and changed no cell. Replays from the
release 1.0 checkpoints showed why: the repair works on ``tree.odb`` and fails
on ``chains.odb``, and it works again when the lock-up latches that the
``chains`` stage adds to the lane groups are held fixed or removed, or when the
repair moves no cells (``-skip_cell_moves``). The cause is therefore a fault
of the flow's stage order, not the price of the scan changes. The latches are
not on the path and cost it nothing directly.

The fault is not mended in ``flow/cts.tcl``, because that would move the
release 1.0 databases, which ``make`` must rebuild exactly. The ECO does not
meet it: its repair runs with every start cell locked, latches included, and
sized and swapped the new cells freely (``Resized 580 instances: 51 up, 24
down, 505 VT`` in the tile's ECO log). The path's own cells are replaced by the
ECO, since its cone is one that changes. The other release 1.0 paths keep the
margin that they lost (``issue.select_slot[3]`` to
``gen_lane[1].alu.operand_b[0]``, +106 ps at sign-off, had about +230 ps in
the second-signoff layout). A replay with ``-skip_cell_moves`` gave the tile
+193 ps; it is the fix for the next full layout.

Stage budget of the new path
----------------------------

The release 1.0 path spent about 1,040 ps from the launching register's clock
pin to ``D`` at SS: 264 ps to the carry chain (register, operation decode,
operand inversion), about 460 ps in eight ``FAx1`` carries, 134 ps in the
top bit's sum and 186 ps in the case multiplexer, with +113 ps left. The
saturating operations share the operand registers and ``execute_result``, so
their path may take at most about 100 ps more than that to keep the tile's
10 ps setup margin at sign-off. At about 60 ps a stage, an overflow taken from
the sum's top bit (one more stage) with a clamp select of fanout 8 and the
clamp (two more) would leave it short. The budget is therefore: the overflow
no later than the carry out of bit 7, and at most two stages from the
overflow to ``D`` besides the case multiplexer.

The first option of the plan met it: the overflow is formed from the carries
into and out of bit 7, in parallel with the sum's top bit, rather than from
the top bit, and the ECO's synthesis builds the new cone with the tile's
timing in view. Faster cells came from the ECO's own repair on the new cells.
A registered overflow flag was not needed, so no flop was added.

How the ECO works
-----------------

``scripts/eco_patch.py`` compares the resynthesized netlist of the patched
RTL with the routed release 1.0 netlist. Registers and ports match by name.
For each changed register it takes the whole fan-in cone of its ``D`` pin,
from register to register, writes the cone's cells and nets as new cells with
the names ``saturate_eco_*``, rewires the register's ``D`` pin to the new
cone, and lists the routed gates that are left without loads as swept. Each
routed net that feeds a new cone does so through one new ``BUFx2``, so that a
start cell, which cannot be sized, never drives the new loads directly.

``flow/eco.tcl`` then, in one layout session:

#. reads ``final.odb`` and times it with the release 1.0 sign-off run's
   parasitics (``build/signoff/LEVEL/parasitics``), which gives the start's
   figures;
#. removes the fill and opens an incremental global route;
#. applies the patch, sweeps the listed gates and the nets left empty, and
   makes every start cell and every untouched start net untouchable;
#. puts each new cell at the centre of the cells it connects to, locks every
   start cell and legalizes the new cells alone;
#. repairs design rules, setup and hold on the new cells and nets with the
   level's margins (tile 10 ps setup and hold, cluster 10 and 8 ps);
#. takes the wires off every net whose pins changed, routes globally and in
   detail, extracts, repairs again and routes the changed nets a second
   time;
#. gives the start's cells back their own placement status, fills the rows,
   checks placement, supplies, antennas and the router's rules, and writes
   the database, DEF, netlist and parasitics.

The GDS and views of each ECO level are written by the 1.0 scripts into
``build/saturate/LEVEL``. The tile's abstract must equal release 1.0's
(``make check-saturate-abstract``), and the committed lists of swept cells,
which the sign-off configurations take as the frozen placement's exceptions,
must equal the ECO's own (``make check-saturate-swept``).

Trials on the tile
------------------

Each trial ran the whole ECO stage (about 15 s on eight threads). Setup is the
stage's own figure on its extracted routes.

.. list-table::
   :header-rows: 1

   * - trial
     - cells added
     - setup at SS
     - what it showed
   * - cones taken into the database, reusing each routed gate whose function
       and inputs equal a cone gate's, and no buffers
     - 1,028
     - +7 ps
     - 144 reused gates could not be sized and took new loads; the
       ``operand_b[0]`` register drove 15 loads at 164 ps of slew
   * - as before, with one new buffer on each routed net that feeds new cells
     - 1,095
     - +14 ps
     - the repair took some buffers out again and left a reused ``INVx1``
       with 11 loads on the path
   * - whole cones, no reuse, one buffer on each routed net
     - 1,335
     - +53 ps
     - every cell of the path can be sized
   * - as before, with the overflow from the carries into and out of bit 7
     - 1,403
     - +70 ps
     - the final RTL; the clamp select no longer waits for the sum's top bit

A single routing pass of the last trial gave +17 ps against +96 ps estimated
at placement. Routing the same nets a second time, with the first routes in
place, gave +70 ps, and the ECO stage now always does so.

Bench
-----

The patched bench passes its twelve runs on the patched RTL and fails 9 of
them on the release 1.0 RTL, for example
``BENCH FAIL lanes: rsp0: response 000000192, expected 000000092 ... vsaddu``,
where release 1.0 answers ``error``. The saturate-bench record gives the
commands, the failing lines and the coverage and mutants of both levels.

Results
-------

Release 1.0 figures are those recorded in ``runs/signoff.csv``. Release 1.1
figures are from the ``--record`` runs of both ECO configurations on the
layouts of this record (commit 0043bbf, with the patched bench), each of which gave
SIGNOFF PASS:

.. code-block:: sh

   make saturate-finish LEVEL=vis_tile THREADS=8
   make saturate-finish LEVEL=vis_cluster THREADS=8
   signoff run signoff/vis_tile-saturate.toml --record -j 8
   signoff run signoff/vis_cluster-saturate.toml --record -j 8

.. code-block:: text

   SIGNOFF PASS vis_tile-saturate: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vis_cluster-saturate: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - tile 1.0
     - tile 1.1
     - cluster 1.0
     - cluster 1.1
   * - setup slack at SS
     - +113.1 ps
     - +102.8 ps
     - +83.7 ps
     - +83.7 ps
   * - hold slack at FF
     - +9.7 ps
     - +9.7 ps
     - +7.1 ps
     - +7.1 ps
   * - cells added, swept, moved
     -
     - 1,403, 796, 0
     -
     - 398, 126, 0
   * - nets rerouted (sign-off's count)
     -
     - 3,439
     -
     - 852
   * - cell area
     - 2,933 um2
     - 2,987 um2
     - 5,114 um2
     - 5,134 um2
   * - workload power at SS
     - 3.94 mW
     - 4.15 mW
     - 40.0 mW
     - 41.7 mW (33.2 mW in the tiles)
   * - IR drop on the worse rail
     - 0.25%
     - 0.25%
     - 0.52%
     - 0.53%

The goals of the ECO configurations were set from these first whole runs,
10% over them: at most 1,550 cells added and 3,800 nets rerouted in the tile,
440 and 940 in the cluster, and no cell moved. The workload issues only
``vmacc`` and loads, so its power rose with the ECO's cells and wires, not
with the new operations, whose power no run measures.

The tile's worst path at sign-off is now ``gen_lane[3].alu.operand_op[0]`` to
``execute_result[6]`` through the new cone, at +102.8 ps:

.. code-block:: text

   Startpoint: gen_lane[3].alu.operand_op[0]$_DFF_P_
   Endpoint: gen_lane[3].alu.execute_result[6]$_DFF_P_
                                           0.1028   slack (MET)
   Startpoint: issue.select_slot[3]$_DFF_P_
   Endpoint: gen_lane[1].alu.operand_b[0]$_DFF_P_
                                           0.1058   slack (MET)

Hold is the start's. The repair found 3 ends in the tile and 2 in the cluster
under the margin (``RSZ-0064``). The worst hold paths of the ECO stage's final
report at FF hold no ECO cell: the tile's are ``slot_data`` inputs into the
issue registers (+9.9 ps), the cluster's scan inputs into the tiles (+7.7 ps),
all on start cells and nets, which the ECO leaves as release 1.0 signed them
off.

Not checked
-----------

The project's equivalence hook was run on the tile's ECO netlist and did not
decide: the lock-up latches have no partner in the RTL and fall under its
control-hazard rule (``INCONCLUSIVE``). Sign-off's ``equiv`` (against the
resynthesized patched RTL) and ``rtl`` (against the patched RTL) passed at
both levels and are the proof. The fix of the ``cts`` stage was replayed on
the tile alone and not taken through sign-off. The own checks on the ECO
layouts (flat timing in both modes at SS and FF, clock tree, SLVT share,
floorplan, scan shift through every chain and the reset simulation) passed on
these layouts; the release-1.1 record gives them as the release run made them.
