// Group buffer manager
module zws_spill (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [7:0]   cfg_group_buffers,
    input  logic [15:0]  cfg_spill_reference,
    input  logic         resume,
    input  logic         flush_spill_req,
    output logic         flush_spill_done,
    output logic         spill_sent,
    output logic [7:0]   free_buffers,

    // Buffer requests from the drain
    input  logic         grp_req_valid,
    output logic         grp_req_ready,
    input  logic [7:0]   grp_req_slot,
    input  logic [23:0]  grp_req_zone,
    input  logic [19:0]  grp_req_group,
    input  logic [3:0]   grp_req_unit,
    input  logic         grp_req_close,
    input  logic         grp_req_zone_last,
    output logic [6:0]   grp_buffer,
    input  logic         grp_done,
    input  logic [6:0]   grp_done_buffer,

    // Spill map access from the descriptor cache
    input  logic         smap_req,
    output logic         smap_ack,
    input  logic         smap_write,
    input  logic [7:0]   smap_slot,
    input  logic [21:0]  smap_wdata,
    output logic [21:0]  smap_rdata,
    output logic [255:0] slot_has_group,
    output logic         spill_mark,
    output logic [7:0]   spill_mark_slot,

    // Flash scheduler
    output logic         prog_valid,
    input  logic         prog_ready,
    output logic [127:0] prog_data,
    input  logic         prog_rel_valid,
    output logic         prog_rel_ready,
    input  logic [6:0]   prog_rel_buffer
);

    localparam logic [2:0] BUFFER_UNUSED = 3'd0;
    localparam logic [2:0] BUFFER_FREE   = 3'd1;
    localparam logic [2:0] BUFFER_OPEN   = 3'd2;
    localparam logic [2:0] BUFFER_CLOSED = 3'd3;
    localparam logic [2:0] BUFFER_READY  = 3'd4;
    localparam logic [2:0] BUFFER_SENT   = 3'd5;
    localparam logic [2:0] BUFFER_TAKEN  = 3'd6;

    typedef enum logic [3:0] {
        STEP_IDLE,
        STEP_SETTLE,
        STEP_MAP,
        STEP_MAP_WAIT,
        STEP_GROUP_MAP,
        STEP_GROUP_MAP_WAIT,
        STEP_GROUP_DECIDE,
        STEP_GROUP_PAGE_WAIT,
        STEP_GROUP_UPDATE,
        STEP_SCAN,
        STEP_SCAN_DONE,
        STEP_REQUEST_PAGE,
        STEP_REQUEST_PAGE_WAIT,
        STEP_REQUEST_MAP,
        STEP_REQUEST_MAP_WAIT,
        STEP_REQUEST_SEND
    } step_t;

    // Page table word
    typedef struct packed {
        logic [1:0]  spare;
        logic        zone_last;
        logic        merge;
        logic [3:0]  last_unit;
        logic [3:0]  first_unit;
        logic [7:0]  slot;
        logic [19:0] group;
        logic [23:0] zone;
    } page_t;

    // Spill map word, the low 22 bits travel with the descriptor
    typedef struct packed {
        logic        spare;
        logic        pending;
        logic [6:0]  buffer;
        logic        open;
        logic        valid;
        logic [15:0] spill_reference;
        logic [4:0]  units;
    } map_t;

    step_t       step;
    logic        initialized;
    logic        initialize;

    // Per-buffer state
    logic [2:0]  buffer_state [128];
    logic [127:0] buffer_hold;
    logic [127:0] buffer_retire;
    logic [127:0] buffer_old;
    logic [15:0] buffer_time [128];
    logic [15:0] now;

    // Units granted and not yet done
    logic [7:0]  flight_valid;
    logic [6:0]  flight_buffer [8];

    // Memory ports
    logic        page_enable;
    logic        page_write;
    logic [6:0]  page_address;
    page_t       page_write_data;
    logic [63:0] page_read_data;
    logic        map_enable;
    logic        map_write;
    logic [7:0]  map_address;
    map_t        map_write_data;
    logic [31:0] map_read_data;
    page_t       page_word;
    map_t        map_word;

    zws_sram_128x64 u_page_table (
        .clk        (clk),
        .enable     (page_enable),
        .write      (page_write),
        .address    (page_address),
        .write_data (page_write_data),
        .read_data  (page_read_data)
    );

    zws_sram_256x32 u_spill_map (
        .clk        (clk),
        .enable     (map_enable),
        .write      (map_write),
        .address    (map_address),
        .write_data (map_write_data),
        .read_data  (map_read_data)
    );

    // Take the first RESUME after a core reset
    assign initialize = resume & ~initialized;

    // Hold grants while a RESUME changes the pool, until the free pick is taken from the new states
    logic resume_held;
    logic pool_settle;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            resume_held <= 1'b0;
        end else begin
            resume_held <= resume;
        end
    end

    assign pool_settle = resume | resume_held;

    // Register the release port and the transfer of each request.
    // A release and a request transferred at the same edge reach the
    // buffer states in the same cycle, and the release is then ignored,
    // because it was not taken after the request.
    logic       release_valid;
    logic [6:0] release_buffer;
    logic       taken_valid;
    logic [6:0] taken_buffer;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            prog_rel_ready <= 1'b0;
            release_valid <= 1'b0;
            taken_valid <= 1'b0;
        end else begin
            prog_rel_ready <= 1'b1;
            release_valid <= prog_rel_valid & prog_rel_ready;
            taken_valid <= prog_valid & prog_ready;
        end
        release_buffer <= prog_rel_buffer;
        taken_buffer <= prog_data[8:2];
    end

    // Summaries of the buffer states
    logic [127:0] free_mask;
    logic [127:0] ready_mask;
    logic [127:0] open_mask;
    logic [127:0] used_mask;
    logic [127:0] taken_mask;
    logic [127:0] candidate_mask;
    logic         open_any;
    logic         used_any;
    logic         grant_held;
    logic         grant_new_held;
    logic [6:0]   grant_buffer_held;
    logic         grant_close_held;
    logic         grant_pending_held;
    logic         free_any;
    logic [6:0]   free_index;
    logic         ready_any;
    logic [6:0]   ready_index;

    always_comb begin
        for (int b = 0; b < 128; b++) begin
            free_mask[b] = buffer_state[b] == BUFFER_FREE;
            ready_mask[b] = buffer_state[b] == BUFFER_READY;
            open_mask[b] = buffer_state[b] == BUFFER_OPEN;
            taken_mask[b] = buffer_state[b] == BUFFER_TAKEN;
            used_mask[b] = (buffer_state[b] != BUFFER_FREE) & (buffer_state[b] != BUFFER_UNUSED);
            candidate_mask[b] = open_mask[b] & ~buffer_hold[b];
        end
    end

    // Pick the lowest free and ready buffers a cycle ahead
    logic       free_found;
    logic [6:0] free_first;
    logic       ready_found;
    logic [6:0] ready_first;

    zws_spill_first u_free_first (
        .request (free_mask),
        .found   (free_found),
        .index   (free_first)
    );

    zws_spill_first u_ready_first (
        .request (ready_mask),
        .found   (ready_found),
        .index   (ready_first)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free_any <= 1'b0;
            ready_any <= 1'b0;
            open_any <= 1'b0;
            used_any <= 1'b0;
        end else begin
            free_any <= free_found;
            ready_any <= ready_found;
            open_any <= |open_mask;
            used_any <= (|used_mask) | grant_held;
        end
        free_index <= free_first;
        ready_index <= ready_first;
    end

    // Work registers
    logic        grant_now;
    logic [6:0]  grant_buffer;
    logic        grant_new;
    logic        send_now;
    logic [6:0]  request_buffer;
    logic        request_spill;
    logic        spill_pending;
    logic        release_retired;
    logic        scan_blocked;
    logic        scan_dirty;
    logic        buffer_event;
    logic        scan_flush;
    logic        flush_done_sent;
    logic [15:0] next_reference;
    logic        flush_finish;
    logic        group_start;
    logic        request_start;
    logic        flush_scan_start;

    assign buffer_event = grp_done | release_valid | send_now | grant_now;
    assign group_start = grp_req_valid & ~grp_req_ready & (free_any | ~(spill_pending | scan_blocked));
    assign request_start = ready_any & ~prog_valid;
    assign flush_scan_start = flush_spill_req & ~flush_done_sent & open_any & ~scan_blocked;
    // End the flush once the scheduler has released every buffer
    assign flush_finish = flush_spill_req & ~flush_done_sent & ~used_any & ~prog_valid;

    // Victim scan over the buffers, oldest write first
    logic [7:0]  scan_count;
    logic        scan_valid;
    logic        scan_candidate;
    logic        scan_old;
    logic [15:0] scan_time;
    logic [6:0]  scan_index;
    logic [15:0] scan_now;
    logic [8:0]  age_low;
    logic [7:0]  age_high;
    logic [7:0]  age_high_borrow;
    logic        key_valid;
    logic [16:0] key;
    logic [6:0]  key_index;
    logic        best_valid;
    logic [16:0] best_key;
    logic [6:0]  best_index;
    logic        scan_flight;
    logic        best_take;

    always_comb begin
        scan_flight = 1'b0;
        for (int i = 0; i < 8; i++) begin
            if (flight_valid[i] && flight_buffer[i] == scan_count[6:0]) begin
                scan_flight = 1'b1;
            end
        end
    end

    // Subtract in two halves and pick the upper one by the lower borrow.
    // The write counter stays still during a scan, so its copy in scan_now
    // equals now in every cycle of the scan.
    assign age_low         = {1'b0, scan_now[7:0]} - {1'b0, scan_time[7:0]};
    assign age_high        = scan_now[15:8] - scan_time[15:8];
    assign age_high_borrow = scan_now[15:8] - scan_time[15:8] - 8'd1;

    // Register the age key a cycle before the compare to keep the subtract and the compare in separate cycles
    assign best_take = key_valid & (~best_valid | (key > best_key));

    always_ff @(posedge clk) begin
        if (step != STEP_SCAN) begin
            scan_count <= '0;
            scan_valid <= 1'b0;
            key_valid <= 1'b0;
            best_valid <= 1'b0;
        end else begin
            scan_count <= scan_count + 8'd1;
            scan_valid <= ~scan_count[7];
            key_valid <= scan_valid & scan_candidate;
            if (best_take) begin
                best_valid <= 1'b1;
            end
        end
        scan_candidate <= candidate_mask[scan_count[6:0]] & ~scan_flight;
        scan_old <= buffer_old[scan_count[6:0]];
        scan_time <= buffer_time[scan_count[6:0]];
        scan_index <= scan_count[6:0];
        scan_now <= now;
        key <= {scan_old, age_low[8] ? age_high_borrow : age_high, age_low[7:0]};
        key_index <= scan_index;
        if (best_take) begin
            best_key <= key;
            best_index <= key_index;
        end
    end

    // Sequence of the manager
    page_t open_page;
    page_t new_page;
    map_t  group_map;
    map_t  request_map;
    logic  new_merge;

    assign new_merge = map_word.valid & ~map_word.pending;

    // Skip the reference of the part that a spill merges, since the scheduler names a part by zone and reference
    logic [15:0] spill_reference;

    assign spill_reference = (page_word.merge && next_reference == map_word.spill_reference)
                             ? next_reference + 16'd1
                             : next_reference;

    always_comb begin
        new_page.spare = '0;
        new_page.zone_last = grp_req_zone_last;
        new_page.merge = new_merge;
        new_page.last_unit = grp_req_unit;
        new_page.first_unit = grp_req_unit;
        new_page.slot = grp_req_slot;
        new_page.group = grp_req_group;
        new_page.zone = grp_req_zone;

        open_page = page_word;
        open_page.last_unit = grp_req_unit;
        open_page.zone_last = grp_req_zone_last;

        // Close a merged group with its reference kept for the request
        group_map = map_word;
        group_map.open = ~grp_req_close;
        if (step == STEP_GROUP_DECIDE) begin
            group_map.buffer = free_index;
            group_map.pending = map_word.pending | (new_merge & grp_req_close);
        end else begin
            group_map.pending = map_word.pending | (page_word.merge & grp_req_close);
        end

        request_map = map_word;
        if (request_spill) begin
            request_map.pending = 1'b0;
            request_map.open = 1'b0;
            request_map.valid = 1'b1;
            request_map.buffer = '0;
            request_map.spill_reference = spill_reference;
            request_map.units = {1'b0, page_word.last_unit} + 5'd1;
        end else begin
            request_map.pending = 1'b0;
            request_map.valid = 1'b0;
        end
    end

    always_comb begin
        page_enable = 1'b0;
        page_write = 1'b0;
        page_address = request_buffer;
        page_write_data = new_page;
        map_enable = 1'b0;
        map_write = 1'b0;
        map_address = page_word.slot;
        map_write_data = request_map;
        grant_now = 1'b0;
        grant_new = 1'b0;
        grant_buffer = map_word.buffer;
        send_now = 1'b0;
        case (step)
            STEP_MAP: begin
                map_enable = 1'b1;
                map_write = smap_write;
                map_address = smap_slot;
                map_write_data = {10'd0, smap_wdata};
            end
            STEP_GROUP_MAP: begin
                map_enable = 1'b1;
                map_address = grp_req_slot;
            end
            STEP_GROUP_DECIDE: begin
                if (map_word.open) begin
                    page_enable = 1'b1;
                    page_address = map_word.buffer;
                end else if (free_any && !pool_settle) begin
                    page_enable = 1'b1;
                    page_write = 1'b1;
                    page_address = free_index;
                    map_enable = 1'b1;
                    map_write = 1'b1;
                    map_address = grp_req_slot;
                    map_write_data = group_map;
                    grant_now = 1'b1;
                    grant_new = 1'b1;
                    grant_buffer = free_index;
                end
            end
            STEP_GROUP_UPDATE: begin
                page_enable = 1'b1;
                page_write = 1'b1;
                page_address = map_word.buffer;
                page_write_data = open_page;
                map_enable = 1'b1;
                map_write = 1'b1;
                map_address = grp_req_slot;
                map_write_data = group_map;
                grant_now = 1'b1;
            end
            STEP_REQUEST_PAGE: begin
                page_enable = 1'b1;
            end
            STEP_REQUEST_MAP: begin
                map_enable = 1'b1;
            end
            STEP_REQUEST_SEND: begin
                if (!prog_valid) begin
                    send_now = 1'b1;
                    map_enable = request_spill | page_word.merge;
                    map_write = 1'b1;
                end
            end
            default: begin
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            step <= STEP_IDLE;
            spill_pending <= 1'b0;
            scan_blocked <= 1'b0;
            scan_dirty <= 1'b0;
            scan_flush <= 1'b0;
            flush_done_sent <= 1'b0;
            flush_spill_done <= 1'b0;
            smap_ack <= 1'b0;
            grp_req_ready <= 1'b0;
            request_spill <= 1'b0;
            next_reference <= '0;
        end else begin
            smap_ack <= 1'b0;
            flush_spill_done <= 1'b0;
            grp_req_ready <= grant_now;
            if (!flush_spill_req) begin
                flush_done_sent <= 1'b0;
            end
            if (buffer_event) begin
                scan_blocked <= 1'b0;
            end
            if (step != STEP_SCAN) begin
                scan_dirty <= 1'b0;
            end else if (buffer_event) begin
                scan_dirty <= 1'b1;
            end
            // A spilled buffer that leaves the pool at its release frees nothing, so let the next spill start
            if (grant_now || release_retired) begin
                spill_pending <= 1'b0;
            end
            if (initialize) begin
                next_reference <= cfg_spill_reference;
            end else if (send_now && request_spill) begin
                next_reference <= spill_reference + 16'd1;
            end
            case (step)
                STEP_IDLE: begin
                    if (smap_req && !smap_ack) begin
                        step <= STEP_MAP;
                    end else if (request_start) begin
                        request_spill <= 1'b0;
                        step <= STEP_REQUEST_PAGE;
                    end else if (group_start) begin
                        step <= STEP_GROUP_MAP;
                    end else if (flush_scan_start) begin
                        scan_flush <= 1'b1;
                        step <= STEP_SCAN;
                    end else if (flush_finish) begin
                        flush_done_sent <= 1'b1;
                        flush_spill_done <= 1'b1;
                    end
                end
                STEP_MAP: begin
                    step <= STEP_MAP_WAIT;
                end
                STEP_MAP_WAIT: begin
                    smap_ack <= 1'b1;
                    step <= STEP_SETTLE;
                end
                STEP_GROUP_MAP: begin
                    step <= STEP_GROUP_MAP_WAIT;
                end
                STEP_GROUP_MAP_WAIT: begin
                    step <= STEP_GROUP_DECIDE;
                end
                STEP_GROUP_DECIDE: begin
                    if (map_word.open) begin
                        step <= STEP_GROUP_PAGE_WAIT;
                    end else if (free_any || pool_settle) begin
                        step <= STEP_SETTLE;
                    end else if (!spill_pending && !scan_blocked) begin
                        scan_flush <= 1'b0;
                        step <= STEP_SCAN;
                    end else begin
                        step <= STEP_SETTLE;
                    end
                end
                STEP_GROUP_PAGE_WAIT: begin
                    step <= STEP_GROUP_UPDATE;
                end
                STEP_GROUP_UPDATE: begin
                    step <= STEP_SETTLE;
                end
                STEP_SCAN: begin
                    if (scan_count == 8'd129) begin
                        step <= STEP_SCAN_DONE;
                    end
                end
                STEP_SCAN_DONE: begin
                    if (best_valid) begin
                        request_spill <= 1'b1;
                        spill_pending <= ~scan_flush;
                        step <= STEP_REQUEST_PAGE;
                    end else begin
                        // Scan again if a group could have become free to spill meanwhile
                        scan_blocked <= ~(scan_dirty | buffer_event);
                        step <= STEP_SETTLE;
                    end
                end
                STEP_REQUEST_PAGE: begin
                    step <= STEP_REQUEST_PAGE_WAIT;
                end
                STEP_REQUEST_PAGE_WAIT: begin
                    step <= STEP_REQUEST_MAP;
                end
                STEP_REQUEST_MAP: begin
                    step <= STEP_REQUEST_MAP_WAIT;
                end
                STEP_REQUEST_MAP_WAIT: begin
                    step <= STEP_REQUEST_SEND;
                end
                STEP_REQUEST_SEND: begin
                    if (send_now) begin
                        step <= STEP_SETTLE;
                    end
                end
                default: begin
                    step <= STEP_IDLE;
                end
            endcase
        end
    end

    // Capture memory words in the cycle after the read
    always_ff @(posedge clk) begin
        if (step == STEP_IDLE && request_start && !(smap_req && !smap_ack)) begin
            request_buffer <= ready_index;
        end
        if (step == STEP_SCAN_DONE) begin
            request_buffer <= best_index;
        end
        if (step == STEP_MAP_WAIT) begin
            smap_rdata <= map_read_data[21:0];
        end
        if (step == STEP_GROUP_MAP_WAIT || step == STEP_REQUEST_MAP_WAIT) begin
            map_word <= map_read_data;
        end
        if (step == STEP_GROUP_PAGE_WAIT || step == STEP_REQUEST_PAGE_WAIT) begin
            page_word <= page_read_data;
        end
        if (grant_now) begin
            grp_buffer <= grant_buffer;
        end
    end

    // Program request register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            prog_valid <= 1'b0;
            spill_sent <= 1'b0;
        end else begin
            spill_sent <= prog_valid & prog_ready & (prog_data[1:0] == 2'd1);
            if (send_now) begin
                prog_valid <= 1'b1;
            end else if (prog_ready) begin
                prog_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (send_now) begin
            prog_data[1:0] <= {1'b0, request_spill};
            prog_data[8:2] <= request_buffer;
            prog_data[32:9] <= page_word.zone;
            prog_data[52:33] <= page_word.group;
            prog_data[56:53] <= page_word.first_unit;
            prog_data[61:57] <= {1'b0, page_word.last_unit - page_word.first_unit} + 5'd1;
            prog_data[62] <= page_word.merge;
            prog_data[78:63] <= page_word.merge ? map_word.spill_reference : 16'd0;
            prog_data[94:79] <= request_spill ? spill_reference : 16'd0;
            prog_data[95] <= page_word.zone_last & ~request_spill;
            prog_data[127:96] <= '0;
        end
    end

    // Mark the descriptor dirty when its spill map entry changes
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            spill_mark <= 1'b0;
        end else begin
            spill_mark <= map_enable & map_write & (step == STEP_REQUEST_SEND);
        end
        spill_mark_slot <= page_word.slot;
    end

    // Slots that hold an open group or a merged group not yet requested
    logic       slot_write;
    logic [7:0] slot_index;
    logic       slot_value;

    always_comb begin
        slot_write = 1'b0;
        slot_index = grp_req_slot;
        slot_value = group_map.open | group_map.pending;
        if (step == STEP_MAP && smap_write) begin
            slot_write = 1'b1;
            slot_index = smap_slot;
            slot_value = 1'b0;
        end else if (grant_now) begin
            slot_write = 1'b1;
        end else if (map_enable && map_write && step == STEP_REQUEST_SEND) begin
            slot_write = 1'b1;
            slot_index = page_word.slot;
            slot_value = request_map.open;
        end
    end

    // Register the write a cycle ahead of the 256 flags to keep the grant
    // decision out of their decode. The extra cycle only keeps a slot out of
    // eviction a cycle longer after its group is released.
    logic       slot_write_held;
    logic [7:0] slot_index_held;
    logic       slot_value_held;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_write_held <= 1'b0;
        end else begin
            slot_write_held <= slot_write;
        end
        slot_index_held <= slot_index;
        slot_value_held <= slot_value;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_has_group <= '0;
        end else if (slot_write_held) begin
            slot_has_group[slot_index_held] <= slot_value_held;
        end
    end

    // Track units in flight per buffer
    logic [7:0] done_match;
    logic [7:0] done_clear;
    logic       done_others;
    logic [7:0] flight_set;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            done_match[i] = grp_done & flight_valid[i] & (flight_buffer[i] == grp_done_buffer);
        end
        done_clear = done_match & ~(done_match - 8'd1);
        done_others = |(done_match & ~done_clear);
        flight_set = ~flight_valid & (flight_valid + 8'd1);
        if (!grant_now) begin
            flight_set = '0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            flight_valid <= '0;
        end else begin
            flight_valid <= (flight_valid & ~done_clear) | flight_set;
        end
        for (int i = 0; i < 8; i++) begin
            if (flight_set[i]) begin
                flight_buffer[i] <= grant_buffer;
            end
        end
    end

    // Buffer states, write order and free count
    logic [15:0] now_next;
    logic        quarter;

    // Register a grant before it reaches the per-buffer state, to keep the
    // grant decision out of the 128-way decode. The state and the write
    // time of a granted buffer change a cycle after its grant, so used_any
    // also counts the held grant to keep a flush from ending early.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            grant_held <= 1'b0;
            grant_new_held <= 1'b0;
        end else begin
            grant_held <= grant_now;
            grant_new_held <= grant_new;
        end
        grant_buffer_held <= grant_buffer;
        grant_close_held <= grp_req_close;
        grant_pending_held <= map_word.pending;
    end

    // Decode each buffer index once
    logic [127:0] grant_select;
    logic [127:0] send_select;
    logic [127:0] release_select;
    logic [127:0] taken_select;
    logic [127:0] done_select;
    logic [127:0] unhold_select;
    logic         unhold;

    assign unhold = send_now & ~request_spill & page_word.merge & map_word.open;
    assign grant_select = grant_held ? (128'd1 << grant_buffer_held) : '0;
    assign send_select = send_now ? (128'd1 << request_buffer) : '0;
    assign release_select = release_valid ? (128'd1 << release_buffer) : '0;
    assign taken_select = taken_valid ? (128'd1 << taken_buffer) : '0;
    assign done_select = (grp_done & ~done_others) ? (128'd1 << grp_done_buffer) : '0;
    assign unhold_select = unhold ? (128'd1 << map_word.buffer) : '0;

    assign now_next = now + 16'd1;
    assign quarter = grant_held & (now_next[13:0] == 14'd0);
    // Count the free buffers in two registered steps, sixteen groups of eight first
    logic [3:0] free_part [16];
    logic [7:0] free_total;

    always_comb begin
        free_total = '0;
        for (int part = 0; part < 16; part++) begin
            free_total = free_total + 8'(free_part[part]);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int part = 0; part < 16; part++) begin
                free_part[part] <= '0;
            end
            free_buffers <= '0;
        end else begin
            for (int part = 0; part < 16; part++) begin
                free_part[part] <= 4'($countones(free_mask[part * 8 +: 8]));
            end
            free_buffers <= free_total;
        end
    end

    // Buffers inside the pool that the last RESUME set up
    logic [127:0] pool_mask;

    always_comb begin
        for (int b = 0; b < 128; b++) begin
            pool_mask[b] = 8'(b) < cfg_group_buffers;
        end
    end

    // Flag a release that takes its buffer out of the pool
    assign release_retired = |(release_select & taken_mask & (resume ? ~pool_mask : buffer_retire));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int b = 0; b < 128; b++) begin
                buffer_state[b] <= BUFFER_UNUSED;
            end
            buffer_hold <= '0;
            buffer_old <= '0;
            buffer_retire <= '0;
            now <= '0;
            initialized <= 1'b0;
        end else begin
            if (grant_held) begin
                now <= now_next;
            end
            if (initialize) begin
                initialized <= 1'b1;
            end
            for (int b = 0; b < 128; b++) begin
                // Every RESUME sets the pool. A buffer outside it that a group
                // still uses leaves the pool at its release.
                if (resume) begin
                    buffer_retire[b] <= ~pool_mask[b];
                end
                if (grant_select[b]) begin
                    buffer_state[b] <= grant_close_held ? BUFFER_CLOSED : BUFFER_OPEN;
                end else if (resume && pool_mask[b] && buffer_state[b] == BUFFER_UNUSED) begin
                    buffer_state[b] <= BUFFER_FREE;
                end else if (resume && !pool_mask[b] && buffer_state[b] == BUFFER_FREE) begin
                    buffer_state[b] <= BUFFER_UNUSED;
                end else if (send_select[b]) begin
                    buffer_state[b] <= BUFFER_SENT;
                end else if (taken_select[b] && buffer_state[b] == BUFFER_SENT) begin
                    buffer_state[b] <= BUFFER_TAKEN;
                end else if (release_select[b] && buffer_state[b] == BUFFER_TAKEN) begin
                    buffer_state[b] <= (resume ? ~pool_mask[b] : buffer_retire[b]) ? BUFFER_UNUSED : BUFFER_FREE;
                end else if (done_select[b] && buffer_state[b] == BUFFER_CLOSED) begin
                    buffer_state[b] <= BUFFER_READY;
                end

                // Age the write order once its counter could wrap
                if (grant_select[b]) begin
                    buffer_old[b] <= 1'b0;
                end else if (quarter && buffer_time[b][15:14] == now_next[15:14]) begin
                    buffer_old[b] <= 1'b1;
                end

                // Keep a group whose slot waits for a merged request
                if (grant_new_held && grant_select[b]) begin
                    buffer_hold[b] <= grant_pending_held;
                end else if (unhold_select[b]) begin
                    buffer_hold[b] <= 1'b0;
                end
            end
        end
    end

    // Gate each write time by the grant to its buffer
    for (genvar buffer = 0; buffer < 128; buffer++) begin : g_time
        logic        time_clk;
        logic [15:0] stored;

        zws_clock_gate u_gate (
            .clk       (clk),
            .enable    (grant_select[buffer]),
            .scan_en   (scan_en),
            .gated_clk (time_clk)
        );

        always_ff @(posedge time_clk) begin
            stored <= now;
        end

        assign buffer_time[buffer] = stored;
    end

    // Never more units in flight than AXI IDs
    always_ff @(posedge clk) begin
        if (rst_n && grant_now) begin
            assert (flight_valid != 8'hff);
        end
    end

endmodule
