Microarchitecture
=================

The block is one flat level, ``zws_top``, built from one module per unit. Everything except the through-bus and the register-domain half of ``zws_regs`` runs on ``clk_core``. This page gives each unit's job, its state and the signals between units, so that a unit can be written and tested on its own. What is seen at the ports is specified in :doc:`interface`, and that page wins where the two differ.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Job
     - State
   * - ``zws_ingress``
     - Takes the data of accepted commands, checks its length, zero-fills short appends and drops the excess of long ones, writes each beat into a staging slot and hands full units to the drain in order
     - Data queue of 32 commands (tag, length), slot table (tag, unit index, last-unit flag, length-error flag), free-slot list, unit queue
   * - ``zws_staging``
     - Four banks of two 256x128 macros. One write from ingress and one read for the drain per cycle when their banks differ; the write wins a conflict
     - Eight ``zws_sram_256x128``, channel registers
   * - ``zws_assigner``
     - Pipeline C0 to C3: takes commands, matches the zone against the contexts, assigns offsets, writes tag entries, opens and evicts contexts through the descriptor cache, turns retirements into completions
     - ``NUM_OPEN_ZONES`` contexts, tag SRAM (``zws_sram_256x34``), per-tag in-flight and assigned flags, completion queue
   * - ``zws_desc_cache``
     - 256 descriptor slots, fully associative; open lookups, fills, write-backs, SEC-DED encode and decode, flush of dirty slots
     - Two ``zws_sram_256x64``; per slot in flops: zone tag, valid, dirty, in-context, full, recently used, in-flight append count
   * - ``zws_drain``
     - Takes units in order, waits for their tag entry, resolves the group buffer, reads the unit from staging and writes it as one 128-beat burst; collects write responses and retires appends
     - Eight outstanding-write entries (one per AXI ID 0 to 7), per-tag outstanding-unit counts
   * - ``zws_spill``
     - Group buffer manager: allocation, release, program requests (QLC and pSLC), spill victim choice, spill map
     - ``zws_sram_128x64`` page-group table, ``zws_sram_256x32`` spill map, per-buffer state and counts, per-slot buffer map
   * - ``zws_axi_master``
     - AW and W arbitration between drain bursts and descriptor write-backs, B routing by ID, AR and R for descriptor fills, skid buffers on every channel
     - Skid buffers, W owner queue
   * - ``zws_regs``
     - Register domain registers, the request/acknowledge crossing to the core, core control state (halted, flush sequence), counters
     - Register file in ``clk_reg``, crossing flops, core-side control and counters
   * - ``zws_rrb_pipe``
     - Two pipeline stages of the through-bus on ``clk_rrb``, clock-gated by the beat valid
     - 2 x 552 flops
   * - ``zws_secded_encode``, ``zws_secded_decode``
     - (64,57) code of :doc:`interface`; decode is registered once after the SRAM or AXI data
     -

Wrappers: ``zws_sram_*`` around each macro, ``zws_clock_gate`` around ICGx1, ``zws_sync`` (two flops) and ``zws_reset_sync``. No other module instantiates a kit cell or a macro.

Conventions
-----------

Every interface below is on ``clk_core`` unless it says otherwise. A valid/ready pair transfers on an edge where both are high, valid stays high until the transfer, and ready may depend on registered state only. A "pulse" is high for exactly one cycle and has no ready. Synchronous reset from the core's reset synchronizer clears every control flop. Data flops that are always written before they are read need no reset.

Assigner pipeline
-----------------

C0 is the command register at the port. C1 compares the zone with every valid context and registers a one-hot match, plus the tag's in-flight flag. C2 selects the matching context's write pointer and remaining space (capacity minus pointer, kept in the context so that the compare does not wait for a subtraction) by AND-OR, accepts the append when the length is at most the remaining space and the zone is not full, adds the length to the pointer, subtracts it from the remaining space, and writes both back. C3 writes the tag entry and sets the tag's assigned flag, and for an accepted append sends ``slot_inc`` to the cache. A same-zone append in C1 sees the write of the previous one in C2 because the match is on the context index, not on its contents, so no bypass is needed.

C0 and C1 stall when C1 finds no matching context (the zone must be opened), when the tag in C1 is in flight, or while an open, a context eviction or a flush touches a context. C2 and C3 never stall. An append that reaches C1 with a hit and no stall writes its tag entry at the edge that ends C3, four edges after its command transfer.

A zone is opened by picking a context (a free one first, else the least recently used one, whose state is first written back with ``ctx_wb``) and sending ``open`` to the cache. The context is loaded from ``open_done`` and C1 retries. A context whose zone becomes full in C2 is written back and freed right after, so that its slot can leave the cache once its appends retire.

Tag entries (34 bits): bits 7:0 descriptor slot, bits 31:8 offset, bits 33:32 status. Status 0 is accepted, 1 is accepted and reaching the zone's last unit (capacity or finish), 2 is rejected. For a rejected append, bits 2:0 hold the completion status code (1, 2 or 4) and bits 31:8 hold the zone.

Internal interfaces
-------------------

Command port (top)
~~~~~~~~~~~~~~~~~~

``cmd_ready = asg_cmd_ready & ing_cmd_ready``, both registered. On a transfer the assigner loads C0 and ingress pushes ``{tag, length}`` into its data queue when the length is not zero. ``ing_cmd_ready`` is low while the data queue is full. ``asg_cmd_ready`` is low while C0 is stalled or the core is halted.

Ingress to staging (write)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``stg_wr_valid``
     - 1
     - Write one beat, always accepted
   * - ``stg_wr_slot``
     - 3
     - Staging slot. Bank is ``slot[1:0]``, row half is ``slot[2]``
   * - ``stg_wr_beat``
     - 7
     - Beat within the unit
   * - ``stg_wr_data``
     - 256
     - Beat data

Drain to staging (read)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``stg_rd_valid``, ``stg_rd_ready``
     - 1, 1
     - Read request. ``stg_rd_ready`` is low in a cycle where ``stg_wr_valid`` is high for the same bank, which is the one case where ready depends on another unit's valid in the same cycle
   * - ``stg_rd_slot``, ``stg_rd_beat``
     - 3, 7
     - Beat to read
   * - ``stg_rd_data_valid``
     - 1
     - High three cycles after the accepted request (channel register, macro, read register)
   * - ``stg_rd_data``
     - 256
     - Beat data with ``stg_rd_data_valid``

Ingress to drain (units)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``unit_valid``, ``unit_ready``
     - 1, 1
     - A full unit, in arrival order, once its last beat write has been issued
   * - ``unit_slot``
     - 3
     - Staging slot
   * - ``unit_tag``
     - 8
     - Tag of its append
   * - ``unit_index``
     - 16
     - Unit number within its append, from 0
   * - ``unit_zone``
     - 24
     - Zone of its append, for the program request
   * - ``unit_last``
     - 1
     - Last unit of its append
   * - ``unit_length_error``
     - 1
     - The append's data length was wrong, valid with ``unit_last``
   * - ``slot_free_valid``, ``slot_free``
     - pulse, 3
     - The drain has read the whole slot, which can be written again

Drain to assigner (tag entries and retirement)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``tag_rd_valid``, ``tag_rd_ready``
     - 1, 1
     - Read a tag entry. ``tag_rd_ready`` is low until the tag's assigned flag is set and while C3 writes the tag SRAM
   * - ``tag_rd_tag``
     - 8
     - Tag
   * - ``tag_rd_data_valid``
     - 1
     - High two cycles after the accepted read
   * - ``tag_rd_entry``
     - 34
     - Tag entry as defined above
   * - ``tag_rd_last``
     - 1
     - The read is for the last unit of its append. The assigner clears the tag's assigned flag on it, so that the next append with the same tag waits for its own entry
   * - ``ret_valid``, ``ret_ready``
     - 1, 1
     - Retire an append: all its units have their write responses, or were discarded
   * - ``ret_tag``
     - 8
     - Tag
   * - ``ret_entry``
     - 34
     - Its tag entry, as read for its last unit
   * - ``ret_length_error``, ``ret_write_error``
     - 1, 1
     - Data length mismatch, a unit's response was not OKAY

On a retirement the assigner builds the completion (status by the priority of :doc:`interface`; for an accepted append the zone comes from ``lookup_zone`` of the cache), clears the tag's in-flight flag, and for an accepted append sends ``slot_dec``. Length-0 appends complete from C3 directly. Completions wait in a queue of 4 in front of ``cpl_``, and ``ret_ready`` is low while it is full.

Assigner to descriptor cache
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``open_valid``, ``open_ready``
     - 1, 1
     - Open a zone into a context
   * - ``open_zone``
     - 24
     - Zone
   * - ``open_done``
     - pulse
     - Result, some cycles later
   * - ``open_slot``, ``open_pointer``, ``open_capacity``, ``open_state``, ``open_error``
     - 8, 24, 24, 2, 1
     - Slot, descriptor fields, uncorrectable error (then no slot is held)
   * - ``ctx_wb_valid``, ``ctx_wb_ready``
     - 1, 1
     - Write a context back into its slot; the slot becomes dirty and leaves the context
   * - ``ctx_wb_slot``, ``ctx_wb_pointer``, ``ctx_wb_state``
     - 8, 24, 2
     - Slot and the fields that a context changes
   * - ``slot_inc``, ``slot_inc_slot``
     - pulse, 8
     - An accepted append now refers to the slot
   * - ``slot_dec``, ``slot_dec_slot``
     - pulse, 8
     - An accepted append that referred to the slot has retired
   * - ``lookup_valid``, ``lookup_slot``
     - pulse, 8
     - Ask for the zone of a slot, for a completion
   * - ``lookup_zone``
     - 24
     - Zone of the slot, registered, two cycles after ``lookup_valid``. It is read from the second descriptor SRAM, which holds the zone tags, rather than from a 256-way multiplexer
   * - ``ecc_corrected``, ``ecc_uncorrectable``
     - pulse, pulse
     - To the counters in ``zws_regs``

Drain to group buffer manager (``zws_spill``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``grp_req_valid``, ``grp_req_ready``
     - 1, 1
     - Ask for the buffer of a unit, before its burst. Ready is the grant and comes once a buffer is held, after a spill and a release if needed
   * - ``grp_req_slot``, ``grp_req_zone``, ``grp_req_group``, ``grp_req_unit``
     - 8, 24, 20, 4
     - Descriptor slot, zone, offset bits 23:4 and 3:0 of the unit
   * - ``grp_req_close``
     - 1
     - The unit ends its group (unit 15, or the zone's last unit)
   * - ``grp_req_zone_last``
     - 1
     - The unit is the zone's last unit
   * - ``grp_buffer``
     - 7
     - Buffer, valid with the grant
   * - ``grp_done``, ``grp_done_buffer``
     - pulse, 7
     - A unit written to the buffer has its write response

The manager keeps, for each buffer, its owner slot, group, first unit, units requested, units done and whether the group is closed, and for each slot the buffer that holds its open group. It sends the QLC request once a closed group has all its units done. A buffer whose request has been sent counts as taken one cycle after the transfer on ``prog_``, and only a taken buffer is freed by a release. A buffer outside the pool of the last RESUME is marked to retire, and its release returns it to unused instead of free. Such a release also ends the wait for a spilled buffer, so that a zone still waiting for a buffer starts another spill. ``slot_has_group[255:0]`` tells the cache which slots hold a partial group. The spill map, indexed by slot, holds ``{valid, reference[15:0], units[4:0]}``.

Descriptor cache to group buffer manager (spill map)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``smap_req``, ``smap_ack``
     - 1, pulse
     - Access to the spill map entry of a slot; ``smap_req`` stays high until ``smap_ack``
   * - ``smap_write``, ``smap_slot``, ``smap_wdata``
     - 1, 8, 22
     - Write on a fill (restore from the descriptor), read on a write-back
   * - ``smap_rdata``
     - 22
     - Entry, valid with ``smap_ack``
   * - ``slot_has_group``
     - 256
     - Slots that hold a partial group buffer
   * - ``spill_mark``, ``spill_mark_slot``
     - pulse, 8
     - A spill changed the slot's spill map entry, so the slot becomes dirty

Drain and cache to AXI master
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``dw_aw_valid``, ``dw_aw_ready``, ``dw_aw_id``, ``dw_aw_addr``
     - 1, 1, 3, 40
     - Drain burst address (``awlen`` 127, ID 0 to 7)
   * - ``dw_w_valid``, ``dw_w_ready``, ``dw_w_data``, ``dw_w_last``
     - 1, 1, 256, 1
     - Drain burst data
   * - ``dw_b_valid``, ``dw_b_id``, ``dw_b_error``
     - pulse, 3, 1
     - Response of a drain burst
   * - ``cw_aw_valid``, ``cw_aw_ready``, ``cw_aw_addr``
     - 1, 1, 40
     - Descriptor write-back address (``awlen`` 0, ID 8)
   * - ``cw_w_valid``, ``cw_w_ready``, ``cw_w_data``
     - 1, 1, 256
     - Descriptor write-back data
   * - ``cw_b_valid``, ``cw_b_error``
     - pulse, 1
     - Response of a write-back
   * - ``cr_ar_valid``, ``cr_ar_ready``, ``cr_ar_addr``
     - 1, 1, 40
     - Descriptor fill address
   * - ``cr_r_valid``, ``cr_r_data``, ``cr_r_error``
     - pulse, 256, 1
     - Descriptor fill data

The master grants AW between the two writers and queues the owner of each granted AW, so that W beats follow the AW order and a burst is never interleaved. The drain and the cache always take their responses.

Core control (``zws_regs``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``halted``
     - 1
     - The assigner takes no command
   * - ``cfg_desc_base``, ``cfg_group_base``, ``cfg_group_buffers``
     - 35, 24, 8
     - Core copies made at RESUME; ``cfg_group_buffers`` is already limited to 1 to 128
   * - ``resume``
     - pulse
     - RESUME executed. Each one sets the buffer pool to buffers 0 to ``cfg_group_buffers - 1``, and the first one that follows a core reset also loads the spill reference counter from ``cfg_spill_reference``
   * - ``cfg_spill_reference``
     - 16
     - Core copy of SPILL_REFERENCE
   * - ``idle``
     - 1
     - From the assigner: no tag in flight, pipeline and queues empty
   * - ``flush_ctx_req``, ``flush_ctx_done``
     - 1, pulse
     - Assigner writes every context back
   * - ``flush_spill_req``, ``flush_spill_done``
     - 1, pulse
     - Manager spills every partial group and waits for the requests to be sent
   * - ``flush_cache_req``, ``flush_cache_done``
     - 1, pulse
     - Cache writes every dirty slot back, with its spill map entry, and waits for the responses
   * - ``cpl_sent``, ``spill_sent``, ``free_buffers``
     - pulse, pulse, 8
     - For the counters and FREE_BUFFERS

A flush runs: ``halted`` set, wait for ``idle``, contexts, spills, cache, then FLUSH_DONE. ``flush_spill_done`` comes only once every buffer has been released. Several write-backs may be outstanding on ID 8, and a fill waits while any of them is for its zone. The spill map entry of a slot is cleared when the QLC request of its group is sent.

The cache can always find a victim while its 256 slots are at least the contexts plus the group buffers (40 + 128 at most), because only those can pin a slot for long. An open never evicts a context that C1 or C2 holds.

Clock gates
-----------

``zws_clock_gate`` is used on the context registers (enabled by a context write), on the staging channel data registers, on both through-bus stages (enabled by the incoming beat valid), on the cache's zone tags (one gate a slot), on the ingress command queue, input registers and slot table, on the drain's data FIFO and write fields, and on the group buffer manager's write-time registers. Its scan enable is ``scan_en``, which is therefore an input of every unit that holds a gate.

Latencies that the specification leaves free were set for timing: the cache registers its 256-way zone compare as 16 group results and merges them in the next cycle, and the group buffer manager computes each buffer's age in one cycle and compares it in the next, so its spill scan takes 130 cycles. Port handshake outputs are forced low by a three-stage reset synchronizer for each edge, so that they fall at the first instant of a reset and each gating flop is placed by its own ports (the west edge's host handshakes and the east edge's AXI4 and flash scheduler handshakes).
