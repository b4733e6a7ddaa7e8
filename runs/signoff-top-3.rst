signoff-top-3: the top's third whole sign-off run
================================================

The sign-off command ran whole, with ``--record``, on route-top-3, the top built by the committed flow at
e4c9aab with the partition of signoff-partition-4. The log is signoff/hj_engine-3.log in this folder, and
runs/signoff.csv holds the recorded figures.

.. code-block:: text

   SIGNOFF FAIL hj_engine (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen,
     antenna, rebuilt, faults, record
   FAIL  electrical  fail slew/func/SS: 6 pins over; worst u_part3_scan_mode_buffer7242/A 0.9713 ns (at most 0.32),
                     u_part2_scan_mode_buffer7240/A 0.7983 ns (at most 0.32)
   FAIL  slack       fail setup/capture/SS: -0.003768 ns (at least 0), u_test.u_bist_ctrl.bist_mode$_DFFE_PP_/QN to
                     u_part3/bist_mode; 1 of 16341 endpoints miss

.. list-table::
   :header-rows: 1

   * - check or figure
     - signoff-top-2
     - signoff-top-3
   * - setup slack at SS
     - +26.6 ps, every mode but shift
     - +39.5 ps in func and bist, -3.8 ps in capture on one path into ``u_part3/bist_mode``
   * - hold slack at FF
     - +2.5 ps
     - +2.1 ps, every mode
   * - clocks (port registers within 50 ps of the mean at SS)
     - fail, 20 registers up to 56 ps
     - pass
   * - slew over the limit at SS
     - 8 pins, the partitions' ``scan_mode`` pins, 0.70 ns
     - 6 pins, the inputs of the buffers beside those pins, 0.97 ns
   * - routing, LVS
     - pass
     - pass
   * - DRC
     - no marker in 310 windows
     - no marker in 310 windows
   * - static drop on the workload
     - 1.87% VDD, 1.31% VSS
     - 1.86% VDD, 1.31% VSS
   * - bench, gate-level runs, coverage, mutants
     - pass
     - pass; 24 gate-level runs; 99.0% of lines and 94.8% of branches; 30 of 30 mutants and 18 of 20 in control
   * - flat timing, both levels (own, runs/signoff/flat-timing-3.log)
     - skew 95.9 ps at SS, 101.6 ps at FF
     - skew 75.3 ps at SS, 60.7 ps at FF; capture at SS 5.5 ps short on the same path
   * - drop at the design point (own)
     - 2.40% VDD, 1.64% VSS
     - 2.40% VDD, 1.64% VSS

The two misses were written into signoff/pending while the run went on, so it reports them as failures rather
than open items; they stand there now. Everything else passes, the outline goals included (152,267 um2 for the
bounding rectangle, at most 152,300). Their causes are in runs/closure-electrical.rst and in the row of
the slack: the path from the BIST mode register in the hub to ``u_part3``'s pin crosses the corridor, and the
ECO's setup repair at SS made no change that paid.

The ECO of route-top-3 against this run, on the same layout (``make timing-correlation``, ps):

.. code-block:: text

   mode     corner check    flow ps  sign-off ps  difference
   bist     FF     hold         2.1          2.1         0.0
   bist     FF     setup      239.3        239.5        -0.2
   bist     SS     hold        13.0          9.0         4.0
   bist     SS     setup       39.7         39.5         0.2
   capture  FF     hold         2.1          2.1         0.0
   capture  FF     setup      239.3        239.5        -0.2
   capture  SS     hold        13.0          9.0         4.0
   capture  SS     setup       -3.9         -3.8        -0.1
   func     FF     hold         2.1          2.1         0.0
   func     FF     setup      239.3        239.5        -0.2
   func     SS     hold        13.0          9.0         4.0
   func     SS     setup       39.7         39.5         0.2
   shift    FF     hold         2.1          2.1        -0.0
   shift    FF     setup      614.6        641.5       -26.9
   shift    SS     hold        20.4         19.6         0.8
   shift    SS     setup      435.0        488.2       -53.2

Setup agrees within 0.3 ps and hold within 4 ps in every mode and corner but shift setup, where the two pick
different worst paths.
