// ==========================================================================
// cid_capture.sv : sample registers, skew lines and window assembly
// ==========================================================================

module cid_capture (
    input  logic         clk,
    input  logic         rst,
    input  logic         smp_valid,
    input  logic [135:0] smp_data,
    input  logic         enable,
    input  logic         restart,
    input  logic [5:0]   skew0,
    input  logic [5:0]   skew1,
    input  logic [15:0]  decim,
    input  logic         hold,
    output logic         win_valid,
    output logic [231:0] win_data,
    input  logic         win_taken
);

    localparam int SAMPLE_BITS   = 34;
    localparam int DECISION_BITS = 18;
    localparam int READER_BITS   = 16;
    localparam int READER_LINE   = 15;

    // ----------------------------------------------------------------------
    // Port registers
    // ----------------------------------------------------------------------
    // These take the pins with no gate in front, because the input budget
    // leaves no room for one, so they have no reset. Every register that
    // acts on them is reset.
    logic         smp_valid_q;
    logic [135:0] smp_data_q;

    always_ff @(posedge clk) begin
        smp_valid_q <= smp_valid;
        smp_data_q  <= smp_data;
    end

    // ----------------------------------------------------------------------
    // Decision history and reader skew lines
    // ----------------------------------------------------------------------
    // A cycle word holds its four samples with sample 0, the oldest, in the
    // low bits. The lines shift every cycle: a window needs F contiguous
    // valid samples, so it never reaches a cycle from before a break.
    logic [4*DECISION_BITS-1:0] decisions_now;
    logic [4*READER_BITS-1:0]   readers_now;

    for (genvar s = 0; s < 4; s++) begin : g_sample
        assign decisions_now[s*DECISION_BITS +: DECISION_BITS] = smp_data_q[s*SAMPLE_BITS +: DECISION_BITS];
        assign readers_now[s*READER_BITS +: READER_BITS]       = smp_data_q[s*SAMPLE_BITS+DECISION_BITS +: READER_BITS];
    end

    logic [1:0][4*DECISION_BITS-1:0]           decision_q;
    logic [READER_LINE-1:0][4*READER_BITS-1:0] reader_q;

    always_ff @(posedge clk) begin
        decision_q <= {decision_q[0], decisions_now};
        reader_q   <= {reader_q[READER_LINE-2:0], readers_now};
    end

    // ----------------------------------------------------------------------
    // Settings and breaks
    // ----------------------------------------------------------------------
    // The previous settings load in every cycle, reset included. They also
    // drive the skew selects and the fill count, because a window needs at
    // least three cycles without a break, in which the settings equal the
    // previous ones.
    logic [5:0]  skew0_q;
    logic [5:0]  skew1_q;
    logic [15:0] decim_q;
    logic        hold_q;

    always_ff @(posedge clk) begin
        skew0_q <= skew0;
        skew1_q <= skew1;
        decim_q <= decim;
        hold_q  <= hold;
    end

    logic settings_changed;
    logic sequence_break;

    assign settings_changed = (skew0 != skew0_q) || (skew1 != skew1_q) || (decim != decim_q) || (hold != hold_q);
    assign sequence_break   = restart || !smp_valid_q || settings_changed;

    // ----------------------------------------------------------------------
    // Window contents
    // ----------------------------------------------------------------------
    // Tap p is the sample p places before the last sample of this cycle.
    // A target more than three samples back is selected a cycle early, from
    // tap p - 4, and registered, so the 60-way selection has a whole cycle.
    logic [231:0] window_next;
    logic [7:0]   reader0_tap [64];
    logic [7:0]   reader1_tap [64];
    logic [7:0]   reader0_early_q;
    logic [7:0]   reader1_early_q;
    logic [7:0]   reader0_target;
    logic [7:0]   reader1_target;

    for (genvar p = 0; p < 64; p++) begin : g_tap
        localparam int AGE    = p / 4;
        localparam int SAMPLE = 3 - p % 4;
        if (AGE == 0) begin : g_now
            assign reader0_tap[p] = readers_now[SAMPLE*READER_BITS +: 8];
            assign reader1_tap[p] = readers_now[SAMPLE*READER_BITS+8 +: 8];
        end else begin : g_past
            assign reader0_tap[p] = reader_q[AGE-1][SAMPLE*READER_BITS +: 8];
            assign reader1_tap[p] = reader_q[AGE-1][SAMPLE*READER_BITS+8 +: 8];
        end
    end

    always_ff @(posedge clk) begin
        reader0_early_q <= reader0_tap[skew0_q - 6'd4];
        reader1_early_q <= reader1_tap[skew1_q - 6'd4];
    end

    assign reader0_target = (skew0_q[5:2] == 4'd0) ? reader0_tap[{4'd0, skew0_q[1:0]}] : reader0_early_q;
    assign reader1_target = (skew1_q[5:2] == 4'd0) ? reader1_tap[{4'd0, skew1_q[1:0]}] : reader1_early_q;

    for (genvar c = 0; c < 12; c++) begin : g_tap_decision
        localparam int AGE    = c / 4;
        localparam int SAMPLE = 3 - c % 4;
        logic [DECISION_BITS-1:0] decisions;
        if (AGE == 0) begin : g_now
            assign decisions = decisions_now[SAMPLE*DECISION_BITS +: DECISION_BITS];
        end else begin : g_past
            assign decisions = decision_q[AGE-1][SAMPLE*DECISION_BITS +: DECISION_BITS];
        end
        assign window_next[6*c +: 6]      = decisions[5:0];
        assign window_next[6*(12+c) +: 6] = decisions[11:6];
        assign window_next[6*(24+c) +: 6] = decisions[17:12];
    end

    assign window_next[223:216] = reader0_target;
    assign window_next[231:224] = reader1_target;

    // ----------------------------------------------------------------------
    // Decimation count
    // ----------------------------------------------------------------------
    // Counted in cycles of four samples. The first window of a run comes
    // after F/4 = 3 + ceil(max skew / 4) cycles, each later one N/4 cycles
    // after the one before. The count limit is registered from the settings
    // and lags them by up to two cycles, which the first two cycles of a run
    // never need.
    logic [5:0]  skew_max;
    logic [4:0]  fill_q;
    logic [13:0] limit_q;
    logic [13:0] position_q;
    logic        primed_q;
    logic        window_due;
    logic        take;

    assign skew_max = (skew0_q > skew1_q) ? skew0_q : skew1_q;

    always_ff @(posedge clk) begin
        fill_q  <= 5'd3 + 5'((7'(skew_max) + 7'd3) >> 2);
        limit_q <= primed_q ? decim_q[15:2] : 14'(fill_q);
    end

    // position_q numbers the cycles of the current interval from 1.
    assign window_due = !sequence_break && (position_q == limit_q);
    assign take       = window_due && enable && !hold;

    always_ff @(posedge clk) begin
        if (rst || sequence_break) begin
            position_q <= 14'd1;
            primed_q   <= 1'b0;
        end else if (window_due) begin
            position_q <= 14'd1;
            primed_q   <= 1'b1;
        end else begin
            position_q <= position_q + 14'd1;
        end
    end

    // ----------------------------------------------------------------------
    // Assembly register
    // ----------------------------------------------------------------------
    // A window that falls due while the last one is still held replaces it.
    // The queue takes a window within two cycles and windows are at least
    // 16 cycles apart, so this does not occur in operation.
    logic [231:0] window_q;
    logic         held_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            window_q <= '0;
        end else if (take) begin
            window_q <= window_next;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || restart) begin
            held_q <= 1'b0;
        end else if (take) begin
            held_q <= 1'b1;
        end else if (win_taken) begin
            held_q <= 1'b0;
        end
    end

    assign win_valid = held_q;
    assign win_data  = window_q;

endmodule
