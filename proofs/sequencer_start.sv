// ==========================================================================
// sequencer_start.sv : sequencer against its start_update mutant
// ==========================================================================

module sequencer_start_proof (
    input logic        clk,
    input logic        rst_request,
    input logic        cmd_init,
    input logic        cmd_clear,
    input logic [31:0] cfg_delta,
    input logic [6:0]  queue_level,
    input logic        queue_read_valid,
    input logic        recip_done,
    input logic [2:0]  recip_shift,
    input logic        weights_done,
    input logic [5:0]  saturated_p,
    input logic [5:0]  saturated_u,
    input logic        saturated_g,
    input logic        saturated_e,
    input logic        saturated_w,
    input logic        clamped
);

    // ======================================================================
    // Copies
    // ======================================================================
    typedef struct packed {
        logic        queue_read;
        logic        init_now;
        logic        p_valid;
        logic        token_valid;
        logic [1:0]  token_kind;
        logic [3:0]  token_row;
        logic [4:0]  token_pair;
        logic        lane_valid;
        logic [1:0]  lane_kind;
        logic [3:0]  lane_row;
        logic [4:0]  lane_pair;
        logic [1:0]  lane_bank;
        logic [5:0]  lane_word;
        logic [2:0]  lane_shift;
        logic [31:0] delta;
        logic        busy;
        logic [5:0]  sticky;
        logic [31:0] updates;
    } outputs_t;

    outputs_t gold_out;
    outputs_t mutant_out;
    logic     rst;

    cid_sequencer gold (
        .clk              (clk),
        .rst              (rst),
        .cmd_init         (cmd_init),
        .cmd_clear        (cmd_clear),
        .cfg_delta        (cfg_delta),
        .queue_level      (queue_level),
        .queue_read       (gold_out.queue_read),
        .queue_read_valid (queue_read_valid),
        .init_now         (gold_out.init_now),
        .p_valid          (gold_out.p_valid),
        .recip_done       (recip_done),
        .recip_shift      (recip_shift),
        .token_valid      (gold_out.token_valid),
        .token_kind       (gold_out.token_kind),
        .token_row        (gold_out.token_row),
        .token_pair       (gold_out.token_pair),
        .lane_valid       (gold_out.lane_valid),
        .lane_kind        (gold_out.lane_kind),
        .lane_row         (gold_out.lane_row),
        .lane_pair        (gold_out.lane_pair),
        .lane_bank        (gold_out.lane_bank),
        .lane_word        (gold_out.lane_word),
        .lane_shift       (gold_out.lane_shift),
        .delta            (gold_out.delta),
        .weights_done     (weights_done),
        .saturated_p      (saturated_p),
        .saturated_u      (saturated_u),
        .saturated_g      (saturated_g),
        .saturated_e      (saturated_e),
        .saturated_w      (saturated_w),
        .clamped          (clamped),
        .busy             (gold_out.busy),
        .sticky           (gold_out.sticky),
        .updates          (gold_out.updates)
    );

    cid_sequencer_mutant mutant (
        .clk              (clk),
        .rst              (rst),
        .cmd_init         (cmd_init),
        .cmd_clear        (cmd_clear),
        .cfg_delta        (cfg_delta),
        .queue_level      (queue_level),
        .queue_read       (mutant_out.queue_read),
        .queue_read_valid (queue_read_valid),
        .init_now         (mutant_out.init_now),
        .p_valid          (mutant_out.p_valid),
        .recip_done       (recip_done),
        .recip_shift      (recip_shift),
        .token_valid      (mutant_out.token_valid),
        .token_kind       (mutant_out.token_kind),
        .token_row        (mutant_out.token_row),
        .token_pair       (mutant_out.token_pair),
        .lane_valid       (mutant_out.lane_valid),
        .lane_kind        (mutant_out.lane_kind),
        .lane_row         (mutant_out.lane_row),
        .lane_pair        (mutant_out.lane_pair),
        .lane_bank        (mutant_out.lane_bank),
        .lane_word        (mutant_out.lane_word),
        .lane_shift       (mutant_out.lane_shift),
        .delta            (mutant_out.delta),
        .weights_done     (weights_done),
        .saturated_p      (saturated_p),
        .saturated_u      (saturated_u),
        .saturated_g      (saturated_g),
        .saturated_e      (saturated_e),
        .saturated_w      (saturated_w),
        .clamped          (clamped),
        .busy             (mutant_out.busy),
        .sticky           (mutant_out.sticky),
        .updates          (mutant_out.updates)
    );

    // ======================================================================
    // Reset
    // ======================================================================
    // Assumption: the block leaves power-up in reset (specification,
    // section 6.2). Later resets come at any time and last any number of
    // cycles.
    logic powered_up_q = 1'b0;

    assign rst = rst_request || !powered_up_q;

    always_ff @(posedge clk) begin
        powered_up_q <= 1'b1;
    end

    // ======================================================================
    // Properties
    // ======================================================================
`ifndef REJECT
    always_comb begin
        assert (gold_out == mutant_out);
    end
`else
    // False: after reset the mutation does reach start_update, where
    // start_init masks it.
    always_comb begin
        if (powered_up_q) begin
            assert (gold.start_update == mutant.start_update);
        end
    end
`endif

endmodule
