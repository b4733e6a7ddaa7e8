closure-routing: the top's channel, junction and register-file pins
===================================================================

The first routed top did not close (route-top-1, signoff-top-1):

.. code-block:: text

   FAIL  routing   827 markers: spacing, end-of-line keep-outs and shorts on M2 to M6
   FAIL  lvs       29 shorts between nets
   FAIL  drc       M4.S.2 (10), M5.S.2 (16), M6.S.2 (4), V5.S.1-2-3 (12), V6.S.1-2-3 (1)
   Violations left: 345 Metal Spacing on M4, 173 Short on M4, 157 Lef58EolKeepOut on M4, ...
     25 at ( 178.84 329.86 ) - ( 178.95 331.03 ): more nets than tracks
     22 at ( 135.35 159.89 ) - ( 136.50 160.93 ): more nets than tracks
     27 at ( 213.87 174.43 ) - ( 214.52 175.65 ): an obstruction takes the tracks

Cause
-----

Three places failed. All 466 of ``u_part1``'s nets ran east in the 11.88 um channel under ``u_part0``, and the global route overflowed 1,776 gcell edges at the channel's east end. The queue register files stood in the junction where the channel, the corridor and the hub column meet, leaving only their 8.6 um gaps on M1 to M4 for the buses that turn north there, and the notch corner took the rest. The staging register files' pins had more nets than tracks.

Each trial layout below was built from synthesis to global route (and further where it says) with the flow of its time and judged on its overflow map and the nets that crossed the hot spots, read from the guides.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - global route overflow
     - router markers
     - what the guides and markers showed
   * - route-top-1
     - none
     - 1,776
     - 968 (790 after the ECO)
     - channel east end, staging lane 2, notch corner
   * - trial top A
     - ``u_part1``'s request stage in a region above ``u_part0``, queue moved up the hub column, staging in two columns of two
     - 1,783
     - not routed
     - ``u_part0``'s response stage had fallen into the channel, and repair buffers at the hub's edge pulled the request buses back into it
   * - trial top B
     - ``u_part0``'s channel stages in the same region, chains from the request stage kept
     - 1,098
     - not routed
     - ``u_part1``'s response merge logic gathered in the channel's east end
   * - trial top C
     - soft blockage over the channel's last 30 um
     - 11
     - not routed
     - one track over at a few gcells
   * - trial top D
     - (same floorplan)
     - 9
     - 1,575
     - 1,500 of them at the staging pins, every lane
   * - trial top G
     - staging in one row with 10.8 um gaps, the request chains' last buffers beside ``u_part1``'s pins
     - 10
     - 712
     - all at the pins of staging lanes 2 and 3
   * - trial top H
     - staging lanes 2 and 3 a row lower
     - 7
     - 700
     - still at lanes 2 and 3
   * - route-top-2
     - register files on the M5 straps' 2.16 um pitch
     - 12
     - 0
     - none

The staging lanes that failed had their pin column 0.34 um east of a pair of M5 straps, whose via stacks to the rails every 0.27 um wall in M4, and lanes 0 and 1, 0.77 um away, had no marker. On the straps' pitch every lane has that room, and the last route had no marker.

The track budget of every channel, the corridor and the junction stands in the specification (Routing budget), written by scripts/track_budget.py from route-top-2's guides: the channel under ``u_part0`` carries 253 nets on 608 free tracks, 213 nets cross ``u_part0`` on M7, and the fullest layer is M3 at the junction (79%).

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - route-top-1, signoff-top-1
     - route-top-2, signoff-top-2
   * - global route overflow
     - 1,776
     - 12 (one track each, at the notch corner and the east edge of the region above ``u_part0``)
   * - router markers after the ECO
     - 790
     - 0
   * - sign-off routing, LVS, DRC
     - 827 markers, 29 shorts, 43 markers
     - see runs/signoff-top-2.rst

Not done: the global route still ends with one-track overflows (12 in route-top-2, 17 after the first route and 7 at the end in route-top-4: at the notch corner, at the east edge of the region above ``u_part0`` and one on M7 over ``u_part2``, runs/hj_engine_route_global_congestion.png), so the flow's overflow limit stays above zero (24 in flow/hj_engine.vars) and the global-route repairs stay off; the router clears them with no marker, and signoff-top-4 passes routing, LVS and DRC.
