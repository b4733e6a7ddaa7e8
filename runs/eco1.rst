ECO 1: the MISSES counter on the released top
==============================================

Run eco1-1. The ECO stage ``make hj_engine_eco1`` built at commit c7674c8 in a clean clone beside the locked limits, with an empty build folder. The released levels were rebuilt first from the unchanged RTL and scripts. The figures below come from that build. The sign-off figures come from a partial sign-off run (``--only`` without the function groups) on a build of b633f1d. That build's ECO GDS, DEF and database have the same sha256 as eco1-1's.

Status: this ECO has not been signed off. The whole sign-off run with ``--record``, the ``--release`` run and four own checks have not run yet (see "Not run or not shown" below).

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

``make hj_engine_eco1-equivalence`` checks the patched RTL's synthesized netlist against the patched RTL and gives EQUIVALENT. CI ran it at c7674c8. The sign-off's equiv check proves the final ECO netlist equal to ``files.synth``. It passed 6 of 6 in the partial run.

The new cells are legalized into free sites, at most 17.9 um from their first place, and no start cell moves. One flop was placed again because of a rail cut. The new flops join the chains. After the ECO the chain lengths are 925, 935, 949, 925, 925, 926, 925 and 926, all within 5% of their mean. The longest new link is 17.0 um, and the floorplan check's longest hop is 34.9 um.

Global routing overflows on 19 gcell edges, the same as the released layout's 19. The insertion stops if this count grows. The released detailed route, ECO and finish scripts then run unchanged. Detailed routing ends with 0 markers, and the timing repairs change 0 cells.

Frozen check and goals
----------------------

These figures come from the partial sign-off run. Its start is ``build/hj_engine/final.def``.

.. list-table::
   :header-rows: 1

   * - figure
     - eco1-1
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

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - released (signoff-top-7)
     - ECO (eco1-1, partial sign-off)
   * - setup slack, SS
     - +57.4 ps
     - +21.0 ps (the new ``evt_miss`` path from a channel's ``out_valid``; all other paths +61 ps or better)
   * - hold slack, FF
     - +4.9 ps
     - +5.2 ps
   * - cell area
     - 4,710.3 um2
     - 4,741.7 um2
   * - wire length
     - 598,348 um
     - 603,220 um
   * - timed endpoints
     - 66,248
     - 66,512
   * - global route overflow (gcell edges)
     - 19
     - 19
   * - chain lengths
     - 925 to 926
     - 925 to 949
   * - static IR drop (sign-off workload), design point
     - 1.86% VDD; 2.39% at the design point (route-top-8)
     - not run on the ECO

The partial run passed these checks: equiv, rtl, crossings, slack, electrical, drc (310 of 1,548 windows), lvs and frozen. The ECO's bench (``--only design,bench`` with the test patch) gave PASS 17 of 17. Its workload figures are unchanged: build and probe rate 1000 per mille, latency 17, BIST 2,599 cycles.

Own checks run on the ECO build of b633f1d (same bytes):

- floorplan check: pass
- target check: 29,385 cells, hold buffers 3.90% of cell area, SLVT 0%
- scan shift through all 40 chains: pass
- reset check: pass
- hand-off read-back: pass (func SS setup +21.0 ps, FF hold +5.2 ps)

Layout
------

The ECO's 255 cells are drawn in red in runs/hj_engine_eco1_region.png (the counter and the read, between the staging macros) and runs/hj_engine_eco1_die.png. ``make hj_engine_eco1-picture`` made both pictures from eco1-1's GDS.

.. image:: hj_engine_eco1_region.png

Not run or not shown
--------------------

- The whole sign-off run with ``--record`` (coverage, mutants and gate simulation on the patched RTL, power and drop), and the ``--release`` run. The ECO has no rows in runs/signoff.csv yet.
- Own checks that read the whole run's outputs: flat timing with the partitions (``make hj_engine_eco1-flat-timing``), the drop at the design point (``make hj_engine_eco1-ir-design-point``), and the flow's correlation with the sign-off. The hub's north-east corner had 0.11% of margin left in route-top-8. The ECO's cells lie elsewhere, but the drop has not been run on it.
- The patched bench has not been seen to fail on the released RTL, nor on a mutant of the miss logic. Whether a mutant in the new logic survives is not known.
