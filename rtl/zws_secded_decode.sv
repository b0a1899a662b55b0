// SEC-DED (64,57) decoder
module zws_secded_decode (
    input  logic [63:0] code,
    output logic [56:0] data,
    output logic        corrected,
    output logic        uncorrectable
);

    logic [5:0]  syndrome;
    logic        overall;
    logic [63:0] fixed;

    always_comb begin
        int next_bit;

        // Compute the syndrome and the overall parity
        for (int k = 0; k < 6; k++) begin
            syndrome[k] = 1'b0;
            for (int position = 1; position < 64; position++) begin
                if (((position >> k) & 1) == 1) begin
                    syndrome[k] ^= code[position];
                end
            end
        end
        overall = ^code;

        // Flip the bit named by the syndrome on a single error
        fixed = code;
        if (overall) begin
            fixed[syndrome] = ~code[syndrome];
        end

        // Extract the data bits
        next_bit = 0;
        data = '0;
        for (int position = 1; position < 64; position++) begin
            if ((position & (position - 1)) != 0) begin
                data[next_bit] = fixed[position];
                next_bit++;
            end
        end
    end

    assign corrected = overall;
    assign uncorrectable = !overall && syndrome != 6'd0;

endmodule
