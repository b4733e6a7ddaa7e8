signoff-top-4: the top's fourth whole sign-off run, SIGNOFF PASS
================================================================

The sign-off command ran whole, with ``--record`` and 4 cores, on route-top-4: the top built by the committed
flow at b1fb972 (whose flow is that of 4ff5dda) in a clean clone of the repository with an empty build folder,
with the partition that the same clone built again (signoff-partition-5). The clone's top database came out
byte-identical to route-top-4's in the project's build folder (10_eco.odb md5
c71ec1fab4a6e60dd56c43694341c20b). The run took 89 minutes of wall time, beside other runs. The log is
signoff/hj_engine-4.log in this folder, and runs/signoff.csv holds the recorded figures. The clone lies
outside the project's parent folder, so the lock check had nothing to compare with (N/A); ``signoff lock``
run in the project's own checkout passed (0 of 2 locked files missing or changed).

.. code-block:: text

   SIGNOFF PASS hj_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS  electrical   25 of 25 items passed
   PASS  slack        84 of 84 items passed

.. list-table::
   :header-rows: 1

   * - check or figure
     - signoff-top-3
     - signoff-top-4
   * - setup slack at SS
     - +39.5 ps in func and bist, -3.8 ps in capture on one path into ``u_part3/bist_mode``
     - +35.1 ps in func, capture and bist, +4,617 ps in shift
   * - hold slack at FF
     - +2.1 ps, every mode
     - +2.1 ps, every mode (+10.8 ps at SS)
   * - clocks (port registers within 50 ps of the mean at SS)
     - pass
     - pass, clk 37.5 ps at worst
   * - slew over the limit at SS
     - 6 pins, 0.97 ns
     - none; worst 0.262 ns (limit 0.32 ns)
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
     - pass
     - pass; 24 gate-level runs; 99.0% of lines and 94.8% of branches; 30 of 30 mutants and 18 of 20 in
       control
   * - outline goal
     - 152,267 um2 (at most 152,300)
     - 152,267 um2 (at most 152,300)

The two misses of signoff-top-3 are closed by the changes of route-top-4 (runs/closure-electrical.rst and
runs/closure-timing.rst), and their rows are gone from signoff/pending. The two control mutants that survive
are a staging BIST engine's last-operation flag (rtl/hj_march_engine.sv:75) and the APB completion with
``psel`` low (rtl/hj_apb_bridge.sv:93), the same two kinds that the README lists.

The project's own checks that ``make signoff`` runs after the sign-off command are in runs/release-1.0.rst,
on the same databases.
