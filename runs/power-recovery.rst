Power recovery
==============

Release 3.0 keeps release 2.1's function, outlines, pins, bump map and grid,
and lowers the workload power at SS on a new layout at both levels. The goals
are the tile at most 3.00 mW and the cluster at most 32.5 mW, with the top's
own cells not above release 2.1's 8.69 mW. The tile reached 2.274 mW and
the cluster 26.809 mW, of which the top's own cells 8.620 mW, from
register file changes alone.

Every figure below is the sign-off power check's (the workload's steady
window, 245.784 to 622.104 ns, final netlists with extracted parasitics, SS),
split by cell kind with the project's power report (``make power-report``).
Release 2.1's come from the release-2.1 run; the new layouts' from the
record run of commit 9db7445, ``make signoff THREADS=8
SIGNOFF_FLAGS=--record``, unless a row names another run. The release-3.0
run rebuilt those layouts from a fresh clone of aa0674c, and its ``record``
check compared them with these rows.

Where the power went in release 2.1
-----------------------------------

.. list-table::
   :header-rows: 1

   * - tile, kind
     - cells
     - internal
     - switching
     - leakage
     - total mW
   * - register file entry flops
     - 4,096
     - 0.868
     - 0.004
     - 0.112
     - 0.984
   * - register file clock gates
     - 512
     - 0.304
     - 0.008
     - 0.017
     - 0.328
   * - other registers
     - 541
     - 0.607
     - 0.151
     - 0.013
     - 0.771
   * - clock buffers
     - 67
     - 0.235
     - 0.633
     - 0.002
     - 0.870
   * - lock-up latches, hold cells
     - 736, 100
     - 0.018
     - 0.007
     - 0.002
     - 0.027
   * - repair buffers
     - 1,024
     - 0.060
     - 0.365
     - 0.003
     - 0.429
   * - spare cells, other logic
     - 140, 7,001
     - 0.273
     - 0.300
     - 0.011
     - 0.584
   * - tile, total
     - 14,217
     -
     -
     -
     - 3.993

At the top (release 2.1's cluster, 40.639 mW with the eight tiles at
31.946 mW), the own cells took 8.693 mW: spine registers 1.253, hart queue
and scoreboard registers 1.236, other registers 1.089, clock delay buffers
0.937 (519 cells), other clock buffers 2.283, clock gates 0.132, repair
buffers 1.112, lock-up latches and hold cells 0.169, spare cells and other
logic 0.483.

In the workload each hart runs on its own eight lanes, so each lane writes
one hart's registers. Yet every lane's write data reached the data inputs of
all 128 entries every cycle, and every entry gate's clock input toggled with
the clock. The entry flops' power was nearly all internal power of their data
inputs, and most of the repair buffers' switching was the write data's
fan-out to 128 entries.

Levers and estimates
--------------------

The estimates were made per tile from the table above, before each lever was
built.

.. list-table::
   :header-rows: 1

   * - lever
     - estimate
     - built
   * - 1, write data gated to 0 per group of 16 entries
     - 7/8 of the entry flops' internal power and most of the write data's
       fan-out switching: about 0.8 to 0.9 mW
     - yes
   * - 2, a clock gate per group of 16 entries, driving the entry gates
     - 7/8 of the entry gates' clock pin power (0.27 mW) and about half of
       the clock buffers' (0.4 mW), less the group gates' own: about 0.5 to
       0.6 mW
     - yes
   * - 3, RVT entry flops
     - their leakage, 0.112 to about 0.012 mW: 0.1 mW
     - yes
   * - 4, the top's delay moved behind mostly idle gates
     - at most 0.5 mW
     - no: the cluster met its goal without it
   * - 5, the top's repair margin
     - none without a measurement
     - no

The groups have 16 entries, not a hart's 32. A group gate drives its entry
gates' clock pins (2.1 fF each) and the group's wire. The pins of 32 entry
gates alone are 68 fF, which with the wire of a whole hart's group was
estimated over the 92 fF that the kit allows on every ICG output; sixteen are
34 fF over half the area.

What each lever gave
--------------------

Two tile layouts separate the levers. Both were built from the same RTL and
flow, one without the group gates (``group_clk`` tied to the clock, the
entry gates on the tree), at THREADS=4 from commit f017d85 with that one
change; its figures come from ``signoff run --only power,slack`` on it.

.. list-table::
   :header-rows: 1

   * - tile, kind (mW)
     - release 2.1
     - levers 1 and 3
     - levers 1, 2 and 3
   * - register file entry flops
     - 0.984
     - 0.138
     - 0.138
   * - register file entry gates
     - 0.328
     - 0.343
     - 0.057
   * - register file group gates
     - \-
     - \-
     - 0.100 (32)
   * - clock buffers
     - 0.870 (67)
     - 0.843 (58)
     - 0.382 (43)
   * - repair buffers
     - 0.429
     - 0.101
     - 0.133
   * - other registers
     - 0.771
     - 0.773
     - 0.743
   * - lock-up latches
     - 0.021 (736)
     - 0.022 (400)
     - 0.022 (297)
   * - total
     - 3.993
     - 2.935
     - 2.274

Levers 1 and 3 took 1.06 mW: the entry flops fell from 0.984 to 0.138 mW
(internal 0.868 to 0.120, leakage 0.112 to 0.014) and the write data's
fan-out buffers from 0.429 to 0.101 mW. Lever 2 took another 0.66 mW:
the entry gates' clock pins now toggle only in the written group, and the
clock tree drives 32 group gates in place of 512 entry gates. The tile
without group gates was at 2.935 mW, 0.065 mW under its goal, so lever 2 is
what gives the tile and the cluster their margin.

At the top, with nothing changed in its RTL, the own cells came to 8.620 mW
against 8.693. The clock delay buffers fell from 519 (0.937 mW) to 455
(0.827 mW), since the top's taps are balanced against the new tile's views;
the other kinds moved by less than 0.02 mW each.

Clock tree
----------

``make regfile-clock`` reads the tile's final layout at SS (late arrivals,
no derate). The group gates hang on the tree's leaves, and the entries'
registers behind them arrive in the same window as the other registers.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 3.0
   * - tile: entry registers
     - 147.2 to 193.8 ps
     - 166.4 to 212.5 ps
   * - tile: other registers
     - 134.5 to 166.7 ps
     - 160.3 to 185.7 ps
   * - tile: group gates' clock pins
     - \-
     - 81.6 to 110.2 ps
   * - tile: gate levels to an entry register
     - 3 buffers, entry gate
     - 2 buffers, group gate, entry gate
   * - tile: clock buffers, lock-up latches
     - 67, 736
     - 43 and 32 group gates, 297
   * - cluster insertion (own clock tree check, flat)
     - 510.8 to 581.3 ps
     - 485.9 to 566.9 ps
   * - cluster skew, within a tile
     - 70.5 ps, 59.3 ps
     - 81.0 ps, 52.3 ps

The group gates' clock pins fall in two sets, about 25 ps apart: those in
the register file's south half hang on leaves that run 55 um from the issue
strip, where the tree's buffers stand. Their entries arrive last (up to
212.3 ps), and they set the tile's latest register. In the cluster the
latest register is such an entry in tiles 2 and 6, which the trunk reaches
28 ps after the others; the cluster's skew rose from 70.5 to 81.0 ps
(limit 100) and its insertion fell from 581.3 to 566.9 ps (limit 600).

Two trials did not pay and were not kept. Taking out the two leaf buffers
that drove group gates alone hung twelve group gates on the tree's root net,
whose load and length then put the entries at 190.6 to 264.2 ps and every
other register at 189.2 to 213.9 ps. Entry gates of ICGx5 in place of ICGx2
gave 170.0 to 216.6 ps against 166.3 to 213.0 ps, with no gain.

Timing
------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 3.0
   * - tile setup at SS, sign-off
     - +166.4 ps
     - +103.7 ps
   * - tile hold at FF, sign-off
     - +9.75 ps
     - +9.2 ps
   * - cluster setup at SS, sign-off
     - +106.2 ps
     - +104.1 ps
   * - cluster hold at FF, sign-off
     - +6.0 ps
     - +7.5 ps
   * - flat setup, hold (func)
     - +100.5 ps, +8.2 ps
     - +90.2 ps, +8.0 ps (shift +7.0 ps at FF)

The tile's first layout with the levers met setup by 162 ps, but sign-off's
electrical check found 19 scan enable pins of RVT entry flops at 326 ps of
slew against their 320 ps limit. The scan enable's buffers stand in the issue
strip and their nets run 60 um south, where the flow's estimate read 247 ps.
Design repair now holds every tile net to 200 ps of slew in the flow, which
put in 23 buffers, passed the check and gave back 58 ps of the
tile's setup slack.

Not checked
-----------

- The workload is the only activity: no saturating operation and no
  configuration packet of an unlisted address is in its window, and a lane
  that alternated between groups would save less than this workload shows.
- Glitch power is left out, since the activity comes from a run without cell
  delays.
- The run without group gates was built at THREADS=4, the others at
  THREADS=8.
