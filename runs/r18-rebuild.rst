Run r18: the current RTL again from an empty build folder
=========================================================

r18 builds the current RTL from a clean clone of d6a3db9 with an empty build folder (``make final THREADS=8``, from 15:43), on a machine that held no earlier build. It is meant to rebuild ``8_eco`` of run r17 for the third ECO round, since the flow repeats exactly at a fixed thread count.

Every stage that finished matched r17 (or r16, whose placement r17 took):

.. list-table::
   :header-rows: 1

   * - Stage
     - r18
     - r16 and r17
   * - synthesis
     - 106,889 cells, 25,650 flops
     - 106,889 cells, 25,650 flops (r16)
   * - placement, setup on ``clk_core`` at SS
     - +95.5 ps, 53.7% utilization
     - +95.5 ps, 53.7% (r16)
   * - tree, setup at SS and hold at FF
     - +52.7 ps, +1.4 ps
     - +52.7 ps, +1.4 ps (r17)
   * - global route, setup at SS, hold at SS and FF, overflow
     - +11.4 ps, +23.7 and +7.6 ps, 0 with 0 marked edges
     - +11.4 ps, +7.6 ps at FF, 0 (r17)

The floorplan and scan target check (``scripts/check_floorplan.tcl``) passed on r18's placement, and the four-state reset run and the latency proof (``make reset-x formal`` in a scratch folder) passed.

Detailed routing began at about 18:20 and ended with 0 violations after 10,042 s at a peak of 23.3 GB (r17: 88.2 min, without other runs beside it; here the tests below and a CI run shared the machine). Its passes had 48,991, 6,663 and 4,505 violations, as r17's did. The finish stage wrote ``6_final`` with 118,648 cells, and its extraction read setup -46.1 ps at SS on ``clk_core``, both as in r17. The run was stopped when the session ended, as the first ECO round's plan began, so r18 has no ECO layout yet. A later session can continue it where its build folder remains (about 5 hours more through both routed ECO rounds at r17's pace), or start it again from an empty one.

The third round's script (``flow/eco_swap.tcl``) was run in a scratch folder on r18's ``6_1_grt_shift`` with SPEF files that hold no wires, to try its stages before any routed layout existed. With the round's targets nothing was over them, so its list was empty, and its check failed in func and shift mode on hold misses of up to -46.1 ps at FF at ``reg_rdata[17]``, which that database has without wires. Its figures there are not those of a layout, since the SPEF files hold no nets and the check's repair gives them estimates.

A copy of the script with lower targets (clock pins at 30 ps and data pins at 160 ps, by ``ECO_SLEW_MARGIN=50``, and setup at 60 ps) tried each kind of swap on the same database. Its first form stopped with a crash in ``sta::Path::vertex``, because it read a path after a swap had freed it; the script now reads every path before the first swap. Then it swapped one clock leaf buffer (``clkbuf_6_0__f_clk_core_regs``, BUFx12f from L to SL, which took its pins from 35.2 to 32.2 ps at TT), the drivers of the 8 data nets over 160 ps (R to L) and 10 cells on the paths of 9 endpoints, and the replay wrote the layout with the 19 swaps in 4 seconds. A copy of the clock check with a 30 ps limit was run on the empty list to see it fail.

.. code-block:: text

   eco_swap: clkbuf_6_0__f_clk_core_regs from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL, 2.24 ps left
   eco_swap: setup at u_axi_master.cr_r_data[25]$_DFFE_PP_/D from 43.97 to 62.54 ps
   eco_swap: 19 swaps replayed from .../t9_2.changes

On that leaf an L to SL swap lowered clock pin slew by 8.5%, and ``8_eco``'s leaf of ``u_drain.g_fifo[1]`` needs 17% (72.0 to 60 ps at TT), so a swap alone may not mend it; the round's check will say so. The round has not run on ``8_eco``.
