// Append data ingress
module zws_ingress (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Command port
    input  logic         cmd_valid,
    input  logic         cmd_ready,
    // Only zone, length and tag are used here
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]  cmd_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic         ing_cmd_ready,

    // Append data
    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,
    input  logic [255:0] s_axis_tdata,
    input  logic         s_axis_tlast,

    // Staging write
    output logic         stg_wr_valid,
    output logic [2:0]   stg_wr_slot,
    output logic [6:0]   stg_wr_beat,
    output logic [255:0] stg_wr_data,

    // Full units to the drain
    output logic         unit_valid,
    input  logic         unit_ready,
    output logic [2:0]   unit_slot,
    output logic [7:0]   unit_tag,
    output logic [23:0]  unit_zone,
    output logic [15:0]  unit_index,
    output logic         unit_last,
    output logic         unit_length_error,
    input  logic         slot_free_valid,
    input  logic [2:0]   slot_free
);

    localparam logic [1:0] MODE_NORMAL = 2'd0;
    localparam logic [1:0] MODE_FILL   = 2'd1;
    localparam logic [1:0] MODE_DROP   = 2'd2;

    // Command register
    logic        command_valid;
    logic [47:0] command;
    logic        push;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            command_valid <= 1'b0;
        end else begin
            command_valid <= cmd_valid & cmd_ready;
        end
    end

    always_ff @(posedge clk) begin
        command <= cmd_data[47:0];
    end

    assign push = command_valid & (command[39:24] != 16'd0);

    // Data queue of {tag, length, zone}
    logic [47:0] queue [32];
    logic [4:0]  queue_write;
    logic [4:0]  queue_read;
    logic [5:0]  queue_count;
    logic [5:0]  queue_count_next;
    logic        pop;
    logic [47:0] head;

    assign head = queue[queue_read];
    assign queue_count_next = queue_count + {5'd0, push} - {5'd0, pop};

    genvar entry;

    // Gate each queue entry by its write
    for (entry = 0; entry < 32; entry++) begin : g_queue
        logic        entry_clk;
        logic [47:0] stored;

        zws_clock_gate u_gate (
            .clk       (clk),
            .enable    (push & (queue_write == entry)),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored <= command;
        end

        assign queue[entry] = stored;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_write <= '0;
            queue_read <= '0;
            queue_count <= '0;
            ing_cmd_ready <= 1'b0;
        end else begin
            queue_write <= queue_write + {4'd0, push};
            queue_read <= queue_read + {4'd0, pop};
            queue_count <= queue_count_next;
            // Count the command register as occupied
            if (cmd_valid & cmd_ready) begin
                ing_cmd_ready <= queue_count_next < 6'd31;
            end else begin
                ing_cmd_ready <= queue_count_next < 6'd32;
            end
        end
    end

    // Input skid buffer
    logic         main_valid;
    logic [255:0] main_data;
    logic         main_last;
    logic         skid_valid;
    logic [255:0] skid_data;
    logic         skid_last;
    logic         accept;
    logic         consume;
    logic         main_load;

    assign accept = s_axis_tvalid & s_axis_tready;
    assign main_load = consume | ~main_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
            s_axis_tready <= 1'b0;
        end else begin
            main_valid <= main_load ? (skid_valid | accept) : 1'b1;
            skid_valid <= (skid_valid | accept) & ~main_load;
            s_axis_tready <= ~((skid_valid | accept) & ~main_load);
        end
    end

    logic main_clk;
    logic skid_clk;

    zws_clock_gate u_main_gate (
        .clk       (clk),
        .enable    (main_load),
        .scan_en   (scan_en),
        .gated_clk (main_clk)
    );

    zws_clock_gate u_skid_gate (
        .clk       (clk),
        .enable    (~skid_valid),
        .scan_en   (scan_en),
        .gated_clk (skid_clk)
    );

    always_ff @(posedge main_clk) begin
        main_data <= skid_valid ? skid_data : s_axis_tdata;
        main_last <= skid_valid ? skid_last : s_axis_tlast;
    end

    always_ff @(posedge skid_clk) begin
        skid_data <= s_axis_tdata;
        skid_last <= s_axis_tlast;
    end

    // Current append
    logic        active;
    logic [1:0]  mode;
    logic [7:0]  tag;
    logic [23:0] zone;
    logic [15:0] units_left;
    logic [15:0] index;
    logic [6:0]  beat;
    logic        length_error;

    // Staging slot of the current unit
    logic        slot_held;
    logic [2:0]  slot;
    logic [7:0]  slot_free_mask;
    logic [2:0]  allocate_pointer;
    logic        slot_take;

    logic write;
    logic last_unit;
    logic final_beat;
    logic early_last;
    logic missing_last;
    logic error_now;
    logic unit_end;
    logic append_end;
    logic drop_end;
    logic [2:0] drop_slot;

    // Decide the beat of this cycle
    assign write = active & slot_held & ((mode == MODE_FILL) | ((mode == MODE_NORMAL) & main_valid));
    assign consume = main_valid & active & ((mode == MODE_DROP) | ((mode == MODE_NORMAL) & slot_held));
    assign last_unit = units_left == 16'd1;
    assign final_beat = last_unit & (beat == 7'd127);
    assign early_last = write & (mode == MODE_NORMAL) & main_last & ~final_beat;
    assign missing_last = write & (mode == MODE_NORMAL) & final_beat & ~main_last;
    assign error_now = length_error | early_last | missing_last;
    assign unit_end = write & (beat == 7'd127);
    assign drop_end = consume & (mode == MODE_DROP) & main_last;
    assign append_end = (unit_end & last_unit & ~missing_last) | drop_end;
    assign pop = (~active | append_end) & (queue_count != 6'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            mode <= MODE_NORMAL;
            length_error <= 1'b0;
            beat <= '0;
        end else if (pop) begin
            active <= 1'b1;
            mode <= MODE_NORMAL;
            length_error <= 1'b0;
            beat <= '0;
        end else begin
            if (append_end) begin
                active <= 1'b0;
            end
            if (early_last) begin
                mode <= MODE_FILL;
            end
            if (missing_last) begin
                mode <= MODE_DROP;
            end
            length_error <= error_now;
            if (write) begin
                beat <= beat + 7'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            zone <= head[23:0];
            units_left <= head[39:24];
            tag <= head[47:40];
            index <= '0;
        end else if (unit_end) begin
            units_left <= units_left - 16'd1;
            index <= index + 16'd1;
        end
    end

    // Allocate slots in ring order over the banks
    assign slot_take = (~slot_held | unit_end) & slot_free_mask[allocate_pointer];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_held <= 1'b0;
            slot <= '0;
            allocate_pointer <= '0;
            slot_free_mask <= '1;
        end else begin
            slot_held <= slot_take | (slot_held & ~unit_end);
            if (slot_take) begin
                slot <= allocate_pointer;
                allocate_pointer <= allocate_pointer + 3'd1;
            end
            for (int i = 0; i < 8; i++) begin
                if (slot_take && allocate_pointer == 3'(i)) begin
                    slot_free_mask[i] <= 1'b0;
                end else if (slot_free_valid && slot_free == 3'(i)) begin
                    slot_free_mask[i] <= 1'b1;
                end
            end
        end
    end

    // Write the beat, zeros while filling
    assign stg_wr_valid = write;
    assign stg_wr_slot = slot;
    assign stg_wr_beat = beat;
    assign stg_wr_data = (mode == MODE_FILL) ? '0 : main_data;

    // Slot table
    logic [49:0] table_entry [8];
    logic [7:0]  table_complete;
    logic [2:0]  unit_head;

    // Gate each slot entry by the end of its unit
    for (entry = 0; entry < 8; entry++) begin : g_table
        logic        entry_clk;
        logic [49:0] stored;

        zws_clock_gate u_gate (
            .clk       (clk),
            .enable    (unit_end & (slot == entry)),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored <= {error_now, last_unit, index, zone, tag};
        end

        assign table_entry[entry] = stored;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            table_complete <= '0;
            unit_head <= '0;
        end else begin
            if (missing_last) begin
                drop_slot <= slot;
            end
            for (int i = 0; i < 8; i++) begin
                // Hold back the last unit of a long append until its excess is dropped
                if (unit_end && !missing_last && slot == 3'(i)) begin
                    table_complete[i] <= 1'b1;
                end else if (drop_end && drop_slot == 3'(i)) begin
                    table_complete[i] <= 1'b1;
                end else if (unit_valid && unit_ready && unit_head == 3'(i)) begin
                    table_complete[i] <= 1'b0;
                end
            end
            if (unit_valid && unit_ready) begin
                unit_head <= unit_head + 3'd1;
            end
        end
    end

    // Hand units over in slot order
    assign unit_valid = table_complete[unit_head];
    assign unit_slot = unit_head;
    assign {unit_length_error, unit_last, unit_index, unit_zone, unit_tag} = table_entry[unit_head];

endmodule
