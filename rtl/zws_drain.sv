// Staging drain to the group buffers
module zws_drain (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [23:0]  cfg_group_base,

    // Full units from ingress
    input  logic         unit_valid,
    output logic         unit_ready,
    input  logic [2:0]   unit_slot,
    input  logic [7:0]   unit_tag,
    input  logic [23:0]  unit_zone,
    input  logic [15:0]  unit_index,
    input  logic         unit_last,
    input  logic         unit_length_error,
    output logic         slot_free_valid,
    output logic [2:0]   slot_free,

    // Tag entries and retirement
    output logic         tag_rd_valid,
    input  logic         tag_rd_ready,
    output logic [7:0]   tag_rd_tag,
    output logic         tag_rd_last,
    input  logic         tag_rd_data_valid,
    input  logic [33:0]  tag_rd_entry,
    output logic         ret_valid,
    input  logic         ret_ready,
    output logic [7:0]   ret_tag,
    output logic [33:0]  ret_entry,
    output logic         ret_length_error,
    output logic         ret_write_error,

    // Staging read
    output logic         stg_rd_valid,
    input  logic         stg_rd_ready,
    output logic [2:0]   stg_rd_slot,
    output logic [6:0]   stg_rd_beat,
    input  logic         stg_rd_data_valid,
    input  logic [255:0] stg_rd_data,

    // Group buffer manager
    output logic         grp_req_valid,
    input  logic         grp_req_ready,
    output logic [7:0]   grp_req_slot,
    output logic [23:0]  grp_req_zone,
    output logic [19:0]  grp_req_group,
    output logic [3:0]   grp_req_unit,
    output logic         grp_req_close,
    output logic         grp_req_zone_last,
    input  logic [6:0]   grp_buffer,
    output logic         grp_done,
    output logic [6:0]   grp_done_buffer,

    // Burst writes
    output logic         dw_aw_valid,
    input  logic         dw_aw_ready,
    output logic [2:0]   dw_aw_id,
    output logic [39:0]  dw_aw_addr,
    output logic         dw_w_valid,
    input  logic         dw_w_ready,
    output logic [255:0] dw_w_data,
    output logic         dw_w_last,
    input  logic         dw_b_valid,
    input  logic [2:0]   dw_b_id,
    input  logic         dw_b_error
);

    typedef enum logic [2:0] {
        FRONT_IDLE,
        FRONT_TAG,
        FRONT_WAIT,
        FRONT_DECIDE,
        FRONT_GROUP,
        FRONT_ADDRESS
    } front_state_t;

    localparam logic [1:0] ENTRY_FREE   = 2'd0;
    localparam logic [1:0] ENTRY_ACTIVE = 2'd1;
    localparam logic [1:0] ENTRY_RETIRE = 2'd2;

    front_state_t front_state;
    logic         running;

    // Current unit
    logic [2:0]   slot;
    logic [7:0]   tag;
    logic [23:0]  zone;
    logic [15:0]  index;
    logic         last;
    logic         length_error;
    logic [33:0]  entry;
    logic [2:0]   id;
    logic         discard;
    logic [23:0]  offset;

    // Outstanding writes, one per AXI ID
    logic [1:0]   entry_state [8];
    logic [7:0]   entry_tag [8];
    logic [33:0]  entry_data [8];
    logic [7:0]   entry_last;
    logic [7:0]   entry_length_error;
    logic [7:0]   entry_error;
    logic [6:0]   entry_buffer [8];

    // Burst queue between the address and the read engine
    logic [3:0]   burst_queue [2];
    logic         burst_write;
    logic         burst_read;
    logic [1:0]   burst_count;
    logic         burst_push;
    logic [3:0]   burst_push_data;
    logic         burst_pop;
    logic         burst_space;

    logic         id_free_any;
    logic [2:0]   id_free;
    logic         retire_any;
    logic [2:0]   retire_id;
    logic         discard_go;
    logic         grant;
    logic         append_error;
    logic [7:0]   append_tag;

    always_ff @(posedge clk) begin
        running <= rst_n;
    end

    assign discard = entry[33:32] == 2'd2;
    assign burst_space = burst_count != 2'd2;
    assign offset = entry[31:8] + {8'd0, index};
    assign grant = (front_state == FRONT_GROUP) & grp_req_ready;

    // Find a free ID and an entry ready to retire
    always_comb begin
        id_free_any = 1'b0;
        id_free = '0;
        retire_any = 1'b0;
        retire_id = '0;
        for (int i = 7; i >= 0; i--) begin
            if (entry_state[i] == ENTRY_FREE) begin
                id_free_any = 1'b1;
                id_free = 3'(i);
            end
            if (entry_state[i] == ENTRY_RETIRE) begin
                retire_any = 1'b1;
                retire_id = 3'(i);
            end
        end
    end

    // Discard a unit of a rejected append
    assign discard_go = (front_state == FRONT_DECIDE) & discard & burst_space & (~last | ~ret_valid);

    // Front sequence per unit
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            front_state <= FRONT_IDLE;
        end else begin
            case (front_state)
                FRONT_IDLE: begin
                    if (unit_valid && unit_ready) begin
                        front_state <= FRONT_TAG;
                    end
                end
                FRONT_TAG: begin
                    if (tag_rd_ready) begin
                        front_state <= FRONT_WAIT;
                    end
                end
                FRONT_WAIT: begin
                    if (tag_rd_data_valid) begin
                        front_state <= FRONT_DECIDE;
                    end
                end
                FRONT_DECIDE: begin
                    if (discard_go) begin
                        front_state <= FRONT_IDLE;
                    end else if (!discard && id_free_any) begin
                        front_state <= FRONT_GROUP;
                    end
                end
                FRONT_GROUP: begin
                    if (grp_req_ready) begin
                        front_state <= FRONT_ADDRESS;
                    end
                end
                FRONT_ADDRESS: begin
                    if (dw_aw_valid && dw_aw_ready) begin
                        front_state <= FRONT_IDLE;
                    end
                end
                default: begin
                    front_state <= FRONT_IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (unit_valid && unit_ready) begin
            slot <= unit_slot;
            tag <= unit_tag;
            zone <= unit_zone;
            index <= unit_index;
            last <= unit_last;
            length_error <= unit_length_error;
        end
        if (front_state == FRONT_WAIT && tag_rd_data_valid) begin
            entry <= tag_rd_entry;
        end
        if (front_state == FRONT_DECIDE) begin
            id <= id_free;
            grp_req_group <= offset[23:4];
            grp_req_unit <= offset[3:0];
            grp_req_zone_last <= last & (entry[33:32] == 2'd1);
            grp_req_close <= (offset[3:0] == 4'd15) | (last & (entry[33:32] == 2'd1));
        end
        if (grant) begin
            dw_aw_addr <= {cfg_group_base + {17'd0, grp_buffer}, grp_req_unit, 12'd0};
        end
    end

    assign unit_ready = running & (front_state == FRONT_IDLE);
    assign tag_rd_valid = front_state == FRONT_TAG;
    assign tag_rd_tag = tag;
    assign tag_rd_last = last;
    assign grp_req_valid = front_state == FRONT_GROUP;
    assign grp_req_slot = entry[7:0];
    assign grp_req_zone = zone;
    assign dw_aw_valid = (front_state == FRONT_ADDRESS) & burst_space;
    assign dw_aw_id = id;

    // Register the write response
    logic       response_valid;
    logic [2:0] response_id;
    logic       response_error;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            response_valid <= 1'b0;
        end else begin
            response_valid <= dw_b_valid;
        end
        response_id <= dw_b_id;
        response_error <= dw_b_error;
    end

    // Compare the responding write with the other outstanding writes
    logic [7:0] sibling;
    logic       any_sibling;
    logic       response_fail;
    logic [7:0] response_tag;

    assign response_tag = entry_tag[response_id];
    assign response_fail = entry_error[response_id] | response_error;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            sibling[i] = (3'(i) != response_id) & (entry_state[i] == ENTRY_ACTIVE) & (entry_tag[i] == response_tag);
        end
    end

    assign any_sibling = |sibling;

    // Carry a write error to units of the append not yet issued
    logic response_carry;
    logic inherited_error;

    assign response_carry = response_valid & response_fail & ~entry_last[response_id];
    assign inherited_error = ((index != 16'd0) & append_error & (append_tag == tag)) | (response_carry & (response_tag == tag));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            append_error <= 1'b0;
            append_tag <= '0;
        end else if (grant) begin
            append_tag <= tag;
            append_error <= inherited_error;
        end else if (response_carry && response_tag == append_tag) begin
            append_error <= 1'b1;
        end
    end

    // Update the outstanding writes
    logic retire_load;

    assign retire_load = ~ret_valid & ~discard_go & retire_any;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int i = 0; i < 8; i++) begin
                entry_state[i] <= ENTRY_FREE;
            end
        end else begin
            for (int i = 0; i < 8; i++) begin
                if (grant && id == 3'(i)) begin
                    entry_state[i] <= ENTRY_ACTIVE;
                end else if (response_valid && response_id == 3'(i)) begin
                    entry_state[i] <= (entry_last[i] && !any_sibling) ? ENTRY_RETIRE : ENTRY_FREE;
                end else if (retire_load && retire_id == 3'(i)) begin
                    entry_state[i] <= ENTRY_FREE;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 8; i++) begin
            if (grant && id == 3'(i)) begin
                entry_last[i] <= last;
                entry_length_error[i] <= length_error;
                entry_error[i] <= inherited_error;
            end else if (response_valid && response_id == 3'(i)) begin
                entry_error[i] <= response_fail;
            end else if (response_valid && sibling[i]) begin
                // Hand the last-unit duty to the writes still outstanding
                if (entry_last[response_id]) begin
                    entry_last[i] <= 1'b1;
                    entry_length_error[i] <= entry_length_error[response_id];
                end
                entry_error[i] <= entry_error[i] | response_fail;
            end
        end
    end

    genvar write_id;

    // Gate the write fields of each ID by its grant
    for (write_id = 0; write_id < 8; write_id++) begin : g_entry
        logic        entry_clk;
        logic [48:0] stored;

        zws_clock_gate u_gate (
            .clk       (clk),
            .enable    (grant & (id == write_id)),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored <= {grp_buffer, entry, tag};
        end

        assign {entry_buffer[write_id], entry_data[write_id], entry_tag[write_id]} = stored;
    end

    // Report the unit as done to the manager
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            grp_done <= 1'b0;
        end else begin
            grp_done <= response_valid;
        end
        grp_done_buffer <= entry_buffer[response_id];
    end

    // Retire an append
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ret_valid <= 1'b0;
        end else if (discard_go && last) begin
            ret_valid <= 1'b1;
        end else if (retire_load) begin
            ret_valid <= 1'b1;
        end else if (ret_ready) begin
            ret_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (discard_go && last) begin
            ret_tag <= tag;
            ret_entry <= entry;
            ret_length_error <= length_error;
            ret_write_error <= 1'b0;
        end else if (retire_load) begin
            ret_tag <= entry_tag[retire_id];
            ret_entry <= entry_data[retire_id];
            ret_length_error <= entry_length_error[retire_id];
            ret_write_error <= entry_error[retire_id];
        end
    end

    // Queue the units whose address is out
    assign burst_push = discard_go | (dw_aw_valid & dw_aw_ready);
    assign burst_push_data = {discard_go, slot};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            burst_write <= 1'b0;
            burst_read <= 1'b0;
            burst_count <= '0;
        end else begin
            burst_write <= burst_write ^ burst_push;
            burst_read <= burst_read ^ burst_pop;
            burst_count <= burst_count + {1'b0, burst_push} - {1'b0, burst_pop};
        end
    end

    always_ff @(posedge clk) begin
        if (burst_push) begin
            burst_queue[burst_write] <= burst_push_data;
        end
    end

    // Read engine with credits for the staging latency
    logic [3:0]   head;
    logic         head_valid;
    logic [6:0]   read_beat;
    logic [2:0]   read_pending;
    logic [2:0]   fifo_count;
    logic         read_accept;
    logic         w_pop;
    logic [255:0] fifo [4];
    logic [1:0]   fifo_write;
    logic [1:0]   fifo_read;
    logic [6:0]   w_beat;

    assign head = burst_queue[burst_read];
    assign head_valid = burst_count != 2'd0;
    assign w_pop = dw_w_valid & dw_w_ready;
    assign stg_rd_valid = head_valid & ~head[3] & ({1'b0, read_pending} + {1'b0, fifo_count} < (4'd4 + {3'd0, w_pop}));
    assign stg_rd_slot = head[2:0];
    assign stg_rd_beat = read_beat;
    assign read_accept = stg_rd_valid & stg_rd_ready;
    assign burst_pop = (head_valid & head[3]) | (read_accept & (read_beat == 7'd127));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_beat <= '0;
            read_pending <= '0;
            slot_free_valid <= 1'b0;
        end else begin
            if (read_accept) begin
                read_beat <= read_beat + 7'd1;
            end
            read_pending <= read_pending + {2'd0, read_accept} - {2'd0, stg_rd_data_valid};
            slot_free_valid <= burst_pop;
        end
        slot_free <= head[2:0];
    end

    // Data FIFO in front of W
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fifo_write <= '0;
            fifo_read <= '0;
            fifo_count <= '0;
            w_beat <= '0;
        end else begin
            fifo_write <= fifo_write + {1'b0, stg_rd_data_valid};
            fifo_read <= fifo_read + {1'b0, w_pop};
            fifo_count <= fifo_count + {2'd0, stg_rd_data_valid} - {2'd0, w_pop};
            if (w_pop) begin
                w_beat <= w_beat + 7'd1;
            end
        end
    end

    genvar place;

    // Gate each FIFO entry by its write
    for (place = 0; place < 4; place++) begin : g_fifo
        logic         entry_clk;
        logic [255:0] stored;

        zws_clock_gate u_gate (
            .clk       (clk),
            .enable    (stg_rd_data_valid & (fifo_write == place)),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored <= stg_rd_data;
        end

        assign fifo[place] = stored;
    end

    assign dw_w_valid = fifo_count != 3'd0;
    assign dw_w_data = fifo[fifo_read];
    assign dw_w_last = w_beat == 7'd127;

endmodule
