// Zoned write staging unit
module zws_top #(
    parameter int NUM_OPEN_ZONES = 32
) (
    // Core clock domain
    input  logic         clk_core,
    input  logic         rst_core_n,

    // Append commands
    input  logic         cmd_valid,
    output logic         cmd_ready,
    input  logic [63:0]  cmd_data,

    // Append data
    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,
    input  logic [255:0] s_axis_tdata,
    input  logic         s_axis_tlast,

    // Completions
    output logic         cpl_valid,
    input  logic         cpl_ready,
    output logic [63:0]  cpl_data,

    // AXI4 master, write address
    output logic         m_axi_awvalid,
    input  logic         m_axi_awready,
    output logic [3:0]   m_axi_awid,
    output logic [39:0]  m_axi_awaddr,
    output logic [7:0]   m_axi_awlen,

    // AXI4 master, write data
    output logic         m_axi_wvalid,
    input  logic         m_axi_wready,
    output logic [255:0] m_axi_wdata,
    output logic         m_axi_wlast,

    // AXI4 master, write response
    input  logic         m_axi_bvalid,
    output logic         m_axi_bready,
    input  logic [3:0]   m_axi_bid,
    input  logic [1:0]   m_axi_bresp,

    // AXI4 master, read address
    output logic         m_axi_arvalid,
    input  logic         m_axi_arready,
    output logic [39:0]  m_axi_araddr,

    // AXI4 master, read data
    input  logic         m_axi_rvalid,
    output logic         m_axi_rready,
    input  logic [255:0] m_axi_rdata,
    input  logic [1:0]   m_axi_rresp,

    // Program requests to the flash scheduler
    output logic         prog_valid,
    input  logic         prog_ready,
    output logic [127:0] prog_data,

    // Group buffer release from the flash scheduler
    input  logic         prog_rel_valid,
    output logic         prog_rel_ready,
    input  logic [6:0]   prog_rel_buffer,

    // Read-return through-bus
    input  logic         clk_rrb,
    input  logic         rst_rrb_n,
    input  logic [511:0] rrb_in_data,
    input  logic [39:0]  rrb_in_side,
    output logic [511:0] rrb_out_data,
    output logic [39:0]  rrb_out_side,

    // Register port
    input  logic         clk_reg,
    input  logic         rst_reg_n,
    input  logic         reg_req,
    input  logic         reg_we,
    input  logic [11:0]  reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,

    // Scan, stitched after placement
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [23:0]  scan_in,
    output logic [23:0]  scan_out
);

endmodule
