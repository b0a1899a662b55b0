// Zone descriptor cache
module zws_desc_cache (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Configuration and flush
    input  logic [34:0]  cfg_desc_base,
    input  logic         flush_cache_req,
    output logic         flush_cache_done,

    // Assigner
    input  logic         open_valid,
    output logic         open_ready,
    input  logic [23:0]  open_zone,
    output logic         open_done,
    output logic [7:0]   open_slot,
    output logic [23:0]  open_pointer,
    output logic [23:0]  open_capacity,
    output logic [1:0]   open_state,
    output logic         open_error,
    input  logic         ctx_wb_valid,
    output logic         ctx_wb_ready,
    input  logic [7:0]   ctx_wb_slot,
    input  logic [23:0]  ctx_wb_pointer,
    input  logic [1:0]   ctx_wb_state,
    input  logic         slot_inc,
    input  logic [7:0]   slot_inc_slot,
    input  logic         slot_dec,
    input  logic [7:0]   slot_dec_slot,
    input  logic         lookup_valid,
    input  logic [7:0]   lookup_slot,
    output logic [23:0]  lookup_zone,
    output logic         ecc_corrected,
    output logic         ecc_uncorrectable,

    // Spill map in the group buffer manager
    output logic         smap_req,
    input  logic         smap_ack,
    output logic         smap_write,
    output logic [7:0]   smap_slot,
    output logic [21:0]  smap_wdata,
    input  logic [21:0]  smap_rdata,
    input  logic [255:0] slot_has_group,
    input  logic         spill_mark,
    input  logic [7:0]   spill_mark_slot,

    // Write-back and fill through the AXI master
    output logic         cw_aw_valid,
    input  logic         cw_aw_ready,
    output logic [39:0]  cw_aw_addr,
    output logic         cw_w_valid,
    input  logic         cw_w_ready,
    output logic [255:0] cw_w_data,
    input  logic         cw_b_valid,
    output logic         cr_ar_valid,
    input  logic         cr_ar_ready,
    output logic [39:0]  cr_ar_addr,
    input  logic         cr_r_valid,
    // verilator lint_off UNUSEDSIGNAL
    // Bytes 16 to 31 of a descriptor are ignored on a fill
    input  logic [255:0] cr_r_data,
    // verilator lint_on UNUSEDSIGNAL
    input  logic         cr_r_error
);

    localparam int SLOTS        = 256;
    localparam int COUNT_BITS   = 7;
    localparam int PENDING      = 4;

    // Slot state
    logic [23:0]           slot_zone  [SLOTS];
    logic [COUNT_BITS-1:0] slot_count [SLOTS];
    logic [SLOTS-1:0]      slot_valid;
    logic [SLOTS-1:0]      slot_dirty;
    logic [SLOTS-1:0]      slot_context;
    logic [SLOTS-1:0]      slot_full;
    logic [SLOTS-1:0]      slot_used;

    typedef enum logic [4:0] {
        IDLE,
        LOOKUP,
        LOOKUP_USE,
        VICTIM,
        VICTIM_PICK,
        VICTIM_CHECK,
        VICTIM_USE,
        READ,
        LATCH,
        DECODE,
        HIT_DONE,
        CONTEXT_WRITE,
        WB_ROOM,
        WB_MAP,
        WB_SEND,
        FILL_HOLD,
        FILL_ADDR,
        FILL_DATA,
        FILL_DECODE,
        FILL_WRITE,
        FILL_MAP,
        FLUSH_FIND,
        FLUSH_USE,
        FLUSH_DRAIN,
        FLUSH_END
    } step_t;

    typedef enum logic [1:0] {
        OP_OPEN,
        OP_CONTEXT,
        OP_EVICT,
        OP_FLUSH
    } op_t;

    step_t step;
    op_t   op;

    // Operation registers
    logic [23:0] zone;
    logic [7:0]  slot;
    logic [23:0] wb_pointer;
    logic [1:0]  wb_state;
    logic [63:0] code0;
    logic [63:0] code1;
    logic        read_error;
    logic [56:0] data0;
    logic [21:0] data1;
    logic        corrected;
    logic        uncorrectable;
    logic [21:0] map_entry;
    logic [23:0] wb_zone;
    logic        aw_done;
    logic        w_done;

    assign open_ready   = rst_n && step == IDLE;
    assign ctx_wb_ready = rst_n && step == IDLE;

    // Zone search

    logic [15:0]      group_hit;
    logic [3:0]       group_slot [16];
    logic [15:0]      group_hit_held;
    logic [3:0]       group_slot_held [16];
    logic             found_hit;
    logic [7:0]       found_slot;

    logic [23:0]      group_zone [16];

    // Copy the zone once per group of 16 slots to split its fanout.
    // The copies carry keep so that synthesis does not merge them again.
    for (genvar group = 0; group < 16; group++) begin : g_search
        logic [23:0] zone_copy;

        (* keep *)
        always_ff @(posedge clk) begin
            if (step == IDLE && !ctx_wb_valid) begin
                zone_copy <= open_zone;
            end
        end

        assign group_zone[group] = zone_copy;
    end

    // Compare and encode in groups of 16 slots
    always_comb begin
        for (int group = 0; group < 16; group++) begin
            group_hit[group]  = 1'b0;
            group_slot[group] = '0;
            for (int i = 0; i < 16; i++) begin
                if (slot_valid[16 * group + i] && slot_zone[16 * group + i] == group_zone[group]) begin
                    group_hit[group]  = 1'b1;
                    group_slot[group] = group_slot[group] | 4'(i);
                end
            end
        end
    end

    // Register the groups and merge them in the next cycle
    always_ff @(posedge clk) begin
        group_hit_held <= group_hit;
        for (int group = 0; group < 16; group++) begin
            group_slot_held[group] <= group_slot[group];
        end
    end

    always_comb begin
        found_hit  = |group_hit_held;
        found_slot = '0;
        for (int group = 0; group < 16; group++) begin
            if (group_hit_held[group]) begin
                found_slot = found_slot | {4'(group), group_slot_held[group]};
            end
        end
    end

    // Victim choice

    // Find the lowest set bit by a tree of two-way choices
    function automatic logic [8:0] find_first(input logic [SLOTS-1:0] bits);
        logic [SLOTS-1:0] found;
        logic [7:0]       index [SLOTS];
        found = bits;
        for (int i = 0; i < SLOTS; i++) begin
            index[i] = '0;
        end
        for (int level = 0; level < 8; level++) begin
            for (int j = 0; j < (SLOTS >> (level + 1)); j++) begin
                index[j] = found[2 * j] ? index[2 * j] : index[2 * j + 1] | 8'(1 << level);
                found[j] = found[2 * j] || found[2 * j + 1];
            end
        end
        return {found[0], index[0]};
    endfunction

    logic [SLOTS-1:0] eligible;
    logic [SLOTS-1:0] free_slots;
    logic [SLOTS-1:0] full_slots;
    logic [SLOTS-1:0] unused_slots;
    logic [SLOTS-1:0] candidates;
    logic [SLOTS-1:0] candidates_held;
    logic             age_used;
    logic             age_held;
    logic             victim_found;
    logic [7:0]       victim_slot;
    logic             victim_write_back;
    logic             pick_found;
    logic [7:0]       pick_slot;

    // Exclude slots of a context, with appends in flight or with a partial group
    always_comb begin
        for (int i = 0; i < SLOTS; i++) begin
            eligible[i] = !slot_context[i] && slot_count[i] == '0 && !slot_has_group[i];
        end
    end

    assign free_slots   = eligible & ~slot_valid;
    assign full_slots   = eligible & slot_valid & slot_full;
    assign unused_slots = eligible & slot_valid & ~slot_used;

    // Prefer a free slot, then a full zone, then one not used recently
    always_comb begin
        age_used = 1'b0;
        if (|free_slots) begin
            candidates = free_slots;
        end else if (|full_slots) begin
            candidates = full_slots;
        end else if (|unused_slots) begin
            candidates = unused_slots;
        end else begin
            candidates = eligible;
            age_used   = 1'b1;
        end
    end

    // Register the candidates, then pick one, then look up its state
    always_ff @(posedge clk) begin
        candidates_held <= candidates;
        age_held        <= age_used;
    end

    assign {pick_found, pick_slot} = find_first(candidates_held);

    always_ff @(posedge clk) begin
        if (step == VICTIM_PICK) begin
            victim_found <= pick_found;
            victim_slot  <= pick_slot;
        end
        if (step == VICTIM_CHECK) begin
            victim_write_back <= slot_valid[victim_slot] && slot_dirty[victim_slot];
        end
    end

    // Flush search

    logic       dirty_found;
    logic [7:0] dirty_slot;
    logic       flush_found;
    logic [7:0] flush_slot;

    assign {dirty_found, dirty_slot} = find_first(slot_valid & slot_dirty);

    always_ff @(posedge clk) begin
        if (step == FLUSH_FIND) begin
            flush_found <= dirty_found;
            flush_slot  <= dirty_slot;
        end
    end

    // Write-backs waiting for their response

    logic [23:0]        pending_zone [PENDING];
    logic [PENDING-1:0] pending_valid;
    logic [1:0]         pending_head;
    logic [1:0]         pending_tail;
    logic               pending_room;
    logic               pending_push;
    logic               fill_blocked;

    assign pending_room = !pending_valid[pending_tail];
    assign pending_push = step == WB_ROOM && pending_room;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending_valid <= '0;
            pending_head  <= '0;
            pending_tail  <= '0;
        end else begin
            if (pending_push) begin
                pending_valid[pending_tail] <= 1'b1;
                pending_tail                <= pending_tail + 2'd1;
            end
            if (cw_b_valid) begin
                pending_valid[pending_head] <= 1'b0;
                pending_head                <= pending_head + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (pending_push) begin
            pending_zone[pending_tail] <= wb_zone;
        end
    end

    // Hold a fill while a write-back of its zone waits for its response
    always_comb begin
        fill_blocked = 1'b0;
        for (int i = 0; i < PENDING; i++) begin
            if (pending_valid[i] && pending_zone[i] == zone) begin
                fill_blocked = 1'b1;
            end
        end
    end

    // Descriptor SRAM and codes

    logic        fill_good;
    logic [63:0] sram_read_data;
    logic [56:0] write_data;
    logic [63:0] write_code;
    logic [63:0] map_code;
    logic        sram_read;
    logic        sram_write;
    logic [56:0] decoded0;
    // verilator lint_off UNUSEDSIGNAL
    // Codeword 1 carries no field above bit 21
    logic [56:0] decoded1;
    // verilator lint_on UNUSEDSIGNAL
    logic        corrected0;
    logic        corrected1;
    logic        uncorrectable0;
    logic        uncorrectable1;

    assign fill_good  = !read_error && !uncorrectable;
    assign sram_read  = step == READ;
    assign sram_write = (step == CONTEXT_WRITE && !uncorrectable) || (step == FILL_WRITE && !read_error && !uncorrectable);

    // Merge the context fields into the stored descriptor
    assign write_data = step == CONTEXT_WRITE ? {data0[56:50], wb_state, data0[47:24], wb_pointer} : data0;

    zws_secded_encode u_write_encode (
        .data (write_data),
        .code (write_code)
    );

    zws_sram_256x64 u_descriptors (
        .clk        (clk),
        .enable     (sram_read || sram_write),
        .write      (sram_write),
        .address    (slot),
        .write_data (write_code),
        .read_data  (sram_read_data)
    );

    // Keep each slot's zone next to its descriptor for completions and
    // write-backs; a completion lookup takes the port first and holds the
    // sequencer in READ or FILL_WRITE for that cycle
    logic        zone_read;
    logic        zone_write;
    logic        lookup_pending;
    // verilator lint_off UNUSEDSIGNAL
    // Bits 63:24 of the zone word are always zero
    logic [63:0] zone_read_data;
    // verilator lint_on UNUSEDSIGNAL

    assign zone_read  = step == READ && !lookup_valid && (op == OP_EVICT || op == OP_FLUSH);
    assign zone_write = step == FILL_WRITE && !lookup_valid && fill_good;

    zws_sram_256x64 u_zones (
        .clk        (clk),
        .enable     (lookup_valid || zone_read || zone_write),
        .write      (zone_write),
        .address    (lookup_valid ? lookup_slot : slot),
        .write_data ({40'd0, zone}),
        .read_data  (zone_read_data)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lookup_pending <= 1'b0;
        end else begin
            lookup_pending <= lookup_valid;
        end
    end

    // Register the zone of a lookup
    always_ff @(posedge clk) begin
        if (lookup_pending) begin
            lookup_zone <= zone_read_data[23:0];
        end
    end

    zws_secded_decode u_decode0 (
        .code          (code0),
        .data          (decoded0),
        .corrected     (corrected0),
        .uncorrectable (uncorrectable0)
    );

    zws_secded_decode u_decode1 (
        .code          (code1),
        .data          (decoded1),
        .corrected     (corrected1),
        .uncorrectable (uncorrectable1)
    );

    // Place the spill map entry into codeword 1
    zws_secded_encode u_map_encode (
        .data ({35'd0, map_entry[4:0], map_entry[20:5], map_entry[21]}),
        .code (map_code)
    );

    // Capture macro output, fill data and decoded words
    always_ff @(posedge clk) begin
        if (step == LATCH) begin
            code0   <= sram_read_data;
            wb_zone <= zone_read_data[23:0];
        end
        if (step == FILL_DATA && cr_r_valid) begin
            code0      <= cr_r_data[63:0];
            code1      <= cr_r_data[127:64];
            read_error <= cr_r_error;
        end
        if (step == DECODE) begin
            data0         <= decoded0;
            corrected     <= corrected0;
            uncorrectable <= uncorrectable0;
        end
        if (step == FILL_DECODE) begin
            data0         <= decoded0;
            data1         <= decoded1[21:0];
            corrected     <= corrected0 || corrected1;
            uncorrectable <= uncorrectable0 || uncorrectable1;
        end
        if (step == WB_MAP && smap_ack) begin
            map_entry <= smap_rdata;
        end
    end

    // Spill map access

    assign smap_req   = step == WB_MAP || step == FILL_MAP;
    assign smap_write = step == FILL_MAP;
    assign smap_slot  = slot;
    assign smap_wdata = {data1[0], data1[16:1], data1[21:17]};

    // AXI requests

    logic [34:0] address;
    logic [34:0] wb_address;
    logic [34:0] fill_address;

    // Add in 12-bit blocks, each summed for both carries and picked by the
    // carry from below, because a single ripple of 35 bits misses the period
    function automatic logic [34:0] add_address(input logic [34:0] base, input logic [23:0] index);
        logic [12:0] sum_zero;
        logic [12:0] sum_one;
        logic [23:0] sum;
        logic [10:0] high_one;
        logic        carry;
        carry = 1'b0;
        for (int block = 0; block < 2; block++) begin
            sum_zero = {1'b0, base[12 * block +: 12]} + {1'b0, index[12 * block +: 12]};
            sum_one  = {1'b0, base[12 * block +: 12]} + {1'b0, index[12 * block +: 12]} + 13'd1;
            sum[12 * block +: 12] = carry ? sum_one[11:0] : sum_zero[11:0];
            carry = carry ? sum_one[12] : sum_zero[12];
        end
        high_one = base[34:24] + 11'd1;
        return {carry ? high_one : base[34:24], sum};
    endfunction

    // Add the base a cycle before the address is loaded
    always_ff @(posedge clk) begin
        wb_address   <= add_address(cfg_desc_base, wb_zone);
        fill_address <= add_address(cfg_desc_base, zone);
    end

    // Form the descriptor address of a write-back or a fill
    always_ff @(posedge clk) begin
        if (step == WB_MAP) begin
            address <= wb_address;
        end
        if (step == FILL_HOLD) begin
            address <= fill_address;
        end
    end

    assign cr_ar_valid = step == FILL_ADDR;
    assign cr_ar_addr  = {address, 5'd0};

    // Write the stored codeword 0 as read, with codeword 1 from the spill map
    assign cw_aw_valid = step == WB_SEND && !aw_done;
    assign cw_w_valid  = step == WB_SEND && !w_done;
    assign cw_aw_addr  = {address, 5'd0};
    assign cw_w_data   = {128'd0, map_code, code0};

    always_ff @(posedge clk) begin
        if (step != WB_SEND) begin
            aw_done <= 1'b0;
            w_done  <= 1'b0;
        end else begin
            if (cw_aw_valid && cw_aw_ready) begin
                aw_done <= 1'b1;
            end
            if (cw_w_valid && cw_w_ready) begin
                w_done <= 1'b1;
            end
        end
    end

    logic sent;

    assign sent = step == WB_SEND && (aw_done || cw_aw_ready) && (w_done || cw_w_ready);

    // Sequencer

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            step <= IDLE;
        end else begin
            case (step)
                IDLE: begin
                    if (ctx_wb_valid) begin
                        step <= READ;
                    end else if (open_valid) begin
                        step <= LOOKUP;
                    end else if (flush_cache_req) begin
                        step <= FLUSH_FIND;
                    end
                end
                LOOKUP: begin
                    step <= LOOKUP_USE;
                end
                LOOKUP_USE: begin
                    if (found_hit) begin
                        step <= READ;
                    end else begin
                        step <= VICTIM;
                    end
                end
                VICTIM: begin
                    step <= VICTIM_PICK;
                end
                VICTIM_PICK: begin
                    step <= VICTIM_CHECK;
                end
                VICTIM_CHECK: begin
                    step <= VICTIM_USE;
                end
                VICTIM_USE: begin
                    if (!victim_found) begin
                        step <= VICTIM;
                    end else if (victim_write_back) begin
                        step <= READ;
                    end else begin
                        step <= FILL_HOLD;
                    end
                end
                READ: begin
                    if (!lookup_valid) begin
                        step <= LATCH;
                    end
                end
                LATCH: begin
                    if (op == OP_EVICT || op == OP_FLUSH) begin
                        step <= WB_ROOM;
                    end else begin
                        step <= DECODE;
                    end
                end
                DECODE: begin
                    if (op == OP_OPEN) begin
                        step <= HIT_DONE;
                    end else begin
                        step <= CONTEXT_WRITE;
                    end
                end
                HIT_DONE: begin
                    step <= IDLE;
                end
                CONTEXT_WRITE: begin
                    step <= IDLE;
                end
                WB_ROOM: begin
                    if (pending_room) begin
                        step <= WB_MAP;
                    end
                end
                WB_MAP: begin
                    if (smap_ack) begin
                        step <= WB_SEND;
                    end
                end
                WB_SEND: begin
                    if (sent) begin
                        if (op == OP_FLUSH) begin
                            step <= FLUSH_FIND;
                        end else begin
                            step <= FILL_HOLD;
                        end
                    end
                end
                FILL_HOLD: begin
                    if (!fill_blocked) begin
                        step <= FILL_ADDR;
                    end
                end
                FILL_ADDR: begin
                    if (cr_ar_ready) begin
                        step <= FILL_DATA;
                    end
                end
                FILL_DATA: begin
                    if (cr_r_valid) begin
                        step <= FILL_DECODE;
                    end
                end
                FILL_DECODE: begin
                    step <= FILL_WRITE;
                end
                FILL_WRITE: begin
                    if (!lookup_valid) begin
                        if (fill_good) begin
                            step <= FILL_MAP;
                        end else begin
                            step <= IDLE;
                        end
                    end
                end
                FILL_MAP: begin
                    if (smap_ack) begin
                        step <= IDLE;
                    end
                end
                FLUSH_FIND: begin
                    step <= FLUSH_USE;
                end
                FLUSH_USE: begin
                    if (flush_found) begin
                        step <= READ;
                    end else begin
                        step <= FLUSH_DRAIN;
                    end
                end
                FLUSH_DRAIN: begin
                    if (pending_valid == '0) begin
                        step <= FLUSH_END;
                    end
                end
                FLUSH_END: begin
                    if (!flush_cache_req) begin
                        step <= IDLE;
                    end
                end
                default: begin
                    step <= IDLE;
                end
            endcase
        end
    end

    assign flush_cache_done = step == FLUSH_DRAIN && pending_valid == '0;

    // Load the operation and its slot
    always_ff @(posedge clk) begin
        case (step)
            IDLE: begin
                if (ctx_wb_valid) begin
                    op         <= OP_CONTEXT;
                    slot       <= ctx_wb_slot;
                    wb_pointer <= ctx_wb_pointer;
                    wb_state   <= ctx_wb_state;
                end else begin
                    op   <= OP_OPEN;
                    zone <= open_zone;
                end
            end
            LOOKUP_USE: begin
                slot <= found_slot;
            end
            VICTIM_USE: begin
                op   <= OP_EVICT;
                slot <= victim_slot;
            end
            FLUSH_USE: begin
                op   <= OP_FLUSH;
                slot <= flush_slot;
            end
            default: begin
            end
        endcase
    end

    // Results to the assigner and the counters

    logic hit_ok;
    logic hit_bad;
    logic fill_done;
    logic fill_bad;

    assign hit_ok    = step == HIT_DONE && !uncorrectable;
    assign hit_bad   = step == HIT_DONE && uncorrectable;
    assign fill_done = step == FILL_MAP && smap_ack;
    assign fill_bad  = step == FILL_WRITE && !lookup_valid && !fill_good;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            open_done         <= 1'b0;
            ecc_corrected     <= 1'b0;
            ecc_uncorrectable <= 1'b0;
        end else begin
            open_done         <= step == HIT_DONE || fill_done || fill_bad;
            ecc_corrected     <= ((step == HIT_DONE || fill_done) && corrected)
                || (step == CONTEXT_WRITE && corrected);
            ecc_uncorrectable <= (step == HIT_DONE || step == CONTEXT_WRITE || (step == FILL_WRITE && !lookup_valid))
                && uncorrectable;
        end
    end

    always_ff @(posedge clk) begin
        if (step == HIT_DONE || fill_done || fill_bad) begin
            open_slot     <= slot;
            open_pointer  <= data0[23:0];
            open_capacity <= data0[47:24];
            open_state    <= data0[49:48];
            open_error    <= hit_bad || fill_bad;
        end
    end

    // Slot flags and counts

    logic take_context;
    logic release_slot;
    logic leave_context;
    logic clean_slot;

    // Claim the slot for a context, or drop it
    assign take_context  = hit_ok || fill_done;
    assign release_slot  = hit_bad || (step == CONTEXT_WRITE && uncorrectable) || (op == OP_EVICT && sent)
        || (step == VICTIM_USE && victim_found && !victim_write_back);
    assign leave_context = step == CONTEXT_WRITE;
    assign clean_slot    = op == OP_FLUSH && sent;

    // Decode a slot to one-hot through two 4-to-16 predecoders
    function automatic logic [SLOTS-1:0] decode_slot(input logic [7:0] value);
        logic [15:0] high;
        logic [15:0] low;
        high = 16'd1 << value[7:4];
        low  = 16'd1 << value[3:0];
        for (int i = 0; i < SLOTS; i++) begin
            decode_slot[i] = high[i / 16] && low[i % 16];
        end
    endfunction

    logic [SLOTS-1:0] flag_select;
    logic [SLOTS-1:0] inc_select;
    logic [SLOTS-1:0] dec_select;
    logic [SLOTS-1:0] mark_select;

    assign flag_select = decode_slot(step == VICTIM_USE ? victim_slot : slot);
    assign inc_select  = decode_slot(slot_inc_slot) & {SLOTS{slot_inc}};
    assign dec_select  = decode_slot(slot_dec_slot) & {SLOTS{slot_dec}};
    assign mark_select = decode_slot(spill_mark_slot) & {SLOTS{spill_mark}};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_valid   <= '0;
            slot_dirty   <= '0;
            slot_context <= '0;
            slot_full    <= '0;
            slot_used    <= '0;
        end else begin
            for (int i = 0; i < SLOTS; i++) begin
                if (flag_select[i]) begin
                    if (take_context) begin
                        slot_valid[i]   <= 1'b1;
                        slot_context[i] <= 1'b1;
                        slot_full[i]    <= data0[49];
                        slot_dirty[i]   <= (fill_done ? 1'b0 : slot_dirty[i]) || corrected;
                    end else if (release_slot) begin
                        slot_valid[i]   <= 1'b0;
                        slot_dirty[i]   <= 1'b0;
                        slot_context[i] <= 1'b0;
                    end else if (leave_context) begin
                        slot_context[i] <= 1'b0;
                        slot_dirty[i]   <= 1'b1;
                        slot_full[i]    <= wb_state[1];
                    end else if (clean_slot) begin
                        slot_dirty[i] <= 1'b0;
                    end
                end

                // Keep a changed spill map entry for the next write-back
                if (mark_select[i] && slot_valid[i]) begin
                    slot_dirty[i] <= 1'b1;
                end
            end

            // Age the recently used flags when every candidate has one
            if (step == VICTIM_PICK && age_held) begin
                slot_used <= '0;
            end else if (take_context) begin
                slot_used <= slot_used | flag_select;
            end
        end
    end

    // Gate each slot's zone register by its own fill
    for (genvar i = 0; i < SLOTS; i++) begin : g_zone
        logic        zone_clk;
        logic [23:0] zone_tag;

        zws_clock_gate u_zone_gate (
            .clk       (clk),
            .enable    (fill_done && flag_select[i]),
            .scan_en   (scan_en),
            .gated_clk (zone_clk)
        );

        always_ff @(posedge zone_clk) begin
            zone_tag <= group_zone[i / 16];
        end

        assign slot_zone[i] = zone_tag;
    end

    // Count accepted appends per slot
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int i = 0; i < SLOTS; i++) begin
                slot_count[i] <= '0;
            end
        end else begin
            for (int i = 0; i < SLOTS; i++) begin
                if (inc_select[i] != dec_select[i]) begin
                    slot_count[i] <= slot_count[i] + {{(COUNT_BITS - 1){dec_select[i]}}, 1'b1};
                end
            end
        end
    end

    // Invariants

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(slot_inc && slot_count[slot_inc_slot] == '1));
            assert (!(slot_dec && slot_count[slot_dec_slot] == '0));
            assert (!(open_valid && ctx_wb_valid));
            assert (!(step == LOOKUP_USE && found_hit && slot_context[found_slot]));
            assert (!(cw_b_valid && pending_valid == '0));
        end
    end

endmodule
