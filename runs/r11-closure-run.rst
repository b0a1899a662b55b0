Closure run, synthesis to detailed route (r11)
==============================================

r11 is the first run of the closure changes that followed r10: synthesis with every RTL register kept, a reset synchronizer for each edge's port handshakes, the fixed outline, buffered ports, the new clock trees, shift-mode hold repair, and global-route repair on the density-scaled estimate. It ran from synthesis in ``build/zws_top`` at 8 threads, with the stages of ``make``.

Synthesis and the rtl check
---------------------------

r10's rtl check failed because synthesis merged equal flops and recoded six state machines one-hot, so 2,461 RTL registers had no partner. Synthesis now sets ``keep`` on every flop after ``proc``, runs ``synth -nofsm``, maps arrays to flops word by word before the memory passes (which had turned ``u_spill.buffer_state`` into two 192-bit words), and marks each register's own wire so that a flop is named after it rather than after a port or parent net that it drives (``u_drain.read_beat``, not ``stg_rd_beat``).

.. list-table:: ``signoff run --only rtl`` on the synthesized netlist (floorplan database)
   :header-rows: 1

   * - Synthesis
     - Result
     - Unpaired RTL registers
     - Register next states that differ
   * - r10
     - FAIL
     - 2,461
     - 20,185 of 23,141
   * - flops kept, ``-nofsm``
     - FAIL, 3 of 6 items
     - 2,295
     - 591 of 23,253
   * - and arrays mapped early, register wires marked
     - PASS, 7 of 7 items, 1,242 s
     - 0
     - 0

The check notes that 2 of 79,005 compare points (``wd_in[0]`` and ``wd_in[1]`` of the descriptor SRAM) rest on 20,000 random cycles rather than a proof. The netlist has 103,665 cells and 25,450 flops (r10: 103,751 and 25,433), and the floorplan reports 52.0% starting utilization in the fixed outline.

Placement
---------

Three placements were tried. Wire-length placement with setup repair after legalization started repair at -794 ps (``u_core_reset_sync.sync[1]`` to ``u_axi_master.b_valid``, 1.9 ns through a chain of synthesis buffers on the core reset) and made no visible progress in 25 minutes. Removing the synthesis buffers and repairing with a fanout limit of 24 left -714 ps through chains of BUFx2 fanout buffers, and repair again made no progress. Both were stopped. Placement therefore stays timing-driven, as in r07, whose rebuffering passes build these nets into trees. Each of its two passes took about 35 minutes here. r06 had shown the same, -464 ps without timing-driven placement.

Port buffers are new: ``buffer_ports`` put 1,060 input and 1,111 output buffers at the pins, and ``scan_en`` and ``test_mode``, which ``buffer_ports`` skips as constants of the func mode, get one each.

The placed database reports +56.0 ps on ``clk_core`` with ideal clocks (r10: +31.7), at 53.1% utilization. ``make check`` passes every item, and it was seen to fail on a copy of the r10 floorplan whose die was made 4.32 um wider (``FAIL outline die 350.352 x 177.120 um``).

Clock tree
----------

The new ``flow/cts.tcl`` built the trees in 68 s, then delayed 261 and 21 clock gates in two balancing passes, tapped the 13 SRAM clocks from the branches of their input registers, and put 15 buffers on the ``clk_reg`` root and 9 on the ``clk_rrb`` root:

.. code-block:: text

   clock: clk_core target 393.1 ps, 261 buffers ahead of 221 clock gates
   clock: clk_reg mean 97.8 ps, 389.9 ps after 15 buffers at the root, against 398.4 ps
   clock: clk_rrb mean 224.8 ps, 394.4 ps after 9 buffers at the root, against 398.4 ps
   cts: 1743 trunk nets on the double width and spacing rule

.. list-table:: Clock arrivals after the tree stage, placement estimate (``scripts/clock_tree_report.tcl``, ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean
     - Skew
     - Port registers from their mean
     - Worst clock pin slew
   * - ``clk_core``
     - SS / TT / FF
     - 481.9 / 367.0 / 302.5
     - 152.0 / 132.2 / 121.3
     - 34.4 / 25.9 / 22.1
     - 65.0 / 49.6 / 49.4
   * - ``clk_reg``
     - SS / TT / FF
     - 491.8 / 362.3 / 286.7
     - 16.2 / 14.2 / 14.3
     - 8.6 / 7.3 / 6.6
     - 51.1 / 48.4 / 48.7
   * - ``clk_rrb``
     - SS / TT / FF
     - 485.9 / 361.2 / 289.7
     - 40.2 / 35.0 / 33.3
     - 21.9 / 17.8 / 16.7
     - 61.9 / 56.6 / 54.4

The three trees now reach their registers within 10 ps of one mean at SS and TT and within 16 ps at FF, inside the 25 ps that shift allows. The port registers hold 34 ps against 58.8 ps, and clock slew at TT is within the 60 ps limit. Two targets of the specification are missed: ``clk_core`` skew is 152 ps at SS against 117 ps, and the TT slew of 49.6 ps is over the 40 ps kept at this stage.

Setup after the tree was -134.3 ps before repair, on the clock-gate enables of the assigner contexts (``u_assigner.c2[10]`` to ``g_context[21].u_update_gate``), because a gate's clock pin is earlier than the registers below it by the gate and its subtree. Repair, aimed at 100 ps, reached +6.9 ps in 99 s. Hold repair reported 8,791 buffers in 188 s and left -12.6 ps at FF. The database holds 11,285 hold cells after the stage, because the repair's summary undercounts (r10's tree stage reported 6,083 and its database holds 12,374), so the count fell by 9%, not by the order of magnitude that was asked for. A count by endpoint, made during r12 on the same tree, puts about 9,200 of them on paths that end only at scan inputs (``SI``): the flow repairs hold with ``scan_en`` free, and a flop's output feeds the next flop's scan input directly, so any skew between the two branches needs delay. Only about 160 are on SRAM input paths. Before repair, the worst hold misses are the SRAM inputs (-90 ps at ``u_desc_cache.u_descriptors``) and the port inputs, whose ``-min 0`` input delay is referenced to the mean arrival, so that the 5% derate on a 400 to 480 ps tree shows as hold at every port register. Delaying the ``clk_rrb`` root for shift made its 552 input ports worse by the same effect.

The shift repair after the tree started at -74.1 ps (r10 at sign-off: -408.5 ps), inserted 144 buffers in 9 s, and left no removal path, since the resets are held inactive in shift. Func setup then read -9.8 ps.

Global route
------------

Global routing took 257 s with no overflow. On the density-scaled estimate, setup read -272.9 ps before repair (TNS -144,633 ps) and hold -62.2 ps at FF (TNS -3,288 ps; r10: -96.1 ps, TNS -96,724 ps). The worst path before repair ran through a hold buffer that the tree stage had put on a path whose long nets the placement estimate had shown fast (341 ps at one AOI21x1 on the routed estimate). Repair on the live estimate, aimed at 60 ps, reached +34.4 ps on it. Hold repair on the density-scaled estimate, read back as fixed parasitics, took 55 s for 14 buffers, where r10's repair on live estimates had run over 45 minutes. The whole stage took 1,012 s at a peak of 4.7 GB.

.. list-table:: Global route after repair, ``clk_core`` (ps)
   :header-rows: 1

   * - Figure
     - r10 (layer values)
     - r11 (density-scaled)
   * - Setup WNS / TNS at SS
     - -12.8 / -123
     - -57.2 / -85.0
   * - Hold WNS at FF
     - -96.1 before repair
     - -8.1 / -29.0
   * - Overflow
     - 0
     - 0

``make margin-check`` fails on all three stages (+56.0 against 100 ps, +6.9 against 250 ps, -57.2 against 35 ps). It also measures the loss from the tree stage to global route before repair at -279.8 ps, close to the -249.8 ps of r10 from which the 250 ps margin was taken, so the table's largest loss repeated. It comes from the placement estimate on which the tree stage repairs, which shows long nets far faster than the global route does.

The shift repair after global route inserted 42 buffers and met shift hold at both corners (+27.1 ps at SS, +2.6 ps at FF).

After global route, the shift-check session read func setup as +58.4 ps, against -57.2 ps in the global-route session. A fresh session on the same database gave -39.1 ps on the layer values alone and 0.0 ps on the density-scaled estimate, with the capacitance of one checked net at 17.8 fF against 32.0 fF in the global-route session. The density scaling reads the gcell usage, and a database loaded from disk keeps only part of it (5,877,155 of 8,310,683 tracks), so the estimate came out far too low outside the session that routed. The shift-repair sessions now use the layer values read back as fixed parasitics, and the scaling is used only in the global-route session. r11's shift repair after global route ran before that fix, so its 42 hold buffers were placed on too low a capacitance, which errs towards more delay.

Detailed route, stopped
-----------------------

Detailed routing from the shift-repaired global route did not converge and was stopped in its fourth pass, after 1 hour 49 minutes at 25 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 76765.
   [INFO DRT-0199]   Number of violations = 17827.
   [INFO DRT-0199]   Number of violations = 16081.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   Rect Only            0      0      0      0      0   3621      0   3252      0     91      0
   eolKeepOut           0   2832      0    565      0    640      0     59      0     14      0

r10, without the trunk rule, went from 31,952 to 0 in five passes. The Rect Only markers sit on M4 and M5, where the kit allows only rectangular shapes, and the 1,743 trunk nets carried double-width wires there. Global routing itself was not congested (31.9% of the resources used, no overflow). The trunk rule now keeps the minimum width and doubles the spacing only. That change needs the tree, global route and detailed route again, so r11 ends here, with no extraction and no sign-off run.

.. list-table:: r11 against r10 at the stages both reached (``clk_core``, ps, SS unless named)
   :header-rows: 1

   * - Figure
     - r10
     - r11
   * - Placement WNS
     - +31.7
     - +56.0
   * - Tree, setup WNS after repair
     - -18.1
     - +6.9
   * - Tree, hold cells in the database
     - 12,374 (6,083 by the repair's count)
     - 11,285 (8,791 by the repair's count)
   * - Global route, setup WNS after repair
     - -12.8 (layer values)
     - -57.2 (density-scaled), -39.1 (layer values, fresh session)
   * - Global route, hold WNS at FF before repair
     - -96.1
     - -62.2
   * - Shift hold after the tree, before repair
     - -408.5 at sign-off
     - -74.1
   * - Detailed route
     - 0 violations in 56 minutes
     - stopped at 16,081 violations after 3 passes

Not run on r11: detailed routing to the end, finish, extraction, the views, ``signoff run`` beyond ``--only rtl`` and ``--early`` (which passes 5 of 5 on the placed database), and the own scripts other than the floorplan check.
