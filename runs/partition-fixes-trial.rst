partition-fixes-trial: port buffers, supply drop and V1.S.3 in a trial build
============================================================================

A trial build of the partition, outside the main build, went through every layout stage to look for the causes of three sign-off misses of signoff-partition-1 and -2, and judged each fix with the sign-off command's electrical, ir and drc checks. Its scan stitching needed a hop limit of 55 um (the limit is 40) on the netlist of that moment, so the trial is not a result of the committed flow.

.. list-table::
   :header-rows: 1

   * - check
     - signoff-partition-1 and -2
     - trial
   * - electrical, port buffers
     - 7 ports bare
     - passes
   * - ir, VDD and VSS
     - 1.26% and 1.22%
     - 0.47% and 0.45% (limit 0.5%)
   * - drc, V1.S.3
     - 31 markers
     - 29 markers

Port buffers: the repairs after placement removed buffers (153 in one stage) and left req_valid, rst_n, scan_mode and three scan outputs on logic. Buffers inserted after the last global-route repair stay, and this change is in the flow (20a72c4).

Supply drop: the row rails beside the macros started beyond the last M5 strap, so the memory clock buffers there drew their current through about 4 um of M1 rail. M5 straps every 2.16 um in place of 4.32 brought the drop under the share. The trial's capture and bist modes then missed setup at SS by 191 and 101 ps, from the BIST select and write-data registers into the key macros' write data, which the earlier layout met with +55.7 ps. Whether the denser straps or the new netlist caused it was not settled, so the strap change is not in the flow.

V1.S.3: every marker pairs a V1 cut of the supply rails under a strap with another cut about 27 nm away, where the deck wants 30 nm and the technology LEF gives the router 18 nm. The other cut is either drawn inside a cell's own layout (scan flops, flops, latches and clock gates, whose LEF does not show it) or a pin-access via of the router on the track beside the rail. Moving the 270 cells whose own cuts come within 30 nm of a rail cut removed the first kind, and temporary supply shapes 12 nm larger than each rail cut kept the router's vias away in one run. Neither is in the flow yet: the combined fix was not verified by a drc run.
