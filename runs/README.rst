Runs
====

Each row is one run of the flow that decided something. Slack figures are at SS (0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty, in ps. Until the clock trees are built they use ideal clocks and placement parasitics, and the macros have typical-only views, so they are estimates. Area is the cell area of standard cells placed by the flow, without macros, partitions or taps.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - trial-partition-1
     - before 8a343f1 (trial netlist)
     - hj_partition
     - detailed placement
     - +64.3
     - 0
     - not run
     - not run
     - not run
     - not recorded
   * - place-1
     - a8f0c06
     - hj_partition
     - detailed placement
     - +82.3
     - 0
     - not run
     - not run
     - not run
     - 1,701
   * - place-1
     - a8f0c06
     - hj_engine
     - detailed placement
     - +79.8
     - 0
     - not run
     - not run
     - not run
     - not recorded
   * - signoff-partition-1
     - b496794 (the clock tree and routing stages land after it)
     - hj_partition
     - GDS, whole sign-off
     - +55.7
     - 0
     - +9.4
     - 0
     - 31
     - 1,752
   * - route-global-top-1
     - 9700a27 (the clock tree and routing stages land after it)
     - hj_engine
     - global route
     - -142.8
     - -2,136.9
     - -25.6 (FF)
     - 2,544
     - not run
     - not recorded
   * - signoff-partition-3
     - 42a165d
     - hj_partition
     - GDS, whole sign-off, SIGNOFF PASS
     - +4.0
     - 0
     - +5.4
     - 0
     - 0
     - 1,747
   * - route-top-1
     - 45526d3
     - hj_engine
     - ECO and GDS
     - +39.3 (router's extraction)
     - 0
     - +2.4 (FF)
     - 1,656
     - 790 router markers
     - 4,526
   * - signoff-partition-4
     - 7da081e
     - hj_partition
     - GDS, whole sign-off, SIGNOFF PASS
     - +21.7
     - 0
     - +6.3
     - 0
     - 0
     - 1,744
   * - route-top-2 (signoff-top-2)
     - 7da081e, again at df2305c
     - hj_engine
     - ECO and GDS, whole sign-off
     - +26.6 (sign-off)
     - 0
     - +2.5 (FF)
     - 12
     - 0
     - 4,690
   * - route-top-3 (signoff-top-3)
     - e4c9aab
     - hj_engine
     - ECO and GDS, whole sign-off
     - -3.8 (capture, one path); +39.5 in func (sign-off)
     - 0
     - +2.1 (FF)
     - 18
     - 0
     - 4,570
   * - signoff-partition-5 (release 1.0)
     - b1fb972, clean clone
     - hj_partition
     - GDS, whole sign-off with --record, then --release, SIGNOFF PASS
     - +21.7
     - 0
     - +6.3
     - 0
     - 0
     - 1,744
   * - route-top-4 (signoff-top-4, release 1.0)
     - 4ff5dda; again at b1fb972 in a clean clone, byte-identical
     - hj_engine
     - ECO and GDS, whole sign-off with --record, SIGNOFF PASS
     - +35.1 (sign-off)
     - 0
     - +2.1 (FF)
     - 7
     - 0
     - 4,578
   * - route-top-5
     - d6bfd08
     - hj_engine
     - ECO and GDS, own checks and hand-off read-back; its whole sign-off stopped for route-top-6
     - +39.5 (ECO, sign-off's extraction)
     - 0
     - +1.0 (FF); -0.7 through the hand-off views
     - 12
     - 0
     - 4,574
   * - route-top-6 (signoff-top-5)
     - 8360118
     - hj_engine
     - ECO and GDS, whole sign-off with --record, SIGNOFF PASS
     - +39.7 (sign-off)
     - 0
     - +4.9 (FF)
     - 12
     - 0
     - 4,588
   * - signoff-partition-6 (release 1.1)
     - 8360329, clean clone beside the locked limits
     - hj_partition
     - GDS without dates, whole sign-off with --record, then --release
     - +21.7
     - 0
     - +6.3
     - 0
     - 0
     - 1,744
   * - route-top-7 (signoff-top-6)
     - 8360329, project build and clean clone, byte-identical
     - hj_engine
     - ECO and GDS, whole sign-off with --record, SIGNOFF FAIL (crossings, a scan hop)
     - +42.6 (sign-off)
     - 0
     - +5.2 (FF)
     - 18
     - 0
     - 4,734
   * - route-top-8 (signoff-top-7, release 1.1)
     - d5a16ec, project build and clean clone, byte-identical
     - hj_engine
     - ECO and GDS, whole sign-off with --record, SIGNOFF PASS, then --release
     - +57.4 (sign-off, capture)
     - 0
     - +4.9 (FF)
     - 19
     - 0
     - 4,688
   * - eco1-1 (signoff-eco1-1, release 1.2)
     - c7674c8 built, 993a3b5 signed off, clean clone beside the locked limits
     - hj_engine_eco1
     - ECO on route-top-8's database and GDS, whole sign-off with --record, SIGNOFF PASS, then --release
     - +21.0 (sign-off, func)
     - 0
     - +5.2 (FF)
     - 19
     - 0
     - 4,719
   * - final-targets-1
     - 84b43eb, project build, release 1.2's bytes
     - hj_partition
     - make signoff with the target and floorplan checks on the final layout, SIGNOFF PASS, every own check passes
     - +21.7
     - 0
     - +6.3
     - 0
     - 0
     - 1,744
   * - final-targets-1
     - 84b43eb, project build, release 1.2's bytes
     - hj_engine
     - make signoff with the target and floorplan checks on the final layout, SIGNOFF PASS, every own check passes
     - +57.4 (sign-off, capture)
     - 0
     - +4.9 (FF)
     - 19
     - 0
     - 4,688

Each run has a record in this folder: place-1.rst, signoff-partition-1.rst, signoff-partition-2.rst (bench-driven checks of the same routed partition, no new layout), route-global-top-1.rst, partition-fixes-trial.rst (a trial build outside the main flow, not in the table), signoff-partition-3.rst, route-top-1.rst, signoff-top-1.rst, signoff-partition-4.rst, signoff-top-2.rst, route-top-3.rst, signoff-top-3.rst, route-top-4.rst, signoff-partition-5.rst, signoff-top-4.rst, release-1.0.rst, route-top-5.rst, route-top-6.rst, signoff-top-5.rst, route-top-7.rst, signoff-top-6.rst, route-top-8.rst, release-1.1.rst (with signoff-partition-6 and signoff-top-7) eco1.rst (with signoff-eco1-1), release-1.2.rst and final-targets-1.rst (the target and floorplan checks on the final layouts, no new layout). The closure of the top's misses, class by class, with the trial layouts that decided each step, is in closure-routing.rst, closure-drop.rst, closure-timing.rst, closure-electrical.rst, closure-skew.rst and closure-partition-margin.rst. Short excerpts of the sign-off logs are in signoff/.
