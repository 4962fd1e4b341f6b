// ==========================================================================
// lane_miter.svh : lane 0 against a second lane 0, with invariants
// ==========================================================================

// The including file names both lanes: REFERENCE_LANE and CANDIDATE_LANE.

module lane_proof (
    input logic             clk,
    input logic             rst_request,
    input logic             scan_en,
    input logic             cmd_init,
    input logic             cmd_clear,
    input logic [31:0]      cfg_delta,
    input logic [6:0]       queue_level,
    input logic             queue_read_valid,
    input logic             recip_done,
    input logic [2:0]       recip_shift,
    input logic             weights_done,
    input logic [5:0]       saturated_p,
    input logic [5:0]       saturated_u,
    input logic             saturated_g,
    input logic             saturated_e,
    input logic             saturated_w,
    input logic             clamped,
    input logic [35:0]      bcast_u,
    input logic [35:0]      bcast_g,
    input logic [11:0]      bcast_x,
    input logic [63:0]      bank_read_data,
    input logic             free_valid,
    input logic [1:0]       free_kind,
    input logic [3:0]       free_row,
    input logic [4:0]       free_pair,
    input logic [1:0]       free_bank,
    input logic [5:0]       free_word
);

    localparam logic [1:0] KIND_INIT   = 2'd0;
    localparam logic [1:0] KIND_UPDATE = 2'd2;

    // ======================================================================
    // Reset
    // ======================================================================
    // Assumption: the block leaves power-up in reset (specification,
    // section 6.2). The equivalence is proved without a later reset, which
    // can leave a token of row 1 at the operand stage with the own u of
    // row 0 still loaded. The lanes then differ in datapath registers of
    // invalid slots until the next init, which register correspondence
    // cannot follow. The selection task takes later resets of any length
    // at any time.
    logic powered_up_q = 1'b0;
    logic rst;

`ifdef LATER_RESETS
    assign rst = rst_request || !powered_up_q;
`else
    assign rst = !powered_up_q;
`endif

    always_ff @(posedge clk) begin
        powered_up_q <= 1'b1;
    end

    // ======================================================================
    // Lane tokens
    // ======================================================================
    logic        lane_valid;
    logic [1:0]  lane_kind;
    logic [3:0]  lane_row;
    logic [4:0]  lane_pair;
    logic [1:0]  lane_bank;
    logic [5:0]  lane_word;
    logic [2:0]  lane_shift;
    logic [31:0] delta;
    logic        sequencer_valid;
    logic [1:0]  sequencer_kind;
    logic [3:0]  sequencer_row;
    logic [4:0]  sequencer_pair;
    logic [1:0]  sequencer_bank;
    logic [5:0]  sequencer_word;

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
        .token_valid      (),
        .token_kind       (),
        .token_row        (),
        .token_pair       (),
        .lane_valid       (sequencer_valid),
        .lane_kind        (sequencer_kind),
        .lane_row         (sequencer_row),
        .lane_pair        (sequencer_pair),
        .lane_bank        (sequencer_bank),
        .lane_word        (sequencer_word),
        .lane_shift       (lane_shift),
        .delta            (delta),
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

`ifndef FREE_TOKENS
    assign {lane_valid, lane_kind, lane_row, lane_pair, lane_bank, lane_word} =
        {sequencer_valid, sequencer_kind, sequencer_row, sequencer_pair, sequencer_bank, sequencer_word};
`else
    // False: tokens in any order, which the sequencer never sends.
    assign {lane_valid, lane_kind, lane_row, lane_pair, lane_bank, lane_word} =
        {free_valid, free_kind, free_row, free_pair, free_bank, free_word};
`endif

    // ======================================================================
    // Lanes
    // ======================================================================
    typedef struct packed {
        logic        u_valid;
        logic        u_first;
        logic        u_last;
        logic [17:0] u;
        logic [5:0]  x;
        logic        saturated_p;
        logic        saturated_u;
    } outputs_t;

    outputs_t reference_out;
    outputs_t candidate_out;

    `REFERENCE_LANE #(
        .LANES (6),
        .INDEX (0)
    ) reference (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .token_valid (lane_valid),
        .token_kind  (lane_kind),
        .token_row   (lane_row),
        .token_pair  (lane_pair),
        .token_bank  (lane_bank),
        .token_word  (lane_word),
        .token_shift (lane_shift),
        .delta       (delta),
        .bcast_u     (bcast_u),
        .bcast_g     (bcast_g),
        .bcast_x     (bcast_x),
        .u_valid     (reference_out.u_valid),
        .u_first     (reference_out.u_first),
        .u_last      (reference_out.u_last),
        .u           (reference_out.u),
        .x           (reference_out.x),
        .saturated_p (reference_out.saturated_p),
        .saturated_u (reference_out.saturated_u)
    );

    `CANDIDATE_LANE #(
        .LANES (6),
        .INDEX (0)
    ) candidate (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .token_valid (lane_valid),
        .token_kind  (lane_kind),
        .token_row   (lane_row),
        .token_pair  (lane_pair),
        .token_bank  (lane_bank),
        .token_word  (lane_word),
        .token_shift (lane_shift),
        .delta       (delta),
        .bcast_u     (bcast_u),
        .bcast_g     (bcast_g),
        .bcast_x     (bcast_x),
        .u_valid     (candidate_out.u_valid),
        .u_first     (candidate_out.u_first),
        .u_last      (candidate_out.u_last),
        .u           (candidate_out.u),
        .x           (candidate_out.x),
        .saturated_p (candidate_out.saturated_p),
        .saturated_u (candidate_out.saturated_u)
    );

    // ======================================================================
    // Monitor
    // ======================================================================
    // Set while the own u of each lane was last loaded for row 0
    logic own_row_zero_q = 1'b0;

    always_ff @(posedge clk) begin
        if (reference.valid1_q && reference.pair1_q == 5'd0) begin
            own_row_zero_q <= reference.row1_q == 4'd0;
        end
    end

`ifdef FREE_TOKENS
    // ======================================================================
    // False property
    // ======================================================================
    // With tokens in any order a valid update token past row 0 does find
    // the own u of row 0.
    always_comb begin
        assert (!(reference.valid2_q && reference.kind2_q == KIND_UPDATE && reference.row2_q != 4'd0)
                || !own_row_zero_q);
    end
`elsif LATER_RESETS
    // ======================================================================
    // Selection, with later resets
    // ======================================================================
    // A valid update token past row 0 never finds the own u of row 0. The
    // token stream assertions make it inductive: a token past pair 0
    // follows its predecessor one stage ahead, in the same row and kind.
    always_comb begin
        assert (!(reference.valid2_q && reference.kind2_q == KIND_UPDATE && reference.row2_q != 4'd0)
                || !own_row_zero_q);
        assert (!(u_sequencer.token_valid_q && u_sequencer.token_pair_q != 5'd0)
                || (u_sequencer.lane_valid_q && u_sequencer.lane_kind_q == u_sequencer.token_kind_q
                    && u_sequencer.lane_row_q == u_sequencer.token_row_q));
        assert (!(lane_valid && lane_pair != 5'd0)
                || (reference.valid1_q && reference.kind1_q == lane_kind && reference.row1_q == lane_row));
        assert (!(reference.valid1_q && reference.pair1_q != 5'd0)
                || (reference.valid2_q && reference.kind2_q == reference.kind1_q && reference.row2_q == reference.row1_q));
    end
`else
    // ======================================================================
    // Control invariants
    // ======================================================================
    function automatic logic follows(logic [3:0] row, logic [4:0] pair, logic [3:0] next_row, logic [4:0] next_pair);
        return pair == 5'd17 ? (next_pair == 5'd0 && next_row == row + 4'd1)
                             : (next_pair == pair + 5'd1 && next_row == row);
    endfunction

    // Every valid token but the last of a pass has its successor one stage
    // behind, and the own u of row 0 is held only while row 0 passes the
    // operand stage.
    logic [3:0] control;

    assign control[0] = !(u_sequencer.lane_valid_q && !(u_sequencer.lane_row_q == 4'd5 && u_sequencer.lane_pair_q == 5'd17))
                        || (u_sequencer.token_valid_q && u_sequencer.token_kind_q == u_sequencer.lane_kind_q
                            && follows(u_sequencer.lane_row_q, u_sequencer.lane_pair_q,
                                       u_sequencer.token_row_q, u_sequencer.token_pair_q));
    assign control[1] = !(reference.valid1_q && !(reference.row1_q == 4'd5 && reference.pair1_q == 5'd17))
                        || (lane_valid && lane_kind == reference.kind1_q
                            && follows(reference.row1_q, reference.pair1_q, lane_row, lane_pair));
    assign control[2] = !own_row_zero_q || (reference.valid2_q && reference.row2_q == 4'd0);
    assign control[3] = !own_row_zero_q || (reference.valid1_q && (reference.row1_q == 4'd0
                         || (reference.row1_q == 4'd1 && reference.pair1_q == 5'd0)));

`ifdef CONTROL
    always_comb begin
        assert (&control);
    end
`else
    // The control invariants are proved by the control task of this proof.
    always_comb begin
        assume (&control);
    end

    // ======================================================================
    // Equivalence
    // ======================================================================
    always_comb begin
        assert (reference_out == candidate_out);
    end

    // The lanes differ only in the own u loaded for row 0, which row 0
    // never selects. The registers below are proved equal with the
    // outputs, so that the induction closes.
    logic [17:0] reference_own_u;
    logic [17:0] candidate_own_u;

    assign reference_own_u = own_row_zero_q ? 18'd0 : reference.own_u_q;
    assign candidate_own_u = own_row_zero_q ? 18'd0 : candidate.own_u_q;

    always_comb begin
        assert (reference_own_u == candidate_own_u);
    end

    // Registers equal in every cycle
    always_comb begin
        assert (reference.valid1_q == candidate.valid1_q && reference.valid2_q == candidate.valid2_q
                && reference.valid3_q == candidate.valid3_q && reference.valid4_q == candidate.valid4_q
                && reference.valid5_q == candidate.valid5_q && reference.valid6_q == candidate.valid6_q
                && reference.valid7_q == candidate.valid7_q);
        assert (reference.kind1_q == candidate.kind1_q && reference.kind2_q == candidate.kind2_q
                && reference.kind3_q == candidate.kind3_q && reference.kind4_q == candidate.kind4_q
                && reference.kind5_q == candidate.kind5_q && reference.kind6_q == candidate.kind6_q);
        assert (reference.row1_q == candidate.row1_q && reference.row2_q == candidate.row2_q
                && reference.row3_q == candidate.row3_q && reference.row4_q == candidate.row4_q
                && reference.row5_q == candidate.row5_q && reference.row6_q == candidate.row6_q
                && reference.row7_q == candidate.row7_q);
        assert (reference.pair1_q == candidate.pair1_q && reference.pair2_q == candidate.pair2_q
                && reference.pair3_q == candidate.pair3_q && reference.pair4_q == candidate.pair4_q
                && reference.pair5_q == candidate.pair5_q && reference.pair6_q == candidate.pair6_q);
        assert (reference.bank1_q == candidate.bank1_q && reference.bank2_q == candidate.bank2_q
                && reference.bank3_q == candidate.bank3_q && reference.bank4_q == candidate.bank4_q
                && reference.bank5_q == candidate.bank5_q);
        assert (reference.word1_q == candidate.word1_q && reference.word2_q == candidate.word2_q
                && reference.word3_q == candidate.word3_q && reference.word4_q == candidate.word4_q
                && reference.word5_q == candidate.word5_q);
        assert (reference.shift1_q == candidate.shift1_q && reference.shift2_q == candidate.shift2_q
                && reference.shift3_q == candidate.shift3_q && reference.shift4_q == candidate.shift4_q
                && reference.shift5_q == candidate.shift5_q);
        assert (reference.diagonal3_q == candidate.diagonal3_q && reference.diagonal4_q == candidate.diagonal4_q
                && reference.diagonal5_q == candidate.diagonal5_q);
        assert (reference.own_pair3_q == candidate.own_pair3_q && reference.own_pair4_q == candidate.own_pair4_q
                && reference.own_pair5_q == candidate.own_pair5_q && reference.own_pair6_q == candidate.own_pair6_q);
        assert (reference.own_odd3_q == candidate.own_odd3_q && reference.own_odd4_q == candidate.own_odd4_q
                && reference.own_odd5_q == candidate.own_odd5_q && reference.own_odd6_q == candidate.own_odd6_q);
        assert (reference.read_enable_q == candidate.read_enable_q
                && reference.write_enable_q == candidate.write_enable_q
                && reference.write_address_q == candidate.write_address_q);
        assert (reference.last7_q == candidate.last7_q && reference.overflow5_q == candidate.overflow5_q);
        assert (reference.read_q == candidate.read_q && reference.bcast_u_q == candidate.bcast_u_q
                && reference.bcast_g_q == candidate.bcast_g_q && reference.bcast_x_q == candidate.bcast_x_q);
        assert (reference.product_sum_q == candidate.product_sum_q
                && reference.product_carry_q == candidate.product_carry_q);
        assert (reference.update_q == candidate.update_q && reference.write_q == candidate.write_q);
        assert (reference.accumulator_sum_q == candidate.accumulator_sum_q
                && reference.accumulator_carry_q == candidate.accumulator_carry_q);
        assert (reference.own_g_q == candidate.own_g_q && reference.own_x_q == candidate.own_x_q);
        assert (reference.u_q == candidate.u_q && reference.x_q == candidate.x_q);
        assert (reference.u_valid_q == candidate.u_valid_q && reference.u_first_q == candidate.u_first_q
                && reference.u_last_q == candidate.u_last_q);
        assert (reference.saturated_p_q == candidate.saturated_p_q
                && reference.saturated_u_q == candidate.saturated_u_q);
    end

    for (genvar row = 1; row < 6; row++) begin : g_store
        always_comb begin
            assert (reference.store_q[row] == candidate.store_q[row]);
        end
    end

    // Bank pins, for the read data that all banks share
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        always_comb begin
            assert (reference.g_bank[bank].u_bank.ren == candidate.g_bank[bank].u_bank.ren);
            assert (!reference.g_bank[bank].u_bank.ren
                    || reference.g_bank[bank].u_bank.raddr == candidate.g_bank[bank].u_bank.raddr);
            assert (reference.g_bank[bank].u_bank.wen == candidate.g_bank[bank].u_bank.wen);
            assert (!reference.g_bank[bank].u_bank.wen
                    || (reference.g_bank[bank].u_bank.waddr == candidate.g_bank[bank].u_bank.waddr
                        && reference.g_bank[bank].u_bank.wdata == candidate.g_bank[bank].u_bank.wdata));
            assert (reference.g_bank[bank].u_bank.u_ram.rdata_out == candidate.g_bank[bank].u_bank.u_ram.rdata_out);
        end
    end
`endif
`endif

endmodule
