First placements (r04, r05)
===========================

r04 ran timing-driven global placement on the r02 netlist at 342 x 177 um (52% starting utilization). The timing-driven passes repaired the whole netlist at each of their iterations, which took about 65 minutes at 101,000 cells, and the run then stopped at a Tcl error in the report step of the placement script (``place.tcl, 52 invalid command name "}"``), which was being edited at the time. No figures came out of it.

r05 placed the r03 netlist without the timing-driven mode and repaired slew, capacitance and fanout only (no repair_timing), in about 12 minutes on 4 threads. Every endpoint was constrained.

.. code-block:: text

   wns_clk_core -687.9 ps
   tns_clk_core -603333.2 ps
   wns_clk_rrb -317.6 ps
   wns_clk_reg 69.4 ps
   utilization 54.4%

The worst paths ran from the core reset synchronizer to the port handshake outputs, which had just been gated with the synchronized reset so that no valid or ready is high in the first instant of a reset. The synchronizer drives the reset of about 25,000 flops, so its buffer tree lay on the port paths. The port gates now come from a third reset stage of their own, which synthesis cannot merge with the main synchronizer.

The next groups were the descriptor cache's zone compare and slot flags (down to -597 ps, about 2,000 endpoints), the 256 slot-group flags between the group buffer manager and the cache (-444 ps), the manager's per-buffer state (-426 ps), the assigner's stall and skid path (-346 ps) and one through-bus endpoint (-318 ps). Most are a register that fans out to 256 comparators or flags spread over the die. They are being split by replicated registers and a registered merge, and the next placement will also run repair_timing.
