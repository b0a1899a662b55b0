// 256x34 single-port SRAM
module zws_sram_256x34 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0] address,
    input  logic [33:0] write_data,
    output logic [33:0] read_data
);

    // Read data is valid only in the cycle after a read
    fakeram7_256x34 u_macro (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
