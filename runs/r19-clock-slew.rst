Run r19: clock slew on every pin of the tree
============================================

r19 builds the current RTL from a clean clone of 3425226 with an empty build folder (``make final THREADS=8``, from 21:09), on a machine that held no earlier build. It was stopped when the session ended, in the first ECO round. Its stages repeat r17 and r18, and it is the layout on which the own script ``make clock-slew`` (``scripts/clock_slew.tcl``) was first read on this design.

.. list-table::
   :header-rows: 1

   * - Stage
     - r19
     - r17 and r18
   * - placement, setup on ``clk_core`` at SS
     - +95.5 ps
     - +95.5 ps
   * - tree, setup at SS
     - +52.7 ps
     - +52.7 ps
   * - global route, setup at SS, hold at SS and FF, overflow
     - +11.4 ps, +23.7 and +7.6 ps, 0
     - +11.4 ps, +23.7 and +7.6 ps, 0

The third ECO round's check timed clock slew at TT on every input pin of every clock net, and failed the build of ``9_eco`` where one was over. That measurement is now the own script ``make clock-slew``, which reads the final layout with its own TT extraction and fails ``make signoff`` where a pin is over 60 ps, while the round's check keeps setup, hold and slew in both modes as the gate of its replay.

A copy of the script with the placement estimate in place of the extraction was read on r19's tree (``5_cts``). Of 29,179 clock net pins, 113 on 22 nets are over 60 ps at TT, and 112 of them are inputs of BUFx16f leaf buffers on the trunk nets that drive them. One is a register clock pin.

.. code-block:: text

   clock_slew: 5_cts, 29179 clock net pins read at TT, worst 154.6 ps at clkbuf_leaf_21_u_rrb_pipe.second_clk/A
   clock_slew: 113 pins over 60 ps on 22 nets, 1 of them register, gate or macro clock pins and 112 tree buffer inputs

Detailed routing ended with 0 violations after 7,394 s at a peak of 23.7 GB, and the finish stage wrote ``6_final`` (118,648 cells), whose extraction reads setup -46.1 ps at SS on ``clk_core``, as in r17 and r18. The committed script, read on ``6_final`` with its own TT extraction (written by ``flow/views.tcl`` into a scratch folder), failed:

.. code-block:: text

   clock_slew: 6_final, 29179 clock net pins read at TT, worst 160.7 ps at clkbuf_leaf_205_clk_core_regs/A
   clock_slew: 232 pins over 60 ps on 41 nets, 123 of them register, gate or macro clock pins and 109 tree buffer inputs

Of the 109 tree pins, 108 are BUFx16f leaf buffer inputs and one a BUFx12f input. The 123 register clock pins (SDFHx1) are those that the two routed ECO rounds split and move, as on r17, whose sign-off read 91.5 ps on ``7_eco`` and 72.0 ps on 9 pins of ``8_eco`` at such pins.

The tree stage aims at 40 ps on register clock pins and sets no target on the tree's own buffer inputs, so a trunk net that feeds many leaf buffers reaches more than twice the limit at their inputs. A Vt swap of the trunk driver cannot remove that, and the third round leaves these pins over. They need a slew target for the tree's own pins at the tree stage, which has not been tried.

Before r19 the script was tried on a small routed layout of the kit's cells (the ORFS gcd design) with its extraction. It read 43 clock net pins, worst 38.4 ps, and passed. With that extraction's capacitances scaled up 30 times it found 42 pins over 60 ps on 5 nets and failed (exit 1), and with no database it failed.
