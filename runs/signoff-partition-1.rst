signoff-partition-1: first whole sign-off run of hj_partition
=============================================================

The partition was taken from place-1 through clock tree, global and detailed routing, filler cells and GDS, and the sign-off command ran whole on it. The log is signoff/hj_partition-1.log in this folder.

After detailed routing the router's own extraction gave +75.8 ps setup at SS and +9.9 ps hold at FF, with no router DRC marker and no antenna violation. The clock tree's mean insertion delay is 214 ps at SS and 123 ps at FF.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - passes in all four modes at SS, TT and FF; worst setup +55.7 ps (capture, SS), worst hold +9.4 ps (FF)
   * - clocks
     - skew 18 ps, clock slew 33.6 ps
   * - equiv, lvs, routing, crossings, placement, grid, macros, parasitics, corners, size
     - pass
   * - structure
     - fails: the eight scan lockup latches were not listed under allow
   * - electrical
     - fails: seven ports meet logic with no buffer (bist_mode, bist_start, req_valid, rst_n and three scan outputs)
   * - drc
     - fails: 31 markers of V1.S.3 (via corner-to-corner spacing), which stock blocks do not break
   * - bench, coverage, mutants, gatesim, power, ir
     - could not run: the partition's configuration lacked the models of the top's register files, which the top's bench needs
   * - record
     - fails: runs/signoff.csv has no row yet

The lockup latches are now listed under allow, and the register files' models are in the partition's configuration. The unbuffered ports and V1.S.3 are the next layout work, and the power and drop checks run once the bench builds.
