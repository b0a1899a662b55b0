Run r13: third attempt at the setup margin table
================================================

Run r13 is the third attempt at requirement 4, the setup margin table, after r11 and r12. It changes the flow from placement to global route at the causes that a diagnosis of r12 found, and it ran from placement to the finished layout and its extraction. It was not signed off. The change is ``runs/r13-margin-attempt.patch`` against commit c63eb00, and it became the starting point of the flow on main for run r14.

Diagnosis of r12
----------------

r12 held +56.0, +6.9 and -135.2 ps on ``clk_core`` after placement, the tree and global route, against margins of 100, 250 and 35 ps. Two losses make the misses.

From placement (+56.0 ps) to the built tree before repair (-134.3 ps), the worst paths are clock-gating checks. On ``u_assigner.c2[10]`` to ``u_assigner.g_context[21].u_update_gate.u_icg/ENA`` the launching register is clocked at 507 ps and the gate at 351 ps, so the check loses about 157 ps that ideal clocks at placement never show.

From the tree stage after repair (+6.9 ps) to the first global-route estimate (-312.0 ps), the loss was measured on ``5_cts_shift.odb``, the netlist that global route read, in one OpenROAD session for each estimate:

.. list-table:: ``clk_core`` setup on ``5_cts_shift.odb`` at SS (ps)
   :header-rows: 1

   * - Estimate
     - WNS
     - TNS
     - Failing endpoints
   * - Placement (the tree stage's estimate)
     - -9.8
     - -13.1
     - 3
   * - Global route, layer values
     - -243.8
     - -100,138.7
     - 1,267
   * - Global route, density-scaled
     - -312.0
     - -141,547.9
     - 1,691
   * - Placement, one signal and clock value fitted to the density estimate
     - -67.9
     - -10,874.6
     - 593

On the 300 worst paths, 196 ps of the 343 ps mean loss is cell delay and 128 ps wire delay, and only 19 ps is clock. Of the wire growth, 72% is on long nets whose pins lie over the staging SRAM row, where M2 to M4 are blocked and global route must detour: their wire capacitance is 1.41 times the placement estimate's, against 1.14 times elsewhere. One fitted value for every net recovers 58 of the 302 ps, because it cannot follow those detours. 1,462 of the 1,691 failing endpoints start at ``u_desc_cache.step[4]``, whose cone received a 96 ps hold cell (``hold22515``, HB4xp67) from the tree stage's hold repair. That repair took the tree stage's setup from +100.0 to +6.9 ps. The third loss came at global route, where setup reached +60.4 ps on the routes and hold repair then took three endpoints to -135.2 ps.

Changes
-------

* Placement clocks each clock gate's clock pin early by the lead that r12's tree gave it (``set_clock_latency`` on the ``ICGx*`` clock pins, held at zero on their gated outputs), 143 ps on ``clk_core`` and 205 ps on ``clk_rrb``. The lead is the mean late register clock arrival minus each gate's early arrival on r12's balanced tree at SS (``clk_core``: 491 gates, mean 143.4 ps, 118.8 to 204.8 ps). One value a clock was taken, because a value for each gate brought r12's placement only 24 ps closer to its tree (-41.1 against -17.1 ps, with -134.3 ps at the tree) and would name r12's instances.
* The tree stage repairs setup on a trial global route instead of the placement estimate. It routes with the global-route stage's layer adjustments, reads the density-scaled estimate, and repairs setup to the table's margin in up to three rounds, each judged on a fresh estimate of the rerouted nets. The cap of 100 ps is gone. The trial's guides are cleared before the database is written, and the global-route stage routes again from scratch.
* Hold repair at the tree and global-route stages refuses delay cells that take setup under the stage's margin (``repair_timing -hold -setup_margin``). The shift-mode repairs keep a setup margin of 0.
* The global-route stage judges its setup rounds on the density-scaled estimate, with the table's margin as the target and no 25 ps allowance.
* The table is derived again from r12 for this flow, since the tree stage now reports on routed estimates:

.. list-table:: Margin table of r13 (ps)
   :header-rows: 1

   * - Stage
     - ``clk_core``
     - ``clk_reg``
     - ``clk_rrb``
     - Derived from
   * - Placement
     - 120
     - 15
     - 10
     - r12's placement timed with the gate leads (-17.1, 5,460.9 and 177.8 ps) against its tree before repair (-134.3, 5,447.5 and 168.7 ps), rounded up
   * - Tree
     - 40
     - 15
     - 0
     - r12's shift-mode hold cells (16.7 ps) and 20 ps, not measured, for the route from scratch after the trial route
   * - Global route
     - 35
     - 0
     - 0
     - unchanged: r10's loss up to extraction (r12 gained 19.4 ps)

Results
-------

The run used the synthesis, floorplan, scan and power grid of r12-rebuild, and ran ``make place``, the tree, the global route and both shift-mode repairs at 8 threads.

.. list-table:: ``clk_core`` setup at SS, func (ps)
   :header-rows: 1

   * - Report
     - r12 WNS
     - r12 TNS
     - r13 WNS
     - r13 TNS
   * - ``4_place``
     - +56.0
     - 0
     - +35.1 (with the gate leads)
     - 0
   * - ``5_cts_tree``
     - -134.3
     - -2,557.5
     - -56.9
     - -523.3
   * - ``5_cts_trial``
     - -
     - -
     - -279.3
     - -226,190.8
   * - ``5_cts``
     - +6.9 (placement estimate)
     - 0
     - -96.6 (density-scaled)
     - -499.8
   * - ``6_1_grt_routed``
     - -312.0
     - -141,547.9
     - -129.6
     - -17,626.6
   * - ``6_1_grt``
     - -135.2
     - -231.3
     - +15.1
     - 0

The tree stage's rounds read -279.3, -150.4 and -96.6 ps on the rerouted estimate, while repair's own figure read +28.8, +42.8 and +42.0 ps each time, because the nets that it changes fall back to the placement estimate. The global-route stage's rounds read -124.9, -37.6 and -12.4 ps and ended at +15.1 ps, with no overflow. The cell count after global route is 134,647 (r12: 133,510), utilization 57.1% (56.9%). The tree stage took 32 minutes (r12: 13) and global route 29 minutes (20).

Hold got worse at the tree stage and stayed worse at global route:

.. list-table:: ``clk_core`` hold WNS at SS and FF (ps)
   :header-rows: 1

   * - Report
     - r12
     - r13
   * - ``5_cts``
     - +5.2, -12.6
     - -94.1, -92.5 (TNS at FF -11,963.9)
   * - ``6_1_grt``
     - +10.7, -5.3
     - -18.7, -7.8

The margin check on this build folder (``tclsh scripts/margin_check.tcl build/zws_top`` with the r13 table):

.. code-block:: text

   margin_check: FAIL: 4_place clk_core WNS 35.1 ps, margin 120.0 ps
   margin_check: FAIL: 5_cts clk_core WNS -96.6 ps, margin 40.0 ps
   margin_check: FAIL: 6_1_grt clk_core WNS 15.1 ps, margin 35.0 ps
   margin_check: FAIL: 3 problems

From placement to the tree, ``clk_core`` lost 92.0 ps (within 120), but ``clk_reg`` lost 26.3 ps and ``clk_rrb`` 37.3 ps, more than their new margins. From the tree to the first global-route estimate, ``clk_core`` lost 33.0 ps (within 40).

Detailed routing and extraction
-------------------------------

After this record was first written, the same build folder was routed in detail and finished (``make build/zws_top/6_final.odb build/zws_top/6_final.SS.spef build/zws_top/6_final.FF.spef THREADS=8`` in the r13 clone). The router took 98.1 minutes at a peak of 24.2 GB and ended with no violation (52,310, 7,652, 5,364, 127, 1 and 0 in its passes). The finished layout has 124,425 cells. The flow's own extraction at SS and FF (``make`` of each corner's SPEF, one corner a session) reads, before any ECO:

.. list-table:: Extraction of ``6_final``, func (ps)
   :header-rows: 1

   * - Figure
     - r12
     - r13
   * - ``clk_core`` setup WNS
     - -115.8
     - +6.9
   * - ``clk_core`` setup TNS
     - -270.0
     - 0
   * - ``clk_core`` hold WNS at SS
     - +9.9
     - -6.4 (TNS -8.5)
   * - ``clk_rrb`` hold WNS at SS
     - -6.6
     - +11.5
   * - ``clk_core`` hold WNS at FF
     - -1.9
     - -1.1 (TNS -4.2)
   * - ``clk_rrb`` hold WNS at FF
     - -4.1
     - +6.0

So global route lost 8.2 ps up to extraction on ``clk_core``, within its 35 ps margin, and r13's layout meets setup at SS on the flow's extraction before any ECO, where r12's missed by 115.8 ps and needed six ECOs. Its remaining misses are hold. ``signoff run`` and the ECO were not run on it.

Diagnosis and what is left
--------------------------

The attempt moved the global-route miss from -135.2 to +15.1 ps and took the global-route estimate's TNS from -141,548 to -17,627 ps, so the estimates of the stages now agree far better. It still holds the table at no stage:

* Placement has no setup repair, so it cannot keep 120 ps; r11 found that repair after legalization made no progress on this netlist.
* Hold repair with a setup margin still damages setup once the design's worst slack is under the margin: the tree stage's worst path, ``u_desc_cache.step[3]`` to ``u_descriptors.u_macro``, carries ``hold20813`` (HB4xp67, 135 ps) at -96.6 ps and would read about +38 ps without it. A setup round after hold repair was not tried.
* The tree stage's setup rounds converge slowly, because repair times the nets that it changes on the placement estimate.
* The tree stage now leaves 92.5 ps of hold at FF to the later stages, and global route ends with -18.7 ps at SS.

Not run: the ECO and sign-off on this flow. The 20 ps in the tree's margin is not measured. Note that the tree stage of r13 reports on the density-scaled estimate and r12's on the placement estimate, so those two rows do not compare like for like.
