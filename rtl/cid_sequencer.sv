// ==========================================================================
// cid_sequencer.sv : pass scheduler, window fetch and engine status
// ==========================================================================

module cid_sequencer #(
    parameter int LANES = 6
) (
    input  logic             clk,
    input  logic             rst,

    input  logic             cmd_init,
    input  logic             cmd_clear,
    input  logic [31:0]      cfg_delta,

    input  logic [6:0]       queue_level,
    output logic             queue_read,
    input  logic             queue_read_valid,
    output logic             init_now,
    output logic             p_valid,

    input  logic             recip_done,
    input  logic [2:0]       recip_shift,

    output logic             token_valid,
    output logic [1:0]       token_kind,
    output logic [3:0]       token_row,
    output logic [4:0]       token_pair,

    output logic             lane_valid,
    output logic [1:0]       lane_kind,
    output logic [3:0]       lane_row,
    output logic [4:0]       lane_pair,
    output logic [1:0]       lane_bank,
    output logic [5:0]       lane_word,
    output logic [2:0]       lane_shift,
    output logic [31:0]      delta,

    input  logic             weights_done,
    input  logic [LANES-1:0] saturated_p,
    input  logic [LANES-1:0] saturated_u,
    input  logic             saturated_g,
    input  logic             saturated_e,
    input  logic             saturated_w,
    input  logic             clamped,

    output logic             busy,
    output logic [5:0]       sticky,
    output logic [31:0]      updates
);

    localparam int ROWS = 36 / LANES;

    localparam logic [1:0] KIND_INIT   = 2'd0;
    localparam logic [1:0] KIND_PRIME  = 2'd1;
    localparam logic [1:0] KIND_UPDATE = 2'd2;

    // Cycles from the last token to the last u leaving the lanes
    localparam logic [3:0] DRAIN = 4'd9;

    // ----------------------------------------------------------------------
    // State
    // ----------------------------------------------------------------------
    logic        p_valid_q;
    logic        init_pending_q;
    logic        primed_q;
    logic        expect_recip_q;
    logic        have_recip_q;
    logic        window_full_q;
    logic        fetch_pending_q;
    logic        queue_read_q;
    logic        init_now_q;
    logic [3:0]  drain_q;

    logic        token_valid_q;
    logic [1:0]  token_kind_q;
    logic [3:0]  token_row_q;
    logic [4:0]  token_pair_q;
    logic [1:0]  token_bank_q;
    logic [5:0]  token_word_q;
    logic [2:0]  token_shift_q;
    logic [31:0] delta_q;

    logic [5:0]  sticky_q;
    logic [31:0] updates_q;

    // ----------------------------------------------------------------------
    // Pass decisions
    // ----------------------------------------------------------------------
    logic in_flight;
    logic idle;
    logic last_token;
    logic start_init;
    logic start_prime;
    logic start_update;
    logic start_pass;
    logic start_fetch;
    logic window_busy;
    logic recip_ready;

    assign in_flight = token_valid_q || drain_q != 4'd0;
    assign idle = !in_flight && !fetch_pending_q;
    assign last_token = token_valid_q && token_row_q == 4'(ROWS - 1) && token_pair_q == 5'd17;
    assign window_busy = in_flight && token_kind_q != KIND_INIT;
    assign recip_ready = have_recip_q || (recip_done && expect_recip_q);

    assign start_init = init_pending_q && idle;
    assign start_prime = !init_pending_q && p_valid_q && !primed_q && window_full_q && idle;
    assign start_update = !init_pending_q && primed_q && recip_ready && window_full_q && idle;
    assign start_pass = start_init || start_prime || start_update;

    // The queue's level still counts the flushed windows in the cycle of the flush.
    assign start_fetch = !init_pending_q && !init_now_q && !window_full_q && !fetch_pending_q && !window_busy
                      && queue_level != 7'd0;

    // ----------------------------------------------------------------------
    // Token stream
    // ----------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (rst) begin
            token_valid_q <= 1'b0;
            token_kind_q <= KIND_INIT;
            token_row_q <= 4'd0;
            token_pair_q <= 5'd0;
            token_bank_q <= 2'd0;
            token_word_q <= 6'd0;
            token_shift_q <= 3'd0;
            drain_q <= 4'd0;
        end else if (start_pass) begin
            token_valid_q <= 1'b1;
            token_kind_q <= start_init ? KIND_INIT : (start_prime ? KIND_PRIME : KIND_UPDATE);
            token_row_q <= 4'd0;
            token_pair_q <= 5'd0;
            token_bank_q <= 2'd0;
            token_word_q <= 6'd0;
            token_shift_q <= recip_shift;
        end else if (token_valid_q) begin
            if (last_token) begin
                token_valid_q <= 1'b0;
                drain_q <= DRAIN;
            end
            if (token_pair_q == 5'd17) begin
                token_pair_q <= 5'd0;
                token_row_q <= token_row_q + 4'd1;
            end else begin
                token_pair_q <= token_pair_q + 5'd1;
            end
            if (token_word_q == 6'd53) begin
                token_word_q <= 6'd0;
                token_bank_q <= token_bank_q + 2'd1;
            end else begin
                token_word_q <= token_word_q + 6'd1;
            end
        end else if (drain_q != 4'd0) begin
            drain_q <= drain_q - 4'd1;
        end
    end

    // ----------------------------------------------------------------------
    // Lane token
    // ----------------------------------------------------------------------
    // The lanes take each token one cycle after the broadcast unit, whose
    // gains need one more stage before they meet the P word read.
    logic        lane_valid_q;
    logic [1:0]  lane_kind_q;
    logic [3:0]  lane_row_q;
    logic [4:0]  lane_pair_q;
    logic [1:0]  lane_bank_q;
    logic [5:0]  lane_word_q;
    logic [2:0]  lane_shift_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            lane_valid_q <= 1'b0;
        end else begin
            lane_valid_q <= token_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        lane_kind_q <= token_kind_q;
        lane_row_q <= token_row_q;
        lane_pair_q <= token_pair_q;
        lane_bank_q <= token_bank_q;
        lane_word_q <= token_word_q;
        lane_shift_q <= token_shift_q;
    end

    // ----------------------------------------------------------------------
    // Engine state
    // ----------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (rst) begin
            p_valid_q <= 1'b0;
            init_pending_q <= 1'b0;
            primed_q <= 1'b0;
            expect_recip_q <= 1'b0;
            have_recip_q <= 1'b0;
            window_full_q <= 1'b0;
            fetch_pending_q <= 1'b0;
            queue_read_q <= 1'b0;
            init_now_q <= 1'b0;
        end else begin
            init_pending_q <= cmd_init || (init_pending_q && !start_init);
            init_now_q <= start_init;
            queue_read_q <= start_fetch;

            if (start_init) begin
                p_valid_q <= 1'b1;
            end

            if (start_init) begin
                primed_q <= 1'b0;
            end else if (start_prime) begin
                primed_q <= 1'b1;
            end

            if (start_init) begin
                expect_recip_q <= 1'b0;
            end else if (start_prime || start_update) begin
                expect_recip_q <= 1'b1;
            end else if (recip_done) begin
                expect_recip_q <= 1'b0;
            end

            if (start_init || start_update) begin
                have_recip_q <= 1'b0;
            end else if (recip_done && expect_recip_q) begin
                have_recip_q <= 1'b1;
            end

            if (start_fetch) begin
                fetch_pending_q <= 1'b1;
            end else if (queue_read_valid) begin
                fetch_pending_q <= 1'b0;
            end

            // The window is held until the pass that broadcasts it has drained.
            if (start_init) begin
                window_full_q <= 1'b0;
            end else if (queue_read_valid && fetch_pending_q) begin
                window_full_q <= 1'b1;
            end else if (drain_q == 4'd1 && token_kind_q != KIND_INIT) begin
                window_full_q <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start_init) begin
            delta_q <= cfg_delta;
        end
    end

    // ----------------------------------------------------------------------
    // Status
    // ----------------------------------------------------------------------
    logic [5:0] flags;

    assign flags = {clamped, saturated_w, saturated_e, saturated_g, |saturated_u, |saturated_p};

    always_ff @(posedge clk) begin
        if (rst) begin
            sticky_q <= 6'd0;
            updates_q <= 32'd0;
        end else if (cmd_clear || start_init) begin
            sticky_q <= 6'd0;
            updates_q <= 32'd0;
        end else begin
            sticky_q <= sticky_q | flags;
            if (weights_done) begin
                updates_q <= updates_q + 32'd1;
            end
        end
    end

    assign queue_read = queue_read_q;
    assign init_now = init_now_q;
    assign p_valid = p_valid_q;
    assign token_valid = token_valid_q;
    assign token_kind = token_kind_q;
    assign token_row = token_row_q;
    assign token_pair = token_pair_q;
    assign lane_valid = lane_valid_q;
    assign lane_kind = lane_kind_q;
    assign lane_row = lane_row_q;
    assign lane_pair = lane_pair_q;
    assign lane_bank = lane_bank_q;
    assign lane_word = lane_word_q;
    assign lane_shift = lane_shift_q;
    assign delta = delta_q;
    assign busy = init_pending_q || in_flight;
    assign sticky = sticky_q;
    assign updates = updates_q;

endmodule
