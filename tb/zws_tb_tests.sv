// Test sequences: shared steps, workload, registers, capacity, capacity carries
`timescale 1ns/1ps

module zws_tb_tests;

    import zws_tb_pkg::*;
    import zws_tb_model::*;

    zws_tb_cases cases ();
    zws_tb_resets resets ();

    // Register settings that the next RESUME copies
    bit [39:0] setting_desc_base = 40'h3A_8000_0040;
    bit [39:0] setting_group_base = 40'h5C_0000_0000;
    int setting_buffers = 128;
    bit [15:0] setting_spill_reference = 16'h0;

    function automatic int effective_buffers(int value);
        return (value == 0 || value > 128) ? 128 : value;
    endfunction

    task automatic phase(string text);
        $display("[%0d] phase: %s", cycle, text);
    endtask

    task automatic write_settings();
        zws_tb.regs.write(REG_DESC_BASE_LO, setting_desc_base[31:0]);
        zws_tb.regs.write(REG_DESC_BASE_HI, 32'(setting_desc_base[39:32]));
        zws_tb.regs.write(REG_GROUP_BASE_LO, setting_group_base[31:0]);
        zws_tb.regs.write(REG_GROUP_BASE_HI, 32'(setting_group_base[39:32]));
        zws_tb.regs.write(REG_GROUP_BUFFERS, 32'(setting_buffers));
        zws_tb.regs.write(REG_SPILL_REFERENCE, 32'(setting_spill_reference));
        spill_reference = setting_spill_reference;
    endtask

    // Start the core; after a core reset every buffer becomes free
    task automatic resume(bit after_reset = 1);
        int queued;
        desc_base = setting_desc_base;
        group_base = setting_group_base;
        group_buffers = effective_buffers(setting_buffers);
        resume_core();

        // Count the waiting appends before RESUME. An append accepted at RESUME keeps its
        // buffer after its last data beat, when the host no longer counts it as queued.
        queued = zws_tb.host.queued_groups();
        zws_tb.regs.write(REG_CONTROL, CONTROL_RESUME);
        zws_tb.regs.wait_status(0, 32'h5);
        if (after_reset) check_free_buffers(queued);
    endtask

    // Every buffer is free after the first RESUME, less those that queued appends may take
    task automatic check_free_buffers(int queued_at_resume);
        int queued = zws_tb.host.queued_groups();
        bit [31:0] data;
        if (queued < queued_at_resume) queued = queued_at_resume;
        zws_tb.regs.read(REG_FREE_BUFFERS, data);
        if (data[7:0] > group_buffers || data[7:0] + queued < group_buffers)
            fail($sformatf("FREE_BUFFERS reads %0d after RESUME, expected %0d less at most %0d",
                           data[7:0], group_buffers, queued));
    endtask

    task automatic start(int buffers = 128);
        setting_buffers = buffers;
        write_settings();
        resume();
    endtask

    // Wait until the host, the DRAM model and the flash model have been idle for 64 cycles.
    // A program request may follow the completions of its units by a few cycles.
    task automatic wait_quiet(int limit = 400000);
        int count = 0;
        int quiet = 0;
        zws_tb.host.wait_idle(limit);
        while (quiet < 64 && count < limit) begin
            @(posedge zws_tb.clk_core);
            count++;
            if (zws_tb.flash.busy() != 0 || zws_tb.prog_valid || zws_tb.dram.pending.size() != 0 ||
                zws_tb.dram.b_current != null || zws_tb.dram.aw_queue.size() != 0)
                quiet = 0;
            else
                quiet++;
        end
        if (count >= limit) fail("flash or DRAM model still busy");
    endtask

    task automatic check_counters();
        zws_tb.regs.check(REG_ECC_CORRECTED, 32'(expect_corrected), 32'hFFFF);
        zws_tb.regs.check(REG_ECC_UNCORRECTABLE, 32'(expect_uncorrectable), 32'hFFFF);
        zws_tb.regs.check(REG_COMPLETIONS, 32'(expect_completions));
        zws_tb.regs.check(REG_SPILLS, 32'(expect_spills));
    endtask

    // Flush, check DRAM and flash state, and optionally resume
    task automatic flush(bit resume_after = 1);
        phase("flush");
        zws_tb.host.wait_idle();
        zws_tb.regs.write(REG_CONTROL, CONTROL_FLUSH);
        zws_tb.regs.wait_status(32'h5, 32'h7, 4000);
        foreach (zws_tb.dram.pending[index])
            if (desc_zone_of(zws_tb.dram.pending[index].address) >= 0)
                fail("FLUSH_DONE before a descriptor write response");
        foreach (buffer_held[buffer])
            if (buffer_held[buffer]) fail($sformatf("FLUSH_DONE before buffer %0d was released", buffer));
        wait_quiet();
        check_flushed();
        check_groups_programmed();
        zws_tb.regs.check(REG_FREE_BUFFERS, 32'(group_buffers), 32'hFF);
        check_counters();
        if (resume_after) resume(0);
    endtask

    task automatic expect_status(int tag, int status);
        if (zws_tb.host.last_status[tag] != status)
            fail($sformatf("tag %0d completed with status %0d, expected %0d", tag, zws_tb.host.last_status[tag], status));
    endtask

    // Sustained appends over zones that share their low eight bits
    task automatic workload();
        int unsigned zone_list [$];
        int first_unit;
        int units_sent = 0;
        longint window [$];
        real per_unit;
        real per_append;
        zws_tb.dram.aw_ready_percent = 90;
        zws_tb.dram.w_ready_percent = 100;
        zws_tb.dram.b_delay_min = 40;
        zws_tb.dram.b_delay_max = 60;
        zws_tb.flash.ready_percent = 80;
        zws_tb.flash.read_delay_min = 200;
        zws_tb.flash.read_delay_max = 2000;
        zws_tb.host.cpl_percent = 90;
        zws_tb.rrb.enable = 1;
        start();

        phase("open 40 zones");
        for (int index = 0; index < 40; index++) begin
            zone_list.push_back((index << 8) | 32'h5A);
            init_zone(zone_list[index], 0, 4096);
        end
        foreach (zone_list[index]) zws_tb.host.append(zone_list[index], 1);
        units_sent = 40;
        first_unit = 56;

        phase("sustained append stream");
        while (units_sent < 200) begin
            int length = 1 + $urandom_range(3);
            zws_tb.host.append(zone_list[$urandom_range(39)], length);
            units_sent += length;
        end
        zws_tb.host.wait_idle();
        window = zws_tb.dram.unit_response_cycle;
        per_unit = real'(window[window.size() - 9] - window[first_unit]) / real'(window.size() - 9 - first_unit);
        $display("FIGURE cycles_per_4k %0.2f", per_unit);
        if (per_unit > 128.5) $display("zws_tb: cycles_per_4k %0.2f is above the 128.5 goal", per_unit);

        phase("burst of 32 appends to one open zone");
        zws_tb.host.append(zone_list[7], 1);
        zws_tb.host.wait_idle();
        for (int index = 0; index < 32; index++) zws_tb.host.append(zone_list[7], 1);
        zws_tb.host.wait_idle();
        begin
            longint cycles [$] = zws_tb.host.transfer_cycles;
            per_append = real'(cycles[cycles.size() - 1] - cycles[cycles.size() - 32]) / 31.0;
        end
        $display("FIGURE cycles_per_append %0.2f", per_append);

        flush();
    endtask

    // Register map, reset values and the register reset alone
    task automatic registers();
        bit [31:0] data;
        bit done;
        bit [11:0] unmapped [5] = '{12'h028, 12'h02C, 12'h040, 12'h800, 12'hFFC};
        bit [11:0] writable [9] = '{REG_DESC_BASE_LO, REG_DESC_BASE_HI, REG_GROUP_BASE_LO, REG_GROUP_BASE_HI,
                                    REG_GROUP_BUFFERS, REG_SPILL_REFERENCE, REG_ID, REG_STATUS, REG_FREE_BUFFERS};
        int buffer_values [2] = '{200, 6};
        phase("reset values");
        zws_tb.regs.check(REG_ID, ID_VALUE);
        zws_tb.regs.check(REG_STATUS, 32'h1);
        zws_tb.regs.check(REG_FREE_BUFFERS, 0);
        zws_tb.regs.check(REG_DESC_BASE_LO, 0);
        zws_tb.regs.check(REG_DESC_BASE_HI, 0);
        zws_tb.regs.check(REG_GROUP_BASE_LO, 0);
        zws_tb.regs.check(REG_GROUP_BASE_HI, 0);
        zws_tb.regs.check(REG_GROUP_BUFFERS, 128);
        zws_tb.regs.check(REG_SPILL_REFERENCE, 0, 32'hFFFF);
        zws_tb.regs.check(REG_CONTROL, 0);
        check_counters();
        foreach (unmapped[index]) begin
            zws_tb.regs.write(unmapped[index], 32'hFFFF_FFFF);
            zws_tb.regs.check(unmapped[index], 0);
        end

        phase("field widths");
        foreach (writable[index]) zws_tb.regs.write(writable[index], 32'hFFFF_FFFF);
        zws_tb.regs.check(REG_DESC_BASE_LO, 32'hFFFF_FFE0);
        zws_tb.regs.check(REG_DESC_BASE_HI, 32'hFF);
        zws_tb.regs.check(REG_GROUP_BASE_LO, 32'hFFFF_0000);
        zws_tb.regs.check(REG_GROUP_BASE_HI, 32'hFF);
        zws_tb.regs.check(REG_GROUP_BUFFERS, 32'hFF, 32'hFF);
        zws_tb.regs.check(REG_SPILL_REFERENCE, 32'hFFFF, 32'hFFFF);
        zws_tb.regs.check(REG_ID, ID_VALUE);
        zws_tb.regs.check(REG_STATUS, 32'h1);
        zws_tb.regs.check(REG_FREE_BUFFERS, 0);

        phase("commands wait for RESUME");
        init_zone(32'h10, 0, 64);
        zws_tb.host.append(32'h10, 1);
        repeat (300) @(posedge zws_tb.clk_core);
        if (zws_tb.host.cmd_transfers != 0) fail("command taken before RESUME");

        phase("GROUP_BUFFERS 0, 200 and 6 across core resets");
        setting_buffers = 0;
        setting_spill_reference = 16'hA5C3;
        write_settings();
        resume();
        zws_tb.host.wait_idle();
        foreach (buffer_values[index]) begin
            zws_tb.reset_core();
            zws_tb.regs.check(REG_STATUS, 32'h1);
            zws_tb.regs.check(REG_FREE_BUFFERS, 0);
            zws_tb.regs.check(REG_DESC_BASE_LO, setting_desc_base[31:0]);
            zws_tb.regs.check(REG_GROUP_BASE_LO, setting_group_base[31:0]);
            zws_tb.regs.check(REG_GROUP_BUFFERS, 0, 32'hFF);
            zws_tb.regs.check(REG_SPILL_REFERENCE, 32'hA5C3, 32'hFFFF);
            setting_buffers = buffer_values[index];
            zws_tb.regs.write(REG_GROUP_BUFFERS, 32'(setting_buffers));
            resume();
            init_zone(32'h20 + index, 0, 64);
            zws_tb.host.append(32'h20 + index, 3);
            zws_tb.host.wait_idle();
            setting_buffers = 0;
            zws_tb.regs.write(REG_GROUP_BUFFERS, 0);
        end

        phase("register reset during traffic");
        for (int index = 0; index < 3; index++) init_zone(32'h30 + index, 0, 64);
        for (int index = 0; index < 12; index++) zws_tb.host.append(32'h30 + index % 3, 2);
        repeat (500) @(posedge zws_tb.clk_core);
        fork
            zws_tb.regs.access(0, REG_COMPLETIONS, 0, data, done);
            begin
                repeat (2) @(posedge zws_tb.clk_reg);
                zws_tb.reset_reg();
            end
        join
        if (done) fail("register access completed across a register reset");
        zws_tb.regs.check(REG_ID, ID_VALUE);
        zws_tb.regs.check(REG_DESC_BASE_LO, 0);
        zws_tb.regs.check(REG_GROUP_BASE_HI, 0);
        zws_tb.regs.check(REG_GROUP_BUFFERS, 128);
        zws_tb.regs.check(REG_SPILL_REFERENCE, 0, 32'hFFFF);
        zws_tb.regs.check(REG_STATUS, 0, 32'h1);
        zws_tb.host.wait_idle();
        for (int index = 0; index < 3; index++) zws_tb.host.append(32'h30 + index, 1);
        zws_tb.host.wait_idle();
        write_settings();

        phase("flush with RESUME and FLUSH written while busy");
        zws_tb.dram.b_delay_min = 3000;
        zws_tb.dram.b_delay_max = 3200;
        for (int index = 0; index < 3; index++) zws_tb.host.append(32'h30 + index, 1);
        repeat (300) @(posedge zws_tb.clk_core);
        zws_tb.regs.write(REG_CONTROL, CONTROL_FLUSH);
        zws_tb.regs.check(REG_STATUS, 32'h3, 32'h7);
        zws_tb.regs.write(REG_CONTROL, CONTROL_RESUME);
        zws_tb.regs.write(REG_CONTROL, CONTROL_FLUSH);
        zws_tb.regs.check(REG_STATUS, 32'h3, 32'h7);
        zws_tb.dram.b_delay_min = 8;
        zws_tb.dram.b_delay_max = 60;
        flush();
        check_counters();
        $display("zws_tb: register latency %0d clk_reg cycles in the register domain, %0d for the core",
                 zws_tb.regs.max_latency[0], zws_tb.regs.max_latency[1]);
        if (zws_tb.regs.max_latency[0] > 4) fail("register-domain access took more than three cycles");
        if (zws_tb.regs.max_latency[1] > 12) fail("core-domain access took more than about six cycles");
    endtask

    // Capacity, full zones, finish, length 0 and data length errors
    task automatic capacity();
        setting_group_base = 40'h3F_FFF8_0000;
        zws_tb.host.data_percent = 85;
        zws_tb.host.cmd_percent = 70;
        zws_tb.host.cpl_percent = 70;
        start();

        phase("capacity and full zone");
        init_zone(32'h100, 8, 10);
        zws_tb.host.append(32'h100, 3);
        zws_tb.host.append(32'h100, 2);
        zws_tb.host.append(32'h100, 1);
        zws_tb.host.append(32'h77_7777, 2);

        phase("finish flag and full states");
        init_zone(32'h101, 0, 100);
        zws_tb.host.append(32'h101, 5, 1);
        zws_tb.host.append(32'h101, 1);
        init_zone(32'h102, 5, 100, ZS_FULL);
        init_zone(32'h103, 5, 100, ZS_FULL_ALT);
        zws_tb.host.append(32'h102, 1);
        zws_tb.host.append(32'h103, 1);

        phase("length 0");
        init_zone(32'h104, 0, 100);
        zws_tb.host.append(32'h104, 0);
        zws_tb.host.append(32'h104, 0, 1);
        zws_tb.host.append(32'h104, 1);

        // Case 4: short and long data, then the rest of the group
        phase("data too short and too long (case 4)");
        init_zone(32'h105, 0, 64);
        zws_tb.host.append(32'h105, 4, 0, 2 * BEATS_PER_UNIT);
        zws_tb.host.append(32'h105, 4, 0, 200);
        zws_tb.host.append(32'h105, 2, 0, 3 * BEATS_PER_UNIT + 5);
        zws_tb.host.append(32'h105, 6);
        zws_tb.host.append(32'h105, 1, 0, BEATS_PER_UNIT + 1);
        zws_tb.host.append(32'h105, 1);

        phase("zone filled in two groups");
        init_zone(32'h106, 0, 32);
        zws_tb.host.append(32'h106, 16);
        zws_tb.host.append(32'h106, 16);
        zws_tb.host.append(32'h106, 1);
        zws_tb.host.wait_idle();
        if (expect_completions != 20) fail($sformatf("%0d completions, expected 20", expect_completions));

        // Fill 32 zones exactly to capacity, so that every context holds one of them
        phase("32 zones filled exactly to capacity");
        for (int index = 0; index < 32; index++) init_zone(32'h200 + index, 0, 2);
        for (int pass = 0; pass < 3; pass++)
            for (int index = 0; index < 32; index++) zws_tb.host.append(32'h200 + index, 1);
        zws_tb.host.wait_idle();
        for (int index = 0; index < 32; index++)
            if (!get_zone(32'h200 + index).full || get_zone(32'h200 + index).wp != 2)
                fail($sformatf("zone %0d not full at pointer 2", 32'h200 + index));

        // Hold releases so that buffers are taken in order, and end one zone in each buffer from 48 to 79
        phase("80 group buffers in use");
        wait_quiet();
        zws_tb.flash.hold_releases = 1;
        for (int index = 0; index < 80; index++) begin
            init_zone(32'h300 + index, 0, index < 46 ? 16 : 1);
            zws_tb.host.append(32'h300 + index, 1);
        end
        zws_tb.host.wait_idle();
        zws_tb.flash.hold_releases = 0;
        flush();
    endtask

    // Expected completions of the appends queued by carry_append, by tag
    int carry_status [int];
    longint carry_offset [int];
    int carry_next_tag = 0;

    // Queue an append under its own tag, with the status and offset that it must complete with
    task automatic carry_append(int unsigned zone, int length, int status, int unsigned offset = 0);
        int tag = carry_next_tag;
        carry_next_tag++;
        zws_tb.host.last_status[tag] = -1;
        zws_tb.host.last_offset[tag] = -1;
        carry_status[tag] = status;
        carry_offset[tag] = offset;
        zws_tb.host.append(zone, length, 0, -1, tag);
    endtask

    // Wait for the queued appends and compare each completion
    task automatic check_carry_completions();
        zws_tb.host.wait_idle();
        foreach (carry_status[tag]) begin
            expect_status(tag, carry_status[tag]);
            if (zws_tb.host.last_offset[tag] != carry_offset[tag])
                fail($sformatf("tag %0d completed with offset %06h, expected %06h",
                               tag, zws_tb.host.last_offset[tag], carry_offset[tag]));
        end
        carry_status.delete();
        carry_offset.delete();
    endtask

    // Compare the pointer and full state of a descriptor in DRAM
    function automatic void check_descriptor(int unsigned zone, int unsigned wp, bit full);
        desc_t desc;
        bit clean;
        void'(desc_decode(desc_mem[zone], desc, clean));
        if (desc.wp != wp || (desc.state >= ZS_FULL) != full)
            fail($sformatf("zone %0h descriptor holds pointer %06h state %0d, expected pointer %06h %s",
                           zone, desc.wp, desc.state, wp, full ? "full" : "not full"));
    endfunction

    // Pointers and space left whose bytes take a carry and hold bit 7, at 0x80, 0x8000 and 0x800000
    task automatic capacity_carry();
        zws_tb.host.cmd_percent = 100;
        zws_tb.host.data_percent = 100;
        zws_tb.host.cpl_percent = 70;
        carry_next_tag = 0;
        start();

        phase("pointer carries into bits 15 and 23");

        // Cross 0x80FF to 0x8100, space left 0x808080
        init_zone(32'h400, 24'h00_80FF, 24'h81_0180);
        carry_append(32'h400, 1, ST_OK, 24'h00_80FF);
        carry_append(32'h400, 1, ST_OK, 24'h00_8100);

        // Cross 0x7FFF to 0x8000, space left 0x808080
        init_zone(32'h401, 24'h00_7FFF, 24'h81_0080);
        carry_append(32'h401, 1, ST_OK, 24'h00_7FFF);
        carry_append(32'h401, 1, ST_OK, 24'h00_8000);

        // Cross 0x80FFFF to 0x810000, space left 0x8080
        init_zone(32'h402, 24'h80_FFFF, 24'h81_8080);
        carry_append(32'h402, 1, ST_OK, 24'h80_FFFF);
        carry_append(32'h402, 1, ST_OK, 24'h81_0000);

        // Cross 0x7FFFFF to 0x800000, space left 0x80
        init_zone(32'h403, 24'h7F_FFFF, 24'h80_0080);
        carry_append(32'h403, 1, ST_OK, 24'h7F_FFFF);
        carry_append(32'h403, 1, ST_OK, 24'h80_0000);

        // Cross 0xFF to 0x100, space left 0x808080
        init_zone(32'h404, 24'h00_00FF, 24'h80_8180);
        carry_append(32'h404, 1, ST_OK, 24'h00_00FF);
        carry_append(32'h404, 2, ST_OK, 24'h00_0100);
        check_carry_completions();

        // An append that leaves such space must not make the zone full
        phase("space left 0x80, 0x8000, 0x800000 and 0x808080");

        // Leave 0x80 units
        init_zone(32'h405, 24'h00_0010, 24'h00_0092);
        carry_append(32'h405, 2, ST_OK, 24'h00_0010);
        carry_append(32'h405, 1, ST_OK, 24'h00_0012);

        // Leave 0x8000 units with the pointer at 0x80
        init_zone(32'h406, 24'h00_007F, 24'h00_8080);
        carry_append(32'h406, 1, ST_OK, 24'h00_007F);
        carry_append(32'h406, 1, ST_OK, 24'h00_0080);

        // Leave 0x800000 units
        init_zone(32'h407, 24'h00_0200, 24'h80_0202);
        carry_append(32'h407, 2, ST_OK, 24'h00_0200);
        carry_append(32'h407, 1, ST_OK, 24'h00_0202);

        // Leave 0x808080 units with the pointer at 0xFF80
        init_zone(32'h408, 24'h00_FF7F, 24'h81_8000);
        carry_append(32'h408, 1, ST_OK, 24'h00_FF7F);
        carry_append(32'h408, 1, ST_OK, 24'h00_FF80);
        check_carry_completions();

        phase("appends that reach the capacity exactly");

        // Fill to 0x8000, then one more
        init_zone(32'h410, 24'h00_7FFE, 24'h00_8000);
        carry_append(32'h410, 2, ST_OK, 24'h00_7FFE);
        carry_append(32'h410, 1, ST_ZONE_FULL);

        // Fill to 0x810000, then one more
        init_zone(32'h411, 24'h80_FFFF, 24'h81_0000);
        carry_append(32'h411, 1, ST_OK, 24'h80_FFFF);
        carry_append(32'h411, 1, ST_ZONE_FULL);

        // Fill to 0x800001, then one more
        init_zone(32'h412, 24'h7F_FFFF, 24'h80_0001);
        carry_append(32'h412, 2, ST_OK, 24'h7F_FFFF);
        carry_append(32'h412, 1, ST_ZONE_FULL);
        check_carry_completions();

        phase("appends one unit over the capacity");

        // Overrun 0x8000 by one, then fill and one more
        init_zone(32'h418, 24'h00_7FFF, 24'h00_8000);
        carry_append(32'h418, 2, ST_CAPACITY);
        carry_append(32'h418, 1, ST_OK, 24'h00_7FFF);
        carry_append(32'h418, 1, ST_ZONE_FULL);

        // Overrun 0x810000 by one, then fill and one more
        init_zone(32'h419, 24'h80_FFFF, 24'h81_0000);
        carry_append(32'h419, 2, ST_CAPACITY);
        carry_append(32'h419, 1, ST_OK, 24'h80_FFFF);
        carry_append(32'h419, 1, ST_ZONE_FULL);

        // Overrun 0x800000 by one, then fill and one more
        init_zone(32'h41A, 24'h7F_FFFE, 24'h80_0000);
        carry_append(32'h41A, 3, ST_CAPACITY);
        carry_append(32'h41A, 2, ST_OK, 24'h7F_FFFE);
        carry_append(32'h41A, 1, ST_ZONE_FULL);

        // Cross 0x8000 first, then overrun 0x8001 by one
        init_zone(32'h41B, 24'h00_7FFF, 24'h00_8001);
        carry_append(32'h41B, 1, ST_OK, 24'h00_7FFF);
        carry_append(32'h41B, 2, ST_CAPACITY);
        carry_append(32'h41B, 1, ST_OK, 24'h00_8000);
        carry_append(32'h41B, 1, ST_ZONE_FULL);
        check_carry_completions();

        flush();

        phase("descriptors after flush");
        check_descriptor(32'h400, 24'h00_8101, 0);
        check_descriptor(32'h401, 24'h00_8001, 0);
        check_descriptor(32'h402, 24'h81_0001, 0);
        check_descriptor(32'h403, 24'h80_0001, 0);
        check_descriptor(32'h404, 24'h00_0102, 0);
        check_descriptor(32'h405, 24'h00_0013, 0);
        check_descriptor(32'h406, 24'h00_0081, 0);
        check_descriptor(32'h407, 24'h00_0203, 0);
        check_descriptor(32'h408, 24'h00_FF81, 0);
        check_descriptor(32'h410, 24'h00_8000, 1);
        check_descriptor(32'h411, 24'h81_0000, 1);
        check_descriptor(32'h412, 24'h80_0001, 1);
        check_descriptor(32'h418, 24'h00_8000, 1);
        check_descriptor(32'h419, 24'h81_0000, 1);
        check_descriptor(32'h41A, 24'h80_0000, 1);
        check_descriptor(32'h41B, 24'h00_8001, 1);
    endtask

    // Run a comma-separated list of tests, with a core reset after FLUSH_DONE between them.
    // The sign-off bench allows twelve runs, so related tests share one.
    task automatic run_list(string names);
        int first = 0;
        int count = 0;
        for (int index = 0; index <= names.len(); index++) begin
            if (index == names.len() || names[index] == ",") begin
                if (count > 0) begin
                    phase($sformatf("core reset before test %s", names.substr(first, index - 1)));
                    zws_tb.reset_core();
                end
                run(names.substr(first, index - 1));
                count++;
                first = index + 1;
            end
        end
    endtask

    task automatic run(string name);
        case (name)
            "workload":      workload();
            "registers":     registers();
            "capacity":      capacity();
            "capacity_carry": capacity_carry();
            "descriptor":    cases.descriptor();
            "ecc":           cases.ecc();
            "spill":         cases.spill();
            "wrap":          cases.wrap();
            "pool":          cases.pool();
            "pool_retire":   cases.pool_retire();
            "early_release": cases.early_release();
            "spill_names":   cases.spill_names();
            "spill_reset":   resets.spill_reset();
            "rrb":           resets.rrb();
            "reset_beats":   resets.reset_beats();
            "resets":        resets.resets();
            default:         fail($sformatf("unknown test %s", name));
        endcase
    endtask

endmodule
