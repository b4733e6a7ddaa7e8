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
(RSZ-9702). Placement repaired them with that option, but the tree stage's repair and the global-route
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

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-top-1
     - signoff-top-2
     - signoff-top-3
   * - pins over the slew limit at SS
     - 15, worst 0.94 ns
     - 8, worst 0.70 ns
     - 6, worst 0.97 ns at the input of the buffer beside ``u_part3/scan_mode``
   * - electrical check
     - fail
     - fail
     - fail, in signoff/pending

The third fix moved the miss from the partitions' pins to the inputs of their new buffers: the wire from the
port buffer of ``scan_mode`` to those buffers is still unbuffered. The nets behind the port buffers are held
constant by case analysis in every mode, and the router's repair buffers a constant net only where it is the
port's own net. Three different attempts have not closed the class, so it stays in signoff/pending with the
best figure (6 pins, 0.97 ns). The next attempt is to lift the case analysis on ``scan_mode`` and ``scan_en``
for the repair alone, so that the whole tree of each static net is buffered for its sinks.
