// Two-entry skid buffer
module zws_axi_master_skid #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    logic             skid_valid;
    logic [WIDTH-1:0] skid_data;
    logic             take;
    logic             out_free;
    logic             out_valid_next;
    logic             skid_valid_next;

    assign take = in_valid && in_ready;
    assign out_free = !out_valid || out_ready;

    // Compute the next occupancy
    always_comb begin
        if (out_free) begin
            out_valid_next = skid_valid || take;
            skid_valid_next = 1'b0;
        end else begin
            out_valid_next = 1'b1;
            skid_valid_next = skid_valid || take;
        end
    end

    // Ready is registered so that it never waits on out_ready
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
            in_ready <= 1'b0;
        end else begin
            out_valid <= out_valid_next;
            skid_valid <= skid_valid_next;
            in_ready <= !skid_valid_next;
        end
    end

    // Move the data
    always_ff @(posedge clk) begin
        if (out_free) begin
            if (skid_valid) begin
                out_data <= skid_data;
            end else if (take) begin
                out_data <= in_data;
            end
        end
        if (!out_free && take) begin
            skid_data <= in_data;
        end
    end

endmodule
