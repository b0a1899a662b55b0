Clock tree on the placed design (r08)
=====================================

r08 builds the three clock trees on the r07 placed database with ``make cts`` at 8 threads, from commit e71f4f4. The placed database is the one that r07 made from commit 2fe4f70. Its stage stamps were rewritten for the later functional SDC, whose only change removed exceptions that matched no path, so that placement was not run again.

The stage took three attempts.

1. The tree builder stopped at once with ``[ERROR ODB-0370] Attempt to disconnect term CLK of dont_touch instance scan_lockup_21_1``. The lockup latch is marked dont_touch after stitching, so that repair does not resize it, and the tree builder moves every clock sink onto new nets. The latches are now released for the tree builder and marked again right after it.
2. The tree was built in 59 s, but setup repair could not start on ``clk_core``. The flow had freed ``test_mode`` as well as ``scan_en``, so the reset bypass mux put ``rst_reg_n`` in front of ``reg_ack``. That path has a 1,176 ps bound and a 4 ns output delay, which no layout can meet, and repair stopped on it:

   .. code-block:: text

      final |  0 | 15 | 1 | 0 | 2 | +0.0% | -3072.765 | -158775.3 | -3072.8 | 1 | reg_ack
      [WARNING RSZ-0062] Unable to repair all setup violations.

   ``test_mode`` selects only the reset bypass, and sign-off holds it at 0 in func mode, so the flow now holds it at 0 as well. Only ``scan_en`` is freed, which keeps hold repair on the shift paths.
3. The third attempt is r08.

.. code-block:: text

   5_cts_tree: clk_core setup WNS -63.6 ps TNS -978.8 ps
   5_cts_tree: clk_core hold WNS -83.1 ps TNS -153336.2 ps at the fast corner
   [INFO RSZ-0051] Resized 23 instances: 0 up, 0 up match, 0 down, 23 VT
   [INFO RSZ-0032] Inserted 6083 hold buffers.
   5_cts: clk_core setup WNS -18.1 ps TNS -18.1 ps
   5_cts: clk_core hold WNS -30.3 ps TNS -1095.0 ps at the fast corner

.. list-table:: Slack after the clock tree and its repair, SS for setup (ps)
   :header-rows: 1

   * - Figure
     - Attempt 2
     - r08
     - Margin
   * - ``clk_core`` setup WNS
     - -54.7 (TNS -5,688)
     - -18.1 (TNS -18)
     - -40
   * - ``clk_rrb`` setup WNS
     - +209.9
     - +204.9
     -
   * - ``clk_reg`` setup WNS
     - +5,428.8
     - +5,348.7
     -
   * - ``clk_core`` hold WNS at FF
     - -30.3
     - -30.3
     -
   * - Hold buffers
     - 12,373
     - 6,083
     -
   * - Instances
     -
     - 129,114 (56.2% utilization)
     -

r08 holds the clock-tree margin. The worst setup paths before repair ran from the assigner's C2 stage into the enables of the context clock gates, whose clock arrives about 250 ps before that of the flops below them. Threshold-voltage swaps on 23 cells repaired them.

Hold at the fast corner is left at -30.3 ps. The misses are input ports whose registers are clocked late. For example ``u_ingress.skid_data[210]`` is clocked at 340 ps, 61 ps after the mean arrival that the port budget counts from, because the leaf buffer under the skid-buffer clock gate drives about 130 flops (67.6 ps). The same registers are therefore also outside the sign-off limit on port-register arrival. Global routing repairs hold again, and the port-register arrivals are taken up with the sign-off result.

Every SRAM clock pin was moved onto a register leaf near its macro (``build/zws_top/5_cts.srams``), but the leaf chosen often holds few of the macro's channel registers (for example 3 of 159 for a staging half-bank). The SRAM input hold that this leaves is counted with the sign-off result.
