Second whole sign-off of both levels, and the project's own checks
==================================================================

Both levels were rebuilt by make at commit 3c7fa46 in a build folder of their
own, the tile with the 2.7 um M5 straps of the first-signoff record and the
cluster on that tile, and went through a whole ``signoff run`` with
``--record``, the tile first. ``make own-checks`` then ran on the same final
layouts. Everything passed.

.. code-block:: sh

   make finish LEVEL=vis_tile BUILD=build/next THREADS=8
   make views BUILD=build/next THREADS=8
   signoff run signoff/vis_tile.toml --record
   make finish LEVEL=vis_cluster BUILD=build/next THREADS=6
   signoff run signoff/vis_cluster.toml --record
   make own-checks THREADS=3

Sign-off
--------

.. code-block:: text

   PASS  ir           2 of 2 items passed, 354 s
   SIGNOFF PASS vis_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

   PASS  ir           2 of 2 items passed, 559 s
   PASS  mutants      2 of 2 items passed, 638 s
   SIGNOFF PASS vis_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - tile, first-signoff
     - tile, this run
     - cluster, this run
   * - IR drop (limit 0.8% tile, 1.6% top)
     - 0.86%
     - 0.26%
     - 0.55%
   * - setup slack at SS
     - +186 ps
     - +239 ps
     - +63 ps
   * - hold slack at FF
     - +4 ps
     - +1 ps
     - +6 ps
   * - power at the workload
     - 3.91 mW
     - 3.91 mW
     - 39.9 mW (31.3 mW of it in the tiles)
   * - placed cells (fill and taps aside)
     - 16,444
     - 16,032
     - 37,808 of its own

Own checks
----------

.. code-block:: text

   flat_timing: PASS func SS: setup WNS 50.0 ps, TNS 0.0 ps; hold WNS 17.7 ps, TNS 0.0 ps
   flat_timing: PASS func FF: setup WNS 297.9 ps, TNS 0.0 ps; hold WNS 1.2 ps, TNS 0.0 ps
   flat_timing: PASS shift SS: setup WNS 5400.6 ps, TNS 0.0 ps; hold WNS 23.8 ps, TNS 0.0 ps
   flat_timing: PASS shift FF: setup WNS 5637.2 ps, TNS 0.0 ps; hold WNS 3.9 ps, TNS 0.0 ps
   clock_tree: PASS insertion delay 570.0 ps, cluster skew 58.5 ps, worst tile skew 41.1 ps
   vt_share: PASS SLVT 24 of 166064 cells, 0.01% (limit 25%)
   check_floorplan: ok chains: 38 chains of 318 to 332 flops, 4.2% apart
   scan_shift: PASS 136 chains shifted, 9259 bits checked
   reset_state: PASS every valid and ready known after reset

The cluster skew of 211 ps and the shift-mode hold misses that the first
run of these checks found were measured on an earlier cluster layout, a scratch
copy from the cluster-clock-gates runs; the cause of the difference was not
traced. On this layout the cluster's latest register is at
570 ps and its earliest within 58.5 ps of it.

Not checked
-----------

The layouts were built stage by stage, not by one ``make signoff`` from a
clean checkout. Hold at the tile's inputs is 1 ps at FF alone and 1.2 ps flat,
under the 5 ps margin that the plan keeps for the flat view. DRC covered the
windows that the sign-off command drew. The layout's hold repair times the
functional constraints alone, so the shift mode's hold margin (+3.9 ps flat at
FF) rests on the tree's low skew rather than on repair; the
cluster-clock-skew record tells why a shared session could not serve.
