// Flash scheduler model
`timescale 1ns/1ps

module zws_tb_flash (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         prog_valid,
    output logic         prog_ready,
    input  logic [127:0] prog_data,

    output logic         prog_rel_valid,
    input  logic         prog_rel_ready,
    output logic [6:0]   prog_rel_buffer
);

    import zws_tb_pkg::*;
    import zws_tb_model::*;

    // Settings changed by the tests
    int ready_percent = 70;
    int read_delay_min = 200;
    int read_delay_max = 1000;
    bit hold_releases = 0;

    // Statistics read by the tests
    int requests = 0;
    int qlc_requests = 0;
    int pslc_requests = 0;
    int releases = 0;
    bit request_seen = 0;

    class Request;
        bit [127:0] data;
        longint due;
    endclass

    Request waiting [$];
    Request releasing;

    function automatic void drop_all();
        waiting.delete();
        releasing = null;
        request_seen = 0;
    endfunction

    function automatic int busy();
        return waiting.size() + (releasing != null ? 1 : 0);
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_all();
            prog_ready <= 0;
            prog_rel_valid <= 0;
            prog_rel_buffer <= 0;
        end else begin
            // Check a request when it first appears
            if (prog_valid && !request_seen) begin
                program_visible(prog_data);
                request_seen = 1;
            end

            // Accept a request and schedule the buffer read
            if (prog_valid && prog_ready) begin
                automatic Request request = new;
                request.data = prog_data;
                request.due = cycle + read_delay_min + int'($urandom_range(read_delay_max - read_delay_min));
                waiting.push_back(request);
                requests++;
                if (prog_data[1:0] == 0) qlc_requests++;
                else pslc_requests++;
                request_seen = 0;
            end

            // Release after the read
            if (prog_rel_valid && prog_rel_ready) begin
                release_buffer(releasing.data[8:2]);
                releases++;
                releasing = null;
            end
            if (releasing == null && !hold_releases) begin
                foreach (waiting[index]) begin
                    if (waiting[index].due <= cycle) begin
                        releasing = waiting[index];
                        waiting.delete(index);
                        program_read(releasing.data);
                        break;
                    end
                end
            end
            prog_rel_valid <= releasing != null;
            prog_rel_buffer <= releasing != null ? releasing.data[8:2] : 7'd0;
            prog_ready <= int'($urandom_range(99)) < ready_percent;
        end
    end

endmodule
