Timing-driven placement with a late shift enable (r07)
======================================================

r07 is the continuous-integration flow on a clean clone of commit 2fe4f70, 8 threads, with the early check repeated on its database under the functional SDC of commit b8fbf5f, whose only change removes exceptions that matched no path. The RTL is that of r06. The flow change that matters is that global placement runs in its timing-driven mode again. The core height is now rounded to the nearest row, which left the outline unchanged here.

r04 had shown why the timing-driven mode was slow: every timing-driven pass ran repair_design over the whole netlist, and the shift enable, a constant in the functional mode, reached 25,000 scan flops on one net. The scan flop swap now leaves the SE pins open, and after stitching the placement connects them through one BUFx4 for each 10 um bin of at most 32 flops (1,080 buffers). The whole flow from synthesis through the floorplan check then took about 40 minutes beside the sign-off function checks.

.. code-block:: text

   wns_clk_core 31.7 ps
   tns_clk_core 0.0 ps
   wns_clk_rrb 204.2 ps
   wns_clk_reg 5348.9 ps
   utilization 52.7%
   scan: 25423 flops in 24 chains of 1057 to 1104, 1 lockup latches

.. list-table:: Placed slack at SS with 5% OCV and scan flops (ps)
   :header-rows: 1

   * - Clock
     - r06, wire-length placement
     - r07, timing-driven placement
   * - ``clk_core``
     - -464 (TNS -604,183)
     - +31.7 (TNS 0)
   * - ``clk_rrb``
     - +64
     - +204
   * - ``clk_reg``
     - +5,324
     - +5,349

The placed design is within the entry condition for the first full run (no worse than -59 ps on ``clk_core``). The figures are before the clock tree and rest on the typical-only SRAM views with their 10% derate. The core reset tree, which dominated r06, is now buffered by the timing-driven repair within the cycle, so the per-unit reset stage planned after r06 is not needed for placement.

The first attempt of this run failed the early sign-off check: two bounds written for lockup-latch crossings from ``clk_core`` to ``clk_rrb`` and from ``clk_rrb`` to ``clk_reg`` matched no path, because the timing-driven positions gave ``clk_rrb`` a chain of its own and left one lockup latch, between ``clk_core`` and ``clk_reg``, which the handshake bounds already cover. They were removed, and the early check on the r07 database then passed (sdc, constrained, exceptions, taps).
