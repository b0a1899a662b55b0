// Top-level testbench of zws_top
`timescale 1ns/1ps

module zws_tb;

    import zws_tb_pkg::*;
    import zws_tb_model::*;

    // Clocks
    real core_period = 1.176;
    logic clk_core = 0;
    logic clk_rrb = 0;
    logic clk_reg = 0;

    initial begin
        if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.176;
        forever #(core_period / 2.0) clk_core = ~clk_core;
    end

    // Stop clk_rrb in runs that leave the through-bus idle, to save simulation time
    bit rrb_clock_on = 1;

    initial forever begin
        #0.625;
        if (rrb_clock_on) clk_rrb = ~clk_rrb;
    end

    initial forever #5.0 clk_reg = ~clk_reg;

    // Resets, released at time 0 and asserted together at 0.1 ns
    logic rst_core_n = 1;
    logic rst_rrb_n = 1;
    logic rst_reg_n = 1;

    // Ports
    logic         cmd_valid, cmd_ready;
    logic [63:0]  cmd_data;
    logic         s_axis_tvalid, s_axis_tready, s_axis_tlast;
    logic [255:0] s_axis_tdata;
    logic         cpl_valid, cpl_ready;
    logic [63:0]  cpl_data;
    logic         m_axi_awvalid, m_axi_awready;
    logic [3:0]   m_axi_awid;
    logic [39:0]  m_axi_awaddr;
    logic [7:0]   m_axi_awlen;
    logic         m_axi_wvalid, m_axi_wready, m_axi_wlast;
    logic [255:0] m_axi_wdata;
    logic         m_axi_bvalid, m_axi_bready;
    logic [3:0]   m_axi_bid;
    logic [1:0]   m_axi_bresp;
    logic         m_axi_arvalid, m_axi_arready;
    logic [39:0]  m_axi_araddr;
    logic         m_axi_rvalid, m_axi_rready;
    logic [255:0] m_axi_rdata;
    logic [1:0]   m_axi_rresp;
    logic         prog_valid, prog_ready;
    logic [127:0] prog_data;
    logic         prog_rel_valid, prog_rel_ready;
    logic [6:0]   prog_rel_buffer;
    logic [511:0] rrb_in_data, rrb_out_data;
    logic [39:0]  rrb_in_side, rrb_out_side;
    logic         reg_req, reg_we, reg_ack;
    logic [11:0]  reg_addr;
    logic [31:0]  reg_wdata, reg_rdata;
    logic [23:0]  scan_out;

    zws_top dut (
        .clk_core        (clk_core),
        .rst_core_n      (rst_core_n),
        .cmd_valid       (cmd_valid),
        .cmd_ready       (cmd_ready),
        .cmd_data        (cmd_data),
        .s_axis_tvalid   (s_axis_tvalid),
        .s_axis_tready   (s_axis_tready),
        .s_axis_tdata    (s_axis_tdata),
        .s_axis_tlast    (s_axis_tlast),
        .cpl_valid       (cpl_valid),
        .cpl_ready       (cpl_ready),
        .cpl_data        (cpl_data),
        .m_axi_awvalid   (m_axi_awvalid),
        .m_axi_awready   (m_axi_awready),
        .m_axi_awid      (m_axi_awid),
        .m_axi_awaddr    (m_axi_awaddr),
        .m_axi_awlen     (m_axi_awlen),
        .m_axi_wvalid    (m_axi_wvalid),
        .m_axi_wready    (m_axi_wready),
        .m_axi_wdata     (m_axi_wdata),
        .m_axi_wlast     (m_axi_wlast),
        .m_axi_bvalid    (m_axi_bvalid),
        .m_axi_bready    (m_axi_bready),
        .m_axi_bid       (m_axi_bid),
        .m_axi_bresp     (m_axi_bresp),
        .m_axi_arvalid   (m_axi_arvalid),
        .m_axi_arready   (m_axi_arready),
        .m_axi_araddr    (m_axi_araddr),
        .m_axi_rvalid    (m_axi_rvalid),
        .m_axi_rready    (m_axi_rready),
        .m_axi_rdata     (m_axi_rdata),
        .m_axi_rresp     (m_axi_rresp),
        .prog_valid      (prog_valid),
        .prog_ready      (prog_ready),
        .prog_data       (prog_data),
        .prog_rel_valid  (prog_rel_valid),
        .prog_rel_ready  (prog_rel_ready),
        .prog_rel_buffer (prog_rel_buffer),
        .clk_rrb         (clk_rrb),
        .rst_rrb_n       (rst_rrb_n),
        .rrb_in_data     (rrb_in_data),
        .rrb_in_side     (rrb_in_side),
        .rrb_out_data    (rrb_out_data),
        .rrb_out_side    (rrb_out_side),
        .clk_reg         (clk_reg),
        .rst_reg_n       (rst_reg_n),
        .reg_req         (reg_req),
        .reg_we          (reg_we),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .scan_en         (1'b0),
        .test_mode       (1'b0),
        .scan_in         (24'h0),
        .scan_out        (scan_out)
    );

    // Core-side partners, reset with the core
    zws_tb_host host (
        .clk (clk_core), .rst_n (rst_core_n),
        .cmd_valid (cmd_valid), .cmd_ready (cmd_ready), .cmd_data (cmd_data),
        .s_axis_tvalid (s_axis_tvalid), .s_axis_tready (s_axis_tready),
        .s_axis_tdata (s_axis_tdata), .s_axis_tlast (s_axis_tlast),
        .cpl_valid (cpl_valid), .cpl_ready (cpl_ready), .cpl_data (cpl_data)
    );

    zws_tb_dram dram (
        .clk (clk_core), .rst_n (rst_core_n),
        .awvalid (m_axi_awvalid), .awready (m_axi_awready), .awid (m_axi_awid),
        .awaddr (m_axi_awaddr), .awlen (m_axi_awlen),
        .wvalid (m_axi_wvalid), .wready (m_axi_wready), .wdata (m_axi_wdata), .wlast (m_axi_wlast),
        .bvalid (m_axi_bvalid), .bready (m_axi_bready), .bid (m_axi_bid), .bresp (m_axi_bresp),
        .arvalid (m_axi_arvalid), .arready (m_axi_arready), .araddr (m_axi_araddr),
        .rvalid (m_axi_rvalid), .rready (m_axi_rready), .rdata (m_axi_rdata), .rresp (m_axi_rresp)
    );

    zws_tb_flash flash (
        .clk (clk_core), .rst_n (rst_core_n),
        .prog_valid (prog_valid), .prog_ready (prog_ready), .prog_data (prog_data),
        .prog_rel_valid (prog_rel_valid), .prog_rel_ready (prog_rel_ready),
        .prog_rel_buffer (prog_rel_buffer)
    );

    zws_tb_regs regs (
        .clk (clk_reg), .rst_n (rst_reg_n),
        .reg_req (reg_req), .reg_we (reg_we), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
        .reg_ack (reg_ack), .reg_rdata (reg_rdata)
    );

    zws_tb_rrb rrb (
        .clk (clk_rrb), .rst_n (rst_rrb_n),
        .in_data (rrb_in_data), .in_side (rrb_in_side),
        .out_data (rrb_out_data), .out_side (rrb_out_side)
    );

    zws_tb_tests tests ();

    // Core cycle count and reset synchronizer state
    int core_edges_after_reset = 0;
    bit judge_core = 0;

    always @(posedge clk_core) cycle <= cycle + 1;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) core_edges_after_reset <= 0;
        else if (core_edges_after_reset < 1000) core_edges_after_reset <= core_edges_after_reset + 1;
    end

    // Port rules on clk_core
    logic         last_cpl_hold, last_aw_hold, last_w_hold, last_ar_hold, last_prog_hold;
    logic [63:0]  last_cpl_data;
    logic [51:0]  last_aw;
    logic [256:0] last_w;
    logic [39:0]  last_ar;
    logic [127:0] last_prog;

    always @(posedge clk_core) begin
        automatic bit in_reset = !rst_core_n || core_edges_after_reset < 2;
        if (judge_core && in_reset) begin
            if (cmd_ready || s_axis_tready || cpl_valid || m_axi_awvalid || m_axi_wvalid || m_axi_bready ||
                m_axi_arvalid || m_axi_rready || prog_valid || prog_rel_ready)
                fail($sformatf("core valid or ready high during reset: cmd_ready %b tready %b cpl %b aw %b w %b bready %b ar %b rready %b prog %b rel_ready %b",
                               cmd_ready, s_axis_tready, cpl_valid, m_axi_awvalid, m_axi_wvalid, m_axi_bready,
                               m_axi_arvalid, m_axi_rready, prog_valid, prog_rel_ready));
        end
        if (judge_core && rst_core_n && core_edges_after_reset >= 4 && !prog_rel_ready)
            fail("prog_rel_ready low while the core is out of reset");
        if (judge_core && rst_core_n && !in_reset) begin
            if (last_cpl_hold && (!cpl_valid || cpl_data != last_cpl_data))
                fail("cpl_valid or cpl_data changed before the transfer");
            if (last_aw_hold && (!m_axi_awvalid || {m_axi_awid, m_axi_awaddr, m_axi_awlen} != last_aw))
                fail("awvalid or write address changed before the transfer");
            if (last_w_hold && (!m_axi_wvalid || {m_axi_wlast, m_axi_wdata} != last_w))
                fail("wvalid or write data changed before the transfer");
            if (last_ar_hold && (!m_axi_arvalid || m_axi_araddr != last_ar))
                fail("arvalid or read address changed before the transfer");
            if (last_prog_hold && (!prog_valid || prog_data != last_prog))
                fail("prog_valid or prog_data changed before the transfer");
        end
        last_cpl_hold <= rst_core_n && cpl_valid && !cpl_ready;
        last_aw_hold <= rst_core_n && m_axi_awvalid && !m_axi_awready;
        last_w_hold <= rst_core_n && m_axi_wvalid && !m_axi_wready;
        last_ar_hold <= rst_core_n && m_axi_arvalid && !m_axi_arready;
        last_prog_hold <= rst_core_n && prog_valid && !prog_ready;
        last_cpl_data <= cpl_data;
        last_aw <= {m_axi_awid, m_axi_awaddr, m_axi_awlen};
        last_w <= {m_axi_wlast, m_axi_wdata};
        last_ar <= m_axi_araddr;
        last_prog <= prog_data;
    end

    // Resets: asserted and released at a falling edge of their own clock
    task automatic reset_core(int cycles = 32);
        @(negedge clk_core);
        rst_core_n = 0;
        core_reset();
        repeat (cycles) @(negedge clk_core);
        rst_core_n = 1;
    endtask

    task automatic reset_rrb(int cycles = 4);
        @(negedge clk_rrb);
        rst_rrb_n = 0;
        repeat (cycles) @(negedge clk_rrb);
        rst_rrb_n = 1;
    endtask

    task automatic reset_reg(int cycles = 4);
        @(negedge clk_reg);
        rst_reg_n = 0;
        spill_reference = 0;
        repeat (cycles) @(negedge clk_reg);
        rst_reg_n = 1;
    endtask

    // Power-up reset of all three domains at their minimum lengths
    task automatic power_up();
        // Assert the resets before the first clock edge. The falling edge clears every
        // asynchronous reset flop, which otherwise keeps its start value until a clock edge.
        #0.1;
        rst_core_n = 0;
        rst_rrb_n = 0;
        rst_reg_n = 0;

        fork
            begin
                repeat (3) @(negedge clk_core);
                judge_core = 1;
                repeat (29) @(negedge clk_core);
                rst_core_n = 1;
            end
            begin
                repeat (3) @(negedge clk_rrb);
                rrb.judge = 1;
                @(negedge clk_rrb);
                rst_rrb_n = 1;
            end
            begin
                repeat (3) @(negedge clk_reg);
                regs.judge = 1;
                @(negedge clk_reg);
                rst_reg_n = 1;
            end
        join
    endtask

    // Run selection and watchdog
    string test_name = "workload";
    real limit_ns = 3.0e6;

    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        $display("zws_tb: test %s, clk_core period %0.3f ns", test_name, core_period);
        power_up();
        tests.run_list(test_name);
        finish_run();
    end

    initial begin
        string name;

        // Allow test=wrap its 5 ms
        if ($value$plusargs("test=%s", name) && name == "wrap") limit_ns = 8.0e6;
        #(limit_ns);
        fail($sformatf("watchdog: run not finished after %0.0f ns", limit_ns));
        finish_run();
    end

    function automatic void finish_run();
        $display("zws_tb: %0d core cycles, %0d register accesses, %0d through-bus beats, %0d errors",
                 cycle, regs.accesses, rrb.beats_out, errors);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL: %0d errors", errors);
        $finish;
    endfunction

    always @(posedge clk_core) if (errors >= 20) begin
        $display("zws_tb: stopping after %0d errors", errors);
        finish_run();
    end

endmodule
