Design review
=============

The plan of the cluster was reviewed before any design work by reviewers who
had no part in it and were given only the requirements and the plan. They
worked concrete cases through it and reported the faults that they could show.
A second review of the plan found five more cases. The plan was fixed after
each, and Interface of vis_cluster and the Gilgit-VIS specification hold the
result. Each row gives the failing case, its severity, the fix that the design
takes or the reason for none, and the test or run that covers it. A bench run
is named by its ``+test`` value, a check of the project by its make target,
and a run record by its name in the runs table.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * -
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - Hart 1 queues 8-element instructions with base 0, and hart 0 then sets
       ``BASE[1]`` to 8. Masks pre-decoded at enqueue send the queued entries
       to lanes 0 to 7 while load data is rotated to lanes 8 to 15. A base
       write that waits for nothing in flight never applies while other harts
       issue.
     - serious
     - The head's lane mask is formed from the current base when the entry
       becomes the head. A base write for hart ``h`` stops grants to ``h``
       until its issued instructions drain, then applies. Hart ``h``'s
       registers are unspecified after the change.
     - bench run ``rebase``, with instructions queued on the hart and traffic
       on the others. It also checks that harts 2 and 3 complete one ``vadd``
       every cycle through a base change of hart 1 (bench-resets record).
   * - 2
     - A packet that disables hart 0 or sets its weight to 0 leaves later
       configuration packets in hart 0's queue unserved until reset.
     - serious
     - A configuration packet at hart 0's head is served whatever hart 0's
       enable and weight are. Weight and enable writes take effect at once.
     - bench run ``discard``: hart 0 disabled by packet, enabled again by
       packet and read back. Bench run ``disable``: ``ENABLE`` and ``WEIGHT``
       writes take effect in the cycle after their head cycle (bench-resets
       record), and a weight of 0 acts as 1 on harts 1 and 3. A weight of 0
       on hart 0 itself is not covered, because no run sets it in a fixed
       step.
   * - 3
     - With every port registered, ``scan_en`` sat in a chain flop, so the
       first shifted 0 dropped scan enable, and ``test_mode`` = 0 stopped at a
       flop and left the clock mux live in ``func``.
     - serious
     - ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` are not
       registered. The mux select, scan enables and clock gate test enables
       come from the ports through buffers only.
     - ``check-scan-shift`` through every chain, and sign-off's
       ``crossings`` and ``constrained`` checks. All passed on the layouts of
       the closure record, whose chains run through lock-up latches.
   * - 4
     - With ``rspN_ready`` and ``mem_st_ready`` registered, an output register
       cannot tell whether its beat was taken, so a link moves one beat every
       other cycle.
     - serious
     - Input links have a two-entry skid register and a registered ready.
       Output registers advance on the incoming ready directly, within the
       671 ps and 551 ps port budgets.
     - bench runs ``random`` (random ready on every link, every response and
       store beat judged), bench run ``workload`` at full rate (figure
       ``ops_per_cycle``), and bench runs ``backpressure`` and ``rebase``, in
       which two result links each carry one completion a cycle (bench-resets
       record). One beat a cycle on ``mem_st_`` is not covered.
   * - 5
     - Hart 1's result link is held not ready, its load buffer stays full, and
       its next beat waits on the shared ``mem_ld_`` port ahead of hart 0's
       data.
     - serious
     - ``mem_ld_ready[3:0]``, one ready for each hart.
     - bench run ``backpressure``, hart 2's result link held not ready while
       every hart loads. With hart 2 stalled and its queue full, harts 1 and 3
       complete one ``vadd`` every cycle (bench-resets record).
   * - 6
     - ``vmacc.vv vd, vs1, vs2, v0.t`` reads ``vd``, ``vs1``, ``vs2`` and the
       ``v0`` bit from a three-read array.
     - serious
     - Each lane taps bit 0 of every hart's ``v0`` entry and selects it by hart
       outside the read multiplexers.
     - bench runs ``random`` and ``memory`` (masked multiply-accumulates,
       judged against the model). The rate with a mask read is not covered,
       because the ``workload`` run issues unmasked ``vmacc`` alone.
   * - 7
     - ``vse8.v v4, (a0), v0.t`` with alternating mask bits sets all 16
       strobes of the lane set.
     - serious
     - Each lane returns a byte-valid bit with its store byte, and
       ``store_unit`` rotates the strobes with the bytes.
     - bench run ``memory``, masked stores with compare results as the mask.
       Every run checks ``mem_st_strb`` against the model.
   * - 8
     - A grant that reads a load flag at the east end and returns takes about
       1,140 ps against about 1,086 ps, and a stale flag lets one load buffer
       be granted twice.
     - serious
     - A load-available bit for each hart in the west column, set by a
       registered arrival notice and cleared at grant.
     - bench run ``memory`` (back-to-back loads of one hart, data one beat at
       a time), and sign-off's ``slack`` check on the routed cluster. The top's
       worst setup slack is +84 ps in the closure record, on the load port and
       not the grant loop.
   * - 9
     - A response slot is reserved at grant and freed about 10 edges later, so
       4 slots a hart cap the rate at 6.4 element operations a cycle.
     - serious
     - ``result_unit`` holds at least 10 entries for each hart (the specification
       sets 12).
     - bench run ``workload``, figure ``ops_per_cycle`` against sign-off's
       goal of 32 (32 in the second-signoff record)
   * - 10
     - With RVT clock cells the clock path from the southwest pin to a far flop
       is about 624 ps, over the 600 ps limit.
     - serious
     - LVT clock buffers, gates and flops. At most 250 ps inside the tile and
       350 ps at the top.
     - ``check-clock-tree`` on the routed cluster, 570.5 ps in the closure
       record against 600 ps. It prints the delay inside each tile and does
       not judge the 250 ps and 350 ps shares.
   * - 11
     - A tile at its 80 ps skew limit leaves 20 ps of the cluster's 100 ps for
       the whole trunk.
     - serious
     - Tile skew is planned at 50 ps, which leaves 50 ps for the top's taps.
     - ``check-clock-tree``, within each tile (80 ps) and across the cluster
       (100 ps). The closure record gives 41.4 ps and 67.2 ps. The planned
       50 ps of a tile is not judged.
   * - 12
     - The hand count gives about 10,500 cells for a 2-lane tile and 20,600
       for 4, so the sizing rule selects 4. Eight chains a tile would then hold
       about 590 flops, and a fixed rate goal of 16 is half the peak.
     - serious
     - Chains per tile are ``ceil(flops / 350)``, 14 at 4 lanes. The RTL, the
       memory interface (two beats a vector) and the spine are built for 4
       from the start, and the rate goal follows ``L``.
     - trial-synthesis record, every bench run at ``LANES_PER_TILE`` = 4,
       and ``check-floorplan-final`` (chain length and balance), which passed
       in the closure record
   * - 13
     - Sign-off holds port registers within 59 ps of the top's mean clock
       arrival, and the west and east port registers hang off opposite ends of
       the trunk.
     - minor
     - Port registers are clocked within 40 ps of the top's mean at SS and FF.
     - sign-off's ``clocks`` check, passed in the closure record
   * - 14
     - The tile's own tree is uncommon clock path on the capture side of spine
       to tile paths, which are hold-critical by up to about 90 ps.
     - minor
     - Hold buffers in the spine, and tile views written without the driving
       cell. Flat hold is kept at 5 ps at FF in both modes, and the tile and
       the top repair hold to 10 ps and 8 ps.
     - ``check-flat-timing`` at FF in both modes. The closure record gives
       +8.4 ps in the functional mode and +10.7 ps in the shift mode.
   * - 15
     - One rotation for each hart in each direction costs about 15,000 cells.
     - minor
     - Rotate once at the port, keep the load buffers in lane order, and select
       4:1 in each lane.
     - trial-synthesis record, top's count. The count is not split by unit,
       so the rotators' share is not shown.
   * - 16
     - A configuration read could overtake older hart 0 completions, and a
       store's completion could come before ``mem_st_`` accepts its beat.
     - minor
     - Both orders are specified in Interface of vis_cluster, sections
       Configuration and Stores.
     - bench run ``order``, configuration reads behind a load that waits for
       its data and responses behind a store whose port is held not ready
   * - 17
     - The specification's cell ceilings (44,000 a tile, 28,000 for the top)
       are twice the estimates.
     - kept
     - They are ceilings against a runaway synthesis, because synthesis
       settings alone move the count by half. The size is held by the count
       against 22,000 cells a tile and 190,000 in all, which sets the sizing
       parameter.
     - trial-synthesis and rtl-freeze records, and sign-off's ``size``
       check
   * - 18
     - Compares write 0 or 1 into each element in place of a packed mask.
     - kept
     - Packing needs a cross-lane path and a second write slot in every lane.
       Interface of vis_cluster, section Operations, states the departure and
       its effect on ``vle8``, ``vse8`` and ``vmv.x.s`` of a mask register.
     - bench runs ``random`` and ``memory``, with compare results used as
       masks

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * -
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - Hart 1 has base 0 and an 8-element load queued, and its data already
       sits rotated in lanes 0 to 7 of the load buffer. Hart 0 then writes
       ``BASE[1]`` = 8. The buffered vector is not in flight, so it stays in
       lanes 0 to 7 while the load is granted for lanes 8 to 15. A load that
       was already the head keeps a mask formed from base 0.
     - serious
     - While hart ``h``'s grants are stopped, ``mem_ld_ready`` is held low,
       the buffered vector passes through the port rotator again for the new
       base, and the head's lane mask is formed again before grants resume.
     - bench run ``rebase``, with a whole and a half vector waiting in the
       buffer and with a ``vle8`` at the head of a disabled hart. It checks
       that the load readies of idle harts are 0 for at most 4 cycles.
   * - 2
     - Core 0 sends an ``ENABLE`` write that clears hart 0, a ``vadd``, and an
       ``ENABLE`` write that sets hart 0 again. The ``vadd`` becomes the head
       and is never granted, so the third packet never reaches the head and
       no hart can be configured until reset. A weight of 0 does the same.
     - serious
     - While hart 0 is disabled, each vector instruction that reaches its head
       is discarded and returns a completion with ``discarded``. A discarded
       ``vle8`` still consumes its load vector and a discarded ``vse8`` still
       sends its beats with zero strobes, so that memory stays aligned. A
       weight of 0 acts as 1.
     - bench run ``discard``, with this sequence, with every operation
       discarded, and with a discarded ``vle8`` and ``vse8`` held by their
       ports. Bench run ``disable``, with a weight of 0 on harts 1 and 3. A
       weight of 0 on hart 0 itself is not covered.
   * - 3
     - Hart 1 is disabled with a load queued and an empty buffer. Memory sends
       beats A1 and A2 for hart 1, then B for hart 2. A1 fills the buffer, A2
       waits in the shared skid register, and B waits behind it for as long as
       hart 1 stays disabled. Memory that must hold a beat while its ready is
       low blocks the port as well.
     - serious
     - Each hart has its own skid entries and a credit behind the input
       register, so the input register always drains. Memory may replace a
       beat that was not transferred with a beat for another hart.
     - bench run ``backpressure``, beats for a disabled hart ahead of another
       hart's, replaced by the memory model while the hart's ready is 0
   * - 4
     - A ``vle8`` with ``vl`` = 0 gets no beat and its hart hangs. At 4 lanes a
       tile a ``vle8`` with ``vl`` = 8 fits in one of the two beats of a
       vector, and a fully masked ``vse8`` may send one beat or none, so later
       data is paired with the wrong load or address.
     - serious
     - Every load and store moves exactly ``NB`` beats whatever its ``vl`` and
       mask, with strobes at 0 where no element is active.
     - bench run ``memory``, with ``vl`` = 0, lengths above ``L``, fully
       masked loads and stores, and random lengths. The ``workload`` run loads
       with ``vl`` = 8. Every run checks ``NB`` beats for each ``vle8`` and
       ``vse8``.
   * - 5
     - Hart 1 has a load outstanding when ``rst_n`` alone is asserted and
       released. Memory, which was not reset, then delivers the old beat, which
       sets hart 1's availability bit, and every later load of hart 1 takes
       its predecessor's data.
     - serious
     - Memory must drop every outstanding load beat of the cluster before
       ``rst_n`` is released. A beat carries only its hart, so the cluster
       cannot tell an old beat from a new one.
     - bench run ``reset``, with a reset between request and data and between
       the two beats of a vector

Review of release 1.1
---------------------

The plan of release 1.1, the saturating operations 24 to 27 as a functional
ECO on the routed layouts of release 1.0, was reviewed before the change was
made, and these cases came out of it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * -
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - The clamp sits on the tile's worst setup path (+113 ps, the first
       execute stage's add and subtract), and the change had no stage budget.
     - serious
     - The budget was written before the patch. Overflow comes from the
       carries into and out of bit 7 rather than from the sum's top bit, and
       the new cone is made of new cells that the ECO's repair sizes and moves
       to faster thresholds. The 126 ps that the path had lost since the
       second sign-off was traced to the flow's setup repair after the lock-up
       latches, which the ECO's repair does not meet.
     - eco-saturate record (budget, trials, the traced cause) and sign-off
       ``slack`` of ``vis_tile-saturate`` in the release-1.1 run
   * - 2
     - A repair that resizes a release 1.0 cell moves it, and the frozen
       placement fails on any moved start cell.
     - serious
     - The ECO locks every start cell and makes every start cell and every
       untouched start net untouchable before it places and repairs, so only
       new cells are sized and only new or changed nets are buffered.
     - sign-off ``frozen`` (placement, clock tree, ports, pins, pin order,
       outline) and the goal ``cells_moved`` = 0 of both ECO configurations in
       the release-1.1 run
   * - 3
     - Mutants and coverage of both releases at both levels could take CI past
       20 minutes.
     - serious
     - CI runs the bench, coverage and mutants of release 1.1 at both levels;
       release 1.0's coverage and mutants run where ``CI_CHECKS_1_0`` asks
       for them and in ``make signoff``.
     - the CI run time in the release-1.1 record
   * - 4
     - The ECO configurations have no rows in ``runs/signoff.csv``, so their
       ``record`` check fails in the fresh-clone release run.
     - normal
     - One ``--record`` run of both ECO configurations on the closed ECO
       layouts, committed ahead of the release run.
     - sign-off ``record`` of both ECO configurations in the release-1.1 run
   * - 5
     - The bench is at its limit of twelve runs.
     - normal
     - The new cases go into the runs ``lanes``, ``random`` and ``discard``.
     - sign-off ``design`` and ``bench`` of both ECO configurations
   * - 6
     - ``vssub`` with ``B`` = ``0x80`` (``0x00 - 0x80`` and ``0x7F - 0x80``,
       both 127) is what an adder that negates ``B`` to 8 bits gets wrong.
     - normal
     - The difference adds the inverted ``B`` and a carry in, and overflow is
       taken from the carries into and out of bit 7, so ``-B`` is never formed
       on 8 bits.
     - bench run ``lanes``, whose range-end cases include both differences

Review of release 2.0
---------------------

The plan of release 2.0, release 1.1's function on a new layout in a smaller
cluster outline with spare cells, was reviewed before the change was made, and
these cases came out of it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * -
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - An untouchable spare flop stops the tree builder; one with its clock
       tied off is an unclocked register; one off the chains breaks "every
       register is scannable".
     - serious
     - Only spare gates and ties are untouchable. Spare flops are free scan
       flops on their region's free clock, ``D`` tied, stitched into the chains
       with the other flops by location (specification, Spare cells).
     - the ``tree`` and ``chains`` stages of both levels; sign-off ``clocks``,
       ``structure``, ``equiv`` and ``rtl`` and the own clock tree, scan shift,
       floorplan (chains) and spare checks in the release-2.0 run
   * - 2
     - The tile outline, derived from the cell area at every build, grows with
       the saturating logic and fails the locked 5,150.4 um2 goal.
     - serious
     - The outline is fixed in the tile's settings, and the floorplan stage
       stops, with the area and utilization it would need, when the cells
       need more than 56% of it.
     - sign-off ``goals`` (die area) at both levels in the release-2.0 run;
       the own floorplan check (outline) and its failing cases
       ``test-check-floorplan-final`` and ``test-check-floorplan-cluster``;
       ``test-tile-outline-stop``
   * - 3
     - A bump map centred again on the narrower outline leaves the package
       grid and changes the edge bumps' rails.
     - serious
     - Bump (i, j) at (13.664 + 40 i, 8.830 + 40 j) um with release 1.1's rail,
       eight columns by five rows, not centred.
     - the own bump check and its failing case ``test-check-bumps`` (the map
       centred on the die); sign-off ``ir`` from that map in the release-2.0
       run
   * - 4
     - The release run would fail ``record`` against release 1.0's rows.
     - normal
     - A ``--record`` run of each 2.0 layout at ``THREADS=8``, committed before
       the release run.
     - sign-off ``record`` at both levels in the release-2.0 run
   * - 5
     - The ECO patches fail on sources that already hold them and would stop
       CI and the release run.
     - normal
     - The sources were merged and the patches, configurations and make rules
       of release 1.1 removed in one commit (79072cd).
     - CI on commit 79072cd from a clean clone (passed in 577 s)
   * - 6
     - Releases 1.0 and 1.1 fail ``lock`` against the lock of release 2.0,
       which holds release 1.1's testbench.
     - normal
     - Kept: the lock is one set. The README says that 1.0 and 1.1 were signed
       off against the locked limits alone and rebuild from their commits.
     - README, Status

Review of release 2.1
---------------------

The plan of release 2.1, metal revision 1 of the cluster made in the metal
layers alone on release 2.0's routed cluster, was reviewed before the ECO
stage was written, and these cases came out of it. The checks named below
stand at release 2.1's commit, 962c48f. From release 3.0 the stalled-link
check is ``check-stall`` on the final netlists, with its failing case.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * -
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - Rerouting a touched net erases its M5 to M7 wires and lets the router
       move neighbours and clock trunks, which shifts clock arrivals against
       the +6.0 ps hold margin with no hold cell allowed.
     - serious
     - Every unchanged net, clock nets included, is held as special wiring
       in a session from the cut DEF. A touched net keeps its wire, cut on
       M1 to M4 near the pins that leave it, and only its new branches are
       routed, on M2 to M4 (specification, Metal-only ECO). The stage stops
       unless the sign-off command's frozen check passes.
     - sign-off ``frozen`` (base layers, clock tree, M5 to M9 and V4 to V9)
       at the end of the ECO stage and in the release-2.1 run; sign-off
       ``slack`` and ``clocks`` on the variant
   * - 2
     - A spare flop taking ``rsp0_data[16]`` loads at every edge, so a
       response held by ``rsp0_ready`` = 0 changes before its transfer.
     - serious
     - No spare flop is used. Bit 16 equals bit 10 in every response kind,
       so each hart's bit-16 output register, behind the same clock gate,
       takes the data input of its bit-10 register. The port buffer is not
       moved to the bit-10 register, which would leave the bit-16 register
       with release 2.0's next state against the patched RTL.
     - the own stalled-link netlist test ``check-stall-revision1`` and its
       failing case; sign-off ``equiv`` and ``rtl`` on the variant
   * - 3
     - New checks in the workload cost hart 0 cycles of ``vmacc`` and fail
       the locked rate of 32.
     - serious
     - The new cases go into the runs ``reset``, ``random``, ``disable`` and
       ``order``, never ``workload``.
     - sign-off ``bench`` and ``goals`` on the variant
   * - 4
     - A patched ``vis_pkg.sv`` changes the tile's RTL, and ``levels`` then
       finds no tile signed off on that RTL.
     - serious
     - The RTL patch touches ``rtl/top/`` alone. ``REV`` lives in the result
       unit, and the variant's design file lists the tile's sources
       unpatched.
     - sign-off ``levels`` on the variant, run before the first ECO layout
       and in the release-2.1 run
   * - 5
     - The listed edges, the other hart's error and the read-backs pass on
       release 2.0 too, so not every new check can fail on it.
     - normal
     - Only the unlisted-address error and ``REV`` are required to fail on
       release 2.0's RTL; the others are regressions.
     - the bench record of the variant (``runs/metal-revision1.rst``)
   * - 6
     - Made in the arbiter or the response path, the decode needs a gate for
       each of many bits.
     - normal
     - The decode sits in hart 0's pre-decode and rewrites the two kind bits
       of the link register where they leave the scan path, eight gates from
       four groups.
     - the spare table of ``runs/metal-revision1.rst`` and
       ``doc/spares/vis_cluster-revision1.spares``
   * - 7
     - Marking the used spares fails release 2.0's spare checks, which hold
       the committed list to the base layout and reject a loaded spare
       output.
     - normal
     - The variant has its own list and check; release 2.0's stay as they
       are and still run on release 2.0's layout.
     - ``check-spares-revision1``, ``check-spare-list-revision1`` and 2.0's
       ``check-spares-levels`` and ``check-spare-lists`` in the release-2.1
       run
   * - 8
     - A third configuration's bench, coverage and mutants push CI past 20
       minutes.
     - normal
     - Release 2.0's configurations run ``lock,design,bench`` alone in CI,
       since their RTL and bench do not change.
     - CI wall time at the release commit (``runs/release-2.1.rst``)

Review of release 3.0
---------------------

The plan of release 3.0, release 2.1's function on a new layout at both levels
with a lower workload power, was reviewed before the first change, and these
cases came out of it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * -
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - A group clock gate with a tree behind it clocks the entry flops 11 to
       59 ps after the tile's latest register, against 18.7 ps left of the
       600 ps insertion, 29.5 ps of the 100 ps cluster skew and the tile's
       +9.75 ps hold on that branch.
     - serious
     - The tree stage sizes a gate whose loads are all clock gates as a group
       gate (ICGx8DC) and builds no tree behind it, so that it drives its 16
       entry gates directly where a leaf buffer would stand. A trial tree's
       arrivals were read before the change was committed, with the session
       that ``make regfile-clock`` now runs. Both levels of gates take ``scan_en`` as test
       enable, and the lock-up latches are derived again by the chains stage.
     - own ``check-clock-tree`` and sign-off ``slack`` hold at FF on both
       levels in the release-3.0 run; the clock table of the power-recovery
       record
   * - 2
     - The top's 471 delay buffers cannot be trimmed one by one: the
       cluster's worst hold (+6.0 ps) runs between two of their chains.
     - serious
     - No chain was trimmed on its own. The top is laid out anew and its tree
       stage balances every tap against the new tile's views, as before.
       Moving the delay of mostly idle gates behind them (at most about
       0.5 mW) was not built, because the cluster meets its power goal
       without it (power-recovery record).
     - sign-off ``slack`` hold at FF in both modes and own ``check-flat-timing``
       in the release-3.0 run
   * - 3
     - Power goals that disagree: eight tiles at the tile's goal and today's
       top exceed the cluster's goal.
     - serious
     - The tile's goal is 3.00 mW and the cluster's 32.5 mW (eight tiles at
       the goal and the top at 8.5 mW), in ``signoff/vis_tile.toml`` and
       ``signoff/vis_cluster.toml``; the top's own cells are stated against
       release 2.1's 8.69 mW, and each lever's estimate was written down.
     - sign-off ``goals`` on ``power_mw`` at both levels; the power report's
       kinds in the power-recovery record
   * - 4
     - A held write-data register writes at edge 7, against the operand
       bypass and the result unit's completion at edge 6, and adds 128 flops
       a tile against 243 of chain headroom.
     - normal
     - The write data is gated to 0 per group, which adds no register and
       keeps the write at edge 6 and the register map one to one.
     - the locked bench's ``order`` and ``random`` runs and sign-off ``equiv``
       and ``rtl`` on the tile
   * - 5
     - The entry flops' threshold was dismissed too soon: 4,096 LVT flops at
       27 nW each.
     - normal
     - The scan stage makes the entry flops RVT (``register_flavors`` in the
       tile's settings), paid from the read path's slack.
     - sign-off ``power`` (leakage of the entry flops) and ``slack`` on the
       tile
   * - 6
     - The plan's wording: delay buffers stand in front of the top's gates,
       and the tile has 67 clock buffers.
     - normal
     - Taken as corrected.
     - the power-recovery record's starting table

Review of release 3.0.1
-----------------------

The plan of release 3.0.1, a stronger testbench on release 3.0's layouts, was
reviewed together with the plan of the next speed grade. The cases of the
speed grade (the asynchronous inputs' bounds at 1.000 ns, the tile view's
minimum period, and the power goals at 1 GHz) belong to that release and are
not covered here. These are the cases of release 3.0.1.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * -
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - Some surviving mutants cannot be shown at the cluster's ports, the
       tile's default draw leaves two survivors that the plan did not list,
       and the tile's seeds 3 and 4 were never drawn.
     - serious
     - Both levels were drawn with the default seed and ``--seed 1`` to
       ``--seed 6``. Every survivor is listed in the testbench limits with
       its cause, sorted into those that a port can show, each answered by a
       check of behaviour and caught, and those that no port can show.
     - ``mutants`` at both levels for each draw in the release-3.0.1 run
       record; the testbench limits, section Mutant draws
   * - 2
     - A gating fault that only leaves a gate open is caught by nothing.
     - normal
     - The project's gating faults corrupt stored data: a group clock gate
       enabled by its neighbour group's write, and a written group's data
       held at 0. The gating's power stays with the power goal and the
       register file clock report.
     - sign-off ``faults`` at both levels (run ``workload`` fails on each) and
       ``goals`` in the release-3.0.1 run
   * - 3
     - The bench will run locked at 1.000 ns in the next release.
     - normal
     - The bench counts clock edges, and only the scan clock (10 ns, as the
       interface gives it) and the reset release offsets use time, the
       offsets as a share of the period.
     - the twelve runs at ``+period_ns=1.0`` in the release-3.0.1 run record

Review of release 4.0
---------------------

The plan of release 4.0, release 3.0's cluster closed at 1.000 ns, was
reviewed together with release 3.0.1's. These are the cases of the speed
grade.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * -
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - The bounds on ``rst_n`` and ``scan_clk`` count the launch from the
       registers' mean clock arrival and the capture from the clock's
       source, so a bound of one period at 1.000 ns fails by about 58 and
       50 ps with no lever that reaches the wire.
     - serious
     - The bound is the period plus the mean arrival at the session's
       corner, so launch and capture count from one reference. Both
       functional SDC files derive it, and the shift SDC the reset's bound
       against ``scan_clk``. The specification gives the derivation under
       Constraints and port budgets.
     - sign-off ``slack`` setup/func/SS at both levels and the project's flat
       timing at 1.000 ns in the release-4.0 run: ``rst_n`` +437.0 ps and
       ``scan_clk`` +455.7 ps at sign-off
   * - 2
     - The tile view's minimum period (1,095.3 ps at SS) asks more than the
       tile's own slack shows, so a tile that closes its own level with
       less than about 23 ps fails the cluster.
     - serious
     - The tile's target is its view's ``minimum_period`` at most 1.000 ns.
       Synthesis at 1.000 ns and the tile's clock buffers placed among
       their registers brought it to 911.0 ps.
     - the cluster's sign-off ``slack`` item ``min_period/func/SS``
       (+89.0 ps) in the release-4.0 run, on the tile view that the hand-off
       carries (``vis_tile_SS.lib``)
   * - 3
     - The power goals at 1 GHz contradict each other: a tile at 2.95 mW
       passes a 3.00 mW goal while the cluster reaches 33.7 mW, and the
       plan's leakage figure was wrong.
     - serious
     - The tile's goal is 2.80 mW and the cluster's 32.5 mW at the workload
       at 1 GHz, with the top's own cells stated. Each lever's power was
       estimated before any was built.
     - sign-off ``goals`` on ``power_mw`` at both levels in the release-4.0
       run (tile 2.656 mW, cluster 31.889 mW, top's own cells 10.641 mW), and
       the power report's groups

Review of release 5.0
---------------------

The plan of release 5.0, the column derivative for the second die, was
reviewed by one reviewer who had no part in it. These are its cases.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * -
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - The second die sets its clusters side by side at a 200 um slot pitch,
       five bump pitches, so a single checkerboard over the band gives
       every second slot the opposite rail at each bump, and no placement of
       one layout cures it.
     - serious
     - The second die's package plan repeats the slot's own 5 x 8 pattern in
       every slot, with two bump columns of one rail meeting at each seam.
       The specification gives the phase, and the integration notes give
       the rule and the seam, for the row variant's clusters stacked north
       to south as well.
     - the own bump check ``check-bumps-column`` on the column map, its test
       ``test-check-bumps-column`` (refuses a map with one bump's rail
       swapped), and sign-off ``ir`` on ``vis_cluster-column`` in the
       column derivative's record run and the release-5.0 run: 0.73% on VDD
       and 0.75% on VSS at the top, against 1.6%
   * - 2
     - Tiles stacked at 71.82 + 2.16 um stand 12 to 36 nm off the top's M4
       grid and 52 to 60 nm off its M6 grid, on six of eight tiles, where
       their east-edge pins need horizontal access.
     - minor
     - Channels of 2.292 um put every tile origin a multiple of 0.192 um
       above tile 0 (a tile pitch of 74.112 um). The floorplan stage stops
       on an origin off that grid.
     - the own floorplan check on ``vis_cluster-column`` (track grid item),
       its test ``test-check-floorplan-cluster-column`` (refuses tile 1 on a
       2.160 um channel), and sign-off ``routing`` and ``drc`` on
       ``vis_cluster-column`` in the column derivative's record run and the
       release-5.0 run
   * - 3
     - The cluster's own area goal of 56,800 um2 caps a 319.68 um high
       column cluster's spine at 34.25 um.
     - minor
     - The column variant's own goal is at most 57,040 um2, from its derived
       outline of 178.416 x 319.680 um (a 34.992 um spine), in
       ``signoff/vis_cluster-column.outline.toml``; the row variant keeps
       56,800 um2.
     - sign-off ``goals`` on ``die_area_um2`` for ``vis_cluster-column``
       (57,036.0 um2) in the column derivative's record run and the
       release-5.0 run

Faults found in release 5.0
---------------------------

Release 5.0's column records were read against the reports of a fresh run of
release 5.0, and these faults were found in them. Release 5.1 mends them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * -
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - In the column cluster, tile row 2's ``clk`` pins were clocked 26.6 ps
       after rows 0 and 1, and its register file held the cluster's latest
       register at 593.6 ps against the 600 ps insertion limit. The trunk
       was balanced on the kit's wire values, which put the taps and gates
       83 to 105 ps later than extraction by amounts 22 ps apart, by each
       tap's mean register, in steps of a whole delay buffer: row 2 took
       three where the others took two. The largest clock gates stood up to
       175 um from their registers, behind trees of up to four levels.
     - serious
     - The column variant moves each clock gate with a tree to the middle of
       its registers, balances on estimates that follow the extraction rules
       with the trunk's nets counted as clock nets, by each tap's latest
       register with a tile's counted as flat timing sees it, and gives the
       four tile rows' taps the same number of delay buffers. Insertion
       521.6 ps, tile pins within 3.1 ps.
     - own clock tree check on ``vis_cluster-column`` in the column clock
       trunk's record and the release-5.1 run; sign-off ``slack`` and
       ``clocks`` there
   * - 2
     - The column derivative's record and the README gave the memory port's
       input clock gate at the northwest corner as the cause of the
       insertion margin; the own check's table puts the latest register in
       tile row 2.
     - minor
     - The record of the column clock trunk gives the cause from the own
       check's table and the tree stage's log. The gate now stands among its
       registers, holds no late register and needs no slew repair, so the
       claim is gone from the README.
     - the column clock trunk's record (tile pin table before and after)
   * - 3
     - The README said that sign-off's ``clock_skew_ns`` counts only the
       top's own registers, which cannot explain a figure wider than the own
       check's spread over all registers.
     - minor
     - The README states what the figure counts, read from the sign-off
       command's timing logs: the widest spread over modes and corners of
       the latencies at the top's clock pins, lock-up latches included, each
       at the edge that the cell acts on and midway between its early and
       late arrival. A lock-up latch is the latest pin in every run read.
     - the sign-off run of ``vis_cluster-column`` in the release-5.1 run
       (``clocks`` check, ``clock_skew_ns``)
   * - 4
     - The column product's power summary classified the column cluster's
       cells by the row variant's regions, so every group read "channel
       between tiles", and named its south and north units ``west_units``
       and ``east_units``.
     - minor
     - The power summary reads the variant's own settings and regions:
       south row, spine, north row and channels, with ``south_units`` and
       ``north_units``. The row product's summaries are unchanged byte for
       byte.
     - ``make power-report`` in ``make handoff`` of the release-5.1 run, and
       ``test-power-report`` (refuses the column groups read from the row
       settings alone)
   * - 5
     - The specification said that a person other than the RTL's author
       wrote the testbench.
     - minor
     - It states the process: the testbench is written from the interface
       document, without the RTL.
     - the specification's Verification and sign-off section

Faults found in release 5.1
---------------------------

Release 5.1's arbiter was driven with every hart contending for the store and
scalar path, and its flat timing was read against the specification's
margins. These faults were found. Release 6.0 mends them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * -
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - A ``vse8`` or ``vmv.x.s`` head could wait for as long as other harts
       kept using the store and scalar path. With every hart storing and
       ``mem_st_ready`` at 1 in odd cycles, hart 3 took every store and harts
       0 to 2 none; with ``vmv.x.s`` on every hart at weights 4, 10, 11 and
       12, hart 1 took all 300. The one shared grant of a cycle went to the
       first such hart in the lanes' weighted order, whose first place moved
       on lane grants alone, so it locked to the period at which the credits
       came back.
     - serious
     - The path has a round robin of its own over harts 0 to 3 that passes
       the hart that took it, and only the offered head competes for lanes.
       A head that keeps waiting for the path alone is granted before any
       other hart takes it twice. ``REV`` reads 2.
     - bench run ``lanes`` (cases a to c at three ready patterns of the store
       port, each hart's wait bound and the path's turns as the ports show
       them); the project's fault ``shared_lane_order`` (the old order) in
       sign-off ``faults``
   * - 2
     - While hart 0 was disabled, its discarded ``vse8`` never got a store
       credit while other harts stored, so the ``ENABLE`` write behind it was
       never served and hart 0 could not take back its configuration. A
       disabled hart 0 was never first in the weighted order.
     - serious
     - The path's round robin does not skip a disabled hart 0, whose
       discarded ``vse8`` has no lanes and is granted as soon as it is
       offered.
     - bench run ``discard`` (the ``ENABLE`` write's answer bound, with the
       store port always ready and ready one cycle in three); the fault
       ``shared_lane_order``
   * - 3
     - The specification keeps 5 ps of flat hold at FF in both modes, but the
       own flat timing check failed only below 0 ps, and the column cluster
       read +3.8 ps in the functional mode.
     - minor
     - The check holds hold at FF to 5 ps in both modes, for both variants.
       The new layouts of both clusters meet it with no change to the flow.
     - own flat timing check in the release-6.0 run, and
       ``test-flat-timing-hold`` (hold met by 2.5 ps at FF is refused)
   * - 4
     - The interface left a reader to guess how many packets a stopped hart
       takes, whether a store's beats may have idle cycles between them,
       from which cycle a ``BASE`` write stops its hart, which cycle ends the
       24 of a base change, and whether a disabled hart returns the
       responses of instructions already issued.
     - minor
     - The interface gives each rule once, read from the RTL: six packets,
       ``mem_st_valid`` held from the first beat to the last, the cycle after
       the write reaches the head, the cycle in which the completion is
       offered, and responses returned.
     - documents only; the figures match the RTL and the bench's base change
       timing
