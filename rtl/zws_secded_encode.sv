// SEC-DED (64,57) encoder
module zws_secded_encode (
    input  logic [56:0] data,
    output logic [63:0] code
);

    logic [63:1] hamming;

    always_comb begin
        int next_bit;

        // Place data bits at the positions that are not powers of two
        hamming = '0;
        next_bit = 0;
        for (int position = 1; position < 64; position++) begin
            if ((position & (position - 1)) != 0) begin
                hamming[position] = data[next_bit];
                next_bit++;
            end
        end

        // Set each check bit for even parity over its positions
        for (int k = 0; k < 6; k++) begin
            logic parity;
            parity = 1'b0;
            for (int position = 1; position < 64; position++) begin
                if (((position >> k) & 1) == 1 && position != (1 << k)) begin
                    parity ^= hamming[position];
                end
            end
            hamming[1 << k] = parity;
        end

        code = {hamming, ^hamming};
    end

endmodule
