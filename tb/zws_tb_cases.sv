// Test sequences: descriptor cache, ECC and spill
`timescale 1ns/1ps

module zws_tb_cases;

    import zws_tb_pkg::*;
    import zws_tb_model::*;

    task automatic phase(string text);
        zws_tb.tests.phase(text);
    endtask

    function automatic Group group_of(int unsigned zone, int unsigned group);
        return get_group(zone, group);
    endfunction

    // Check the request list of a group against kind, first unit, count and merge
    function automatic void expect_request(int unsigned zone, int unsigned group, int index,
                                           int kind, int first, int count, bit merge, string label);
        Group entry = get_group(zone, group);
        bit [127:0] request;
        if (entry.requests.size() <= index) begin
            fail($sformatf("%s: zone %0d group %0d has %0d requests, expected more than %0d",
                           label, zone, group, entry.requests.size(), index));
            return;
        end
        request = entry.requests[index];
        if (request[1:0] != kind || request[56:53] != first || request[61:57] != count || request[62] != merge)
            fail($sformatf("%s: request %0d is kind %0d first %0d count %0d merge %0d, expected %0d %0d %0d %0d",
                           label, index, request[1:0], request[56:53], request[61:57], request[62],
                           kind, first, count, merge));
    endfunction

    // Key of the first beat of the newest queued unit
    function automatic longint newest_key(int unit_index);
        return longint'(unit_beat(zws_tb.host.commands[zws_tb.host.commands.size() - 1].seeds[unit_index], 0));
    endfunction

    // One beat to a full zone, one unit to an open one
    task automatic warm_append(int unsigned zone);
        if (get_zone(zone).full) zws_tb.host.append(zone, 1, 0, 1);
        else zws_tb.host.append(zone, 1);
    endtask

    // Residency, eviction order, offset range and slot reuse
    task automatic descriptor();
        int unsigned warm [$];
        int fills;
        int held_fills;
        int tag = 7;
        zws_tb.dram.b_delay_min = 8;
        zws_tb.dram.b_delay_max = 40;
        zws_tb.flash.read_delay_min = 200;
        zws_tb.flash.read_delay_max = 1000;
        zws_tb.tests.start();

        // Fifteen of sixteen zones are full and get a single data beat. Each of them carries a
        // single-bit error, which makes its slot dirty, so every eviction below is a write-back.
        phase("warm-up over 256 random zones (R3)");
        while (warm.size() < 256) begin
            int unsigned zone = $urandom_range(24'hEF_FFFF, 24'h1000);
            if (zones.exists(zone)) continue;
            if (warm.size() % 16 == 0) begin
                init_zone(zone, 0, 1 << 20);
            end else begin
                init_zone(zone, 40, 1 << 20, ZS_FULL);
                corrupt_zone(zone, $urandom_range(127), -1, 1);
            end
            warm.push_back(zone);
        end
        foreach (warm[index]) warm_append(warm[index]);
        zws_tb.host.wait_idle();
        fills = zws_tb.dram.fills;
        if (fills != 256) fail($sformatf("%0d descriptor fills for 256 new zones", fills));
        zws_tb.tests.check_counters();

        // Visit every slot, so that a slot that never hits shows up as a fill
        phase("residency pass over all 256 of them");
        warm.shuffle();
        foreach (warm[index]) warm_append(warm[index]);
        zws_tb.host.wait_idle();
        $display("zws_tb: %0d descriptor fills after warm-up", zws_tb.dram.fills - fills);
        if (zws_tb.dram.fills != fills) fail("descriptor fills for resident zones");

        phase("pointer 8190 with capacity 70000 (R4)");
        init_zone(32'hF0_0001, 8190, 70000);
        repeat (3) zws_tb.host.append(32'hF0_0001, 1);

        phase("top of the 24-bit offset range (R4)");
        init_zone(32'hF0_0002, 24'hFF_FFFC, 24'hFF_FFFF);
        repeat (4) zws_tb.host.append(32'hF0_0002, 1);
        zws_tb.host.wait_idle();

        // Reopen each evicted zone at once, so that its fill must wait for the write-back's
        // response. That response is delayed 400 cycles more than the others, so the fill is
        // held by it and not by the write-back that frees a slot for the reopened zone. A bit
        // flipped in the fill makes the zone dirty again.
        phase("rotation with write responses delayed 200 cycles and more (R2)");
        zws_tb.dram.b_delay_min = 200;
        zws_tb.dram.b_delay_max = 300;
        zws_tb.dram.slow_delay = 400;
        held_fills = zws_tb.dram.fills_after_writeback;
        for (int index = 0; index < 8; index++) begin
            int writebacks = zws_tb.dram.writebacks;
            int count = 0;
            zws_tb.dram.slow_writebacks = 1;
            init_zone(32'hF1_0000 + index, 16 * index, 4096);
            zws_tb.host.append(32'hF1_0000 + index, 1);
            while (zws_tb.dram.writebacks == writebacks && count < 5000) begin
                @(posedge zws_tb.clk_core);
                count++;
            end
            if (count >= 5000) begin
                fail("no descriptor write-back for a new zone with the cache full");
            end else begin
                int unsigned victim = int'(zws_tb.dram.last_writeback_zone);
                zws_tb.dram.flip_on_fill[victim] = 64 + index * 7;
                warm_append(victim);
                warm_append(victim);
            end
            zws_tb.host.wait_idle();
        end
        zws_tb.host.wait_idle();
        zws_tb.tests.check_counters();
        held_fills = zws_tb.dram.fills_after_writeback - held_fills;
        $display("zws_tb: %0d of 8 reopened zones filled within 16 cycles of their write-back response", held_fills);
        if (held_fills < 4) fail("reopened zones were not held by their write-back responses");
        zws_tb.dram.b_delay_min = 8;
        zws_tb.dram.b_delay_max = 40;

        // Case 1: tag reuse while the new zone is being opened
        phase("tag 7 reused for a zone that is not resident (case 1)");
        init_zone(32'hF2_0000, 100, 1000);
        zws_tb.host.append(32'hF2_0000, 1, 0, -1, tag);
        zws_tb.host.wait_idle();
        zws_tb.dram.r_delay_min = 200;
        zws_tb.dram.r_delay_max = 200;
        init_zone(32'hF2_0001, 37, 1000);
        zws_tb.host.append(32'hF2_0001, 1, 0, -1, tag);
        zws_tb.host.wait_idle();
        zws_tb.dram.r_delay_min = 8;
        zws_tb.dram.r_delay_max = 40;

        // Case 2: a zone fills while a new zone needs a slot
        phase("slot reuse while appends are in flight (case 2)");
        init_zone(32'hF2_0002, 996, 1000);
        init_zone(32'hF2_0003, 0, 1000);
        zws_tb.host.append(32'hF2_0002, 4);
        zws_tb.host.append(32'hF2_0003, 1);
        zws_tb.host.wait_idle();
        zws_tb.tests.wait_quiet();
        expect_request(32'hF2_0002, 62, 0, 0, 4, 4, 0, "case 2");

        table_move();
        zws_tb.tests.flush();
        expect_request(32'hF0_0002, 24'hF_FFFF, 0, 0, 12, 3, 0, "offset range top");
        expect_request(32'hF2_0001, 2, 0, 1, 5, 1, 0, "case 1");
    endtask

    // Point DESC_BASE at a new table and execute RESUME with the core running
    task automatic move_table(bit [39:0] base, int writes, int reads);
        previous_desc_base = desc_base;
        previous_writes = writes;
        previous_reads = reads;
        previous_open = 1;
        desc_base = base;
        zws_tb.tests.setting_desc_base = base;
        zws_tb.regs.write(REG_DESC_BASE_LO, base[31:0]);
        zws_tb.regs.write(REG_DESC_BASE_HI, 32'(base[39:32]));
        zws_tb.regs.write(REG_CONTROL, CONTROL_RESUME);
    endtask

    // Close the old table once the accesses due there have been seen
    task automatic close_move(string label);
        zws_tb.tests.wait_quiet();
        if (previous_writes != 0 || previous_reads != 0)
            fail($sformatf("%s: %0d write-backs and %0d reads started before RESUME did not use the old table",
                           label, previous_writes, previous_reads));
        previous_open = 0;
    endtask

    // Move the descriptor table twice with the core running. The tables are 3 GB apart, so
    // that an address decodes in one of them at most.
    task automatic table_move();
        bit [39:0] first_table = desc_base;
        bit [39:0] second_table = 40'h3B_4000_0040;
        int fills;
        int transfers;
        int count;

        // Stall AW behind two drain writes, so that the write-back waits inside the cache with
        // its address formed. Every full zone's slot is dirty, so a new zone starts a write-back.
        phase("RESUME with a new DESC_BASE while a write-back waits for AW");
        init_zone(32'hF3_0000, 0, 4096);
        zws_tb.host.append(32'hF3_0000, 1);
        zws_tb.host.wait_idle();
        zws_tb.dram.aw_ready_percent = 0;
        zws_tb.host.append(32'hF3_0000, 3);
        count = 0;
        while (!zws_tb.m_axi_awvalid && count < 4000) begin
            @(posedge zws_tb.clk_core);
            count++;
        end
        if (!zws_tb.m_axi_awvalid) fail("no drain write address with AW stalled");
        repeat (400) @(posedge zws_tb.clk_core);
        fills = zws_tb.dram.fills;
        transfers = zws_tb.host.cmd_transfers;
        init_zone(32'hF3_0001, 0, 4096);
        zws_tb.host.append(32'hF3_0001, 1);
        count = 0;
        while (zws_tb.host.cmd_transfers == transfers && count < 2000) begin
            @(posedge zws_tb.clk_core);
            count++;
        end
        $display("zws_tb: new zone command taken after %0d cycles, RESUME follows", count);
        repeat (100) @(posedge zws_tb.clk_core);
        if (zws_tb.dram.fills != fills) fail("new zone filled without a write-back first");
        move_table(second_table, 1, 0);
        zws_tb.dram.aw_ready_percent = 80;
        zws_tb.host.wait_idle();
        close_move("write-back");
        if (zws_tb.dram.fills != fills + 1)
            fail($sformatf("%0d descriptor reads after the move, expected 1", zws_tb.dram.fills - fills));

        // Hold the fill's AR at the port, where the skid buffer keeps its address
        phase("RESUME back to the first table while a descriptor read waits for AR");
        zws_tb.dram.ar_ready_percent = 0;
        init_zone(32'hF3_0002, 0, 4096);
        zws_tb.host.append(32'hF3_0002, 1);
        count = 0;
        while (!zws_tb.m_axi_arvalid && count < 4000) begin
            @(posedge zws_tb.clk_core);
            count++;
        end
        if (!zws_tb.m_axi_arvalid) fail("no descriptor read address with AR stalled");
        repeat (20) @(posedge zws_tb.clk_core);
        move_table(first_table, 0, 1);
        zws_tb.dram.ar_ready_percent = 80;
        zws_tb.host.wait_idle();
        init_zone(32'hF3_0003, 0, 4096);
        zws_tb.host.append(32'hF3_0003, 1);
        zws_tb.host.wait_idle();
        close_move("read");
    endtask

    // Descriptor errors through DRAM and a write error
    task automatic ecc();
        int bits_a [6] = '{0, 1, 3, 64 + 37, 63, 10};
        int max_outstanding = 0;
        zws_tb.tests.start();

        phase("single errors in stored descriptors");
        for (int index = 0; index < 6; index++) begin
            init_zone(32'h300 + index, 0, 100);
            corrupt_zone(32'h300 + index, bits_a[index], index == 5 ? 64 + 6 : -1, 1);
            zws_tb.host.append(32'h300 + index, 2);
        end
        zws_tb.host.wait_idle();
        zws_tb.tests.check_counters();

        phase("double errors");
        init_zone(32'h310, 0, 100);
        corrupt_zone(32'h310, 5, 9, 2);
        init_zone(32'h311, 0, 100);
        corrupt_zone(32'h311, 64 + 3, 64 + 40, 2);
        zws_tb.host.append(32'h310, 1);
        zws_tb.host.append(32'h310, 2);
        zws_tb.host.append(32'h311, 1);
        zws_tb.host.wait_idle();
        zws_tb.tests.check_counters();

        phase("repaired descriptor is read again");
        init_zone(32'h310, 0, 100);
        zws_tb.host.append(32'h310, 1);
        zws_tb.host.wait_idle();

        // Pick a zone whose index carries out of both 12-bit blocks of the address adder
        phase("descriptor address with a carry through the adder blocks");
        init_zone(32'hFF_FFFE, 0, 100);
        zws_tb.host.append(32'hFF_FFFE, 1);
        zws_tb.host.wait_idle();

        phase("write response SLVERR");
        init_zone(32'h320, 0, 100);
        zws_tb.host.append(32'h320, 1);
        zws_tb.host.wait_idle();
        zws_tb.dram.slverr_next = 1;
        zws_tb.host.append(32'h320, 2);
        zws_tb.host.wait_idle();
        if (zws_tb.dram.slverr_next) fail("SLVERR was not injected");
        zws_tb.host.append(32'h320, 13);
        zws_tb.host.wait_idle();

        // Fail the first unit of eight, so that the error must reach units granted after its response
        phase("SLVERR on the first unit of eight");
        zws_tb.dram.slverr_next = 1;
        zws_tb.host.append(32'h320, 8);
        zws_tb.host.wait_idle();
        if (zws_tb.dram.slverr_next) fail("SLVERR was not injected");

        // Hold the data after the first unit until its error response is back, so that
        // no later unit of the append is outstanding when the error arrives
        phase("SLVERR on a first unit, rest of the data after its response");
        init_zone(32'h321, 0, 100);
        zws_tb.dram.slverr_next = 1;
        zws_tb.host.append(32'h321, 3);
        gap_after_unit(32'h321, 1);
        zws_tb.host.wait_idle();
        if (zws_tb.dram.slverr_next) fail("SLVERR was not injected");

        // Delay every response well beyond a burst, so that all eight IDs are in use and
        // responses return out of ID order
        phase("eight drain writes outstanding");
        zws_tb.dram.b_delay_min = 1100;
        zws_tb.dram.b_delay_max = 1500;
        zws_tb.dram.w_ready_percent = 100;
        init_zone(32'h322, 0, 100);
        for (int index = 0; index < 3; index++) zws_tb.host.append(32'h322, 3);
        zws_tb.host.append(32'h322, 1);
        fork
            zws_tb.host.wait_idle();
            while (zws_tb.host.commands.size() != 0 || zws_tb.host.streams.size() != 0 ||
                   zws_tb.host.current != null || zws_tb.dram.pending.size() != 0) begin
                @(posedge zws_tb.clk_core);
                if (zws_tb.dram.pending.size() > max_outstanding) max_outstanding = zws_tb.dram.pending.size();
            end
        join
        $display("zws_tb: %0d drain writes outstanding at most", max_outstanding);
        if (max_outstanding < 8) fail($sformatf("only %0d drain writes outstanding, expected 8", max_outstanding));
        zws_tb.dram.b_delay_min = 8;
        zws_tb.dram.b_delay_max = 60;
        zws_tb.tests.flush();
    endtask

    // Stop the host data once the given units of the newest append are sent, wait for
    // their write responses, then let the data go on
    task automatic gap_after_unit(int unsigned zone, int units_sent);
        int count = 0;
        int responses = zws_tb.dram.unit_responses;
        while (!(zws_tb.host.current != null && zws_tb.host.current.data[23:0] == zone[23:0] &&
                 zws_tb.host.beat_index >= units_sent * BEATS_PER_UNIT - 1) && count < 20000) begin
            @(negedge zws_tb.clk_core);
            count++;
        end
        if (count >= 20000) fail("append data never reached the gap");
        zws_tb.host.data_percent = 0;
        count = 0;
        while ((zws_tb.dram.unit_responses < responses + units_sent || zws_tb.dram.pending.size() != 0 ||
                zws_tb.dram.b_current != null) && count < 20000) begin
            @(posedge zws_tb.clk_core);
            count++;
        end
        if (count >= 20000) fail("no write response before the data gap ended");
        repeat (40) @(posedge zws_tb.clk_core);
        zws_tb.host.data_percent = 100;
    endtask

    // Spill to pSLC with four group buffers
    task automatic spill();
        int unsigned rotation [5];
        zws_tb.flash.read_delay_min = 200;
        zws_tb.flash.read_delay_max = 400;
        zws_tb.host.data_percent = 90;
        zws_tb.host.cpl_percent = 80;
        zws_tb.tests.setting_spill_reference = 16'hFFFD;
        zws_tb.tests.start(4);

        // Case 3: spill then complete the group
        phase("spill then complete (case 3)");
        init_zone(32'h400, 0, 4096);
        zws_tb.host.append(32'h400, 5);
        zws_tb.host.wait_idle();
        for (int index = 1; index <= 4; index++) begin
            init_zone(32'h400 + index, 0, 4096);
            zws_tb.host.append(32'h400 + index, 1);
            zws_tb.host.wait_idle();
        end
        zws_tb.host.append(32'h400, 11);
        zws_tb.host.wait_idle();
        zws_tb.tests.wait_quiet();
        expect_request(32'h400, 0, 0, 1, 0, 5, 0, "case 3 spill");
        expect_request(32'h400, 0, 1, 0, 5, 11, 1, "case 3 merge");

        // A RESUME after a flush keeps counting, only the first one after a core reset reloads
        phase("second spill of the same group");
        zws_tb.tests.setting_spill_reference = 16'h1234;
        zws_tb.tests.write_settings();
        init_zone(32'h410, 0, 4096);
        zws_tb.host.append(32'h410, 5);
        zws_tb.tests.flush();
        zws_tb.host.append(32'h410, 3);
        zws_tb.tests.flush();
        zws_tb.host.append(32'h410, 8);
        zws_tb.host.wait_idle();
        zws_tb.tests.wait_quiet();
        expect_request(32'h410, 0, 0, 1, 0, 5, 0, "first spill");
        expect_request(32'h410, 0, 1, 1, 5, 3, 1, "second spill");
        expect_request(32'h410, 0, 2, 0, 8, 8, 1, "merged program");

        // Serve a shortage with a single spill, also after a flush that spilled
        phase("exactly one spill for one buffer needed");
        begin
            int spills = expect_spills;
            for (int index = 0; index <= 4; index++) begin
                init_zone(32'h450 + index, 0, 4096);
                zws_tb.host.append(32'h450 + index, 1);
                zws_tb.host.wait_idle();
            end
            zws_tb.tests.wait_quiet();
            if (expect_spills != spills + 1)
                fail($sformatf("%0d spills for one buffer needed", expect_spills - spills));
            expect_request(32'h450, 0, 0, 1, 0, 1, 0, "least recently written group");
        end

        phase("one zone over three groups");
        init_zone(32'h420, 0, 4096);
        for (int units = 0; units < 34;) begin
            int length = 1 + $urandom_range(5);
            if (units + length > 34) length = 34 - units;
            zws_tb.host.append(32'h420, length);
            units += length;
        end

        phase("five zones in rotation over four buffers (R1)");
        for (int index = 0; index < 5; index++) begin
            rotation[index] = 32'h430 + index;
            init_zone(rotation[index], 0, 4096);
        end
        for (int round = 0; round < 3; round++)
            foreach (rotation[index]) zws_tb.host.append(rotation[index], 1 + $urandom_range(2));
        zws_tb.host.wait_idle();

        // Case 5: unit 15's response returns before unit 14's
        phase("out-of-order write responses (case 5)");
        init_zone(32'h440, 0, 4096);
        zws_tb.host.append(32'h440, 14);
        zws_tb.host.wait_idle();
        zws_tb.host.append(32'h440, 2);
        zws_tb.dram.slow_key = newest_key(0);
        zws_tb.dram.slow_delay = 400;
        zws_tb.host.wait_idle();
        zws_tb.tests.wait_quiet();
        zws_tb.dram.slow_key = -1;
        begin
            Unit first = units[unit_key(32'h440, 14)];
            Unit second = units[unit_key(32'h440, 15)];
            if (!first.written || !second.written) fail("case 5 units not written");
        end
        zws_tb.tests.flush();
    endtask

    // Apply a new GROUP_BUFFERS with a RESUME
    task automatic set_buffers(int count);
        zws_tb.tests.setting_buffers = count;
        zws_tb.regs.write(REG_GROUP_BUFFERS, 32'(count));
        zws_tb.tests.resume(0);
    endtask

    task automatic check_free(int count, string label);
        bit [31:0] free;
        zws_tb.regs.read(REG_FREE_BUFFERS, free);
        $display("[%0d] zws_tb: FREE_BUFFERS %0d %s", cycle, free[7:0], label);
        if (free[7:0] != count) fail($sformatf("FREE_BUFFERS reads %0d %s, expected %0d", free[7:0], label, count));
    endtask

    function automatic int buffer_of(int unsigned zone, int unsigned offset);
        longint key = unit_key(zone, offset);
        return units.exists(key) ? units[key].buffer : -1;
    endfunction

    // GROUP_BUFFERS lowered and raised at later RESUMEs
    task automatic pool();
        int unsigned held [6];
        bit [127:0] used = '0;
        int spills;
        zws_tb.flash.read_delay_min = 200;
        zws_tb.flash.read_delay_max = 400;
        zws_tb.tests.start(8);

        phase("12 zones over 8 buffers");
        for (int index = 0; index < 12; index++) begin
            init_zone(32'h900 + index, 0, 4096);
            zws_tb.host.append(32'h900 + index, 1);
        end
        zws_tb.host.wait_idle();
        zws_tb.tests.wait_quiet();
        if (expect_spills == 0) fail("no spill with 12 zones over 8 buffers");
        zws_tb.tests.flush(0);

        // Drain writes to buffer 3 and above fail in the DRAM model
        phase("GROUP_BUFFERS lowered to 3 after FLUSH_DONE");
        set_buffers(3);
        check_free(3, "after RESUME with GROUP_BUFFERS 3");
        for (int index = 0; index < 6; index++) begin
            init_zone(32'h910 + index, 0, 4096);
            zws_tb.host.append(32'h910 + index, 1);
        end
        zws_tb.host.wait_idle();
        zws_tb.tests.wait_quiet();
        zws_tb.tests.flush(0);

        phase("GROUP_BUFFERS raised to 6");
        set_buffers(6);
        check_free(6, "after RESUME with GROUP_BUFFERS 6");
        spills = expect_spills;
        foreach (held[index]) begin
            held[index] = 32'h920 + index;
            init_zone(held[index], 0, 4096);
            zws_tb.host.append(held[index], 1);
        end
        zws_tb.host.wait_idle();
        zws_tb.tests.wait_quiet();
        foreach (held[index]) if (buffer_of(held[index], 0) >= 0) used[buffer_of(held[index], 0)] = 1;
        if (used != 128'h3F) fail($sformatf("six zones took buffers %h, expected 0 to 5", used));
        if (expect_spills != spills) fail("spill with a free buffer after GROUP_BUFFERS was raised");
        check_free(0, "with six groups in six buffers");

        // The groups above the new count keep their buffers until their QLC requests release them
        phase("GROUP_BUFFERS lowered to 2 while six groups hold their buffers");
        set_buffers(2);
        check_free(0, "after RESUME with GROUP_BUFFERS 2");
        foreach (held[index]) begin
            if (buffer_of(held[index], 0) < 2) continue;
            zws_tb.host.append(held[index], 1);
            zws_tb.host.wait_idle();
            if (buffer_of(held[index], 1) != buffer_of(held[index], 0))
                fail($sformatf("zone %0d unit 1 written to buffer %0d, its group holds buffer %0d",
                               held[index], buffer_of(held[index], 1), buffer_of(held[index], 0)));
            zws_tb.host.append(held[index], 14);
        end
        zws_tb.host.wait_idle();
        zws_tb.tests.wait_quiet();
        check_free(0, "after the groups above 2 were programmed");

        phase("four new zones served from buffers 0 and 1");
        for (int index = 0; index < 4; index++) begin
            init_zone(32'h930 + index, 0, 4096);
            zws_tb.host.append(32'h930 + index, 1);
            zws_tb.host.wait_idle();
        end
        zws_tb.tests.wait_quiet();
        for (int index = 0; index < 4; index++)
            if (buffer_of(32'h930 + index, 0) >= 2)
                fail($sformatf("zone %0d granted buffer %0d after GROUP_BUFFERS 2",
                               32'h930 + index, buffer_of(32'h930 + index, 0)));
        zws_tb.tests.flush();
        check_free(2, "after the last RESUME");
    endtask

    // GROUP_BUFFERS lowered while six groups hold their buffers, then new zones that can only
    // be served by spills, some of them of groups above the new count
    task automatic pool_retire();
        int unsigned held [6];
        zws_tb.flash.read_delay_min = 200;
        zws_tb.flash.read_delay_max = 400;
        zws_tb.tests.start(6);

        phase("six zones over six buffers");
        foreach (held[index]) begin
            held[index] = 32'h940 + index;
            init_zone(held[index], 0, 4096);
            zws_tb.host.append(held[index], 1);
        end
        zws_tb.host.wait_idle();
        zws_tb.tests.wait_quiet();

        phase("GROUP_BUFFERS lowered to 2");
        set_buffers(2);
        check_free(0, "after RESUME with GROUP_BUFFERS 2");

        phase("four new zones while the groups above 2 are spilled");
        for (int index = 0; index < 4; index++) begin
            init_zone(32'h950 + index, 0, 4096);
            zws_tb.host.append(32'h950 + index, 1);
            zws_tb.host.wait_idle(20000);
        end
        zws_tb.tests.wait_quiet(20000);
        for (int index = 0; index < 4; index++)
            if (buffer_of(32'h950 + index, 0) >= 2)
                fail($sformatf("zone %0d granted buffer %0d after GROUP_BUFFERS 2",
                               32'h950 + index, buffer_of(32'h950 + index, 0)));
        zws_tb.tests.flush();
        check_free(2, "after the last RESUME");
    endtask

    // Releases of buffer 0 before its request is transferred, with one buffer and two zones
    task automatic early_release();
        int modes [3] = '{EARLY_RISE, EARLY_OFFERED, EARLY_SAME_EDGE};
        string names [3] = '{"up to the rise of prog_valid", "while the request is offered",
                             "at the edge of the transfer"};
        zws_tb.flash.read_delay_min = 100;
        zws_tb.flash.read_delay_max = 300;
        zws_tb.host.data_percent = 90;
        zws_tb.tests.start(1);
        init_zone(32'hA10, 0, 4096);
        init_zone(32'hA11, 0, 4096);

        foreach (modes[index]) begin
            phase($sformatf("early releases %s", names[index]));
            zws_tb.flash.early_mode = modes[index];
            for (int count = 0; count < 8; count++) zws_tb.host.append(32'hA10 + count % 2, 1);
            zws_tb.host.wait_idle();
            zws_tb.tests.wait_quiet();
        end
        zws_tb.flash.early_mode = EARLY_NONE;
        $display("zws_tb: %0d early releases, %0d at the rise of prog_valid, %0d while offered, %0d at the transfer",
                 zws_tb.flash.early_releases, zws_tb.flash.early_at_rise, zws_tb.flash.early_while_offered,
                 zws_tb.flash.early_same_edge);
        if (zws_tb.flash.early_at_rise == 0) fail("no release at the edge after which prog_valid rose");
        if (zws_tb.flash.early_while_offered == 0) fail("no release while a request was offered");
        if (zws_tb.flash.early_same_edge == 0) fail("no release at the edge of a request transfer");
        zws_tb.tests.flush();
    endtask

    // Spill reference of the newest pSLC request of a group, or -1
    function automatic int last_spill_reference(int unsigned zone, int unsigned group);
        Group entry = get_group(zone, group);
        for (int index = entry.requests.size() - 1; index >= 0; index--)
            if (entry.requests[index][1:0] == 1) return entry.requests[index][94:79];
        return -1;
    endfunction

    // Counted spill references that meet a merge reference, and equal references in other zones
    task automatic spill_names();
        int unsigned zone_a = 32'hA20;
        int unsigned zone_b = 32'hA21;
        int unsigned turns [2] = '{32'hA31, 32'hA32};
        int unsigned sharing = 32'hA30;
        bit shared = 0;
        zws_tb.flash.read_delay_min = 100;
        zws_tb.flash.read_delay_max = 300;
        zws_tb.tests.setting_spill_reference = 16'd5;
        init_spilled_zone(zone_a, 3, 4096, 5, 3);
        init_zone(zone_b, 0, 4096);
        zws_tb.tests.start(1);

        phase("zone with part 5 spilled again when the count is 5");
        zws_tb.host.append(zone_a, 1);
        zws_tb.host.wait_idle();
        zws_tb.host.append(zone_b, 1);
        zws_tb.host.wait_idle();
        zws_tb.tests.wait_quiet();
        expect_request(zone_a, 0, 0, 1, 3, 1, 1, "spill that merges part 5");
        if (last_spill_reference(zone_a, 0) != 6)
            fail($sformatf("spill that merges part 5 takes reference %0d, expected 6", last_spill_reference(zone_a, 0)));
        zws_tb.tests.flush(0);

        // Same SPILL_REFERENCE after the reset, so the count meets the references of the parts above
        phase("planned core reset, SPILL_REFERENCE kept at 5");
        zws_tb.reset_core();
        zws_tb.tests.resume();

        phase("two zones in turns while a third holds part 7");
        init_spilled_zone(sharing, 3, 4096, 7, 3);
        foreach (turns[index]) init_zone(turns[index], 0, 4096);
        for (int count = 0; count < 8; count++) begin
            zws_tb.host.append(turns[count % 2], 1);
            zws_tb.host.wait_idle();
            foreach (turns[index])
                if (last_spill_reference(turns[index], 0) == 7 && part_of(sharing) != null) shared = 1;
        end
        if (!shared) fail($sformatf("no part named 7 in another zone while zone %0d held part 7", sharing));

        phase("third zone merges part 7");
        zws_tb.host.append(sharing, 1);
        zws_tb.host.wait_idle();
        zws_tb.host.append(turns[0], 1);
        zws_tb.host.wait_idle();
        zws_tb.tests.wait_quiet();
        expect_request(sharing, 0, 0, 1, 3, 1, 1, "spill that merges part 7");
        zws_tb.tests.flush();
    endtask

    // Spill victim after more than 32,768 unit writes, about 4.2 million core cycles. The write
    // times of the early groups are then half the counter's range old, where a buffer marked old
    // too soon would be spilled ahead of the group written first.
    task automatic wrap();
        int unsigned early [96];
        int unsigned stream [8];
        int unsigned late [$];
        bit [31:0] free;
        int count = 0;
        zws_tb.dram.aw_ready_percent = 100;
        zws_tb.dram.w_ready_percent = 100;
        zws_tb.dram.b_delay_min = 8;
        zws_tb.dram.b_delay_max = 24;
        zws_tb.flash.ready_percent = 100;
        zws_tb.flash.read_delay_min = 20;
        zws_tb.flash.read_delay_max = 60;
        zws_tb.tests.start();
        zws_tb.rrb_clock_on = 0;

        // Buffers are taken lowest first, so early zone k holds buffer k, written k-th
        phase("96 partial groups written first");
        foreach (early[index]) begin
            early[index] = 32'h80_0000 + index;
            init_zone(early[index], 0, 4096);
            zws_tb.host.append(early[index], 1);
        end
        zws_tb.host.wait_idle();

        phase("32,768 units in whole groups over eight zones");
        foreach (stream[index]) begin
            stream[index] = 32'h81_0000 + index;
            init_zone(stream[index], 0, 1 << 20);
        end
        for (int block = 0; block < 16; block++) begin
            for (int index = 0; index < 128; index++) zws_tb.host.append(stream[index % 8], 16);
            zws_tb.host.wait_idle(400000);
            $display("[%0d] wrap: %0d of 32864 unit writes answered", cycle, zws_tb.dram.unit_responses);
        end
        zws_tb.tests.wait_quiet();
        if (expect_spills != 0) fail($sformatf("%0d spills while buffers were free", expect_spills));
        zws_tb.regs.read(REG_FREE_BUFFERS, free);
        if (free != 32) fail($sformatf("FREE_BUFFERS reads %0d after the stream, expected 32", free));

        // Hold releases, so that the spill happens with every buffer taken
        phase("every buffer taken, then one group more");
        zws_tb.flash.hold_releases = 1;
        for (int index = 0; index < 33; index++) begin
            late.push_back(32'h82_0000 + index);
            init_zone(late[index], 0, 4096);
            zws_tb.host.append(late[index], 1);
        end
        while (expect_spills == 0 && count < 40000) begin
            @(posedge zws_tb.clk_core);
            count++;
        end
        if (count >= 40000) fail("no spill with every buffer taken");
        expect_request(early[0], 0, 0, 1, 0, 1, 0, "group written first, spilled after the stream");
        foreach (early[index])
            if (index > 0 && get_group(early[index], 0).requests.size() != 0)
                fail($sformatf("early zone %0d spilled before early zone 0", index));
        zws_tb.flash.hold_releases = 0;
        zws_tb.host.wait_idle();
        zws_tb.tests.flush();
    endtask

endmodule
