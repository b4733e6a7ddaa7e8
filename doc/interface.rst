Bourree-HJ interface
====================

This document gives everything that can be seen at the ports of ``hj_engine`` and of the hardened partition ``hj_partition``: the streams, the registers, the test access port and the behaviour wherever two requests meet on one address or resource. The testbench and the reference model are written from it.

Top-level ports
---------------

All ports are synchronous to the clock named in the table. Asynchronous inputs are marked.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz (100 MHz in scan shift)
   * - ``rst_n``
     - in
     - 1
     - async
     - functional reset, active low
   * - ``por_n``
     - in
     - 1
     - async
     - power-on reset, active low
   * - ``s_axis_tdata``
     - in
     - 256
     - clk
     - ingress row
   * - ``s_axis_tuser``
     - in
     - 1
     - clk
     - 1 for a probe row, 0 for a build row
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - ingress valid
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - ingress ready
   * - ``m_axis_tdata``
     - out
     - 256
     - clk
     - result row
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - last result row of a probe
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - result valid
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     - result ready
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``paddr``
     - in
     - 12
     - pclk
     - APB byte address
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - pclk
     - APB controls
   * - ``pwdata``
     - in
     - 32
     - pclk
     - APB write data
   * - ``prdata``
     - out
     - 32
     - pclk
     - APB read data
   * - ``pready``, ``pslverr``
     - out
     - 1
     - pclk
     - APB completion and error
   * - ``tck``
     - in
     - 1
     -
     - test clock, 50 MHz at most
   * - ``tms``, ``tdi``
     - in
     - 1
     - tck
     - sampled on the rising edge
   * - ``tdo``
     - out
     - 1
     - tck
     - changes on the falling edge
   * - ``trst_n``
     - in
     - 1
     - async
     - test reset, active low
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 in scan shift and capture
   * - ``scan_en``
     - in
     - 1
     - clk
     - 1 in scan shift
   * - ``scan_in``
     - in
     - 40
     - clk
     - chain inputs; chains 0 to 7 belong to the top and chain 8(p+1)+k is chain k of partition p
   * - ``scan_out``
     - out
     - 40
     - clk
     - chain outputs, numbered as ``scan_in``

In functional and BIST operation ``scan_mode`` and ``scan_en`` are held at 0.

Rows and keys
-------------

A row is 32 bytes. Byte ``b`` of a row is ``s_axis_tdata[8b+7:8b]``. The key is 128 bits and holds four columns. Column ``n`` occupies key bits ``[32n+31:32n]``. With width ``w`` (1 to 4 bytes) and byte offset ``o``, byte ``i`` of the column (key bits ``[32n+8i+7:32n+8i]``) is row byte ``(o + i) mod 32`` for ``i < w`` and zero above. A column that is off is zero in the key.

The hash is CRC-32C (reflected polynomial ``0x82F63B78``, initial value ``0xFFFFFFFF``, final XOR ``0xFFFFFFFF``) over the 16 key bytes, key byte 0 first, with every column that is not an equality column forced to zero. The CRC of the ASCII string ``123456789`` is ``0xE3069283``. Hash bits ``[1:0]`` select the partition, ``[9:2]`` the bucket and ``[25:10]`` the 16-bit tag.

The residual column is the column named in ``RESIDUAL.COLUMN`` when ``RESIDUAL.OP`` is not none. It is never an equality column, whatever its ``COLn.EQ`` bit says, and it stays in the key that is stored and compared.

Build and probe
---------------

A build row takes the next row ID. Row IDs are 16 bits, start at 0 after a reset, a table clear or a BIST run, and advance by one for every accepted build row, including one that is dropped. The payload is the four row bytes from ``PAYLOAD.OFFSET`` upward, modulo 32, the lowest byte first. The build is written into the lowest free slot of its bucket. A build into a full bucket (4 valid slots) is dropped and counted in ``DROPPED``.

A slot matches a probe when it is valid, its tag equals the probe's tag, every equality column of its key equals the probe's, and the residual predicate holds. The predicate is ``probe OP build`` on the residual column as an unsigned 32-bit number after width masking, with OP one of LT, LE, GT, GE and NE, or always true when ``RESIDUAL.OP`` is none.

Every match gives one result row. Rows leave in the order in which the probes were accepted, and within a probe in ascending slot order, which is the order in which the slots were built. A probe without a match gives no row.

.. list-table:: Result row
   :header-rows: 1

   * - bits
     - content
   * - ``[191:0]``
     - bytes 0 to 23 of the probe row
   * - ``[223:192]``
     - payload of the matching build row
   * - ``[239:224]``
     - row ID of the matching build row
   * - ``[241:240]``
     - slot number
   * - ``[243:242]``
     - partition number (hash bits ``[1:0]``)
   * - ``[255:244]``
     - zero

``m_axis_tlast`` is 1 on the last row of each probe.

Stream behaviour
----------------

Both streams follow AXI4-Stream. A transfer takes place on a rising ``clk`` edge at which ``tvalid`` and ``tready`` are both 1. ``m_axis_tvalid`` and ``m_axis_tdata`` hold until the transfer. ``s_axis_tready`` does not depend on ``s_axis_tvalid`` or on the row.

``s_axis_tready`` is 1 unless one of these holds:

- the functional reset is active, or the engine is in its first cycle after it;
- 16 probes are in flight (accepted and not yet fully expanded into result rows);
- a table clear takes its slot in the row stream (one cycle);
- a BIST run has been requested and has not finished.

With ``m_axis_tready`` low, 66 result rows can be expanded (64 in the result queue, the output register and its one-row skid), and later records wait in the return buffer. Builds are therefore never held back by the result stream until the 16 probes in flight are waiting for it. With ``m_axis_tready`` held at 1 and at most one match per probe, a row is accepted in every cycle.

A probe accepted on edge 0 with nothing ahead of it and ``m_axis_tready`` at 1 gives its first result transfer on edge 17, within the limit of 18.

Configuration and status registers
----------------------------------

Registers are 32 bits wide and word aligned, and unused bits read as zero. Configuration registers reset to zero on ``rst_n`` and ``por_n``. An access to an address not listed, or a write to a read-only register, completes with ``PSLVERR`` and no effect.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x484A0001``
   * - ``0x004``
     - ``CONTROL``
     - WO, reads 0
     - bit 0 ``CLEAR_TABLE``, bit 1 ``CLEAR_COUNTERS``; writing 1 starts the action
   * - ``0x008``
     - ``STATUS``
     - RO
     - bit 0 ``BUSY`` (rows or a clear in flight, or results queued; also 1 during the flush ahead of a BIST run, which sends a clear down the pipeline, and 0 during the March that follows, except for a table clear written during it), bit 1 ``BIST`` (a BIST run requested or running)
   * - ``0x010 + 4n``
     - ``COLn`` (n = 0 to 3)
     - RW
     - bit 0 ``EQ`` (equality column), bits ``[2:1]`` ``WIDTH`` (bytes minus one), bits ``[12:8]`` ``OFFSET``
   * - ``0x020``
     - ``RESIDUAL``
     - RW
     - bits ``[2:0]`` ``OP`` (0 none, 1 LT, 2 LE, 3 GT, 4 GE, 5 NE, 6 and 7 none), bits ``[5:4]`` ``COLUMN``
   * - ``0x024``
     - ``PAYLOAD``
     - RW
     - bits ``[4:0]`` ``OFFSET``
   * - ``0x040``
     - ``ROWS``
     - RO
     - rows accepted
   * - ``0x044``
     - ``BUILDS``
     - RO
     - build rows accepted
   * - ``0x048``
     - ``PROBES``
     - RO
     - probe rows accepted
   * - ``0x04C``
     - ``MATCHES``
     - RO
     - matches found, counted when the partition responds
   * - ``0x050``
     - ``RESULTS``
     - RO
     - result rows transferred on ``m_axis``
   * - ``0x054``
     - ``DROPPED``
     - RO
     - build rows dropped on a full bucket
   * - ``0x058``
     - ``MISSES``
     - RO
     - probe rows that matched no build row, counted when the partition responds (``hj_engine_eco1`` only)

Counters are 32 bits, wrap at 2\ :sup:`32`, and are cleared by ``rst_n``, ``por_n`` and ``CLEAR_COUNTERS``.

``MISSES`` exists only in the ECO build ``hj_engine_eco1`` (release 1.2). In the released ``hj_engine`` of release 1.1, ``0x058`` is an address not listed and completes with ``PSLVERR``. A probe is a miss when no slot of its bucket matches it as defined under Build and probe, so a probe whose tag and equality columns agree with a slot but whose residual predicate fails is a miss. Once every row has drained, ``PROBES`` equals ``MISSES`` plus the number of probes with at least one match. Configuration is read by rows as they pass the key-assembly stage, so it must only be changed while ``STATUS.BUSY`` is 0. A row in flight during a configuration write may be processed with either value.

APB access
----------

The APB side runs in ``pclk`` and the registers in ``clk``. Every access has wait states: ``pready`` rises some pclk cycles after the access phase begins, once the clk side has acted, and the master holds the access until then. Read data and ``pslverr`` are valid in the cycle ``pready`` is 1. A read returns the register's value at one clk edge between the start of the access and ``pready``.

Resets
------

Each reset is asynchronous at the port and synchronized in the domain it serves. In the table, edge *n* is the first rising edge of the named clock at which the reset is seen low, and edge *m* the first at which it is seen high again.

.. list-table::
   :header-rows: 1

   * - reset
     - held low at least
     - what it clears alone
     - takes effect
     - released
   * - ``rst_n``
     - 3 clk cycles
     - datapath, rows in flight, tables, return buffer, staging and queue, registers and counters, row IDs
     - ``s_axis_tready`` low after clk edge *n*\ +1; state cleared on every edge from *n*\ +2
     - ``s_axis_tready`` may rise after clk edge *m*\ +2
   * - ``presetn``
     - 3 pclk cycles
     - APB side of the bridge
     - after pclk edge *n*\ +1
     - after pclk edge *m*\ +1
   * - ``trst_n``
     - 3 ns with clk running
     - TAP controller, instruction and data registers, BIST failure record
     - TAP at once; record within 3 clk edges
     - at once
   * - ``por_n``
     - 30 ns with clk and pclk running
     - everything, the failure record and the BIST command toggle included
     - as each of the above
     - as each of the above

Rows accepted up to clk edge *n*\ +1, and every result not transferred by then, are discarded by ``rst_n``. Both ``s_axis_tready`` and ``m_axis_tvalid`` are 0 after edge *n*\ +1 while the reset lasts, so no transfer completes on either stream while the reset is active. The flush needs the datapath out of reset, so a run requested while ``rst_n`` is low starts once ``rst_n`` is released. A March already running is not touched by ``rst_n``, and ``rst_n`` never clears the failure record.

While ``rst_n`` is active the clk side answers every APB access with ``PSLVERR`` and no action, and a read then returns 0. While ``presetn`` is active ``pready`` is 0 and no access is forwarded. An access left open when ``presetn`` falls is abandoned, and an abandoned write may or may not take effect. The first access after ``presetn`` rises completes normally.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two builds into one bucket, back to back
     - each takes the lowest free slot in acceptance order; the second sees the first
   * - build then probe in one bucket, back to back
     - the probe sees the build
   * - probe then build in one bucket
     - the probe does not see the build
   * - build into a full bucket
     - dropped, takes a row ID, counted in ``BUILDS``, ``ROWS`` and ``DROPPED``
   * - table clear with rows in flight
     - the clear takes one slot of the row stream; rows accepted before it use the old table and produce their results, rows accepted after it use the empty table; ``pready`` rises only after the clear has taken its slot, so a row offered after that is behind the clear
   * - table clear while admission is closed
     - the clear still takes its slot, since it needs no return-buffer entry
   * - row offered while a clear write is pending on APB
     - the order between the row and the clear is free
   * - two accesses to one register
     - APB is serial, so they act in order
   * - APB access during ``rst_n``
     - completes with ``PSLVERR``, no action, read data 0
   * - APB access open when ``rst_n`` falls or rises
     - it may act before the reset, which then clears its effect even if it completes without ``PSLVERR``, or act after the reset ends; otherwise it completes with ``PSLVERR`` and leaves no effect
   * - APB access during ``presetn``
     - not completed; abandoned, and an abandoned write may or may not take effect
   * - counter read while it counts
     - returns the value at one clk edge inside the access; which increments it includes is free
   * - BIST start in mid-traffic
     - admission closes as given under Memory BIST, every accepted row is processed and every owed result row is sent on ``m_axis`` as the consumer takes it, then the tables, return buffer, staging and queue are emptied and BIST runs; ``s_axis_tready`` stays 0 until BIST is done; registers and counters keep their values and row IDs restart at 0
   * - BIST start while the consumer holds ``m_axis_tready`` low
     - BIST waits for the owed rows; ``rst_n`` empties the queue, and the run goes on once it is released
   * - BIST start while BIST runs
     - ignored
   * - TAP reset (``trst_n`` or Test-Logic-Reset) during BIST
     - the run goes on; the failure record is cleared while the reset lasts and records later failures
   * - ``trst_n`` after an odd number of BIST commands
     - starts nothing: the command toggle and its clk-side copy reset on ``por_n`` only

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. The engine has no pads and so no boundary-scan register. The instruction register captures ``0001`` and resets to IDCODE. Data registers shift least significant bit first.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - ``0010``
     - 32 bits, ``0x0000A001`` (version 0, part ``0x000A``, manufacturer code 0 until the chip assigns one, bit 0 set)
   * - MBIST_CTRL
     - ``1000``
     - 1 bit, captures 0; an Update-DR with 1 requests a BIST run
   * - MBIST_STATUS
     - ``1001``
     - 33 bits, captured from the failure record, below
   * - BYPASS
     - ``1111`` and every other code
     - 1 bit, captures 0

.. list-table:: MBIST_STATUS
   :header-rows: 1

   * - bits
     - field
   * - 0
     - ``DONE``: a BIST run has finished since power-on and none runs now
   * - 1
     - ``BUSY``: a run was requested or is running
   * - 2
     - ``FAIL``: a failure is recorded
   * - 3
     - ``SATURATED``: the count has reached 255
   * - ``[11:4]``
     - ``COUNT``: failing reads since the record was cleared, the first included, saturating at 255
   * - ``[17:12]``
     - ``MACRO``: ID of the first failing macro
   * - ``[25:18]``
     - ``ADDRESS``: its address
   * - ``[32:26]``
     - ``BIT``: its lowest failing bit

Bits 2 to 32 read as 0 while ``BUSY`` is 1, because the record is only captured while it stands still.

Memory BIST
-----------

BIST runs March C- (``up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0``) with a solid background on all 40 macros at once, each macro over all of its addresses. Macro IDs are ``8p+m`` for partition ``p``, with ``m`` 0 to 3 for the key store of slots 0 to 3 and 4 to 7 for their payload store, 32 to 35 for the probe staging macros (row bits ``[63:0]`` to ``[255:192]``) and 36 to 39 for the result queue macros in the same order. A failing read is a read whose data differs from the expected value in any bit. The first failing read, by cycle and then by lowest macro ID, is recorded with its lowest failing bit and stays until the record is cleared. Every failing read, simultaneous ones too, adds one to ``COUNT``. Only ``trst_n``, the Test-Logic-Reset state and ``por_n`` clear the record. A run, with the flush ahead of it, finishes within 20,000 clk cycles with ``rst_n`` high and ``m_axis_tready`` at 1.

A run is started by loading MBIST_CTRL, shifting a 1 and passing Update-DR, and it ends with ``DONE`` set, every table empty and ``s_axis_tready`` free to rise. The request takes effect at the rising TCK edge that leaves Update-DR, and ``s_axis_tready`` falls within six clk cycles of it.

Partition ports
---------------

``hj_partition`` registers every request, response and BIST port on its own side. A request captured at clk edge *t* is answered from edge *t*\ +4 on ``rsp_``, in one cycle, for every command and every partition. Only probes and builds are answered, and a clear takes effect on all slots at edge *t*\ +1.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - functional reset, synchronized, active low
   * - ``bist_rst_n``
     - in
     - 1
     - BIST reset, synchronized, active low
   * - ``req_valid``
     - in
     - 1
     - request valid
   * - ``req_cmd``
     - in
     - 2
     - 0 build, 1 probe, 2 clear
   * - ``req_bucket``
     - in
     - 8
     - bucket
   * - ``req_tag``
     - in
     - 16
     - hash tag
   * - ``req_key``
     - in
     - 128
     - width-masked key, residual column included
   * - ``req_id``
     - in
     - 16
     - build row ID, or probe sequence number in bits ``[6:0]``
   * - ``req_payload``
     - in
     - 32
     - build payload
   * - ``req_eq_mask``
     - in
     - 4
     - equality columns
   * - ``req_res_col``
     - in
     - 2
     - residual column
   * - ``req_res_op``
     - in
     - 3
     - residual operator
   * - ``rsp_valid``
     - out
     - 1
     - response valid
   * - ``rsp_probe``
     - out
     - 1
     - 1 for a probe's response, 0 for a build's
   * - ``rsp_seq``
     - out
     - 7
     - probe sequence number
   * - ``rsp_match``
     - out
     - 4
     - matching slots
   * - ``rsp_row_id``
     - out
     - 64
     - row ID of slot s in ``[16s+15:16s]``
   * - ``rsp_payload``
     - out
     - 128
     - payload of slot s in ``[32s+31:32s]``
   * - ``rsp_drop``
     - out
     - 1
     - the build was dropped on a full bucket
   * - ``bist_mode``
     - in
     - 1
     - macros under BIST
   * - ``bist_start``
     - in
     - 1
     - one-cycle start pulse
   * - ``bist_busy``, ``bist_done``
     - out
     - 1
     - engine running; run finished (held until the next start)
   * - ``bist_fail``
     - out
     - 1
     - a read failed in this cycle
   * - ``bist_fail_macro``
     - out
     - 3
     - lowest local macro ID failing in this cycle
   * - ``bist_fail_addr``
     - out
     - 8
     - its address
   * - ``bist_fail_bit``
     - out
     - 7
     - its lowest failing bit
   * - ``bist_fail_count``
     - out
     - 4
     - failing reads in this cycle, 0 to 8
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - scan controls
   * - ``scan_in``
     - in
     - 8
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - chain outputs
