Placement after the second round of RTL fixes (r06)
===================================================

r06 is the continuous-integration flow (``make flow-ci``, 8 threads) on commit 4e5dde9: synthesis, floorplan, scan flop swap, power grid, global placement without the timing-driven mode, scan stitching by location, repair_design and detailed placement. The netlist grew to 103,751 cells and 25,433 flops because the descriptor cache now keeps one copy of the searched zone for each group of 16 slots, so that no register drives 512 loads across the die.

.. code-block:: text

   wns_clk_core -464.4 ps
   tns_clk_core -604183.3 ps
   wns_clk_rrb 63.9 ps
   wns_clk_reg 5324.4 ps
   utilization 54.4%
   PASS  scan_chains    24 chains of 1057 to 1104 flops (4.3% apart)
   PASS  scan_flops     25423 of 25423 scan flops on chains, 10 plain flops left off

.. list-table:: Worst placed slack by group, r05 and a run of the second-round RTL before its Icarus parse edits, with the reset synchronizer set false (ps)
   :header-rows: 1

   * - Group
     - r05
     - second round
   * - Cache zone compare and tags (``group_slot_held``, ``zone_tag``)
     - -597
     - met
   * - Slot group flags (``slot_has_group``)
     - -444
     - met
   * - Group buffer state (``buffer_state``)
     - -426
     - -73
   * - Assigner skid and stall (``skid``, ``asg_cmd_ready``)
     - -346
     - -294
   * - Descriptor address (``fill_address``)
     - -143
     - -278

Most of the remaining total now comes from the core reset. The reset synchronizer drives the synchronous reset of about 25,000 flops, repair_design builds a buffer chain of 1,000 to 1,500 ps on it, and 3,882 endpoints fail on that path alone. The next step is a reset distribution with a register stage near each unit, kept apart from the synthesis merge of equal registers (Yosys merges identical reset registers, as the port reset stage showed), before the assigner's stall path (``completion_room`` into ``c1_go``) and the descriptor address are shortened.

The first attempt of this run stopped in placement with ``supplies: scan_lockup_21_1/VDD is not connected``: the lockup latches had been marked do-not-touch so that repair_design would not resize them (it had turned them into DLLx2 and broken two chains in the floorplan check), and global_connect then skipped them. The stitch now ties their supplies itself.
