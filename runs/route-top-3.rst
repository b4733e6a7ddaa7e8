route-top-3: the top routed with the closure's fixes
====================================================

The committed flow at e4c9aab (10 layout threads) built the top from synthesis to GDS in a clean clone of the
repository, with the partition of signoff-partition-4, and the result was taken into the project's build
folder for the sign-off (signoff-top-3). The pictures in this folder are of this layout:
hj_engine_placed.png, hj_engine_routed.png, the global route's overflow maps
hj_engine_route_global_congestion.png and hj_engine_p0_p1_channel_overflow.png, and the drop maps
hj_engine_VDD_drop.png and hj_engine_VSS_drop.png.

.. list-table::
   :header-rows: 1

   * - figure
     - route-top-1
     - route-top-3
   * - global route overflow
     - 1,776 gcell edges, in the channel under ``u_part0``
     - 18, one track each, at the notch corner and the east edge of the region above ``u_part0``
   * - router markers after the route and after the ECO
     - 968 and 790
     - 0 and 0
   * - setup at SS, after the tree and the repairs
     - not recorded
     - -2.0 ps on one endpoint (placement parasitics)
   * - setup at SS and hold at FF after the ECO, sign-off's extraction
     - +39.3 and +2.4 ps on the router's extraction
     - +39.7 ps and +2.1 ps
   * - cells the ECO added or resized
     - not recorded
     - 18 at SS, 56 at FF
   * - hold buffers
     - 2.0% of cell area
     - 1.57% (71.6 um2 of 4,570 um2)
   * - partitions' flops against the flops' mean at SS, at the tree
     - not measured
     - 469.4, 459.7, 453.9 and 462.8 ps against 467.3 ps
   * - buffers moved beside ``u_part1``'s request pins, nets kept
     - none
     - 212 and 1,310
   * - scan chains
     - 925 and 926 flops, longest hop 37.2 um
     - 925 and 926 flops, one lockup latch, longest hop 33.6 um
   * - channels
     - 11.88 and 11.90 um
     - 11.88, 11.88 and 11.90 um

The global route's one-track overflows are under the flow's limit of 24, which route-top-2 had met at 12,
and detailed routing clears them. The track budget of every channel, the corridor and the junction is in the
specification (Routing budget), from this layout's guides.
