signoff-top-6: route-top-7 fails the crossing check on a scan hop
=================================================================

The sign-off command ran whole on route-top-7 with ``--record``, in a clean clone of 8360329 with an empty build
folder, placed beside the locked limits (runs/release-1.1.rst). Every check passed but one:

.. code-block:: text

   FAIL  crossings    11 of 12 items passed, 830 s
           fail synchroniser/u_apb.request: u_apb.acknowledge to u_apb.u_ack_sync.meta: stage 1 of 2
           (u_apb.u_ack_sync.meta) must feed one flip-flop of its own clock and nothing else, and feeds
           scan_lockup_0, u_apb.u_ack_sync.stable
   SIGNOFF FAIL hj_engine (not signed off): 28 passed; failed: crossings; not applicable: frozen, antenna,
   rebuilt, faults, record

Scan stitching orders each clock domain's flops by location, and a chain's stretch of one clock ends with a
lockup latch into the next. In route-top-7 the pclk stretch of chain 0 ended on the first stage of the APB
acknowledge synchronizer, so its output fed the latch as well as its second stage. route-top-6 had passed only
because another flop ended that stretch. The stitch now moves such a flop one place back, ahead of the flop
before it, whenever it would end a stretch or a chain (flow/scan_stitch.tcl, commit d5a16ec). The partition
has no synchronizer and its stitch is unchanged. The layout that follows is route-top-8.

The mutant check passed with one survivor more than before, mutant 15 (``u_rq_engine.fail_macro[0]`` stuck at 1
in the top's merged report), which no run showed because no run recorded an even-numbered queue macro as the
first failure. The ``bist_fault`` run now puts its staging fault on lane 2, which hits queue lane 2 too, and
its record names queue macro 38 (commit 91fcfce). A run of the mutant check alone on that bench caught it
(30 of 30 and 18 of 20).

The other figures of this run, which its crossing failure leaves unrecorded: setup +42.6 ps at SS, hold
+5.2 ps at FF, power 174.8 mW, DRC clean on 310 of 1,548 windows. The log is signoff/hj_engine-6.log in this
folder.
