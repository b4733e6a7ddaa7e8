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
     - @PLACE_COMMIT@
     - hj_partition
     - detailed placement
     - @P_WNS@
     - @P_TNS@
     - not run
     - not run
     - not run
     - @P_AREA@
   * - place-1
     - @PLACE_COMMIT@
     - hj_engine
     - detailed placement
     - @T_WNS@
     - @T_TNS@
     - not run
     - not run
     - not run
     - @T_AREA@

Records of the runs are in this folder: `place-1.rst`_ for the first placement of both levels.

.. _place-1.rst: place-1.rst
