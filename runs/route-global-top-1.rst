route-global-top-1: first clock tree and global route of hj_engine
===================================================================

The top was taken from place-1 through its clock tree and global route, with the views of the routed partition (signoff-partition-1). The overflow map of the channel between ``u_part0`` and ``u_part1`` is hj_engine_p0_p1_channel_overflow.png in this folder (design review R9), and the whole die's congestion is hj_engine_route_global_congestion.png.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - global-route overflow
     - 2,544 (M2 929, M4 551, M6 1,012, M3 36, M7 15)
   * - gcells over capacity near the P0 to P1 channel
     - 726 by up to 25%, 98 by up to 50%, 302 by more
   * - setup at SS after global route
     - -142.8 ps, TNS -2,136.9 ps, 37 endpoints
   * - hold at FF after global route
     - -25.6 ps, TNS -4,124.8 ps, 366 endpoints
   * - clk insertion at SS
     - 273 ps at the partitions' clock pins to 614 ps at the APB bridge's read-data flops, 341 ps apart

The overflow sits where ``u_part1``'s request and response buses turn into the channel under ``u_part0`` and at the corridor's mouth, on the horizontal layers M2, M4 and M6. The plan routes ``u_part1``'s response over ``u_part0`` on M7, and M7 is nearly empty (5% used), so the pins of ``u_part1``'s response group must be reachable from M7 and the buses steered there. The clock tree ends at the partitions' clock pins 340 ps before the top's farthest flops, while the partition adds only about 210 ps inside, so the top is not yet balanced against the partition's insertion delay.

A detailed route of this database, run by hand, stopped at once: 918 pins of the mirrored partitions ``u_part2`` and ``u_part3`` lie on no routing track. The mirrored copies must be placed on the track grid, which the floorplan's partition placement does not yet ensure.

Not run: detailed route, extraction, GDS and a sign-off run of the top.
