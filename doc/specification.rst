Bourree-HJ specification
========================

Bourree-HJ is one hash-join engine of the database accelerator. Rows of 256 bits arrive on an AXI4-Stream, each marked build or probe. A build row is hashed on a composite key and stored in a slot of one bucket of one of four table partitions. A probe row is hashed the same way, reads the same bucket, and every slot that matches gives one joined result row on a second AXI4-Stream. The engine is built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C), with hold closed at the fast corner too.

The design has two levels. ``hj_engine`` is the top. ``hj_partition`` is hardened once and placed four times as ``u_part0`` to ``u_part3``. The ports, registers and every outcome that can be seen from outside are given in the interface document (doc/interface.rst). This document covers how the engine works inside and why it is sized as it is.

Function
--------

The key-assembly crossbar gathers up to four key columns from the row. Each column is 1 to 4 bytes wide, starts at a programmable byte offset and sits zero-extended in its own 32-bit field of the 128-bit key. A column is off, an equality column, or the one residual column. The hash is CRC-32C over the key with every column that is not an equality column forced to zero, so the residual column never moves a row to another bucket. Two hash bits pick the partition, eight the bucket and sixteen more form a tag that is stored with the row.

A build row gets the next 16-bit row ID and a 32-bit payload taken from the row. The partition reads the bucket's valid bits, picks the lowest free slot, writes the key and the ``{row ID, tag, payload}`` word, and sets the valid bit in one cycle. A build into a full bucket is dropped and counted.

A probe reads all four slots of its bucket and compares every enabled column of all of them at once. A slot matches when it is valid, its tag is equal, every equality column is equal and the residual comparison holds. Each match gives one result row, in slot order, carrying the build row ID, the build payload and the first 24 bytes of the probe row.

Stream order is the contract. A probe sees every build accepted before it, including one in the cycle just before it in the same bucket. A table clear travels down the request pipeline as a command, so it takes effect in stream order too.

Pipeline
--------

No stage after the ingress ever stalls. The hash pipeline and the partitions run at a fixed latency, and flow control is done once, at the ingress, by admission. Every partition answers after the same number of cycles, so responses come back in request order and only one partition answers in any cycle.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - level
   * - 0
     - ingress register, row accepted
     - top
   * - 1
     - probe row written to staging; crossbar, first level of byte select
     - top
   * - 2
     - crossbar, second level and width masking; the key keeps the residual column
     - top
   * - 3
     - CRC-32C with the equality mask applied at its input
     - top
   * - 4
     - dispatch register
     - top
   * - 5
     - request channel stage
     - top
   * - 6
     - partition input register
     - partition
   * - 7
     - SRAM read or write, slot allocation on the valid flops
     - partition
   * - 8, 9
     - two compare stages
     - partition
   * - 10
     - partition output register
     - partition
   * - 11
     - response channel stage
     - top
   * - 12
     - response register, record written into the return buffer
     - top
   * - 13
     - head record expanded into a row, staging read issued
     - top
   * - 14
     - result row assembled and written into the result queue
     - top
   * - 15
     - result queue read
     - top
   * - 16
     - output register, ``m_axis_tvalid``
     - top

With ``m_axis_tready`` high the first result transfer is on edge 17, against the limit of 18.

Admission
~~~~~~~~~

The return buffer holds 16 match records in flops. Every probe reserves one entry when it is accepted and gives it back when its record leaves the buffer, so ``s_axis_tready`` is low once 16 probes are in flight. The probe being accepted is counted too, so the buffer can never overflow. A record with k matches expands into k rows, one per cycle, and only when the result queue has a free entry for the row, counting the rows already between the expansion and the queue. Back-pressure from the consumer therefore stops the expansion and fills the return buffer, and the ingress then stops taking probes. No stage after the ingress stalls and no row is lost.

A probe accepted on edge t gives its entry back on edge t + 13 when nothing contends, so 13 probes are in flight in steady state. The depth of 16 leaves three entries for the one-cycle delay of the registered ready and for occasional two-match probes, and a probe is accepted in every cycle while each matches at most one row.

The staging read is issued for the record at the head of the return buffer, once for every row of that record. Every row of a multi-match probe therefore carries its own probe's bytes, whatever arrives behind it. A staging entry is indexed by the 7-bit probe sequence number and is free once its record has left the buffer. With at most 16 probes in flight the 128 entries are never reused early.

Table clear
~~~~~~~~~~~

A write of ``CONTROL.CLEAR_TABLE`` raises a request in the register block. The ingress gives the clear its own slot by holding ``s_axis_tready`` low for one cycle and loading a clear command instead of a row, even while admission is closed. The APB write completes only after that, so every row offered after ``pready`` follows the clear. The command resets the row ID counter as it enters and clears every valid bit of all four partitions when it reaches the allocation stage.

Memories
--------

.. list-table::
   :header-rows: 1

   * - store
     - macro
     - count
     - size (um)
     - contents
   * - key store
     - ``fakeram_256x128``
     - 4 a partition
     - 16.72 x 84.00
     - the slot's 128-bit key, one macro per slot
   * - payload store
     - ``fakeram_256x64``
     - 4 a partition
     - 16.72 x 42.00
     - ``{row ID, tag, payload}``, one macro per slot
   * - probe staging
     - ``fakeregfile_128x64``
     - 4
     - 8.36 x 33.60
     - 256-bit probe rows by sequence number
   * - result queue
     - ``fakeregfile_64x64``
     - 4
     - 8.36 x 28.00
     - 256-bit result rows, 64 deep

Each macro stands behind a wrapper that holds the BIST multiplexer on every input and disables the macro in scan mode. The kit ships no usable model for the register files and a write model for the single-port macros that ORs the data into memory, so the project's own models in models/ are used in simulation. The macros have a typical view only, so their timing carries a 10% derate and every figure that depends on them is an estimate.

Valid bits are 256 x 4 flops in each partition, so a clear takes one cycle.

Slots per bucket
~~~~~~~~~~~~~~~~

``SLOTS`` sits in ``hj_pkg`` and may be 2 to 4. The first synthesis at SS with ``SLOTS`` = 4 gave 11,040 cells for a partition, its 8 macros included, and 19,857 cells for the top with the partitions as black boxes (20,082 with the partition's timing view). The targets are 22,000 placed instances a partition and 16,000 at the top with its 40 macros. Fewer slots only move the partition further below its target, so ``SLOTS`` stays at 4, which also gives the planned 40 macros and 4,096 rows. The top is 25% over its target, mostly the 16-record return buffer (3,703 cells behind its clock gates) and the crossbar (2,245 cells), which the function needs. After placement, with taps and repair buffers, a partition has 14,485 instances and the top 31,487, or about 89,400 for the whole engine (run ``place-1`` in runs/). In the signed-off layouts (signoff-partition-5 and signoff-top-5), counted in the final DEFs without filler and decap cells, a partition has 14,891 placed instances (12,225 standard cells, 2,658 taps and its 8 macros) and the top 34,780 (27,631 cells, 7,141 taps and 8 macros), or 94,344 for the whole engine with its 40 macros, against the planned 22,000, 16,000 and about 104,000. The partition stays under its plan because ``SLOTS`` is at its maximum and the function needs no more; the top is over its plan already after synthesis (the return buffer and the crossbar), and the layout adds its 7,141 taps and the buffers of its clock tree and repairs; the engine as a whole is under its plan by the partitions' margin. Nothing was added or removed to meet the planned figures.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 1.0 ns, 10 ns in scan shift
     - datapath, partitions, register file, BIST engines and failure record
   * - ``pclk``
     - 10 ns
     - APB side of the bridge
   * - ``tck``
     - 20 ns
     - TAP controller and its registers

The three clocks are asynchronous to each other. The APB bridge crosses into ``clk`` by a four-phase request and acknowledge through two-flop synchronizers, with address, data and direction held in pclk flops while the request is open. The pclk side raises a request only while it sees the acknowledge low, so a stale acknowledge left by ``presetn`` can never complete a new access. The clk side holds the read data in a register that resets on ``por_n`` only, loads it before the acknowledge rises and keeps it until the request closes, so a functional reset cannot change read data between the acknowledge and the pclk edge that samples it.

TAP commands cross by a toggle that flips on each Update-DR of MBIST_CTRL with a 1. The toggle and its clk-side copy reset on ``por_n`` only. A ``trst_n`` after an odd number of commands would otherwise change the toggle and look like a new command in the clk domain, and BIST would wipe the tables in live traffic. BIST status crosses back as a synchronized stable flag, and the record fields are captured in ``tck`` only while that flag is set.

All flops outside the TAP use synchronous resets, because the ASAP7 scan flops have none. Each reset is synchronized in two flops of the domain it serves.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does alone
     - latency
   * - ``rst_n``
     - clears the datapath, rows in flight, valid bits, return buffer, staging and queue pointers, registers, counters and row IDs; the clk half of the APB bridge then answers every access with an error and no action
     - asserted after the second clk edge that sees it low; ``s_axis_tready`` and ``m_axis_tvalid`` fall with it; released after the second edge that sees it high, and ready may rise one edge later
   * - ``presetn``
     - resets the pclk half of the APB bridge; ``pready`` stays low
     - two pclk edges
   * - ``trst_n``
     - resets the TAP asynchronously; synchronized into clk it clears the failure record
     - at once in the TAP, within three clk edges for the record
   * - ``por_n``
     - everything, the failure record and the command toggle included
     - as above in each domain

The partitions get the synchronized ``rst_n`` and ``bist_rst_n`` from the top. The functional reset never touches the BIST engines or the failure record, which reset on ``bist_rst_n`` (power-on) only.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - clk
     - ``scan_mode``
     - ``scan_en``
     - BIST select
   * - func
     - 1.0 ns
     - 0
     - 0
     - 0
   * - shift
     - 10 ns, pclk in phase
     - 1
     - 1
     - 0
   * - capture
     - 1.0 ns
     - 1
     - 0
     - 0
   * - bist
     - 1.0 ns
     - 0
     - 0
     - 1

Test
----

Full scan with clock gating. Synthesis maps flops to plain flops, which the flow swaps for their scan twins after the floorplan and stitches by placement after the first global placement. Each partition has eight chains and the top eight more, all on top-level ports. Chains 0 to 7 are the top's, and chain k of ``u_part{p}`` is chain 8(p+1)+k, so the partitions take 8 to 39. Numbering the partition chains 8p+k would put partition 0 on the top's chains. A lockup latch clocked by the launching clock sits wherever a chain passes between clk and pclk flops and at the end of every partition chain. The TAP and its registers stay off the chains, since they set up the test. Clock gates are ICG cells whose test enable is ``scan_en``.

BIST runs March C- on all 40 macros at once: five engines, one in each partition and one at the top, start together from the BIST controller. Before a run, the datapath is flushed. The ingress closes, every accepted row is processed, every owed result row is sent on ``m_axis`` as the consumer takes it, and then the tables, return buffer, staging and queue pointers and admission counts are cleared. AXI4-Stream does not allow a valid row to be withdrawn, so the owed rows are drained rather than discarded. If the consumer never takes them, ``rst_n`` empties the queue and the run goes on once it is released.

Each engine reports, per cycle, its lowest failing macro with address and lowest failing bit, and the number of failing reads. The failure record keeps the first failure, by cycle and then by lowest macro ID, and adds all five counts with saturation at 255. March C- takes ten operations a word, so a partition's 256-word macros take 2,560 cycles and the top's register files fewer. With the flush and the TAP crossing, a run with ``rst_n`` high and the consumer taking its rows stays well inside the 20,000 cycles allowed.

Floorplan and clocking
----------------------

The top outline is an L whose north-east quarter belongs to the neighbouring decompression engine. Partitions ``u_part1``, ``u_part2`` and ``u_part3`` stand in a row along the south edge, and ``u_part0`` above ``u_part1``, with channels of 11.88 um between them. The top's logic and its eight register-file macros fill the hub column between ``u_part0`` and the notch and the strip above ``u_part0``, which reaches the west edge for the ingress and the north edge for APB, TAP and scan. The strip between ``u_part2``, ``u_part3`` and the notch is a wider corridor that carries the request and response buses around the notch.

The partition's pins sit on its north edge toward the east end. ``u_part0`` and ``u_part1`` are placed as drawn and ``u_part2`` and ``u_part3`` are mirrored (FN), so every pin group faces the hub or the corridor. ``u_part1``'s pins face ``u_part0`` across a 12 um channel that cannot carry all of its 466 nets sideways, so its request bus crosses ``u_part0`` on M7 from a register stage in the strip above ``u_part0``, where ``u_part0``'s own channel stages stand too. Only ``u_part1``'s response bus and its control run east along the channel, and placement keeps logic out of the channel's last 30 um (a soft blockage, which leaves a few repair buffers there). The result stream runs from the hub to the south-edge pins on M7, with its output registers placed for the 500 ps budget.

Partitions route on M1 to M6 with supply pins on M6. The top routes signals up to M7, and M8 and M9 carry power from bumps on a 50 um array over the whole outline.

The result pins lie on the south edge under ``u_part2``, straight below the result queue. The output and skid registers of the result stream, with the cells that drive the pins, stand in the corridor between the queue and the pins, so that each result net drops to its pin on M7 over the partition.

Routing budget
~~~~~~~~~~~~~~

Every place where the top's buses meet has a track budget: the nets that cross it against the tracks left
after the supply straps and the global router's reserve. Channels and the corridor run sideways on M2, M4 and
M6, the hub column and the partitions' channels upward on M3, M5 and M7, and over a partition only M7 is
free. A place should stay under 80% of its tracks and each layer under 90%, so that pins and turns have room.
The table below is written by scripts/track_budget.py from the global route of the top that route-top-5
records. Its second corridor row counts the same corridor across the first M5 strap pair east of the notch
corner, where the via stacks from the straps to the rails also take M2 and M4 tracks.

.. list-table::
   :header-rows: 1

   * - place
     - span (um)
     - layers
     - nets across
     - free tracks
     - use
     - busiest layer
   * - channel u_part1/u_part0, east end
     - 11.88
     - M2, M4, M6
     - 254
     - 608
     - 42%
     - M4, 46%
   * - over u_part0, mid-height
     - 133.92
     - M7
     - 213
     - 1459
     - 15%
     - M7, 15%
   * - channel u_part1/u_part2
     - 11.88
     - M3, M5, M7
     - 50
     - 564
     - 9%
     - M7, 16%
   * - channel u_part2/u_part3
     - 11.90
     - M3, M5, M7
     - 0
     - 564
     - 0%
     - M3, 0%
   * - corridor at the notch corner
     - 28.08
     - M2, M4, M6
     - 976
     - 1441
     - 68%
     - M6, 83%
   * - corridor, first M5 strap column east of the notch
     - 28.08
     - M2, M4, M6
     - 948
     - 1269
     - 75%
     - M4, 92%
   * - junction into the hub column
     - 78.62
     - M3, M5, M7
     - 2127
     - 3737
     - 57%
     - M3, 79%
   * - strip above u_part0, east end
     - 46.44
     - M2, M4, M6
     - 870
     - 2383
     - 37%
     - M6, 45%

The corridor's M6 (83%), its M4 across the first strap column east of the notch corner (92%) and the
junction's M3 (79%) are the fullest layers; the strap column is over the 90% that a layer should keep to, and
the global route leaves its last one-track overflows on it (runs/closure-routing.rst). All were routed without
a marker in route-top-2 to route-top-5.

Outline
~~~~~~~

The partition's outline follows from its 53% utilization. Its standard cells take 1,609.9 um2 once every flop is counted as the scan flop that replaces it, its eight macros 8,426.9 um2 and its 2,658 tap and end cells the rest. The core's height comes from the total over 0.53 at an aspect ratio of 0.966, and is at least the macro columns, the 12 um request strip above them and a halo. It is rounded up to 2.16 um, the step that keeps the macros' pins on the M4 tracks. The width follows from the same area, and the outline adds a 1.08 um margin on each side and is rounded to 0.432 um. The result is 133.92 x 146.88 um (19,670 um2), at a utilization of 0.530 as the sign-off command counts it.

The top's outline follows from the partition's. Its width holds three partitions, two channels of 11.88 um and a 2.16 um edge on each side, 429.84 um. The channels are the widest under the 12 um limit once a mirrored partition moves 24 nm onto the routing tracks. The notch starts 2.16 um, a partition and a 26 um corridor above the south edge, rounded up to 2.16 um, at 177.12 um, and the height is twice that, 354.24 um. The notch is the north-east quarter, 215.14 x 177.12 um, from x = 214.70 um, the half width rounded down to 0.432 um. The die area is 429.84 x 354.24 um less the notch, 114,162 um2.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - ingress bandwidth
     - 256 Gb/s
     - 256 bits a cycle at 1.0 GHz
   * - table capacity
     - 4,096 build rows
     - 4 partitions x 256 buckets x 4 slots
   * - macro area of a partition
     - 8,427 um2
     - 4 x 1,404.5 + 4 x 702.2
   * - macro area of the top
     - 2,060 um2
     - 4 x 280.9 + 4 x 234.1
   * - probe latency
     - 17 cycles
     - pipeline table, limit 18
   * - return buffer depth
     - 16
     - 13 probes in flight in steady state, plus margin
   * - BIST run
     - about 2,600 cycles
     - 10 x 256 operations, plus flush and crossing
   * - IR drop shares
     - 0.5% partition, 2.5% top
     - the 3% budget split between the levels, whose drops add
   * - power for the drop check
     - at least 100 mW
     - 1.25 x the greater of the probe workload and BIST (40 macros x 2.0 mW)

RTL freeze
----------

The RTL is frozen at commit f00ff41, the last change to rtl/. Both levels were laid out and signed off from it (runs/signoff-partition-3.rst and runs/signoff-top-1.rst). From here on an RTL change needs a reason from a report, a review or a failing test, and each such change names that reason in its commit.

One change has been made since. The failure record orders reads of one cycle by macro ID, but the top's March engines started a cycle ahead of the partitions', whose start passes a port register, so a staging or queue failure was recorded ahead of a partition failure from the same step of the run. The bench run ``bist_saturate`` (seed 11) failed on it with ``MBIST_STATUS`` ``0x005021FFD`` (macro 33) against the expected ``0x00C000FFD`` (macro 0). Commit 4ff3a6e registers the start in ``hj_bist_top`` as well. The partition's RTL is unchanged, and the top went through the whole flow again (runs/route-top-7.rst and runs/route-top-8.rst).

Functional ECO 1
----------------

Release 1.1 (commit 0baa614) froze the top as laid out in route-top-8. Changes to the engine after it are made as ECOs on that routed database, not as a new build from the RTL. ``rtl/``, ``tb/`` and every released layout script stay as they are, so ``make`` still rebuilds the released databases with release 1.1's sha256. The first ECO, ``hj_engine_eco1`` (release 1.2), adds the ``MISSES`` counter at ``0x058`` (doc/interface.rst). The partition does not change.

The RTL change is ``eco/rtl.patch``. ``hj_return_buffer`` registers ``evt_miss`` beside ``evt_matches``: a probe response with no matching slot. ``hj_regs`` counts it in ``misses_count`` exactly as ``dropped_count`` counts ``evt_drop``, clears it with the other counters and returns it on a read of ``0x058``. The bench and reference model changes are ``eco/tb.patch``. Make applies both to a copy in ``build/hj_engine_eco1/src`` and never to ``rtl/`` or ``tb/``.

The layout change is ``eco/insert.tcl``, run on the released ``build/hj_engine/10_eco.odb``. Its netlist is derived in three parts:

* ``evt_miss`` and its fan-in cone are copied from the synthesis of the patched RTL (``eco/cones.py``), whose register names match the released ones.
* The 32 ``misses_count`` registers and their adder and clear are copies of ``dropped_count``'s fan-in cone in the released layout, with ``dropped_count`` and ``evt_drop`` read as ``misses_count`` and ``evt_miss``. That logic is already sized for the layout, where the patched RTL's own synthesis of the adder missed setup by 237 ps after routing.
* The read of ``0x058`` is mapped by hand. In the released top ``0x058`` is unlisted, so a read there loads ``reg_rdata`` with 0 and sets ``reg_error``. The ECO ORs ``misses_count`` into each ``reg_rdata`` bit's D and clears ``reg_error``'s D when a read of ``0x058`` is decoded, 71 gates in all.

The ECO's netlist is checked by two proofs. The sign-off's equiv check proves the final netlist equal to the patched RTL's synthesis, register by register, and ``make hj_engine_eco1-equivalence`` proves that synthesis equal to the patched RTL.

New cells go into free sites beside the cells they connect to, with every released cell locked. The new registers are scan flops on the clock leaves of the neighbouring counters and are stitched into the top's chains where they add the least wire. The released detailed route, timing repair and finish scripts then run unchanged on the result. ``signoff/hj_engine_eco1.toml`` signs the ECO off with the same limits and a ``[frozen]`` table against the released database.
