First whole sign-off of both levels
===================================

Each level went through a whole ``signoff run`` for the first time on
2026-12-23, the tile at commit a7baab7 and the cluster at commit b8ce0e9, both
on layouts built by ``make finish`` from those commits (the cluster with the
tile of the tile-layout run). Every check ran. Four faults showed, and none of
them was in timing, routing, DRC, LVS, the bench or the gate-level runs.

Tile
----

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 23 s
           fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": slot_data[0], slot_data[101], slot_data[102], slot_data[135], slot_data[33] and 3 more
   PASS  slack        30 of 30 items passed, 79 s
   PASS  gatesim      22 of 22 items passed, 280 s
   PASS  drc          3 of 3 items passed, 309 s
   FAIL  ir           0 of 2 items passed, 372 s
           fail drop/VDD: 0.86111 % (at most 0.8), 5.43 mV at clkbuf_leaf_0_clk (4.914, 66.69)
           fail drop/VSS: 0.86778 % (at most 0.8), 5.47 mV at clkbuf_leaf_0_clk (4.914, 66.42)
   figures: power_mw=3.9087 setup_slack_ns=0.18614 hold_slack_ns=0.00404

The unread bits are each slot's valid and spare bits. A lane runs on its own
lane select, so the tile reads neither, and they are listed under
``[[allow]]`` with that reason.

The drop was read from the sign-off's voltage file row by row. Every rail row
below the issue strip dropped at most 0.7 mV (0.11%). The rows of the issue
strip along the north edge dropped up to 5.4 mV, where the input registers and
the clock buffers switch every cycle, and each rail reached a via stack only
every 5.4 um. The M5 strap pitch was halved to 2.7 um. The tile rebuilt with
it routed with no violation, and its setup slack in the flow rose from
+167 ps to +227 ps, because the rebuilt placement differs. The record of the
second run gives the new drop.

Cluster
-------

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 34 s
           fail unread_input: 120 unread inputs not listed under [[allow]] what = "unread_input": cmd0_data[10], cmd0_data[11], ...
   FAIL  crossings    2 of 3 items passed, 66 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: scan_clk (asynchronous) to clock_trunk_root8323 (core_clk).
   PASS  slack        36 of 36 items passed, 135 s
   PASS  ir           2 of 2 items passed, 458 s
   PASS  drc          3 of 3 items passed, 784 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail vis_tile: build/signoff/vis_tile/report.json says FAIL
   figures: power_mw=39.744 setup_slack_ns=0.09288 hold_slack_ns=0.005536

The 120 bits are the scalar field's bits 31:8, which carry configuration data
alone and which no configuration register holds, and the address field of
harts 1 to 3, which take no configuration packet. The crossing is the idle
``scan_clk`` reaching the test clock mux in the functional mode, where
``test_mode`` holds the mux on ``clk``. Both are now listed in the cluster's
configuration with their reasons. The levels check fails until the tile
passes. Neither run had a row in ``runs/signoff.csv`` yet (``record``).

The project's own checks ran on the cluster of the cluster-clock-gates run.
The flat timing, SLVT share, floorplan, scan shift and reset checks passed in
the functional mode. Two targets failed:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
   * - clock skew over the whole cluster, SS
     - 211.4 ps (top registers from 388 ps, tile registers near 550 ps)
     - 100 ps
   * - flat hold in the shift mode, SS and FF
     - -1.0 ps and -1.9 ps, ``rsp3_ready`` to ``u_result.rsp_valid[3]``
     - 0 ps

Not checked in this run: DRC covered 36 of the tile's 64 windows and a share
of the cluster's, as the sign-off command draws them.
