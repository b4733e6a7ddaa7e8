final-targets-1: the target and floorplan checks of both released levels on their final layouts
================================================================================================

Up to 84b43eb, ``make LEVEL-targets`` and ``make LEVEL-floorplan-check`` read ``build/LEVEL/6_place_detail.def``. Hold is repaired only after that checkpoint, in the clock-tree stage, after global routing and in the ECO stage, and the tree's and the ECO's legalization move scan flops after the chains were measured there. So ``make signoff`` held the placed layout, not the handed-over one, to the hold-buffer, chain-balance and hop limits, and its hold-buffer check could not fail whatever the later repairs added. The README's routed hold-buffer shares came from the flow's timing report, which prints the share and holds it to no limit.

Since d9cf8e4 both targets read ``build/LEVEL/final.def`` with the level's chain list (``scan_chains.txt``, which the check holds to the chain traced through the final netlist), as the ECO's own targets already did, and ``make signoff`` runs them there. CI keeps the placed partition's checks, which the requirements ask of the placed design, as ``make hj_partition-placed-targets`` and ``make hj_partition-placed-floorplan-check``. No layout changed.

Run
---

The project's build folder started empty on 2026-12-23. ``make build/hj_partition/final.def hj_partition-views`` and then ``make build/hj_engine/final.def build/hj_engine_eco1/final.def`` built both released levels and the ECO in 35 minutes, while the tree moved from 83805c6 to 84b43eb, which changes only documents, the check targets and the floorplan check's default layout. The sums are release 1.2's:

.. code-block:: text

   cc3d39df561d3079...  hj_partition/final.gds
   f0b9d4df9f491e8c...  hj_engine/final.gds
   28fffc7585d74bd7...  hj_engine/10_eco.odb
   3242bb4f2551e893...  hj_engine_eco1/final.gds
   01c85963257271a7...  hj_engine_eco1/final.def
   9388bd6f0a120cf8...  hj_engine_eco1/10_eco.odb

The new targets first ran alone on the final layouts, and the placed ones on the same build's ``6_place_detail.def`` for the comparison below. ``make -k signoff SIGNOFF_THREADS=7`` then ran in the same folder from 05:55 to 08:02 (127 minutes) and exited with 0. The layouts were up to date, so it went straight to the sign-off command, which gave SIGNOFF PASS on all three configurations (the partition in 18 minutes, then the top and the ECO side by side in 49 and 56). Then came the own checks of both released levels (flat timing, design-point drop, scan shift, reset, targets, floorplan, correlation) and of the ECO'd top, in 53 minutes. The verdict lines are in signoff/final-targets-1.log in this folder.

.. code-block:: text

   SIGNOFF PASS hj_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hj_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS hj_engine_eco1: 32 passed; not applicable: antenna, rebuilt
   target checks of hj_partition: 3 passed, 0 failed
   target checks of hj_engine: 3 passed, 0 failed
   floorplan checks of hj_partition: 6 passed, 0 failed
   floorplan checks of hj_engine: 6 passed, 0 failed

Every other own check gave the figures of release 1.2 (runs/release-1.2.rst), digit for digit: flat timing at worst setup +57.4 ps and hold +4.3 ps for the released top and +21.0 ps and +4.3 ps for the ECO'd top, and a design-point drop of 0.270% in the partition and 2.386% (VDD) in both tops. The ECO'd top's targets read its final layout before this change too, and gave 3.90% hold buffers and chains of 925 to 949 flops again.

Final against placed
--------------------

The hold-buffer line now comes from the check itself and reads the routed share. Chains keep their order and length from stitching to the final layout, and the longest hop within a clock stays at 34.9 um on both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - hj_partition placed
     - hj_partition final
     - hj_engine placed
     - hj_engine final
   * - standard cells (without fillers, decaps and taps)
     - 11,991, 1,713.4 um2
     - 12,225, 1,743.9 um2
     - 25,627, 4,423.3 um2
     - 29,130, 4,710.3 um2
   * - hold buffers (limit under 10%)
     - 4 cells, 0.3 um2, 0.02%
     - 314 cells, 27.0 um2, 1.55%
     - 0 cells, 0.00%
     - 2,874 cells, 184.8 um2, 3.92%
   * - SLVT share (limit 25%)
     - 0%
     - 0%
     - 0%
     - 0%
   * - utilization (target 53% +- 2%)
     - 53.6%
     - 53.7%
     - 75.9%, no target
     - 76.2%, no target
   * - scan chains (within 5% of the mean)
     - 286 and 287 flops, 8 lockup latches
     - 286 and 287 flops, 8 lockup latches
     - 925 and 926 flops, 1 lockup latch
     - 925 and 926 flops, 1 lockup latch
   * - longest hop within a clock (limit 40 um)
     - 34.9 um
     - 34.9 um
     - 34.9 um
     - 34.9 um
   * - channels (limit 12 um)
     -
     -
     - 11.88, 11.88, 11.90 um
     - 11.88, 11.88, 11.90 um

.. code-block:: text

   PASS hold-buffers: 314 cells named hold* or HB*, 27.0 um2 (1.55% of cell area), limit under 10%
   PASS utilization: 53.7% of a 19068.3 um2 core, target 53% +- 2%
   PASS scan-chains: 8 chains, flops 286 287, 8 lockup latches, longest hop within a clock 34.9 um, limit 40
   PASS hold-buffers: 2874 cells named hold* or HB*, 184.8 um2 (3.92% of cell area), limit under 10%
   PASS channels: u_part0-u_part1 11.88, u_part1-u_part2 11.88, u_part2-u_part3 11.90 um, limit 12.0 um
   PASS scan-chains: 8 chains, flops 925 926, 1 lockup latches, longest hop within a clock 34.9 um, limit 40

For the top, the check gives 3.92% where the README quoted 3.94% from route-top-8's timing report on the same layout. The hold area is the same 184.8 um2, but the report divides by the cells of LEF class CORE (4,687.5 um2, flow/timing.tcl) and the check by every standard cell other than fillers, decaps and taps (4,710.3 um2, scripts/check_targets.tcl). The partition's figure is 1.55% in both. The keep-out check now counts the fillers and decaps of the final layout too (48,457 cells in the partition against 14,649 placed), and none stands within a macro's halo.

Not run
-------

No new layout was made, so the checks were not run on any other layout. The ECO'd top's targets already read its final layout and were not changed.
