closure-partition-margin: the partition's setup margin
=====================================================

The partition's worst setup path kept only 4 ps at SS (signoff-partition-3):

.. code-block:: text

   setup/func/SS  0.003997 ns (at least 0), rst_n to g_compare[...].u_compare.match$_SDFF_PP0_/D

The paths run from the ``rst_n`` and ``bist_rst_n`` ports through their fan-out to every register that they
clear, which the partition does not register at its edge. The RTL is frozen, so a register at the edge would
need a reason from a report, and the fan-out is already a buffer tree built by the repairs.

The partition was laid out again for the new timing of the flow's stages (runs/closure-timing.rst). The tree
stage now reads the constraints after the placement's parasitics, so that the reference register of the port
budgets is the one nearest the mean, and its repairs then took the reset paths to +32.3 ps at SS (7_cts.rpt),
+15.1 ps after detailed routing on the router's extraction and +21.5 ps on the sign-off's extraction before
the ECO. The ECO also aims 10 ps above zero setup in the partition (flow/eco.tcl, ``setup_margin``), which
this layout already met, so it changed no cell at SS and six at FF for hold.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-partition-3
     - signoff-partition-4
   * - worst setup, SS, every mode but shift
     - +4.0 ps, ``rst_n`` to a compare stage's match register
     - +21.7 ps, the same path
   * - worst hold, FF
     - +5.4 ps (shift)
     - +6.3 ps (func), +6.8 ps (shift)
   * - hold buffers
     - 1.6% of cell area
     - 1.55%
   * - router markers
     - 0
     - 0

The worst path is still the reset fan-out. Its buffer tree is the one the repairs build, not one of its own
design, and no register was added at the edge.
