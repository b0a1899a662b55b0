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

    // Early releases of one buffer, which the block must ignore
    int early_mode = EARLY_NONE;
    int early_buffer = 0;

    // Statistics read by the tests
    int requests = 0;
    int qlc_requests = 0;
    int pslc_requests = 0;
    int releases = 0;
    bit request_seen = 0;
    int early_releases = 0;
    int early_at_rise = 0;
    int early_while_offered = 0;
    int early_same_edge = 0;

    class Request;
        bit [127:0] data;
        longint due;
    endclass

    Request waiting [$];
    Request releasing;

    // Release port, shared by the proper releases and the early ones
    logic release_out;
    logic [6:0] release_buffer_out;
    logic early_stream;
    logic early_pulse;

    assign prog_rel_valid = release_out | early_stream | early_pulse;
    assign prog_rel_buffer = release_out ? release_buffer_out : 7'(early_buffer);

    // Plan for the request on show in an early mode, in edges from its first sight
    int plan_step = 0;
    int plan_release = -1;
    int plan_take = 0;
    bit early_last = 0;
    bit valid_last = 0;

    function automatic void drop_all();
        waiting.delete();
        releasing = null;
        request_seen = 0;
    endfunction

    // A request for the buffer was taken and not yet released
    function automatic bit outstanding(int buffer);
        if (releasing != null && releasing.data[8:2] == buffer) return 1;
        foreach (waiting[index])
            if (waiting[index].data[8:2] == buffer) return 1;
        return 0;
    endfunction

    function automatic int busy();
        return waiting.size() + (releasing != null ? 1 : 0);
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_all();
            prog_ready <= 0;
            release_out <= 0;
            release_buffer_out <= 0;
            early_pulse <= 0;
            early_last = 0;
            valid_last = 0;
        end else begin
            automatic bit early_now = prog_rel_valid && prog_rel_ready && !release_out;
            automatic bit early_match = prog_valid && prog_data[8:2] == 7'(early_buffer);

            // Count the early releases by their timing against the request
            if (early_now) begin
                early_releases++;
                if (early_match && prog_ready) early_same_edge++;
                else if (early_match) early_while_offered++;
            end

            // Check a request when it first appears
            if (prog_valid && !request_seen) begin
                program_visible(prog_data);
                request_seen = 1;
                if (early_match && early_last && !valid_last) early_at_rise++;

                // Plan the early release and the transfer
                if (early_mode != EARLY_NONE) begin
                    plan_step = 0;
                    plan_release = -1;
                    plan_take = 0;
                    if (early_match && releasing == null) begin
                        case (early_mode)
                            EARLY_OFFERED: begin
                                plan_release = $urandom_range(2);
                                plan_take = plan_release + 1 + $urandom_range(2);
                            end
                            EARLY_SAME_EDGE: begin
                                plan_release = $urandom_range(2);
                                plan_take = plan_release;
                            end
                            default: plan_take = $urandom_range(3);
                        endcase
                    end
                end
            end
            early_last = early_now && !prog_valid;
            valid_last = prog_valid;

            // Accept a request and schedule the buffer read
            if (prog_valid && prog_ready) begin
                automatic Request request = new;
                request.data = prog_data;
                request.due = cycle + read_delay_min + int'($urandom_range(read_delay_max - read_delay_min));
                waiting.push_back(request);
                requests++;
                if (prog_data[1:0] == 0) qlc_requests++;
                else pslc_requests++;
                program_taken(prog_data);
                request_seen = 0;
            end

            // Release after the read
            if (release_out && prog_rel_ready) begin
                release_buffer(releasing.data[8:2]);
                releases++;
                releasing = null;
            end
            if (releasing == null && !hold_releases && !(early_mode != EARLY_NONE && request_seen)) begin
                foreach (waiting[index]) begin
                    if (waiting[index].due <= cycle) begin
                        releasing = waiting[index];
                        waiting.delete(index);
                        program_read(releasing.data);
                        break;
                    end
                end
            end
            release_out <= releasing != null;
            release_buffer_out <= releasing != null ? releasing.data[8:2] : 7'd0;

            // In an early mode prog_ready rises only as planned for a request on show
            if (early_mode == EARLY_NONE) begin
                prog_ready <= int'($urandom_range(99)) < ready_percent;
                early_pulse <= 0;
            end else if (request_seen) begin
                prog_ready <= plan_step >= plan_take;
                early_pulse <= plan_step == plan_release;
                plan_step++;
            end else begin
                prog_ready <= 0;
                early_pulse <= 0;
            end
        end
    end

    // Stream releases of the early buffer while it has no request on show or outstanding. The
    // stream is driven at the falling edge, so that it stops at the edge after which prog_valid
    // rises and not one edge later.
    always @(negedge clk or negedge rst_n) begin
        if (!rst_n) early_stream <= 0;
        else early_stream <= early_mode == EARLY_RISE && !release_out && !outstanding(early_buffer) &&
                             !(prog_valid && prog_data[8:2] == 7'(early_buffer));
    end

endmodule
