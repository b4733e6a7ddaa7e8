place-1: both levels placed
===========================

The first placement of both levels at full size, on the netlists of the first synthesis, through the flow's stages from floorplan to detailed placement with scan flops swapped in and chains stitched. Timing is at SS with ideal clocks, placement parasitics, 5% OCV and 30 ps setup uncertainty. The pictures are hj_partition_placed.png and hj_engine_placed.png in this folder.

An earlier trial of the partition (trial-partition-1) had its four macro columns all turned one way, so the logic sat in two of the four channels and the pins of one column faced an empty channel. A density spread over all channels lost timing (-74 ps), because the slots share the write data, the probe key and the BIST engine. The floorplan now places the columns in facing pairs: slots 0 and 1 face one channel and slots 2 and 3 the other, so every macro's pins face the logic that uses them.

.. list-table::
   :header-rows: 1

   * - figure
     - hj_partition
     - hj_engine
   * - outline
     - 133.92 x 146.88 um
     - L, 427.68 x 341.28 um with the north-east quarter cut out
   * - placed instances, taps included
     - 14,485 (2,658 taps, 8 macros)
     - 31,487 (6,818 taps, 4 partitions, 8 register files)
   * - standard-cell area
     - 1,701 um2
     - not recorded
   * - utilization, cells, taps and macros over the core
     - 53.5%
     - 79.1% (partitions counted as macros)
   * - worst setup slack, TNS
     - +82.3 ps, 0
     - +79.8 ps, 0
   * - scan chains
     - 8 x 286 or 287 flops, longest hop 34.9 um
     - 8 x 925 or 926 flops, one lockup latch, longest hop 34.8 um
   * - channels between partitions
     -
     - 10.8 um

The worst paths in the partition start at the ``rst_n`` port and end at the valid flops, which the reset reaches directly from the port. In the top they are the 32-bit event counters in the register block and the ``m_axis_tready`` path into the result queue's read enable::

     82.3  rst_n -> u_bucket_valid.valid[188][0]/D                      (hj_partition)
     79.8  u_ingress.evt_probe -> u_regs.probes_count[31]/D            (hj_engine)
     94.1  m_axis_tready -> u_queue.g_lane[3].u_ram.u_macro/ren_in      (hj_engine)

Not run here: clock trees, routing, hold and global-route overflow. The top's floorplan stage warns that the 259 result pins behind ``u_part2`` have 113 tracks to escape on their own layer, so the result bus is planned over ``u_part2`` on M7.
