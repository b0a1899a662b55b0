Synthesis at full size (r01 to r03)
===================================

The first synthesis of the complete RTL (``make synth``, Yosys with read_slang, flat, ABC over LVT, RVT and SLVT for 1176 ps) gave far more cells than planned.

.. list-table::
   :header-rows: 1

   * - Run
     - ``NUM_OPEN_ZONES``
     - Cells
     - Flops
     - SLVT
   * - r01-synth-z32
     - 32
     - 116,599
     - 25,165
     - 11.1%
   * - r02-synth-z24
     - 24
     - 101,181
     - 24,825
     - 9.1%
   * - r03-synth-z24-split
     - 24
     - 101,722
     - 25,025
     - 9.3%

The flops come mostly from state that the specification requires in flops: the descriptor cache holds 256 zone tags with valid, dirty, context, full, recently-used flags and an in-flight count per slot (about 9,600 flops), the group buffer manager holds per-buffer state, write times and the per-slot group flags (about 3,000), and ingress holds 32 queued commands with their zones (about 2,600). Each flop with an enable costs a multiplexer as well, since no ASAP7 flop has one, and each DFFHQN needs an inverter on its output. ``NUM_OPEN_ZONES`` was set to 24, the bound nearest the 48,000-cell plan. The count is still about twice the plan, so the planned size in the specification was corrected to the measured one rather than cutting function.

r02 was timed in OpenSTA on the synthesized netlist with the functional SDC and no wire load. The worst endpoints were the spill victim scan (``u_spill.best_key``, -471 ps, a 16-bit subtract, a 17-bit compare and a select in one cycle), the descriptor fill address (-74 ps), the cache's spill map slot (-56 ps) and the assigner's write pointer loop (-53 ps, 48 endpoints).

The RTL was changed: the spill scan computes its age key in one cycle and compares in the next, the cache registers its 256-way zone compare as 16 group hits before the merge, the descriptor addresses are summed every cycle by a carry-select adder, and the assigner selects the matching context in C1 and forwards C2's write-back into that selection, so that C2 only adds and compares. The C2 loop still closes in one cycle and the append still reaches the tag SRAM at the fourth edge after its command (the formal proof in ``formal/`` was run again and passed at ``NUM_OPEN_ZONES`` 4). r03 met timing without wires, with +164 ps on the worst path.
