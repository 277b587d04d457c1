Column clock trunk
==================

Release 5.0's column cluster met its clock targets with little room: the own
clock tree check read an insertion delay of 593.6 ps against the limit of
600 ps. This record finds the cause, gives the layouts that decided the fix,
and the figures before and after. The RTL, constraints, targets, row variant
and column tile are unchanged; only the column cluster's tree stage changed
(``flow/tree.tcl``, ``flow/vis_cluster/cts_trunk.tcl`` and
``flow/vis_cluster/column.tcl``, commit 98f04c8, with the router hook of
commit e94d736).

Every layout below was built with ``make finish LEVEL=vis_cluster
VARIANT=column`` on release 5.0's column tile, and judged by ``make
check-clock-tree check-flat-timing VARIANT=column``. The tile pin arrivals
are the own clock tree check's at SS (late, derated, in ps).

Cause
-----

The own clock tree check of release 5.0's layout (its ``clock_tree_SS.rpt``)
gives the tiles' ``clk`` pins and their latest registers:

.. list-table::
   :header-rows: 1

   * - tile row
     - tiles
     - ``clk`` pin
     - latest register
   * - 0
     - 0, 4
     - 364.1, 364.0
     - 566.8, 566.6
   * - 1
     - 1, 5
     - 364.2, 364.1
     - 567.0, 566.8
   * - 2
     - 2, 6
     - 390.7, 390.6
     - 593.6, 593.4
   * - 3
     - 3, 7
     - 369.1, 368.9
     - 571.7, 571.5

The cluster's latest register is a register file entry of tile 2,
``tile_slot[2].u_tile/gen_lane[0].regfile.gen_group[1].gen_entry[5].stored[3]``.
The tree stage's log (``tree.log``, lines ``trunk: tap ...``) shows why: the
tap of tile row 2 took three delay buffers and the other rows' taps two. The
balance put every tap and clock gate within 8 ps of the latest one, in steps
of a whole BUFx4 (about 25 ps), on estimates of the placement with the kit's
wire values, by each tap's mean register. Three things made that balance
come apart after routing:

* The estimates. A session reading the final layout and its extraction, and
  one reading the hold stage's layout with the kit's wire values, gave each
  tap's and gate's registers 83 to 105 ps later on the estimates than on the
  extraction, and the amounts differed by 22 ps from one to another. The
  trunk's own nets, not yet marked as clock nets during the balance, were
  estimated as signal nets, which alone made the taps' outputs about 40 ps
  late and the gates' trees behind them another 40 ps.
* The steps. Tile row 2's tap stood 79.8 ps before the latest gate on those
  estimates, just over three steps, and rows 0, 1 and 3 stood 64.6 to
  72.6 ps before it, under three. Row 2 took a third buffer and landed a
  whole buffer after the others.
* The gates. The placer leaves each clock gate beside the logic of its
  enable. The largest ones stood far from their registers: the store port's
  input gate (``u_store.u_in_gate``, 300 registers) 97 um, its entry gates
  70 to 74 um, and the load port's input gate (``u_load.u_in_gate``, 130
  registers) 175 um, at the northwest corner. Their trees began with a long
  wire and took up to four levels, so they were the latest items that every
  other tap was delayed to match.

The memory port's input clock gate at the northwest corner, which the column
derivative's record named, was not the cause of the 593.6 ps: in a session
on the final layout and its extraction, its registers (``u_load.in_data``)
stood at 540 to 544 ps, 50 ps before tile row 2's latest.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - tile ``clk`` pins (rows 0 to 3, tiles 0 to 3)
     - insertion, skew
     - flat timing, func
   * - release 5.0
     - balance on the kit's wire values, by the mean
     - 364.1, 364.2, 390.7, 369.1
     - 593.6, 67.9
     - SS +15.4 / +24.9, FF hold +8.2
   * - A
     - estimates that follow the extraction rules, through the router's
       hook; latest register; tiles counted as flat timing sees them; tile
       rows' taps together
     - 338.3, 338.2, 338.4, 343.0
     - 564.9, 55.6
     - SS hold -4.8 (FAIL), setup +26.3
   * - B
     - A, with the trunk's nets counted as clock nets during the balance
     - 340.1, 340.3, 343.4, 346.9
     - 568.5, 57.2
     - SS hold -3.0 (FAIL), setup +29.1
   * - C
     - B, with the trees' buffers legalized before the balance
     - as B
     - as B
     - as B
   * - D
     - B, with BUFx6f delay buffers of about 18 ps
     - 344.1, 343.9, 346.8, 351.2
     - 570.0, 54.9
     - SS hold -1.5 (FAIL), setup +47.5
   * - E
     - B, with each clock gate that has a tree moved to the middle of its
       registers before the tree is built
     - 310.6, 310.5, 311.3, 313.5
     - 521.6, 39.8
     - SS +39.1 / +10.0, FF +178.5 / +3.8; shift SS hold +30.9, FF +9.6

A put the tiles' pins within 5 ps of each other and the insertion delay at
564.9 ps, but flat timing missed hold at SS by 4.8 ps on the memory port's
``mem_ld_hart`` inputs into ``u_load.held``. The ports' budgets count from
the mean clock arrival over the cluster's registers. In flat timing that mean
includes the tiles' registers, 83% of all, which A clocked about 20 ps
before the top's own, while the layout flow and sign-off time the cluster
with the tiles' views and so count the mean over the top's registers. The
gap took the hold that the flow had left on those inputs. The tiles were
early because the latest items that the balance aimed at, the store port's
gates, were estimated late, and the four tile rows' taps could only take a
whole buffer.

B counted the trunk's nets as clock nets, which brought the balance's
estimate of the latest item within about 6 ps of extraction, but the tiles stayed a buffer short of
the gates (hold -3.0 ps). C legalized the trees before the balance; its
balance and its final DEF were the same as B's, so the step was dropped. D
took smaller delay steps, which brought the gates' spread in but moved the
latest register to the load port's input registers at 570.0 ps.

E removed the cause of the late items. With each large gate among its
registers, the store port's input gate and the load port's input gate have
two-level trees, the latest item on the estimates fell from 572.9 to
522.2 ps, and the tiles, with no delay buffer, are among the latest items.
The balance then put 335 delay buffers into the trunk's taps and gates, in
place of 528. Flat timing passes in both modes at SS and FF.

Result
------

Layout E is release 5.1's column cluster; its DEF, GDS, SPEF and netlist were
built again from the committed scripts (the setting of layout C removed) with
the same digests. Own checks, ``make own-checks VARIANT=column``, all passed
(12 min 55 s). Sign-off, ``signoff run signoff/vis_cluster.toml -D
suffix=-column --record`` on it: SIGNOFF PASS, 30 passed, in 16 min 36 s.

.. code-block:: text

   figures: ... power_mw=31.526 period_ns=1 setup_slack_ns=0.0289 hold_slack_ns=0.007114 ...
   SIGNOFF PASS vis_cluster-column: 30 passed; not applicable: frozen, antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - figure (SS unless named)
     - release 5.0
     - release 5.1
   * - tile ``clk`` pins, own check
     - 364.0 to 390.7 ps (26.7 ps apart)
     - 310.4 to 313.5 ps (3.1 ps apart)
   * - insertion delay, own check (limit 600 ps, target 570 ps)
     - 593.6 ps, tile 2
     - 521.6 ps, a top register
   * - skew across the cluster, worst within a tile (100, 80 ps)
     - 67.9 ps, 31.3 ps
     - 39.8 ps, 31.3 ps
   * - sign-off setup, worst path
     - +8.4 ps, ``mem_ld_data[14]`` to ``u_load.in_data[14]``
     - +28.9 ps, ``mem_st_ready`` to ``u_store.read_pointer[1]``
   * - memory port's worst setup, load inputs and ``mem_st_ready``
     - +8.4 ps (``mem_ld_data[14]``)
     - +37.0 ps (``mem_ld_valid`` to ``u_load.held[5]``), +28.9 ps
   * - hold buffers behind the 131 ``mem_ld_`` inputs
     - 176, at most 4 on one input
     - 98, at most 5 on one input
   * - sign-off hold at SS, at FF
     - +22.3 ps, +7.7 ps
     - +23.0 ps, +7.1 ps
   * - tile view's minimum period
     - 887.3 ps
     - 887.3 ps
   * - flat timing, func SS setup / hold; FF hold func, shift
     - +15.4 / +24.9 ps; +8.2, +8.6 ps
     - +39.1 / +10.0 ps; +3.8, +9.6 ps
   * - sign-off ``clock_skew_ns``
     - 100.1 ps
     - 78.6 ps
   * - workload power at 1 GHz; top's own cells; clock power
     - 31.923 mW; 10.613 mW; 4.002 mW
     - 31.526 mW; 10.217 mW; 3.585 mW
   * - static drop at the top, VDD and VSS (limit 1.6%)
     - 0.73%, 0.75%
     - 0.79%, 0.73%
   * - top's placed cells; delay buffers, hold buffers, lock-up latches,
       repair buffers
     - 31,284; 528, 1,450, 731, 5,189
     - 31,785; 335, 1,203, 535, 6,351
   * - SLVT over both levels, own check
     - 1.44%
     - 1.69% (2,389 of 141,665)

The hold buffers behind the memory load inputs were counted from each final
DEF: cells named by the hold repair on the buffer chains that fan out from
each ``mem_ld_`` input port. The column derivative's record gave 135 such
inputs; there are 131 (``mem_ld_data`` 128, ``mem_ld_hart`` 2 and
``mem_ld_valid``), and its counts of 176 and 228 hold cells are those of the
same method.

The flat hold at FF on the functional mode fell from +8.2 to +3.8 ps, on
``mem_ld_data[51]`` into ``u_load.in_data[51]``. It is met, with the 8 ps
hold uncertainty of the constraints inside it. The top's repair inserted
1,162 more buffers than in release 5.0, on the paths under its 100 ps setup
margin, yet the top's power fell by 0.396 mW, most of it in the clock tree.

What the figures do not show
----------------------------

* Sign-off's ``clock_skew_ns`` is the widest spread, over the modes and
  corners, of the latencies at the top's own clock pins (8,219 in release
  5.1, the tiles left out), each taken midway between its early and late
  arrival and at the edge that the cell acts on, which for a lock-up latch
  is the falling edge. Read from ``timing/*/*/sta.tsv`` of the sign-off runs,
  it is the shift mode at SS in both releases, and a lock-up latch is the
  latest pin in every mode and corner of both. The own check takes the late
  rising edge at every edge-triggered register of both levels, 44,940, which
  is why the two figures differ.
* Layouts A to D were judged on the own checks alone; sign-off ran on layout
  E only. D's and C's pictures were not drawn.
* Other delay steps with E's gate placement, and a balance by the mean with
  it, were not tried.
* The row variant's tree stage was not changed. Its gates stand as far from
  their registers (the store port's input gate 82 um, the load port's
  159 um), and it passes its targets at release 4.0's figures.
