// ==========================================================================
// cid_broadcast.sv : window, u store, gains and column-pair broadcast
// ==========================================================================

module cid_broadcast #(
    parameter int LANES = 6
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic                   scan_en,

    input  logic                   token_valid,
    input  logic [1:0]             token_kind,
    input  logic [3:0]             token_row,
    input  logic [4:0]             token_pair,

    input  logic                   window_load,
    input  logic [231:0]           window_data,
    input  logic [29:0]            reciprocal,

    input  logic                   lane_u_valid,
    input  logic                   lane_u_last,
    input  logic [LANES-1:0][17:0] lane_u,

    output logic [35:0]            bcast_u,
    output logic [35:0]            bcast_g,
    output logic [11:0]            bcast_x,

    output logic                   gain_valid,
    output logic                   gain_update,
    output logic                   gain_first_row,
    output logic [4:0]             gain_pair,
    output logic                   x_valid,
    output logic                   x_first_row,
    output logic [4:0]             x_pair,
    output logic [15:0]            targets,
    output logic                   saturated_g
);

    localparam int ROWS = 36 / LANES;

    localparam logic [1:0] KIND_INIT   = 2'd0;
    localparam logic [1:0] KIND_UPDATE = 2'd2;

    // ----------------------------------------------------------------------
    // Window register
    // ----------------------------------------------------------------------
    logic         window_clk;
    logic [231:0] window_q;

    cid_clock_gate u_window_gate (
        .clk         (clk),
        .enable      (window_load),
        .test_enable (scan_en),
        .gclk        (window_clk)
    );

    always_ff @(posedge window_clk) begin
        window_q <= window_data;
    end

    // ----------------------------------------------------------------------
    // u store
    // ----------------------------------------------------------------------
    // Results shift in row by row while the pass still broadcasts the previous
    // u, so the new vector is copied over only after its last row.
    logic                             next_clk;
    logic                             current_clk;
    logic                             copy_q;
    logic [LANES-1:0][ROWS-1:0][17:0] u_next_q;
    logic [35:0][17:0]                u_current_q;

    cid_clock_gate u_next_gate (
        .clk         (clk),
        .enable      (lane_u_valid),
        .test_enable (scan_en),
        .gclk        (next_clk)
    );

    cid_clock_gate u_current_gate (
        .clk         (clk),
        .enable      (copy_q),
        .test_enable (scan_en),
        .gclk        (current_clk)
    );

    always_ff @(posedge next_clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            u_next_q[lane] <= {lane_u[lane], u_next_q[lane][ROWS-1:1]};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            copy_q <= 1'b0;
        end else begin
            copy_q <= lane_u_valid && lane_u_last;
        end
    end

    always_ff @(posedge current_clk) begin
        u_current_q <= u_next_q;
    end

    // ----------------------------------------------------------------------
    // Column pair selection
    // ----------------------------------------------------------------------
    logic        select_valid_q;
    logic [1:0]  select_kind_q;
    logic [3:0]  select_row_q;
    logic [4:0]  select_pair_q;
    logic [35:0] select_u_q;
    logic [35:0] pair_u;

    always_comb begin
        pair_u = '0;
        for (int pair = 0; pair < 18; pair++) begin
            if (token_pair == 5'(pair)) begin
                pair_u = {u_current_q[2*pair+1], u_current_q[2*pair]};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            select_valid_q <= 1'b0;
        end else begin
            select_valid_q <= token_valid;
        end
    end

    always_ff @(posedge clk) begin
        select_kind_q <= token_kind;
        select_row_q <= token_row;
        select_pair_q <= token_pair;
        select_u_q <= pair_u;
    end

    // ----------------------------------------------------------------------
    // Gain product
    // ----------------------------------------------------------------------
    logic [1:0][48:0] gain_sum;
    logic [1:0][48:0] gain_carry;

    for (genvar entry = 0; entry < 2; entry++) begin : g_gain
        logic [9:0][48:0] rows;

        // u R_s + 2^27: the constant rounds half up at bit 28.
        cid_booth #(
            .MULTIPLICAND_WIDTH (31),
            .MULTIPLIER_WIDTH   (18),
            .WIDTH              (49),
            .OFFSET             (64'd134217728)
        ) u_booth (
            .multiplicand ({1'b0, reciprocal}),
            .multiplier   (select_u_q[18*entry +: 18]),
            .rows         (rows)
        );

        cid_compress #(
            .ROWS  (10),
            .WIDTH (49)
        ) u_compress (
            .rows  (rows),
            .sum   (gain_sum[entry]),
            .carry (gain_carry[entry])
        );
    end

    logic             product_valid_q;
    logic [1:0]       product_kind_q;
    logic [3:0]       product_row_q;
    logic [4:0]       product_pair_q;
    logic [35:0]      product_u_q;
    logic [1:0][48:0] gain_sum_q;
    logic [1:0][48:0] gain_carry_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            product_valid_q <= 1'b0;
        end else begin
            product_valid_q <= select_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        product_kind_q <= select_kind_q;
        product_row_q <= select_row_q;
        product_pair_q <= select_pair_q;
        product_u_q <= select_u_q;
        gain_sum_q <= gain_sum;
        gain_carry_q <= gain_carry;
    end

    // ----------------------------------------------------------------------
    // Gain rounding and the broadcast of u and g
    // ----------------------------------------------------------------------
    logic [35:0] gain;
    logic [1:0]  gain_overflow;

    for (genvar entry = 0; entry < 2; entry++) begin : g_round
        logic [48:0] total;
        logic [20:0] rounded;

        assign total = gain_sum_q[entry] + gain_carry_q[entry];
        assign rounded = {total[48:29], total[28] & (total[27:0] != 28'd0)};
        assign gain_overflow[entry] = rounded[20:17] != {4{rounded[17]}};
        assign gain[18*entry +: 18] = gain_overflow[entry] ? {rounded[20], {17{~rounded[20]}}} : rounded[17:0];
    end

    logic        root_valid_q;
    logic [1:0]  root_kind_q;
    logic [3:0]  root_row_q;
    logic [4:0]  root_pair_q;
    logic [35:0] root_u_q;
    logic [35:0] root_g_q;
    logic        saturated_g_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            root_valid_q <= 1'b0;
            saturated_g_q <= 1'b0;
        end else begin
            root_valid_q <= product_valid_q;
            saturated_g_q <= product_valid_q && product_kind_q == KIND_UPDATE && (|gain_overflow);
        end
    end

    always_ff @(posedge clk) begin
        root_kind_q <= product_kind_q;
        root_row_q <= product_row_q;
        root_pair_q <= product_pair_q;
        root_u_q <= product_u_q;
        root_g_q <= gain;
    end

    // ----------------------------------------------------------------------
    // x broadcast, timed for the lanes' P x stage
    // ----------------------------------------------------------------------
    logic [1:0]       delay_valid_q;
    logic [1:0][1:0]  delay_kind_q;
    logic [1:0][3:0]  delay_row_q;
    logic [1:0][4:0]  delay_pair_q;
    logic             x_valid_q;
    logic             x_first_row_q;
    logic [4:0]       x_pair_q;
    logic [11:0]      root_x_q;
    logic [11:0]      pair_x;

    always_comb begin
        pair_x = '0;
        for (int pair = 0; pair < 18; pair++) begin
            if (delay_pair_q[1] == 5'(pair)) begin
                pair_x = window_q[12*pair +: 12];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            delay_valid_q <= '0;
            x_valid_q <= 1'b0;
        end else begin
            delay_valid_q <= {delay_valid_q[0], root_valid_q};
            x_valid_q <= delay_valid_q[1] && delay_kind_q[1] != KIND_INIT;
        end
    end

    always_ff @(posedge clk) begin
        delay_kind_q <= {delay_kind_q[0], root_kind_q};
        delay_row_q <= {delay_row_q[0], root_row_q};
        delay_pair_q <= {delay_pair_q[0], root_pair_q};
        x_first_row_q <= delay_row_q[1] == 4'd0;
        x_pair_q <= delay_pair_q[1];
        root_x_q <= pair_x;
    end

    assign bcast_u = root_u_q;
    assign bcast_g = root_g_q;
    assign bcast_x = root_x_q;
    assign gain_valid = root_valid_q && root_kind_q != KIND_INIT;
    assign gain_update = root_kind_q == KIND_UPDATE;
    assign gain_first_row = root_row_q == 4'd0;
    assign gain_pair = root_pair_q;
    assign x_valid = x_valid_q;
    assign x_first_row = x_first_row_q;
    assign x_pair = x_pair_q;
    assign targets = window_q[231:216];
    assign saturated_g = saturated_g_q;

endmodule
