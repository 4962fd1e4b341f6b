// ==========================================================================
// broadcast_valid.sv : broadcast unit against its x_valid mutant
// ==========================================================================

`ifndef RESET_CYCLES
`define RESET_CYCLES 6
`endif

module broadcast_valid_proof (
    input logic                 clk,
    input logic                 rst_request,
    input logic                 scan_en,
    input logic                 cmd_init,
    input logic                 cmd_clear,
    input logic [31:0]          cfg_delta,
    input logic [6:0]           queue_level,
    input logic                 queue_read_valid,
    input logic                 recip_done,
    input logic [2:0]           recip_shift,
    input logic                 weights_done,
    input logic [5:0]           saturated_p,
    input logic [5:0]           saturated_u,
    input logic                 saturated_g,
    input logic                 saturated_e,
    input logic                 saturated_w,
    input logic                 clamped,
    input logic [231:0]         window_data,
    input logic [29:0]          reciprocal,
    input logic                 lane_u_valid,
    input logic                 lane_u_last,
    input logic [5:0][17:0]     lane_u
);

    // ======================================================================
    // Sequencer, shared by both copies
    // ======================================================================
    logic        rst;
    logic        token_valid;
    logic [1:0]  token_kind;
    logic [3:0]  token_row;
    logic [4:0]  token_pair;

    cid_sequencer u_sequencer (
        .clk              (clk),
        .rst              (rst),
        .cmd_init         (cmd_init),
        .cmd_clear        (cmd_clear),
        .cfg_delta        (cfg_delta),
        .queue_level      (queue_level),
        .queue_read       (),
        .queue_read_valid (queue_read_valid),
        .init_now         (),
        .p_valid          (),
        .recip_done       (recip_done),
        .recip_shift      (recip_shift),
        .token_valid      (token_valid),
        .token_kind       (token_kind),
        .token_row        (token_row),
        .token_pair       (token_pair),
        .lane_valid       (),
        .lane_kind        (),
        .lane_row         (),
        .lane_pair        (),
        .lane_bank        (),
        .lane_word        (),
        .lane_shift       (),
        .delta            (),
        .weights_done     (weights_done),
        .saturated_p      (saturated_p),
        .saturated_u      (saturated_u),
        .saturated_g      (saturated_g),
        .saturated_e      (saturated_e),
        .saturated_w      (saturated_w),
        .clamped          (clamped),
        .busy             (),
        .sticky           (),
        .updates          ()
    );

    // ======================================================================
    // Copies
    // ======================================================================
    typedef struct packed {
        logic [35:0] bcast_u;
        logic [35:0] bcast_g;
        logic [11:0] bcast_x;
        logic        gain_valid;
        logic        gain_update;
        logic        gain_first_row;
        logic [4:0]  gain_pair;
        logic        x_valid;
        logic        x_first_row;
        logic [4:0]  x_pair;
        logic [15:0] targets;
        logic        saturated_g;
    } outputs_t;

    outputs_t gold_out;
    outputs_t mutant_out;

    cid_broadcast gold (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .token_valid    (token_valid),
        .token_kind     (token_kind),
        .token_row      (token_row),
        .token_pair     (token_pair),
        .window_load    (queue_read_valid),
        .window_data    (window_data),
        .reciprocal     (reciprocal),
        .lane_u_valid   (lane_u_valid),
        .lane_u_last    (lane_u_last),
        .lane_u         (lane_u),
        .bcast_u        (gold_out.bcast_u),
        .bcast_g        (gold_out.bcast_g),
        .bcast_x        (gold_out.bcast_x),
        .gain_valid     (gold_out.gain_valid),
        .gain_update    (gold_out.gain_update),
        .gain_first_row (gold_out.gain_first_row),
        .gain_pair      (gold_out.gain_pair),
        .x_valid        (gold_out.x_valid),
        .x_first_row    (gold_out.x_first_row),
        .x_pair         (gold_out.x_pair),
        .targets        (gold_out.targets),
        .saturated_g    (gold_out.saturated_g)
    );

    cid_broadcast_mutant mutant (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .token_valid    (token_valid),
        .token_kind     (token_kind),
        .token_row      (token_row),
        .token_pair     (token_pair),
        .window_load    (queue_read_valid),
        .window_data    (window_data),
        .reciprocal     (reciprocal),
        .lane_u_valid   (lane_u_valid),
        .lane_u_last    (lane_u_last),
        .lane_u         (lane_u),
        .bcast_u        (mutant_out.bcast_u),
        .bcast_g        (mutant_out.bcast_g),
        .bcast_x        (mutant_out.bcast_x),
        .gain_valid     (mutant_out.gain_valid),
        .gain_update    (mutant_out.gain_update),
        .gain_first_row (mutant_out.gain_first_row),
        .gain_pair      (mutant_out.gain_pair),
        .x_valid        (mutant_out.x_valid),
        .x_first_row    (mutant_out.x_first_row),
        .x_pair         (mutant_out.x_pair),
        .targets        (mutant_out.targets),
        .saturated_g    (mutant_out.saturated_g)
    );

    // ======================================================================
    // Reset
    // ======================================================================
    // Assumption: the block leaves power-up in reset, and a reset lasts 16
    // pclk cycles, 64 ns or 86 clk_core cycles (specification, section 6.2).
    // The synchronized reset is made to last RESET_CYCLES clk_core cycles
    // once rst_request has raised it.
    localparam int RESET_CYCLES = `RESET_CYCLES;

    logic       powered_up_q = 1'b0;
    logic [3:0] reset_count_q = '0;

    assign rst = rst_request || !powered_up_q || (reset_count_q != 4'd0 && reset_count_q < 4'(RESET_CYCLES));

    always_ff @(posedge clk) begin
        powered_up_q <= 1'b1;
        if (!rst) begin
            reset_count_q <= '0;
        end else if (reset_count_q != 4'd15) begin
            reset_count_q <= reset_count_q + 4'd1;
        end
    end

    // ======================================================================
    // Properties
    // ======================================================================
    // The weight unit reads x_valid only together with x_first_row, as its
    // error accumulation enable, so x_valid is compared in that form.
    outputs_t gold_seen;
    outputs_t mutant_seen;

    always_comb begin
        gold_seen = gold_out;
        mutant_seen = mutant_out;
        gold_seen.x_valid = gold_out.x_valid && gold_out.x_first_row;
        mutant_seen.x_valid = mutant_out.x_valid && mutant_out.x_first_row;
    end

    always_comb begin
        assert (gold_seen == mutant_seen);
    end

endmodule
