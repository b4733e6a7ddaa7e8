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

Zero overflow and the repairs on the global routes
--------------------------------------------------

The closure asks for a global route with no overflow, with the repairs on the global routes back on, and for
the flow's limits at 0. route-top-4 met neither: its first route ended on 17 gcell edges one track over and the
last (after the port buffers) on 7, with the repairs off and the flow's overflow limit at 24.

.. code-block:: text

   route-top-4, 8_route_global.rpt:
     Global route overflow: 17       (the first route, every edge one track into the reserve)
     Global route overflow: 7        (the route after the port buffers, repairs off)
   trial top I, the same tree with the repairs on, 8_route_global.rpt:
     Global route overflow: 1728     (after the repair had buffered 6,562 nets)

Cause
~~~~~

The repairs. The router's repair of slew, capacitance and fanout also buffers, on global routes, every net into
or over a partition for its own edge rate against switching neighbours, which no limit of the specification
or the sign-off asks for: 6,562 nets on route-top-4's tree, and the global route then overflowed on 1,728 gcell
edges (trial top I; an earlier trial with the repairs on overflowed 527). Repaired to the limits alone, the
same step added 6 buffers and resized 15 cells. Setup and hold repaired on the global routes' estimate cost
setup at sign-off: the top's global routes read the clock tree's latencies differently from the extraction
(-30 ps hold at FF on 278 ends at global route in route-top-4, all met after the ECO), and the delay cells
that the repair put in on that estimate sit on setup paths. In trial top M the worst setup path after the ECO,
``u_return.read_pointer[3]`` to ``u_expand.row_payload[25]``, ends in three cells from that repair (125 ps),
and setup at SS came to +10.9 ps against +34.9 ps in route-top-4; with the setup repair alone (trial top N),
whose own hold padding does the same, +8.2 ps.

The overflow that stays. Every edge left over is one track into the router's reserve (a quarter of M2 and M3,
a tenth above); the router reports free tracks on all of them. They stand in two places, both on the columns of
the M5 strap pairs (every 2.16 um, with a via stack to each rail, whose landing pads take M2 to M4 tracks):

- the corridor by the notch corner, where the east-west buses of ``u_part2``, ``u_part3`` and the return buffer
  cross the first strap pair east of the notch edge (x = 215.75 um) between y = 151 and 177 um: 960 nets across
  the column in route-top-4's first route, against rows of 13 to 28 tracks after the reserve. The return buffer
  (3,198 cells, x from 141 to 253 um) straddles the corner, so that its own nets cross there too. The detailed
  route of route-top-4 used 906 of about 1,360 tracks across that column (M2 300, M4 358, M6 248);
- the east end of the region above ``u_part0`` (x = 101.3 um, y = 311 to 321 um), where the channel stages'
  buses leave the region for the hub.

Attempts
~~~~~~~~

Each trial below started from route-top-4's clock tree (7_cts.odb) unless it says otherwise. The global-route
trials K and L ran the stage's first route alone.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - global route overflow, first route and end
     - after the ECO at SS and FF (sign-off's extraction)
     - what it showed
   * - trial top I
     - repairs on, as in the partition
     - 17 and 1,728
     - not routed
     - the router's cures of nets into and over the partitions (6,705 buffers)
   * - trial top J
     - the return buffer in a region of the hub column west of the notch corner (x 138 to 214 um, y 176 to
       266 um), from the placement
     - 125,935 tracks over at the first pass; stopped
     - not routed
     - the buffer piled up against the region's south edge beside the queue's register files, and the hub's
       foot and ``u_part2``'s M7 overflowed
   * - trial top K
     - the via stacks from the rails to the two overflowing strap columns taken out (696 vias), global route
       only
     - 9 (first route)
     - not routed
     - the overflow moved to the next strap columns west, at x = 211.6 and 213.8 um in the hub's foot: the
       whole band carries the buses at the reserve's edge
   * - trial top L
     - every second M6 strap pair in the corridor taken out (1,316 shapes), global route only
     - 20 (first route)
     - not routed
     - nets moved onto the freed M6 and the overflow stayed on the strap columns
   * - trial top M
     - repairs on, slew, capacitance and fanout to their limits alone (617a2a4, 10 threads, whole top)
     - 17 and 12
     - setup +10.9 ps, hold +7.9 ps at SS and +2.4 ps at FF, hold buffers 2.51%, 0 router markers; the
       sign-off's slack and electrical passed (setup +11.0 ps, hold +2.4 ps)
     - delay cells of the hold repair on the global routes on the worst setup path
   * - trial top N
     - as M, without the hold repair on the global routes (10 threads)
     - 17 and 18
     - setup +8.2 ps, hold +2.1 ps at FF, hold buffers 2.28%
     - the setup repair pads hold itself
   * - trial top O
     - as M, with setup and hold left to the ECO (5 threads)
     - 17 and 12
     - setup +39.5 ps, hold +11.8 ps at SS and +1.0 ps at FF, hold buffers 1.52%, 0 router markers
     - taken: route-top-5

route-top-5 (runs/route-top-5.rst) is trial O's flow at 10 threads. The repairs on the global routes are on
for slew, capacitance and fanout (``global_route_repairs limits``), with the router's cures of nets into and
over the partitions left out, and setup and hold are repaired by the ECO stage on the sign-off's extraction
(``global_route_timing_repair 0``).

Not done: the global route still ends with one-track overflows into the reserve (see route-top-5), so the
flow's overflow limit stays at 24, not 0; the router-marker limit is 0, and detailed routing clears them with
no marker. Three changes aimed at the overflow itself (trials J, K and L) did not remove it: it sits wherever
the corridor's buses cross a strap column, and the band by the notch corner is full to the reserve. What would
remove it is fewer nets across the corridor or a taller corridor; the outline is a limit and the buses' widths
come from the frozen RTL, so neither is done.
