Bourree-HJ integration notes
============================

Bourree-HJ reaches the chip as one hard block, ``hj_engine``, with the four copies of ``hj_partition`` already placed inside it. Its outline is an L whose north-east quarter belongs to the neighbouring decompression engine. Every signal pin sits on the west, south or north edge of the L, the supply comes from bumps straight above it on M9, and the chip sees three clocks, four resets and the test ports. These notes give what the chip team needs to place, power, clock and time the engine, and how its views are built and checked.

Unless a figure names another run, layout figures are read from the layouts that the whole sign-off runs signoff-partition-6 and signoff-top-7 (route-top-8) judged for release 1.1 (runs/release-1.1.rst), from which the hand-off views below were built.

Outline
-------

The origin is the south-west corner of the engine, in um.

.. list-table::
   :header-rows: 1

   * - corner
     - x
     - y
   * - south-west
     - 0
     - 0
   * - north-west
     - 0
     - 354.24
   * - north-east of the hub
     - 214.704
     - 354.24
   * - notch corner
     - 214.704
     - 177.12
   * - east, above the corridor
     - 429.84
     - 177.12
   * - south-east
     - 429.84
     - 0

The notch is the rectangle from (214.704, 177.12) to (429.84, 354.24), 215.136 x 177.12 um. The bounding box is 429.84 x 354.24 um and the area of the L is 114,162 um2. The specification derives these sizes from the partition's outline, the 11.88 um channels and the 26 um corridor (Bourree-HJ specification, Outline).

Inside the L the partitions are placed as follows. The two notch edges border the hub's register files and the corridor.

.. list-table::
   :header-rows: 1

   * - instance
     - origin (um)
     - orientation
     - size (um)
   * - ``u_part0``
     - 2.16, 160.92
     - R0
     - 133.92 x 146.88
   * - ``u_part1``
     - 2.16, 2.16
     - R0
     - 133.92 x 146.88
   * - ``u_part2``
     - 147.96, 2.16
     - MY
     - 133.92 x 146.88
   * - ``u_part3``
     - 293.784, 2.16
     - MY
     - 133.92 x 146.88
   * - staging register files (4)
     - 144.72 to 196.128, 317.52
     - R0
     - 8.36 x 33.60 each
   * - result queue register files (4)
     - 144.72 to 196.128, 162.0
     - R0
     - 8.36 x 28.00 each

Pins
----

Signal pins lie on three edges, grouped by interface. The table gives the span of the pins' positions along their edge. The M7 pins are 0.032 um wide and reach 0.069 um into the block, and the M4 pins are 0.024 um wide and reach 0.084 um in. The pins are taken from the final DEF (693 pins, the two supply nets included) and the hand-off LEF lists the same.

.. list-table::
   :header-rows: 1

   * - edge
     - interface
     - ports
     - layer
     - span (um)
     - pitch (um)
   * - west
     - ingress stream
     - ``s_axis_tready``, ``s_axis_tuser``, ``s_axis_tvalid``, ``s_axis_tdata[255:0]``
     - M4
     - y = 317.34 to 342.11
     - 0.096
   * - south
     - result stream
     - ``m_axis_tlast``, ``m_axis_tready``, ``m_axis_tvalid``, ``m_axis_tdata[255:0]``
     - M7
     - x = 150.99 to 184.02
     - 0.128
   * - north
     - scan
     - ``scan_en``, ``scan_mode``, ``scan_in[39:0]``, ``scan_out[39:0]``
     - M7
     - x = 140.62 to 150.99
     - 0.128
   * - north
     - TAP
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - M7
     - x = 151.12 to 151.63
     - 0.128
   * - north
     - clocks and resets
     - ``clk``, ``rst_n``, ``por_n``, ``pclk``, ``presetn``
     - M7
     - x = 151.76 to 152.27
     - 0.128
   * - north
     - APB
     - ``paddr[11:0]``, ``psel``, ``penable``, ``pwrite``, ``pwdata[31:0]``, ``prdata[31:0]``, ``pready``, ``pslverr``
     - M7
     - x = 152.40 to 162.64
     - 0.128
   * - over the L
     - supply
     - ``VDD``, ``VSS``
     - M9
     - straps over the whole L (Power)
     -

No pin lies on an edge of the notch. The result pins lie under ``u_part2`` because the result stage sits in the corridor above them (Bourree-HJ specification, Floorplan and clocking). ``m_axis_tdata[255:244]`` are driven to 0, as the interface has it, so their Liberty pins carry no timing arc. ``pwdata`` bits 6, 7 and 13 to 31 are read by no register.

Power
-----

Bumps and rails
~~~~~~~~~~~~~~~

The top is fed from 16 um bumps on a 50 um array over the whole outline. The array's origin puts a column of bumps 8.7 um inside the hub's east edge and a row 8.2 um below the north edge, so that the notch corner, where the drop was worst, has bumps of both rails within 33 um. ``make bump-sources`` (scripts/bump_sources.tcl) writes the feed points that the sign-off's drop analysis uses into signoff/hj_engine.bumps.toml from the final database, and the design point check places the same bumps (scripts/bump_plan.tcl).

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - bump size
     - 16.0 x 16.0 um
   * - bump pitch
     - 50.0 um in x and y, centres at (6 + 50i, 46 + 50j)
   * - rail assignment
     - checkerboard, VDD where i + j is odd, VSS where it is even
   * - bumps used
     - those that lie wholly inside the L: 40, 20 VDD and 20 VSS
   * - feed into the grid
     - the M9 straps of the bump's net under it, at points every 2.0 um along each strap
   * - M9 straps
     - 2.0 um wide, 10.8 um pitch for each net, VDD and VSS interleaved
   * - M8 straps
     - 1.6 um wide, 5.4 um pitch for each net, joined to M9
   * - supply of the drop figures
     - 0.7 V, the nominal voltage of the TT Liberty

The bump map below has north at the top. A dash marks a site whose bump would not lie wholly inside the L, and the column at x = 6 um has none.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - y \\ x
     - 56
     - 106
     - 156
     - 206
     - 256
     - 306
     - 356
     - 406
   * - 346
     - VDD
     - VSS
     - VDD
     - VSS
     - \-
     - \-
     - \-
     - \-
   * - 296
     - VSS
     - VDD
     - VSS
     - VDD
     - \-
     - \-
     - \-
     - \-
   * - 246
     - VDD
     - VSS
     - VDD
     - VSS
     - \-
     - \-
     - \-
     - \-
   * - 196
     - VSS
     - VDD
     - VSS
     - VDD
     - \-
     - \-
     - \-
     - \-
   * - 146
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 96
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 46
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

The partitions are fed from the top's grid at their own M6 supply pins.

Power and supply drop
~~~~~~~~~~~~~~~~~~~~~

The specification splits the 3% static drop budget between the levels, whose drops add: 0.5% inside a partition and 2.5% in the top. The workload is the sign-off's probe workload from the testbench. BIST counts each of the 40 macros at 2.0 mW and every other cell at its workload power. The design point is 1.25 times the greater of the two, instance by instance, and is the figure the chip's grid should be sized for.

.. list-table::
   :header-rows: 1

   * - case
     - power, one partition
     - drop in the partition (limit 0.5%)
     - power, whole engine
     - drop in the top (limit 2.5%)
     - run
   * - workload
     - 28.8 mW (22.6 mW of it in the macros)
     - 0.209% (1.46 mV)
     - 174.5 mW, the partitions included
     - 1.87% on VDD, 1.31% on VSS
     - signoff-partition-4, signoff-top-2
   * - BIST
     - 22.1 mW
     - not analysed
     - 119.7 mW
     - not analysed
     - ``make ir-design-point`` on the layouts and power tables of signoff-partition-4 and signoff-top-2
   * - design point
     - 36.0 mW
     - 0.270% on VDD and VSS (1.89 mV)
     - 218.2 mW
     - 2.40% on VDD (16.8 mV), 1.64% on VSS (11.5 mV)
     - as above

The top's worst drop at the design point is at the north-east corner of the hub beside the staging register files, whose nearest VDD bumps stand 59 um away, so the top keeps only 0.1% of its share there (2.39% on VDD in route-top-8). Drop maps of both rails are runs/hj_engine_VDD_drop.png and runs/hj_engine_VSS_drop.png.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - insertion delay at the registers' clock pins, least to most
     - domain
   * - ``clk``
     - 1.0 ns, 10 ns in scan shift
     - 380 to 521 ps at SS, 224 to 301 ps at FF (route-top-8)
     - datapath, partitions, registers, BIST engines and failure record
   * - ``pclk``
     - 10 ns, driven in phase with ``clk`` in scan shift
     - 403 to 471 ps at SS, 204 to 238 ps at FF (route-top-8)
     - APB side of the bridge
   * - ``tck``
     - 20 ns (50 MHz at most)
     - 149 to 172 ps at SS, 79 to 92 ps at FF (route-top-8)
     - TAP controller and its registers

The insertion delays are the timer's clock latency report (rising edge, network latency, no derate) on both levels' hand-off netlists and the slow and fast SPEF, in the functional mode, flat; the clk range takes in the partitions' registers and the macros.

The three clocks are asynchronous to each other outside scan shift, and the engine crosses between them through its own two-flop synchronizers, so the chip needs no phase relation between them. In scan shift the tester drives ``pclk`` with ``clk``, in phase, because the chains pass between the two domains.

Every reset is asynchronous at its port and synchronized inside the domain it serves, except that the TAP takes ``trst_n`` and ``por_n`` as asynchronous clears. The synchronizers need their clocks running, so a reset takes effect only while the clock it reaches runs.

.. list-table::
   :header-rows: 1

   * - reset
     - held low at least
     - what it does alone
   * - ``por_n``
     - 30 ns with ``clk`` and ``pclk`` running
     - Resets everything, the BIST failure record and the BIST command toggle included. It is the only reset of the BIST engines.
   * - ``rst_n``
     - 3 ``clk`` cycles (3 ns, 30 ns in scan shift)
     - Clears the datapath, rows in flight, tables, return buffer, staging and queue, registers, counters and row IDs. ``s_axis_tready`` and ``m_axis_tvalid`` fall after the second ``clk`` edge that sees it low. While it lasts, an APB access completes with ``PSLVERR``, no action and read data 0, except one already open when it fell (doc/interface.rst, Where requests meet). A March already running goes on, a BIST run requested during it starts once it is released, and the failure record is kept.
   * - ``presetn``
     - 30 ns with ``pclk`` running
     - Resets the APB side of the bridge. ``pready`` stays 0 and an open access is abandoned.
   * - ``trst_n``
     - 3 ns with ``clk`` running, for the failure record
     - Resets the TAP at once and clears the failure record within three ``clk`` edges. It never starts or stops a BIST run, because the command toggle resets on ``por_n`` only.

A typical power-on sequence is:

#. Start ``clk`` and ``pclk`` with ``por_n``, ``rst_n``, ``presetn`` and ``trst_n`` low, and ``scan_mode`` and ``scan_en`` at 0.
#. Hold them for at least 30 ns.
#. Release ``trst_n`` and ``por_n`` with ``tck`` stopped, since both clear the TAP asynchronously.
#. Release ``rst_n`` and ``presetn``. ``s_axis_tready`` may rise two ``clk`` edges after the first edge that sees ``rst_n`` high, and the first APB access after ``presetn`` rises completes normally.

A reset of one domain alone leaves the others running. Rows accepted up to the second ``clk`` edge of ``rst_n`` and every result not yet transferred are lost, while APB accesses during it fail cleanly. A ``presetn`` alone loses only the open APB access. A ``trst_n`` alone loses only the BIST failure record.

Port budgets
------------

The engine's constraints give each interface a share of its clock period outside the engine. The budgets count from the mean arrival of the clock at the engine's registers, as the sign-off takes them (``at_mean_arrival`` in the constraints), not from the clock pin. The chip's timing through the Liberty view counts from the pin instead, and the view's arcs hold the insertion delay. Uncertainty is 30 ps for setup and 8 ps for hold on every clock, and the derates are 5% on cells and nets and 10% on the macros, which have a typical view only.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - outside the engine, max / min
     - modes
   * - ingress
     - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tvalid`` (in), ``s_axis_tready`` (out)
     - ``clk``
     - 450 ps / 0
     - func, capture, bist
   * - result
     - ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tvalid`` (out), ``m_axis_tready`` (in)
     - ``clk``
     - 500 ps / 0
     - func, capture, bist
   * - APB
     - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata`` (in), ``prdata``, ``pready``, ``pslverr`` (out)
     - ``pclk``
     - 40% of the period, 4,000 ps / 0
     - every mode
   * - TAP
     - ``tms``, ``tdi`` (in), ``tdo`` (out, from the falling edge)
     - ``tck``
     - 40% of the period, 8,000 ps / 0
     - every mode
   * - scan
     - ``scan_in``, ``scan_en``, ``scan_mode`` (in), ``scan_out`` (out)
     - ``clk``
     - 40% of the period, 4,000 ps / 0 in shift. Outside shift ``scan_in`` is held at 0 and ``scan_out`` is not timed.
     - shift
   * - resets
     - ``rst_n``, ``por_n``, ``trst_n``, ``presetn``
     - none, asynchronous
     - a path delay of 1,000 ps (10,000 ps in shift), for ``presetn`` 10,000 ps, and no hold check
     - every mode

The budgets assume that a ``BUFx4_ASAP7_75t_R`` drives every input and that every output drives 4 fF, or 8 fF on the result stream, whose consumer is farther away. A weaker driver or a heavier load than these eats into the budget.

Note that OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, which is the case in scan shift. Timed in OpenSTA with ``hj_engine_shift.sdc``, the registers behind the engine's 16 clock gates are therefore untimed in shift (3,424 endpoints in the hand-off read-back at SS). The port budgets refer to the register nearest the mean clock arrival, and where that register sits behind a clock gate, the budgets of its clock read as unconstrained in shift too. This was so in route-top-7, whose ``clk`` reference was ``u_return.g_entry[6].record[36]``. In route-top-8 it is ``g_channel[2].u_response.out_data[21]``, which no gate drives, and ``scan_out`` is timed in shift (+476.4 ps). The sign-off times the gated registers and the ports in every mode, and its checks of constrained paths and slack pass in shift. A chip flow that times shift in OpenSTA needs its own handling of the gated clocks in that mode.

The partition's budgets stay inside the engine. Of each 1,000 ps cycle on its request, response and BIST ports the top takes 600 ps and the partition 400 ps, its own 30 ps of uncertainty included.

Keep-outs toward the neighbouring engine
----------------------------------------

The notch belongs to the decompression engine. The top's LEF obstructs every layer from M1 to M9 over the L and nothing over the notch. The abstract as the router writes it obstructs the whole bounding box, so the hand-off script fits each obstruction to the outline's two rectangles, and the read-back fails if an obstruction reaches into the notch.

A LEF block has a rectangular ``SIZE``, so a placer that checks overlaps by ``SIZE`` alone sees the neighbour in the notch as an overlap. The obstructions and the GDS are what count. The following holds along the two notch edges:

- No pin lies on them.
- No standard cell is placed within 1.08 um of them (the core margin).
- The top's supply straps come closest to them as the table below gives. The kit asks 1.0 um between wires as long as these, so a wire of the neighbour on M8 or M9 that runs along a notch edge must keep the rest of that spacing inside the notch. The obstructions reach the edges.
- The staging register files (y = 317.52 to 351.12 um) and the result queue register files (y = 162.0 to 190.0 um, across the level of the notch corner) stand 10.2 um west of the hub's east edge. The hub's worst supply drop is beside them, on VDD by the staging register files and on VSS by the notch corner.

.. list-table:: Supply straps nearest the notch, from the final DEF
   :header-rows: 1

   * - layer
     - to the hub's east edge (x = 214.704)
     - to the corridor's north edge (y = 177.12)
   * - M8
     - 0.592 um
     - 5.240 um
   * - M9
     - 2.224 um
     - 1.000 um

Hand-off views
--------------

``make handoff`` builds every view of both levels into ``build/handoff/LEVEL/`` from the level's final database (``build/LEVEL/10_eco.odb``, ``final.gds`` and ``final.v``), then reads each view back. The rules are in scripts/handoff.mk, included at the end of the Makefile. ``make hj_partition-handoff`` and ``make hj_engine-handoff`` build one level, and the top's views need the partition's. Nothing under ``build/`` is committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is made
   * - routed database
     - ``LEVEL.odb``
     - copy of ``10_eco.odb``
   * - GDS
     - ``LEVEL.gds``
     - copy of ``final.gds``, which holds the partition's layout four times at the top
   * - LEF
     - ``LEVEL.lef``
     - ``write_abstract_lef`` at the slow corner, obstructions fitted to the outline
   * - Liberty
     - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``write_timing_model``, one corner a session, from the functional constraints read with ``PORT_DRIVERS=0`` and the corner's SPEF
   * - netlist
     - ``LEVEL.v``
     - copy of ``final.v``, with the scan chains
   * - SPEF
     - ``LEVEL_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - the sign-off's extraction: the kit's ``rcx_patterns.rules``, with the via resistances of the kit's ``setRC.tcl`` set on the technology in ohms
   * - SDC
     - ``LEVEL_func.sdc``, ``_shift.sdc``, ``_capture.sdc``, ``_bist.sdc``
     - ``write_sdc`` after reading ``constraints/LEVEL.sdc`` in that mode, with the budgets' reference pins from the slow corner's SPEF

Each session is run by the router, as the layout stages are, through scripts/handoff.tcl with ``HANDOFF_STEP`` set to ``corner``, ``mode`` or ``readback``. The ASAP7 kit has one set of extraction rules, so the three SPEFs hold the same parasitics. Without ``PORT_DRIVERS=0`` the clock port's driving cell would be counted into every arc of a view, and with several corners in one session every view would get the slow clock-to-output.

The top's Liberty view holds its clock tree in its arcs and describes it in ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk``. Time it with propagated clocks, because with ideal clocks the timer takes the insertion delay out of the arcs again. Its setup and hold arcs already hold the 5% derates, and its clock-to-output arcs take them from a cell derate on the instance, as any cell's do.

To time the top in OpenSTA as the read-back does:

.. code-block:: tcl

   read_liberty build/handoff/hj_partition/hj_partition_slow.lib
   # ... the kit's SS cell libraries and the register files' Liberty
   read_verilog build/handoff/hj_engine/hj_engine.v
   link_design hj_engine
   read_spef build/handoff/hj_engine/hj_engine_slow.spef
   read_sdc build/handoff/hj_engine/hj_engine_func.sdc

Read-back
~~~~~~~~~

Each view is read back by what takes it in, and each reading session leaves one verdict line in ``build/handoff/LEVEL/readback.log``:

- The router reads the database, the LEF and the three Liberty views. It fails if the LEF's size, its pins or a Liberty view's pins differ from the database, or an obstruction reaches out of the outline.
- The timer reads the netlist, each SPEF and each SDC: the functional mode at SS, TT and FF and the three test modes at SS. The top is linked to the partition's hand-off Liberty views. It fails on a read error or on a driver with loads and no parasitics. Slack is reported, not judged, since the sign-off judges it.
- KLayout reads the GDS and fails unless its one top cell has the LEF's size, and unless the top holds the partition's layout.
- scripts/compare_port_arcs.tcl compares the top's port slacks through its own Liberty view with flat timing of both levels' netlists and SPEFs at SS (scripts/port_timing.tcl, with zero budgets at every port). It fails where a port group differs by more than 10 ps, or where a port is timed on one side only.

The hand-off views were built by ``make handoff`` on 2026-12-22 in the project's build folder from the final databases of both levels (route-top-8 and its partition, the layouts of release 1.1) and read back:

.. list-table::
   :header-rows: 1

   * - read-back
     - hj_partition
     - hj_engine
   * - router: database, LEF, three Liberty views
     - pass
     - pass
   * - timer: func at SS, setup / hold
     - pass, +21.9 / +22.3 ps
     - pass, +61.5 / +23.2 ps
   * - timer: func at TT
     - pass, +124.4 / +14.7 ps
     - pass, +158.8 / +12.6 ps
   * - timer: func at FF
     - pass, +177.2 / +9.4 ps
     - pass, +214.1 / +5.2 ps
   * - timer: shift at SS
     - pass, +784.3 / +25.2 ps
     - pass, +476.4 / +25.5 ps
   * - timer: capture at SS
     - pass, +21.9 / +22.3 ps
     - pass, +57.4 / +23.2 ps
   * - timer: bist at SS
     - pass, +21.9 / +22.3 ps
     - pass, +62.7 / +23.2 ps
   * - KLayout: GDS
     - pass, 133.92 x 146.88 um
     - pass, 429.84 x 354.24 um, the partition placed four times
   * - port arcs of the top's view against flat timing at SS
     -
     - pass, worst group 6.4 ps (TAP hold), every group within 10 ps

A read-back passes when each view is read without error and every driver with a load is annotated; the slack is reported, not judged.

.. list-table:: Port slack through the view less flat slack at SS, ps
   :header-rows: 1

   * - group
     - ports
     - timed
     - setup
     - hold
   * - ingress
     - 259
     - 259
     - -0.63 (``s_axis_tready``)
     - -0.17 (``s_axis_tready``)
   * - result
     - 259
     - 247
     - -1.38 (``m_axis_tdata[212]``)
     - -1.45 (``m_axis_tdata[177]``)
   * - APB
     - 81
     - 60
     - -0.71 (``prdata[29]``)
     - -1.31 (``pslverr``)
   * - TAP
     - 3
     - 3
     - -0.25 (``tdo``)
     - -6.36 (``tms``)
   * - scan
     - 82
     - 82
     - -5.35 (``scan_out[16]``)
     - +2.94
   * - resets
     - 4
     - 4
     - -0.15 (``rst_n``)
     - not timed

ECO 1: what changes for the chip
--------------------------------

Release 1.2 is the ECO'd top ``hj_engine_eco1``, built by ``make hj_engine_eco1`` from release 1.1's routed top (runs/eco1.rst). Its cell is still named ``hj_engine``, and the partition is release 1.1's, with the same GDS. What changes for the chip team:

- One register: ``MISSES`` at ``0x058``, read-only, a 32-bit count of probe rows that matched no build row (Bourree-HJ interface, Registers). In release 1.1, ``0x058`` completes with ``PSLVERR``. A write to it still completes with ``PSLVERR``, and every other register and address is unchanged.
- Two scan chains grow. The 33 new flops join top chains 1 and 2, which grow from 925 to 935 and from 926 to 949 flops. The other 38 chains, the chain ports and the scan protocol stay as they were (Bourree-HJ test document), and every top chain stays within 5% of the top's mean of 929.5. Test patterns must be generated again from the new chain definitions.
- Outline, pins, pin order, supply pins and bumps do not change: the sign-off's frozen check compares them with release 1.1's final DEF. No release 1.1 cell moves. 255 cells are added in free sites inside the top.
- Timing at the ports: the new logic lies between internal registers, and every port budget keeps its value (Port budgets). The budgets count from the mean arrival of each clock at the engine's registers, and the new flops move that mean, so the hand-off SDC names another reference register for ``clk``, ``pclk`` and ``tck``; apart from the reference pins, the four SDC files of the two builds are the same. The LEF is byte-identical to release 1.1's. The worst internal setup path at SS is the new ``evt_miss`` path, at +21.0 ps (runs/eco1.rst).

The ECO's views replace the released top's one for one. ``make hj_engine_eco1-handoff`` writes them to ``build/handoff/hj_engine_eco1/``, named after the cell as ``hj_engine.gds``, ``.lef``, ``_slow.lib``, ``_typical.lib``, ``_fast.lib``, ``.v``, ``_slow.spef``, ``_typical.spef``, ``_fast.spef`` and the four SDC files. They are made and read back as under Hand-off views. ``make hj_engine_eco1-chains`` writes the chain definitions to ``build/handoff/hj_engine_eco1/chains``. The partition's views in ``build/handoff/hj_partition/`` are unchanged.

In the release clone at 993a3b5 (runs/release-1.2.rst), ``make hj_engine_eco1-handoff hj_engine_eco1-chains`` built them from the ECO's layout (run eco1-1's bytes), and every read-back passed: the router read the database, LEF and three Liberty views; the timer read the netlist, SPEF and SDC with setup / hold of +21.0 / +23.3 ps in func, capture and bist at SS, +159.5 / +12.6 ps in func at TT, +215.2 / +5.2 ps in func at FF and +476.7 / +25.5 ps in shift at SS; KLayout read the GDS. The chain definitions hold 40 chains, 16,612 flops and 33 lockup latches. In the same clone, ``make hj_engine-handoff`` gave release 1.1's top the figures of the table under Read-back.

Open items
----------

Both levels pass the sign-off whole and under the release bars (signoff-partition-6 and signoff-top-7, release 1.1), and so does the ECO'd top of release 1.2 (signoff-eco1-1, runs/release-1.2.rst); signoff/pending is empty. What stays open and touches the integration, for both releases:

- The top's global route ends with 19 gcell edges one track into the router's reserve, on the M5 straps' column at the notch corner and at the east end of the region above ``u_part0`` (route-top-8), which detailed routing clears with no marker. The corridor by the notch corner is the top's fullest place (specification, Routing budget): a change of the top's floorplan or of the partitions' pins there should add no net across it.
- The design point leaves 0.1% of the top's drop share at the hub's north-east corner (2.40% against 2.5% on VDD): the chip's bumps there should not stand further from the hub than the array of this note gives.
- In scan shift, OpenSTA leaves the registers behind the clock gates untimed, and with them a clock's port budgets whenever its reference register is one of them (Port budgets). The sign-off times them.
- The sign-off's DRC deck runs on a sample of windows (42 of 210 in the partition, 310 of 1,548 in the top); a DRC run of the whole die at the chip level is still needed.
