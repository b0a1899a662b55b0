// Four-state reset check of zws_top
`timescale 1ns/1ps

module zws_reset_x_tb;

    reg clk_core = 0;
    reg clk_rrb = 0;
    reg clk_reg = 0;
    reg rst_core_n = 0;
    reg rst_rrb_n = 0;
    reg rst_reg_n = 0;

    always #0.588 clk_core = ~clk_core;
    always #0.625 clk_rrb = ~clk_rrb;
    always #5.0 clk_reg = ~clk_reg;

    // Data inputs random but known, handshakes idle
    reg [63:0]  cmd_data;
    reg [255:0] s_axis_tdata;
    reg [255:0] m_axi_rdata;
    reg [511:0] rrb_in_data;
    reg [39:0]  rrb_in_side;
    reg [31:0]  reg_wdata;
    reg [11:0]  reg_addr;
    reg [3:0]   m_axi_bid;
    reg [6:0]   prog_rel_buffer;
    reg [23:0]  scan_in;

    wire         cmd_ready, s_axis_tready, cpl_valid;
    wire [63:0]  cpl_data;
    wire         m_axi_awvalid, m_axi_wvalid, m_axi_wlast, m_axi_bready, m_axi_arvalid, m_axi_rready;
    wire [3:0]   m_axi_awid;
    wire [39:0]  m_axi_awaddr, m_axi_araddr;
    wire [7:0]   m_axi_awlen;
    wire [255:0] m_axi_wdata;
    wire         prog_valid, prog_rel_ready;
    wire [127:0] prog_data;
    wire [511:0] rrb_out_data;
    wire [39:0]  rrb_out_side;
    wire         reg_ack;
    wire [31:0]  reg_rdata;
    wire [23:0]  scan_out;

    zws_top dut (
        .clk_core (clk_core), .rst_core_n (rst_core_n),
        .cmd_valid (1'b0), .cmd_ready (cmd_ready), .cmd_data (cmd_data),
        .s_axis_tvalid (1'b0), .s_axis_tready (s_axis_tready), .s_axis_tdata (s_axis_tdata),
        .s_axis_tlast (1'b0),
        .cpl_valid (cpl_valid), .cpl_ready (1'b0), .cpl_data (cpl_data),
        .m_axi_awvalid (m_axi_awvalid), .m_axi_awready (1'b0), .m_axi_awid (m_axi_awid),
        .m_axi_awaddr (m_axi_awaddr), .m_axi_awlen (m_axi_awlen),
        .m_axi_wvalid (m_axi_wvalid), .m_axi_wready (1'b0), .m_axi_wdata (m_axi_wdata),
        .m_axi_wlast (m_axi_wlast),
        .m_axi_bvalid (1'b0), .m_axi_bready (m_axi_bready), .m_axi_bid (m_axi_bid), .m_axi_bresp (2'b00),
        .m_axi_arvalid (m_axi_arvalid), .m_axi_arready (1'b0), .m_axi_araddr (m_axi_araddr),
        .m_axi_rvalid (1'b0), .m_axi_rready (m_axi_rready), .m_axi_rdata (m_axi_rdata), .m_axi_rresp (2'b00),
        .prog_valid (prog_valid), .prog_ready (1'b0), .prog_data (prog_data),
        .prog_rel_valid (1'b0), .prog_rel_ready (prog_rel_ready), .prog_rel_buffer (prog_rel_buffer),
        .clk_rrb (clk_rrb), .rst_rrb_n (rst_rrb_n), .rrb_in_data (rrb_in_data), .rrb_in_side (rrb_in_side),
        .rrb_out_data (rrb_out_data), .rrb_out_side (rrb_out_side),
        .clk_reg (clk_reg), .rst_reg_n (rst_reg_n), .reg_req (1'b0), .reg_we (1'b0),
        .reg_addr (reg_addr), .reg_wdata (reg_wdata), .reg_ack (reg_ack), .reg_rdata (reg_rdata),
        .scan_en (1'b0), .test_mode (1'b0), .scan_in (scan_in), .scan_out (scan_out)
    );

    wire [12:0] controls = {cmd_ready, s_axis_tready, cpl_valid, m_axi_awvalid, m_axi_wvalid, m_axi_wlast,
                            m_axi_bready, m_axi_arvalid, m_axi_rready, prog_valid, prog_rel_ready,
                            reg_ack, rrb_out_side[0]};

    // Valid, ready and ack outputs, low while their domain is in reset
    wire [11:0] handshakes = {cmd_ready, s_axis_tready, cpl_valid, m_axi_awvalid, m_axi_wvalid, m_axi_bready,
                              m_axi_arvalid, m_axi_rready, prog_valid, prog_rel_ready, reg_ack, rrb_out_side[0]};

    integer errors = 0;
    integer cycle;
    integer seed = 7;

    // Random known data; the through-bus valid stays low
    always @(negedge clk_core) begin
        cmd_data = {$random(seed), $random(seed)};
        s_axis_tdata = {8{$random(seed)}};
        m_axi_rdata = {8{$random(seed)}};
        m_axi_bid = $random(seed);
        prog_rel_buffer = $random(seed);
        rrb_in_data = {16{$random(seed)}};
        rrb_in_side = {$random(seed), 8'h00} | 40'h0;
        reg_wdata = $random(seed);
        reg_addr = $random(seed);
        scan_in = $random(seed);
    end

    initial begin
        $display("reset_x: resets asserted");
`ifdef SKIP_CORE_RESET
        rst_core_n = 1'bx;
`endif
        repeat (4) begin
            @(negedge clk_reg);
            if (handshakes !== 12'h000) begin
                errors = errors + 1;
                $display("reset_x: handshake output not low during reset at %0.3f ns: %b (cmd_ready tready cpl awvalid wvalid bready arvalid rready prog rel_ready reg_ack rrb_valid)",
                         $realtime, handshakes);
            end
        end
        rst_rrb_n = 1;
        rst_reg_n = 1;
`ifndef SKIP_CORE_RESET
        rst_core_n = 1;
`endif
        $display("reset_x: resets released at %0.3f ns", $realtime);
        for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
            @(posedge clk_core);
            if (cycle >= 8 && ^controls === 1'bx) begin
                errors = errors + 1;
                if (errors <= 10)
                    $display("reset_x: control output unknown %0d cycles after release: %b (cmd_ready tready cpl awvalid wvalid wlast bready arvalid rready prog rel_ready reg_ack rrb_valid)",
                             cycle, controls);
            end
        end
        $display("reset_x: %0d cycles checked after release, %0d errors", cycle - 8, errors);
        if (errors == 0) $display("RESET_X PASS");
        else $display("RESET_X FAIL");
        $finish;
    end

endmodule
