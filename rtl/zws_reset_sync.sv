// Reset synchronizer
module zws_reset_sync #(
    parameter int STAGES = 2
) (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_out_n
);

    logic [STAGES-1:0] sync;

    // Assert asynchronously, release after STAGES edges
    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            sync <= '0;
        end else begin
            sync <= {sync[STAGES-2:0], 1'b1};
        end
    end

    // Bypass in test so that scan controls the reset directly
    assign rst_out_n = test_mode ? rst_in_n : sync[STAGES-1];

endmodule
