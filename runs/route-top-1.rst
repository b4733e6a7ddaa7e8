route-top-1: the top routed to GDS
==================================

The committed flow (10 layout threads) took hj_engine from synthesis through placement, clock tree, global route, detailed route and the ECO stage to GDS, with the views and the GDS of the signed-off partition (signoff-partition-3). The layout picture is hj_engine_routed.png in this folder, the placed one hj_engine_placed.png, and the global route's overflow maps hj_engine_route_global_congestion.png and hj_engine_p0_p1_channel_overflow.png.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - outline
     - 429.84 x 354.24 um less a 215.14 x 177.12 um notch, 114,162 um2; channels 11.88 and 11.90 um, corridor 26 um
   * - placed setup slack at SS
     - +88.3 ps, TNS 0
   * - scan chains
     - eight of 925 and 926 flops, one lockup latch, longest hop 37.2 um
   * - clock tree
     - clk mean latency 465 ps at SS and 261 ps at FF after the ECO; pclk 456 ps at SS with 16 buffers at its port to keep it in phase with clk for shift
   * - global route overflow
     - 1,776 gcell edges before and 1,656 after the last incremental route, nearly all on M2 and M4 at the east end of the channel between ``u_part0`` and ``u_part1`` and none over half
   * - detailed route
     - 968 router markers after the route, 790 after the ECO stage's route, most of them spacing and shorts on M4 beside the register files' pins and at the notch corner
   * - slack after the ECO, router's extraction
     - setup +39.3 ps at SS, hold +2.4 ps at FF, every mode
   * - hold buffers
     - 89.0 um2, 2.0% of 4,526 um2 of standard cells
   * - scan shift simulation
     - all 40 chains of the final netlists of both levels shift at 10 ns (``make scan-shift``)

Three layout changes decided the route. The mirrored partitions are placed by the macro placer's snapping, so that their pins lie on the tracks (918 pins were off them in route-global-top-1). The result stream's pins moved under ``u_part2`` straight below the result queue, with its output registers and the pins' drivers in the corridor between, the drivers sized and kept from the repairs, so the result nets drop to the pins on M7 over the partition. Cells that global placement left over a partition are moved to the side facing their nets before legalization. The corridor grew from 20 to 26 um and the channels from 10.8 to 11.88 um.

Two did not help and are not in the flow. Moving the result pins under the east half of ``u_part2`` crowded the corridor's entrance with the result nets beside the buses of ``u_part2`` and ``u_part3`` (9,845 overflows in a global route of the placed top). Starting ``u_part1``'s response registers above ``u_part0``, as the plan suggests for its response, did not bring its nets onto M7 over ``u_part0``: the router still took the channel and then the hub's edge (13,821 overflows).

The global-route repairs were left out at the top: they took the overflow from 1,776 to 10,855, chasing clock nets whose global routes read up to 300 ps slower than the tree's estimate, where the extracted routes then met setup by 39 ps.
