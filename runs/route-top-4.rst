route-top-4: the top with its static controls repaired and the ECO's sizing
===========================================================================

The committed flow at 4ff5dda (10 layout threads) built the top from synthesis to GDS in the project's build
folder, with the partition of signoff-partition-4, whose stages the changed scripts ran again byte-identical
(the same databases and GDS, md5 814d35886aba0dd498e1459ea2e16f65). Against route-top-3 it changes two
things, both in runs/closure-electrical.rst and runs/closure-timing.rst: placement repairs the nets behind
``scan_mode``, ``scan_en`` and the BIST select with their case analysis lifted, and the ECO's slow-corner
session steps up the size of the buffers and inverters on setup ends that the repair leaves and on nets
over the slew limit. The pictures in this
folder are of this layout: hj_engine_placed.png, hj_engine_routed.png and the global route's overflow maps
hj_engine_route_global_congestion.png and hj_engine_p0_p1_channel_overflow.png.

.. list-table::
   :header-rows: 1

   * - figure
     - route-top-3
     - route-top-4
   * - global route overflow, first route and after the port buffers
     - 18 at the end, one track each
     - 17 and 7, one track each, at the notch corner and the east edge of the region above ``u_part0``
   * - router markers after the route and after the ECO
     - 0 and 0
     - 0 and 0
   * - setup at SS after the tree's repairs (placement parasitics)
     - -2.0 ps on one endpoint
     - +4.6 ps, every mode
   * - setup at SS and hold at FF after the ECO, sign-off's extraction
     - +39.7 ps and +2.1 ps, capture at SS -3.9 ps
     - +34.9 ps in every mode but shift (+427.2 ps) and +2.1 ps
   * - cells the ECO added or resized
     - 18 at SS, 56 at FF
     - 34 at SS (11 inverters sized up for slew, 23 hold buffers), 120 at FF
   * - hold buffers
     - 1.57% (71.6 um2 of 4,570 um2)
     - 1.63% (74.4 um2 of 4,578 um2)
   * - partitions' flops against the flops' mean at SS, at the tree
     - 469.4, 459.7, 453.9 and 462.8 ps against 467.3 ps
     - 469.8, 460.2, 453.9 and 462.7 ps against 467.6 ps
   * - buffers moved beside ``u_part1``'s request pins, nets kept
     - 212 and 1,310
     - 212 and 1,295
   * - scan chains
     - 925 and 926 flops, one lockup latch, longest hop 33.6 um
     - the same
   * - placed instances after placement, and utilization of the core
     - not recorded
     - 33,027, 0.759

The flow's overflow limit for the top stays at 24 (flow/hj_engine.vars), and the global-route repairs stay
off: the closure asks for 0 and for the repairs on, and this is not met (README, Known weaknesses). Detailed
routing clears the one-track overflows with no marker. The track budget in the specification (Routing
budget) is written from this layout's guides.
