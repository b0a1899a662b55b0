// Reset synchronizer
module zws_reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_out_n
);

    logic meta;
    logic sync;

    // Assert asynchronously, release after two edges
    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            meta <= 1'b0;
            sync <= 1'b0;
        end else begin
            meta <= 1'b1;
            sync <= meta;
        end
    end

    // Bypass in test so that scan controls the reset directly
    assign rst_out_n = test_mode ? rst_in_n : sync;

endmodule
