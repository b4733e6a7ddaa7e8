route-top-8: route-top-7 with the scan stitch that keeps synchronizers' first stages off a clock change
======================================================================================================

Scan stitching now moves a synchronizer's first stage one place back wherever it would end a chain's stretch
of its clock (flow/scan_stitch.tcl, commit d5a16ec), after signoff-top-6 failed the crossing check on
``u_apb.u_ack_sync.meta`` feeding the lockup latch (runs/signoff-top-6.rst). The stitch of build d5a16ec
moved that one flop ahead of ``u_apb.access_write``, and the top's layout stages from the stitch on ran again.
The partition's stitch came out unchanged, so nothing after it ran again and its layout and GDS are
route-top-7's. The layout was built in the project's build folder and again in the release clone
(runs/release-1.1.rst), with the same bytes:

.. code-block:: text

   cc3d39df561d3079390a776b811455ea01f18275e0f5c0e24a7fed63e7d5a60e  hj_partition/final.gds
   f0b9d4df9f491e8c3888870de00904f1f1321ecbbccff1f4004204195ba1ad3d  hj_engine/final.gds

.. list-table::
   :header-rows: 1

   * - figure
     - route-top-7
     - route-top-8
   * - global route overflow, first route and at the end (limit 24)
     - 12 and 18 gcell edges
     - 21 and 19 gcell edges, each one track into the reserve
   * - before the ECO: setup at SS / hold at FF, sign-off's extraction
     - +65.8 / -26.7 ps (271 ends)
     - +59.4 / -2.5 ps (4 ends)
   * - after the ECO: setup at SS (capture) / hold at FF
     - +42.9 / +5.2 ps
     - +57.2 / +5.1 ps
   * - cells the ECO added or resized
     - 126 at SS, 335 and 2 at FF
     - 2 at SS, 29 and 1 at FF
   * - hold buffers
     - 4.43% of cell area, 3,187 in the final netlist
     - 3.94% (184.8 um2 of 4,688 um2), 2,874
   * - router markers after the ECO
     - 0
     - 0
   * - placed instances in the final DEF without filler and decap cells
     - 36,835: 29,686 cells, 7,141 taps, 8 register files
     - 36,279: 29,130 cells, 7,141 taps, 8 register files

A one-flop change of the chain order gave a new placement and tree, as the start register did before, and this
one came to the ECO with far fewer hold misses at the ingress ports. The overflowing edges lie on the M5 straps'
column at the notch corner and two at the east end of the region above ``u_part0``
(hj_engine_route_global_congestion_8.png in this folder), and detailed routing clears them with no marker.
hj_engine_routed.png in this folder is this layout, and its sign-off is signoff-top-7 (runs/release-1.1.rst).
