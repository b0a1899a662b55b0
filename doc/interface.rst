Interface of the zoned write staging unit
==========================================

The block receives append commands and their data from the host front end, gives each append its zone's write pointer, and moves the data in 4 KiB units to page-group buffers in DRAM over an AXI4 master. It asks the flash scheduler to program every full QLC group, and spills a partial group to pSLC when the DRAM group buffers run out. A read-return bus passes through on its own clock. This page gives everything that is seen at the ports and registers, so that you can write a testbench or a driver from it.

All sizes below are in 4 KiB units unless bytes are named. A beat is one 256-bit transfer, so a unit is 128 beats.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reset (active low)
     - Minimum reset length
     - Ports on the clock
   * - ``clk_core``
     - 1176 ps (850 MHz)
     - ``rst_core_n``
     - 32 ``clk_core`` cycles
     - ``cmd_``, ``s_axis_``, ``cpl_``, ``m_axi_``, ``prog_``
   * - ``clk_rrb``
     - 1250 ps (800 MHz)
     - ``rst_rrb_n``
     - 4 ``clk_rrb`` cycles
     - ``rrb_in_``, ``rrb_out_``
   * - ``clk_reg``
     - 10 ns (100 MHz)
     - ``rst_reg_n``
     - 4 ``clk_reg`` cycles
     - ``reg_``

The three clocks are asynchronous to each other. Each reset is asserted asynchronously and released synchronously inside the block, two edges of its own clock after the port rises. The minimum lengths cover the two-edge synchronizer, one edge for the synchronous clear of every register, and for ``rst_core_n`` also three ``clk_reg`` periods (37.6 ns against 30 ns), so that the register domain always sees a core reset in its crossing. A reset may be asserted in any cycle, also in the middle of a transfer between clocks.

While a domain is in reset, and until its synchronizer has released it, every valid and ready output of that domain is low, so no port accepts or offers a transfer. The outputs of the other domains keep working.

.. list-table:: Effect of one reset alone
   :header-rows: 1

   * - Reset
     - Its own domain
     - Other domains
   * - ``rst_core_n``
     - Clears contexts, descriptor cache flags, tags, staging slots, group buffer state and counters. After release the core is halted: ``cmd_ready`` stays low until firmware writes RESUME. Descriptors are not written back, so firmware must flush before a planned core reset.
     - Register values are kept. A register access that needs the core waits for the core to leave reset. An access that reaches the core just before a core reset may complete during the reset, with its effect cleared by it, or be carried out again after the reset. The through-bus is not affected.
   * - ``rst_reg_n``
     - Registers return to their reset values. An access in progress is abandoned and ``reg_ack`` is low.
     - The core keeps running with the configuration that it copied at its last RESUME. The through-bus is not affected.
   * - ``rst_rrb_n``
     - Clears the valid bit of both pipeline stages.
     - None.

``rst_core_n`` must be asserted together with the resets of the front end, the AXI interconnect and the flash scheduler ports that face the block, because a burst or a response cut off on one side only cannot be recovered. The integration notes repeat this rule.

Ports
-----

Every input is registered inside the block, and no ready depends on a valid in the same cycle. A transfer takes place on a rising edge at which valid and ready are both high. A valid, once high, stays high with its data unchanged until the transfer.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1, 1
     - core
     - Append command handshake
   * - ``cmd_data``
     - in
     - 64
     - core
     - Append command, see below
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1, 1
     - core
     - Append data handshake (AXI4-Stream)
   * - ``s_axis_tdata``
     - in
     - 256
     - core
     - One beat of append data
   * - ``s_axis_tlast``
     - in
     - 1
     - core
     - Last beat of an append
   * - ``cpl_valid``, ``cpl_ready``
     - out, in
     - 1, 1
     - core
     - Completion handshake
   * - ``cpl_data``
     - out
     - 64
     - core
     - Completion, see below
   * - ``m_axi_aw*``
     - out
     - ``awid`` 4, ``awaddr`` 40, ``awlen`` 8
     - core
     - AXI4 write address, with ``awvalid`` and ``awready``
   * - ``m_axi_w*``
     - out
     - ``wdata`` 256, ``wlast`` 1
     - core
     - AXI4 write data, with ``wvalid`` and ``wready``
   * - ``m_axi_b*``
     - in
     - ``bid`` 4, ``bresp`` 2
     - core
     - AXI4 write response, with ``bvalid`` and ``bready``
   * - ``m_axi_ar*``
     - out
     - ``araddr`` 40
     - core
     - AXI4 read address, with ``arvalid`` and ``arready``
   * - ``m_axi_r*``
     - in
     - ``rdata`` 256, ``rresp`` 2
     - core
     - AXI4 read data, with ``rvalid`` and ``rready``
   * - ``prog_valid``, ``prog_ready``
     - out, in
     - 1, 1
     - core
     - Program request handshake
   * - ``prog_data``
     - out
     - 128
     - core
     - Program request, see below
   * - ``prog_rel_valid``, ``prog_rel_ready``
     - in, out
     - 1, 1
     - core
     - Group buffer release handshake
   * - ``prog_rel_buffer``
     - in
     - 7
     - core
     - Released group buffer
   * - ``rrb_in_data``, ``rrb_in_side``
     - in
     - 512, 40
     - rrb
     - Read-return bus from the flash channels
   * - ``rrb_out_data``, ``rrb_out_side``
     - out
     - 512, 40
     - rrb
     - Read-return bus to the LDPC decoder
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - reg
     - Four-phase register handshake
   * - ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 12, 32
     - reg
     - Register access, stable while ``reg_req`` is high
   * - ``reg_rdata``
     - out
     - 32
     - reg
     - Read data, valid while ``reg_ack`` is high
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - tester
     - Scan shift enable and test mode, held low in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24, 24
     - tester
     - Scan chains

The AXI4 master issues only full-width (32-byte) INCR bursts with all byte strobes set, and reads single beats. The signals that would carry these fixed values (``AxSIZE``, ``AxBURST``, ``WSTRB``, ``ARLEN``, ``ARID``) are not ports, so the interconnect must tie them to 5, INCR, all ones, 0 and 0, and must return one read beat for each read address. ``RLAST`` and ``RID`` are not read.

Append commands
---------------

.. list-table:: ``cmd_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 23:0
     - zone
     - Zone number
   * - 39:24
     - length
     - Units to append, 1 to 65,535
   * - 47:40
     - tag
     - Host tag, returned in the completion
   * - 48
     - finish
     - The zone becomes full after this append
   * - 63:49
     - reserved
     - Ignored

Commands are taken in order when ``cmd_ready`` is high, one per cycle for appends with data. Length-0 appends that follow each other are taken at three in every four cycles. Up to 33 commands can be accepted ahead of their data. A tag is in flight from the transfer of its command until the transfer of its completion. A command whose tag is already in flight is held inside the block, and no later command passes it, until that completion has been taken.

The data of every command with a non-zero length follows on ``s_axis_`` in command order: ``length x 128`` beats, with ``s_axis_tlast`` high on the last beat only. Data may be offered before its command is transferred, and may arrive before, with or after the command is assigned. A command with length 0 has no data.

The block checks the data length. If ``tlast`` comes early, the rest of the append's beats are filled with zeros inside the block and the next beat belongs to the next append. Each missing beat takes one cycle, also when the append is rejected. If the expected last beat arrives without ``tlast``, the beats that follow are discarded up to and including the one with ``tlast``. In both cases every assigned unit is still written, and the completion carries status 3.

Assignment
----------

Each zone has a descriptor in DRAM (see below) with a write pointer, a capacity and a state. An append to zone *z* with length *L* is accepted if the zone is not full and ``write pointer + L <= capacity``. It is then given offset = write pointer, the write pointer becomes ``write pointer + L``, and the zone becomes full when the pointer reaches the capacity or the finish flag is set. Units of the append are written at zone offsets ``offset`` to ``offset + L - 1``. A rejected or length-0 append leaves the write pointer and the state unchanged, whatever its finish flag. The data of a rejected append is taken and discarded, and it completes with an error.

Appends to one zone are assigned strictly in command order, and appends to the same zone can be accepted back to back, one per cycle. An append to a zone that holds a context reaches the tag store with its offset at most five cycles after its command transfer. Opening a zone that has no context stalls the assigner while its descriptor is found or filled, but ingress keeps taking data.

Completions
-----------

.. list-table:: ``cpl_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - tag
     - The command's tag
   * - 15:8
     - status
     - See below
   * - 39:16
     - offset
     - First assigned zone offset, 0 when no offset was assigned
   * - 63:40
     - zone
     - The command's zone

.. list-table:: Status codes, highest priority first
   :header-rows: 1

   * - Code
     - Name
     - Cause
     - Offset assigned
   * - 6
     - INVALID
     - Length 0
     - No
   * - 4
     - DESCRIPTOR_ERROR
     - The zone's descriptor had an uncorrectable error when it was read from DRAM
     - No
   * - 1
     - ZONE_FULL
     - The zone was already full
     - No
   * - 2
     - CAPACITY
     - ``write pointer + length > capacity``
     - No
   * - 3
     - LENGTH_MISMATCH
     - The data did not have ``length x 128`` beats ending with ``tlast``
     - Yes
   * - 5
     - WRITE_ERROR
     - A unit's write response was not OKAY
     - Yes
   * - 0
     - OK
     -
     - Yes

An append completes once all its units have been written to DRAM and have their write responses, or, when it was rejected, once all its data has been discarded. A length-0 append completes after assignment. Completions can leave in a different order from their commands, so match them by tag.

Group buffers in DRAM
---------------------

A QLC group is 16 units (64 KiB) of one zone, the units whose zone offsets share bits 23:4. The DRAM holds up to 128 group buffers of 64 KiB at ``GROUP_BASE + buffer x 65,536``. Register GROUP_BUFFERS sets how many are used (buffers 0 to GROUP_BUFFERS - 1). Unit *u* of a group (offset bits 3:0) is written as one 128-beat burst (``awlen`` 127) to ``GROUP_BASE + buffer x 65,536 + u x 4,096``.

A zone takes a free buffer when it writes the first unit of a group that has no buffer. Once all units of the group have their write responses, the block sends a QLC program request. A group also ends at the zone's last unit, when an append reaches the capacity or carries the finish flag. Its request then has last set and names up to 16 units. A buffer stays allocated until the flash scheduler releases it on ``prog_rel_``, and the scheduler may read the buffer from DRAM until it releases it. The block never writes a buffer between its program request and its release.

Drain writes use AXI IDs 0 to 7, with at most one write outstanding on each ID. Write responses may return in any order. A program request and a completion wait for the write responses of all the units they cover, not just the last one.

Spill to pSLC
-------------

When a zone needs a buffer and none is free, the block chooses the partial group that was written least recently among those whose writes all have their responses, and sends a pSLC program request for it. That request carries a new 16-bit spill reference, counted up from SPILL_REFERENCE after a core reset and wrapping. The block records the reference and the number of units that the pSLC copy holds for the zone, and it reuses the buffer only after the flash scheduler has released it. If no partial group can be spilled, the zone waits until a buffer is released.

When the spilled zone writes its next unit of that group, it takes a new buffer, and the units before it are not written again. The QLC request for the group then carries the spill reference with merge set, and the flash scheduler must merge the pSLC units (0 to ``first unit - 1``) with the buffer's units. If the same group is spilled a second time, the pSLC request carries the earlier reference with merge set as well, and the scheduler must merge both parts into the new reference, which then covers units 0 to ``first unit + unit count - 1``.

A pSLC part is named by its zone and its spill reference together, and the flash scheduler must find the part that a request merges by both. A part waits from the transfer of its pSLC request until a request of its zone that names it as merge reference is transferred. A zone has at most one waiting part, because the zone's next request for that group merges it. When the counted reference equals the merge reference of the pSLC request that takes it, the request takes the next value instead, so a new part never has the name of a waiting part, however the count was loaded. The 16 bits alone are not unique, since every open zone can hold a waiting part.

.. list-table:: ``prog_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - kind
     - 0 QLC program of a group, 1 pSLC spill of a partial group
   * - 8:2
     - buffer
     - Group buffer holding the units
   * - 32:9
     - zone
     - Zone number
   * - 52:33
     - group
     - Zone offset bits 23:4 of the group
   * - 56:53
     - first unit
     - First unit of the group held in the buffer
   * - 61:57
     - unit count
     - Units held in the buffer, from the first unit, 1 to 16
   * - 62
     - merge
     - Units 0 to ``first unit - 1`` are in pSLC under the merge reference
   * - 78:63
     - merge reference
     - Spill reference of the earlier part, valid with merge
   * - 94:79
     - spill reference
     - New spill reference of a pSLC request, 0 for QLC
   * - 95
     - last
     - The group ends at the zone's last unit
   * - 127:96
     - reserved
     - Zero

A release names a buffer. ``prog_rel_ready`` is high whenever the core is out of reset. A release of a buffer that has no request outstanding is ignored. A request is outstanding from its transfer until the release of its buffer, so a release transferred before the request, or at the same edge, is ignored.

Zone descriptors
----------------

Zone *z* has a 32-byte descriptor at ``DESC_BASE + z x 32``, read with one single-beat AXI read and written with one single-beat burst (``awlen`` 0, ID 8). Bytes 0 to 7 hold codeword 0, bytes 8 to 15 codeword 1, and bytes 16 to 31 are zero when written and ignored when read.

.. list-table:: Descriptor fields
   :header-rows: 1

   * - Codeword
     - Data bits
     - Field
   * - 0
     - 23:0
     - Write pointer
   * - 0
     - 47:24
     - Capacity
   * - 0
     - 49:48
     - State: 0 empty, 1 open, 2 full, 3 treated as full
   * - 1
     - 0
     - Spill valid
   * - 1
     - 16:1
     - Spill reference
   * - 1
     - 21:17
     - Units of the current group held in pSLC
   * - both
     - other
     - Zero

Each codeword is a (64,57) extended Hamming code. Number the bits of the 64-bit word 0 to 63. Bits 1 to 63 form a Hamming code in which bit *p* is code position *p*. The positions that are powers of two (1, 2, 4, 8, 16, 32) hold check bits, and the other 57 positions hold data bits 0 to 56 in increasing order (data bit 0 at position 3, bit 1 at 5, bit 2 at 6, bit 3 at 7, bit 4 at 9). Check bit 2\ :sup:`k` makes the XOR of all positions whose number has bit *k* set equal to zero. Bit 0 makes the XOR of all 64 bits zero. On a read, a non-zero overall parity with syndrome *s* is a single error at position *s* (bit 0 when *s* is 0) and is corrected. A non-zero syndrome with zero overall parity is an uncorrectable double error.

A corrected descriptor is used and is dirty, so it is written back corrected when it leaves the cache and by a flush. An uncorrectable descriptor is not used. The append that needed it completes with status 4, and the zone is tried again from DRAM by its next append. Each read counts once, in ECC_UNCORRECTABLE when either codeword is uncorrectable and otherwise in ECC_CORRECTED when either was corrected.

Descriptor cache
----------------

The block holds up to 256 zone descriptors, and DRAM is read only when a zone that is not held is opened. A descriptor leaves the cache only when its slot is needed for a new zone. The slot is chosen among those that no open zone context uses, that have no accepted append in flight and that hold no partial group. A free slot is taken first, then the slot of a full zone, then one that has not been used recently. The choice among equal candidates is free. A dirty descriptor is written back before its slot is filled again. A read of a descriptor whose write-back still waits for its write response is held until that response arrives.

Firmware must not change a descriptor in DRAM while the zone may be held by the block. Descriptors are current in DRAM only after a flush.

Registers
---------

Registers are 32 bits wide at byte addresses. An address that is not a multiple of 4 is unmapped. A read of an unmapped address returns 0, and a write to it is ignored. Both are acknowledged. In DESC_BASE_HI, GROUP_BASE_HI, GROUP_BUFFERS and SPILL_REFERENCE, bits outside the listed fields read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5A57_0001
     - Block identifier
   * - 0x004
     - CONTROL
     - WO
     -
     - Bit 0 RESUME, bit 1 FLUSH. Writing 1 starts the command. If both bits are written, FLUSH starts and RESUME is ignored. Reads return 0.
   * - 0x008
     - STATUS
     - RO
     - 0x1
     - Bit 0 HALTED, bit 1 FLUSH_BUSY, bit 2 FLUSH_DONE
   * - 0x00C
     - FREE_BUFFERS
     - RO
     - 0
     - Bits 7:0, group buffers free
   * - 0x010
     - DESC_BASE_LO
     - RW
     - 0
     - Bits 31:5 of the descriptor table address. Bits 4:0 read 0.
   * - 0x014
     - DESC_BASE_HI
     - RW
     - 0
     - Bits 7:0 hold address bits 39:32
   * - 0x018
     - GROUP_BASE_LO
     - RW
     - 0
     - Bits 31:16 of the group buffer address. Bits 15:0 read 0.
   * - 0x01C
     - GROUP_BASE_HI
     - RW
     - 0
     - Bits 7:0 hold address bits 39:32
   * - 0x020
     - GROUP_BUFFERS
     - RW
     - 128
     - Bits 7:0, group buffers used. 0 and values over 128 mean 128. Bits 7:0 read back as written.
   * - 0x024
     - SPILL_REFERENCE
     - RW
     - 0
     - Bits 15:0, first spill reference after a core reset
   * - 0x030
     - ECC_CORRECTED
     - RO
     - 0
     - Bits 15:0, corrected descriptor reads, saturating
   * - 0x034
     - ECC_UNCORRECTABLE
     - RO
     - 0
     - Bits 15:0, uncorrectable descriptor reads, saturating
   * - 0x038
     - COMPLETIONS
     - RO
     - 0
     - Completions sent, wrapping
   * - 0x03C
     - SPILLS
     - RO
     - 0
     - pSLC requests sent, wrapping

ID, the four address registers, GROUP_BUFFERS and SPILL_REFERENCE live in the register domain and keep their values through a core reset. CONTROL, STATUS, FREE_BUFFERS and the counters are in the core domain, so an access to them crosses to ``clk_core`` and back. The counters, STATUS and FREE_BUFFERS return to their reset values on a core reset. FREE_BUFFERS is 0 while the core is halted after a reset.

The core copies DESC_BASE, GROUP_BASE and GROUP_BUFFERS when it executes RESUME, and uses those copies until the next RESUME. Writes to them at other times take effect at the next RESUME. Change GROUP_BASE only while every group buffer is free, after FLUSH_DONE or a core reset. A descriptor read or write-back that the core has already started when it executes RESUME keeps the address that it was started with.

RESUME clears HALTED and FLUSH_DONE, and the core starts taking commands. Every RESUME applies the copied GROUP_BUFFERS. A buffer below it that is not in use joins the pool. A buffer at or above it leaves the pool, at once when it is free and at its release when a group still uses it, and is not granted again. FREE_BUFFERS follows. The first RESUME after a core reset also loads the next spill reference from SPILL_REFERENCE. FLUSH sets FLUSH_BUSY and HALTED, stops taking commands, waits until every accepted append has completed and its completion has been taken, writes every context back to the cache and every dirty descriptor to DRAM (a descriptor's pending spill reference goes into it), and sends a pSLC request for every partial group. The flush ends when the flash scheduler has released every group buffer, because a reset must not free a buffer that the scheduler still reads. FLUSH_BUSY then clears and FLUSH_DONE is set. RESUME during a flush is ignored. A zone that needs a buffer during a flush is still served.

Register handshake
------------------

An access starts when ``reg_req`` rises with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable. The block raises ``reg_ack`` when the write is done or ``reg_rdata`` is valid. The host then lowers ``reg_req``, and the block lowers ``reg_ack``. A new access may start once ``reg_ack`` is low. A register-domain access takes two to three ``clk_reg`` cycles from ``reg_req`` to ``reg_ack``. A core-domain access takes at most six ``clk_reg`` cycles while the core is out of reset, and waits for the core while it is in reset. If ``rst_reg_n`` is asserted during an access, the access is abandoned, and the host must lower ``reg_req`` and start again after the reset.

Read-return bus
---------------

The bus passes through two pipeline stages on ``clk_rrb``, so ``rrb_out_data`` and ``rrb_out_side`` equal ``rrb_in_data`` and ``rrb_in_side`` two ``clk_rrb`` cycles earlier. ``rrb_in_side[0]`` is the beat valid. The data and the other sideband bits of a stage load only with a valid beat, so while ``rrb_out_side[0]`` is low the other output bits hold the last valid beat. Only the valid bits are reset. From the assertion of ``rst_rrb_n`` until the next valid beat leaves the bus, the data and the other sideband outputs are undefined.

Order and contention
--------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Two appends to one zone
     - Assigned in command order, back to back
   * - A command whose tag is in flight
     - Held until the earlier completion is taken; later commands wait behind it
   * - Ingress write and drain read in one staging bank in the same cycle
     - The write goes first, and the read waits one cycle
   * - A descriptor fill and a write-back of the same zone
     - The fill waits for the write-back's response
   * - Drain writes and descriptor write-backs on AW and W
     - A burst is never interleaved with another. Otherwise the order is free.
   * - Completions of appends whose writes finish in the same cycle
     - Order free
   * - A release and an allocation of group buffers in the same cycle
     - The released buffer is free from the next cycle
   * - A release and the transfer of the request for its buffer at the same edge
     - The release is ignored
   * - Two zones waiting for a buffer
     - Served in drain order (the order of their data)
   * - A register write to CONTROL while a flush runs
     - RESUME is ignored, FLUSH is ignored
   * - A core reset during a register access to the core
     - The access completes after the core leaves reset. For an access that reached the core just before the reset, see the table Effect of one reset alone.
