Global route on the clock-tree database (r09)
=============================================

r09 routes the r08 database globally with ``make groute`` at 8 threads, from commit 4de1aa8. It routed without overflow in 273 s, on M2 to M7 with a 0.25 adjustment on every layer.

.. code-block:: text

   M2   1181067   428740   36.30%   0 / 0 / 0
   M3   1673874   641044   38.30%   0 / 0 / 0
   M4   1280768   425267   33.20%   0 / 0 / 0
   M5   1391164   286428   20.59%   0 / 0 / 0
   M6   1064887   391215   36.74%   0 / 0 / 0
   M7   1068873    61871    5.79%   0 / 0 / 0
   [INFO GRT-0018] Total wirelength: 1555173 um

The first attempt was stopped by hand after 45 minutes in hold repair, with no pass finished. A stack trace of the running process showed ``RepairHold::makeHoldDelay`` calling ``EstimateParasitics::updateParasitics``, which routed the changed nets again through ``FastRouteCore::run`` for every hold buffer. Hold is now repaired on placement estimates, and the changed nets are routed once at the end of incremental routing. That repair took 40 s for 790 endpoints.

.. list-table:: ``clk_core`` slack in ps, setup at SS and hold at FF
   :header-rows: 1

   * - Point
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - After the clock tree (r08)
     - -18.1
     - -18
     - -30.3
     - -1,095
   * - Routed globally, before repair
     - -267.9
     - -107,485
     - -96.1
     - -96,724
   * - After repair (r09)
     - -12.8
     - -123
     - -96.1
     - -88,971

The routed wires cost 250 ps of setup at first. The worst paths were long nets with slow transitions, such as ``smap_slot[7]`` driving an INVx2 (296 ps) and an AND3x1 (310 ps). ``repair_design`` buffered 118 such nets, and threshold-voltage swaps on 182 cells and upsizing of 25 took setup to +10.2 ps before the hold buffers. The stage ends at -12.8 ps, inside its -30 ps margin.

Hold is not repaired at this stage. The placement estimate, on which the hold repair ran, does not show the clock skew of the routed clock nets, and on the global-route estimate 96 ps remain at FF. The worst paths are scan shift paths from flops under a clock gate to ungated flops. For example ``u_staging.g_bank[3].g_half[1].u_sram.write_data[3]`` is clocked at 286 ps through the staging write gate and feeds the scan input of ``u_desc_cache.step[18]``, clocked at 452 ps. The ungated register tree starts behind six delay buffers (``delaybuf_115`` to ``delaybuf_120``), which the tree builder added to balance it against the clock-gate sinks, and it now arrives about 166 ps after the gated branches at FF. The hold misses are left to the ECO on the routed database, which repairs on the extracted parasitics. Balancing the gated branches against the register tree in the clock-tree stage is the fix for a later run.
