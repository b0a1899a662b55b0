// AXI4 slave model of the DRAM
`timescale 1ns/1ps

module zws_tb_dram (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         awvalid,
    output logic         awready,
    input  logic [3:0]   awid,
    input  logic [39:0]  awaddr,
    input  logic [7:0]   awlen,

    input  logic         wvalid,
    output logic         wready,
    input  logic [255:0] wdata,
    input  logic         wlast,

    output logic         bvalid,
    input  logic         bready,
    output logic [3:0]   bid,
    output logic [1:0]   bresp,

    input  logic         arvalid,
    output logic         arready,
    input  logic [39:0]  araddr,

    output logic         rvalid,
    input  logic         rready,
    output logic [255:0] rdata,
    output logic [1:0]   rresp
);

    import zws_tb_pkg::*;
    import zws_tb_model::*;

    // Settings changed by the tests
    int aw_ready_percent = 80;
    int w_ready_percent = 90;
    int ar_ready_percent = 80;
    int r_valid_percent = 80;
    int b_delay_min = 8;
    int b_delay_max = 60;
    int r_delay_min = 8;
    int r_delay_max = 40;
    bit slverr_next = 0;
    longint slow_key = -1;
    int slow_delay = 400;
    int flip_on_fill [int unsigned];
    int slow_writebacks = 0;

    // Statistics read by the tests
    int fills = 0;
    int writebacks = 0;
    int unit_responses = 0;
    int w_beats = 0;
    int w_beat_in_burst = 0;
    bit read_outstanding = 0;
    longint last_writeback_zone = -1;
    longint writeback_response [int unsigned];
    int fills_after_writeback = 0;
    longint unit_response_cycle [$];

    class Burst;
        int id;
        bit [39:0] address;
        int length;
        bit [255:0] beats [$];
        longint due;
        bit [1:0] response;
    endclass

    class Read;
        bit [39:0] address;
        longint due;
        bit [255:0] data;
    endclass

    Burst aw_queue [$];
    Burst w_queue [$];
    Burst pending [$];
    Burst w_current;
    Burst b_current;
    Read reads [$];
    int outstanding [0:15];

    function automatic int random_delay(int low, int high);
        return low + int'($urandom_range(high - low));
    endfunction

    function automatic bit chance(int percent);
        return int'($urandom_range(99)) < percent;
    endfunction

    // Drop every transaction, as the interconnect does in a core reset
    function automatic void drop_all();
        aw_queue.delete();
        w_queue.delete();
        pending.delete();
        reads.delete();
        w_current = null;
        b_current = null;
        w_beat_in_burst = 0;
        read_outstanding = 0;
        for (int id = 0; id < 16; id++) outstanding[id] = 0;
    endfunction

    // Count the assigned units of a zone that still wait for their write response.
    // A slot with an append in flight must never be chosen for eviction.
    function automatic int units_in_flight(longint zone);
        int count = 0;
        foreach (expected[tag]) begin
            if (expected[tag].zone != zone) continue;
            foreach (expected[tag].keys[index]) begin
                Unit unit = units[expected[tag].keys[index]];
                if (unit.valid_beats > 0 && !unit.skip && !unit.written) count++;
            end
        end
        return count;
    endfunction

    // Check a write address when it is taken
    function automatic void check_aw(Burst burst);
        int buffer = group_buffer_of(burst.address);
        longint zone = desc_zone_of(burst.address);
        if (buffer >= 0) begin
            if (burst.id > 7) fail($sformatf("drain write with ID %0d", burst.id));
            if (burst.length != 128) fail($sformatf("drain write of %0d beats", burst.length));
            if (burst.address[11:0] != 0) fail($sformatf("drain write to unaligned address %h", burst.address));
            if (buffer >= group_buffers && !buffer_retiring[buffer])
                fail($sformatf("write to buffer %0d beyond GROUP_BUFFERS", buffer));
            if (buffer_held[buffer]) fail($sformatf("write to buffer %0d between its program request and release", buffer));
            if (outstanding[burst.id] != 0) fail($sformatf("second write outstanding on ID %0d", burst.id));
            pending_buffer_writes[buffer]++;
            buffer_in_use[buffer] = 1;
        end else if (zone >= 0) begin
            if (burst.id != 8) fail($sformatf("descriptor write with ID %0d", burst.id));
            if (burst.length != 1) fail($sformatf("descriptor write of %0d beats", burst.length));
            if (units_in_flight(zone) != 0)
                fail($sformatf("zone %0d written back with %0d assigned units still unwritten",
                               zone, units_in_flight(zone)));
            if (in_previous_table(burst.address)) begin
                $display("[%0d] dram: write-back of zone %0d to the table before the move", cycle, zone);
                if (previous_writes > 0) previous_writes--;
                else fail($sformatf("write-back of zone %0d to %h, in the table before the move", zone, burst.address));
            end
            writebacks++;
            last_writeback_zone = zone;
        end else begin
            fail($sformatf("write to address %h outside the descriptor table and group buffers", burst.address));
        end
        outstanding[burst.id]++;
    endfunction

    // Apply a write at its response
    function automatic void apply(Burst burst);
        int buffer = group_buffer_of(burst.address);
        longint zone = desc_zone_of(burst.address);
        outstanding[burst.id]--;
        if (buffer >= 0) begin
            pending_buffer_writes[buffer]--;
            if (buffer_held[buffer]) fail($sformatf("write response for buffer %0d after its program request", buffer));
            if (burst.response == 0) apply_unit_write(buffer, burst.address[15:12], burst.beats);
            unit_responses++;
            unit_response_cycle.push_back(cycle);
        end else if (zone >= 0) begin
            if (burst.response == 0) begin
                check_writeback(int'(zone), burst.beats[0]);
                desc_mem[int'(zone)] = burst.beats[0];
            end
            writeback_response[int'(zone)] = cycle;
        end
    endfunction

    // Choose the response of a finished burst
    function automatic void schedule(Burst burst);
        longint key = longint'(burst.beats[0][63:0]);
        burst.due = cycle + random_delay(b_delay_min, b_delay_max);
        burst.response = 0;
        if (desc_zone_of(burst.address) >= 0 && slow_writebacks > 0) begin
            burst.due += slow_delay;
            slow_writebacks--;
        end
        if (group_buffer_of(burst.address) >= 0 && beat_keys.exists(key)) begin
            if (key == slow_key) burst.due += slow_delay;
            if (slverr_next) begin
                Unit unit = units[beat_keys[key]];
                slverr_next = 0;
                burst.response = 2;
                unit.skip = 1;
                if (expected.exists(unit.tag) && expected[unit.tag].status == ST_OK)
                    expected[unit.tag].status = ST_WRITE_ERROR;
                $display("[%0d] dram: SLVERR for zone %0d offset %0d", cycle, unit.zone, unit.offset);
            end
        end
        pending.push_back(burst);
    endfunction

    // Pick a response whose ID has no older write pending
    function automatic int pick_response();
        int candidates [$];
        foreach (pending[index]) begin
            bit older = 0;
            for (int earlier = 0; earlier < index; earlier++)
                if (pending[earlier].id == pending[index].id) older = 1;
            if (!older && pending[index].due <= cycle) candidates.push_back(index);
        end
        if (candidates.size() == 0) return -1;
        return candidates[$urandom_range(candidates.size() - 1)];
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_all();
            awready <= 0;
            wready <= 0;
            bvalid <= 0;
            arready <= 0;
            rvalid <= 0;
            bid <= 0;
            bresp <= 0;
            rdata <= '0;
            rresp <= 0;
        end else begin
            // Write address
            if (awvalid && awready) begin
                automatic Burst burst = new;
                burst.id = awid;
                burst.address = awaddr;
                burst.length = awlen + 1;
                check_aw(burst);
                aw_queue.push_back(burst);
            end

            // Write data
            if (wvalid && wready) begin
                if (w_current == null) w_current = new;
                w_current.beats.push_back(wdata);
                w_beats++;
                w_beat_in_burst = w_current.beats.size();
                if (wlast) begin
                    w_queue.push_back(w_current);
                    w_current = null;
                    w_beat_in_burst = 0;
                end else if (w_current.beats.size() >= 128) begin
                    fail("write burst longer than 128 beats without wlast");
                end
            end

            // Pair bursts with their addresses
            while (aw_queue.size() > 0 && w_queue.size() > 0) begin
                automatic Burst burst = aw_queue.pop_front();
                automatic Burst data = w_queue.pop_front();
                if (data.beats.size() != burst.length)
                    fail($sformatf("burst to %h has %0d beats with wlast, awlen gives %0d",
                                   burst.address, data.beats.size(), burst.length));
                burst.beats = data.beats;
                schedule(burst);
            end
            if (w_current != null && aw_queue.size() > 0) begin
                if (w_current.beats.size() > aw_queue[0].length) fail("write burst runs past its awlen without wlast");
            end

            // Write response
            if (bvalid && bready) begin
                apply(b_current);
                b_current = null;
            end
            if (b_current == null) begin
                automatic int index = pick_response();
                if (index >= 0) begin
                    b_current = pending[index];
                    pending.delete(index);
                end
            end
            bvalid <= b_current != null;
            bid <= b_current != null ? 4'(b_current.id) : 4'(0);
            bresp <= b_current != null ? b_current.response : 2'd0;

            // Read address
            if (arvalid && arready) begin
                automatic Read read = new;
                automatic longint zone = desc_zone_of(araddr);
                read.address = araddr;
                read.due = cycle + random_delay(r_delay_min, r_delay_max);
                if (zone < 0) fail($sformatf("read of address %h outside the descriptor table", araddr));
                if (in_previous_table(araddr)) begin
                    $display("[%0d] dram: read of zone %0d from the table before the move", cycle, zone);
                    if (previous_reads > 0) previous_reads--;
                    else fail($sformatf("read of zone %0d at %h, in the table before the move", zone, araddr));
                end
                foreach (pending[index])
                    if (pending[index].address == araddr) fail($sformatf("descriptor read of %h before its write-back response", araddr));
                foreach (aw_queue[index])
                    if (aw_queue[index].address == araddr) fail($sformatf("descriptor read of %h before its write-back response", araddr));
                if (b_current != null) begin
                    if (b_current.address == araddr)
                        fail($sformatf("descriptor read of %h before its write-back response", araddr));
                end
                if (zone >= 0 && writeback_response.exists(int'(zone))) begin
                    if (cycle - writeback_response[int'(zone)] <= 16) fills_after_writeback++;
                end
                fills++;
                reads.push_back(read);
            end

            // Read data, one beat per address, in order
            if (rvalid && rready) void'(reads.pop_front());
            if (rvalid && !rready) begin
                rvalid <= 1;
            end else begin
                rvalid <= 0;
                if (reads.size() > 0) begin
                    if (reads[0].due <= cycle && chance(r_valid_percent)) begin
                        automatic longint zone = desc_zone_of(reads[0].address);
                        reads[0].data = (zone >= 0 && desc_mem.exists(int'(zone))) ? desc_mem[int'(zone)] : '0;
                        if (zone >= 0 && flip_on_fill.exists(int'(zone))) begin
                            reads[0].data[flip_on_fill[int'(zone)]] ^= 1'b1;
                            flip_on_fill.delete(int'(zone));
                            expect_corrected++;
                        end
                        rvalid <= 1;
                        rdata <= reads[0].data;
                        rresp <= 0;
                    end
                end
            end
            read_outstanding <= reads.size() > 0;

            awready <= chance(aw_ready_percent);
            wready <= chance(w_ready_percent);
            arready <= chance(ar_ready_percent);
        end
    end

endmodule
