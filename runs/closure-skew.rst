closure-skew: clk skew across both levels and flat timing in shift
=================================================================

Flat timing of the top with its partitions (``make flat-timing``, scripts/flat_timing.tcl) read the clk skew
over every register of both levels at 96.2 ps at SS against 100 (signoff-top-1), and in shift it left out
3,168 registers behind clock gates, which the timer does not clock while their test enable is held at 1.

Skew
----

The top's tree balances each partition's clock pin against the flops as a sink, and the partition's own
insertion delay (141 to 187 ps at SS in its view) comes on top. The tree stage now adds the view's insertion
delay, taken at the pin's slew midway between the view's minimum and maximum clock tree paths, and moves each
partition toward the flops' mean: by delay buffers when it is early, and by feeding its pin from a level of
the tree above when it is late (flow/cts.tcl). It does the same for the leaf buffers of the registers on the
ports' and the partitions' paths.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - skew at SS
     - skew at FF
   * - route-top-1 (signoff-top-1)
     - none
     - 96.2 ps
     - 80.1 ps
   * - trial top B
     - the tree's own skew bound 25 ps in place of 40
     - not routed: setup +2.9 ps after the tree and 2,463 delay cells, so the bound stays at 40
     -
   * - route-top-2 (signoff-top-2)
     - partitions' pins delayed when early, boundary registers' leaves toward the mean
     - 95.9 ps
     - 101.6 ps, from ``u_part2``'s channel stages at 226 ps to ``u_part0``'s flops at 327 ps
   * - route-top-3 (signoff-top-3)
     - late partitions' pins fed from a level above
     - 75.3 ps
     - 60.7 ps

At route-top-3's tree the partitions' flops stand within 14 ps of the flops' mean at SS (7_cts.rpt):
``u_part0`` 469.4 ps, ``u_part1`` 459.7 ps, ``u_part2`` 453.9 ps and ``u_part3`` 462.8 ps against 467.3 ps.

Shift
-----

Flat timing now leaves ``scan_en`` free in shift, so that every clock gate passes edges and every register's
shift and capture paths are timed at the shift period. On signoff-top-2's netlists and parasitics all 16,555
registers were clocked in shift, hold passed at +14.9 ps at SS and +2.9 ps at FF, and setup at +481.4 ps
and +648.8 ps. On route-top-3 (the final netlists, the flow's last extraction, which is the sign-off's) shift
passes at +7.7 ps of hold at SS and +2.1 ps at FF.

Flat timing of route-top-3 in every mode: setup and hold pass at SS and FF in func, shift and bist, with the
skew 75.3 ps at SS and 60.7 ps at FF, under the 80 ps aimed at. Capture at SS misses setup by 5.5 ps on one
path, ``u_test.u_bist_ctrl.bist_mode`` to ``u_part3``'s BIST mode register, which the sign-off finds too
(-3.8 ps, signoff-top-3) and signoff/pending lists.
