signoff-top-1: first whole sign-off run of hj_engine
====================================================

The sign-off command ran whole on the routed top of route-top-1, with the signed-off partition of signoff-partition-3 as its hardened block. The verdict is SIGNOFF FAIL: 21 checks passed, 9 failed and 4 had nothing to judge. The log is signoff/hj_engine-1.log in this folder and its failing items are in signoff/hj_engine-1-misses.log.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, size, placement, grid, macros, equiv, rtl, power, corners, parasitics, clocks, sdc, constrained, exceptions, levels, goals
     - pass
   * - gatesim
     - passes, 24 of 24: every bench run, the BIST runs with stuck bits among them, on the synthesized and the final netlist, from three random starts and from all ones
   * - slack
     - setup passes in every mode, +67.2 ps at SS; hold at FF misses by 22.8 ps on 198 ingress registers behind ``s_axis_tdata``, and by 4.1 ps on one scan input in shift
   * - clocks
     - pass; skew of the top's own registers 65 ps
   * - electrical
     - fails: 15 pins over the slew limit at SS, worst the ``scan_mode`` pins of ``u_part2`` and ``u_part3`` at 0.94 ns
   * - routing
     - fails: 827 markers of the router's checker (spacing, end-of-line keep-outs and shorts on M2 to M7)
   * - lvs
     - fails: 29 shorts, where the router left its markers
   * - drc
     - fails: 43 markers in five rules in 310 of the die's 1,548 windows, at the same places
   * - ir
     - fails: 3.65% on VDD and 2.52% on VSS against 2.5%, fed from the 40 bumps of the checkerboard, worst at the north-east corner of the hub
   * - structure, crossings
     - failed: the configuration had no entries yet for the twelve constant result bits, the 21 unread APB write-data bits and the clock-domain crossings; with the entries now in signoff/hj_engine.toml both pass in a run of those checks alone
   * - record
     - fails: runs/signoff.csv has no row for the top yet
   * - power
     - 174.5 mW on the workload, the partitions included

The project's own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, both levels' netlists and parasitics (``make flat-timing``)
     - setup passes in every mode at SS and FF (+68.0 ps in func at SS); hold misses on the ingress ports by 6.5 ps at SS and 16.4 ps at FF in func, capture and bist, and passes in shift (+0.4 ps at FF); clk skew across both levels 96.2 ps at SS and 80.1 ps at FF over 16,555 registers (limit 100 ps); lines in signoff/flat-timing-1.log
   * - drop at the design point (``make ir-design-point``)
     - fails: 4.79% on VDD and 3.03% on VSS at 218.2 mW (1.25 x the 174.5 mW probe power, which is above the 119.7 mW of BIST), limit 2.5%; report in signoff/hj_engine-ir-design-point.rpt
   * - scan shift simulation
     - passes: all 40 chains of the final netlists shift at 10 ns
   * - floorplan and target checks
     - pass: channels 11.88 and 11.90 um, SLVT 0%, scan chains 925 and 926 flops with hops up to 37.2 um

In shift the flat timing leaves out 3,168 registers behind clock gates whose test enable the mode holds at 1, because the timer passes no clock edge through such a gate; their skew is measured in func, where every register is clocked.

The misses come from three causes that the next layout run has to take on. The channel between ``u_part0`` and ``u_part1`` carries ``u_part1``'s buses and stays over its global-route capacity, and the router's markers, the shorts and the DRC markers stand there, beside the staging register files' pins and at the notch corner. The top's grid feeds the north-east corner of the hub from bumps up to 70 um away, where the staging register files and their clock buffers draw most. The input ports' hold and the scan_mode slew were left to an ECO stage that repaired on the router's extraction, which read the input paths 25 ps better than the sign-off's.
