// ==========================================================================
// cid_scalar.sv : x^T u, lambda add, alpha clamp and reciprocal
// ==========================================================================

module cid_scalar #(
    parameter int LANES = 6
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic                   flush,

    input  logic                   lane_u_valid,
    input  logic                   lane_u_first,
    input  logic                   lane_u_last,
    input  logic [LANES-1:0][17:0] lane_u,
    input  logic [LANES-1:0][5:0]  lane_x,

    input  logic [3:0]             cfg_m,

    output logic [2:0]             shift,
    output logic                   done,
    output logic [29:0]            reciprocal,
    output logic                   clamped
);

    // ----------------------------------------------------------------------
    // Lane results
    // ----------------------------------------------------------------------
    logic                   input_valid_q;
    logic                   input_first_q;
    logic                   input_last_q;
    logic [LANES-1:0][17:0] u_q;
    logic [LANES-1:0][5:0]  x_q;

    always_ff @(posedge clk) begin
        if (rst || flush) begin
            input_valid_q <= 1'b0;
            input_first_q <= 1'b0;
            input_last_q <= 1'b0;
        end else begin
            input_valid_q <= lane_u_valid;
            input_first_q <= lane_u_first;
            input_last_q <= lane_u_last;
        end
    end

    always_ff @(posedge clk) begin
        if (lane_u_valid) begin
            u_q <= lane_u;
            x_q <= lane_x;
        end
    end

    // ----------------------------------------------------------------------
    // x u products, accumulated in carry-save form
    // ----------------------------------------------------------------------
    logic [LANES-1:0][3:0][29:0] product_rows;
    logic [29:0]                 sum_q;
    logic [29:0]                 carry_q;
    logic [29:0]                 sum;
    logic [29:0]                 carry;
    logic                        total_ready_q;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_product
        cid_booth #(
            .MULTIPLICAND_WIDTH (18),
            .MULTIPLIER_WIDTH   (6),
            .WIDTH              (30)
        ) u_booth (
            .multiplicand (u_q[lane]),
            .multiplier   (x_q[lane]),
            .rows         (product_rows[lane])
        );
    end

    cid_compress #(
        .ROWS  (4 * LANES + 2),
        .WIDTH (30)
    ) u_compress (
        .rows  ({input_first_q ? 30'd0 : sum_q, input_first_q ? 30'd0 : carry_q, product_rows}),
        .sum   (sum),
        .carry (carry)
    );

    always_ff @(posedge clk) begin
        if (input_valid_q) begin
            sum_q <= sum;
            carry_q <= carry;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || flush) begin
            total_ready_q <= 1'b0;
        end else begin
            total_ready_q <= input_valid_q && input_last_q;
        end
    end

    // ----------------------------------------------------------------------
    // Lambda add and clamp
    // ----------------------------------------------------------------------
    // m is taken here once per update and held for that update's forgetting.
    logic [29:0] lambda;
    logic [29:0] alpha_total;
    logic        alpha_low;
    logic [27:0] alpha_q;
    logic        alpha_valid_q;
    logic [3:0]  m_q;
    logic        clamped_q;

    assign lambda = 30'h400000 - (30'd1 << (5'd22 - 5'(cfg_m)));
    assign alpha_total = sum_q + carry_q + lambda;
    assign alpha_low = alpha_total[29] || alpha_total[28:21] == 8'd0;

    always_ff @(posedge clk) begin
        if (rst || flush) begin
            alpha_valid_q <= 1'b0;
            clamped_q <= 1'b0;
        end else begin
            alpha_valid_q <= total_ready_q;
            clamped_q <= total_ready_q && alpha_low;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            m_q <= 4'd8;
        end else if (total_ready_q) begin
            m_q <= cfg_m;
        end
    end

    always_ff @(posedge clk) begin
        if (total_ready_q) begin
            alpha_q <= alpha_low ? 28'h200000 : alpha_total[27:0];
        end
    end

    // ----------------------------------------------------------------------
    // Reciprocal
    // ----------------------------------------------------------------------
    cid_reciprocal u_reciprocal (
        .clk        (clk),
        .rst        (rst),
        .flush      (flush),
        .start      (alpha_valid_q),
        .alpha      (alpha_q),
        .done       (done),
        .reciprocal (reciprocal)
    );

    assign shift = 3'(m_q - 4'd6);
    assign clamped = clamped_q;

endmodule
