release-1.2: the ECO'd top, with both released levels, from one clean clone under the release bars
==================================================================================================

Release 1.2 is commit 08c304a: the top ``hj_engine_eco1``, which is release 1.1's routed top with ECO 1 (the ``MISSES`` counter at ``0x058``, runs/eco1.rst), and release 1.1's partition. Against 993a3b5, where the ECO's recorded run signoff-eco1-1 ran, 08c304a adds only the ECO's rows of runs/signoff.csv and their log excerpt. Later commits change only documents and run records. The logs of the three release runs are signoff/hj_partition-release-1.2.log, signoff/hj_engine-release-1.2.log and signoff/hj_engine_eco1-release-1.2.log in this folder.

A clone of 08c304a was placed beside the locked limits, so that the sign-off's lock check could run, with an empty build folder. It ran one command, ``make -k signoff SIGNOFF_ARGS=--release SIGNOFF_THREADS=7``, on 2026-12-22 from 17:55 to 20:22 (146 minutes), and exited with 0. That command built both released levels and the ECO to GDS, ran the sign-off command under ``--release`` on all three configurations (the top and the ECO side by side, seven threads each), and then ran the project's own checks on the released top and on the ECO'd top. The release bars were run on the released levels as well, because the lock gained ``rtl/``, ``tb/`` and ``tb/pending`` since release 1.1, and runs/signoff.csv gained the ECO's rows.

.. list-table::
   :header-rows: 1

   * - step (inside ``make signoff``)
     - wall time
     - result
   * - partition, synthesis to GDS and its three timing views
     - 5 min
     - GDS sha256 cc3d39df..., as release 1.1
   * - released top and the ECO, synthesis to GDS
     - 25.5 min
     - the released top's GDS and database as release 1.1 (f0b9d4df..., 28fffc75...), the ECO's as eco1-1 (3242bb4f...)
   * - partition, ``signoff run -j 7 --release signoff/hj_partition.toml``
     - 15 min
     - SIGNOFF PASS, 29 passed, the record check among them (18 of 18 figures as recorded)
   * - released top, ``signoff run -j 7 --release signoff/hj_engine.toml``
     - 43 min
     - SIGNOFF PASS, 30 passed, the lock, record and levels checks among them (19 of 19 figures as recorded)
   * - ECO, ``signoff run -j 7 --release signoff/hj_engine_eco1.toml``, beside the top's
     - 50 min
     - SIGNOFF PASS, 32 passed, the lock, frozen, goals, faults, record and levels checks among them (19 of 19 figures as recorded)
   * - own checks of both released levels (flat timing, design-point drop, scan shift, reset, targets,
       floorplan, correlation)
     - 26 min
     - every check passes (below)
   * - own checks of the ECO'd top (``make hj_engine_eco1-checks``)
     - 26 min
     - every check passes (below)

.. code-block:: text

   SIGNOFF PASS hj_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hj_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS hj_engine_eco1: 32 passed; not applicable: antenna, rebuilt

Same layout, same bytes
-----------------------

The release clone built every layout from the committed files with the sums of release 1.1 and of eco1-1. The ECO's start, the released top's ``10_eco.odb``, is release 1.1's:

.. code-block:: text

   cc3d39df561d3079390a776b811455ea01f18275e0f5c0e24a7fed63e7d5a60e  hj_partition/final.gds
   f0b9d4df9f491e8c3888870de00904f1f1321ecbbccff1f4004204195ba1ad3d  hj_engine/final.gds
   28fffc7585d74bd77aad2000f6b94849b40c36db540a426dc3f5f49cccac4c2e  hj_engine/10_eco.odb
   3242bb4f2551e893a94f2d11e06d4a03c31cba58c01d87b3d82879ad710711e4  hj_engine_eco1/final.gds
   01c85963257271a774581239064c83816a33a8cf29c3d908b6d0e627470ee47a  hj_engine_eco1/final.def
   9388bd6f0a120cf89bf06857f25c769527c7956db25116818f38ee790b07d98c  hj_engine_eco1/10_eco.odb

Two earlier clean clones, of c7674c8 and of 993a3b5, built the same six files with the same sums (runs/eco1.rst).

Own checks
----------

Released levels, as ``make signoff`` ran them (the same figures as release 1.1's):

.. code-block:: text

   flat func SS: setup 63.3 ps, hold 19.4 ps, clk skew 75.6 ps over 16556 flops: pass
   flat func FF: setup 212.1 ps, hold 4.3 ps, clk skew 42.5 ps: pass
   flat shift SS: setup 475.2 ps, hold 18.2 ps: pass       flat shift FF: setup 646.8 ps, hold 4.3 ps: pass
   flat capture SS: setup 57.4 ps, hold 19.4 ps: pass      flat capture FF: setup 238.1 ps, hold 4.3 ps: pass
   flat bist SS: setup 64.5 ps, hold 19.4 ps: pass         flat bist FF: setup 238.1 ps, hold 4.3 ps: pass
   ir_design_point hj_partition: VDD 0.270%, VSS 0.270% (limit 0.5%): PASS
   ir_design_point hj_engine: VDD 2.386%, VSS 1.643% at 218.2 mW (limit 2.5%): PASS
   SCAN PASS: 40 chains shift at 10 ns
   RESET X PASS
   target checks of hj_partition: 3 passed, 0 failed
   target checks of hj_engine: 3 passed, 0 failed
   floorplan checks of hj_partition: 6 passed, 0 failed
   floorplan checks of hj_engine: 6 passed, 0 failed

The flow's last timing agrees with the sign-off within 2.3 ps in func, capture and bist at both levels, and in shift hold; shift setup differs by up to 48 ps, as in release 1.1 (README, Known weaknesses).

ECO'd top (``make hj_engine_eco1-checks``):

.. code-block:: text

   flat func SS: setup 21.0 ps, hold 20.3 ps, clk skew 79.5 ps over 16589 flops: pass
   flat func FF: setup 212.1 ps, hold 4.3 ps, clk skew 42.5 ps: pass
   flat shift SS: setup 475.9 ps, hold 17.7 ps: pass       flat shift FF: setup 646.8 ps, hold 4.3 ps: pass
   flat capture SS: setup 21.0 ps, hold 20.3 ps: pass      flat capture FF: setup 238.1 ps, hold 4.3 ps: pass
   flat bist SS: setup 21.0 ps, hold 20.3 ps: pass         flat bist FF: setup 238.1 ps, hold 4.3 ps: pass
   ir_design_point hj_engine_eco1: VDD 2.386%, VSS 1.643% at 218.2 mW (limit 2.5%): PASS
   SCAN PASS: 40 chains shift at 10 ns
   RESET X PASS
   target checks of hj_engine: 3 passed, 0 failed (hold buffers 3.90% of cell area, SLVT 0%)
   floorplan checks of hj_engine: 6 passed, 0 failed (chains 925 926 935 949, longest hop 34.9 um)

The flow's last timing of the ECO agrees with the sign-off within 2.4 ps in func, capture and bist, and in shift hold; shift setup differs by 46 ps at SS and 25 ps at FF, for the reason above. These are the figures of the own checks on signoff-eco1-1 (runs/eco1.rst), digit for digit. The hand-off views of the ECO were built and read back in the clone of 993a3b5 from the same bytes (doc/integration.rst, ECO 1: what changes for the chip); the release clone did not build them.


CI
--

``.ci/run`` ran on a clean clone of 08c304a with an empty HOME: 15 passed, 0 failed, in 23 minutes, the ECO's lint, function checks on the patched RTL and bench (lock, design, bench) and equivalence among them.

The release is named by its commit.
