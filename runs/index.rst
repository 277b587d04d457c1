Runs
====

Each row is one run that decided something. Its record, named in the first
column, gives the commands, the reports and what was not checked. Timing is at
SS (0.63 V, 100 C) in the functional mode unless the record says otherwise.
Synthesis rows are timed with ideal clocks and no wire load, so their slack is
an upper bound.

.. list-table::
   :header-rows: 1

   * - run
     - date
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC count
     - cells
     - area
   * - trial-synthesis
     - 2026-12-22
     - 819ca54
     - vis_tile
     - synthesis
     - +189 ps
     - 0 ps
     - -20 ps (inputs, before hold repair)
     - not routed
     - not routed
     - 12,041
     - 2,309 um2
   * - trial-synthesis
     - 2026-12-22
     - 819ca54
     - vis_cluster
     - synthesis
     - +31 ps
     - 0 ps
     - +13 ps
     - not routed
     - not routed
     - 29,195 (own logic)
     - 4,239 um2 (own logic)
   * - tile-layout
     - 2026-12-22
     - 2c5583c
     - vis_tile
     - GDS and views
     - +186 ps (sign-off)
     - 0 ps
     - +4 ps (FF, sign-off)
     - 0
     - 0
     - 16,444
     - 3,026 um2
   * - cluster-clock-trunk
     - 2026-12-22
     - 2c5583c
     - vis_cluster
     - GDS with the tiles merged
     - +45 ps (sign-off)
     - 0 ps
     - +9 ps (FF, sign-off)
     - 0
     - 0
     - 40,601 (own logic)
     - 5,837 um2 (own logic)
   * - cluster-clock-gates
     - 2026-12-23
     - 77de1e6
     - vis_cluster
     - GDS with the tiles merged
     - +73 ps (sign-off)
     - 0 ps
     - +7 ps (FF, sign-off)
     - 0
     - 0
     - 38,019 (own logic)
     - 5,672 um2 (own logic)
   * - first-signoff
     - 2026-12-23
     - a7baab7
     - vis_tile
     - whole sign-off
     - +186 ps (sign-off)
     - 0 ps
     - +4 ps (FF, sign-off)
     - 0
     - 0
     - 16,444
     - 3,026 um2
   * - first-signoff
     - 2026-12-23
     - b8ce0e9
     - vis_cluster
     - whole sign-off
     - +93 ps (sign-off)
     - 0 ps
     - +6 ps (FF, sign-off)
     - 0
     - 0
     - 38,019 (own logic)
     - 5,644 um2 (own logic)
   * - second-signoff
     - 2026-12-23
     - 3c7fa46
     - vis_tile
     - whole sign-off, SIGNOFF PASS
     - +239 ps (sign-off)
     - 0 ps
     - +1 ps (FF, sign-off)
     - 0
     - 0
     - 16,032
     - 3,006 um2
   * - second-signoff
     - 2026-12-23
     - 3c7fa46
     - vis_cluster
     - whole sign-off, SIGNOFF PASS
     - +63 ps (sign-off)
     - 0 ps
     - +6 ps (FF, sign-off)
     - 0
     - 0
     - 37,808 (own logic)
     - 5,652 um2 (own logic)
   * - cluster-clock-skew
     - 2026-12-23
     - b8ce0e9
     - vis_cluster
     - final, GDS
     - +63 ps (sign-off)
     - 0 ps
     - +6 ps (FF, sign-off)
     - 0
     - 0
     - 37,808 (own logic)
     - 5,652 um2 (own logic)
   * - workload-power
     - 2026-12-23
     - 3c7fa46
     - both
     - power and IR summaries of second-signoff
     - as second-signoff
     - as second-signoff
     - as second-signoff
     - as second-signoff
     - as second-signoff
     - 37,808 (own logic), 8 x 16,032
     - as second-signoff
   * - handoff-views
     - 2026-12-23
     - 99899ab
     - vis_cluster
     - views of the second-signoff layout
     - as second-signoff
     - as second-signoff
     - as second-signoff
     - as second-signoff
     - as second-signoff
     - 37,808 (own logic)
     - 5,652 um2 (own logic)
   * - bench-resets
     - 2026-12-23
     - d95bcb8
     - vis_tile
     - bench, coverage and mutants
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not built
     - not built
   * - bench-resets
     - 2026-12-23
     - d95bcb8
     - vis_cluster
     - bench, coverage and mutants
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not built
     - not built
   * - closure
     - 2026-12-23
     - b560017
     - vis_tile
     - whole sign-off, all but record
     - +113 ps (sign-off)
     - 0 ps
     - +9.7 ps (FF, sign-off, both modes)
     - 0
     - 0
     - 14,170
     - 2,933 um2
   * - closure
     - 2026-12-23
     - b560017
     - vis_cluster
     - whole sign-off, all but record and levels
     - +84 ps (sign-off)
     - 0 ps
     - +7.1 ps (FF, sign-off, both modes)
     - 0
     - 0
     - 30,355 (own logic)
     - 5,114 um2 (own logic)
   * - release-1.0
     - 2026-12-23
     - 950abc4
     - vis_tile
     - release sign-off from a fresh clone, SIGNOFF PASS
     - +113 ps (sign-off)
     - 0 ps
     - +9.7 ps (FF, sign-off, both modes)
     - 0
     - 0
     - 14,170
     - 2,933 um2
   * - release-1.0
     - 2026-12-23
     - 950abc4
     - vis_cluster
     - release sign-off from a fresh clone, SIGNOFF PASS
     - +84 ps (sign-off)
     - 0 ps
     - +7.1 ps (FF, sign-off, both modes)
     - 0
     - 0
     - 30,355 (own logic)
     - 5,114 um2 (own logic)
   * - saturate-bench
     - 2026-12-23
     - b00e7d4
     - vis_tile (release 1.1)
     - bench, coverage and mutants
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not built
     - not built
   * - saturate-bench
     - 2026-12-23
     - b00e7d4
     - vis_cluster (release 1.1)
     - bench, coverage and mutants
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not built
     - not built
   * - eco-saturate
     - 2026-12-23
     - 0043bbf
     - vis_tile (release 1.1)
     - ECO and whole sign-off with ``--record``, SIGNOFF PASS
     - +103 ps (sign-off)
     - 0 ps
     - +9.7 ps (FF, sign-off, both modes)
     - 0
     - 0
     - 14,777 (1,403 added, 796 swept)
     - 2,987 um2
   * - eco-saturate
     - 2026-12-23
     - 0043bbf
     - vis_cluster (release 1.1)
     - ECO and whole sign-off with ``--record``, SIGNOFF PASS
     - +84 ps (sign-off)
     - 0 ps
     - +7.1 ps (FF, sign-off, both modes)
     - 0
     - 0
     - 30,627 (own logic; 398 added, 126 swept)
     - 5,134 um2 (own logic)
   * - release-1.1
     - 2026-12-23
     - 346c704
     - vis_tile (release 1.1)
     - release sign-off of both releases from a fresh clone, SIGNOFF PASS
     - +103 ps (sign-off)
     - 0 ps
     - +9.7 ps (FF, sign-off, both modes)
     - 0
     - 0
     - 14,777
     - 2,987 um2
   * - release-1.1
     - 2026-12-23
     - 346c704
     - vis_cluster (release 1.1)
     - release sign-off of both releases from a fresh clone, SIGNOFF PASS
     - +84 ps (sign-off)
     - 0 ps
     - +7.1 ps (FF, sign-off, both modes)
     - 0
     - 0
     - 30,627 (own logic)
     - 5,134 um2 (own logic)
   * - area-recovery
     - 2026-12-23
     - 79072cd
     - both
     - clean CI of the merged sources
     - (not routed)
     - (not routed)
     - (not routed)
     - not routed
     - not routed
     - (not built)
     - (not built)
   * - area-recovery
     - 2026-12-23
     - 2b92446
     - vis_cluster (first 2.0 outline)
     - route, then ``--only slack,electrical`` with the repair margin at 10 ps
     - +64 ps (sign-off)
     - 0 ps
     - +6.3 ps (FF, sign-off)
     - 1 (spare group at the spine's busiest cut)
     - 0
     - about 30,600 (own logic)
     - about 5,140 um2 (own logic)
   * - area-recovery
     - 2026-12-23
     - 7b6390e
     - vis_tile (release 2.0)
     - whole sign-off with ``--record``, SIGNOFF PASS
     - +166 ps (sign-off)
     - 0 ps
     - +9.8 ps (FF, sign-off, both modes)
     - 0
     - 0
     - 14,217 (140 spares)
     - 2,962 um2
   * - area-recovery
     - 2026-12-23
     - 7b6390e
     - vis_cluster (release 2.0)
     - whole sign-off with ``--record``, SIGNOFF PASS
     - +107 ps (sign-off)
     - 0 ps
     - +6.0 ps (FF, sign-off, both modes)
     - 0
     - 0
     - 30,643 (own logic, 329 spares)
     - 5,138 um2 (own logic)
   * - release-2.0
     - 2026-12-23
     - 703ac5e
     - vis_tile
     - release sign-off from a fresh clone, SIGNOFF PASS
     - +166 ps (sign-off)
     - 0 ps
     - +9.8 ps (FF, sign-off, both modes)
     - 0
     - 0
     - 14,217
     - 2,962 um2
   * - release-2.0
     - 2026-12-23
     - 703ac5e
     - vis_cluster
     - release sign-off from a fresh clone, SIGNOFF PASS
     - +107 ps (sign-off)
     - 0 ps
     - +6.0 ps (FF, sign-off, both modes)
     - 0
     - 0
     - 30,643 (own logic)
     - 5,138 um2 (own logic)
   * - metal-revision1
     - 2026-12-23
     - 844cc3f
     - vis_cluster-revision1 (kind bits at the link register)
     - ECO stage, ``--only`` sign-off without the bench (passed); own scan
       shift check failed (the shift path ran through a new AO22)
     - +107.5 ps (sign-off)
     - 0 ps
     - +6.0 ps (FF, sign-off)
     - not global routed (ECO)
     - 0
     - 30,643 (8 spares used)
     - 5,138 um2 (own logic)
   * - metal-revision1
     - 2026-12-23
     - cff4845
     - vis_cluster-revision1 (kind bits at the spine)
     - ECO stage, whole sign-off with ``--record``, SIGNOFF PASS
     - +106.2 ps (sign-off)
     - 0 ps
     - +6.0 ps (FF, sign-off, both modes)
     - not global routed (ECO)
     - 0
     - 30,643 (8 spares used)
     - 5,138 um2 (own logic)
   * - release-2.1
     - 2026-12-23
     - 962c48f
     - vis_tile
     - release sign-off from a fresh clone, SIGNOFF PASS
     - +166 ps (sign-off)
     - 0 ps
     - +9.8 ps (FF, sign-off, both modes)
     - 0
     - 0
     - 14,217
     - 2,962 um2
   * - release-2.1
     - 2026-12-23
     - 962c48f
     - vis_cluster (release 2.0)
     - release sign-off from a fresh clone, SIGNOFF PASS
     - +107 ps (sign-off)
     - 0 ps
     - +6.0 ps (FF, sign-off, both modes)
     - 0
     - 0
     - 30,643 (own logic)
     - 5,138 um2 (own logic)
   * - release-2.1
     - 2026-12-23
     - 962c48f
     - vis_cluster-revision1
     - ECO stage and release sign-off from a fresh clone, SIGNOFF PASS
     - +106 ps (sign-off)
     - 0 ps
     - +6.0 ps (FF, sign-off, both modes)
     - not global routed (ECO)
     - 0
     - 30,643 (8 spares used)
     - 5,138 um2 (own logic)
   * - power-recovery
     - 2026-12-24
     - f017d85, without group gates
     - vis_tile
     - routed at THREADS=4, sign-off ``power`` and ``slack``: 2.935 mW
     - +258 ps (sign-off)
     - 0 ps
     - +9.5 ps (FF, sign-off)
     - 2 tracks before detailed routing
     - 0
     - 14,077
     - 2,915 um2
   * - power-recovery
     - 2026-12-24
     - f017d85
     - vis_tile
     - routed, sign-off ``power`` and ``slack``: 2.274 mW; ``electrical``
       failed on 19 scan enable pins in the record run
     - +162 ps (sign-off)
     - 0 ps
     - +9.3 ps (FF, sign-off)
     - not read
     - 0
     - 13,933
     - 2,911 um2
   * - power-recovery
     - 2026-12-24
     - 9db7445
     - vis_tile
     - whole sign-off with ``--record``, SIGNOFF PASS, 2.274 mW
     - +104 ps (sign-off)
     - 0 ps
     - +9.2 ps (FF, sign-off, both modes)
     - 1 track before detailed routing
     - 0
     - 14,100
     - 2,920 um2
   * - power-recovery
     - 2026-12-24
     - 9db7445
     - vis_cluster
     - whole sign-off with ``--record``, SIGNOFF PASS, 26.809 mW; own spare
       list check failed until the list was written again
     - +104 ps (sign-off)
     - 0 ps
     - +7.5 ps (FF, sign-off, both modes)
     - 2 tracks before detailed routing
     - 0
     - 30,594 (own logic)
     - 5,136 um2 (own logic)
   * - release-3.0
     - 2026-12-24
     - aa0674c
     - vis_tile
     - release sign-off from a fresh clone, SIGNOFF PASS, 2.274 mW
     - +104 ps (sign-off)
     - 0 ps
     - +9.2 ps (FF, sign-off, both modes)
     - 1 track before detailed routing
     - 0
     - 14,100
     - 2,920 um2
   * - release-3.0
     - 2026-12-24
     - aa0674c
     - vis_cluster
     - release sign-off from a fresh clone, SIGNOFF PASS, 26.809 mW
     - +104 ps (sign-off)
     - 0 ps
     - +7.5 ps (FF, sign-off, both modes)
     - 2 tracks before detailed routing
     - 0
     - 30,594 (own logic)
     - 5,136 um2 (own logic)
   * - release-3.0.1
     - 2026-12-24
     - 56ce9ea
     - vis_tile
     - release sign-off from a fresh clone with faults, SIGNOFF PASS,
       layouts equal to release 3.0's
     - +104 ps (sign-off)
     - 0 ps
     - +9.2 ps (FF, sign-off, both modes)
     - 1 track before detailed routing
     - 0
     - 14,100
     - 2,920 um2
   * - release-3.0.1
     - 2026-12-24
     - 56ce9ea
     - vis_cluster
     - release sign-off from a fresh clone with faults, SIGNOFF PASS,
       layouts equal to release 3.0's
     - +104 ps (sign-off)
     - 0 ps
     - +7.5 ps (FF, sign-off, both modes)
     - 2 tracks before detailed routing
     - 0
     - 30,594 (own logic)
     - 5,136 um2 (own logic)
   * - speed-grade
     - 2026-12-24
     - 57a04e0
     - vis_tile
     - release 3.0's layout timed at 1.000 ns, sign-off ``--only slack``
     - -72.3 ps (sign-off)
     - -2,200 ps (83 endpoints)
     - +9.2 ps (FF, sign-off)
     - release 3.0's
     - 0
     - 14,100
     - 2,920 um2
   * - speed-grade
     - 2026-12-24
     - 57a04e0
     - vis_cluster
     - release 3.0's layout timed at 1.000 ns, sign-off ``--only slack``;
       tile view's minimum period -95.3 ps
     - -71.9 ps (sign-off)
     - -301 ps (13 endpoints)
     - +7.5 ps (FF, sign-off)
     - release 3.0's
     - 0
     - 30,594 (own logic)
     - 5,136 um2 (own logic)
   * - speed-grade
     - 2026-12-24
     - 92eb642
     - vis_tile
     - first layout at 1.000 ns; whole sign-off failed ``clocks`` (leaf slew
       62.7 ps at TT)
     - +64.0 ps (sign-off)
     - 0 ps
     - +9.8 ps (FF, sign-off)
     - not read
     - 0
     - 14,042
     - 2,962 um2
   * - speed-grade
     - 2026-12-24
     - 92eb642
     - vis_cluster
     - first layout at 1.000 ns, sign-off ``--only slack,electrical,power``,
       ``clocks``; own checks passed
     - +10.9 ps (sign-off)
     - 0 ps
     - +6.9 ps (FF, sign-off)
     - not read
     - 0
     - 30,681 (own logic)
     - 5,188 um2 (own logic)
   * - speed-grade
     - 2026-12-24
     - 9a962ba
     - vis_tile
     - tile clock buffers among their loads; whole sign-off, SIGNOFF PASS,
       2.656 mW
     - +99.2 ps (sign-off)
     - 0 ps
     - +9.3 ps (FF, sign-off)
     - 0 tracks before detailed routing
     - 0
     - 13,868
     - 2,934 um2
   * - speed-grade
     - 2026-12-24
     - 9a962ba
     - vis_cluster
     - on the new tile; whole sign-off failed ``electrical`` (``mem_st_ready``
       bare), own flat timing failed hold (-3.3 ps at FF)
     - +8.3 ps (sign-off)
     - 0 ps
     - +7.1 ps (FF, sign-off)
     - not read
     - 0
     - not read
     - 5,130 um2 (own logic)
   * - speed-grade
     - 2026-12-24
     - 199b21c
     - vis_tile
     - whole sign-off with ``--record``, SIGNOFF PASS, 2.656 mW
     - +99.2 ps (sign-off)
     - 0 ps
     - +9.3 ps (FF, sign-off)
     - 0 tracks before detailed routing
     - 0
     - 13,868
     - 2,934 um2
   * - speed-grade
     - 2026-12-24
     - 199b21c
     - vis_cluster
     - load port accept per hart; whole sign-off with ``--record``, SIGNOFF
       PASS, 31.889 mW; own checks passed
     - +8.9 ps (sign-off)
     - 0 ps
     - +6.6 ps (FF, sign-off)
     - 3 tracks before detailed routing
     - 0
     - 30,823 (own logic)
     - 5,224 um2 (own logic)
   * - release-4.0
     - 2026-12-24
     - 5c6ca03
     - vis_tile
     - release sign-off from a fresh clone with faults, SIGNOFF PASS,
       2.656 mW at 1 GHz
     - +99.2 ps (sign-off)
     - 0 ps
     - +9.3 ps (FF, sign-off, both modes)
     - 0 tracks before detailed routing
     - 0
     - 13,868
     - 2,934 um2
   * - release-4.0
     - 2026-12-24
     - 5c6ca03
     - vis_cluster
     - release sign-off from a fresh clone with faults, SIGNOFF PASS,
       31.889 mW at 1 GHz
     - +8.9 ps (sign-off)
     - 0 ps
     - +6.6 ps (FF, sign-off, both modes)
     - 3 tracks before detailed routing
     - 0
     - 30,823 (own logic)
     - 5,224 um2 (own logic)
   * - column-derivative
     - 2026-12-24
     - 34cf2ef
     - vis_tile-column
     - whole sign-off, SIGNOFF PASS, 2.664 mW at 1 GHz
     - +123.3 ps (sign-off)
     - 0 ps
     - +9.0 ps (FF, sign-off, both modes)
     - 4 tracks at the end of the first global route
     - 0
     - 13,735
     - 2,918 um2
   * - column-derivative
     - 2026-12-24
     - 34cf2ef
     - vis_cluster-column
     - layout A on the column tile, whole sign-off, SIGNOFF PASS; own
       floorplan check failed on 42 chain ends in the spine
     - +6.6 ps (sign-off)
     - 0 ps
     - +8.3 ps (FF, sign-off)
     - not recorded
     - 0
     - 30,905 (own logic)
     - not recorded
   * - column-derivative
     - 2026-12-24
     - ae99e4d
     - vis_cluster-column
     - layout G, whole sign-off with --record, SIGNOFF PASS, 31.923 mW at
       1 GHz; every own check passed with its spare list written
     - +8.4 ps (sign-off)
     - 0 ps
     - +7.7 ps (FF, sign-off, both modes)
     - 1 track at the end of the first global route
     - 0
     - 31,284 (own logic)
     - 5,255 um2 (own logic)
   * - release-5.0
     - 2026-12-25
     - 67808b8
     - vis_tile, vis_cluster
     - release sign-off from a fresh clone with faults, SIGNOFF PASS on
       both, layouts equal to release 4.0's
     - +99.2 ps, +8.9 ps (sign-off)
     - 0 ps
     - +9.3 ps, +6.6 ps (FF, sign-off, both modes)
     - as release 4.0
     - 0
     - 13,868; 30,823 (own logic)
     - 2,934 um2; 5,224 um2 (own logic)
   * - release-5.0
     - 2026-12-25
     - 67808b8
     - vis_tile-column
     - release sign-off from a fresh clone with faults, SIGNOFF PASS,
       2.664 mW at 1 GHz
     - +123.3 ps (sign-off)
     - 0 ps
     - +9.0 ps (FF, sign-off, both modes)
     - as the column record
     - 0
     - 13,735
     - 2,918 um2
   * - release-5.0
     - 2026-12-25
     - 67808b8
     - vis_cluster-column
     - release sign-off from a fresh clone; faults failed on a full disk,
       the rerun in the same clone gave SIGNOFF PASS, 31.923 mW at 1 GHz
     - +8.4 ps (sign-off)
     - 0 ps
     - +7.7 ps (FF, sign-off, both modes)
     - as the column record
     - 0
     - 31,284 (own logic)
     - 5,255 um2 (own logic)
   * - column-trunk
     - 2026-12-25
     - bf2023a and uncommitted settings of layout A
     - vis_cluster-column
     - layout A, routed; own clock tree check passed (564.9 ps), flat
       timing failed hold at SS
     - +26.3 ps (flat)
     - 0 ps
     - -4.8 ps (SS, flat)
     - not recorded
     - 0
     - not recorded
     - not recorded
   * - column-trunk
     - 2026-12-25
     - bf2023a and uncommitted settings of layout D
     - vis_cluster-column
     - layout D, routed; own clock tree check passed (570.0 ps), flat
       timing failed hold at SS
     - +47.5 ps (flat)
     - 0 ps
     - -1.5 ps (SS, flat)
     - not recorded
     - 0
     - not recorded
     - not recorded
   * - column-trunk
     - 2026-12-25
     - 98f04c8
     - vis_cluster-column
     - layout E, whole sign-off with --record, SIGNOFF PASS, 31.526 mW at
       1 GHz; every own check passed, insertion 521.6 ps
     - +28.9 ps (sign-off)
     - 0 ps
     - +7.1 ps (FF, sign-off, both modes)
     - 1 track at the end of the first global route
     - 0
     - 31,785 (own logic)
     - 5,249 um2 (own logic)
   * - release-5.1
     - 2026-12-25
     - 0a4600a
     - vis_tile, vis_cluster
     - release sign-off from a fresh clone with faults, SIGNOFF PASS on
       both, layouts equal to release 4.0's
     - +99.2 ps, +8.9 ps (sign-off)
     - 0 ps
     - +9.3 ps, +6.6 ps (FF, sign-off, both modes)
     - as release 4.0
     - 0
     - 13,868; 30,823 (own logic)
     - 2,934 um2; 5,224 um2 (own logic)
   * - release-5.1
     - 2026-12-25
     - 0a4600a
     - vis_tile-column
     - release sign-off from a fresh clone with faults, SIGNOFF PASS,
       2.664 mW at 1 GHz, layout equal to release 5.0's
     - +123.3 ps (sign-off)
     - 0 ps
     - +9.0 ps (FF, sign-off, both modes)
     - as the column derivative's record
     - 0
     - 13,735
     - 2,918 um2
   * - release-5.1
     - 2026-12-25
     - 0a4600a
     - vis_cluster-column
     - release sign-off from a fresh clone with faults, SIGNOFF PASS in one
       pass, 31.526 mW at 1 GHz, insertion 521.6 ps
     - +28.9 ps (sign-off)
     - 0 ps
     - +7.1 ps (FF, sign-off, both modes)
     - as the column clock trunk's record
     - 0
     - 31,785 (own logic)
     - 5,249 um2 (own logic)
   * - shared-path
     - 2026-12-25
     - e18099d
     - vis_cluster, vis_cluster-column
     - both clusters laid out anew on the arbiter with the path's own round
       robin; whole sign-off with --record, figures recorded after the
       tiles' own runs; own flat timing with 5 ps of hold at FF met
     - +9.3 ps, +14.5 ps (sign-off)
     - 0 ps
     - +7.4 ps, +6.9 ps (FF, sign-off, both modes)
     - not recorded
     - 0
     - 31,006; 31,637 (own logic)
     - 5,204 um2; 5,214 um2 (own logic)
   * - release-6.0
     - 2026-12-25
     - 3c3e9e4
     - vis_tile, vis_cluster
     - release sign-off from a fresh clone with faults, SIGNOFF PASS on
       both, tile equal to release 5.1's, 31.685 mW at 1 GHz
     - +99.2 ps, +9.3 ps (sign-off)
     - 0 ps
     - +9.3 ps, +7.4 ps (FF, sign-off, both modes)
     - as the store and scalar path's record
     - 0
     - 13,868; 31,006 (own logic)
     - 2,934 um2; 5,204 um2 (own logic)
   * - release-6.0
     - 2026-12-25
     - 3c3e9e4
     - vis_tile-column, vis_cluster-column
     - release sign-off from a fresh clone with faults, SIGNOFF PASS on
       both, tile equal to release 5.1's, 31.377 mW at 1 GHz; the column
       view check failed at SS (16.6 ps pessimistic)
     - +123.3 ps, +14.5 ps (sign-off)
     - 0 ps
     - +9.0 ps, +6.9 ps (FF, sign-off, both modes)
     - as the store and scalar path's record
     - 0
     - 13,735; 31,637 (own logic)
     - 2,918 um2; 5,214 um2 (own logic)
   * - view-accuracy
     - 2026-12-25
     - 1b4eaf2
     - vis_cluster, vis_cluster-column
     - views written with the inputs of a gate on one net timed one by one
       and 3 ps on the cluster's setup and hold arcs; view check on release
       6.0's layouts passed in both variants at SS, TT and FF (3.2 ps
       pessimistic at most); layouts rebuilt byte for byte
     - as release 6.0
     - as release 6.0
     - as release 6.0
     - as release 6.0
     - as release 6.0
     - as release 6.0
     - as release 6.0
   * - release-6.1
     - 2026-12-25
     - 85aa12f
     - vis_tile, vis_cluster
     - release sign-off from a fresh clone with faults, SIGNOFF PASS on
       both, layouts equal to release 6.0's; hand-off views within 3.1 to
       3.2 ps pessimistic and 0.3 ps optimistic of flat timing
     - +99.2 ps, +9.3 ps (sign-off)
     - 0 ps
     - +9.3 ps, +7.4 ps (FF, sign-off, both modes)
     - as release 6.0
     - 0
     - 13,868; 31,006 (own logic)
     - 2,934 um2; 5,204 um2 (own logic)
   * - release-6.1
     - 2026-12-25
     - 85aa12f
     - vis_tile-column, vis_cluster-column
     - release sign-off from a fresh clone with faults, SIGNOFF PASS on
       both, layouts equal to release 6.0's; hand-off views within 3.1 to
       3.2 ps pessimistic and 0.4 ps optimistic of flat timing
     - +123.3 ps, +14.5 ps (sign-off)
     - 0 ps
     - +9.0 ps, +6.9 ps (FF, sign-off, both modes)
     - as release 6.0
     - 0
     - 13,735; 31,637 (own logic)
     - 2,918 um2; 5,214 um2 (own logic)
