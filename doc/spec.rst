Specification
=============

The zoned write staging unit (``zws_top``) sits between the NVMe front end and the DRAM of a QLC SSD controller. It takes zone-append commands and their data, gives each append its zone's write pointer, and holds the data in a 32 KiB buffer until every 4 KiB unit has been written to its zone's page-group buffer in DRAM. It then asks the flash scheduler to program each full QLC group, and it spills a partial group to pSLC when open zones outnumber the DRAM group buffers. A 552-bit read-return bus from the flash channels to the LDPC decoder passes through the block on its own clock.

The block is implemented flat on ASAP7 at 850 MHz, with about 102,000 standard cells and 13 SRAM macros (the plan's 48,000 is corrected below). It moves one 256-bit beat per cycle, which is 128 cycles per 4 KiB unit or 27.2 GB/s, and the assigner takes one append per cycle. The sustained workload run of the testbench prints both figures, and they must not exceed 128.5 for ``cycles_per_4k`` and 1.0 for ``cycles_per_append``.

What is seen at the ports and registers is specified in :doc:`interface`, and the units and their internal interfaces in :doc:`microarchitecture`. All timing figures below are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV.

Clocks and modes
----------------

The block has two modes. In ``func`` the three clocks run at their own rates and are asynchronous to each other. In ``shift`` the tester drives all three clock ports in phase at 100 MHz, and the shift constraints time them as one group.

.. list-table::
   :header-rows: 1

   * - Clock
     - Edge
     - Period in ``func``
     - Period in ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_core``
     - west
     - 1176 ps (850 MHz)
     - 10 ns
     - 35 ps
     - 8 ps
   * - ``clk_rrb``
     - south
     - 1250 ps (800 MHz)
     - 10 ns
     - 35 ps
     - 8 ps
   * - ``clk_reg``
     - north
     - 10 ns (100 MHz)
     - 10 ns
     - 300 ps
     - 8 ps

Note that ``clk_reg`` keeps its 300 ps of setup uncertainty in ``shift`` as well. In ``func``, ``scan_en`` and ``test_mode`` are held at 0 by case analysis, and ``scan_out`` is a false path because it is observed only in ``shift``.

Only ``clk_reg`` and ``clk_core`` exchange signals. The through-bus has no path to or from either of the other clocks.

.. list-table:: Clock-domain crossings
   :header-rows: 1

   * - Crossing
     - Scheme
     - Constraint
   * - ``clk_reg`` to ``clk_core`` and back
     - Request/acknowledge handshake. The request and acknowledge pass through two-flop synchronizers (``zws_sync``), and the handshake holds address and data stable until they are taken.
     - ``set_max_delay`` of one core period (1176 ps) on every crossing path
   * - ``clk_rrb`` with ``clk_core`` or ``clk_reg``
     - None, there is no path
     - Asynchronous clock groups
   * - Reset ports to their synchronizers
     - Asserted asynchronously, released synchronously by ``zws_reset_sync``
     - ``set_max_delay`` of one core period and ``set_false_path -hold``

A crossing's data is launched with its request and taken at least one destination edge after the synchronized request is seen. Bounding every crossing path to one core period therefore keeps the data stable at the capture edge in both directions. Each reset enters only its own synchronizer. The minimum reset lengths and the effect of each reset alone are given in :doc:`interface`.

Timing budgets
--------------

An external delay is the part of the cycle used outside the block. Every port is registered inside the block, so the rest of the cycle, after setup uncertainty, is left for the wire and buffering between the pin and its port register and for that register's own setup or clock-to-output. Inputs and outputs have the same budget. Every input is driven by a BUFx4_ASAP7_75t_R and every output drives 4 fF, in both modes.

.. list-table:: Port budgets
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - External delay
     - Left inside the block
   * - west
     - ``cmd_``, ``s_axis_``, ``cpl_``
     - ``clk_core``
     - 470 ps
     - 1176 - 470 - 35 = 671 ps
   * - east
     - ``m_axi_``, ``prog_``
     - ``clk_core``
     - 590 ps
     - 1176 - 590 - 35 = 551 ps
   * - south, north
     - ``rrb_in_``, ``rrb_out_``
     - ``clk_rrb``
     - 625 ps
     - 1250 - 625 - 35 = 590 ps
   * - north
     - ``reg_``
     - ``clk_reg``
     - 4 ns
     - 10,000 - 4,000 - 300 = 5,700 ps
   * - all, in ``shift``
     - every port
     - all three at 10 ns
     - 4 ns
     - 10,000 - 4,000 - 35 = 5,965 ps (5,700 ps on ``reg_``)

Port registers are placed next to their pins. Their clock arrival must be within 5% of the period of the mean arrival over the port registers of that clock, which is 59 ps for ``clk_core``, 62.5 ps for ``clk_rrb`` and 500 ps for ``clk_reg``.

.. list-table:: Register-to-register budgets
   :header-rows: 1

   * - Path
     - Budget
     - Derivation
   * - Core register to register
     - 1,141 ps
     - 1176 - 35
   * - Through-bus stage 1 to stage 2
     - 1,215 ps
     - 1250 - 35, against about 100 um of unbuffered M5 or M7 (about 20 ps)
   * - Register domain
     - 9,700 ps
     - 10,000 - 300
   * - Assigner select, add and compare loop (C2)
     - about 1,050 ps
     - (1176 - 35 - 30) / 1.05 = 1,058 ps, with 30 ps of SDFH setup and the 5% late derate
   * - SRAM read to the first register
     - 871 ps
     - 1176 - 35 - 218 x 1.10 - 30, with the macro's 10% derate
   * - Register to SRAM input
     - 1,086 ps
     - 1176 - 35 - 50 x 1.10
   * - SEC-DED decode
     - 1,141 ps
     - A whole cycle after the registered SRAM or AXI data

The C2 loop is the critical path of the block. It selects the matching context's write pointer and remaining space by AND-OR, adds and compares a 16-bit length against 24-bit fields, and writes the result back in the same cycle. This is what lets same-zone appends issue back to back without a bypass, so the loop must not be split across cycles.

The output of every SRAM is registered next to its bank, so the 871 ps above is mostly slack. Hold at the SRAM inputs is the harder side. The macro needs 50 x 1.10 = 55 ps of hold plus 8 ps of uncertainty, and at the fast corner a channel register's clock-to-output falls short of that by about 25 ps. Each of the 1,411 SRAM input pins therefore needs a small delay. To keep that delay small, each SRAM clock pin is connected to the same clock-tree leaf as its channel registers, so that skew does not add to it.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Area (um\ :sup:`2`)
     - Wrapper
   * - Staging
     - fakeram_256x128
     - 8
     - 16.72 x 84.0
     - 8 x 1,404.48 = 11,235.84
     - ``zws_sram_256x128``
   * - Descriptors
     - fakeram_256x64
     - 2
     - 16.72 x 42.0
     - 2 x 702.24 = 1,404.48
     - ``zws_sram_256x64``
   * - Page groups
     - fakeram7_128x64
     - 1
     - 16.72 x 21.6
     - 361.15
     - ``zws_sram_128x64``
   * - In-flight tags
     - fakeram7_256x34
     - 1
     - 8.93 x 42.0
     - 375.06
     - ``zws_sram_256x34``
   * - Spill map
     - fakeram7_256x32
     - 1
     - 8.36 x 42.0
     - 351.12
     - ``zws_sram_256x32``
   * - Total
     -
     - 13
     -
     - 13,727.65, about 13,730
     -

All macros are single-port, with 218 ps clock-to-output and 50 ps setup and hold. They have a typical view only, so they carry a 10% derate at every corner, and any figure that rests on them is an estimate. Their signal pins are on M4 along one side edge, and they block M1 to M4. The kit ships an empty simulation stub for fakeram7_128x64, so the project provides its own model for the testbench.

Floorplan
---------

Size estimate
~~~~~~~~~~~~~

The plan estimated 48,000 cells, about 13,500 of them flops. The first synthesis of the complete RTL (run r01 in ``runs/``) gave 116,599 cells at ``NUM_OPEN_ZONES`` 32, because the descriptor cache, the group buffer manager and ingress keep far more state in flops than the estimate allowed for (see the run record). ``NUM_OPEN_ZONES`` is therefore 24, the accepted value nearest the plan, and the planned size is corrected to the measured one. The outline follows from it and is fixed at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells (r06, frozen RTL)
     - 103,751, of them 25,433 flops
   * - Cell area with scan flops (r07 floorplan)
     - 16,943 um\ :sup:`2`
   * - Cells and macros
     - 16,943 + 13,728 = 30,671 um\ :sup:`2`
   * - Core at 52% utilization
     - 30,671 / 0.52 = 58,983 um\ :sup:`2`
   * - Core outline at 2:1
     - height (58,983 / 2)\ :sup:`1/2` = 171.7 um, rounded to rows and tracks as 341.712 x 172.800 um, with a die of 346.032 x 177.120 um

RTL freeze
~~~~~~~~~~

The RTL is frozen from commit 75e95b8 on. Its last change was made before run r06. From here on, an RTL change needs a reason from a report, a review or a failing test, and its commit names that reason.

The frozen netlist fixes the outline, which the floorplan script (``flow/floorplan.tcl``) derives from the 52% starting utilization:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 346.032 x 177.120 um (61,289 um\ :sup:`2`)
   * - Core
     - 341.712 x 172.800 um (59,048 um\ :sup:`2`)
   * - Utilization on the frozen netlist, cells with scan flops and macros over the core
     - 51.9% (``build/zws_top/2_1_floorplan.rpt``, run r07)

The regions below were planned at 285 x 143 um and are scaled with the outline by the floorplan script, which derives every coordinate from the core size.

Regions
~~~~~~~

Data flows from west to east, and the floorplan follows it. The outline is a 2:1 rectangle, wider east-west.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - West
     - 0 to 60
     - 0 to 143
     - Ingress, the assigner and its contexts, the descriptor cache with its zone tag store, the descriptor and tag macros
   * - Staging row
     - 60 to 250
     - 29 to 113
     - The four staging banks and their channel registers
   * - South band
     - 60 to 250
     - 0 to 29
     - Write and read buses, through-bus stage 1
   * - North band
     - 60 to 250
     - 113 to 143
     - Write and read buses, through-bus stage 2
   * - East
     - 250 to 285
     - 0 to 143
     - Drain, AXI master, spill controller, the page-group and spill map macros

The west region holds everything that an open or a completion touches, because every append starts there and descriptor fills are rare.

Each staging bank is a pair of 256x128 macros. The west macro of a pair is mirrored, so the pins of both face a 12 um channel between them, and the channel holds that bank's write and read registers. A pair is 2 x 16.72 + 12 = 45.44 um wide, and the four pairs take 181.76 um of the 190 um row. The remaining 8.24 um is spread as gaps between the pairs and is covered by placement blockages, to avoid slivers of rows.

The small macros are placed flush with the north and south core edges, so that no short rows are left beside them, with their pins facing their controllers. The descriptor and tag macros are at the west end and the page-group and spill map macros at the east end.

The 256-bit write bus runs from the west region into the channels, and the 256-bit read bus from the channels to the east region. Both run in the bands above and below the row, and on M6 over the macros, where 84 / 0.064 = 1,312 horizontal tracks cross the row.

Through-bus
~~~~~~~~~~~

The read-return bus crosses the write path between the staging banks and the east edge, so the two compete for tracks between the macros. To avoid that, the through-bus pins on the south and north edges span the staging row in x, away from the bank channels, and its 552 wires run north-south on M5 and M7 over the macros, where no cell needs those tracks. The eight staging macros are 8 x 16.72 = 133.76 um wide in total, which gives 2,786 M5 and 2,090 M7 tracks over them, so the bus takes about 11% of them and leaves room for the M5 power straps.

Stage 1 is placed in the south band and stage 2 in the north band, by region. Each stage is 552 SDFH flops, about 552 x 0.36 = 200 um\ :sup:`2`, in a band of about 190 x 29 = 5,510 um\ :sup:`2`.

Pins
~~~~

Pins are on M4 and M6 on the east and west edges, and on M5 and M7 on the north and south edges. The capacity below is at one pin every four tracks on both layers.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Span (um)
     - Capacity at four tracks
   * - West
     - 393
     - 143
     - 744 + 558 = 1,302 (143 / 0.192 and 143 / 0.256)
   * - East
     - 762
     - 143
     - 1,302
   * - North, through-bus
     - 552
     - 190 - 4 x 12 = 142
     - 739 + 554 = 1,293
   * - South, through-bus
     - 552
     - 142
     - 1,293

The other 81 pins on the north edge (register port, ``clk_reg`` and ``rst_reg_n``) and 52 on the south edge (``clk_rrb``, ``rst_rrb_n`` and the scan pins) are placed outside the staging row's span.

Power grid
----------

Standard-cell rails are on M1 and M2, with straps on the lower layers where the IR budget needs them. M5 straps over the macros connect to their M4 supply pins. M8 and M9 carry power only, and the block's supply pins are on M9. Every cell is within 30 um of a tap.

Static IR drop must stay within 2.5% per rail at SS, which is 0.025 x 0.63 V = 15.75 mV on VDD and on VSS separately. The macro load is specified as 1.5 mW for each 256x128 macro and 0.8 mW for every other macro, 8 x 1.5 + 5 x 0.8 = 16.0 mW in total. The standard-cell power comes from the activity of the sustained workload run.

The sign-off power check adds the specified macro power to whatever each macro's Liberty view states, and the kit's views already carry about 2.4 mW each at 850 MHz. The technology set-up therefore makes a build-time copy of each macro view with its internal power groups and leakage removed, and the sign-off configuration uses that copy. The timing arcs of the copy are unchanged and keep the 10% derate.

Test
----

The block has full scan in 24 chains. The longest chain must be at most 5% longer than the shortest. With 25,423 scan flops (run r07) that is about 1,060 flops per chain.

Synthesis maps to plain flops. After floorplan, a script swaps every flop for its SDFH scan twin, and after global placement the chains are stitched by location. A chain that passes from one clock domain to another does so through a DLLx1 lockup latch, because the three clocks share one edge in ``shift`` but have their own trees.

Reset synchronizers and the first stage of every data synchronizer are not on a chain. ``test_mode`` bypasses the reset synchronizers, so the tester controls each reset directly. Clock gates are ``zws_clock_gate`` around an ICGx cell, with its scan enable on ``scan_en``. They are used on the context registers, the staging channel data registers and the two through-bus stages.

Technology set-up
-----------------

The technology set-up is generated at build time from the installed ASAP7 platform, so you never copy kit files into the repository.

.. list-table::
   :header-rows: 1

   * - Rule
     - Implementation
   * - No cell with less than unit drive
     - Every sub-unit-drive cell is ``dont_use``, with one exception
   * - Delay cells for hold repair only
     - HB1xp67 to HB4xp67 are the kit's only delay cells, and all are below unit drive. They are kept, but are ``dont_use`` in synthesis, clock-tree synthesis and setup repair.
   * - Clock nets on clock buffers, inverters and clock gates only
     - The clock tree is built from LVT BUFx4 to BUFx16f, INVx and CKINVDCx cells, with BUFx12f at the root. Clock gates are ICGx cells.
   * - Every flop can be swapped for a scan flop
     - Flops that have no scan twin (DFFHQx4, DFFLQx4) are ``dont_use``
   * - Signal routing on M1 to M7
     - M8 and M9 carry power only
   * - SLVT cells at most 32% of all cells
     - Checked on the final netlist

Setup margin table
------------------

Setup slack changes from each stage to the next as the clock tree is built and the wires become real. A stage that just meets timing with its own estimates can therefore end with negative slack after extraction. The setup margin table gives, for each stage, the WNS that the stage must reach at SS so that the final extracted WNS meets 0.

Each margin is the WNS after that stage's repair, in func mode at SS, with OCV and uncertainty. The final run must hold the margin at each stage, and ``make margin-check`` (``scripts/margin_check.tcl``) reads it from ``flow/margins.tcl`` and compares it with each stage report. If a stage misses its margin, you repair that stage before going on, rather than carry the loss into the next one.

.. list-table::
   :header-rows: 1

   * - Stage
     - Clocks
     - Parasitics
     - Required WNS at SS
   * - Global placement, after repair
     - Ideal
     - Layer RC on estimated wires
     - -59 ps
   * - Clock tree, after repair
     - Propagated
     - Layer RC on estimated wires
     - -40 ps
   * - Global route, after repair
     - Propagated
     - Layer RC on global-route wires
     - -30 ps

The margins were set before the first full run of the design, from these trial figures:

* Placement is held to 5% of the period (-59 ps). Placement has no clock tree, and the tree's skew costs about as much as the repair after the tree gains back.
* The trial run of a smaller netlist (44,914 cells) through extraction ended 5 ps better at SS than at global route after repair. Global route is therefore a close estimate of the extracted result, and the -30 ps that it may hand on is left to the scripted ECO on the routed database, which repairs the failing paths on the extracted parasitics and lets only new and resized cells move.
* The clock-tree margin lies between the two, because global routing after the tree still repairs setup with the full placement free to move.

The trial run missed timing by about 2.3 ns at every stage, so its stage-to-stage losses (about 560 ps from the clock tree to global route) come from repair on far-failing paths and were not used. The table is taken again from the first full run.

Layer RC correlation
--------------------

Before routing, the flow estimates parasitics from a resistance and capacitance per unit length for each layer from M1 to M7 and for the vias. These values are correlated to extraction with the kit's extraction rules.

The correlation compares, on the final run, the global-route estimate with the extraction after detailed routing, net by net. Nets that changed between the two are counted and reported. The run meets the target when both of these hold:

* For at least 90% of the nets longer than 20 um, the estimated capacitance is within 10% of the extracted capacitance.
* Estimated WNS at SS is within 3% of the period of extracted WNS, which is 0.03 x 1176 = 35 ps.

When a trial run misses either bound, you refit the layer values from that run's extraction and take the setup margins again with the new values.

Descriptor cache, spill and flush
---------------------------------

Working concrete cases through the descriptor cache, the spill controller and the reset behaviour forced six rules on the design. The rules themselves are stated in :doc:`interface`. The zone-state protocol behind them is model-checked as described in :doc:`protocol_model`.

Tag entry before drain
   A host tag can be reused by an append to a zone that must first be opened. While the open waits for a long descriptor fill, the append's data can already be complete in staging, and the drain would read the entry left by the tag's previous use. Each tag therefore has an assigned flag, set when C3 writes the tag entry and cleared when the drain reads the entry for the append's last unit, and the drain reads a tag entry only when the flag is set. Clearing it at retirement was not enough, because the second append with the tag is held in C1 until the first completes while its data already reaches the drain.

Descriptor slot reuse
   A zone can fill up and free its slot while appends that name the slot are still in flight, and a new zone could then take the slot. Each slot therefore keeps a count of in-flight appends, and a slot is never chosen as a victim while its count is non-zero, a context uses it, or it holds a partial group.

Spilled groups
   A spilled group has its first units in pSLC and the rest in a new buffer. The spill map keeps the spill reference and unit count for the slot, the next buffer starts at the next unit index, and both the QLC request and a second pSLC request carry the earlier reference with merge set. The flash scheduler does the merge.

Append data length
   An append with too little data would leave a hole in the zone that can never be written. Ingress therefore fills a short append with zeros and drops the excess of a long one, so every assigned unit is written, and the completion reports LENGTH_MISMATCH.

Write responses
   Write responses can return out of order across AXI IDs, so the response to a group's or an append's last unit does not show that the earlier units are in DRAM. Program requests and completions wait for the responses of all their units, counted per buffer and per tag.

Core reset and flush
   A core reset clears the contexts and the cache, and descriptors in DRAM can be behind the data that was accepted. A FLUSH command writes every context and dirty descriptor back, with its spill reference, and spills every partial group. Firmware must flush before a planned core reset, and after any core reset the block stays halted until RESUME.

Flush and buffer release
   The message model showed that a flush which ends at its last pSLC request lets a following core reset and RESUME free a buffer that the flash scheduler has not read yet. A flush therefore ends only when every group buffer has been released.

Spill references across a core reset
   The message model also showed that a spill reference counted from 0 after every core reset can repeat a reference that a descriptor in DRAM still holds for an unmerged pSLC part. The first RESUME after a core reset loads the counter from SPILL_REFERENCE, which firmware advances by SPILLS before a planned reset.

Slots, contexts and buffers
   A slot stays pinned while a context uses it or its zone holds a partial group, and a spill is started only when a buffer is needed, never when a slot is. The cache can therefore always find a victim only while its slots outnumber the contexts plus the group buffers. At 256 slots, at most 40 contexts and 128 buffers this holds, and the model deadlocked when it was broken on purpose.
