// Assigner proof harness
module zws_assigner_formal (
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        cmd_valid,
    input  wire        cmd_ready,
    input  wire [63:0] cmd_data,
    input  wire        halted,
    input  wire        flush_ctx_req,
    input  wire        tag_rd_valid,
    input  wire [7:0]  tag_rd_tag,
    input  wire        tag_rd_last,
    input  wire        ret_valid,
    input  wire [7:0]  ret_tag,
    input  wire [33:0] ret_entry,
    input  wire        ret_length_error,
    input  wire        ret_write_error,
    input  wire        cpl_ready,
    input  wire        open_ready,
    input  wire        open_done,
    input  wire [7:0]  open_slot,
    input  wire [23:0] open_pointer,
    input  wire [23:0] open_capacity,
    input  wire [1:0]  open_state,
    input  wire        open_error,
    input  wire        ctx_wb_ready,
    input  wire [23:0] lookup_zone
);

    // Toggle the clock on every solver step
    reg clk = 1'b0;

    always @($global_clock) begin
        clk <= !clk;
    end

    zws_assigner u_assigner (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .cmd_valid        (cmd_valid),
        .cmd_ready        (cmd_ready),
        .cmd_data         (cmd_data),
        .halted           (halted),
        .flush_ctx_req    (flush_ctx_req),
        .tag_rd_valid     (tag_rd_valid),
        .tag_rd_tag       (tag_rd_tag),
        .tag_rd_last      (tag_rd_last),
        .ret_valid        (ret_valid),
        .ret_tag          (ret_tag),
        .ret_entry        (ret_entry),
        .ret_length_error (ret_length_error),
        .ret_write_error  (ret_write_error),
        .cpl_ready        (cpl_ready),
        .open_ready       (open_ready),
        .open_done        (open_done),
        .open_slot        (open_slot),
        .open_pointer     (open_pointer),
        .open_capacity    (open_capacity),
        .open_state       (open_state),
        .open_error       (open_error),
        .ctx_wb_ready     (ctx_wb_ready),
        .lookup_zone      (lookup_zone)
    );

endmodule
