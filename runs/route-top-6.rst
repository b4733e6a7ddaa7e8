route-top-6: route-top-5 through an ECO that keeps 5 ps of hold in hand
========================================================================

The committed flow at 8360118 (10 layout threads) ran the ECO and finish stages of both levels again in the
project's build folder. The partition's ECO is unchanged and gave the same database and DEF as
signoff-partition-5 (final.def md5 f7d16e13d5031eb8340310dc2e4fd86f). The top's routed database is
route-top-5's; its ECO now keeps 5 ps of hold in hand, against 2 ps, because route-top-5's hand-off views read
two ingress registers' hold at FF 0.7 ps short where the ECO had read +1.0 ps (runs/route-top-5.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - route-top-5
     - route-top-6
   * - setup at SS after the ECO, sign-off's extraction
     - +39.5 ps in every mode but shift (+417.2 ps)
     - +39.5 ps in every mode but shift
   * - hold at SS and at FF after the ECO, sign-off's extraction
     - +11.8 ps and +1.0 ps
     - +14.2 ps and +3.3 ps
   * - cells the ECO added or resized
     - 17 at SS, 41 at FF
     - 27 at SS, 269 at FF
   * - hold buffers
     - 1.52% (69.4 um2 of 4,574 um2)
     - 1.82% (83.3 um2 of 4,588 um2)
   * - router markers after the ECO
     - 0
     - 0
   * - placed instances in the final DEF without filler and decap cells
     - 34,539: 27,390 cells, 7,141 taps, 8 register files
     - 34,780: 27,631 cells, 7,141 taps, 8 register files

Everything before the ECO (floorplan, placement, clock tree, global and detailed route) is route-top-5's, and
so are the overflow maps and the track budget. hj_engine_routed.png in this folder is this layout. Its
sign-off is runs/signoff-top-5.rst.
