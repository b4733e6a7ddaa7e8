closure-timing: hold at the ports and the flow's correlation with sign-off
=========================================================================

The first routed top missed hold at FF on the ingress registers, which the flow's ECO stage had read as met
(signoff-top-1):

.. code-block:: text

   hold/func/FF   -0.022802 ns (at least 0), s_axis_tdata[249] to u_ingress.row_data[249]$_DFF_P_/D;
                  198 of 16335 endpoints miss, by 0.6801 ns in all
   hold/shift/FF  -0.004055 ns (at least 0), scan_in[1] to u_crossbar.column_window[96]$_DFF_P_/SI
   flow, 10_eco.rpt after the ECO:  FF hold +2.4 ps, every mode

Cause
-----

The ECO stage timed both corners in one session, on the router's own extraction, with the constraints read
before any parasitics. The port budgets count from the register whose clock arrives nearest the mean
(``at_mean_arrival``), and that register is chosen when the constraints are read. On signoff-top-1's database
and parasitics, the flow's session put the reference register's arrival at FF at 273.4 ps where the
sign-off's put it at 243.0 ps, so the ingress paths read 30 ps better. With one corner loaded but the
constraints read before the parasitics, it came out at 230.6 ps instead. The router's extraction, which
takes no via resistance, also read setup 6 ps better than OpenRCX with the kit's rules and via resistances,
which is what the sign-off runs. Reading the test modes' constraints while the session stood in func gave
shift a reference register behind clock gates that shift does not clock, and shift hold read -75 ps where
sign-off read -4 ps.

Fix
---

The ECO stage (flow/eco.tcl) now runs one session a corner, slow then fast. Each extracts the routed layout as
sign-off does (flow/extract.tcl, OpenROAD on the DEF), reads the parasitics before the constraints, and
defines each test mode's scenes before the parasitics and reads its constraints in that mode. Setup is
repaired at SS, and hold at each corner on the endpoints that miss, with the level's margin (2 ps at the
top, 6 ps in the partition) and no margin anywhere else. The tree and global-route stages read the
constraints after the placement's parasitics too.

Correlation on the same database, signoff-top-1's layout and sign-off's own parasitics (ps):

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - sign-off
     - flow before
     - flow now
   * - func SS setup
     - 67.2
     - 39.3
     - 69.9
   * - func SS hold
     - -7.6
     - 12.3
     - -6.8
   * - func FF setup
     - 217.6
     - 191.7
     - 218.5
   * - func FF hold
     - -22.8
     - 2.4
     - -22.8
   * - shift SS hold
     - 14.2
     - 12.3
     - 14.4
   * - shift FF hold
     - -4.1
     - 2.4
     - -4.0
   * - capture SS setup
     - 70.6
     - 39.7
     - 70.8
   * - capture FF setup
     - 248.1
     - 220.8
     - 247.8
   * - capture FF hold
     - -22.8
     - 2.4
     - -22.8

Shift setup is left out of the table: the flow's worst shift path is a ``scan_out`` port (353.5 ps at SS),
the sign-off's an internal one (4,695 ps), both far from zero. The bist mode reads as capture does.

Ingress registers' clock
------------------------

The ingress registers' clock arrival was looked at as the cause of their hold misses. In route-top-2 the tree
brings the leaf buffers of every boundary register (ingress, channel stages) to within 10 ps of the mean or
as near as the tree's levels allow (flow/cts.tcl, 7_cts.rpt). The hold budget of an input port counts from
the reference register's early arrival and checks against the capturing register's late one, which lie
about 45 ps apart at SS for two registers at the mean, so each ingress bit still takes a delay cell or two.
A trial layout that brought the ingress registers 40 ps ahead of the mean moved that repair onto their
outgoing paths and scan hops (3,031 delay cells at the tree, against 3,053), so they stay at the mean.

Result
------

The ECO of route-top-2 against signoff-top-2, on the same layout (``make timing-correlation``, ps):

.. code-block:: text

   mode     corner check    flow ps  sign-off ps  difference
   func     SS     setup       26.3         26.6        -0.3
   func     SS     hold        12.2         14.0        -1.8
   func     FF     setup      244.2        243.9         0.3
   func     FF     hold         2.2          2.5        -0.3
   capture  SS     setup       26.3         26.6        -0.3
   capture  FF     hold         2.2          2.5        -0.3
   shift    SS     hold        14.9         14.9        -0.0
   shift    FF     hold         2.9          2.9         0.0
   shift    SS     setup      403.6        455.8       -52.2
   shift    FF     setup      590.3        616.3       -26.0

Every mode and corner agrees within 2 ps but shift setup, where the flow's worst path is a ``scan_out`` port
and the sign-off's an internal one, both hundreds of ps from zero; bist reads as capture. The partition agrees
within 0.3 ps (signoff-partition-4). The ingress hold misses are gone: hold at FF is +2.5 ps in every mode
but shift (+2.9 ps), and the ECO added 6 delay cells at FF and none at SS. Hold buffers take 3.75% of the top's
cell area (limit 10%).

Setup in capture into ``u_part3/bist_mode``
------------------------------------------

signoff-top-3 missed setup in capture at SS by 3.8 ps on one path, from the BIST select register in the hub
to ``u_part3/bist_mode``, across the hub and the corridor:

.. code-block:: text

   fail setup/capture/SS: -0.003768 ns (at least 0), u_test.u_bist_ctrl.bist_mode$_DFFE_PP_/QN to
        u_part3/bist_mode; 1 of 16341 endpoints miss

The path ran through the select register's QN (23 loads, 179 ps), an INVx2 with 18 loads and seven small
buffers that the slew repair had placed (BUFx2 and BUFx3, one of them driving 19 fF). The select is held by
case analysis in func, so the placement's setup repair never saw the path; the tree stage's repair, which
times the test modes too, left it at -23.4 ps while it worked on worse ends, and the ECO's setup repair took
every change on it back (its log names no change that improved the slack; a trial of the ECO with a higher weight of period against area changed
nothing either).

Two changes:

1. The placement's repair of the static controls' nets with their case analysis lifted (runs/
   closure-electrical.rst) rebuilt the select's net too. In route-top-4 the tree stage's repair closed capture
   setup (+4.6 ps after the tree), and after the ECO setup at SS is +34.9 ps in every mode but shift.
2. The ECO stage now steps up in size the buffers and inverters on the worst path to each setup end that the
   repair leaves, until the end has 5 ps in hand (flow/eco.tcl, commit feefc37). In a trial session on
   route-top-3's routed database and sign-off's extraction this took the INVx2 to INVx6 and the end from
   -3.9 ps to +32.7 ps. route-top-4 left it no end to work on.

Hold margin at the top's ECO (route-top-6)
------------------------------------------

route-top-5 left setup and hold to the ECO stage (runs/closure-routing.rst), whose hold repair at the top aimed
at 2 ps and left alone the ends that met it. It ended at +1.0 ps hold at FF, and the timer reading the top
with the partition's hand-off views and the hand-off SPEF found two ingress registers 0.7 ps short:

.. code-block:: text

   readback timing hj_engine func FF: pass, read without error, setup 236.2 ps, hold -0.7 ps, ...
   u_ingress.row_data[221]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  274.37  273.70   -0.67 (VIOLATED)

The ECO reads the partition through the flow's views and the top through its own extraction; the hand-off
read-back takes the views written from the final partition and the top's SPEF as handed off, and the two
readings of those ports differ by about 2 ps. The top's ECO now keeps 5 ps of hold in hand (flow/eco.tcl).
On route-top-5's routed database that took hold at FF to +3.3 ps, left setup at +39.5 ps and raised the hold
buffers from 1.52% to 1.82% of cell area (route-top-6).

Fast-corner hold against slow-corner setup at the top's ECO (route-top-7)
-------------------------------------------------------------------------

The BIST start register (commit 4ff3a6e) gave the top a new placement and clock tree. Its routed database came
to the ECO with +65.8 ps of setup at SS and 768 ingress registers short of hold at FF, up to -26.7 ps, against
-9.5 ps on 14 ends in route-top-6. The ECO closed hold, but setup at SS fell to -41.9 ps on 243 ends:

.. code-block:: text

   SS       setup       -41.9      -5744.4      243
   FF       hold         -2.5         -2.5        1

   m_axis_tready (in)                                   998.4
   rebuffer427/Y (HB1xp67_ASAP7_75t_R)  118.5  1147.7   (BUFx12f_ASAP7_75t_L in 9_route)
   u_queue.out_word[0]$_DFFE_PP_/D                     1390.0   slack -26.8

The fast corner's hold repair times setup at FF only. For three result queue lanes behind ``m_axis_tready`` it
turned a shared BUFx12f into a hold buffer, and the 726 output word registers behind that buffer lost about
90 ps at SS, which no session of the ECO timed. Two changes in flow/eco.tcl, at the top only:

1. The slow session lists every cell on the worst path to each end that has less than 100 ps of setup at SS
   (702 cells), and the fast session holds them with set_dont_touch during its hold repair (458 that are not
   registers). Hold buffers may still go in front of the ends that miss hold.
2. The fast session's hold repair read its new buffers' wires from an estimate and ended at +5.2 ps, while the
   extraction of the routed ECO read one scan input (``g_channel[3].u_request.out_valid``, from
   ``u_test.u_bist_ctrl.busy_in[3]``) at -3.0 ps. The top now repairs hold at FF a second time, on the
   extraction of the first pass's routes.

.. list-table::
   :header-rows: 1

   * - after the ECO, sign-off's extraction
     - 4ff3a6e's ECO
     - guard (1)
     - guard and second pass (ae2525e)
   * - setup at SS, func
     - -41.9 ps, 243 ends
     - +42.9 ps
     - +42.9 ps
   * - hold at FF
     - -2.5 ps, 1 end
     - -3.0 ps, 1 end
     - +5.2 ps
   * - hold buffers
     - 4.42%
     - 4.42%
     - 4.43%
   * - router markers
     - 0
     - 0
     - 0

The partition's ECO is unchanged, and its database came out byte-identical. The sign-off's timing, electrical
and drop checks on this layout (``--only timing,ir``) passed with +42.6 ps setup and +5.2 ps hold.
