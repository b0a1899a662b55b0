// Test sequences: through-bus and resets
`timescale 1ns/1ps

module zws_tb_resets;

    import zws_tb_pkg::*;
    import zws_tb_model::*;

    int unsigned next_zone = 32'h50_0000;

    task automatic phase(string text);
        zws_tb.tests.phase(text);
    endtask

    // A fresh zone, so that no state from before a core reset is needed
    function automatic int unsigned fresh_zone();
        next_zone += 3;
        init_zone(next_zone, 16 * (next_zone & 7), 4096);
        return next_zone;
    endfunction

    task automatic traffic(int appends);
        int unsigned zone_list [4];
        foreach (zone_list[index]) zone_list[index] = fresh_zone();
        repeat (appends) zws_tb.host.append(zone_list[$urandom_range(3)], 1 + $urandom_range(2));
    endtask

    // Register-domain values survive a core reset
    task automatic check_settings();
        zws_tb.regs.check(REG_DESC_BASE_LO, zws_tb.tests.setting_desc_base[31:0]);
        zws_tb.regs.check(REG_DESC_BASE_HI, 32'(zws_tb.tests.setting_desc_base[39:32]));
        zws_tb.regs.check(REG_GROUP_BASE_LO, zws_tb.tests.setting_group_base[31:0]);
        zws_tb.regs.check(REG_GROUP_BUFFERS, 32'(zws_tb.tests.setting_buffers), 32'hFF);
        zws_tb.regs.check(REG_SPILL_REFERENCE, 32'(zws_tb.tests.setting_spill_reference), 32'hFFFF);
    endtask

    // After a core reset: halted, commands held, then RESUME
    task automatic after_core_reset(bit full_check);
        int transfers = zws_tb.host.cmd_transfers;
        zws_tb.host.append(fresh_zone(), 1);
        if (full_check) begin
            zws_tb.regs.check(REG_STATUS, 32'h1);
            zws_tb.regs.check(REG_FREE_BUFFERS, 0);
            check_settings();
        end else begin
            repeat (40) @(posedge zws_tb.clk_core);
        end
        if (zws_tb.host.cmd_transfers != transfers) fail("command taken after a core reset before RESUME");
        zws_tb.tests.resume();
    endtask

    // Through-bus at its own clock
    task automatic rrb();
        zws_tb.rrb.enable = 1;
        zws_tb.tests.start();

        phase("through-bus with random valid and core traffic");
        traffic(8);
        repeat (1500) @(posedge zws_tb.clk_rrb);

        phase("through-bus reset alone at minimum length");
        for (int index = 0; index < 6; index++) begin
            repeat ($urandom_range(20, 200)) @(posedge zws_tb.clk_rrb);
            zws_tb.reset_rrb(index == 5 ? 17 : 4);
            zws_tb.regs.check(REG_ID, ID_VALUE);
        end
        zws_tb.host.wait_idle();

        phase("through-bus fully loaded and nearly idle");
        zws_tb.rrb.valid_percent = 100;
        repeat (400) @(posedge zws_tb.clk_rrb);
        zws_tb.rrb.valid_percent = 5;
        repeat (400) @(posedge zws_tb.clk_rrb);
        zws_tb.tests.flush();
        if (zws_tb.rrb.beats_out < 1000) fail($sformatf("only %0d through-bus beats", zws_tb.rrb.beats_out));
    endtask

    // Core reset at every beat of a W burst and during a fill (R5)
    task automatic reset_beats();
        int positions [$] = '{0, 1, 2, 31, 32, 63, 64, 65, 96, 126, 127};
        positions.push_back($urandom_range(3, 30));
        positions.push_back($urandom_range(66, 125));
        zws_tb.dram.w_ready_percent = 100;
        zws_tb.dram.b_delay_min = 4;
        zws_tb.dram.b_delay_max = 16;
        zws_tb.rrb.enable = 1;
        zws_tb.tests.start();

        // The ends of the burst and a few positions around the middle and its quarter points
        phase("core reset at beat positions of a drain burst");
        foreach (positions[index]) begin
            int position = positions[index];
            int start_beats = zws_tb.dram.w_beats;
            int count = 0;
            zws_tb.host.append(fresh_zone(), 1);
            zws_tb.host.append(fresh_zone(), 1);
            do begin
                @(negedge zws_tb.clk_core);
                count++;
            end while (!(zws_tb.m_axi_wvalid && zws_tb.dram.w_beat_in_burst == position &&
                         zws_tb.dram.w_beats - start_beats >= 128 + position) && count < 5000);
            if (count >= 5000) fail($sformatf("burst never reached beat %0d", position));
            zws_tb.reset_core();
            after_core_reset(index % 4 == 0);
        end
        zws_tb.host.wait_idle();

        phase("core reset during an outstanding descriptor fill");
        zws_tb.dram.r_delay_min = 200;
        zws_tb.dram.r_delay_max = 200;
        for (int delay = 0; delay < 200; delay += 50) begin
            int fills = zws_tb.dram.fills;
            zws_tb.host.append(fresh_zone(), 2);
            while (zws_tb.dram.fills == fills) @(posedge zws_tb.clk_core);
            repeat (delay) @(posedge zws_tb.clk_core);
            zws_tb.reset_core();
            after_core_reset(0);
        end
        zws_tb.dram.r_delay_min = 8;
        zws_tb.dram.r_delay_max = 40;
        traffic(6);
        zws_tb.tests.flush();
    endtask

    // Each reset alone and together, in register accesses, and a planned reset
    task automatic resets();
        bit [31:0] data;
        bit done;
        zws_tb.rrb.enable = 1;
        zws_tb.host.data_percent = 90;
        zws_tb.tests.start();

        phase("core reset alone at minimum length in traffic");
        traffic(12);
        repeat (1500) @(posedge zws_tb.clk_core);
        zws_tb.reset_core();
        zws_tb.regs.check(REG_STATUS, 32'h1);
        after_core_reset(1);
        traffic(4);
        zws_tb.host.wait_idle();

        phase("register reset alone in traffic");
        traffic(10);
        repeat (800) @(posedge zws_tb.clk_core);
        zws_tb.reset_reg();
        zws_tb.regs.check(REG_ID, ID_VALUE);
        zws_tb.regs.check(REG_DESC_BASE_LO, 0);
        zws_tb.regs.check(REG_STATUS, 0, 32'h1);
        zws_tb.host.wait_idle();
        zws_tb.tests.write_settings();

        phase("through-bus reset alone in traffic");
        traffic(6);
        repeat (500) @(posedge zws_tb.clk_core);
        zws_tb.reset_rrb();
        zws_tb.regs.check(REG_STATUS, 0, 32'h1);
        zws_tb.host.wait_idle();

        phase("all three resets together at minimum length");
        traffic(8);
        repeat (700) @(posedge zws_tb.clk_core);
        fork
            zws_tb.reset_core();
            zws_tb.reset_rrb();
            zws_tb.reset_reg();
        join
        zws_tb.regs.check(REG_ID, ID_VALUE);
        zws_tb.regs.check(REG_GROUP_BUFFERS, 128);
        zws_tb.regs.check(REG_STATUS, 32'h1);
        zws_tb.tests.write_settings();
        after_core_reset(0);
        traffic(4);
        zws_tb.host.wait_idle();

        phase("core reset in each cycle of a core register read");
        for (int delay = 0; delay < 64; delay += 3) begin
            fork
                zws_tb.regs.access(0, REG_ECC_CORRECTED, 0, data, done);
                begin
                    @(posedge zws_tb.clk_reg);
                    repeat (delay) @(posedge zws_tb.clk_core);
                    zws_tb.reset_core();
                end
            join
            if (!done || data != 0) fail($sformatf("core register read cut by a core reset: done %0d data %h", done, data));
        end
        zws_tb.tests.resume();

        phase("register reset in each cycle of a core register read");
        for (int delay = 0; delay < 8; delay++) begin
            fork
                zws_tb.regs.access(0, REG_STATUS, 0, data, done);
                begin
                    repeat (delay + 1) @(posedge zws_tb.clk_reg);
                    zws_tb.reset_reg();
                end
            join
            if (done && data[0]) fail("STATUS read HALTED while running");
            zws_tb.regs.check(REG_ID, ID_VALUE);
        end
        zws_tb.tests.write_settings();
        traffic(4);
        zws_tb.host.wait_idle();

        // Case 6: flush, then a planned core reset
        phase("flush, core reset, RESUME and continue (case 6)");
        init_zone(32'h60_0000, 0, 4096);
        init_zone(32'h60_0001, 0, 4096);
        zws_tb.host.append(32'h60_0000, 5);
        zws_tb.host.append(32'h60_0001, 21);
        zws_tb.tests.flush(0);
        begin
            bit [31:0] spills;
            zws_tb.regs.read(REG_SPILLS, spills);
            zws_tb.tests.setting_spill_reference = 16'(spill_reference + spills);
            if (zws_tb.tests.setting_spill_reference != spill_next)
                fail($sformatf("SPILL_REFERENCE %0d plus SPILLS %0d is not the next spill reference %0d",
                               spill_reference, spills, spill_next));
            zws_tb.tests.write_settings();
        end
        zws_tb.reset_core();
        zws_tb.regs.check(REG_STATUS, 32'h1);
        check_settings();
        after_core_reset(1);
        zws_tb.host.append(32'h60_0000, 11);
        zws_tb.host.append(32'h60_0001, 11);
        zws_tb.host.wait_idle();
        zws_tb.tests.wait_quiet();
        zws_tb.tests.cases.expect_request(32'h60_0000, 0, 1, 0, 5, 11, 1, "case 6 zone A");
        zws_tb.tests.cases.expect_request(32'h60_0001, 1, 1, 0, 5, 11, 1, "case 6 zone B");
        zws_tb.tests.flush(0);
        victim_choice();
    endtask

    // Unplanned core reset with pSLC parts waiting. Firmware rewrites each descriptor from the
    // part that the flash scheduler holds and leaves SPILL_REFERENCE as it was, so the count
    // starts again at the references of the waiting parts.
    task automatic spill_reset();
        int unsigned zone_list [5];
        int unsigned restored [$];
        int pslc;
        int count = 0;
        zws_tb.flash.read_delay_min = 100;
        zws_tb.flash.read_delay_max = 300;
        zws_tb.tests.setting_spill_reference = 16'hFFFE;
        zws_tb.tests.start(1);

        phase("four zones over one buffer, three spilled");
        foreach (zone_list[index]) begin
            zone_list[index] = 32'hB00 + index;
            init_zone(zone_list[index], 0, 4096);
        end
        for (int index = 0; index < 4; index++) begin
            zws_tb.host.append(zone_list[index], 1);
            zws_tb.host.wait_idle();
        end

        phase("core reset in traffic after the next spill");
        pslc = zws_tb.flash.pslc_requests;
        zws_tb.host.append(zone_list[4], 1);
        zws_tb.host.append(zone_list[3], 1);
        zws_tb.host.append(zone_list[4], 1);
        while (zws_tb.flash.pslc_requests == pslc && count < 20000) begin
            @(posedge zws_tb.clk_core);
            count++;
        end
        if (count >= 20000) fail("no spill in the traffic before the core reset");
        repeat ($urandom_range(20, 200)) @(posedge zws_tb.clk_core);
        zws_tb.reset_core();

        phase("descriptors rewritten from the parts that the flash scheduler holds");
        foreach (zone_list[index]) begin
            if (!restore_zone(zone_list[index], 4096)) continue;
            $display("[%0d] zws_tb: zone %0d restored with part %0d of %0d units", cycle, zone_list[index],
                     part_of(zone_list[index]).reference, part_of(zone_list[index]).units);
            restored.push_back(zone_list[index]);
        end
        if (restored.size() < 3) fail($sformatf("%0d zones hold a pSLC part, expected 3 or more", restored.size()));
        check_settings();
        zws_tb.tests.resume();

        phase("each restored zone merges its part and is spilled again");
        for (int round = 0; round < 2; round++) begin
            foreach (restored[index]) begin
                zws_tb.host.append(restored[index], 1);
                zws_tb.host.wait_idle();
            end
        end
        zws_tb.tests.wait_quiet();
        foreach (restored[index])
            if (part_of(restored[index]) == null) fail($sformatf("zone %0d holds no pSLC part", restored[index]));
        zws_tb.tests.flush();
    endtask

    // After a core reset the cache takes free slots from 0 up, and the assigner takes empty
    // contexts from 0 up and then evicts them in turn, so the zone opened k-th holds slot k
    // and, while it stays among the last 24 opened, context k mod 24.
    task automatic victim_choice();
        int unsigned filler = 32'h70_0000;
        zws_tb.reset_core();
        zws_tb.tests.resume();
        zws_tb.flash.read_delay_min = 20;
        zws_tb.flash.read_delay_max = 60;
        zws_tb.host.data_percent = 100;

        phase("256 zones rejected for capacity fill every cache slot");
        zws_tb.dram.r_delay_min = 2;
        zws_tb.dram.r_delay_max = 4;
        for (int index = 0; index < 256; index++) begin
            if (index inside {30, 112, 238, 239}) begin
                init_zone(filler + index, 0, 1);
                zws_tb.host.append(filler + index, 2, 0, 1);
            end else begin
                init_zone(filler + index, 0, 0);
                zws_tb.host.append(filler + index, 1, 0, 1);
            end
        end
        zws_tb.host.wait_idle();
        zws_tb.dram.r_delay_min = 8;
        zws_tb.dram.r_delay_max = 40;

        // Leave the zone of context 23 as the only full zone that may be evicted
        phase("zone of context 23 full, zone of context 22 filled with its data held");
        zws_tb.host.append(filler + 239, 1);
        zws_tb.host.wait_idle();
        zws_tb.tests.wait_quiet();
        take_slot(filler + 238, -1, filler + 256, filler + 239);

        // Fill the zones of slots 30 and 112 with appends in flight, so that only slot 238 may be evicted
        phase("zones of slots 30 and 112 filled with their data held");
        take_slot(filler + 30, filler + 112, filler + 257, filler + 238);
        zws_tb.tests.check_counters();
    endtask

    // Fill one or two zones with their data held back, open a new zone, and check that the
    // slot it takes is the one of the expected full zone
    task automatic take_slot(int unsigned held_a, int held_b, int unsigned fresh, int unsigned victim);
        int writebacks = zws_tb.dram.writebacks;
        int fills = zws_tb.dram.fills;
        int count = 0;
        zws_tb.host.data_percent = 0;
        zws_tb.host.append(held_a, 1);
        if (held_b >= 0) zws_tb.host.append(held_b, 1);
        init_zone(fresh, 0, 16);
        zws_tb.host.append(fresh, 1);
        while (zws_tb.dram.fills == fills && count < 5000) begin
            @(posedge zws_tb.clk_core);
            count++;
        end
        repeat (100) @(posedge zws_tb.clk_core);
        if (count >= 5000) fail($sformatf("no descriptor fill for new zone %0d", fresh));
        if (zws_tb.dram.writebacks != writebacks + 1 || zws_tb.dram.last_writeback_zone != victim)
            fail($sformatf("zone %0d took a slot after %0d write-backs, the last of zone %0d, expected one of full zone %0d",
                           fresh, zws_tb.dram.writebacks - writebacks, zws_tb.dram.last_writeback_zone, victim));
        zws_tb.host.data_percent = 100;
        zws_tb.host.wait_idle();
        zws_tb.tests.wait_quiet();
    endtask

endmodule
