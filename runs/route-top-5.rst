route-top-5: the top with the repairs on its global routes back on, to the limits alone
======================================================================================

The committed flow at d6bfd08 (10 layout threads) built both levels from synthesis to GDS in the project's
build folder. The partition's stages ran again byte-identical to signoff-partition-5 (final.def md5
f7d16e13d5031eb8340310dc2e4fd86f), and the top's stages up to the clock tree gave the same databases as
route-top-4. Against route-top-4 it changes the global-route stage alone (runs/closure-routing.rst, trials I to
O): the repairs on the global routes run again for slew, capacitance and fanout, to their limits, without the
router's cures of nets into and over the partitions, and setup and hold stay with the ECO stage, which times
on the sign-off's extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - route-top-4
     - route-top-5
   * - repairs on the global routes
     - off
     - slew, capacitance and fanout: 6 buffers, 15 cells resized
   * - global route overflow, first route and at the end
     - 17 and 7, one track each
     - 17 and 12, one track each into the router's reserve: ten on the M5 straps' columns at x = 211.8 and
       215.8 um by the notch corner, two at x = 101.3 um at the east end of the region above ``u_part0``
   * - router markers after the route and after the ECO
     - 0 and 0
     - 0 and 0
   * - setup at SS and hold at FF after the ECO, sign-off's extraction
     - +34.9 ps in every mode but shift (+427.2 ps) and +2.1 ps
     - +39.5 ps in every mode but shift (+417.2 ps) and +1.0 ps
   * - cells the ECO added or resized
     - 34 at SS, 120 at FF
     - 17 at SS (16 hold buffers, one inverter sized up for slew), 41 at FF
   * - hold buffers
     - 1.63% (74.4 um2 of 4,578 um2)
     - 1.52% (69.4 um2 of 4,574 um2)
   * - placed instances in the final DEF without filler and decap cells
     - 34,623: 27,474 cells, 7,141 taps, 8 register files
     - 34,539: 27,390 cells, 7,141 taps, 8 register files
   * - clock tree, scan chains and placement
     - see route-top-4
     - the same databases up to the tree

The project's own checks on this layout all passed: flat timing of both levels in every mode at SS and FF
(setup +39.7 ps, hold +2.1 ps at FF at worst, clk skew 65.9 ps at SS and 54.6 ps at FF), the drop at the design
point (2.40% VDD and 1.64% VSS at 218.2 mW), the scan shift through all 40 chains, the reset check, and the
target and floorplan checks. ``make handoff`` read its views back, and the timer, timing the top with the
partition's hand-off views and the hand-off SPEF, read hold at FF 0.7 ps short on two ingress registers:

.. code-block:: text

   readback timing hj_engine func FF: pass, read without error, setup 236.2 ps, hold -0.7 ps, ...
   u_ingress.row_data[221]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  274.37  273.70   -0.67 (VIOLATED)
   u_ingress.row_data[17]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)   288.42  288.34   -0.08 (VIOLATED)

The ECO had read these ends at +1.0 ps, inside its 2 ps margin, which leaves ends that meet hold alone. Its
whole sign-off was stopped once that was seen, and route-top-6 takes the same routed database through an ECO
that keeps 5 ps of hold in hand at the top (runs/route-top-6.rst).

The flow's overflow limit for the top stays at 24 (flow/hj_engine.vars): the closure asks for 0, and this is
not met (README, Known weaknesses). Detailed routing clears the one-track overflows with no marker. The
overflow maps in this folder (hj_engine_route_global_congestion.png and hj_engine_p0_p1_channel_overflow.png)
are of this layout's global route, which route-top-6 shares, and the track budget in the specification
(Routing budget) is written from its guides.
