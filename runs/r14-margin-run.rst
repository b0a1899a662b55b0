Run r14: the margin table held to global route
===============================================

Run r14 takes r13's flow, now on main, and works the four causes that r13 left: placement without setup repair, hold repair that spends setup at an SRAM input, scan chains ordered before the tree, and tree-stage repair rounds that did not converge. The table was derived once from r13's losses before the run (95, 35 and 10 ps on ``clk_core``, see the specification, section Setup margin table). Three builds decided it, each from the same synthesis, floorplan and global placement at 8 threads:

* r14a ran the tree stage with repair on live global routes, before the SRAM clock and scan order changes.
* r14b added those changes and the raised aim of later repair rounds, and ran to global route.
* r14 is r14b with the density values fitted again on release 1.0's layout.

Placement
---------

Timing-driven placement ends at +35.1 ps, the same as r13. Placement now repairs setup to the margin after legalization. The first try repaired to +95.9 ps and read +90.5 ps after legalizing, so repair and legalization now go in rounds:

.. code-block:: text

   place: setup round 1 starts at 35.1 ps, against 95 ps
   [INFO RSZ-0051] Resized 67 instances: 4 up, 0 up match, 0 down, 63 VT
   place: setup round 2 starts at 90.5 ps, against 95 ps
   [INFO RSZ-0051] Resized 9 instances: 1 up, 0 up match, 0 down, 8 VT
   place: setup round 3 starts at 95.3 ps, against 95 ps

No placed path needed pipelining in the RTL, since sizing and threshold-voltage swaps alone brought every endpoint to the margin in 87 s.

Tree stage
----------

In r14a, repair ran on the live global routes with each layer at the density model's capacitance for the mean usage that nets meet (``scripts/rc_density.py layers``), in place of the placement estimate. Its first round took the trial route's -223.2 ps to +4.4 ps on the check, where r13's first round reached -150.4 ps. Repair's own figure read +35.2 ps, and the next two rounds repaired nothing, because the remaining 30.8 ps is the difference between the mean usage and the denser gcells that the critical nets cross. Hold repair then left -138.2 ps at FF (TNS -11,536 ps) with 12,352 delay cells, because setup was under the margin and hold repair refused the cells it needed. The worst hold path ran through ``clkbuf_leaf_124_clk_core_regs``, whose cell delay at FF was 155.8 ps: its input net also carried the descriptor SRAM's clock 232 um to the macro, and that wire slowed every leaf on the net.

r14b made three changes from there:

* Each later round aims above the margin by what the round before read over the check (35.0, 74.5 and 127.2 ps).
* An SRAM more than 5 ps late is moved to a tree net within 90 um of its clock pin, so that it lands 10 to 38 ps early at SS.
* The scan chains are stitched again along the built tree.

.. list-table:: Tree stage, ``clk_core`` at SS unless named (ps)
   :header-rows: 1

   * - Figure
     - r13
     - r14a
     - r14b
     - r14
   * - ``5_cts_tree`` setup
     - -56.9
     - -30.0
     - -31.4
     - -31.4
   * - ``5_cts_trial`` setup
     - -279.3
     - -223.2
     - -238.9
     - -232.0
   * - Check at the start of rounds 2 and 3
     - -150.4, -96.6
     - +4.4, +4.4
     - -4.3, +21.8
     - -19.8, +50.4
   * - Setup after hold repair (``5_cts``)
     - -96.6
     - +7.7
     - +37.8
     - +47.9
   * - Hold at FF (``5_cts``)
     - -92.5
     - -138.2
     - -2.9
     - -3.3
   * - Delay cells in the database
     - -
     - 12,352
     - 4,550
     - 4,584
   * - of them on scan-only paths
     - -
     - -
     - 1,757
     - 1,765
   * - Delay cells on SRAM inputs
     - -
     - -
     - 28
     - 30
   * - Stage time (s)
     - 1,920
     - 2,222
     - 1,916
     - -

The SRAM moves put the descriptor SRAM 25.5 ps early at SS (10.8 ps at FF), where r12's tree had it 110 ps late, and the tags and zone SRAMs 15.9 and 21.9 ps early. The scan order changed clock net on 2,687 of 25,408 hops, against 14,581 as stitched, for 67.5 mm of hops against 44.2 mm. On r12's own databases, ``make scan-hold`` counts 9,209 of 11,285 delay cells on scan-only paths after the tree and 10,542 of 13,445 after global route.

Global route
------------

r14b, with release 1.0's density values:

.. code-block:: text

   6_1_grt_routed: clk_core setup WNS -49.0 ps TNS -222.2 ps
   6_1_grt: setup round 1 starts at -61.5 ps on the density-scaled estimate, against 10 ps
   6_1_grt: repair aimed at 10.0 ps and ends at 24.6 ps on its own estimate
   6_1_grt: setup round 2 starts at -10.6 ps on the density-scaled estimate, against 10 ps
   6_1_grt: repair aimed at 45.1 ps and ends at 46.8 ps on its own estimate
   6_1_grt: setup round 3 starts at 17.8 ps on the density-scaled estimate, against 10 ps
   6_1_grt_after_hold: setup round 1 starts at 18.2 ps on the density-scaled estimate, against 10 ps
   6_1_grt: clk_core hold WNS 5.0 ps TNS 0.0 ps at the fast corner

Global route ended with no overflow, 125,549 cells and 55.6% utilization in 1,609 s. It holds 5,195 delay cells, 1,864 of them on scan-only paths and 42 on SRAM inputs.

Margin check on r14b (``scripts/margin_check.tcl build/zws_top flow/margins.tcl``):

.. code-block:: text

   margin_check: 4_place clk_core WNS 95.3 ps, margin 95.0 ps, met
   margin_check: 4_place clk_core changes by -126.7 ps up to 5_cts_tree.rpt, over the margin
   margin_check: 5_cts clk_core WNS 37.8 ps, margin 35.0 ps, met
   margin_check: 5_cts clk_core changes by -86.8 ps up to 6_1_grt_routed.rpt, over the margin
   margin_check: 6_1_grt clk_core WNS 18.2 ps, margin 10.0 ps, met
   margin_check: PASS

r14, with the density values fitted on r12, ran the same stages in a build folder of its own, from r14b's placement:

.. list-table:: ``clk_core`` at SS, r14b and r14 (ps)
   :header-rows: 1

   * - Figure
     - r14b
     - r14
     - Margin
   * - ``4_place``
     - +95.3
     - +95.3
     - 95
   * - ``5_cts``
     - +37.8
     - +47.9
     - 35
   * - ``6_1_grt_routed``
     - -49.0 (TNS -222.2)
     - -129.9 (TNS -879.0)
     -
   * - Global-route rounds, start of each
     - -61.5, -10.6, +17.8
     - -57.5, -19.3, +20.8
     -
   * - ``6_1_grt`` setup
     - +18.2
     - +20.9
     - 10
   * - ``6_1_grt`` hold at FF
     - +5.0
     - -7.6 (TNS -7.6)
     -
   * - Delay cells after global route, scan-only, SRAM inputs
     - 5,195, 1,864, 42
     - 5,213, 1,860, 31
     -
   * - Overflow, cells, utilization
     - 0, 125,549, 55.6%
     - 0, 125,622, 55.6%
     -

The margin check passes on r14 as on r14b. It leaves one hold path at -7.6 ps at FF for the ECO. On r14 the first global-route estimate lost 177.8 ps against the tree stage, on few endpoints (TNS -879.0 ps), and the worst was again ``u_desc_cache.step[3]`` to the descriptor SRAM, whose clock the tree stage had moved 25 ps early; the global-route repair took it back, and the cause of the loss was not traced.

Every stage holds its margin on every clock. The losses to the next stage's first report were larger than r13's, -126.7 ps against -92.0 ps from placement to the built tree and -86.8 ps against -33.0 ps from the tree to global route, and each stage's own repair took them back. Of the placement repair's 60.2 ps, only 25.5 ps reached the built tree (-31.4 ps against r13's -56.9 ps). The second loss lies between the trial route that the tree stage repairs on and the global route made from scratch, and its cause was not traced. The table was not changed after the run.

Detailed routing of r14b
------------------------

r14b was routed in detail and finished (``make build/zws_top/6_final.odb THREADS=8``). The router took 78.6 minutes at a peak of 23.9 GB, with 51,393, 7,530, 5,374, 134, 2 and 0 violations in its passes, and the finish stage wrote 115,340 cells (r13: 124,425). Its extraction was read by ``flow/views.tcl`` at SS and at FF, each in a session of its own and run directly rather than through make, because the density values on main had changed since r14b's global route:

.. list-table:: r14b after extraction, before any ECO, func (ps)
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - ``clk_core`` setup
     - +4.9
     - +239.9
   * - ``clk_core`` hold
     - -3.0 (one endpoint)
     - +3.8
   * - ``clk_rrb`` setup, hold
     - +228.9, +21.4
     - +377.0, +9.8
   * - ``clk_reg`` setup, hold
     - +5,330.1, +36.3
     - +5,523.3, +11.9

Global route to extraction lost 13.3 ps on ``clk_core``, more than the 10 ps margin and than r13's 8.2 ps, so the layout meets setup before any ECO but with less slack than the table meant to keep. ``clk_reg`` lost 16.2 ps against a margin of 0, with 5,330 ps of slack left.

The RC correlation (``scripts/rc_correlation.tcl``, run directly) measured the density values fitted on r12 on this layout, which they were not fitted on:

.. code-block:: text

   rc_correlation: capacitance within 10% of extraction on 9891 of 13831 nets over 20 um (71.5%, needed 90%)
   rc_correlation: clk_core WNS estimated -25.1 ps, extracted -22.9 ps, gap 0.19% of 1176 ps (limit 3%), layer values alone -32.6 ps

The WNS bound holds on every clock, and the capacitance bound is still missed (r12 with the earlier values: 69.2%). The check's own extraction read ``clk_core`` at -22.9 ps where ``flow/views.tcl`` read +4.9 ps on the same layout. A session that timed r14b's SS extraction twice showed the cause: read before any parasitics, the constraints take their port budgets from the mean clock arrival without wires, and ``clk_core``'s worst path was then an input-port path to ``m_axi_wdata[30]`` at -22.93 ps; with the constraints read again after the SPEF, as sign-off and ``flow/views.tcl`` read them, the worst path is ``u_assigner.r1_entry[32]`` to ``u_desc_cache.slot_count[200][6]`` at +4.90 ps. The check now reads the constraints again before each of its three timings. Run again on r14b it reads the same 71.5% of nets, and on ``clk_core`` an estimate of +16.4 ps against +4.9 ps extracted, a gap of 0.98% of the period (``clk_reg`` 0.85%, ``clk_rrb`` 0.38%).

Sign-off timing on r14b before any ECO
--------------------------------------

``signoff run signoff/zws_top.toml -D final=6_final --only timing -j 4`` on r14b's finished layout (45.5 minutes) judged what the ECO has to mend. It gave ``SIGNOFF FAIL`` on three checks, with ``parasitics``, ``corners``, ``exceptions``, ``constrained`` and ``sdc`` passing:

* ``slack``: setup +4.9 ps at SS; func hold -3.0 ps at SS on one endpoint (a scan input inside ``u_desc_cache``), and shift hold -53.8 ps at SS (-37.9 ps at FF) from ``scan_in[0]`` on 7 endpoints.
* ``clocks``: clock slew 141.8 ps at TT on 117 of 25,451 clock pins (60 ps allowed), as r12 had before its ECOs.
* ``electrical``: data slew over 320 ps on 393 pins at SS (worst 509.4 ps, 197 at FF, among them clock-gate scan enables at 407 ps), and one output at 23.8 fF against 23.04 fF.

Detailed routing and ECO plan of r14
------------------------------------

r14, with the density values of the flow on main, was routed in detail and finished in its own build folder (``make build/zws_top/6_final.odb THREADS=8``, the flow's files identical to commit 5fec3fb's). The router took 76.2 minutes at a peak of 23.7 GB, with 51,472, 7,804, 5,472, 136, 3 and 0 violations in its passes, and the finish stage wrote 115,394 cells. ``make build/zws_top/7_1_eco.checked THREADS=8`` then extracted it at SS and at FF and ran the ECO's plan, its repair on a fresh load and its check:

.. list-table:: r14 from the extraction to the ECO check, ``clk_core`` (ps)
   :header-rows: 1

   * - Step
     - Setup at SS
     - Hold at SS, FF
   * - global route (``6_1_grt``), the margin check's figure
     - +20.9
     - -
   * - after shift-mode hold repair (``6_1_grt_shift_func``)
     - +14.5
     - -
   * - extraction, func only (``flow/views.tcl``)
     - -16.3
     - -4.9, +1.6
   * - extraction, the ECO's start, shift-mode hold from the scan inputs included
     - -16.3
     - -51.6, -35.9
   * - the ECO's plan
     - +7.3
     - +9.5, +10.1
   * - the ECO's repair on a fresh load
     - +10.8
     - +19.1, +8.7
   * - the ECO's check of the whole list (``scripts/eco_check.tcl``)
     - +10.8
     - met at both corners, 0 slew violations

Global route to extraction lost 37.2 ps on ``clk_core``, of which the shift-mode hold repair after global route spent 6.4 ps, against r14b's 13.3 ps and a margin of 10 ps; so setup was not met before the ECO, which the release plan had expected. The worst extracted path, ``u_ingress.queue_read[2]`` to ``u_ingress.tag[0]``, carries three HB4xp67 delay cells (303 ps) that the shift-mode hold repair put there after global route. The plan made one of them an HB1xp67 at SLVT, split 252 of 263 data nets over 288 ps with 399 buffers (9 kept whole for setup), added 20 buffers on the 26 clock nets that it found over 60 ps, upsized two clock gates and repaired hold, the scan inputs included; the repair on a fresh load swapped one cell from RVT to LVT and added no delay cell. The list holds 3 swaps, 760 added cells and 278 deleted nets, and touches 1,038 nets. The replay of the list, which reroutes those nets, needs about 25 GB beside the release run's detailed routing (24 GB) and was not run on r14; the release run, whose databases equal r14's from synthesis to global route, runs it.

First release run (r14-release-1)
---------------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran on a clean clone of commit 5fec3fb, whose flow stages equal r14's, with an empty build folder. Every database and change list that it wrote equals r14's byte for byte, from the synthesized netlist through ``6_2_drt.odb``, ``6_final.odb`` and ``7_1_eco.changes`` (checked by MD5). Its stages took:

.. list-table:: r14-release-1 stage times at 8 threads
   :header-rows: 1

   * - Stages
     - Minutes
   * - technology set-up, synthesis, floorplan, scan swap, power grid
     - 7.5
   * - global placement (timing-driven) and chain stitching
     - 24.4
   * - placement repair and legalization
     - 3.9
   * - clock tree stage, then shift-mode hold repair and its func report
     - 33.1
   * - global route stage, then shift-mode hold repair and its func report
     - 26.6
   * - detailed route (peak 23.6 GB), finish
     - 71.8
   * - extraction at SS and FF, the ECO's plan, repair and check
     - 19.1
   * - the ECO's replay, until it stopped
     - 16.7

The replay stopped after 16.7 minutes, before routing, with ``[ERROR DRT-1231] Pin u_desc_cache.g_zone\[162\].zone_tag\[13\]$_DFF_P_/D does not have access point``, a pin of a cell that the change list had not touched. The sign-off command and the own scripts did not run, so the run signed nothing off, and ``runs/signoff.csv`` was not written. The sign-off tool's notes on closing name this stop: the old wires of a cell beside new ones can block its pin, and rerouting that cell's nets lets the router through. The replay now does that by itself: the make rule reads the pin from the router's message, adds it to ``7_1_eco.extra_pins``, and runs the replay again, where every net of that pin's cell loses its wires with the changed nets (at most four tries; ``flow/eco.tcl``, ``flow/backend.mk``). The plan stage deletes that file, so that a new change list starts without it.

The rule was tried on r14's build folder, whose change list equals the release run's, with the release run's pin written into ``7_1_eco.extra_pins`` beforehand (``make -o build/zws_top/7_1_eco.checked build/zws_top/7_1_eco.odb THREADS=8``). With that cell's nets rerouted, 1,392 nets in all, the replay passed pin access and routed two passes with 7,881 and 296 violations. In its third pass it stopped the same way on another cell that the list had not touched, ``u_ingress.g_queue\[18\].stored\[34\]$_DFF_P_/D``, 30 minutes after loading. The rule read the pin, added it to the list, and started a second try with 1,397 nets. That try routed the replay with 0 violations in five passes (7,936, 300, 167, 2 and 0), 31.0 minutes from load at a peak of 26.4 GB, and the finish stage wrote ``7_eco`` with 116,154 cells. ``flow/views.tcl`` (through make, at 4 threads) read its extraction at +9.4 ps of setup and +20.3 ps of hold at SS and +10.3 ps of hold at FF on ``clk_core`` in func mode (``clk_rrb`` +210.6 and +11.3 ps, ``clk_reg`` +5,335.2 and +13.0 ps). A stop in a later pass shows that the router can meet such a pin in any pass, not only in pin access before routing. Each stop costs 17 to 30 minutes, so a release run from empty should count on two stops here. ``7_eco`` was not run through the sign-off command, and shift mode was not timed on it. Rerouting the nets of every cell beside a new one before the first try would avoid the stops, at the cost of more rerouted nets; it was not tried.

Sign-off preview of r14's ECO layout (r14-eco-signoff)
------------------------------------------------------

``signoff run signoff/zws_top.toml -D final=7_eco`` ran on r14's ``7_eco`` after its GDS was streamed with ``flow/stream.py``, in r14's build folder, beside the second release run's early stages. It was killed by the kernel's out-of-memory handler after 6,657 s, when the release run's detailed route and an ECO test had grown beside it (the command's own process held 18.7 GB), so it gave no verdict. 24 checks had reported by then, and 21 of them passed, DRC, LVS, equivalence, gate simulation, mutants, crossings and power among them. Three failed:

.. list-table:: r14-eco-signoff failures
   :header-rows: 1

   * - Check
     - Finding
     - Cause
   * - electrical
     - 4 pins over 320 ps at SS, worst ``_114127_/B`` at 334.5 ps
     - two nets that the change list left alone, 60 um from AO21x1 drivers, were rerouted by the replay with 20% more wire (16.6 to 19.9 fF); on ``6_final`` their loads read 279.7 and 274.6 ps, under the 288 ps that the 10% margin repairs to
   * - slack
     - shift hold -4.5 ps at SS, ``u_regs.core_read_data[9]`` to ``reg_rdata[9]``
     - already -7.4 ps on ``6_final`` (and -2.8 ps at ``reg_rdata[18]``); the ECO timed func mode only, where these core-to-register paths have a bound without hold
   * - clocks
     - 4 register clock pins over 60 ps at TT, worst 110.7 ps at ``u_desc_cache.g_zone[131].zone_tag[0]``
     - the plan found the leaf at 94.4 ps at SS, but its 10 sinks made one group beside the buffer, so it was only rerouted, and came out at 117.7 ps at SS; the plan timed the renewed net without wire and read 54.0 ps

The flow's own extraction of ``7_eco`` gives the same figures (334.5 ps at ``_114127_/B``, -4.47 ps at ``reg_rdata[9]``, 117.7 ps at SS on the clock pin), read with short OpenSTA sessions on r14's SPEF. The checks after ``placement`` (routing and IR drop among them) did not report.

Three changes followed, each tried on r14's ``6_final`` through the ECO's plan, repair and check (outside make, in build folders of their own):

* ``flow/eco_shift.tcl`` applies the repaired list to a fresh load, times it in shift mode and puts a delay cell in front of each endpoint under 5 ps of hold at either corner. On r14 it added two (``reg_rdata[9]`` from -7.43 to +7.85 ps, ``reg_rdata[18]`` from -2.78 to +10.98 ps). ``scripts/eco_check.tcl`` now runs once in each mode, and in shift mode it failed r14's old list at -7.43 ps, then passed the new one.
* Slew is repaired to 15% under the limit (272 ps) instead of 10%. The plan then split 365 data nets with 580 buffers (252 with 399 before), both nets above among them, and the check passed with setup +10.82 ps at SS, the same as before. Of the 630 pins over 256 ps on both layouts, only these two rose more than 7.2% in the replay.
* A clock leaf over 69 ps at SS whose sinks form one group beside its buffer now gets a buffer for each group of its sinks more than 15 um from the group's centre, whatever their count. On r14 the ``g_zone[131]`` leaf got two (for 2 sinks and 1 sink) and ``clknet_leaf_13_u_drain.g_fifo[0].entry_clk`` (74.9 ps) one for 3 sinks, 26 clock buffers in all (20 before). With all three changes the list adds 953 cells and passes the check in both modes: setup +10.82 ps and hold met at SS and FF in func mode, shift hold met at both corners, 0 slew violations.

The replay of that list and sign-off on its layout were not run in this session.

Second release run (r14-release-2)
----------------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran on a clean clone of 6a22619 with an empty build folder. It wrote every database equal to r14's by MD5 (``4_place``, ``5_cts``, ``5_cts_shift``, ``6_2_drt`` and ``6_final`` were compared) and took 3 hours 9 minutes to the extraction of ``6_final``, with detailed routing at 81.6 minutes (slowed by the runs beside it) and a peak of 24.2 GB. It was stopped by hand when the ECO's stamp was written, since the preview above had shown the ECO of that commit to fail sign-off. The build folder is kept for the release of the ECO changes: only the ECO's stamp differs between the two commits.

In that folder, a first ``make`` of a later commit rewrote the global stage's stamp, because untimed global placement for CI had changed ``flow/global_place.tcl``. It was stopped before it wrote any database, the change was held back on main, and the stamp was written again by hand with the content of 6a22619's (equal to r14's) and a date before ``4_1_global.odb``. A clean clone of commit 5eb65c7 then ran the ECO's plan, repair, shift repair and check there (``make build/zws_top/7_1_eco.checked THREADS=8``, 19 minutes). Only the ECO's stamp had changed. Its change lists equal those of the test on r14 by MD5, and the check passed in both modes. The replay and sign-off were not run in this session.

Not run or not checked
----------------------

* Detailed routing and extraction were not run on r14a. The ECO's replay finished on r14 only on its retry, with two pins written in by the rule (the first from the release run's log); ``7_eco`` was timed only by ``flow/views.tcl`` in func mode, and the sign-off command ran on no layout of this flow after an ECO; only r14b's layout before any ECO was timed by it (``--only timing``).
* The shift-mode hold repair after the tree spends func setup: ``5_cts_shift_func`` reads -23.8 ps, which the global-route stage repairs. It keeps a setup margin of 0, and it was not changed.
* The eight staging SRAMs lead their registers by 81 to 98 ps at SS, more than the 40 ps that the specification allows for an SRAM, as in r12.
* Hops inside a leaf are longer than in the location order (53% more hop wire). No slew repair runs on the new scan nets before global route.
