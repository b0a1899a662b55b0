// Read-return bus pipeline
module zws_rrb_pipe (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [511:0] in_data,
    input  logic [39:0]  in_side,
    output logic [511:0] out_data,
    output logic [39:0]  out_side
);

    logic         first_valid;
    logic [511:0] first_data;
    logic [39:1]  first_side;
    logic         first_clk;

    logic         second_valid;
    logic [511:0] second_data;
    logic [39:1]  second_side;
    logic         second_clk;

    // Stage 1 valid
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            first_valid <= 1'b0;
        end else begin
            first_valid <= in_side[0];
        end
    end

    // Stage 1 data, loads with a valid beat
    zws_clock_gate u_first_gate (
        .clk       (clk),
        .enable    (in_side[0]),
        .scan_en   (scan_en),
        .gated_clk (first_clk)
    );

    always_ff @(posedge first_clk) begin
        first_data <= in_data;
        first_side <= in_side[39:1];
    end

    // Stage 2 valid
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            second_valid <= 1'b0;
        end else begin
            second_valid <= first_valid;
        end
    end

    // Stage 2 data
    zws_clock_gate u_second_gate (
        .clk       (clk),
        .enable    (first_valid),
        .scan_en   (scan_en),
        .gated_clk (second_clk)
    );

    always_ff @(posedge second_clk) begin
        second_data <= first_data;
        second_side <= first_side;
    end

    assign out_data = second_data;
    assign out_side = {second_side, second_valid};

endmodule
