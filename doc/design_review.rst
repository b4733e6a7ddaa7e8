Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and worked concrete cases through it. A second review of the plan against the requirements followed, with the same rules. Every finding below held for the plan as written, was fixed there, and is covered by a bench run or a layout run in this repository. Bench runs are named by their ``+test=`` plusarg in designs/hj_engine.json.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - Probes A, B and C arrive back to back and A matches two slots. The staging read was issued for each record as it arrived, so A's second row was assembled with C's bytes.
     - The staging read is issued for the record at the head of the return buffer, once for every row of that record.
     - bench ``multimatch``
   * - R2
     - serious
     - Column 3 is residual with GT, the build holds 10 and the probe 20. The key register applied the equality mask, so both reached the partition as zero and the match was lost.
     - The key keeps the width-masked residual column. The equality mask is applied only at the CRC input.
     - bench ``residual``
   * - R3
     - serious
     - BIST starts two cycles after a build. The build sets a valid bit after the clear, and 40 queued zero rows leave after BIST.
     - BIST start closes the ingress, drains the pipeline and every owed row, then clears valid bits, return buffer, staging and queue pointers and admission counts.
     - bench ``bist``
   * - R4
     - serious
     - An APB write is open while ``rst_n`` pulses. The write is done after the reset and its late acknowledge completes the next access.
     - The clk half of the handshake resets on ``por_n`` only and answers every request with an error and no action while ``rst_n`` is applied.
     - bench ``resets``
   * - R5
     - serious
     - ``rst_n`` reaches the synchronous-reset flops two or three edges after it falls, while ``s_axis_tready`` stays high.
     - The reset latency is stated in clk edges. ``s_axis_tready`` and ``m_axis_tvalid`` are gated by the synchronized reset, and rows accepted before it acts are discarded.
     - bench ``resets``
   * - R6
     - serious
     - Chains stitched from the north edge run from pclk flops into clk flops, and in shift every such hop fails hold at FF.
     - A lockup latch clocked by the launching clock on every clk and pclk crossing of a chain.
     - scan stitching with lockup latches (flow/scan_stitch.tcl), the floorplan check's chain rules, the scan shift simulation through all 40 chains (``make scan-shift``), and shift-mode hold at FF in the partition's sign-off run (signoff-partition-1); the top's shift-mode hold waits for its routing
   * - R7
     - minor
     - Macros 8 and 12 fail at address 17 in one cycle, and only one failing read is counted.
     - Each engine reports a per-cycle count of failing reads, and the record adds all five counts with saturation.
     - bench ``bist_fault``, and ``bist_saturate`` (seed 11), where macros of all four partitions, the staging buffer and the result queue fail in the same first cycle and the count saturates in a cycle with 16 failing reads
   * - R8
     - minor
     - Two extra stages would give a latency of 19 against 18.
     - Latency is counted from the s_axis handshake edge to the first m_axis handshake edge. The RTL adds no stage beyond the table.
     - bench ``latency`` (figure ``probe_latency_cycles``)
   * - R9
     - minor
     - ``u_part1``'s 463 nets crossing the 12 um channel sideways would use about 80% of its tracks.
     - Part of ``u_part1``'s buses come down over ``u_part0`` on M7.
     - route-top-2, route-top-5 and runs/closure-routing.rst: ``u_part1``'s request stage stands in a region above ``u_part0`` with its chains' buffers beside ``u_part1``'s pins, so that 213 nets cross ``u_part0`` on M7 and the channel keeps 254 nets on 608 tracks in route-top-5 (the track budget in the specification, Routing budget); the top's global route ends with 12 one-track overflows into the router's reserve in route-top-5 (7 in route-top-4 with the repairs on the global routes off), not the 0 that closure asks, all on the M5 straps' columns where the corridor by the notch corner and the strip above ``u_part0`` are fullest, and the detailed route with no marker; signoff-top-5 (route-top-6, the same route) passes routing, LVS and DRC. Starting the response registers above ``u_part0`` alone, without a region, had not moved their nets (route-top-1)
   * - C1
     - serious
     - The consumer fills the 64-entry result queue. Rows owed are zero, so a probe is accepted, matches four slots and its rows have no room. The return buffer condition also left out the probe being accepted.
     - Each probe reserves a return-buffer entry when it is accepted, the probe being accepted included. A record expands only when the queue has a free entry, counting rows already on their way to it.
     - bench ``backpressure``
   * - C2
     - serious
     - After one BIST run the command toggle and its clk copy are 1. ``trst_n`` clears the toggle, the clk side sees a change and starts BIST in live traffic.
     - The toggle and its clk-side copy reset on ``por_n`` only.
     - bench ``tap_toggle``
   * - C3
     - serious
     - BIST start drops ``m_axis_tvalid`` while a row waits for ``tready`` and discards the rest of the packet, ``tlast`` included.
     - After admission closes, every owed row is sent on ``m_axis``, and only then are the queues flushed and the macros handed to BIST.
     - bench ``bist``
   * - C4
     - serious
     - A clear written while admission is closed competes with new build rows, which can enter first and then be erased.
     - The clear takes its own slot ahead of rows by holding ``s_axis_tready`` low, enters even while admission is closed, and the APB write completes only after it has entered.
     - bench ``apb``
   * - C5
     - minor
     - ``rst_n`` clears a read-data register after the acknowledge rose, and the pclk side samples a mixture of old and cleared bits.
     - The clk side holds read data in a register that resets on ``por_n`` only, loaded before the acknowledge and held until the request closes.
     - structure of the bridge; the bench's ``resets`` run reads during ``rst_n``, but a zero-delay simulation cannot show the race itself
