release-1.0: both levels from a clean clone, recorded, then judged against the record
====================================================================================

Release 1.0 is the design, constraints and flow of commit b1fb972; later commits change only documents and
run records, none of them an input of a build stage (the stages rerun on a change of their inputs' content).
On 2026-12-21 a clone of the repository at b1fb972, with an empty build folder, ran what ``make signoff``
runs, step by step so that the partition's sign-off could run beside the top's layout:

.. list-table::
   :header-rows: 1

   * - step
     - command
     - wall time
     - result
   * - partition, synthesis to GDS and its three timing views
     - ``make build/hj_partition/final.def hj_partition-views``
     - 9 min
     - 10_eco.odb and final.def byte-identical to signoff-partition-4's
   * - partition sign-off, recorded
     - ``signoff run -j 4 --record signoff/hj_partition.toml``
     - 33 min
     - SIGNOFF PASS, 27 passed (signoff-partition-5); runs/signoff.csv unchanged for this level
   * - top, synthesis to GDS
     - ``make build/hj_engine/final.def``
     - 19 min
     - 10_eco.odb byte-identical to route-top-4's
   * - top sign-off, recorded
     - ``signoff run -j 4 --record signoff/hj_engine.toml``
     - 89 min
     - SIGNOFF PASS, 28 passed (signoff-top-4); runs/signoff.csv renewed for this level (commit ce9232d)
   * - own checks
     - ``make flat-timing ir-design-point scan-shift reset-x hj_partition-targets hj_engine-targets
       hj_partition-floorplan-check hj_engine-floorplan-check timing-correlation``
     - 33 min for flat timing, 1 min for the rest
     - every check passes (below)
   * - hand-off views and chain definitions
     - ``make handoff chains``
     - 14 min
     - every read-back passes (doc/integration.rst, Read-back); 40 chains at the top's ports, 286 to 926 flops
   * - partition, release bars against the record
     - ``signoff run -j 4 --release --out build/signoff-release/hj_partition signoff/hj_partition.toml``
     - 31 min
     - SIGNOFF PASS, 28 passed, the record check among them (18 of 18 figures as recorded)
   * - top, release bars against the record
     - ``signoff run -j 4 --release --out build/signoff-release/hj_engine signoff/hj_engine.toml``
     - 66 min
     - SIGNOFF PASS, 29 passed, the record check among them (19 of 19 figures as recorded)

Both release runs pass; their logs are signoff/hj_partition-release-1.0.log and signoff/hj_engine-release-1.0.log
in this folder.

.. code-block:: text

   SIGNOFF PASS hj_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hj_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The sign-off command refuses ``--release`` together with ``--record`` (a release compares its figures with the
record, which a run of its own has to write), so each level ran twice: once to record, and once, after the
record was committed (ce9232d, which changes only records and documents against b1fb972) and pulled into the
clone, under the release bars. The release runs wrote to folders of
their own so that the own checks could read the recorded runs' netlists and parasitics while they ran. The
clone lies outside the project's parent folder, so the lock check had nothing to compare with (N/A in every
run); ``signoff lock`` in the project's own checkout passed (0 of 2 locked files missing or changed).

Own checks
----------

.. code-block:: text

   flat func SS: setup 35.1 ps (TNS 0.0), hold 4.4 ps (TNS 0.0), clk skew 71.4 ps over 16555 flops: pass
   flat func FF: setup 224.9 ps (TNS 0.0), hold 2.1 ps (TNS 0.0), clk skew 54.9 ps over 16555 flops: pass
   flat shift SS: setup 478.1 ps, hold 19.4 ps: pass       flat shift FF: setup 647.1 ps, hold 2.1 ps: pass
   flat capture SS: setup 35.1 ps, hold 4.4 ps: pass       flat capture FF: setup 249.9 ps, hold 2.1 ps: pass
   flat bist SS: setup 35.1 ps, hold 4.4 ps: pass          flat bist FF: setup 249.9 ps, hold 2.1 ps: pass
   ir_design_point hj_partition: VDD 0.270%, VSS 0.270% at 36.0 mW (limit 0.5%): PASS
   ir_design_point hj_engine: VDD 2.400%, VSS 1.643% at 218.2 mW (limit 2.5%): PASS
   SCAN PASS: 40 chains shift at 10 ns
   RESET X PASS
   target checks of hj_partition: 3 passed, 0 failed (SLVT 0%, hold buffers 0.02%, utilization 53.6%)
   target checks of hj_engine: 3 passed, 0 failed (SLVT 0%, hold buffers 0%, channels 11.88, 11.88, 11.90 um)
   floorplan checks of hj_partition: 6 passed, 0 failed (8 chains of 286 and 287 flops, longest hop 34.9 um)
   floorplan checks of hj_engine: 6 passed, 0 failed (8 chains of 925 and 926 flops, one lockup latch, hop 33.6 um)

The flat timing lines are in signoff/flat-timing-4.log and the design-point reports in
signoff/hj_engine-ir-design-point.rpt and signoff/hj_partition-ir-design-point.rpt. The target checks read
the placed databases, before the tree and the ECO add hold buffers; the routed hold-buffer shares are those of
the flows' ECO reports (1.55% and 1.63%, README). The flow's last timing against the sign-off on the same
databases (``make timing-correlation``, ps) agrees within 0.7 ps in func, capture and bist at both corners and
in hold in shift; shift setup differs by up to 50 ps, where the flow's worst path ends at a ``scan_out`` port
and the sign-off's inside the top (README, Known weaknesses):

.. code-block:: text

   hj_engine
   mode     corner check    flow ps  sign-off ps  difference
   func     FF     hold         2.1          2.1        -0.0
   func     FF     setup      231.5        230.8         0.7
   func     SS     hold        10.7         10.8        -0.1
   func     SS     setup       34.9         35.1        -0.2
   capture  SS     setup       34.9         35.1        -0.2
   bist     SS     setup       34.9         35.1        -0.2
   shift    FF     hold         2.1          2.1        -0.0
   shift    SS     hold        20.5         20.5        -0.0
   shift    SS     setup      427.2        477.3       -50.1
