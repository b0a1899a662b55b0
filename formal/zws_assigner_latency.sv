// Assigner tag write latency checker
module zws_assigner_latency #(
    parameter int NUM_OPEN_ZONES = 32,
    parameter bit STEP_CHECKS    = 1'b1
) (
    input logic        clk,
    input logic        rst_n,
    input logic        scan_en,
    input logic        cmd_valid,
    input logic        cmd_ready,
    input logic [63:0] cmd_data,
    input logic        asg_cmd_ready,
    input logic        halted,
    input logic        idle,
    input logic        flush_ctx_req,
    input logic        c0_valid,
    input logic [23:0] c0_zone,
    input logic [7:0]  c0_tag,
    input logic [15:0] c0_length,
    input logic        skid_valid,
    input logic        c1_valid,
    input logic        c1_go,
    input logic        c1_hit,
    input logic        c1_tag_busy,
    input logic        c1_zero,
    input logic [7:0]  c1_tag,
    input logic        c2_valid,
    input logic        c2_zero,
    input logic [7:0]  c2_tag,
    input logic        c3_valid,
    input logic        c3_write,
    input logic [255:0] inflight,
    input logic        ctx_idle,
    input logic        ctx_freeing,
    input logic        ctx_wb_valid,
    input logic [$clog2(NUM_OPEN_ZONES)-1:0] ctx_target,
    input logic [NUM_OPEN_ZONES-1:0] ctx_valid,
    input logic [NUM_OPEN_ZONES-1:0] ctx_free,
    input logic [23:0] ctx_zone [NUM_OPEN_ZONES],
    input logic [1:0]  ctx_state [NUM_OPEN_ZONES],
    input logic        c3_tag_write,
    input logic [7:0]  c3_tag
);

    localparam int STAGES = 5;

    // Start in reset
    logic first = 1'b1;

    always_ff @(posedge clk) begin
        first <= 1'b0;
    end

    // Constrain the environment as the top and the register unit do
    always_ff @(posedge clk) begin
        assume (!scan_en);
        if (first) begin
            assume (!rst_n);
        end
        assume (!cmd_ready || asg_cmd_ready);
        assume (!flush_ctx_req || (idle && halted && !asg_cmd_ready));
    end

    // Find a transfer to a zone that holds a context that is not full and
    // not about to be freed, with nothing ahead of it in C0 and C1 and its
    // tag free
    logic [23:0] zone;
    logic [15:0] length;
    logic [7:0]  tag;
    logic        context_hit;
    logic        uncontended;
    logic        watched;

    assign zone   = cmd_data[23:0];
    assign length = cmd_data[39:24];
    assign tag    = cmd_data[47:40];

    always_comb begin
        context_hit = 1'b0;
        for (int i = 0; i < NUM_OPEN_ZONES; i++) begin
            if (ctx_valid[i] && ctx_zone[i] == zone && !ctx_state[i][1] && !ctx_free[i]) begin
                context_hit = 1'b1;
            end
        end
    end

    assign uncontended = !c0_valid && !skid_valid && (!c1_valid || (c1_go && c1_tag != tag))
        && !inflight[tag] && ctx_idle;
    assign watched = rst_n && cmd_valid && cmd_ready && length != 16'd0 && context_hit && uncontended;

    // Follow each watched command for five cycles
    logic [STAGES-1:0] stage_valid;
    logic [STAGES-1:0] stage_seen;
    logic [7:0]        stage_tag [STAGES];
    logic [STAGES-1:0] stage_write;

    always_comb begin
        for (int k = 0; k < STAGES; k++) begin
            stage_write[k] = c3_tag_write && c3_tag == stage_tag[k];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[STAGES-2:0], watched};
        end
        stage_seen[0] <= 1'b0;
        stage_tag[0]  <= tag;
        for (int k = 1; k < STAGES; k++) begin
            stage_seen[k] <= stage_seen[k-1] || stage_write[k-1];
            stage_tag[k]  <= stage_tag[k-1];
        end
    end

    // The pipeline writes the entry at the fourth edge after the transfer
    always_ff @(posedge clk) begin
        if (rst_n && stage_valid[3]) begin
            assert (stage_write[3]);
        end
    end

    // Track the watched command through C0, C1, C2 and C3
    if (STEP_CHECKS) begin : g_steps
        logic c0_context;

        always_comb begin
            c0_context = 1'b0;
            for (int i = 0; i < NUM_OPEN_ZONES; i++) begin
                if (ctx_valid[i] && ctx_zone[i] == c0_zone && !(ctx_wb_valid && ctx_target == i)) begin
                    c0_context = 1'b1;
                end
            end
        end

        always_ff @(posedge clk) begin
            if (rst_n && stage_valid[0]) begin
                assert (c0_valid && !skid_valid && !c1_valid && c0_tag == stage_tag[0] && c0_length != 16'd0
                    && !inflight[c0_tag] && c0_context && (ctx_idle || ctx_freeing));
            end
            if (rst_n && stage_valid[1]) begin
                assert (c1_valid && c1_tag == stage_tag[1] && !c1_zero && c1_hit && !c1_tag_busy);
            end
            if (rst_n && stage_valid[2]) begin
                assert (c2_valid && c2_tag == stage_tag[2] && !c2_zero);
            end
            if (rst_n && stage_valid[3]) begin
                assert (c3_valid && c3_write);
            end
        end
    end

    // Show that a watched command can be written
    always_ff @(posedge clk) begin
        if (rst_n) begin
            cover (stage_valid[3] && stage_write[3]);
        end
    end

    // The interface promises the write by the fifth edge
    always_ff @(posedge clk) begin
        if (rst_n && stage_valid[4]) begin
            assert (stage_seen[4] || stage_write[4]);
        end
    end

endmodule

bind zws_assigner zws_assigner_latency #(
    .NUM_OPEN_ZONES (NUM_OPEN_ZONES)
) u_latency (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .asg_cmd_ready (asg_cmd_ready),
    .halted        (halted),
    .idle          (idle),
    .flush_ctx_req (flush_ctx_req),
    .c0_valid      (c0_valid),
    .c0_zone       (c0.zone),
    .c0_tag        (c0.tag),
    .c0_length     (c0.length),
    .skid_valid    (skid_valid),
    .c1_valid      (c1_valid),
    .c1_go         (c1_go),
    .c1_hit        (c1_hit),
    .c1_tag_busy   (c1_tag_busy),
    .c1_zero       (c1_zero),
    .c1_tag        (c1.tag),
    .c2_valid      (c2_valid),
    .c2_zero       (c2_zero),
    .c2_tag        (c2.tag),
    .c3_valid      (c3_valid),
    .c3_write      (c3_write),
    .inflight      (inflight),
    .ctx_idle      (ctx_step == CTX_IDLE),
    .ctx_freeing   (ctx_step == CTX_FREE),
    .ctx_wb_valid  (ctx_wb_valid),
    .ctx_target    (ctx_target),
    .ctx_valid     (ctx_valid),
    .ctx_free      (ctx_free),
    .ctx_zone      (ctx_zone),
    .ctx_state     (ctx_state),
    .c3_tag_write  (c3_tag_write),
    .c3_tag        (c3_tag)
);
