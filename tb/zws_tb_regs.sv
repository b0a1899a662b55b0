// Register port driver and through-bus checker
`timescale 1ns/1ps

module zws_tb_regs (
    input  logic        clk,
    input  logic        rst_n,
    output logic        reg_req,
    output logic        reg_we,
    output logic [11:0] reg_addr,
    output logic [31:0] reg_wdata,
    input  logic        reg_ack,
    input  logic [31:0] reg_rdata
);

    import zws_tb_pkg::*;
    import zws_tb_model::*;

    int max_latency [2] = '{0, 0};
    int accesses = 0;
    int edges_after_reset = 0;
    bit previous_ack = 0;
    bit previous_req = 0;
    bit judge = 0;

    initial begin
        reg_req = 0;
        reg_we = 0;
        reg_addr = '0;
        reg_wdata = '0;
    end

    function automatic bit core_register(bit [11:0] address);
        return address inside {REG_CONTROL, REG_STATUS, REG_FREE_BUFFERS, REG_ECC_CORRECTED,
                               REG_ECC_UNCORRECTABLE, REG_COMPLETIONS, REG_SPILLS};
    endfunction

    // Serve the queued accesses in order, each as one four-phase handshake. One process
    // drives the port, so that the handshake is compiled once and not at every call.
    // Run it as an always process. Verilator runs the non-blocking assignments of an initial
    // process as blocking ones, and the port would then change at the clk_reg edge that samples it.
    always begin
        RegisterAccess request;
        int cycles;
        while (RegisterPort::requests.size() == 0) @(posedge clk);
        request = RegisterPort::requests[0];
        cycles = 0;
        @(posedge clk);
        while (reg_ack) @(posedge clk);
        reg_we <= request.write;
        reg_addr <= request.address;
        reg_wdata <= request.wdata;
        reg_req <= 1;
        forever begin
            @(posedge clk);
            cycles++;
            if (!rst_n || reg_ack) break;
            if (cycles > 4000) begin
                fail($sformatf("no reg_ack for address %h after %0d cycles", request.address, cycles));
                break;
            end
        end
        if (rst_n && reg_ack) begin
            request.rdata = reg_rdata;
            if (cycles > max_latency[core_register(request.address)])
                max_latency[core_register(request.address)] = cycles;
            reg_req <= 0;
            cycles = 0;
            forever begin
                @(posedge clk);
                if (!reg_ack || !rst_n) break;
                if (++cycles > 100) begin
                    fail("reg_ack stays high after reg_req fell");
                    break;
                end
            end
            accesses++;
            request.done = 1;
        end else begin
            reg_req <= 0;
        end
        request.finished = 1;
        void'(RegisterPort::requests.pop_front());
    end

    // Accesses for the test sequences
    task automatic access(bit write, bit [11:0] address, bit [31:0] wdata,
                          output bit [31:0] rdata, output bit done);
        RegisterPort::access(write, address, wdata, rdata, done);
    endtask

    task automatic write(bit [11:0] address, bit [31:0] data);
        RegisterPort::write(address, data);
    endtask

    task automatic read(bit [11:0] address, output bit [31:0] data);
        RegisterPort::read(address, data);
    endtask

    task automatic check(bit [11:0] address, bit [31:0] value, bit [31:0] mask = '1);
        RegisterPort::check(address, value, mask);
    endtask

    task automatic wait_status(bit [31:0] value, bit [31:0] mask, int limit = 400);
        RegisterPort::wait_status(value, mask, limit);
    endtask

    // Acknowledge rules
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            edges_after_reset <= 0;
        end else if (edges_after_reset < 8) begin
            edges_after_reset <= edges_after_reset + 1;
        end
    end

    always @(posedge clk) begin
        if (judge && (!rst_n || edges_after_reset < 2) && reg_ack)
            fail("reg_ack high during register reset");
        if (judge && rst_n && edges_after_reset >= 2 && reg_ack && !previous_ack && !reg_req && !previous_req)
            fail("reg_ack rose without reg_req");
        previous_ack <= reg_ack;
        previous_req <= reg_req;
    end

endmodule

module zws_tb_rrb (
    input  logic         clk,
    input  logic         rst_n,
    output logic [511:0] in_data,
    output logic [39:0]  in_side,
    input  logic [511:0] out_data,
    input  logic [39:0]  out_side
);

    import zws_tb_model::*;

    int valid_percent = 50;
    bit enable = 0;
    bit judge = 0;
    int beats_out = 0;

    // Two pipeline stages and the reset synchronizer
    bit [1:0] sync = 0;
    bit [1:0] valid = 0;
    bit [551:0] stage [2];
    bit [1:0] known = 0;

    initial begin
        in_data = '0;
        in_side = '0;
    end

    always @(posedge clk) begin
        bit [551:0] beat;
        automatic bit in_reset = !sync[1] || !rst_n;

        // Compare the outputs before the edge
        if (judge) begin
            automatic bit expect_valid = valid[1] && !in_reset;
            if (out_side[0] !== expect_valid)
                fail($sformatf("rrb_out_side[0] is %b, expected %b", out_side[0], expect_valid));
            if (known[1] && {out_side[39:1], out_data} !== {stage[1][551:513], stage[1][511:0]})
                fail("rrb_out data differs from the beat two cycles earlier");
            if (out_side[0] && expect_valid) beats_out++;
        end

        // Advance the model
        if (in_reset) begin
            if (in_side[0]) known[0] = 0;
            if (valid[0]) known[1] = 0;
            valid = 0;
        end else begin
            if (valid[0]) begin
                stage[1] = stage[0];
                known[1] = known[0];
            end
            valid[1] = valid[0];
            if (in_side[0]) begin
                stage[0] = {in_side, in_data};
                known[0] = 1;
            end
            valid[0] = in_side[0];
        end
        sync <= rst_n ? {sync[0], 1'b1} : 2'b00;

        // Drive the next beat
        beat = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                $urandom, $urandom};
        beat[0] = enable && int'($urandom_range(99)) < valid_percent;
        in_side <= beat[39:0];
        in_data <= beat[551:40];
    end

endmodule
