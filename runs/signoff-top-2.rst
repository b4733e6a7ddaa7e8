signoff-top-2: the top's second whole sign-off run
=================================================

The top was built from synthesis to GDS by the committed flow at 7da081e (10 layout threads), with the views
of the partition that signoff-partition-4 signed off; this is route-top-2, whose layout closure-routing.rst
and closure-timing.rst describe. A second
build from df2305c in a clean folder gave byte-identical databases after the tree, the route and the ECO.
The sign-off command then ran whole on it. The log is signoff/hj_engine-2.log in this folder.

.. code-block:: text

   SIGNOFF FAIL hj_engine (not signed off): 22 passed; failed: routing, ir, drc, lvs, slack, clocks;
     open: electrical, record; not applicable: frozen, antenna, rebuilt, faults
   FAIL  routing   fail pending/*: nothing fails under the pending row hj_engine:routing: remove the row
   FAIL  clocks    fail port_skew/func/SS/clk: 0.056004 ns (at most 0.05),
                   u_queue.read_pointer_next[3]$_SDFFE_PP0P_/CLK at 0.4749, mean 0.4189; 20 of 531 port registers over
   OPEN  electrical  fail slew/func/SS: 8 pins over; worst u_part3/scan_mode 0.7028 ns (at most 0.3199)

Routing, LVS, DRC, slack and the drop failed only for their rows in signoff/pending, which this run showed
to be closed. Two misses were left: 20 port registers behind ``m_axis_tready`` and the ingress credit counter
50 to 56 ps after the mean clock arrival at SS, and the slew of the partitions' ``scan_mode`` pins. The flow
then fed those registers' leaf buffers from the tree level nearest the mean (be4cad0), fed late partitions'
clock pins likewise (10dade0) and gave each partition's ``scan_mode`` and ``scan_en`` pin a buffer of its
own (a411670); the next build is route-top-3.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-top-1
     - signoff-top-2
   * - setup slack at SS, every mode but shift
     - +67.2 ps
     - +26.6 ps
   * - hold slack at FF, every mode
     - -22.8 ps (198 endpoints)
     - +2.5 ps (func, capture, bist), +2.9 ps (shift)
   * - routing, LVS, DRC
     - 827 markers, 29 shorts, 43 markers
     - 0 markers, clean, no marker in 310 windows
   * - static drop on the workload
     - 3.65% VDD, 2.52% VSS
     - 1.87% VDD, 1.31% VSS
   * - slew over the limit at SS
     - 15 pins, 0.94 ns
     - 8 pins, 0.70 ns (``scan_mode`` of the partitions)
   * - port registers over 50 ps from the mean at SS
     - 0
     - 20, worst 56.0 ps
   * - clock skew (sign-off's, top only), clock slew
     - not recorded
     - 72.2 ps, 52.8 ps
   * - power on the workload
     - 174.5 mW
     - 174.5 mW
   * - standard cells
     - 20,091 after synthesis
     - 20,226 after synthesis, 28,897 placed, 4,690 um2
   * - outline
     - 152,267 um2 bounding box
     - 152,267 um2 (goal at most 152,300), the L 114,162 um2
