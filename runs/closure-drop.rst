closure-drop: the top's static drop
===================================

The first routed top dropped over its 2.5% share on the workload and at the design point (signoff-top-1,
``make ir-design-point``):

.. code-block:: text

   FAIL  ir  drop/VDD 3.65 % (at most 2.5), drop/VSS 2.52 % (at most 2.5)
   VDD  33.500 mV  4.786 %  limit 2.50  FAIL  194.0220, 349.6500 (PHY_EDGE_ROW_1290_4_Right_126)
   VSS  21.200 mV  3.029 %  limit 2.50  FAIL  194.0220, 176.0400 (PHY_EDGE_ROW_647_5_Right_5739)

Cause
-----

The worst points were the hub's north-east corner beside the staging register files and the notch corner.
The 50 um checkerboard of bumps, from (25, 25), left the hub's corner 78 um from the nearest VDD bump, and the
M8 and M9 straps, 1.6 um wide every 10.8 um, spread the current from the bumps over that distance.

Each trial below put the same power (the design point, 218 mW, from signoff-top-1's power table) on
route-top-1's database, with its grid rebuilt as the row says, and solved it with the design point check's
own bumps (scripts/ir_design_point.tcl, trials run in a scratch folder).

.. list-table::
   :header-rows: 1

   * - bumps (origin, VDD squares)
     - M8, M9 straps
     - VDD
     - VSS
   * - (25, 25), even
     - 1.6 um every 10.8 um
     - 4.79%
     - 3.03%
   * - (25, 25), odd
     - as above
     - 3.11%
     - 4.61%
   * - (31, 40), even
     - as above
     - 4.03%
     - 2.84%
   * - (6, 40), odd
     - as above
     - 2.83%
     - 2.44%
   * - (6, 46), even
     - as above
     - 3.03%
     - 2.56%
   * - (6, 46), odd
     - as above
     - 2.89%
     - 2.43%
   * - (6, 46), odd
     - 2.0 um every 10.8 um on both
     - 2.49%
     - 2.11%
   * - (6, 46), odd
     - M8 1.6 um every 5.4 um, M9 2.0 um every 10.8 um
     - 1.93%
     - 1.81%

The kit allows M8 and M9 2.0 um wide at most, and M9 straps every 5.4 um could not be generated beside the M9
supply pins, so the grid takes the last row: M8 doubled in number and M9 widened. The bumps from (6, 46) put a
column 8.7 um inside the hub's east edge and a row 8.2 um below the north edge, so that the notch corner has
bumps of both rails within 33 um. The array keeps its 50 um pitch over the whole outline, and both the
sign-off's feed points (``make bump-sources``, signoff/hj_engine.bumps.toml) and the design point check take
it from scripts/bump_plan.tcl. No register file moved for the drop.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-top-1
     - signoff-top-2
   * - sign-off's drop on the workload (174.5 mW)
     - 3.65% VDD, 2.52% VSS
     - 1.87% VDD, 1.31% VSS
   * - design point (218.2 mW, ``make ir-design-point``)
     - 4.79% VDD, 3.03% VSS
     - 2.40% VDD at (203.1, 349.7), 1.64% VSS
   * - partition at its design point (36.0 mW)
     - 0.27%
     - 0.27%

The drop maps of both rails at the design point are hj_engine_VDD_drop.png and hj_engine_VSS_drop.png in this
folder, drawn by scripts/drop_map.py in bands of a fifth of the 2.5% share. The worst VDD point is still the
hub's north-east corner, where the nearest VDD bumps stand 59 um away, so the design point keeps only 0.1% of
margin there.
