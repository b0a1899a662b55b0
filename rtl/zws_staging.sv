// Staging buffer
module zws_staging (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         stg_wr_valid,
    input  logic [2:0]   stg_wr_slot,
    input  logic [6:0]   stg_wr_beat,
    input  logic [255:0] stg_wr_data,

    input  logic         stg_rd_valid,
    output logic         stg_rd_ready,
    input  logic [2:0]   stg_rd_slot,
    input  logic [6:0]   stg_rd_beat,
    output logic         stg_rd_data_valid,
    output logic [255:0] stg_rd_data
);

    logic         running;
    logic [3:0]   write_valid;
    logic [7:0]   write_row [4];
    logic [3:0]   read_valid;
    logic [7:0]   read_row [4];
    logic [255:0] macro_data [4];
    logic         read_pending;
    logic [1:0]   channel_bank;
    logic [1:0]   macro_bank;
    logic         read_accept;

    // Hold off reads in reset
    always_ff @(posedge clk) begin
        running <= rst_n;
    end

    // Write wins a same-bank conflict
    assign stg_rd_ready = running & ~(stg_wr_valid & (stg_wr_slot[1:0] == stg_rd_slot[1:0]));
    assign read_accept = stg_rd_valid & stg_rd_ready;

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        logic         write_hit;
        logic         write_clk;
        logic [255:0] write_data;

        assign write_hit = stg_wr_valid & (stg_wr_slot[1:0] == bank);

        // Channel control registers
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                write_valid[bank] <= 1'b0;
                read_valid[bank] <= 1'b0;
            end else begin
                write_valid[bank] <= write_hit;
                read_valid[bank] <= read_accept & (stg_rd_slot[1:0] == bank);
            end
        end

        always_ff @(posedge clk) begin
            if (write_hit) begin
                write_row[bank] <= {stg_wr_slot[2], stg_wr_beat};
            end
            if (read_accept) begin
                read_row[bank] <= {stg_rd_slot[2], stg_rd_beat};
            end
        end

        // Gate the channel data register by the beat valid
        zws_clock_gate u_write_gate (
            .clk       (clk),
            .enable    (write_hit),
            .scan_en   (scan_en),
            .gated_clk (write_clk)
        );

        always_ff @(posedge write_clk) begin
            write_data <= stg_wr_data;
        end

        // Two macros side by side per bank
        for (genvar half = 0; half < 2; half++) begin : g_half
            zws_sram_256x128 u_sram (
                .clk        (clk),
                .enable     (write_valid[bank] | read_valid[bank]),
                .write      (write_valid[bank]),
                .address    (write_valid[bank] ? write_row[bank] : read_row[bank]),
                .write_data (write_data[half*128 +: 128]),
                .read_data  (macro_data[bank][half*128 +: 128])
            );
        end
    end

    // Track the bank of the macro read
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            stg_rd_data_valid <= 1'b0;
        end else begin
            read_pending <= |read_valid;
            stg_rd_data_valid <= read_pending;
        end
    end

    always_ff @(posedge clk) begin
        if (read_accept) begin
            channel_bank <= stg_rd_slot[1:0];
        end
        if (|read_valid) begin
            macro_bank <= channel_bank;
        end
    end

    // Register the macro output
    logic read_clk;

    zws_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (read_pending),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
        stg_rd_data <= macro_data[macro_bank];
    end

endmodule
