// Lowest set bit of 128
module zws_spill_first (
    input  logic [127:0] request,
    output logic         found,
    output logic [6:0]   index
);

    // Reduce pairs level by level
    logic [63:0] found_1;
    logic [0:0]  index_1 [64];
    logic [31:0] found_2;
    logic [1:0]  index_2 [32];
    logic [15:0] found_3;
    logic [2:0]  index_3 [16];
    logic [7:0]  found_4;
    logic [3:0]  index_4 [8];
    logic [3:0]  found_5;
    logic [4:0]  index_5 [4];
    logic [1:0]  found_6;
    logic [5:0]  index_6 [2];

    always_comb begin
        for (int i = 0; i < 64; i++) begin
            found_1[i] = request[2*i] | request[2*i+1];
            index_1[i] = ~request[2*i];
        end
        for (int i = 0; i < 32; i++) begin
            found_2[i] = found_1[2*i] | found_1[2*i+1];
            index_2[i] = found_1[2*i] ? {1'b0, index_1[2*i]} : {1'b1, index_1[2*i+1]};
        end
        for (int i = 0; i < 16; i++) begin
            found_3[i] = found_2[2*i] | found_2[2*i+1];
            index_3[i] = found_2[2*i] ? {1'b0, index_2[2*i]} : {1'b1, index_2[2*i+1]};
        end
        for (int i = 0; i < 8; i++) begin
            found_4[i] = found_3[2*i] | found_3[2*i+1];
            index_4[i] = found_3[2*i] ? {1'b0, index_3[2*i]} : {1'b1, index_3[2*i+1]};
        end
        for (int i = 0; i < 4; i++) begin
            found_5[i] = found_4[2*i] | found_4[2*i+1];
            index_5[i] = found_4[2*i] ? {1'b0, index_4[2*i]} : {1'b1, index_4[2*i+1]};
        end
        for (int i = 0; i < 2; i++) begin
            found_6[i] = found_5[2*i] | found_5[2*i+1];
            index_6[i] = found_5[2*i] ? {1'b0, index_5[2*i]} : {1'b1, index_5[2*i+1]};
        end
        found = found_6[0] | found_6[1];
        index = found_6[0] ? {1'b0, index_6[0]} : {1'b1, index_6[1]};
    end

endmodule
