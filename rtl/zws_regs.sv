// Registers and core control
module zws_regs (
    // Register domain
    input  logic        clk_reg,
    input  logic        rst_reg_n,
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [11:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    // Core domain
    input  logic        clk_core,
    input  logic        rst_core_n,
    output logic        halted,
    output logic [34:0] cfg_desc_base,
    output logic [23:0] cfg_group_base,
    output logic [7:0]  cfg_group_buffers,
    output logic [15:0] cfg_spill_reference,
    output logic        resume,
    input  logic        idle,
    output logic        flush_ctx_req,
    input  logic        flush_ctx_done,
    output logic        flush_spill_req,
    input  logic        flush_spill_done,
    output logic        flush_cache_req,
    input  logic        flush_cache_done,
    input  logic        cpl_sent,
    input  logic        spill_sent,
    input  logic [7:0]  free_buffers,
    input  logic        ecc_corrected,
    input  logic        ecc_uncorrectable
);

    localparam logic [31:0] BLOCK_ID = 32'h5A57_0001;

    // Core register codes, {address[5], address[3:2]}
    localparam logic [2:0] SELECT_CONTROL           = 3'd1;
    localparam logic [2:0] SELECT_STATUS            = 3'd2;
    localparam logic [2:0] SELECT_FREE_BUFFERS      = 3'd3;
    localparam logic [2:0] SELECT_ECC_CORRECTED     = 3'd4;
    localparam logic [2:0] SELECT_ECC_UNCORRECTABLE = 3'd5;
    localparam logic [2:0] SELECT_COMPLETIONS       = 3'd6;
    localparam logic [2:0] SELECT_SPILLS            = 3'd7;

    // ------------------------------------------------------------------
    // Register domain
    // ------------------------------------------------------------------

    logic        request;
    logic        write;
    logic [11:0] address;
    logic [31:0] write_data;

    logic [31:5] desc_base_low;
    logic [7:0]  desc_base_high;
    logic [31:16] group_base_low;
    logic [7:0]  group_base_high;
    logic [7:0]  group_buffers;
    logic [15:0] spill_reference;

    logic        cross_req;
    logic        cross_write;
    logic [2:0]  cross_select;
    logic [1:0]  cross_command;
    logic        cross_ack;

    logic        core_ack;
    logic [31:0] core_read_data;

    logic        core_access;
    logic [31:0] local_read_data;

    // Register the port
    always_ff @(posedge clk_reg) begin
        if (!rst_reg_n) begin
            request <= 1'b0;
        end else begin
            request <= reg_req;
        end
    end

    always_ff @(posedge clk_reg) begin
        write <= reg_we;
        address <= reg_addr;
        write_data <= reg_wdata;
    end

    // Decode the address
    always_comb begin
        core_access = 1'b0;
        local_read_data = '0;
        case (address)
            12'h000: local_read_data = BLOCK_ID;
            12'h010: local_read_data = {desc_base_low, 5'b0};
            12'h014: local_read_data = {24'b0, desc_base_high};
            12'h018: local_read_data = {group_base_low, 16'b0};
            12'h01C: local_read_data = {24'b0, group_base_high};
            12'h020: local_read_data = {24'b0, group_buffers};
            12'h024: local_read_data = {16'b0, spill_reference};
            12'h004, 12'h008, 12'h00C,
            12'h030, 12'h034, 12'h038, 12'h03C: core_access = 1'b1;
            default: local_read_data = '0;
        endcase
    end

    // Return the core acknowledge
    zws_sync u_ack_sync (
        .clk      (clk_reg),
        .rst_n    (rst_reg_n),
        .async_in (core_ack),
        .sync_out (cross_ack)
    );

    // Sequence the access
    always_ff @(posedge clk_reg) begin
        if (!rst_reg_n) begin
            reg_ack <= 1'b0;
            cross_req <= 1'b0;
            desc_base_low <= '0;
            desc_base_high <= '0;
            group_base_low <= '0;
            group_base_high <= '0;
            group_buffers <= 8'd128;
            spill_reference <= '0;
        end else if (reg_ack) begin
            if (!request) begin
                reg_ack <= 1'b0;
            end
        end else if (cross_req) begin
            if (cross_ack) begin
                cross_req <= 1'b0;
                reg_ack <= 1'b1;
            end
        end else if (request) begin
            if (!core_access) begin
                reg_ack <= 1'b1;
                if (write) begin
                    case (address)
                        12'h010: desc_base_low <= write_data[31:5];
                        12'h014: desc_base_high <= write_data[7:0];
                        12'h018: group_base_low <= write_data[31:16];
                        12'h01C: group_base_high <= write_data[7:0];
                        12'h020: group_buffers <= write_data[7:0];
                        12'h024: spill_reference <= write_data[15:0];
                        default: ;
                    endcase
                end
            end else if (!cross_ack) begin
                // Start a crossing only after the previous acknowledge has dropped
                cross_req <= 1'b1;
            end
        end
    end

    // Hold the crossing data while the request is high
    always_ff @(posedge clk_reg) begin
        if (!reg_ack && !cross_req && request && core_access && !cross_ack) begin
            cross_write <= write;
            cross_select <= {address[5], address[3:2]};
            cross_command <= write_data[1:0];
        end
    end

    // Capture the read data
    always_ff @(posedge clk_reg) begin
        if (!reg_ack && cross_req && cross_ack) begin
            reg_rdata <= core_read_data;
        end else if (!reg_ack && !cross_req && request && !core_access) begin
            reg_rdata <= local_read_data;
        end
    end

    // ------------------------------------------------------------------
    // Core domain
    // ------------------------------------------------------------------

    typedef enum logic [2:0] {
        FLUSH_IDLE,
        FLUSH_HALT,
        FLUSH_SETTLE,
        FLUSH_WAIT_IDLE,
        FLUSH_CONTEXTS,
        FLUSH_SPILLS,
        FLUSH_CACHE
    } flush_state_t;

    flush_state_t flush_state;

    logic        core_request;
    logic        execute;
    logic        flush_busy;
    logic        flush_done;
    logic        resume_start;
    logic        flush_start;
    logic [15:0] corrected_count;
    logic [15:0] uncorrectable_count;
    logic [31:0] completion_count;
    logic [31:0] spill_count;
    logic [7:0]  buffers_limited;

    // Receive the register request
    zws_sync u_request_sync (
        .clk      (clk_core),
        .rst_n    (rst_core_n),
        .async_in (cross_req),
        .sync_out (core_request)
    );

    // The crossing data is stable while core_request is high, so it is sampled directly
    assign execute = core_request && !core_ack;

    // Answer the request
    always_ff @(posedge clk_core) begin
        if (!rst_core_n) begin
            core_ack <= 1'b0;
        end else if (execute) begin
            core_ack <= 1'b1;
        end else if (!core_request) begin
            core_ack <= 1'b0;
        end
    end

    always_ff @(posedge clk_core) begin
        if (execute) begin
            case (cross_select)
                SELECT_STATUS:            core_read_data <= {29'b0, flush_done, flush_busy, halted};
                SELECT_FREE_BUFFERS:      core_read_data <= {24'b0, free_buffers};
                SELECT_ECC_CORRECTED:     core_read_data <= {16'b0, corrected_count};
                SELECT_ECC_UNCORRECTABLE: core_read_data <= {16'b0, uncorrectable_count};
                SELECT_COMPLETIONS:       core_read_data <= completion_count;
                SELECT_SPILLS:            core_read_data <= spill_count;
                default:                  core_read_data <= '0;
            endcase
        end
    end

    // Decode CONTROL; FLUSH wins when both bits are written
    assign flush_busy = flush_state != FLUSH_IDLE;
    assign flush_start = execute && cross_write && cross_select == SELECT_CONTROL
                         && cross_command[1] && !flush_busy;
    assign resume_start = execute && cross_write && cross_select == SELECT_CONTROL
                          && cross_command[0] && !cross_command[1] && !flush_busy;

    // Limit the buffer count to 1 to 128
    always_comb begin
        if (group_buffers == 8'd0 || group_buffers > 8'd128) begin
            buffers_limited = 8'd128;
        end else begin
            buffers_limited = group_buffers;
        end
    end

    // Copy the configuration at RESUME
    always_ff @(posedge clk_core) begin
        if (!rst_core_n) begin
            cfg_desc_base <= '0;
            cfg_group_base <= '0;
            cfg_group_buffers <= 8'd128;
            cfg_spill_reference <= '0;
        end else if (resume_start) begin
            cfg_desc_base <= {desc_base_high, desc_base_low};
            cfg_group_base <= {group_base_high, group_base_low};
            cfg_group_buffers <= buffers_limited;
            cfg_spill_reference <= spill_reference;
        end
    end

    // Run and halt
    always_ff @(posedge clk_core) begin
        if (!rst_core_n) begin
            halted <= 1'b1;
            flush_done <= 1'b0;
            resume <= 1'b0;
        end else begin
            resume <= resume_start;
            if (resume_start) begin
                halted <= 1'b0;
                flush_done <= 1'b0;
            end else if (flush_start) begin
                halted <= 1'b1;
            end
            if (flush_state == FLUSH_CACHE && flush_cache_done) begin
                flush_done <= 1'b1;
            end
        end
    end

    // Sequence the flush
    // The two halt states let a command accepted as halted rises reach the assigner before idle is trusted.
    always_ff @(posedge clk_core) begin
        if (!rst_core_n) begin
            flush_state <= FLUSH_IDLE;
        end else begin
            case (flush_state)
                FLUSH_IDLE: begin
                    if (flush_start) begin
                        flush_state <= FLUSH_HALT;
                    end
                end
                FLUSH_HALT: flush_state <= FLUSH_SETTLE;
                FLUSH_SETTLE: flush_state <= FLUSH_WAIT_IDLE;
                FLUSH_WAIT_IDLE: begin
                    if (idle) begin
                        flush_state <= FLUSH_CONTEXTS;
                    end
                end
                FLUSH_CONTEXTS: begin
                    if (flush_ctx_done) begin
                        flush_state <= FLUSH_SPILLS;
                    end
                end
                FLUSH_SPILLS: begin
                    if (flush_spill_done) begin
                        flush_state <= FLUSH_CACHE;
                    end
                end
                FLUSH_CACHE: begin
                    if (flush_cache_done) begin
                        flush_state <= FLUSH_IDLE;
                    end
                end
                default: flush_state <= FLUSH_IDLE;
            endcase
        end
    end

    assign flush_ctx_req = flush_state == FLUSH_CONTEXTS;
    assign flush_spill_req = flush_state == FLUSH_SPILLS;
    assign flush_cache_req = flush_state == FLUSH_CACHE;

    // Count events
    always_ff @(posedge clk_core) begin
        if (!rst_core_n) begin
            corrected_count <= '0;
            uncorrectable_count <= '0;
            completion_count <= '0;
            spill_count <= '0;
        end else begin
            if (ecc_corrected && corrected_count != 16'hFFFF) begin
                corrected_count <= corrected_count + 16'd1;
            end
            if (ecc_uncorrectable && uncorrectable_count != 16'hFFFF) begin
                uncorrectable_count <= uncorrectable_count + 16'd1;
            end
            if (cpl_sent) begin
                completion_count <= completion_count + 32'd1;
            end
            if (spill_sent) begin
                spill_count <= spill_count + 32'd1;
            end
        end
    end

endmodule
