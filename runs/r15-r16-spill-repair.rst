Runs r15 and r16: the layout of the spill repairs
=================================================

Three faults of the group buffer manager made a new layout necessary: a GROUP_BUFFERS written before a later RESUME was never applied, a release transferred before its program request freed the buffer, and a spill reference could repeat the name of a pSLC part that still waited for its merge. Run r15 laid out the first form of the repair, and run r16 the form that the RTL now has. Both ran ``make build/zws_top/7_eco.odb THREADS=8`` in a clean clone with an empty build folder.

Run r15
-------

r15 is a clean clone of 6ca9fec with the first form of the repair in ``rtl/zws_spill.sv``. Its synthesis has 106,566 cells and 25,650 flops. Placement reached +95.0 ps on ``clk_core`` in three setup rounds from +17.5 ps, and the tree stage +39.1 ps.

Global routing stopped with an error after 47 minutes, although timing after its repairs read +20.4 ps of setup and +11.0 and +8.4 ps of hold at SS and FF:

.. code-block:: text

   grt: 1 congested edges after repair, spreading 54 cells within 2 um of them
   grt: 1 congested edges after repair, spreading 210 cells within 4 um of them
   grt: 1 congested edges after repair, spreading 481 cells within 6 um of them
   grt: 1 congested edges remain

The edge is a vertical one at (98.61, 129.96) um, 2 um east of the north-east corner of the staging SRAM ``u_staging.g_bank[0].g_half[0]``, with 27 tracks used of 26. Of its 25 nets, six are read data of the descriptor SRAM and three are clock nets. These nets cross the edge on their way to and from the SRAM's channel, so moving the cells beside it changed nothing. FastRoute marks such an edge on its 2D grid, whose capacity sums the layers. Its final report of the first full route in the stage had 0 overflow on every layer. A full route of the failed database (4 threads) took 291 s and again showed 0 overflow on every layer, with the same single 2D edge marked.

The guides that detailed routing follows come from the layer assignment, so the stage should judge the overflow per layer. The first change routed every net again from scratch when spreading left marked edges, and read the totals of that route's final report. On r15's failed database it gave:

.. code-block:: text

   grt: full route leaves 0 overflow on the layers and 1 marked 2D edges

r15 was started again from the global-route stage with that change. The full route cleared nothing, and it threw away the routes that the repairs had been made on:

.. list-table::
   :header-rows: 1

   * - After the repairs and spreading
     - Setup at SS
     - Hold at SS
     - Hold at FF
     - Overflow per layer
     - Marked 2D edges
   * - incremental routes (first r15 run)
     - +20.4
     - +11.0
     - +8.4
     - not reported
     - 1
   * - full route again (second r15 run)
     - -129.5
     - -25.3
     - -79.0
     - 0
     - 1

The stage now reads the final report of each incremental route in the spreading loop, which a verbose route prints, and judges marked edges that remain by the per-layer overflow of the last one. It stops if that report is missing or shows any overflow, and it records the marked edges in ``6_1_grt.rpt`` as ``marked_edges``. An incremental route on r15's database printed that report with 0 overflow on every layer. The parse was seen to fail on a text without the report and to read 3 from a report with overflow. When no edge is marked after the repairs, the stage takes the overflow as 0 without a report, as it did before.

r15 was stopped there, before detailed routing, also because the testbench's new ``pool_retire`` test showed that the first form of the repair stalls. If GROUP_BUFFERS is lowered while a spilled buffer above the new count waits for its release, that release retires the buffer. The zone that waits for a buffer is then never served, because a new spill waits for a grant that no longer comes, and a later FLUSH never ends. A release that retires a buffer now also ends the wait for the spill. r15's layout is therefore not of the current RTL, and nothing after its global route was run.

Run r16
-------

r16 began as a clean clone of ff3cad6, which has the repair in its current form, with an empty build folder. While its tree stage ran, the clone was brought to 9ce4a22, whose global-route stage judges marked edges as above. Of the flow's inputs only ``flow/global_route.tcl`` differs between the two commits, and the stage had not started. Its synthesis has 106,889 cells, 98,572 of them neither buffers nor ties, and 25,650 flops. The size check's bar is 72,000 cells, so the size is missed (specification, section Size estimate).

Placement reached +95.5 ps on ``clk_core`` in three setup rounds from -2.7 ps, at 53.7% utilization. The tree stage built and balanced the tree and put 295 trunk nets on the double-spacing rule (r15: 261), and read +9.3 ps of setup before its trial global route. That trial route, which took 14 minutes in r15, had not finished after 2 hours 35 minutes (03:41 to 06:16). Its log had printed one line in that time:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_0_0_clk_core_regs

FastRoute drops the rule of a congested net and then starts its overflow iterations again, up to 100 in this flow, which is a known runtime problem of OpenROAD. That is not the whole cause here. The trial route was repeated on r16's balanced tree database (``5_cts_2_balanced.odb``) twice side by side on 4 threads, once as it is and once with the rule cleared from all 295 trunk nets. After 27 minutes they had run 26 and 27 overflow iterations, about one a minute, and neither had finished, where r15's first route in its global-route stage needed 14 iterations in 10 minutes. Overflow per iteration is not printed, so where the congestion lies is not known yet. r16 was stopped by hand in its tree stage, so no layout of the current RTL exists. Nothing after the tree stage's trial route was run, and the global-route change above has not yet been tried in a full stage.

Where r16's trial route was congested
-------------------------------------

The trial route was then run on r16's ``5_cts_2_balanced.odb`` with 3 overflow iterations instead of 100, on 4 threads, and beside it on r15's database of the same name. The first pass of FastRoute ended with these overflows:

.. list-table::
   :header-rows: 1

   * - Database
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Total
   * - r15, 5_cts_2_balanced
     - 0
     - 0
     - 22
     - 1
     - 132
     - 0
     - 155
   * - r16, 5_cts_2_balanced
     - 5
     - 5
     - 87
     - 7
     - 271
     - 1
     - 376

Of r16's 376 overflows in the congestion report, 363 are on horizontal edges, and 354 lie over the eight staging SRAMs (r15: 152 of 155). The SRAMs block M1 to M4, so over them M6 is the only horizontal layer, with 6 tracks a routing cell after the 25% adjustment. The nets on those edges are mostly buffer and logic nets, with 185 entries of the SRAMs' read data: the read and write data that run along the row of banks cross the SRAMs between the channels. r15's placement had fewer of them, and its trial route ended in 728 s; r16's iterations did not converge, and FastRoute starts them again each time it gives up a net's spacing rule.

Over the SRAMs, M6 has no pin access and no cells below it, so the adjustment there only withholds tracks. Two repeats with all 100 iterations took it from 25% to 10%, once on M6 alone and once on M5 to M7; each routed with 0 overflow on every layer in 208 s. The flow now holds back 10% on M6 and 25% on the other layers, in one procedure (``flow/route_layers.tcl``) that the tree stage's trial route, the global-route stage, the shift-mode repair and the ECO use alike.
