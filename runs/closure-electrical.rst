closure-electrical: slew on the partitions' static inputs
========================================================

The first routed top missed the slew limit on 15 pins at SS (signoff-top-1):

.. code-block:: text

   fail slew/func/SS: 15 pins over; worst u_part3/scan_mode 0.9439 ns (at most 0.3199),
        u_part2/scan_mode 0.8888 ns (at most 0.3199)

Cause
-----

``scan_mode`` and ``scan_en`` are held by case analysis in every mode but the one that toggles them, and the
router's repair leaves nets of ports under case analysis with all their loads unless told otherwise
(a warning in its log). Placement repaired them with that option, but the tree stage's repair and the global-route
repairs did not, and the long wires to the partitions' pins ended unbuffered.

Fixes
-----

1. Every repair of slew, capacitance and fanout now goes through ``repair_static_nets``, which buffers the
   nets of ports under case analysis too (the router's option, given by tools/layout_hooks.tcl), after
   placement and after the tree. signoff-top-2 still found 8 pins over, ``u_part3/scan_mode`` at 0.70 ns and
   ``u_part1/scan_mode`` at 0.64 ns: the wires from the last buffer to the partitions' pins stayed long.
2. The ECO stage repaired slew and capacitance on the extracted routes in a trial on the top's routed
   database: the router's repair then rebuffered 2,807 nets for its own edge rate into the partitions, which
   no limit asks for, and the route had 3,556 markers. The top's ECO stage leaves that repair out; the
   partition's keeps it.
3. Each partition's ``scan_mode`` and ``scan_en`` pin now gets a buffer of its own beside the pin after
   placement, with its net kept, and the static nets are repaired again up to those buffers
   (flow/place_detail.tcl, ``block_static_pins``).

The third fix moved the miss from the partitions' pins to the inputs of their new buffers: the wire from the
port buffer of ``scan_mode`` to those buffers was still unbuffered.

Fourth attempt: the static controls' case analysis lifted
---------------------------------------------------------

A look at route-top-3's database showed that all six pins over the limit were on one net, the ``scan_mode``
port's own, which ran from the port to an inverter in the hub and the four BUFx4 beside the partitions' pins,
across 240 um of the hub, with no buffer. The repair at placement (with the option that buffers nets of ports
under case analysis) left it so, and so did every later repair, because case analysis holds ``scan_mode``
constant in every mode.

4. The top now lists its static controls in its settings (``static_controls`` in flow/hj_engine.vars: the ports
   ``scan_mode`` and ``scan_en`` and the BIST select register's output). Placement lifts their case analysis,
   takes new parasitics (without them the repair still took the nets as constant, in a trial session),
   repairs slew, capacitance and fanout, and reads the constraints again; it does so at both of its repairs
   (flow/place_detail.tcl, commit 788d995). The ``scan_mode`` port's net became a tree of five buffers to
   the partitions' pin buffers.
5. The build of 788d995 then failed slew on 29 other pins at SS, up to 0.62 ns, in a run of the sign-off's
   electrical and slack checks alone. Ten INVxp33 in the request-stage logic of ``u_part0``'s channel drove
   nets over the limit (the worst one's load buffer had been moved 64 um away from it by the tree stage's
   repairs, which the estimated wires passed), and the tree stage had sized the inverter behind
   ``scan_mode`` down from INVx1 to INVxp33 on a net that case analysis holds constant, where the router's
   timer reports no slew at all. The slow-corner ECO session now ends by lifting the static
   controls' case analysis in every mode and stepping each buffer or inverter that drives a net over the
   limit up in size, within its kind and threshold, until its net is under 280 ps; those nets are routed
   again with the ECO's other changes (flow/eco.tcl, commit 4ff5dda). On route-top-4 it resized those 11
   inverters, one or two sizes up.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-top-1
     - signoff-top-2
     - signoff-top-3
     - signoff-top-4
   * - pins over the slew limit at SS
     - 15, worst 0.94 ns
     - 8, worst 0.70 ns
     - 6, worst 0.97 ns at the input of the buffer beside ``u_part3/scan_mode``
     - none; worst 0.262 ns at SS, capacitance 11.6 fF at worst (limit 23.0 fF)
   * - electrical check
     - fail
     - fail
     - fail, in signoff/pending
     - pass, 25 of 25 items; the pending row is removed

The fourth and fifth changes closed the class: signoff-top-4 passes the electrical check in every mode and
corner (runs/signoff-top-4.rst).
