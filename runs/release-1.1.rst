release-1.1: both levels from a clean clone, recorded, built again, then judged against the record
=================================================================================================

Release 1.1 is commit 0baa614. Against release 1.0 it brings the BIST start register (the record now orders
reads of one cycle by macro ID across the partitions' and the top's engines), GDS and hand-off SPEF written
without dates, the top's synthesized netlist proved equal to its RTL, the guarded ECO at the top, the scan
stitch that keeps synchronizers' first stages off clock changes, and two bench runs that put failures of
several engines in one cycle. Later commits change only documents and run records. The logs of both release runs are
signoff/hj_partition-release-1.1.log and signoff/hj_engine-release-1.1.log in this folder.

A clone of the repository, placed beside the locked limits so that the sign-off's lock check could run, with
an empty build folder, ran what ``make signoff`` runs, step by step. It was cloned at 8360329. The partition's
sign-off there stands for release 1.1, since no later commit changes a partition input but the bench's stuck
bits, which the release run below judges. The top's first sign-off failed (runs/signoff-top-6.rst), and the
clone was brought to d5a16ec with ``git pull`` and built again from the changed stage.

.. list-table::
   :header-rows: 1

   * - step
     - command
     - wall time
     - result
   * - partition, synthesis to GDS and its three timing views, at 8360329
     - ``make build/hj_partition/final.def hj_partition-views``
     - 5 min
     - GDS sha256 cc3d39df..., the same as the project's build
   * - partition sign-off, recorded
     - ``signoff run -j 4 --record signoff/hj_partition.toml``
     - 25 min
     - SIGNOFF PASS, 28 passed, lock among them (signoff-partition-6); runs/signoff.csv unchanged for this level
   * - top, synthesis to GDS, at 8360329
     - ``make build/hj_engine/final.def``
     - 15 min
     - route-top-7, byte-identical to the project's build
   * - top sign-off, recorded
     - ``signoff run -j 4 --record signoff/hj_engine.toml``
     - 67 min
     - SIGNOFF FAIL, crossings (signoff-top-6)
   * - top, again from the scan stitch, at d5a16ec
     - ``make build/hj_partition/final.def hj_partition-views build/hj_engine/final.def``
     - 13 min
     - route-top-8, byte-identical to the project's build; the partition's stitch unchanged, nothing after it
       ran again
   * - top sign-off, recorded
     - ``signoff run -j 4 --record signoff/hj_engine.toml``
     - 70 min
     - SIGNOFF PASS, 29 passed, lock among them (signoff-top-7); runs/signoff.csv renewed for this level (commit 0baa614)
   * - both levels' GDS written again from the same databases
     - ``make build/hj_engine/final.def`` after removing both levels' ``final.def.hash``
     - 16 min
     - the same sha256 for both levels' GDS, the top's DEF and database (below); make ran the top again from its floorplan, not from the finish stage alone, for a reason not yet found, and every stage gave the same bytes
   * - partition, release bars against the record, at 0baa614
     - ``signoff run -j 4 --release --out build/signoff-release/hj_partition signoff/hj_partition.toml``
     - 30 min
     - SIGNOFF PASS, 29 passed, the record check among them (18 of 18 figures as recorded)
   * - top, release bars against the record, at 0baa614
     - ``signoff run -j 8 --release --out build/signoff-release/hj_engine signoff/hj_engine.toml``
     - 43 min
     - SIGNOFF PASS, 30 passed, the record and levels checks among them (19 of 19 figures as recorded)
   * - own checks
     - ``make flat-timing ir-design-point scan-shift reset-x hj_partition-targets hj_engine-targets
       hj_partition-floorplan-check hj_engine-floorplan-check timing-correlation``
     - 32 min
     - every check passes (below)
   * - hand-off views and chain definitions
     - ``make handoff chains``, in the project's build folder on the same layouts
     - 14 min
     - every read-back passes (doc/integration.rst, Read-back); 40 chains at the top's ports

The two release runs and the own checks ran side by side, the top's release run with ``-j 8``. The clone's
hand-off step was left out for time; the project's build folder holds the same bytes and built the views.

.. code-block:: text

   SIGNOFF PASS hj_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hj_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Same layout, same bytes
-----------------------

The finish stage of both levels ran again in the clone at 0baa614, after both levels' signed-off runs. Both
GDS came out with the same sha256, and so did the top's DEF and database, which the top's whole flow built
again. The partition's sign-off run had judged the same partition GDS, and the top's release run read the
rewritten one in its levels check:

.. code-block:: text

   cc3d39df561d3079390a776b811455ea01f18275e0f5c0e24a7fed63e7d5a60e  hj_partition/final.gds
   f0b9d4df9f491e8c3888870de00904f1f1321ecbbccff1f4004204195ba1ad3d  hj_engine/final.gds
   ca81d9fbb594a63e266ec1723fd341a4dd4fbbbf5ad04d11dab22a4b1e41f809  hj_engine/final.def
   28fffc7585d74bd77aad2000f6b94849b40c36db540a426dc3f5f49cccac4c2e  hj_engine/10_eco.odb

The project's build folder, built separately from the same commits, gave the same four sums. Between the
two builds every database, netlist, DEF, GDS, timing view, LEF, hash file and report is the same, except the
flow's own SPEF files (9_route, 10_eco and its corners), whose header carries the date, and the CPU time in
the synthesis report. No stage hash reads either, and the hand-off SPEF is written without the date.

Own checks
----------

.. code-block:: text

   flat func SS: setup 63.3 ps, hold 19.4 ps, clk skew 75.6 ps over 16556 flops: pass
   flat func FF: setup 212.1 ps, hold 4.3 ps, clk skew 42.5 ps: pass
   flat shift SS: setup 475.2 ps, hold 18.2 ps: pass       flat shift FF: setup 646.8 ps, hold 4.3 ps: pass
   flat capture SS: setup 57.4 ps, hold 19.4 ps: pass      flat capture FF: setup 238.1 ps, hold 4.3 ps: pass
   flat bist SS: setup 64.5 ps, hold 19.4 ps: pass         flat bist FF: setup 238.1 ps, hold 4.3 ps: pass
   ir_design_point hj_partition: VDD 0.270%, VSS 0.270% at 36.0 mW (limit 0.5%): PASS
   ir_design_point hj_engine: VDD 2.386%, VSS 1.643% at 218.2 mW (limit 2.5%): PASS
   SCAN PASS: 40 chains shift at 10 ns
   RESET X PASS
   target checks of hj_partition: 3 passed, 0 failed
   target checks of hj_engine: 3 passed, 0 failed
   floorplan checks of hj_partition: 6 passed, 0 failed
   floorplan checks of hj_engine: 6 passed, 0 failed

The flat timing lines are in signoff/flat-timing-8.log and the top's design-point report in
signoff/hj_engine-ir-design-point.rpt. The flow's last timing agrees with the sign-off within 2.3 ps in func,
capture and bist and in hold in shift. Shift setup differs by 48 ps at SS, where the flow's worst path ends at
a ``scan_out`` port and the sign-off's inside the top (README, Known weaknesses). In shift, the timer used by
the flat timing leaves the registers behind the clock gates untimed (doc/integration.rst, Port budgets).

The release is named by its commit.
