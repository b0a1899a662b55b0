Integration notes
=================

The block is delivered as one hard macro, ``zws_top``, placed between the host front end on its west side, the AXI interconnect and the flash scheduler on its east side, the register bus and the LDPC decoder to the north, and the flash channels and the tester to the south. The port and register behaviour is specified in :doc:`interface`, and the budgets and floorplan in :doc:`spec`.

Every figure on this page that comes from a layout names its run. The layout handed off is release 1.0, run r12 after its sixth ECO, which ``signoff run`` passes (runs r12-eco6 and r12-release, SIGNOFF PASS); two of the project's own flow checks, the layer RC correlation and the setup margin table, are still missed and listed in ``signoff/pending``. They judge the flow's estimates, not the layout. Run r10 was the first layout to GDS.

Instantiation
-------------

.. code-block:: systemverilog

   zws_top u_zws (
       .clk_core   (clk_core),
       .rst_core_n (rst_core_n),
       ...
   );

The macro is implemented with ``NUM_OPEN_ZONES`` at the top's default of 24, the value chosen in the specification (section Size estimate). You cannot override the parameter on the hard macro, because a different value needs a new implementation run.

Clocks and resets
-----------------

You supply three clocks that may be asynchronous to each other: ``clk_core`` at 850 MHz, ``clk_rrb`` at 800 MHz and ``clk_reg`` at 100 MHz. Each clock drives a tree of its own inside the block, and the timing model's arcs include that tree. The table gives the clock arrival at the block's registers after each clock pin, averaged over all registers of the clock, without OCV derate.

.. list-table:: Insertion delay from the clock pin to the registers (ps, release run r12-release, extracted)
   :header-rows: 1

   * - Clock
     - Clock sinks
     - SS mean (least to most)
     - TT mean
     - FF mean
   * - ``clk_core``
     - 24,182
     - 481.4 (410.0 to 587.9)
     - 368.8
     - 305.6
   * - ``clk_rrb``
     - 1,106
     - 457.3 (440.2 to 482.8)
     - 341.0
     - 274.5
   * - ``clk_reg``
     - 176
     - 472.6 (466.6 to 481.1)
     - 349.1
     - 276.7

The ``clk_rrb`` and ``clk_reg`` roots are delayed to the core tree's mean, so that shift, which clocks all three from one tester edge, sees one insertion delay. r10's trees were 527.7, 222.8 and 109.7 ps at SS. The figures come from ``scripts/clock_tree_report.tcl`` on r12's ``7_eco`` after its sixth ECO with the hand-off SPEF of each corner, one corner a session, in the clone of run r12-release; after the fifth and fourth ECOs the means were within 0.8 ps of these, and before the ECOs within 1.5 ps.

The port budgets below assume that your registers which talk to the block are clocked at the block's mean arrival. When you build your clock tree, balance those registers to the arrival at the block's clock pin plus the mean insertion delay of the table. The block's own constraints refer each port delay to the register nearest that mean, so the budgets hold only with that balance.

Each clock has its own active-low reset, which the block asserts asynchronously and releases two edges of its own clock after the port rises.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - Effect on the other domains
   * - ``rst_core_n``
     - ``clk_core``
     - 32 ``clk_core`` cycles (37.6 ns)
     - Register values are kept. A register access that needs the core waits for the core to leave reset. An access that reaches the core just before the reset may complete during the reset, with its effect cleared by it, or be carried out again after the reset.
   * - ``rst_rrb_n``
     - ``clk_rrb``
     - 4 ``clk_rrb`` cycles
     - None
   * - ``rst_reg_n``
     - ``clk_reg``
     - 4 ``clk_reg`` cycles
     - The core keeps the configuration that it copied at its last RESUME

``rst_core_n`` must be asserted together with the resets of the front end, the AXI interconnect and the flash scheduler ports that face the block. A burst or a response cut off on one side only cannot be recovered, and the next transfer after the reset would be taken as the rest of the old one. The register and through-bus domains can keep running through a core reset. Each reset acts on its own domain alone, so the three need no fixed order of release. The core stays halted after its reset until firmware writes RESUME, so ``rst_reg_n`` must be released before the firmware sequence below can start.

The reset ports are bounded inside the block to one core period (1,176 ps) from the pin to their synchronizers, with no hold check. The timing model gives each reset a release check only, because the assertion is asynchronous.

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

The interconnect must return one read beat for each read address. ``RLAST`` and ``RID`` are not read. Write responses may return in any order across IDs, and the block waits for every one of them. An error response to a descriptor read is handled like an uncorrectable descriptor but not counted. An error response to a descriptor write-back is ignored.

Flash scheduler
---------------

The flash scheduler receives program requests on ``prog_`` and returns buffers on ``prog_rel_``. It must keep to these rules:

* Read a group buffer from DRAM only between accepting its program request and sending its release. The block writes the buffer again soon after the release.
* Merge pSLC parts as the request says. When merge is set, units 0 to ``first unit - 1`` are in pSLC under the merge reference, and a pSLC request with merge set must combine the earlier part into its new reference.
* Name each pSLC part by its zone and spill reference together. The spill reference alone repeats across zones, and after a core reset.
* Release a buffer only after its request has been transferred. An earlier release is ignored, and the buffer stays held.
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

After an unplanned core reset, the descriptors in DRAM can be behind the appends that were already completed. Correct the descriptors of the affected zones in DRAM before you write RESUME. The spill fields of each zone's descriptor must name the pSLC part that the flash scheduler holds for the zone and waits to merge, with its reference and unit count, or have spill valid clear when it holds none. The block then never gives a new part the name of a waiting one. Neither kind of reset needs SPILL_REFERENCE to change.

Lowering GROUP_BUFFERS at a RESUME takes the buffers above the new count out of use. Such a buffer that still holds a group leaves the pool only at its release. To hand that DRAM to another user at once, lower the count at a RESUME after FLUSH_DONE, when every buffer is free.

Edges and pins
--------------

Signal pins are on M4 and M6 on the east and west edges, and on M5 and M7 on the north and south edges. The counts and spans below are read from the abstract of run r12 (``zws_top.lef``, written by ``make handoff HANDOFF_STEM=6_final``), with x and y from the block's lower left corner. They are the same as run r10's to within 0.1 um. The abstracts written from r12's layout after its third, fourth and fifth ECOs have the same pin counts by layer (M4 578, M5 619, M6 577, M7 618, and the supply pins on M8 and M9); their spans were not compared again.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Span (um)
     - Pins by layer
     - Clock
     - Faces
   * - West
     - ``cpl_``, ``s_axis_``, ``clk_core``, ``rst_core_n``, ``cmd_``
     - y 3.4 to 31.6, 32.1 to 144.2, 144.6, 145.1, 145.5 to 173.7
     - M4 197, M6 196
     - ``clk_core``
     - NVMe front end
   * - East
     - ``m_axi_``, ``prog_``, ``prog_rel_``
     - y 3.3 to 142.7, 142.9 to 173.8
     - M4 381, M6 381
     - ``clk_core``
     - AXI interconnect, flash scheduler
   * - North
     - ``clk_reg``, ``rst_reg_n``, ``reg_``
     - x 3.6, 4.4, 5.3 to 72.7
     - M5 317, M7 316
     - ``clk_reg``
     - Register bus
   * - North
     - ``rrb_out_``
     - x 80.9 to 295.0
     - (in the counts above)
     - ``clk_rrb``
     - LDPC decoder
   * - South
     - ``rrb_in_``, ``clk_rrb``, ``rst_rrb_n``
     - x 80.9 to 295.0, 187.7, 188.2
     - M5 302, M7 302
     - ``clk_rrb``
     - Flash channels
   * - South
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - x 3.8, 5.2, 6.6 to 38.8, 40.2 to 72.4
     - (in the counts above)
     - Tester, 100 MHz in shift
     - Tester

The read-return bus pins on the south and north edges lie in the same x span. Place the flash channel and LDPC decoder ends of the bus to line up with it.

Port budgets
------------

Every port is registered inside the block. Each interface has an external delay, which is the part of the cycle that you may use outside the block, and the block keeps the rest of the cycle after setup uncertainty for itself.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - External delay
     - Uncertainty
   * - West
     - ``cmd_``, ``s_axis_``, ``cpl_``
     - ``clk_core`` (1,176 ps)
     - 470 ps
     - 35 ps setup, 8 ps hold
   * - East
     - ``m_axi_``, ``prog_``
     - ``clk_core`` (1,176 ps)
     - 590 ps
     - 35 ps setup, 8 ps hold
   * - South, north
     - ``rrb_in_``, ``rrb_out_``
     - ``clk_rrb`` (1,250 ps)
     - 625 ps
     - 35 ps setup, 8 ps hold
   * - North
     - ``reg_``
     - ``clk_reg`` (10 ns)
     - 4 ns
     - 300 ps setup, 8 ps hold

The block's timing assumes that each input is driven by a BUFx4_ASAP7_75t_R and that each output drives 4 fF. Place a buffer or a register next to each pin on your side so that these hold. The minimum external delay is 0 on every port, so hold at the block's inputs rests on the balance of the clocks described above.

Tie ``scan_en`` and ``test_mode`` low in functional use. In shift, drive all three clock ports in phase at 100 MHz. ``test_mode`` then bypasses the reset synchronizers, so the tester controls every reset directly.

Scan
----

The block has full scan in 24 chains between ``scan_in[n]`` and ``scan_out[n]``, stitched by location after placement and stitched again along the clock tree, with the same flops and lengths. SDFH flops have only an inverted output, so a chain passes its data inverted or true depending on its length. Shift with ``scan_en`` and ``test_mode`` high and all three clocks in phase at 100 MHz.

.. list-table:: Scan chains (run r12, on r11's placement)
   :header-rows: 1

   * - Chains
     - Flops
     - Clock
     - Output
   * - 1, 6, 7, 14, 23
     - 1,057
     - ``clk_core``
     - inverted
   * - 0, 2, 3, 4, 5, 8, 9, 10, 11, 13, 15, 16, 17, 18, 19, 20, 22
     - 1,058
     - ``clk_core``
     - true
   * - 12
     - 1,104
     - ``clk_rrb``
     - true
   * - 21
     - 1,058
     - ``clk_core``, then ``clk_reg``
     - true

Chain 21 passes from ``clk_core`` to ``clk_reg`` through the one lockup latch, ``scan_lockup_21_1`` (DLLx1_ASAP7_75t_L), which holds the last ``clk_core`` bit for half a cycle. The chains are 4.3% apart in length, within the 5% limit. Reset synchronizers and the first stage of every data synchronizer are not on a chain. Shift simulation on the routed netlist of run r12 after its fifth ECO passes on all 24 chains, and every shift-mode timing check passes at SS, TT and FF (run r12-eco5).

Power
-----

The supply pins ``VDD`` and ``VSS`` are on M8 and M9, and you can connect your grid on either layer. Plan no chip-level signal routing over the block, because it uses M8 and M9 for its own grid and blocks every layer from M1 to M9 in the abstract.

.. list-table:: Supply pins (run r12, the same as r10)
   :header-rows: 1

   * - Layer
     - Direction
     - Shapes for each net
     - Width and pitch
     - Extent
   * - M9
     - vertical
     - 16
     - 1.6 um at 21.6 um, VDD 3.2 um east of VSS
     - y 2.151 to 174.969 um
   * - M8
     - horizontal
     - 8
     - 1.6 um at 21.6 um, VDD 3.2 um north of VSS
     - x 6.76 to 332.36 um (VSS), 7.96 to 335.56 um (VDD)

Inside the block the cells are fed by M1 and M2 rails, and a mesh on M5 (0.12 um at 10.8 um), M6 (0.288 um at 10.8 um) and M7 (0.544 um at 21.6 um) joins the rails to the M8 and M9 straps. M5 straps over the SRAMs connect to their M4 supply pins.

The static IR drop limit of 2.5% per rail (15.75 mV at SS) is measured from the block's M9 pins. Run r12 after its sixth ECO used 1.79% on VDD and 1.39% on VSS of it at 43.3 mW (sign-off ``ir`` and ``power``, runs r12-eco6 and r12-release). The drop in your grid up to the block's pins adds to the block's own and must fit in your own budget.

Hand-off views
--------------

``make handoff`` builds every view from the finished database of one run into ``handoff/`` beside it, and commits none of them. Each timing view is written in an OpenROAD session of its own, because with several corners loaded the model takes the slow clock-to-output at the fast corner too.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use
   * - GDS
     - ``zws_top.gds``
     - Layout for chip assembly. The SRAMs are abstracts without layout, because the kit has none.
   * - LEF
     - ``zws_top.lef``
     - Abstract with the signal pins on their edges, the supply pins on M8 and M9, and every layer from M1 to M9 blocked over the whole block
   * - Liberty
     - ``zws_top.SS.lib``, ``zws_top.TT.lib``, ``zws_top.FF.lib``
     - Timing model of the block in ``func`` mode
   * - Verilog netlist
     - ``zws_top.v``
     - Gate-level simulation and equivalence
   * - SPEF
     - ``zws_top.SS.spef``, ``zws_top.TT.spef``, ``zws_top.FF.spef``
     - Extracted parasitics of the block. The kit has one extraction rule set, so the three files hold the same values.
   * - SDC
     - ``zws_top.func.sdc``, ``zws_top.shift.sdc``
     - The block's constraints in ``func`` and ``shift`` as signed off. They source the sign-off tool's ``sdc.tcl`` for the mean-arrival reference pins.

The Liberty models are written from the func constraints with the port drivers and loads taken out, because ``write_timing_model`` would otherwise count the input driver into every input arc and count your load twice in every output table. Read them with propagated clocks once your clock tree is built. With ideal clocks, OpenSTA takes the block's own tree (the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of each clock pin) out of every arc, which times the block's registers as if they were clocked with yours.

``make handoff`` also checks the views:

* ``scripts/model_compare.tcl`` times up to six input and six output bits of every interface (``cmd_``, ``s_axis_``, ``cpl_``, ``m_axi_``, ``prog_``, ``prog_rel_``, ``rrb_in_``, ``rrb_out_``, ``reg_``) in the block itself on its extracted parasitics, then the same ports through the model in an empty top, and fails on any value more than 10 ps apart. It is run once on purpose on an SS model whose setup arcs of one port are moved by 40 ps, and that run must fail on exactly that value.
* ``scripts/integrator_check.tcl`` reads the kit's LEFs, the abstract and the model of one corner into an empty top with one instance of the block placed in it, links it, and times it with the block's func constraints.

.. list-table:: View checks (run r12-release, ``make handoff`` on ``7_eco`` after r12's sixth ECO)
   :header-rows: 1

   * - Corner
     - Model against block, largest gap
     - Early clock-to-output missing from the model, up to
     - Empty top, setup WNS (``clk_core``, ``clk_rrb``, ``clk_reg``)
     - Empty top, hold WNS
   * - SS
     - 0.37 ps
     - 316.9 ps
     - 183.6, 205.3, 5,420.9 ps
     - 163.2, 101.9, 95.9 ps
   * - TT
     - 0.36 ps
     - 239.1 ps
     - 286.1, 311.7, 5,510.3 ps
     - 117.3, 68.3, 64.0 ps
   * - FF
     - 0.33 ps
     - 191.9 ps
     - 334.4, 378.9, 5,563.4 ps
     - 92.7, 48.5, 44.9 ps

The views were made with ``make handoff`` from the layout after r12's sixth ECO, in the clone of the release run r12-release, and are byte for byte those made after run r12-eco6. After the fifth and fourth ECOs (runs r12-eco5 and r12-eco4) the gaps were the same to 0.01 ps. The views of r12 before its ECOs (``make handoff HANDOFF_STEM=6_final``) had gaps of 0.34 to 0.38 ps; on r10 the largest gaps were 5.7 to 7.3 ps. The damaged SS model failed on exactly its moved value (``cmd_data[0]``, gap +40.00 ps).

The comparison samples 71 ports at each corner and compares 109 setup, hold and late clock-to-output values. The empty top times the clocks ideally, and OpenSTA then removes the block's tree from each arc with the clock pin's clock-tree-path arcs (at SS, 411 to 621 ps for ``clk_core``) rather than with the mean arrival that the block's own constraints use. Its figures therefore show that the views link and time, and they are not the block's port slack, which sign-off reports on the block itself.

What the views do not cover
---------------------------

* The SRAM macros have a typical view only, and every arc through them carries a 10% derate at all corners. The block's own timing on paths into and out of the macros, and the power and IR drop figures that include them, are therefore estimates and not characterized values. Every port is registered, so the port arcs of the model end at flops and do not pass through a macro.
* The model has one clock-to-output arc for each output, with the late value. The block's early clock-to-output is shorter, by up to the figure in the table above, so hold at your registers that capture the block's outputs is optimistic when you time it with the model. Check those paths with the block's netlist and SPEF, or keep at least that much hold margin on them.
* The model carries no OCV derate. Your own derate on cell delays applies to its arcs.
* The model covers ``func`` mode only. Shift timing needs the block's netlist, SPEF and ``shift`` constraints.
* The 49 outputs that the block drives constant (``cpl_data[15:11]``, ``m_axi_awaddr[4:0]``, ``m_axi_araddr[4:0]``, ``m_axi_awlen[7]``, ``prog_data[1]`` and ``prog_data[127:96]``) have no arc. The unread inputs (``cmd_data[63:49]`` and ``m_axi_rdata[255:128]``) have none either, and neither have the scan ports, ``scan_en`` and ``test_mode``, which func mode holds static.
* The reset inputs have a release check only.
* The model holds no power or leakage figures.
* The abstract has no antenna figures for its pins, so nets that you connect to it can break the antenna rule in the GDS while a check on the abstract passes.
* The power figures used for the macros are the specified 1.5 mW and 0.8 mW, not the kit's own.
