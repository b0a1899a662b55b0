Run tb17: the five surviving mutants
====================================

The sign-off function checks on commit e0a0bad (``signoff run signoff/zws_top.toml --only design,bench,coverage,mutants``) pass, with 25 mutants caught, 20 hung, 1 proved equivalent, 1 set aside and the same five survivors as release 1.0. Each survivor was traced to the cell that it changes in the tool's mutated netlist, applied by hand to a scratch copy of the RTL, and run through all twelve bench runs. Four of them gave logs equal to the clean runs cycle for cycle, and a scratch monitor counted how often the changed condition was reached on the clean RTL. The monitor and the hand mutants are not committed. No test was added, and the reasoning below is not a formal proof.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Why no legal input shows it
   * - 13, ``zws_axi_master_skid.sv:59``, AR skid data never loaded
     - the AR skid entry keeps stale data when ``m_axi_arready`` falls under a new address
     - the descriptor cache has one read in flight and offers a new address only after the read data of the last one, so the AR skid output is always empty by then (0 hits in the monitor)
   * - 90, ``zws_spill.sv:534``, labelled ``map_word.open``
     - in the netlist the bit inverts the match of the group-decide step, so ``scan_flush`` is never set and each flush spill also sets ``spill_pending``
     - that flag is cleared by the next buffer grant, and after FLUSH_DONE and RESUME the first buffer request is always granted before the flag is read
   * - 9, ``zws_regs.sv:159``, ``cross_ack`` stuck in the command capture
     - ``cross_command`` is also loaded while the previous acknowledge is still high
     - at the specified clock periods the acknowledge falls two register cycles after an access ends, and the next ``reg_req`` reaches the core no earlier than the fourth (0 hits)
   * - 19, ``zws_sram_128x64.sv:12``, page table written on every enabled cycle
     - extra writes of the page-table SRAM
     - each extra write is overwritten by the group update two cycles later, or falls on a buffer that is not read again before its next grant rewrites it (16 to 235 such cycles a run, equal results); this rests on the project's model of the macro returning the old word during a write
   * - 3, ``zws_spill.sv:851``, labelled ``buffer_time[959]``
     - buffer 68 counts as least recently written too early, once the write counter passes 0x8000
     - it shows only after 32,768 buffer grants, about 4.2 million core cycles

Mutant 3 is caught by ``test=wrap``, which runs by hand. Run with the tool's mutated bench, it reports:

.. code-block:: text

   BENCH FAIL at 4956708.876 ns: group written first, spilled after the stream: zone 8388608 group 0 has 0 requests, expected more than 0
   BENCH FAIL at 4956708.876 ns: early zone 68 spilled before early zone 0

On the clean RTL it passes in 4,235,268 core cycles and 6 minutes 5 seconds. The twelve bench runs take 39.5 s together, against the 40 s that the sign-off bench allows, so ``test=wrap`` stays out of the bench.

Open: mutants 9, 13, 19 and 90 stay survivors for the reasons above, and 3 for its run time. The reason for 19 depends on the read-during-write behaviour of the project's own model of ``fakeram7_128x64``; a macro that returns the new word would make it visible. The tool's labels of mutants 3 and 90 name other lines than the cells that they change.
