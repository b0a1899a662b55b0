// 256x34 SRAM model
module fakeram7_256x34 (
    output reg [33:0] rd_out,
    input      [7:0]  addr_in,
    input             we_in,
    input      [33:0] wd_in,
    input             clk,
    input             ce_in
);

    reg [33:0] mem [0:255];

    integer index;

    // Replace the word on a write and return the old one. As in the kit's
    // model, an unknown address or enable corrupts the array, and the output
    // is unknown after a cycle without an access.
    always @(posedge clk) begin
        if (ce_in) begin
            if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
                for (index = 0; index < 256; index = index + 1) begin
                    mem[index] <= {34{1'bx}};
                end
            end else if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {34{1'bx}};
        end
    end

endmodule
