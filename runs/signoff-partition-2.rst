signoff-partition-2: the partition's bench-driven checks
========================================================

After signoff-partition-1 the partition's configuration gained the top's register-file models and the list of scan lockup latches, and the checks that had not run were run again on the same routed partition (``--only structure,bench,gatesim,power,ir``).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - structure
     - passes, eight listed latches
   * - bench
     - passes, tested through hj_engine_tb as each of ``u_part0`` to ``u_part3``; build and probe 1000 per mille, latency 17, BIST 2,599 cycles
   * - power
     - passes, 28.6 mW on the workload
   * - ir
     - fails: 1.26% on VDD and 1.22% on VSS against the partition's 0.5% share, worst at the memory clock buffer near (20.7, 128.3) um
   * - gatesim
     - the final netlist's build failed because the macro models were being changed during the run; on the synthesized netlist every run passed but ``bist_fault``, whose record read a count of 2 instead of 8

The ``bist_fault`` failure came from the macro models, not the design. The netlist flattener of the gate-level run renames ``g_slot[0]`` to ``u_g_slot[0]``, and the models matched a stuck bit's path as one run of characters, so the partition's stuck bits were never applied and only the staging macro failed. The models now match each level of the path on its own (bbb363f). The gate-level check run again on that commit passes all 24 items: every bench run, the BIST runs with stuck bits included, on the synthesized and on the routed netlist, from three random starts and from all ones.

The drop sits at the memory clock buffers that the clock tree hangs beside the macros, fed only from the M5 and M6 straps. The next grid needs denser M5 straps or more M6 pins over the macro band.
