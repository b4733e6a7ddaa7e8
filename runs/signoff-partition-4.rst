signoff-partition-4: the partition signed off again
===================================================

The partition was built again from synthesis to GDS by the committed flow (6 layout threads), after the flow's
stages began to read the constraints after the parasitics and the ECO stage to time one corner a session on the
sign-off's extraction (runs/closure-timing.rst). The sign-off command ran whole on it, and a run of its slack,
placement, routing and power checks with ``--record`` renewed its figures in runs/signoff.csv. The log is
signoff/hj_partition-4.log in this folder. Rebuilding the ECO stage from the same inputs gave a byte-identical
database.

.. list-table::
   :header-rows: 1

   * - check or figure
     - signoff-partition-3
     - signoff-partition-4
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS (29 checks passed, five not applicable)
   * - setup slack at SS, every mode but shift
     - +4.0 ps
     - +21.7 ps, ``rst_n`` to a compare stage's match register
   * - hold slack at FF
     - +5.4 ps (shift)
     - +6.3 ps (func, capture, bist), +6.8 ps (shift)
   * - clocks
     - skew 20.5 ps
     - skew 19.6 ps, latency 187.5 ps at SS, clock slew 37.8 ps, port registers within 13.3 ps of the mean
   * - static drop on the workload
     - 0.207%
     - 0.209% (1.46 mV), limit 0.5%
   * - electrical
     - pass
     - pass, worst slew 0.256 ns against 0.32
   * - DRC, LVS, routing, equivalence, crossings, macros, grid
     - pass
     - pass
   * - bench, gate-level runs, coverage, mutants
     - pass
     - pass; 100% of lines and branches; 29 of 30 mutants and 18 of 20 in control
   * - power on the workload
     - 28.7 mW
     - 28.8 mW, 22.6 mW of it in the macros
   * - cells and area
     - 1,747 um2
     - 11,032 cells after synthesis, 1,744 um2 of standard cells, utilization 53.7% of a 133.92 x 146.88 um outline (19,670 um2, goal at most 19,700)
