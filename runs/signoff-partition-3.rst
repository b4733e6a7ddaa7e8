signoff-partition-3: the partition signed off
=============================================

The partition was built from synthesis to GDS by the committed flow (6 layout threads) and the sign-off command ran whole on it. The flow at this point repairs the capture and bist modes beside func and shift, moves cells clear of the rails' V1 cuts and keeps the router's vias away from them, has M5 straps every 1.08 um, keeps the scan flops FIRM after stitching and closes the last picoseconds in an ECO stage on the routed database. A second build from the same commit in another folder gave a byte-identical ECO database.

The sign-off log is signoff/hj_partition-3.log in this folder, and runs/signoff.csv holds the recorded figures.

.. list-table::
   :header-rows: 1

   * - check or figure
     - result
   * - verdict
     - SIGNOFF PASS (27 checks passed, six not applicable)
   * - setup slack, every mode
     - +4.0 ps at SS (func, capture and bist), +781.8 ps in shift
   * - hold slack, every mode
     - +5.4 ps (shift, FF), +8.2 ps (func, FF)
   * - clocks
     - skew 20.5 ps, latency 187 ps at SS, clock slew 37.5 ps
   * - static drop on the workload
     - 0.207% (1.45 mV), limit 0.5%
   * - static drop at the design point (own check)
     - 0.269% on VDD and VSS at 35.9 mW (1.25 x the greater of 28.7 mW probe and 22.1 mW BIST), limit 0.5%
   * - DRC
     - no marker in the rules that stock blocks keep; the deck ran on 42 of the die's 210 windows
   * - LVS, routing, equivalence, crossings, macros, grid
     - pass
   * - bench, gate-level runs, coverage, mutants
     - pass; 24 gate-level runs including BIST with stuck bits; 100% of lines and branches; 29 of 30 mutants and 18 of 20 in control
   * - power
     - 28.7 mW on the workload, 22.6 mW of it in the macros
   * - cells and area
     - 11,032 cells after synthesis, 1,747 um2 of standard cells, utilization 53.8% of a 133.92 x 146.88 um outline

The three misses of signoff-partition-1 and -2 are closed: the port buffers after the last repair (20a72c4), the V1 clearance before detailed routing, and the 1.08 um M5 pitch. The setup margin is small. The worst path runs from the ``rst_n`` port through the reset fan-out, which the partition does not register at its edge.
