Integration notes
=================

The block is delivered as one hard macro, ``zws_top``, placed between the host front end on its west side, the AXI interconnect and the flash scheduler on its east side, the register bus and the LDPC decoder to the north, and the flash channels and the tester to the south. The port and register behaviour is specified in :doc:`interface`, and the budgets and floorplan in :doc:`spec`.

Instantiation
-------------

.. code-block:: systemverilog

   zws_top #(
       .NUM_OPEN_ZONES(32)
   ) u_zws (
       .clk_core   (clk_core),
       .rst_core_n (rst_core_n),
       ...
   );

``NUM_OPEN_ZONES`` sets the number of open-zone contexts held in flops, and with it most of the block's area. Values from 24 to 40 are accepted, and 32 is planned. The hand-off views are built at the value in the top's default, so a different value needs a new implementation run.

Clocks and resets
-----------------

You supply three clocks that may be asynchronous to each other: ``clk_core`` at 850 MHz, ``clk_rrb`` at 800 MHz and ``clk_reg`` at 100 MHz. Each has its own active-low reset, which the block synchronizes internally. The minimum length of each reset is given in :doc:`interface`.

``rst_core_n`` must be asserted together with the resets of the front end, the AXI interconnect and the flash scheduler ports that face the block. A burst or a response cut off on one side only cannot be recovered, and the next transfer after the reset would be taken as the rest of the old one. The register and through-bus domains can keep running through a core reset.

AXI4 master
-----------

The AXI4 master issues only full-width INCR write bursts with every byte enabled and single-beat reads with ID 0. The signals that would carry these fixed values are not ports, so you must tie them at the interconnect:

.. list-table::
   :header-rows: 1

   * - Signal
     - Tie to
   * - ``AWSIZE``, ``ARSIZE``
     - 5 (32 bytes)
   * - ``AWBURST``, ``ARBURST``
     - INCR
   * - ``WSTRB``
     - All ones
   * - ``ARLEN``
     - 0
   * - ``ARID``
     - 0

The interconnect must return one read beat for each read address. ``RLAST`` and ``RID`` are not read. Write responses may return in any order across IDs, and the block waits for every one of them.

Flash scheduler
---------------

The flash scheduler receives program requests on ``prog_`` and returns buffers on ``prog_rel_``. It must keep to these rules:

* Read a group buffer from DRAM only between accepting its program request and sending its release. The block writes the buffer again soon after the release.
* Merge pSLC parts as the request says. When merge is set, units 0 to ``first unit - 1`` are in pSLC under the merge reference, and a pSLC request with merge set must combine the earlier part into its new reference.
* Always release every buffer that a request names, for QLC and pSLC requests alike. A buffer that is never released is lost to the block, and once every buffer is held the drain stops.
* Finish or drop every request from before a core reset before firmware writes RESUME, because RESUME after a core reset frees every group buffer.

Firmware sequence
-----------------

After power-up, and after any core reset, the block is halted and ``cmd_ready`` is low.

#. Write DESC_BASE_LO and DESC_BASE_HI with the address of the descriptor table.
#. Write GROUP_BASE_LO and GROUP_BASE_HI with the address of the group buffers.
#. Write GROUP_BUFFERS with the number of 64 KiB group buffers reserved in DRAM.
#. Write RESUME to CONTROL. The block copies the three settings and starts taking commands.

Before a planned core reset, write FLUSH and wait for FLUSH_DONE in STATUS. The flush writes every zone's state to its descriptor in DRAM and sends a pSLC request for every partial group. The address and buffer registers keep their values through a core reset, so after the reset a RESUME alone restarts the block.

After an unplanned core reset, the descriptors in DRAM can be behind the appends that were already completed. Correct the descriptors of the affected zones in DRAM before you write RESUME.

Edges and pins
--------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Faces
   * - West
     - ``cmd_``, ``s_axis_``, ``cpl_``, ``clk_core``, ``rst_core_n``
     - ``clk_core``
     - NVMe front end
   * - East
     - ``m_axi_``, ``prog_``, ``prog_rel_``
     - ``clk_core``
     - AXI interconnect, flash scheduler
   * - North
     - ``reg_``, ``clk_reg``, ``rst_reg_n``
     - ``clk_reg``
     - Register bus
   * - North
     - ``rrb_out_``
     - ``clk_rrb``
     - LDPC decoder
   * - South
     - ``rrb_in_``, ``clk_rrb``, ``rst_rrb_n``
     - ``clk_rrb``
     - Flash channels
   * - South
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - Tester, 100 MHz in shift
     - Tester

The block's timing assumes that each input is driven by a BUFx4_ASAP7_75t_R and that each output drives 4 fF. Place a buffer or a register next to each pin on your side so that these hold, and keep your own logic within the external delay of each edge given in :doc:`spec`.

The read-return bus pins on the south and north edges lie in the same x span, across the middle of the block (x 60 to 250 um). Place the flash channel and LDPC decoder ends of the bus to line up with it.

Tie ``scan_en`` and ``test_mode`` low in functional use. In shift, drive all three clock ports in phase at 100 MHz. ``test_mode`` then bypasses the reset synchronizers, so the tester controls every reset directly.

Power
-----

The supply pins are on M9. The block uses M8 and M9 for its own grid and M1 to M7 for signals, so plan no chip-level signal routing over it. The static IR drop limit of 2.5% per rail is measured from the block's M9 pins. The drop in your grid up to those pins adds to it and must fit in your own budget.

Hand-off views
--------------

The Makefile builds every hand-off view from the final routed database of one run. Which of them exist in a checkout depends on the stage that its build reached, and the README states whether the block is signed off.

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - Layout for chip assembly
   * - LEF
     - Abstract with pins and blockages for placement and routing
   * - Liberty
     - Timing model of the block
   * - Verilog netlist
     - Gate-level simulation and equivalence
   * - SPEF
     - Extracted parasitics of the block
   * - SDC
     - The block's constraints in ``func`` and ``shift``

The SRAM macros have a typical view only, and every arc through them carries a 10% derate at all corners. The block's own timing on paths into and out of the macros, and the power and IR drop figures that include them, are therefore estimates and not characterized values. The power figures used for the macros are the specified 1.5 mW and 0.8 mW, not the kit's own. Every port is registered, so the port arcs of the Liberty model end at flops and do not pass through a macro.
