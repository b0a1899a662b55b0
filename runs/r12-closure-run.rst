Closure run from the tree (r12)
===============================

r12 takes r11's synthesis, floorplan and placement, and builds the tree, global route and detailed route again with the trunk rule at double spacing and minimum width, and with two changes to the global-route stage. It ran in ``build/zws_top`` at 8 threads, with the stages of ``make``.

Clock tree
----------

The tree stage gave the same figures as r11, because only the trunk rule changed, and the placement estimate on which the stage times does not see wire spacing: setup -134.3 ps before repair and +6.9 ps after, 11,285 hold cells in the database (8,791 by the repair's own count), -12.6 ps of hold at FF, and ``clk_core`` at 482, 367 and 303 ps mean at SS, TT and FF with 152 ps of skew at SS. The shift repair after it again started at -74.1 ps and met shift hold. Func setup then read -9.8 ps.

The tree report shows the SRAM clocks late. The descriptor SRAM's clock pin arrives 143 ps after one of its input registers at FF:

.. code-block:: text

    270.58 source latency u_desc_cache.w_done$_SDFFE_PP0P_/CLK ^
   -413.68 target latency u_desc_cache.u_descriptors.u_macro/clk ^
   -184.79 hold skew

Each SRAM clock is driven by a buffer beside the macro, fed from the input net of the leaf buffer or clock gate that clocks most of its input registers, so its arrival adds that buffer and the long wire to it (240 um for the descriptor SRAM) on top of the registers' own leaf. The SRAMs were 9 to 105 ps later than their registers' mean at SS. A count of the hold cells by the endpoints they serve found only about 160 on SRAM input paths, so the late SRAM clocks cost little hold repair. They do set most of the ``clk_core`` skew of 152 ps at SS.

About 9,200 of the 11,285 hold cells serve paths that end only at scan inputs (``SI``). The flow repairs hold with ``scan_en`` free, and each flop's output drives the next flop's scan input with no logic between, so any skew between the two flops' branches needs delay. The chains are ordered by location after placement, before the tree exists.

A change to the SRAM clock taps was tried on the r12 placement, at the tree stage only: an SRAM more than 8 ps later than its registers' mean is fed from a tree point above its registers' gates within 90 um, through a buffer at the tap, delay buffers if needed and a buffer beside the macro. SRAMs that are early keep their old branch, because the eight staging SRAMs were 40 to 44 ps early at FF, which covers the 50 ps hold of their 1,104 inputs.

.. list-table:: Tree stage on the r12 placement, SRAM clock taps (``clk_core``, ps)
   :header-rows: 1

   * - Figure
     - r12
     - Late SRAMs moved
   * - Descriptor SRAM minus its registers' mean, SS / FF
     - +104.6 / +86.8
     - +4.3 / +3.0
   * - Skew at SS / TT / FF
     - 152.0 / 132.2 / 121.3
     - 117.2 / 88.6 / 73.8
   * - Hold cells in the database
     - 11,285
     - 11,240
   * - Hold cells on SRAM input paths
     - 160
     - 80
   * - Setup after repair
     - +6.9
     - +6.1
   * - Worst clock slew at TT
     - 49.6
     - 49.6

Pushing every SRAM to its registers' mean, the early ones too, added 1,745 hold cells. The page-table SRAM stays 11.8 ps late at SS, between two delay-buffer steps. This change was not in r12 and has not been routed.

Global route
------------

r11's global-route repair ran once on the live estimate and stopped at +54.7 ps on it, while the result read -57.2 ps on the density-scaled estimate and -39.1 ps on the layer values in a fresh session. Within one repair call, the nets that repair changes are estimated without routes, which are only made again at ``global_route -end_incremental``. The stage now repairs in up to three rounds, each on a fresh estimate of the rerouted result.

.. code-block:: text

   6_1_grt_routed: clk_core setup WNS -221.1 ps TNS -125655.9 ps
   grt: setup round 1 starts at -172.0 ps on the routes, against 60 ps
   grt: setup round 2 starts at 47.0 ps on the routes, against 60 ps
   grt: setup round 3 starts at 60.4 ps on the routes, against 60 ps

The first attempt at the stage ended with one congested edge, which the stage refuses:

.. code-block:: text

   violation type: Horizontal congestion
   comment: capacity:21 usage:22 overflow:1
   bbox = (276.4500, 162.4500) - (277.0200, 163.0200) on Layer -

The edge lies under a cluster of spill-map time registers and their multiplexers (``u_spill.g_time[112]`` to ``[126]``), crossed by five clock nets. Rerouting the 17 signal nets on it in the same session left it in place. The stage now spreads the cells near such an edge by one site on each side and routes their nets again, at a distance of 2, 4 and 6 um, before it gives up. In the second attempt that moved the overflow to two edges beside it, crossed mostly by the root nets of the spill-map time gates (``clknet_0_u_spill.g_time[126].time_clk`` and ten more). Those nets were on the trunk rule: 1,202 of the 1,743 rule nets spanned under 10 um, inside clock-gate subtrees. The rule now takes only nets that span 25 um or more (305 nets), and the tree stage ran again for it. Its timing figures did not change.

The third attempt routed with no overflow:

.. list-table:: Global route, ``clk_core`` (ps)
   :header-rows: 1

   * - Figure
     - r11
     - r12
   * - Setup before repair, density-scaled
     - -272.9
     - -312.0
   * - Setup rounds on the routes
     - one round, +54.7 on its own estimate
     - -225.4, +49.4, +60.4 at the start of rounds 1 to 3
   * - Setup after hold repair, density-scaled (WNS / TNS)
     - -57.2 / -85.0
     - -135.2 / -231.3
   * - Hold at FF after repair
     - -8.1
     - -5.3
   * - Hold buffers
     - 14
     - 139
   * - Overflow
     - 0
     - 0
   * - Utilization
     - 56.8%
     - 56.9%

Setup met the 60 ps aim on the routes before hold repair. The -135.2 ps after it is on three endpoints, all in ``u_drain`` (``entry_error[2]`` and two others), where hold repair put ``HB4xp67`` cells of 115 and 241 ps on the long branch of an endpoint that also has a short path. Hold repair runs on the density-scaled estimate read back as fixed parasitics, on which the new cells' output nets have only their placement estimate, so it saw enough setup slack. The fresh session after the shift repair read -136.4 ps (TNS -194.0) on the layer values.

A step for the ECO plan was tried on this database with the layer values: each hold cell on a failing path takes the fastest hold cell that improves setup TNS and keeps fast-corner hold. Three swaps (``HB4xp67_ASAP7_75t_R`` to ``HB1xp67_ASAP7_75t_SL`` and ``HB4xp67_ASAP7_75t_SL``) gave +24.8 ps of setup with fast-corner hold at 0.0 ps, in 85 s. The ECO plan now runs that step before its Vt swaps, with a hold floor of 5 ps. The same step belongs after hold repair in the global-route stage, which would need the stage to run again.

The shift repair after global route started at -20.7 ps of hold at FF and met it (+10.0 ps) with 95 hold buffers by its own count, in 14 s.

Detailed route and finish
-------------------------

Detailed routing converged in six passes and 77.6 minutes at a peak of 24.0 GB, against r11's 16,081 markers after three passes with double-width trunks:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 53016.
   [INFO DRT-0199]   Number of violations = 8336.
   [INFO DRT-0199]   Number of violations = 6219.
   [INFO DRT-0199]   Number of violations = 152.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.

No Rect Only marker appeared in any pass. ``check_antennas`` found no violation. The wire length is 1,375,866 um. The finish stage wrote ``6_final`` with 123,358 cells, 13 macros, 10,234 taps and 743,889 fillers, and a GDS of 2,432,513 instances.

Sign-off before the ECO
-----------------------

``signoff run signoff/zws_top.toml -D final=6_final`` on the finished layout took 76 minutes:

.. code-block:: text

   SIGNOFF FAIL zws_top (not signed off): 23 passed; failed: rtl, crossings, slack, clocks, electrical; open: record

The rtl failure is only its pending rows, which now match nothing: the final netlist matches the RTL, with 2 of 79,005 compare points resting on random cycles. Crossings failed on the configuration. The core and register reset synchronizers had no entry, and the scan-out entry named the last flops of r10's chains, which r11's placement changed. With both entries mended, ``--only crossings`` on the same layout passes 9 of 9 items.

.. list-table:: Sign-off figures, r10 against r12 before its ECO
   :header-rows: 1

   * - Item
     - r10
     - r12
   * - Setup, func, SS
     - -68.3 ps, 373 endpoints
     - -115.8 ps, 12 endpoints
   * - Hold, func, FF
     - -84.2 ps, 3,020 endpoints
     - -4.1 ps, 5 endpoints
   * - Hold, shift, SS
     - -408.5 ps, 565 endpoints
     - -48.3 ps, 6 endpoints (``scan_in[0]`` to ``SI`` pins)
   * - Removal and output hold, shift
     - -160.2 and -95.6 ps
     - met
   * - Output setup, func
     - -49.6 ps at ``m_axi_rready``
     - met
   * - Port-register skew, ``clk_core``
     - 86 ps against 58.8 ps
     - met at every corner
   * - Clock slew at TT
     - 172 ps at 61 pins
     - 155 ps at 105 pins (staging bank 3)
   * - Data slew at SS
     - 719 ps at 312 pins
     - 570 ps at 416 pins (staging bank registers)
   * - Ports without a buffer
     - 158
     - 0
   * - rtl
     - 2,461 unpaired registers
     - passes
   * - Power, IR drop on VDD
     - 42.4 mW, 1.70%
     - 43.3 mW, 1.79%

The data slew misses are wires into the staging bank registers. One, from ``place12983`` (BUFx3) to ``u_staging.g_bank[3].write_data[68]/D``, adds 187 ps of wire delay and takes the slew from 229 to 570 ps. The clock slew misses are on the same registers' leaves (155 ps at ``u_staging.g_bank[3].write_data[160]/CLK``), against 49.6 ps at TT on the placement estimate after the tree. The worst leaf, ``clknet_leaf_10`` behind the bank 3 write gate, is a BUFx16f driving 20 registers that span 62 um along x at a height of 92 to 96 um, from 213 to 275 um, so its wire crosses the staging SRAMs between the bank channels. The tree's cluster diameter of 30 um did not keep it short. Whether the data wires into the same registers cross the SRAMs the same way was not measured.

The own scripts on the same layout: scan shift simulation, SLVT share (4.5%), the four-state reset run, the latency proof and the floorplan check pass. SRAM hold cells are 98 on 1,411 pins, 0.07 a pin (r10: 1.58). RC correlation fails the capacitance bound with 69.2% of 13,551 nets within 10% and passes the WNS bound with a gap of 1.18% of the period (-129.6 ps estimated, -115.8 ps extracted). The margin check fails at every stage (+56.0, +6.9 and -135.2 ps).

First ECO (e1)
--------------

The ECO plan ran on this layout with the flow's own extraction at SS and FF, and repaired slew first. It buffered 132 nets with slew misses (72 buffers, 11 resized cells), made five ``HB4xp67_ASAP7_75t_R`` hold cells on failing paths into ``HB1xp67_ASAP7_75t_SL``, swapped 4 cells to a faster Vt and added 17 hold cells, and read:

.. code-block:: text

   7_1_eco_plan: clk_core setup WNS 5.6 ps TNS 0.0 ps
   7_1_eco_plan: clk_core hold WNS 5.2 ps TNS 0.0 ps at the fast corner
   7_1_eco_plan: clk_rrb hold WNS 5.2 ps TNS 0.0 ps at the fast corner
   eco_plan: 89 adds
   eco_plan: 607 connects

The replay (``make final``, alone on the machine) rerouted 220 nets in 40.4 minutes at a peak of 28.6 GB and left no router violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1850.
   [INFO DRT-0199]   Number of violations = 68.
   [INFO DRT-0199]   Number of violations = 27.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 0 router violations, 40.4 min from load

The finish wrote ``7_eco`` with 123,447 cells. ``signoff run signoff/zws_top.toml`` on it (run r12-eco1, 2 hours 18 minutes with plan sessions beside it) gave:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 213 pins over; worst u_staging.g_bank[3].write_data[68]$_DFF_P_/D 0.5647 ns (at most 0.32)
   FAIL  slack        36 of 43 items passed
           fail pending/setup/func/SS: nothing fails under the pending row zws_top:slack:setup/func/SS: remove the row
           fail pending/hold/func/FF: nothing fails under the pending row zws_top:slack:hold/func/FF: remove the row
           fail hold/shift/SS: -0.049283 ns (at least 0), scan_in[0] to u_ingress.skid_data[155]$_DFF_P_/SI; 5 of 52738 endpoints miss
   OPEN  clocks       20 of 22 items passed
           fail slew/func/TT: 155.43 ps (at most 60), u_staging.g_bank[3].write_data[160]$_DFF_P_/CLK; 105 of 25451 pins over

The verdict was ``SIGNOFF FAIL zws_top (not signed off): 25 passed; failed: slack; open: clocks, electrical, record``, with setup slack +5.7 ps. Func setup and hold are met at SS, TT and FF, as the plan read; slack failed on its shift hold and on four pending rows that no longer match a miss. Every other check that passed before the ECO passed again. Three classes stay open:

- Shift hold at the scan inputs is unchanged (-49.3 ps at SS), because the plan read func constraints, which waive hold from ``scan_in``.
- Data slew fell from 416 to 213 pins, but the worst pin is the same register at 565 ps. ``repair_design`` judges a net by its own estimate once it has looked at it, so it reported the staging bank nets repaired while their routed wires, which go around the staging SRAMs, were left as they were. In the plan session, the same pin reads 570 ps on the extraction before the repair, so the flow's extraction sees the miss; it is the repair that does not.
- Clock slew is unchanged, because the plan left clock nets alone.

Second ECO (e2)
---------------

The plan now has three more steps, each judged on the extraction of ``6_final``:

- It times hold from the scan inputs. It reads the func constraints without the line that waives that hold, and it times scan inputs into the through-bus clock for hold only. Shift launches every chain from the core clock's tester edge and captures it in phase, and a hold check between two clocks is at its tightest where their edges coincide, so this is the shift check. On ``6_final`` the plan read -43.2 ps at SS and -31.2 ps at FF into ``clk_core`` and -27.9 ps at SS into ``clk_rrb``, against -48.3, -39.7 and (at FF) -17.0 ps in sign-off.
- It repairs clock pin slew over 55 ps at SS. A clock gate takes the smallest larger gate that brings its sinks under the target (6 gates, for example ``u_drain.g_fifo[2]`` from ICGx1 to ICGx5, 199.6 to 56.5 ps). A leaf buffer, which drives only registers and SRAMs, moves to the centre of its sinks, and a leaf whose sinks span more than 40 um gets a buffer of the same cell for each further group (34 buffers moved by up to 31.5 um, 24 added). Buffers inside the tree are left alone, because moving one would leave its routed input net, with all its other sinks, on an estimate. The leaves of r12 had their buffer 20 to 40 um from their sinks; the leaf of zone 192's tag registers had swapped places with the leaf of zone 205.
- It splits the data nets over 320 ps on the extraction: loads within 40 ps of the limit move to a new BUFx4f placed halfway between the driver and their centre, which halves the wire on either side (131 nets).

A net keeps its extracted parasitics when its driver moves, and taking a pin off it and back does not drop them: the moved leaf of zone 192 still read 123 ps at its sinks with 34 ps of wire delay. So the plan moves every pin of a changed net onto a new net and deletes the old one, and the new net is estimated at once (``est::set_parasitics_src placement`` after the extraction is read; every untouched net keeps its extraction). The replay creates the new nets with their type and routing rule and deletes the emptied ones (165 nets).

The plan ran in 8.1 minutes and read:

.. code-block:: text

   eco_plan: 40 clock nets over 55.0 ps: 34 buffers moved, 24 buffers added, 6 gates sized up
   eco_plan: 131 data nets over 320.0 ps on the extraction, 131 split with a buffer halfway to their far loads
   eco_plan: on the repaired clock nets, worst pin slew 56.5 ps, 1 pins over 55 ps
   eco_plan: hold from the scan inputs 13.8 ps at the slow corner
   eco_plan: hold from the scan inputs 12.8 ps at the fast corner
   7_1_eco_plan: clk_core setup WNS 5.7 ps TNS 0.0 ps
   7_1_eco_plan: clk_core hold WNS 5.0 ps TNS 0.0 ps at the fast corner
   7_1_eco_plan: clk_rrb hold WNS 5.2 ps TNS 0.0 ps at the fast corner
   eco_plan: 218 adds
   eco_plan: 1939 connects
   eco_plan: 165 deleted_nets

The 218 added cells are 24 clock buffers, 133 BUFx4f (131 splits and 2 from ``repair_design``) and 61 hold cells, of which the repair's summary counted 9.

The replay rerouted 505 nets in 51.3 minutes at a peak of 30.3 GB, with no router violation after six passes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 6199.
   [INFO DRT-0199]   Number of violations = 186.
   [INFO DRT-0199]   Number of violations = 67.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 0 router violations, 51.3 min from load

The finish wrote ``7_eco`` with 123,576 cells.

``signoff run signoff/zws_top.toml --record`` on it (run r12-eco2, 2 hours 20 minutes) gave ``SIGNOFF FAIL zws_top (not signed off): 25 passed; failed: slack, record; open: clocks, electrical``, with setup slack +4.8 ps, 43.4 mW and 1.79% IR drop on VDD. The record failed only on its pending row, because the run wrote ``runs/signoff.csv``:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 27 pins over; worst u_staging.g_bank[3].write_data[75]$_DFF_P_/D 0.5564 ns (at most 0.32)
   FAIL  slack        33 of 40 items passed
           fail pending/setup/func/SS: nothing fails under the pending row zws_top:slack:setup/func/SS: remove the row
           fail hold/func/SS: -0.043045 ns (at least 0), u_drain.g_fifo[2].stored[164]$_DFF_P_/QN to u_drain.g_fifo[0].stored[118]$_DFF_P_/SI; 11 of 52718 endpoints miss
           fail hold/func/FF: -0.082208 ns (at least 0), u_drain.g_fifo[2].stored[36]$_DFF_P_/QN to u_regs.cfg_desc_base[32]$_SDFFE_PN0P_/SI; 357 of 52718 endpoints miss
   OPEN  clocks       20 of 22 items passed
           fail slew/func/TT: 108.5 ps (at most 60), u_desc_cache.g_zone[200].zone_tag[6]$_DFF_P_/CLK; 7 of 25451 pins over

.. list-table:: Sign-off figures of the two ECOs
   :header-rows: 1

   * - Item
     - ``6_final``
     - e1
     - e2
   * - Setup, func, SS
     - -115.8 ps
     - met (+5.7 ps)
     - met
   * - Hold, func, FF
     - -4.1 ps, 5 endpoints
     - met
     - -82.2 ps, 357 endpoints
   * - Hold, shift, SS
     - -48.3 ps (scan inputs)
     - -49.3 ps (scan inputs)
     - -43.0 ps, the func misses; scan inputs met
   * - Data slew, SS
     - 570 ps at 416 pins
     - 565 ps at 213 pins
     - 556 ps at 27 pins
   * - Clock slew, TT
     - 155 ps at 105 pins
     - 155 ps at 105 pins
     - 108.5 ps at 7 pins
   * - DRC, LVS
     - clean
     - clean
     - clean

The scan-input step worked: no scan input is among the hold misses. The clock step took the clock slew misses from 105 pins to 7, the worst now on the leaf of zone 200's tag registers, which read 65.0 ps at SS on the extraction, had its buffer moved 4.4 um, and read under 55 ps on the plan's estimate afterwards. The data net splits took the slew misses from 213 to 27 pins; the worst is still a bank 3 register. Whether the pins left are on nets that the plan split was not measured.

The new hold misses come from the clock step. A leaf that was split hangs its new buffer on the leaf's input net, and a moved leaf buffer moves that net's end, but the plan timed that input net on its old extraction. On the routed layout the capture leaf ``clkbuf_leaf_348_clk_core_regs``, whose input net gained a branch, is 144 ps from its input to its output at FF, so its registers capture late and paths into them from the earlier branches of ``u_drain.g_fifo`` miss hold by up to 82 ps. In the plan the same registers read hold met. The plan must estimate the input net of every moved or split leaf again too, or leave splits out and only move buffers within their input net's reach. A first version of the step estimated the input nets again, in a session that also sized up data drivers, and read -158.9 ps of setup and -37.6 ps of hold before the repairs; it was not taken further, and which of its two changes caused which loss was not measured.

The own scripts on ``7_eco``: scan shift simulation passes on all 24 chains, SLVT share 4.5% of 123,576 cells, SRAM hold cells 98 on 1,411 pins (0.07 a pin).


Third ECO (e3)
--------------

Why e2's leaves arrived late was measured on ``7_eco`` of e2 before the plan was changed. Its extraction gives the input net of the split leaf, ``clknet_6_37__leaf_clk_core_regs``, 299 um of wire (179 um in ``6_final``, which had no branch to ``clkbuf_eco_3``), with 22 um of it on M3, below the clock layers, and an Elmore delay of 103 to 118 ps to its far leaves (31 ps in ``6_final``). A probe session, which is not kept in the repository, loaded e2's ``7_eco`` with sign-off's extraction, moved the pins of each such input net onto a new net so that it was estimated, and compared the arrival at the 55 leaf inputs: the estimate was up to 113 ps earlier at FF (``clkbuf_eco_5``, 382.8 against 269.8 ps). So estimating those input nets again, one of the two fixes named above, would not have shown the loss either. The replay routes a changed tree net again from the start, and it came out much longer than the placement estimate.

The clock step now leaves every leaf buffer and its input net as routed. A leaf's registers fall into groups of about 40 um with at least 4 registers each; the group nearest the leaf buffer stays on it if its centre is within 15 um, and every other group gets a buffer of the leaf's cell at its centre, driven by the leaf's own net. The leaf's net is routed again in either case. Clock gates are sized up as in e2. The data step now groups a net's far loads in the same way and gives each group its own BUFx4f halfway to it: in e2 one buffer served the far loads of three staging banks (``net_eco_data_23`` drove ``write_data[75]`` of banks 1, 2 and 3), and the worst pin left (524 ps at TT) was on such a net.

The plan ran in 8.5 minutes (6.0 GB) and read:

.. code-block:: text

   eco_plan: 40 clock nets over 55.0 ps: 34 leaves rerouted, 25 buffers added under them, 6 gates sized up
   eco_plan: 131 data nets over 320.0 ps on the extraction, 131 split with 203 buffers halfway to their far loads
   eco_plan: on the repaired clock nets, worst pin slew 56.5 ps, 1 pins over 55 ps
   eco_plan: hold from the scan inputs 13.8 ps at the slow corner
   eco_plan: hold from the scan inputs 12.8 ps at the fast corner
   7_1_eco_plan: clk_core setup WNS 5.7 ps TNS 0.0 ps
   7_1_eco_plan: clk_core hold WNS 5.5 ps TNS 0.0 ps at the fast corner
   7_1_eco_plan: clk_rrb hold WNS 5.2 ps TNS 0.0 ps at the fast corner
   eco_plan: 271 adds
   eco_plan: 2023 connects
   eco_plan: 165 deleted_nets

The 271 added cells are 25 clock buffers, 205 BUFx4f (203 splits and 2 from ``repair_design``) and 41 hold cells. The only moved cells are the five resized clock gates, which legalization shifted.

The replay rerouted 504 nets in 50.7 minutes at a peak of 31.6 GB, with no router violation after six passes (4,352, 120, 73, 1, 1 and 0). The finish wrote ``7_eco`` with 123,629 cells.

``signoff run signoff/zws_top.toml --record`` on it (run r12-eco3, 3 hours 5 minutes, beside the own scripts and ``make handoff``) gave ``SIGNOFF FAIL zws_top (not signed off): 25 passed; failed: slack, clocks, electrical``, with setup slack +7.4 ps, 43.3 mW and 1.79% IR drop on VDD (1.39% on VSS); ``runs/signoff.csv`` holds its figures. The clocks check failed only on its pending rows, which the run found nothing under and which are now removed, as are the pending rows of data slew at TT and FF and of hold at SS:

.. code-block:: text

   FAIL  electrical   11 of 17 items passed
           fail slew/func/SS: 6 pins over; worst _114036_/B 0.3304 ns (at most 0.32), u_staging.g_bank[3].write_data[120]$_DFF_P_/D 0.3287 ns (at most 0.32)
   FAIL  slack        35 of 41 items passed
           fail hold/func/TT: -0.000963 ns (at least 0), rrb_in_data[171] to u_rrb_pipe.first_data[171]$_DFF_P_/D; 1 of 52718 endpoints miss
           fail hold/func/FF: -0.008229 ns (at least 0), rrb_in_data[171] to u_rrb_pipe.first_data[171]$_DFF_P_/D; 3 of 52718 endpoints miss, by 0.009572 ns in all
   FAIL  clocks       22 of 24 items passed
           fail pending/slew/func/TT: nothing fails under the pending row zws_top:clocks:slew/func/TT: remove the row
   (clocks: slew/func/TT pass 50.53 ps (at most 60), u_assigner.g_context[10].remaining[5]$_DFF_P_/CLK; 0 of 25451 pins over)

.. list-table:: Sign-off figures of the ECOs
   :header-rows: 1

   * - Item
     - ``6_final``
     - e1
     - e2
     - e3
     - e4
   * - Setup, func, SS
     - -115.8 ps
     - met (+5.7 ps)
     - met (+4.8 ps)
     - met (+7.4 ps)
     - met (+6.9 ps)
   * - Hold, func, FF
     - -4.1 ps, 5 endpoints
     - met
     - -82.2 ps, 357 endpoints
     - -8.2 ps, 3 endpoints (clk_rrb)
     - -0.1 ps, 1 endpoint (clk_rrb scan path)
   * - Hold, shift, SS
     - -48.3 ps (scan inputs)
     - -49.3 ps (scan inputs)
     - -43.0 ps, the func misses
     - met
     - met
   * - Data slew, SS
     - 570 ps at 416 pins
     - 565 ps at 213 pins
     - 556 ps at 27 pins
     - 330 ps at 6 pins (TT and FF met)
     - 323 ps at 2 pins (TT and FF met)
   * - Clock slew, TT
     - 155 ps at 105 pins
     - 155 ps at 105 pins
     - 108.5 ps at 7 pins
     - met (50.5 ps)
     - met (50.5 ps)
   * - DRC, LVS
     - clean
     - clean
     - clean
     - clean
     - clean

Leaving the leaf buffers and their input nets as routed removed e2's hold misses, and the clock slew at every clock pin is now within 60 ps at TT (50.5 ps at most). The grouped data splits took the data slew misses from 27 pins to 6, all within 10.4 ps of the limit at SS and none at TT or FF; ``_114036_/B`` and ``u_staging.u_read_gate.u_icg/ENA`` among them were not over the limit before the ECO, and why they are over now was not traced.

What is left is 3 hold endpoints at FF, all in ``clk_rrb``. The worst is a port path, ``rrb_in_data[171]`` to ``u_rrb_pipe.first_data[171]``, whose register is now clocked through ``clkbuf_eco_21``, the buffer that the plan gave a far group of the through-bus first stage's leaf ``clkbuf_leaf_4``: 21.3 ps of it at FF in the flow's own extraction of ``7_eco``, while the plan read every ``clk_rrb`` hold path at +5.2 ps or more on the placement estimate of the new nets. The other two are scan paths from ``rrb_out_data`` into ``first_data`` under the unchanged leaf ``clkbuf_leaf_11`` (-1.2 and -0.2 ps). The next plan should keep more hold margin on the registers that a new clock buffer drives, or leave port registers off such buffers, since they also carry the port skew budget, and should repair data slew with a margin. One plan-only trial of the first and last of these, whose script is not committed, timed the 174 clock pins behind new buffers with 21 ps of hold uncertainty (8 ps for the clock) and ran ``repair_design -slew_margin 5``. It added 355 cells (78 hold cells, against 41), but no hold cell in front of ``u_rrb_pipe.first_data[171]``, and it still read ``clk_rrb`` hold at +5.2 ps at FF, so either that path had more than 13 ps to spare on the estimate or the pin's uncertainty did not reach its check; which of the two was not checked. It was not replayed.

The own scripts on ``7_eco`` (e3): scan shift simulation passes on all 24 chains, SLVT share 4.5% of 123,629 cells, SRAM hold cells 98 on 1,411 pins (0.07 a pin). ``make handoff`` built the views from it (see the integration notes).

Fourth ECO (e4)
---------------

Three probe sessions, which are not kept in the repository, loaded e3's ``7_eco`` with sign-off's extraction of it (run r12-eco3) and timed the worst hold path, ``rrb_in_data[171]`` to ``u_rrb_pipe.first_data[171]``, at FF. They found two causes, which together account for the 24.7 ps between the plan's figure and sign-off's:

- **Port delays refer to another register in the plan.** The constraints give each port delay the register nearest the mean clock arrival as its reference pin, and they pick it from the timing that is loaded when they are read. Sign-off reads its extraction first; the plan read the constraints first, with no parasitics, and took ``u_rrb_pipe.first_data[0]`` (clock at 265.9 ps at FF) where sign-off took ``rrb_out_data[484]`` (255.3 ps). So the plan timed the through-bus input hold 10.6 ps better than sign-off. With the extraction read first, the probe gave -8.0 ps on the path, against sign-off's -8.2 ps; with the constraints read first, +2.4 ps.
- **New clock nets have no wire in the plan.** The session's net-by-net estimate gives a new or renewed clock net no wire at all: ``clknet_eco_21`` (11 registers over 61 um) was timed with 0 fF of wire, where extraction finds about 10.5 fF, so its registers arrived 12.4 ps early at FF. Over all 449 register clock pins behind e3's new and renewed clock nets, the estimate put the clock 1.4 to 26.1 ps early at FF (7.1 ps on average, 14.5 ps at the 90th percentile). A placement estimate of the whole design does give the net its wire (11.3 fF).

The other two misses, scan paths into ``first_data[492]`` and ``first_data[479]`` under the leaf ``clkbuf_leaf_11``, have no net that the plan changed; the plan had them at +5.2 ps or more and sign-off at -1.2 and -0.2 ps. Their cause was not traced.

The plan now reads the extraction before the constraints. A first plan also estimated every net after the clock and data steps and then read the extraction again, for the unchanged nets to take it back: it gave every hold figure of e3's plan (``clk_rrb`` +5.2 ps at FF, 8 hold buffers), so the second read of the extraction had dropped the estimate, and that plan was not replayed. The plan that was replayed instead times hold at the 449 register clock pins behind new and renewed clock nets with 34 ps of uncertainty, 26 ps more than the clock's 8 ps, which is the largest early error measured above. A probe showed that such a pin uncertainty reaches the check (-8.0 ps became -34.0 ps), which answers the question left by e3's plan-only trial: the pin's uncertainty did reach its check there, and the path had more than 13 ps to spare on that plan's estimate. Hold is repaired to 10 ps instead of 5, for the two scan paths, and ``repair_design`` repairs slew to 5% under the limit, since the six slew pins were up to 3.3% over it in sign-off.

The global-route stage also reads the constraints before its estimate, so its port delays refer to a register picked on timing with no wire. It was left as it is, because changing it would rebuild the layout from global route.

The plan ran in 8.9 minutes (6.0 GB) and read:

.. code-block:: text

   7_1_eco_start: clk_rrb hold WNS -17.2 ps TNS -23.2 ps at the fast corner
   eco_plan: 40 clock nets over 55.0 ps: 34 leaves rerouted, 25 buffers added under them, 6 gates sized up
   eco_plan: 131 data nets over 320.0 ps on the extraction, 131 split with 203 buffers halfway to their far loads
   [INFO RSZ-0034] Found 64 slew violations.
   [INFO RSZ-0038] Inserted 49 buffers in 64 nets.
   eco_plan: 449 register clock pins behind new and renewed clock nets timed for hold with 34 ps of uncertainty
   [INFO RSZ-0046] Found 402 endpoints with hold violations.
   eco_plan: hold from the scan inputs 14.3 ps at the fast corner
   7_1_eco_plan: clk_core setup WNS 5.7 ps TNS 0.0 ps
   7_1_eco_plan: clk_core hold WNS 10.0 ps TNS 0.0 ps at the fast corner
   7_1_eco_plan: clk_rrb hold WNS 10.0 ps TNS 0.0 ps at the fast corner
   eco_plan: 652 adds
   eco_plan: 3311 connects

The start figure shows the first fix: with the extraction read first, the plan's start reads ``clk_rrb`` hold at -17.2 ps at FF, where e3's plan read -8.4 ps. The 652 added cells are 25 clock buffers, 203 data-split BUFx4f, 49 buffers from ``repair_design`` and 375 hold cells (41 in e3), most of them behind the new clock nets, where the 26 ps of extra uncertainty asks for them whatever each net's own error. Setup holds at +5.7 ps in the plan, as in e3.

The replay rerouted 1,270 changed nets (1,232 without wires after the replay's edits) in 54.1 minutes at a peak of 26.5 GB, with no router violation after four passes (5,875, 208, 101 and 0). The finish wrote ``7_eco`` with 124,010 cells.

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 8061b1e, whose ``build/`` was a link to the build folder of these runs, so every stage was found up to date and only the sign-off command and the own scripts ran (run r12-eco4; the command took 2 hours 24 minutes). The clone's files were first given the date of their last commit: a first try on the checkout's dates began to extract ``6_final`` again, because the views and the GDS depend on their scripts by date, and a new SPEF would have changed its date line and with it the content stamp of the ECO stage. It was stopped before it wrote a new SPEF. Those date dependencies are still in the Makefile. ``make handoff`` ran beside it at 4 threads. The command failed, with setup slack +6.9 ps, 43.3 mW and 1.79% IR drop on VDD (1.38% on VSS); ``runs/signoff.csv`` holds its figures:

.. code-block:: text

   SIGNOFF FAIL zws_top (not signed off): 26 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  slack        37 of 41 items passed
           fail pending/hold/func/TT: nothing fails under the pending row zws_top:slack:hold/func/TT: remove the row
           fail pending/hold/shift/TT: nothing fails under the pending row zws_top:slack:hold/shift/TT: remove the row
           fail hold/func/FF: -0.000109 ns (at least 0), rrb_out_data[503]$_DFF_P_/QN to u_rrb_pipe.first_data[507]$_DFF_P_/SI; 1 of 52718 endpoints miss, by 0.000109 ns in all [open: ...]
           fail hold/shift/FF: -0.000109 ns (at least 0), rrb_out_data[503]$_DFF_P_/QN to u_rrb_pipe.first_data[507]$_DFF_P_/SI; 1 of 52738 endpoints miss, by 0.000109 ns in all [open: ...]
   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 2 pins over; worst _114081_/B 0.3232 ns (at most 0.32), u_staging.g_bank[3].write_data[120]$_DFF_P_/D 0.3211 ns (at most 0.32) [open: ...]
   PASS  clocks       22 of 22 items passed

The slack check failed on the two TT hold rows of ``signoff/pending``, under which nothing fails now (they are removed), and found the FF hold miss and the slew misses open under their rows, which now carry e4's figures. Clock slew is 50.5 ps at most at TT, and the port registers are within their skew limit.

Hold is met at SS and TT, and at FF it misses on one endpoint by 0.1 ps, in func and shift: the scan path from ``rrb_out_data[503]`` (QN) to ``u_rrb_pipe.first_data[507]`` (SI), again under the leaf ``clkbuf_leaf_11``. A probe on ``6_final`` with the flow's own extraction reads this path at -0.24 ps at FF, the same as sign-off, so the flow's extraction is not what differs. A probe rerun of the plan, at 4 threads with reports added around its hold repair, read the path at -0.24 ps before ``repair_hold`` and at +12.5 ps after it, with no change to any of its cells or pins: after the repair the launch register's QN net (``_009245_``, to ``place15493`` and the SI pin) was timed at 13.7 fF, where the extraction has 8.4 fF, which made the clock-to-output 10.5 ps slower. So the repair timed this net on a parasitic other than its extraction, most likely the placement estimate left behind by a trial change that it undid, and then took the path as repaired. Which trial change did it was not traced. e3's two scan-path misses under the same leaf (``first_data[492]`` and ``[479]``) are likely the same effect; ``[492]`` got a hold cell this time, and ``[479]`` read +10.7 ps after the repair.

Data slew misses at 2 pins at SS, ``_114081_/B`` (323.2 ps) and ``u_staging.g_bank[3].write_data[120]$_DFF_P_/D`` (321.1 ps), in func and shift; TT and FF pass. Neither net was changed by the ECO. On ``6_final`` with the flow's extraction they read 301.4 and 317.8 ps at SS. The first was under the 304 ps that the repair works to. The flow's own extraction of e4's ``7_eco`` (the hand-off SPEF) reads it at 323.2 ps too, with 19.8 fF of wire on its net against 18.4 fF before the ECO, so it rose in the replay: the net kept its pins, and its wire or its neighbours changed. The second was over it: its net (``net13083``) runs from one BUFx3 to ``write_data[120]`` of staging banks 1, 2 and 3, the detour case that the data step splits, but at 317.8 ps it was under the 320 ps from which the data step takes a net, and ``repair_design -slew_margin 5`` left it; why the repair left it was not traced. The data step should take every net over the repair's 304 ps.

The own scripts on e4's ``7_eco``, run from the working tree while sign-off ran: scan shift simulation passes on all 24 chains, SLVT share 4.5% of 124,010 cells, SRAM hold cells 98 on 1,411 pins (0.07 a pin). ``make signoff`` then ran every own script in the clone, with the same results for these three; the four-state reset run, the latency proof and the floorplan check pass, and the RC correlation (69.2% of nets within 10%) and the margin table (+56.0, +6.9 and -135.2 ps) fail as before, since they judge the stages before the ECO. So ``make signoff`` failed. ``make handoff`` built the views from it (see the integration notes): the model is within 0.37 ps of the block at every corner, and the damaged model fails on its moved value.

What is left is one hold path at FF (0.1 ps) and two slew pins at SS (3.2 and 1.1 ps over). Every hold miss of e3 and e4 that was traced came from the plan's own timing, not from the replay: the port delays' reference register, the new clock nets without wire, and a net that the hold repair timed on a parasitic other than its extraction. After the run, a check of the plan in a session of its own was written (``scripts/eco_check.tcl``, ``make eco-check``). It loads ``6_final`` with the extraction, applies the change list without routing, so that only the nets that the list changes lose their extraction, and times hold at both corners (with the plan's 34 ps at the clock pins behind new clock nets) and slew. On e4's change list it read:

.. code-block:: text

   eco_check: hold at the fast corner, 3 endpoints under 0 ps, worst -1.89 ps
   eco_check:   -1.89 ps at u_drain.g_fifo[0].stored[71]$_DFF_P_/D
   eco_check:   -0.24 ps at u_rrb_pipe.first_data[507]$_DFF_P_/SI
   eco_check:   -0.19 ps at u_rrb_pipe.first_data[479]$_DFF_P_/SI
   eco_check: 0 slew violations
   eco_check: FAIL

So it finds the path that sign-off failed, which the plan had read at +12.5 ps, and fails on this list. Sign-off finds ``first_data[479]`` met by 0.08 ps and ``u_drain.g_fifo[0].stored[71]`` by 34.8 ps; the latter's launch register, ``u_staging.stg_rd_data[71]``, is clocked from a renewed clock net, which the estimate gives no wire, so the check launches it early, and its QN net is estimated as well. It does not see the two slew misses, whose causes are the replay and the data step's threshold. It is not yet a stage of the flow: the next ECO should run it between the plan and the replay, with a second hold repair where it finds misses, and its data step should take every net over 304 ps.

Fifth ECO (e5)
--------------

The ECO gets two stages between the plan and the replay, each a fresh load of ``6_final`` with the flow's own extraction at SS and FF (``flow/eco_fix.tcl`` and ``scripts/eco_check.tcl``, with the procedures that they share with the plan and the replay in ``flow/eco_lib.tcl`` and ``flow/eco_apply.tcl``). The plan now writes ``7_1_eco_plan.changes``; the repair stage applies it without routing, repairs, and writes the whole list to ``7_1_eco.changes``; the check applies that list to another fresh load, and the replay waits for it to pass.

Probe sessions on e4's and then this ECO's lists found how parasitics behave in such a session (logs of the probes are not kept in the repository):

- A net that a command of the list creates or rewires has no parasitics until a repair command estimates it. A first version of the check that only applied the list read hold -35.7 ps at FF at ``u_staging.g_bank[3].write_data[125]`` with the plan's 34 ps allowance on its clock pin (-9.7 ps without it), behind data nets that the plan had split, whose new nets had 0 fF of wire; after ``repair_design`` ran in the session, the first of them had 9.65 fF and the path read +62.4 ps without the allowance.
- The repairs estimate the data nets that they find changed but never the clock nets: ``clknet_eco_0`` kept 0 fF of wire through ``repair_design`` and ``repair_hold``. ``est::estimate_parasitic_net`` gives it 1.96 fF. It crashes (signal 11 in ``computeAverageCutResistance``) in a session where no repair has run yet.
- ``repair_hold`` leaves the placement estimate on nets that its trial changes touched: after it ran, with no change to the list, the launch net ``_009245_`` of ``u_rrb_pipe.first_data[507]`` had 12.56 fF against 7.23 fF extracted, and the path read +12.50 ps, where it read -0.24 ps before. This is the cause of e4's miss.

So the repair stage and the check run ``repair_design`` first (in the check it must change nothing, or the check stops), then estimate every net that the list touched, clock nets included, and time every other net on its extraction. The repair stage does not use ``repair_hold``: each endpoint under 5 ps of hold at SS or FF gets a delay cell in front of it, the first of the hold cells, from the fastest, that brings it to 5 ps while its setup stays met, and only the two nets that the cell changes are estimated. With the clock nets estimated, neither stage needs the plan's 34 ps allowance behind new clock nets; the plan keeps it.

The slew repair's margin is now 10% (288 ps), and the plan's data step takes every net with a pin over 288 ps, with its far loads over 248 ps. In e4, ``_114081_/B`` read 301.4 ps on the extraction of ``6_final`` and 323.2 ps in sign-off (its net's wire rose from 18.4 to 19.8 fF in the replay), and on a fresh load with e4's list applied, 28 pins stayed between 304 and 320 ps, and 357 were over 288 ps.

The plan ran in 8.1 minutes (6.0 GB) and read:

.. code-block:: text

   7_1_eco_start: clk_core setup WNS -115.8 ps TNS -270.0 ps
   7_1_eco_start: clk_rrb hold WNS -17.2 ps TNS -23.2 ps at the fast corner
   eco_plan: 40 clock nets over 55.0 ps: 34 leaves rerouted, 25 buffers added under them, 6 gates sized up
   eco_plan: 306 data nets over 288.0 ps on the extraction, 302 split with 469 buffers halfway to their far loads
   [INFO RSZ-0034] Found 4 slew violations.
   [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
   eco_plan: 449 register clock pins behind new and renewed clock nets timed for hold with 34 ps of uncertainty
   [INFO RSZ-0046] Found 399 endpoints with hold violations.
   7_1_eco_plan: clk_core setup WNS 5.8 ps TNS 0.0 ps
   7_1_eco_plan: clk_core hold WNS 10.0 ps TNS 0.0 ps at the fast corner
   eco: 870 adds

The 870 added cells are 25 clock buffers, 469 data-split BUFx4f, 4 buffers from ``repair_design`` and 372 hold cells. The repair stage ran in 4.9 minutes (6.0 GB). Its ``repair_design`` changed nothing, it estimated 1,611 nets that the list touched, and it found 6 endpoints under 5 ps of hold, all scan paths into ``u_rrb_pipe.first_data`` under ``clkbuf_leaf_11``, e4's miss among them:

.. code-block:: text

   eco_fix: HB3xp67_ASAP7_75t_L in front of u_rrb_pipe.first_data[507]$_DFF_P_/SI, hold -0.24 to 7.79 ps, setup 1056.54 to 1054.31 ps
   eco_fix: HB2xp67_ASAP7_75t_R in front of u_rrb_pipe.first_data[479]$_DFF_P_/SI, hold -0.19 to 5.04 ps, setup 1059.81 to 1060.49 ps
   eco_fix: HB3xp67_ASAP7_75t_L in front of u_rrb_pipe.first_data[490]$_DFF_P_/SI, hold 1.30 to 8.36 ps, setup 1054.98 to 1055.44 ps
   eco_fix: HB2xp67_ASAP7_75t_R in front of u_rrb_pipe.first_data[449]$_DFF_P_/SI, hold 1.71 to 5.79 ps, setup 1054.71 to 1059.04 ps
   eco_fix: HB3xp67_ASAP7_75t_SL in front of u_rrb_pipe.first_data[495]$_DFF_P_/SI, hold 2.74 to 5.61 ps, setup 1049.04 to 1067.03 ps
   eco_fix: HB2xp67_ASAP7_75t_R in front of u_rrb_pipe.first_data[440]$_DFF_P_/SI, hold 3.95 to 6.23 ps, setup 1048.48 to 1058.91 ps
   7_1_eco_fix: clk_core setup WNS 5.8 ps TNS 0.0 ps
   7_1_eco_fix: clk_core hold WNS 5.8 ps TNS 0.0 ps at the fast corner

The check ran in 5.4 minutes (7.5 GB) and passed: no hold miss at SS or FF and no slew violation. Run on the plan's list before the repair stage, it fails on the two scan paths (-0.24 and -0.19 ps at FF), so it is seen to fail on a list with a miss. Its setup line read the first path group only (233.38 ps, a ``set_max_delay`` group), not the worst; this was found after the run.

The replay rerouted 1,623 changed nets in 45.4 minutes at a peak of 26.7 GB, with no router violation after five passes (9,409, 330, 172, 3 and 0). The finish wrote ``7_eco`` with 124,234 cells.

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 709df53, whose files took the date of their last commit and whose ``build/`` was a link to the build folder of these runs, so ``make final`` found every stage up to date and only the sign-off command and the own scripts ran (run r12-eco5; 2 hours 2 minutes for the command and the own scripts). ``make handoff`` and the flow's own extraction of ``7_eco`` ran beside it at 3 and 4 threads. The command failed on one item; ``runs/signoff.csv`` holds its figures:

.. code-block:: text

   SIGNOFF FAIL zws_top (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  slack        38 of 39 items passed
           fail setup/func/SS: -0.000879 ns (at least 0), u_spill.slot_has_group[103]$_SDFFE_PN0P_/QN to u_desc_cache.candidates_held[243]$_DFF_P_/D; 1 of 52746 endpoints miss, by 0.000879 ns in all
   PASS  electrical   13 of 13 items passed
   PASS  clocks       22 of 22 items passed

Hold is met at every corner in both modes; the worst is +4.0 ps at FF at ``u_drain.g_fifo[1].stored[109]`` (SI), one of the two endpoints that a probe of the next repair stage found at 3.0 ps once it read the extraction again (below). The six scan paths into ``u_rrb_pipe.first_data`` are met. No pin is over the slew limit at any corner; clock slew is 52.7 ps at most at TT (e4: 50.5 ps), and the port registers are within their skew limit. Power is 43.4 mW and IR drop 1.79% on VDD and 1.39% on VSS. DRC, LVS, equivalence, the comparison with the RTL, gate simulation, mutants (26 of 30, control 19 of 20) and coverage pass.

The setup miss is at SS in func only, on one endpoint. The flow's own extraction of the same layout reads it at -0.88 ps too (``7_eco.SS.paths``). The path runs from ``u_spill.slot_has_group[103]`` through ``place16559`` (BUFx2, 55.9 ps) and ``databuf_eco_419`` (BUFx4f, 74.1 ps), a buffer that the data step added on a net with pins over its new 288 ps threshold, to ``candidates_held[243]``. e4, which split nets only from 320 ps, met setup by 6.9 ps; whether this path was split or near its limit in e4 was not looked up. The plan repaired setup to 5 ps on its own estimate and read +5.8 ps; the repair stage did not repair setup. A probe of a setup repair in that stage (below) found only two endpoints under 10 ps on e5's list, and this was not one of them, so the placement estimate of the split nets read the path at least 10.9 ps better than the routed layout.

Own scripts in the clone: scan shift simulation passes on all 24 chains, SLVT share 4.5% of 124,234 cells, SRAM hold cells 98 on 1,411 pins (0.07 a pin), the four-state reset run, the latency proof and the floorplan check pass. The RC correlation (69.2% of nets within 10%) and the margin table (+56.0, +6.9 and -135.2 ps) fail as before, since they judge the stages before the ECO. ``make handoff`` built the views from ``7_eco``: the model is within 0.37 ps of the block at every corner, the damaged model fails on its moved value, and the empty top links and times at every corner (see the integration notes).

After the run, two changes were made for the setup miss, and run at 4 threads in a folder of their own on ``6_final`` through the plan, the repair stage and the check, but not replayed:

- The data step keeps whole a net under the 320 ps limit whose driver has less than 50 ps of setup slack, and leaves it to ``repair_design``. The plan kept 7 nets whole (drivers at -24.2 to 37.4 ps) and split 295 with 459 buffers.
- The repair stage repairs setup at SS to 10 ps by threshold-voltage swaps on each endpoint's worst path, then hold, then reads the extraction again and estimates every changed net, and judges both again, in up to three rounds. It swapped 2 cells (``u_desc_cache.g_zone[199]`` gate enable 5.62 to 43.67 ps, ``u_descriptors`` write data 5.82 to 14.45 ps), added the 6 delay cells of e5, and after the first round's new read of the extraction found 2 more endpoints under 5 ps of hold (``u_drain.g_fifo[1].stored[109]`` and ``[181]`` at 3.03 and 4.11 ps) and gave each a delay cell. It ended at setup +11.39 ps at SS and hold +5.23 ps.
- The check also fails on setup under 0 ps, and reads setup over every path group. On the new list it passes: setup +11.39 ps, no hold miss, no slew violation.

Whether the routed layout keeps setup met on the paths whose nets the plan still splits was not measured; the replay and sign-off of this ECO are the next step.
