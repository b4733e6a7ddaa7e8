ECO 1: the MISSES counter on the released top
==============================================

Run eco1-1. The ECO stage ``make hj_engine_eco1`` built at commit c7674c8 in a clean clone beside the locked limits, with an empty build folder. The released levels were rebuilt first from the unchanged RTL and scripts. The figures below come from that build. The sign-off figures come from a partial sign-off run (``--only`` without the function groups) on a build of b633f1d. That build's ECO GDS, DEF and database have the same sha256 as eco1-1's.

Status: signed off. The ECO's whole sign-off run with ``--record``, signoff-eco1-1, gave SIGNOFF PASS in a clean clone of 993a3b5 (below), and the ECO passed under ``--release`` as release 1.2 at 08c304a (runs/release-1.2.rst).

Start database
--------------

In the clean clone at c7674c8, ``make`` rebuilt the released levels with release 1.1's sha256:

.. list-table::
   :header-rows: 1

   * - file
     - sha256 (first 8 digits)
     - release 1.1
   * - build/hj_partition/final.gds
     - cc3d39df
     - same
   * - build/hj_engine/final.gds
     - f0b9d4df
     - same
   * - build/hj_engine/10_eco.odb (the ECO's start)
     - 28fffc75
     - same
   * - build/hj_engine_eco1/final.gds
     - 3242bb4f
     - same bytes as the b633f1d build
   * - build/hj_engine_eco1/final.def
     - 01c85963
     - same bytes as the b633f1d build
   * - build/hj_engine_eco1/10_eco.odb
     - 9388bd6f
     - same bytes as the b633f1d build

Wall time in the clone: 5.7 minutes for the partition and its views, and 23.2 minutes for the top and the ECO together.

The release 1.1 rerun: the cause is fixed in e1ae637. The Makefile named ``final.def.hash`` only as a target. When it was missing, make 4.4 treated it as intermediate and looked through it to ``FORCE``, so every stage of the top ran again. ``.NOTINTERMEDIATE`` is now set. After the fix, ``rm build/*/final.def.hash; make build/hj_engine/final.def`` reran only the two finish stages, in 29 to 37 s, in a clean clone.

Logic difference
----------------

``eco/rtl.patch`` makes three changes:

- ``evt_miss`` in ``hj_return_buffer``: ``merged_valid & merged_probe & ~|merged_match``.
- A 32-bit ``misses_count`` in ``hj_regs``, read at ``0x058`` and cleared like the other counters.
- The wiring in ``hj_engine``.

``eco/tb.patch`` adds ``MISSES`` to the reference model and the bench.

What the script did
-------------------

``eco/insert.tcl`` runs on ``build/hj_engine/10_eco.odb`` and finds every object by query. ``eco/cones.py`` derives the new netlist as follows:

- ``evt_miss`` and its 24-gate cone come from the patched RTL's synthesis (``--only '^u_return\.evt_miss'``).
- The 32 ``misses_count`` flops and 97 gates are copied from ``dropped_count``'s cone in the database. Ten shared gates are reused.
- The ``0x058`` read is mapped by hand, in 71 gates.
- 30 BUFx4 leaf buffers sit beside far drivers.

That makes 225 logic cells and 30 buffers, 255 cells in all. Synthesis of the patched RTL alone, used for the whole counter, missed setup by 237 ps after routing. That is why the counter is copied from the database.

``make hj_engine_eco1-equivalence`` checks the patched RTL's synthesized netlist against the patched RTL and gives EQUIVALENT. CI ran it at c7674c8. The sign-off's equiv check proves the final ECO netlist equal to ``files.synth``. It passed 6 of 6 in signoff-eco1-1.

The new cells are legalized into free sites, at most 17.9 um from their first place, and no start cell moves. One flop was placed again because of a rail cut. The new flops join the chains. After the ECO the chain lengths are 925, 935, 949, 925, 925, 926, 925 and 926, all within 5% of their mean. The longest new link is 17.0 um, and the floorplan check's longest hop is 34.9 um.

Global routing overflows on 19 gcell edges, the same as the released layout's 19. The insertion stops if this count grows. The released detailed route, ECO and finish scripts then run unchanged. Detailed routing ends with 0 markers, and the timing repairs change 0 cells.

Frozen check and goals
----------------------

These figures come from signoff-eco1-1, the whole sign-off run with ``--record`` (runs/signoff/hj_engine_eco1-1.log), and are the same as the earlier partial run's. The frozen check's start is ``build/hj_engine/final.def``.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-eco1-1
     - goal in signoff/hj_engine_eco1.toml
     - derivation
   * - ports, pins, pin order, outline, placement
     - 0 changes
     - frozen
     - no start cell needs to move
   * - cells_moved
     - 0
     - 0
     - the repairs resize cells or add buffers in free sites
   * - cells_removed
     - 0
     - 0
     - the logic difference only adds logic
   * - cells_added
     - 255
     - 397 at most
     - 225 logic cells, plus 40 leaf buffers, plus 2 x 66 repair cells
   * - cells_resized
     - 0
     - 66 at most
     - one repair for each new or changed endpoint (66)
   * - nets_rerouted
     - 620
     - 764 at most
     - 2 x 382 nets that the new cells touch

Sign-off run signoff-eco1-1
---------------------------

``signoff run -j 8 --record signoff/hj_engine_eco1.toml`` ran in the clean clone, brought to 993a3b5 with ``git pull`` (a commit that adds only the configuration's three faults, so nothing was built again), after the partition's own run there had passed. It took 47 minutes and ended ``SIGNOFF PASS hj_engine_eco1: 31 passed; not applicable: antenna, rebuilt, record``. The record check wrote the ECO's 17 figures to runs/signoff.csv (commit 08c304a). Function checks on the patched RTL and bench:

- bench: 17 of 17 runs pass; build and probe rate 1000 per mille, probe latency 17 cycles, BIST 2,599 cycles, as released.
- gate simulation: 24 of 24, on the synthesized and final netlists.
- coverage: 99.1% of lines (841 of 849) and 94.8% of branches (329 of 347).
- mutants: 29 of 30 caught, and 18 of 20 in control logic. None of the 50 was drawn in the new lines. The survivors are a constant in a partition BIST engine's reset value of ``fail_count`` and the two control survivors of the released top (README). 
- faults: the configuration plants three faults in the built copy of the patched RTL, and the patched bench catches each. The released RTL (``0x058`` answers ``PSLVERR``) fails 9 of 17 runs. A miss read from slot 0 alone fails the workload run. Build rows counted as misses fail 7 runs. The first run that caught each one was the workload run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - released (signoff-top-7, route-top-8)
     - ECO (signoff-eco1-1 and the own checks in the same clone)
   * - setup slack, SS
     - +57.4 ps
     - +21.0 ps (the new ``evt_miss`` path from a channel's ``out_valid``)
   * - hold slack, FF
     - +4.9 ps
     - +5.2 ps
   * - flat timing with the partitions, every mode at SS and FF
     - setup +57.4 ps, hold +4.3 ps at worst
     - setup +21.0 ps, hold +4.3 ps at worst
   * - clk skew across both levels
     - 75.6 ps at SS, 42.5 ps at FF
     - 79.5 ps at SS, 42.5 ps at FF
   * - cell area
     - 4,710.3 um2
     - 4,741.7 um2
   * - wire length
     - 598,348 um
     - 603,224 um
   * - timed endpoints
     - 66,248
     - 66,512
   * - power (sign-off workload, TT)
     - 174.56 mW
     - 174.57 mW
   * - static IR drop, sign-off workload
     - 1.86% VDD, 1.31% VSS
     - 1.86% VDD, 1.31% VSS
   * - static IR drop at the design point (218.2 mW)
     - 2.39% VDD, 1.64% VSS
     - 2.39% VDD, 1.64% VSS (2.386% and 1.643%, limit 2.5%)
   * - global route overflow (gcell edges)
     - 19
     - 19
   * - top chain lengths
     - 925 to 926
     - 925 to 949 (chains 1 and 2 grew to 935 and 949), longest hop 34.9 um
   * - hold-buffer area (the flow's last report)
     - 3.94% of cell area
     - 3.92% (3.90% as the target check counts it)

The worst drop at the design point is at the same place as in route-top-8, the hub's north-east corner at (203.09, 349.65) um, with the same 2.386% on VDD against the limit of 2.5% (runs/signoff/hj_engine-ir-design-point.rpt and runs/signoff/hj_engine_eco1-ir-design-point.rpt). The ECO's cells lie between the staging macros, away from it.

Own checks
----------

The own checks ran on the ECO'd top with ``make hj_engine_eco1-checks`` in the same clone, on signoff-eco1-1's outputs. All passed, in 30 minutes (verdict lines in runs/signoff/hj_engine_eco1-checks-1.log):

.. code-block:: text

   flat func SS: setup 21.0 ps, hold 20.3 ps, clk skew 79.5 ps over 16589 flops: pass
   flat func FF: setup 212.1 ps, hold 4.3 ps, clk skew 42.5 ps: pass
   flat shift SS: setup 475.9 ps, hold 17.7 ps: pass     flat shift FF: setup 646.8 ps, hold 4.3 ps: pass
   flat capture SS: setup 21.0 ps, hold 20.3 ps: pass    flat capture FF: setup 238.1 ps, hold 4.3 ps: pass
   flat bist SS: setup 21.0 ps, hold 20.3 ps: pass       flat bist FF: setup 238.1 ps, hold 4.3 ps: pass
   VDD 2.386%, VSS 1.643% at 218.2 mW (limit 2.5%): ir_design_point: PASS
   SCAN PASS: 40 chains shift at 10 ns
   RESET X PASS
   target checks of hj_engine: 3 passed, 0 failed (29,385 cells, SLVT 0%, hold buffers 3.90%)
   floorplan checks of hj_engine: 6 passed, 0 failed (chains 925 926 935 949, longest hop 34.9 um)

The flow's last timing agrees with the sign-off's within 2.4 ps in func, capture and bist at SS and FF, and in shift hold. Shift setup differs by 46 ps at SS and 25 ps at FF, where the flow's worst path ends at a ``scan_out`` port and the sign-off's inside the top, as in release 1.1 (README, Known weaknesses).

The hand-off views were built and read back in the same clone (doc/integration.rst, ECO 1).

Layout
------

The ECO's 255 cells are drawn in red in runs/hj_engine_eco1_region.png (the counter and the read, between the staging macros) and runs/hj_engine_eco1_die.png. ``make hj_engine_eco1-picture`` made both pictures from eco1-1's GDS.

.. image:: hj_engine_eco1_region.png

Not run or not shown
--------------------

- No mutant of the sign-off's draw fell in the new lines. The three faults above stand in for mutants there; the miss read from slot 0 alone is caught by one run only (workload).
- The sign-off's DRC deck ran on 310 of the 1,548 windows of the die, as for the released top.
- The hand-off port-arc comparison of scripts/compare_port_arcs.tcl was run on release 1.1's top only, not on the ECO's views.
