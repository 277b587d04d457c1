RTL freeze
==========

The RTL of both levels is frozen at commit 77de1e6, the last commit that
changed ``rtl/``. The changes before it each had a reason from a report, a
review or a failing test: the top's east-to-west notices were registered at
both ends after the placed cluster missed by 64 ps on the scalar path, the top
got its clock gates after synthesis showed none behind the test clock mux, and
a disabled hart 0's loads and stores were made to keep memory aligned, as the
interface requires. A later change of the RTL needs such a reason too.

Outlines
--------

Both outlines are derived by the floorplan scripts from the frozen RTL's
synthesized and scan-swapped area, so they no longer move.

.. list-table::
   :header-rows: 1

   * - level
     - cell area after the scan swap
     - target utilization
     - outline
   * - ``vis_tile``
     - 2,647 um2
     - 52%
     - 71.712 x 71.820 um (placed at 53.7%, after snapping)
   * - ``vis_cluster``
     - 8 tiles and 3,572 um2 of its own cells at synthesis
     - 50% in the columns
     - 347.328 x 177.660 um: west column 21.6 um, spine 34.0 um, east column
       19.4 um, channels 6.48 um

The bump map in ``flow/bumps`` is the 40 um checkerboard for this outline.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - flops
     - clock gates
     - cells at the final layout (fill and taps aside)
   * - ``vis_tile``
     - 12,041
     - 4,637
     - 512
     - 16,032 (second-signoff run)
   * - ``vis_cluster``, own logic
     - 21,397
     - 7,637
     - 122
     - 37,808 (second-signoff run)
   * - whole cluster
     - 117,725
     -
     -
     - 166,064 (8 x 16,032 + 37,808)

The counts come from ``make synth`` at commit 77de1e6 and the layout runs
named. The whole cluster is under the requirements' estimate of 190,000 placed
cells. The sizing rule of the specification picks the largest allowed value of
``LANES_PER_TILE``, 4, as the trial-synthesis record shows, and no logic is
added to reach a size.
