First full run to GDS and sign-off (r10)
========================================

r10 is the first run of the design to GDS. It uses the r09 global-route database and runs ``make droute finish`` at 8 threads from commit d83aeab. ``signoff run signoff/zws_top.toml`` then ran every check on ``build/zws_top/6_final.odb`` and ``6_final.gds``, and the project's own scripts ran after it. The run is not signed off (``SIGNOFF FAIL``, 23 checks passed, failed: rtl, slack, clocks, electrical, record, open: mutants). Every miss is listed in ``signoff/pending``. The sign-off run took 79 minutes, and the routing check ended last, at 4,763 s.

Detailed route and finish
-------------------------

Detailed routing converged in five passes and 55.9 minutes, with a peak of 23.4 GB:

.. code-block:: text

   Completing 100% with 31952 violations.
   Completing 100% with 6194 violations.
   Completing 100% with 4680 violations.
   Completing 100% with 146 violations.
   Completing 100% with 0 violations.
   drt: routed in 55.9 min, 0 violations

The finished layout holds 119,835 cells, 10,234 taps, 754,611 fillers and the 13 SRAMs. The GDS has 2,389,152 instances and streams with the kit's cell GDS, with the SRAMs kept as abstracts because the kit has no layout for them.

Sign-off
--------

.. list-table:: ``signoff run`` on the r10 layout
   :header-rows: 1

   * - Group
     - Passed
     - Failed or open
   * - function
     - design, bench, coverage (lines 98.7%, branches 97.2%), gatesim on both netlists
     - mutants (25 of 30, open)
   * - logic
     - size, structure, crossings, equiv (final netlist against synthesis)
     - rtl (66 of 1,136 outputs and 20,185 of 23,141 register next states differ from the RTL in random runs)
   * - layout
     - placement, macros, grid, routing (0 router markers, no open or short), power (42.4 mW), ir (1.70% on VDD, 1.69% on VSS)
     -
   * - decks
     - drc, lvs
     -
   * - timing
     - corners, parasitics, sdc, constrained, exceptions
     - slack, electrical, clocks (port registers up to 86 ps from the mean arrival, 58.8 ps allowed; 172 ps of clock slew at 61 pins at TT, 60 ps allowed)
   * - project
     - lock, goals (128.07 cycles per 4 KiB, 1 cycle per append)
     - record (no row in ``runs/signoff.csv`` yet)

The timing misses are:

.. code-block:: text

   fail setup/func/SS: -0.068275 ns, 373 of 52721 endpoints miss, by 8.069 ns in all
   fail hold/func/FF: -0.084243 ns, 3020 of 52693 endpoints miss, by 83.97 ns in all
   fail hold/shift/SS: -0.40852 ns, u_regs.desc_base_low[13] to cfg_desc_base[8]; 565 of 52718 endpoints miss
   fail removal/shift/SS: -0.16019 ns, rst_core_n to u_core_port_reset_sync.sync[0]/RESETN; 8 of 8 endpoints miss
   fail slew/func/SS: 312 pins over; worst _175316_/A2 0.7192 ns (at most 0.32)
   fail port_buffers: 158 ports meet logic with no buffer or pad between

The project's own extraction of the same layout (``make views``) gave the same setup WNS at SS, -68.3 ps with TNS -8,306 ps, and -84.2 ps of hold at FF.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Scan shift simulation, 24 chains on ``6_final.v``
     - Pass, 0 mismatches at scan outputs and flops
   * - SLVT share
     - Pass, 4.2% of 119,835 cells
   * - Setup margin table
     - Pass at every stage: placement +31.7, clock tree -18.1, global route -12.8 ps
   * - RC correlation
     - Fail: capacitance within 10% on 50.4% of 12,917 nets over 20 um (90% needed); estimated ``clk_core`` WNS -12.9 ps against -68.3 ps extracted, 4.71% of the period (3% allowed); ``clk_rrb`` 3.60%
   * - SRAM hold cells
     - 2,231 hold cells on 1,411 SRAM input pins, 1.58 for each pin, at most 4
   * - Four-state reset run, latency proof
     - Pass

The margin table held at every stage, and the layout still ended 68 ps short. The global-route estimate was 55 ps better than extraction, which is the same gap that the RC correlation reports. The table's global-route margin of -30 ps is therefore not enough with the present wire model. The capacitance study on the trial database found that coupling capacitance, which follows the wire density around a net, makes up about 62% of a typical net's capacitance, and no per-layer value can follow it.

ECO
---

The scripted ECO (``flow/eco.tcl``) ran on the extracted parasitics. Setup repair took ``clk_core`` from -68.3 to +5.3 ps with 70 resized cells, and hold repair took FF hold from -84.2 to -32.6 ps with 42 hold buffers in 142 s. The run then failed twice over:

* The step that removes the wires of changed nets found none (``eco: 0 nets to route again``). A repeat of the session, counting wired nets after each step, showed that the repairs themselves remove the wires of the nets that they touch: 122,142 wired nets after loading, 121,913 after setup repair and 117,226 after hold repair. The ECO's own removal step had nothing left to do, and its message now counts every net still to route.
* The process was killed by the kernel (``Error 137``) in detailed routing, at 17 GB, while the sign-off run beside it held 21 GB.

A second attempt, alone on the machine, found 9,487 nets to route and had 10,985 router markers after the first pass of detailed routing (about 17 minutes) when it was stopped unfinished. No ECO database exists from this session. Sign-off figures above are from the layout before the ECO.

Not run or not checked
----------------------

* The timing views (``make views``) were written for SS and FF only, for the ECO, and no Liberty model was written.
* ``runs/signoff.csv`` was not recorded, because the figures have not settled.
* The ``rtl`` check's differences come from synthesis, which merged equal flops (the first two stages of each pair of reset synchronizers, four flops loaded from ``core_rst_n``, and three of the four staging ``read_row`` flops) and recoded six state machines one-hot. The check then finds no partner for 2,461 RTL registers and judges everything that they reach from free start states. A small model of the merged synchronizers differs from the RTL only in the first cycle from a free start, and agrees from cycle 4 to 20. The whole design was not proved equal to the RTL from reset. Synthesis that keeps every flop and leaves state machines as written is the fix for the next layout.
