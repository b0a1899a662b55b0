// AXI4 master
module zws_axi_master (
    input  logic         clk,
    input  logic         rst_n,

    // Drain bursts
    input  logic         dw_aw_valid,
    output logic         dw_aw_ready,
    input  logic [2:0]   dw_aw_id,
    input  logic [39:0]  dw_aw_addr,
    input  logic         dw_w_valid,
    output logic         dw_w_ready,
    input  logic [255:0] dw_w_data,
    input  logic         dw_w_last,
    output logic         dw_b_valid,
    output logic [2:0]   dw_b_id,
    output logic         dw_b_error,

    // Descriptor write-backs
    input  logic         cw_aw_valid,
    output logic         cw_aw_ready,
    input  logic [39:0]  cw_aw_addr,
    input  logic         cw_w_valid,
    output logic         cw_w_ready,
    input  logic [255:0] cw_w_data,
    output logic         cw_b_valid,

    // Descriptor fills
    input  logic         cr_ar_valid,
    output logic         cr_ar_ready,
    input  logic [39:0]  cr_ar_addr,
    output logic         cr_r_valid,
    output logic [255:0] cr_r_data,
    output logic         cr_r_error,

    // AXI4 port
    output logic         m_axi_awvalid,
    input  logic         m_axi_awready,
    output logic [3:0]   m_axi_awid,
    output logic [39:0]  m_axi_awaddr,
    output logic [7:0]   m_axi_awlen,
    output logic         m_axi_wvalid,
    input  logic         m_axi_wready,
    output logic [255:0] m_axi_wdata,
    output logic         m_axi_wlast,
    input  logic         m_axi_bvalid,
    output logic         m_axi_bready,
    input  logic [3:0]   m_axi_bid,
    input  logic [1:0]   m_axi_bresp,
    output logic         m_axi_arvalid,
    input  logic         m_axi_arready,
    output logic [39:0]  m_axi_araddr,
    input  logic         m_axi_rvalid,
    output logic         m_axi_rready,
    input  logic [255:0] m_axi_rdata,
    input  logic [1:0]   m_axi_rresp
);

    localparam int OWNER_DEPTH = 4;

    // ------------------------------------------------------------------
    // Write address
    // ------------------------------------------------------------------

    logic        aw_turn;
    logic        aw_in_valid;
    logic        aw_in_ready;
    logic [43:0] aw_in_data;
    logic [43:0] aw_out_data;
    logic        aw_take;

    logic [OWNER_DEPTH-1:0] owner_queue;
    logic [1:0]  owner_write_pointer;
    logic [1:0]  owner_read_pointer;
    logic [2:0]  owner_count;
    logic        owner_space;
    logic        owner_valid;
    logic        owner_head;

    assign owner_space = owner_count != 3'(OWNER_DEPTH);
    assign owner_valid = owner_count != 3'd0;
    assign owner_head = owner_queue[owner_read_pointer];

    // Grant by a registered turn, 0 drain and 1 cache
    assign dw_aw_ready = aw_in_ready && owner_space && !aw_turn;
    assign cw_aw_ready = aw_in_ready && owner_space && aw_turn;
    assign aw_in_valid = owner_space && (aw_turn ? cw_aw_valid : dw_aw_valid);
    assign aw_in_data = aw_turn ? {4'd8, cw_aw_addr} : {1'b0, dw_aw_id, dw_aw_addr};
    assign aw_take = aw_in_valid && aw_in_ready;

    // Pass the turn when its owner is done or idle
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            aw_turn <= 1'b0;
        end else if (!aw_turn) begin
            if ((aw_take || !dw_aw_valid) && cw_aw_valid) begin
                aw_turn <= 1'b1;
            end
        end else begin
            if ((aw_take || !cw_aw_valid) && dw_aw_valid) begin
                aw_turn <= 1'b0;
            end
        end
    end

    zws_axi_master_skid #(
        .WIDTH (44)
    ) u_aw_skid (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (aw_in_valid),
        .in_ready  (aw_in_ready),
        .in_data   (aw_in_data),
        .out_valid (m_axi_awvalid),
        .out_ready (m_axi_awready),
        .out_data  (aw_out_data)
    );

    assign m_axi_awid = aw_out_data[43:40];
    assign m_axi_awaddr = aw_out_data[39:0];
    assign m_axi_awlen = {1'b0, {7{!aw_out_data[43]}}};

    // ------------------------------------------------------------------
    // Write data, in the order of the granted addresses
    // ------------------------------------------------------------------

    logic         w_in_valid;
    logic         w_in_ready;
    logic [256:0] w_in_data;
    logic [256:0] w_out_data;
    logic         w_take;
    logic         w_last_take;

    assign dw_w_ready = w_in_ready && owner_valid && !owner_head;
    assign cw_w_ready = w_in_ready && owner_valid && owner_head;
    assign w_in_valid = owner_valid && (owner_head ? cw_w_valid : dw_w_valid);
    assign w_in_data = owner_head ? {1'b1, cw_w_data} : {dw_w_last, dw_w_data};
    assign w_take = w_in_valid && w_in_ready;
    assign w_last_take = w_take && w_in_data[256];

    // Queue the owner of each granted burst
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            owner_write_pointer <= '0;
            owner_read_pointer <= '0;
            owner_count <= '0;
        end else begin
            if (aw_take) begin
                owner_write_pointer <= owner_write_pointer + 2'd1;
            end
            if (w_last_take) begin
                owner_read_pointer <= owner_read_pointer + 2'd1;
            end
            if (aw_take && !w_last_take) begin
                owner_count <= owner_count + 3'd1;
            end else if (!aw_take && w_last_take) begin
                owner_count <= owner_count - 3'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (aw_take) begin
            owner_queue[owner_write_pointer] <= aw_turn;
        end
    end

    zws_axi_master_skid #(
        .WIDTH (257)
    ) u_w_skid (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (w_in_valid),
        .in_ready  (w_in_ready),
        .in_data   (w_in_data),
        .out_valid (m_axi_wvalid),
        .out_ready (m_axi_wready),
        .out_data  (w_out_data)
    );

    // Gate wlast with wvalid so that it is never unknown after reset
    assign m_axi_wdata = w_out_data[255:0];
    assign m_axi_wlast = m_axi_wvalid && w_out_data[256];

    // ------------------------------------------------------------------
    // Write response, routed by bid[3]
    // ------------------------------------------------------------------

    logic       b_valid;
    logic [3:0] b_id;
    logic [1:0] b_resp;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            m_axi_bready <= 1'b0;
            b_valid <= 1'b0;
        end else begin
            m_axi_bready <= 1'b1;
            b_valid <= m_axi_bvalid && m_axi_bready;
        end
    end

    always_ff @(posedge clk) begin
        if (m_axi_bvalid) begin
            b_id <= m_axi_bid;
            b_resp <= m_axi_bresp;
        end
    end

    assign dw_b_valid = b_valid && !b_id[3];
    assign dw_b_id = b_id[2:0];
    assign dw_b_error = b_resp != 2'b00;
    assign cw_b_valid = b_valid && b_id[3];

    // ------------------------------------------------------------------
    // Read address and data
    // ------------------------------------------------------------------

    zws_axi_master_skid #(
        .WIDTH (40)
    ) u_ar_skid (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (cr_ar_valid),
        .in_ready  (cr_ar_ready),
        .in_data   (cr_ar_addr),
        .out_valid (m_axi_arvalid),
        .out_ready (m_axi_arready),
        .out_data  (m_axi_araddr)
    );

    logic [1:0] r_resp;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            m_axi_rready <= 1'b0;
            cr_r_valid <= 1'b0;
        end else begin
            m_axi_rready <= 1'b1;
            cr_r_valid <= m_axi_rvalid && m_axi_rready;
        end
    end

    always_ff @(posedge clk) begin
        if (m_axi_rvalid) begin
            cr_r_data <= m_axi_rdata;
            r_resp <= m_axi_rresp;
        end
    end

    assign cr_r_error = r_resp != 2'b00;

endmodule
