Tile from placement to GDS
==========================

The lane tile was taken from its placed database through the clock tree,
routing and fill to GDS and its hand-off views. Sign-off's slack,
electrical, clocks, placement, grid, routing, DRC and LVS checks passed on the
result. Two faults were found on
the way and fixed in the scripts.

What was run
------------

On 2026-12-22, from commit 2c5583c with the layout stages in the working
tree, the tile was built with eight threads:

.. code-block:: sh

   make views LEVEL=vis_tile THREADS=8
   signoff run signoff/vis_tile.toml --only slack,electrical,clocks --out build/signoff_tile_slack
   signoff run signoff/vis_tile.toml --only placement,routing,antenna,grid,drc,lvs --out build/signoff_tile_layout

The clock tree and the repairs load SS and FF together. Setup is repaired at
SS, and hold at both corners with 5 ps of margin.

Clock gates behind a buffer
---------------------------

Every register file entry has its own clock gate for its eight flops. In the
first tree the tree builder put a BUFx12f behind each of the 512 ICGx1 gates.
The gate's output then carried 12 fF and took 124 ps, so the gated flops were
clocked 160 ps after the ungated ones:

.. code-block:: text

   [INFO CTS-0901]  Latency 148.3 - 275.7 ps, skew 127.4 ps, largest slew at a register 60.4 ps
   [INFO RSZ-0046] Found 2949 endpoints with hold violations.

The cts stage now sizes each gate to ICGx2, which drives its eight flops in
67 ps at 34 ps of slew, and keeps the tree builder out of the gated nets, so
that it balances the gates against the ungated flops. The tree bound is 50 ps
of skew and 60 ps of slew at the sinks.

.. list-table::
   :header-rows: 1

   * - tree
     - clock buffers
     - latency at SS (estimate)
     - skew at SS (estimate)
   * - ICGx1, buffered behind each gate
     - 604
     - 148 to 276 ps
     - 127 ps
   * - ICGx2 driving its flops
     - 56
     - 146 to 199 ps
     - 53 ps

The tile keeps 3,182 hold buffers, and 2,984 of them sit on scan hops into
``SI`` pins, from one register file entry to the next, whose clock gates are
up to 40 ps apart.

Timing without wires after routing
----------------------------------

The first finish stage read hold at -12 ps at FF on the spine inputs. The
extracted parasitics had been written but not read back, so the timer saw no
wires at all. Every stage now reads the SPEF that it extracts, and reads the
constraints again after the parasitics are in place, since the SDC picks the
register nearest the mean clock arrival when it is read.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells (fill and taps aside)
     - 16,444
   * - cell area, utilization
     - 3,026 um2, 58.8% of the core
   * - global route overflow
     - 0
   * - router violations, antenna violations
     - 0, 0
   * - setup at SS, flow extraction
     - +167 ps
   * - setup at SS, sign-off
     - +186 ps
   * - hold at FF, sign-off
     - +4.0 ps (``lane_sel[7]`` to ``issue.select_slot[4]``)
   * - mean clock arrival at SS, sign-off
     - 157 ps
   * - clock skew, sign-off
     - 50 ps
   * - port register skew, sign-off
     - 25 ps (limit 59 ps)
   * - clock slew at TT, sign-off
     - 40 ps (limit 60 ps)

Sign-off printed:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 49 s
   PASS  electrical   13 of 13 items passed, 49 s
   PASS  clocks       10 of 10 items passed, 119 s
   figures: period_ns=1.176 setup_slack_ns=0.18614 hold_slack_ns=0.00404

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 7 s
   PASS  grid         7 of 7 items passed, 16 s
   PASS  lvs          7 of 7 items passed, 36 s
   PASS  routing      6 of 6 items passed, 90 s
   PASS  drc          3 of 3 items passed, 140 s
           note: the deck ran on 36 of the die's 64 windows; --seed draws others

What was not checked
--------------------

DRC covered 36 of the 64 windows. Power, IR drop and the equivalence of the
final netlist were not run. The hold margin at the inputs is 4 ps at FF, a
little under the 5 ps that the repair aims for.
