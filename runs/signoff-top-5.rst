signoff-top-5: the top's fifth whole sign-off run, SIGNOFF PASS
================================================================

The sign-off command ran whole, with ``--record`` and 4 cores, on route-top-6: the top built by the committed
flow at 8360118 in the project's build folder, with the partition of signoff-partition-5, which the same flow
built again byte-identical in its databases and DEF. The run took 74 minutes of wall time, beside other
runs. The log is signoff/hj_engine-5.log in this folder, and runs/signoff.csv holds the recorded figures.

.. code-block:: text

   SIGNOFF PASS hj_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  electrical   25 of 25 items passed
   PASS  slack        84 of 84 items passed

A first whole run on the same layout, an hour earlier, failed one check and passed the other 28:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail hj_partition: no run of its own has judged this GDS; see 'signoff help levels'

The flow had run the partition's finish stage again, and its GDS, with the same layout as the one that
signoff-partition-5 judged, carried a new date in its header (README, Known weaknesses). The file that
signoff-partition-5 judged (sha256 8a8367a4...) was put back in the build folder and the run repeated; nothing
else changed. That run gave the same slack, slew and clock figures; its power read 59.5 mW, with the partitions' own runs
not found, and its drop 1.86% on VDD and 1.29% on VSS.

.. list-table::
   :header-rows: 1

   * - check or figure
     - signoff-top-4 (route-top-4)
     - signoff-top-5 (route-top-6)
   * - setup slack at SS
     - +35.1 ps in func, capture and bist
     - +39.7 ps in func, capture and bist
   * - hold slack at FF
     - +2.1 ps, every mode
     - +4.9 ps, every mode
   * - clocks
     - pass, clk 37.5 ps at worst
     - pass, clk 37.7 ps at worst
   * - slew over the limit at SS
     - none; worst 0.262 ns (limit 0.32 ns)
     - none; worst 0.250 ns (limit 0.32 ns)
   * - routing, LVS
     - pass
     - pass
   * - DRC
     - no marker in 310 windows
     - no marker in 310 windows
   * - static drop on the workload
     - 1.86% VDD, 1.31% VSS
     - 1.86% VDD, 1.31% VSS
   * - power on the workload at TT
     - 174.5 mW
     - 174.5 mW
   * - bench, gate-level runs, coverage, mutants
     - pass; 24 gate-level runs; 99.0% of lines and 94.8% of branches; 30 of 30 mutants and 18 of 20 in
       control
     - pass; 24 gate-level runs; 99.0% of lines and 94.8% of branches; 30 of 30 mutants and 18 of 20 in
       control
   * - outline goal
     - 152,267 um2 (at most 152,300)
     - 152,267 um2 (at most 152,300)

The two control mutants that survive are a staging BIST engine's last-operation flag
(rtl/hj_march_engine.sv:75) and the APB completion with ``psel`` low (rtl/hj_apb_bridge.sv:93), the same two
that the README lists.
