route-top-7: the top with the BIST start register, through the guarded ECO
==========================================================================

The BIST start register in ``hj_bist_top`` (commit 4ff3a6e, rtl/ and doc/specification.rst, RTL freeze) adds
one flop to the top, and the top went through the whole flow again from synthesis. The partition's RTL is
unchanged: its synthesis, layout and views came out byte-identical, and only its GDS changed, because the GDS
is now written without dates (commit cd863fc). The first pass through the ECO missed setup at SS by 41.9 ps;
flow/eco.tcl at ae2525e guards the slow corner's late paths during the fast corner's hold repair and repairs
hold a second time (runs/closure-timing.rst). route-top-7 is the build of 8360329, the same as ae2525e for
the layout, made in the project's build folder with 10 layout threads, and again in a clean clone
(runs/release-1.1.rst). Both gave the same bytes:

.. code-block:: text

   cc3d39df561d3079390a776b811455ea01f18275e0f5c0e24a7fed63e7d5a60e  hj_partition/final.gds
   68e11bc20768cc322961b48440f207fec486aabcd222a0d7edaf7583ace56de9  hj_engine/final.gds
   d25067351a6c1516163742d50bdc1d26b8e4e07a9c2d410b2485f736d0721769  hj_engine/final.def
   61936f475fd5c8a8a763e234bea4c69fa0a2b74a5dd3f3d9218e307e7022caea  hj_engine/10_eco.odb

.. list-table::
   :header-rows: 1

   * - figure
     - route-top-6
     - route-top-7
   * - cells after synthesis, the sign-off's count
     - 20,226
     - 20,080
   * - global route overflow, first route and at the end (limit 24)
     - 17 and 12 gcell edges
     - 12 and 18 gcell edges, each one track into the reserve
   * - before the ECO at SS: setup / hold, sign-off's extraction
     - +39.5 / -9.5 ps (14 ends)
     - +65.8 / -33.1 ps (105 ends)
   * - before the ECO at FF: hold
     - not recorded here
     - -26.7 ps, 271 ends, most of them ``u_ingress.row_data`` behind ``s_axis_tdata``
   * - after the ECO: setup at SS / hold at FF
     - +39.5 / +3.3 ps
     - +42.9 / +5.2 ps
   * - cells the ECO added or resized
     - 27 at SS, 269 at FF
     - 126 at SS, 335 and 2 at FF
   * - hold buffers
     - 1.82% (83.3 um2 of 4,588 um2)
     - 4.43% (209.5 um2 of 4,734 um2)
   * - router markers after the ECO
     - 0
     - 0
   * - placed instances in the final DEF without filler and decap cells
     - 34,780: 27,631 cells, 7,141 taps, 8 register files
     - 36,835: 29,686 cells, 7,141 taps, 8 register files

The overflowing edges lie where route-top-6's did: on the M5 straps' columns beside the notch corner, one
just east of it, and three at the east end of the region above ``u_part0``
(hj_engine_route_global_congestion_7.png in this folder). Detailed routing clears them with no marker.

Before the ECO, hold at FF missed on 271 ends, most of them ingress registers behind ``s_axis_tdata``, and the
repairs before and in the ECO left 3,187 hold buffers in the final netlist, against 1,206 in
route-top-6. Their area stays under the 10% target. The routed picture, hj_engine_routed.png in this folder,
was this layout. Its sign-off, signoff-top-6, failed the crossing check on a scan hop (runs/signoff-top-6.rst), and
route-top-8 replaces it.
