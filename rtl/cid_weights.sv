// ==========================================================================
// cid_weights.sv : errors, weight update, kernel snapshot and stream
// ==========================================================================

module cid_weights (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        clear,

    input  logic        gain_valid,
    input  logic        gain_update,
    input  logic        gain_first_row,
    input  logic [4:0]  gain_pair,
    input  logic [35:0] gain,

    input  logic        x_valid,
    input  logic        x_first_row,
    input  logic [4:0]  x_pair,
    input  logic [11:0] x,
    input  logic [15:0] targets,

    input  logic        krn_ready,
    output logic        krn_valid,
    output logic [79:0] krn_data,
    output logic [4:0]  krn_beat,

    output logic        done,
    output logic        saturated_e,
    output logic        saturated_w
);

    // A ring entry holds one column pair of both readers: reader 0 column 2j
    // in bits 19:0, reader 0 column 2j+1, reader 1 column 2j, reader 1 column
    // 2j+1 in bits 79:60. The ring turns once per pair of the first row, so
    // pair j is at the head when its gains arrive, and the order is restored
    // after the eighteenth turn.
    logic [17:0][79:0] ring_q;
    logic [1:0][17:0]  error_q;

    // ----------------------------------------------------------------------
    // Broadcast copies
    // ----------------------------------------------------------------------
    // The unit sits at the kernel pins, away from the broadcast root, so the
    // gains and decisions are registered here before any logic.
    logic        gain_valid_q;
    logic        gain_update_q;
    logic        gain_first_row_q;
    logic [4:0]  gain_pair_q;
    logic [35:0] gain_q;
    logic        x_valid_q;
    logic        x_first_row_q;
    logic [4:0]  x_pair_q;
    logic [11:0] x_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            gain_valid_q <= 1'b0;
            x_valid_q <= 1'b0;
        end else begin
            gain_valid_q <= gain_valid;
            x_valid_q <= x_valid;
        end
    end

    always_ff @(posedge clk) begin
        gain_update_q <= gain_update;
        gain_first_row_q <= gain_first_row;
        gain_pair_q <= gain_pair;
        gain_q <= gain;
        x_first_row_q <= x_first_row;
        x_pair_q <= x_pair;
        x_q <= x;
    end

    // ----------------------------------------------------------------------
    // Weight step g e, in carry-save form
    // ----------------------------------------------------------------------
    logic             step_start;
    logic [3:0][36:0] step_sum;
    logic [3:0][36:0] step_carry;

    assign step_start = gain_valid_q && gain_first_row_q;

    for (genvar weight = 0; weight < 4; weight++) begin : g_step
        logic [17:0]      gain_operand;
        logic [9:0][36:0] rows;

        // Gains are zero in the prime pass, which only turns the ring.
        assign gain_operand = gain_update_q ? gain_q[18*(weight%2) +: 18] : 18'd0;

        // g e + 2^15: the constant rounds half up at bit 16.
        cid_booth #(
            .MULTIPLICAND_WIDTH (18),
            .MULTIPLIER_WIDTH   (18),
            .WIDTH              (37),
            .OFFSET             (32768)
        ) u_booth (
            .multiplicand (gain_operand),
            .multiplier   (error_q[weight/2]),
            .rows         (rows)
        );

        cid_compress #(
            .ROWS  (10),
            .WIDTH (37)
        ) u_compress (
            .rows  (rows),
            .sum   (step_sum[weight]),
            .carry (step_carry[weight])
        );
    end

    logic             product_valid_q;
    logic             product_last_q;
    logic             product_update_q;
    logic [3:0][36:0] step_sum_q;
    logic [3:0][36:0] step_carry_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            product_valid_q <= 1'b0;
        end else begin
            product_valid_q <= step_start;
        end
    end

    always_ff @(posedge clk) begin
        product_last_q <= gain_pair_q == 5'd17;
        product_update_q <= gain_update_q;
        step_sum_q <= step_sum;
        step_carry_q <= step_carry;
    end

    // ----------------------------------------------------------------------
    // Step rounding
    // ----------------------------------------------------------------------
    logic [3:0][20:0] step;

    for (genvar weight = 0; weight < 4; weight++) begin : g_round
        logic [36:0] total;

        assign total = step_sum_q[weight] + step_carry_q[weight];
        assign step[weight] = {total[36:17], total[16] & (total[15:0] != 16'd0)};
    end

    logic             write_valid_q;
    logic             write_last_q;
    logic             write_update_q;
    logic [3:0][20:0] step_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            write_valid_q <= 1'b0;
        end else begin
            write_valid_q <= product_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        write_last_q <= product_last_q;
        write_update_q <= product_update_q;
        step_q <= step;
    end

    // ----------------------------------------------------------------------
    // Weight registers
    // ----------------------------------------------------------------------
    logic        ring_clk;
    logic [79:0] written;
    logic [3:0]  weight_overflow;
    logic        set_complete;

    for (genvar weight = 0; weight < 4; weight++) begin : g_weight
        logic [19:0] prior;
        logic [21:0] total;

        assign prior = ring_q[0][20*weight +: 20];
        assign total = {{2{prior[19]}}, prior} + {step_q[weight][20], step_q[weight]};
        assign weight_overflow[weight] = total[21:19] != {3{total[19]}};
        assign written[20*weight +: 20] = weight_overflow[weight] ? {total[21], {19{~total[21]}}} : total[19:0];
    end

    cid_clock_gate u_ring_gate (
        .clk         (clk),
        .enable      (rst | clear | write_valid_q),
        .test_enable (scan_en),
        .gclk        (ring_clk)
    );

    always_ff @(posedge ring_clk) begin
        if (rst || clear) begin
            ring_q <= '0;
        end else begin
            ring_q <= {written, ring_q[17:1]};
        end
    end

    assign set_complete = write_valid_q && write_last_q && write_update_q;

    logic done_q;
    logic saturated_w_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            done_q <= 1'b0;
            saturated_w_q <= 1'b0;
        end else begin
            done_q <= set_complete;
            saturated_w_q <= write_valid_q && write_update_q && (|weight_overflow);
        end
    end

    // ----------------------------------------------------------------------
    // Error for the next update: w^T x with the weights just written
    // ----------------------------------------------------------------------
    logic             accumulate;
    logic             pair_start;
    logic [1:0][32:0] error_sum;
    logic [1:0][32:0] error_carry;
    logic [1:0][32:0] error_sum_q;
    logic [1:0][32:0] error_carry_q;
    logic             error_ready_q;

    assign accumulate = x_valid_q && x_first_row_q;
    assign pair_start = x_pair_q == 5'd0;

    for (genvar reader = 0; reader < 2; reader++) begin : g_dot
        logic [1:0][3:0][32:0] rows;

        for (genvar entry = 0; entry < 2; entry++) begin : g_entry
            cid_booth #(
                .MULTIPLICAND_WIDTH (20),
                .MULTIPLIER_WIDTH   (6),
                .WIDTH              (33)
            ) u_booth (
                .multiplicand (ring_q[17][20*(2*reader+entry) +: 20]),
                .multiplier   (x_q[6*entry +: 6]),
                .rows         (rows[entry])
            );
        end

        cid_compress #(
            .ROWS  (10),
            .WIDTH (33)
        ) u_compress (
            .rows  ({pair_start ? 33'd0 : error_sum_q[reader], pair_start ? 33'd0 : error_carry_q[reader], rows}),
            .sum   (error_sum[reader]),
            .carry (error_carry[reader])
        );
    end

    always_ff @(posedge clk) begin
        if (accumulate) begin
            error_sum_q <= error_sum;
            error_carry_q <= error_carry;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            error_ready_q <= 1'b0;
        end else begin
            error_ready_q <= accumulate && x_pair_q == 5'd17;
        end
    end

    // ----------------------------------------------------------------------
    // Error rounding: d 2^14 - w^T x, six bits dropped
    // ----------------------------------------------------------------------
    logic [1:0][17:0] error;
    logic [1:0]       error_overflow;

    for (genvar reader = 0; reader < 2; reader++) begin : g_error
        logic [3:0][32:0] rows;
        logic [32:0]      sum;
        logic [32:0]      carry;
        logic [32:0]      total;
        logic [26:0]      rounded;

        // The negated carry-save pair needs 2, and 2^5 rounds half up.
        assign rows = {{{11{targets[8*reader+7]}}, targets[8*reader +: 8], 14'd0},
                       ~error_sum_q[reader],
                       ~error_carry_q[reader],
                       33'd34};

        cid_compress #(
            .ROWS  (4),
            .WIDTH (33)
        ) u_compress (
            .rows  (rows),
            .sum   (sum),
            .carry (carry)
        );

        assign total = sum + carry;
        assign rounded = {total[32:7], total[6] & (total[5:0] != 6'd0)};
        assign error_overflow[reader] = rounded[26:17] != {10{rounded[17]}};
        assign error[reader] = error_overflow[reader] ? {rounded[26], {17{~rounded[26]}}} : rounded[17:0];
    end

    logic saturated_e_q;

    always_ff @(posedge clk) begin
        if (rst || clear) begin
            error_q <= '0;
        end else if (error_ready_q) begin
            error_q <= error;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            saturated_e_q <= 1'b0;
        end else begin
            saturated_e_q <= error_ready_q && (|error_overflow);
        end
    end

    // ----------------------------------------------------------------------
    // Kernel snapshot
    // ----------------------------------------------------------------------
    logic              newer_q;
    logic              update_busy;
    logic              stream_idle;
    logic              snapshot_allowed;
    logic              snapshot;
    logic              buffer_clk;
    logic [17:0][79:0] kernel;
    logic [17:0][79:0] buffer_q;
    logic              krn_valid_q;
    logic [4:0]        krn_beat_q;
    logic [79:0]       krn_data_q;

    // Beat b holds weights 4b to 4b+3, reader 0 first.
    for (genvar beat = 0; beat < 18; beat++) begin : g_beat
        localparam int READER = beat / 9;
        localparam int PAIR   = 2 * (beat % 9);

        assign kernel[beat] = {ring_q[PAIR+1][40*READER +: 40], ring_q[PAIR][40*READER +: 40]};
    end

    assign update_busy = step_start || product_valid_q || write_valid_q;
    assign stream_idle = !krn_valid_q || (krn_ready && krn_beat_q == 5'd17);
    assign snapshot_allowed = newer_q && !update_busy && !clear;
    assign snapshot = stream_idle && snapshot_allowed;

    always_ff @(posedge clk) begin
        if (rst || clear) begin
            newer_q <= 1'b0;
        end else if (set_complete) begin
            newer_q <= 1'b1;
        end else if (snapshot) begin
            newer_q <= 1'b0;
        end
    end

    cid_clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (snapshot),
        .test_enable (scan_en),
        .gclk        (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
        buffer_q <= kernel;
    end

    // ----------------------------------------------------------------------
    // Kernel stream
    // ----------------------------------------------------------------------
    // krn_ready arrives late, so it only opens the output registers' clock
    // gate. Their next values depend on the stream state alone.
    logic        output_clk;
    logic        advance;
    logic        next_valid;
    logic [4:0]  next_beat;
    logic [79:0] next_data;

    assign advance = krn_ready || !krn_valid_q;

    always_comb begin
        next_valid = 1'b1;
        next_beat = krn_beat_q + 5'd1;
        next_data = '0;
        for (int beat = 1; beat < 18; beat++) begin
            if (krn_beat_q == 5'(beat - 1)) begin
                next_data = buffer_q[beat];
            end
        end
        if (!krn_valid_q || krn_beat_q == 5'd17) begin
            next_valid = snapshot_allowed;
            next_beat = snapshot_allowed ? 5'd0 : krn_beat_q;
            next_data = snapshot_allowed ? kernel[0] : krn_data_q;
        end
    end

    cid_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (rst | advance),
        .test_enable (scan_en),
        .gclk        (output_clk)
    );

    always_ff @(posedge output_clk) begin
        if (rst) begin
            krn_valid_q <= 1'b0;
            krn_beat_q <= 5'd0;
            krn_data_q <= 80'd0;
        end else begin
            krn_valid_q <= next_valid;
            krn_beat_q <= next_beat;
            krn_data_q <= next_data;
        end
    end

    assign krn_valid = krn_valid_q;
    assign krn_data = krn_data_q;
    assign krn_beat = krn_beat_q;
    assign done = done_q;
    assign saturated_e = saturated_e_q;
    assign saturated_w = saturated_w_q;

endmodule
