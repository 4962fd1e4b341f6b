// ==========================================================================
// cid_lane.sv : P update lane with its banks and u accumulation
// ==========================================================================

module cid_lane #(
    parameter int LANES = 6,
    parameter int INDEX = 0
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        token_valid,
    input  logic [1:0]  token_kind,
    input  logic [3:0]  token_row,
    input  logic [4:0]  token_pair,
    input  logic [1:0]  token_bank,
    input  logic [5:0]  token_word,
    input  logic [2:0]  token_shift,
    input  logic [31:0] delta,

    input  logic [35:0] bcast_u,
    input  logic [35:0] bcast_g,
    input  logic [11:0] bcast_x,

    output logic        u_valid,
    output logic        u_first,
    output logic        u_last,
    output logic [17:0] u,
    output logic [5:0]  x,
    output logic        saturated_p,
    output logic        saturated_u
);

    localparam int ROWS  = 36 / LANES;
    localparam int BANKS = 12 / LANES;
    localparam int BASE  = INDEX * ROWS;

    // The own u serves only the columns below its row. Row 0 has none, so
    // lane 0 stores no u for it.
    localparam int FIRST_STORED = (BASE == 0) ? 1 : 0;

    localparam logic [1:0] KIND_INIT   = 2'd0;
    localparam logic [1:0] KIND_PRIME  = 2'd1;
    localparam logic [1:0] KIND_UPDATE = 2'd2;

    localparam logic [1:0] G_ZERO      = 2'd0;
    localparam logic [1:0] G_COLUMN    = 2'd1;
    localparam logic [1:0] G_OWN_PAIR  = 2'd2;
    localparam logic [1:0] G_OWN       = 2'd3;
    localparam logic [1:0] U_ZERO      = 2'd0;
    localparam logic [1:0] U_COLUMN    = 2'd1;
    localparam logic [1:0] U_OWN       = 2'd2;

    // ----------------------------------------------------------------------
    // Registers
    // ----------------------------------------------------------------------
    logic              gclk;
    logic              gate_enable;

    logic              valid1_q;
    logic [1:0]        kind1_q;
    logic [3:0]        row1_q;
    logic [4:0]        pair1_q;
    logic [1:0]        bank1_q;
    logic [5:0]        word1_q;
    logic [2:0]        shift1_q;
    logic [BANKS-1:0]  read_enable_q;

    logic              valid2_q;
    logic [1:0]        kind2_q;
    logic [3:0]        row2_q;
    logic [4:0]        pair2_q;
    logic [1:0]        bank2_q;
    logic [5:0]        word2_q;
    logic [2:0]        shift2_q;

    logic              valid3_q;
    logic [1:0]        kind3_q;
    logic [3:0]        row3_q;
    logic [4:0]        pair3_q;
    logic [1:0]        bank3_q;
    logic [5:0]        word3_q;
    logic [2:0]        shift3_q;
    logic [1:0]        diagonal3_q;
    logic              own_pair3_q;
    logic              own_odd3_q;

    logic              valid4_q;
    logic [1:0]        kind4_q;
    logic [3:0]        row4_q;
    logic [4:0]        pair4_q;
    logic [1:0]        bank4_q;
    logic [5:0]        word4_q;
    logic [2:0]        shift4_q;
    logic [1:0]        diagonal4_q;
    logic              own_pair4_q;
    logic              own_odd4_q;

    logic              valid5_q;
    logic [1:0]        kind5_q;
    logic [3:0]        row5_q;
    logic [4:0]        pair5_q;
    logic [1:0]        bank5_q;
    logic [5:0]        word5_q;
    logic [2:0]        shift5_q;
    logic [1:0]        diagonal5_q;
    logic              own_pair5_q;
    logic              own_odd5_q;
    logic              overflow5_q;

    logic              valid6_q;
    logic [1:0]        kind6_q;
    logic [3:0]        row6_q;
    logic [4:0]        pair6_q;
    logic              own_pair6_q;
    logic              own_odd6_q;
    logic [BANKS-1:0]  write_enable_q;
    logic [5:0]        write_address_q;

    logic              valid7_q;
    logic [3:0]        row7_q;
    logic              last7_q;

    logic [63:0]       read_q;
    logic [35:0]       bcast_u_q;
    logic [35:0]       bcast_g_q;
    logic [11:0]       bcast_x_q;
    logic [17:0]       own_u_q;
    logic [17:0]       own_g_q;
    logic [5:0]        own_x_q;
    logic [1:0][43:0]  product_sum_q;
    logic [1:0][43:0]  product_carry_q;
    logic [63:0]       update_q;
    logic [63:0]       write_q;
    logic [43:0]       accumulator_sum_q;
    logic [43:0]       accumulator_carry_q;
    logic [17:0]       store_q [FIRST_STORED:ROWS-1];

    logic              u_valid_q;
    logic              u_first_q;
    logic              u_last_q;
    logic [17:0]       u_q;
    logic [5:0]        x_q;
    logic              saturated_p_q;
    logic              saturated_u_q;

    // ----------------------------------------------------------------------
    // Clock gate
    // ----------------------------------------------------------------------
    assign gate_enable = rst | token_valid | valid1_q | valid2_q | valid3_q | valid4_q | valid5_q | valid6_q | valid7_q
                       | u_valid_q | saturated_p_q | saturated_u_q;

    cid_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    // ----------------------------------------------------------------------
    // Banks
    // ----------------------------------------------------------------------
    logic [BANKS-1:0][63:0] bank_data;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
        cid_bank u_bank (
            .clk     (clk),
            .scan_en (scan_en),
            .ren     (read_enable_q[bank]),
            .raddr   (word1_q),
            .rdata   (bank_data[bank]),
            .wen     (write_enable_q[bank]),
            .waddr   (write_address_q),
            .wdata   (write_q)
        );
    end

    // ----------------------------------------------------------------------
    // Address stage
    // ----------------------------------------------------------------------
    always_ff @(posedge gclk) begin
        if (rst) begin
            valid1_q <= 1'b0;
            read_enable_q <= '0;
        end else begin
            valid1_q <= token_valid;
            for (int bank = 0; bank < BANKS; bank++) begin
                read_enable_q[bank] <= token_valid && token_kind != KIND_INIT && token_bank == 2'(bank);
            end
        end
    end

    always_ff @(posedge gclk) begin
        kind1_q <= token_kind;
        row1_q <= token_row;
        pair1_q <= token_pair;
        bank1_q <= token_bank;
        word1_q <= token_word;
        shift1_q <= token_shift;
    end

    logic [17:0] stored_u;

    always_comb begin
        stored_u = '0;
        for (int row = FIRST_STORED; row < ROWS; row++) begin
            if (row1_q == 4'(row)) begin
                stored_u = store_q[row];
            end
        end
    end

    always_ff @(posedge gclk) begin
        if (valid1_q && pair1_q == 5'd0) begin
            own_u_q <= stored_u;
        end
    end

    // ----------------------------------------------------------------------
    // Bank access stage: operand selection
    // ----------------------------------------------------------------------
    // The broadcast is still on its way from the root in this cycle, so each
    // entry's g and u are picked here, and bcast_g_q and bcast_u_q hold the
    // operands of the product: g of the lower and u of the higher index.
    logic [5:0]       row_index2;
    logic [1:0][5:0]  column2;
    logic [1:0][1:0]  g_select2;
    logic [1:0][1:0]  u_select2;
    logic [1:0][17:0] g_operand2;
    logic [1:0][17:0] u_operand2;
    logic [1:0]       diagonal2;
    logic             own_pair2;

    assign row_index2 = 6'(BASE) + 6'(row2_q);
    assign own_pair2 = pair2_q == row_index2[5:1];

    always_comb begin
        for (int entry = 0; entry < 2; entry++) begin
            column2[entry] = {pair2_q, entry[0]};
            diagonal2[entry] = column2[entry] == row_index2;
            if (kind2_q != KIND_UPDATE) begin
                g_select2[entry] = G_ZERO;
                u_select2[entry] = U_ZERO;
            end else begin
                if (column2[entry] <= row_index2) begin
                    g_select2[entry] = G_COLUMN;
                end else if (own_pair2) begin
                    g_select2[entry] = G_OWN_PAIR;
                end else begin
                    g_select2[entry] = G_OWN;
                end
                if (column2[entry] >= row_index2) begin
                    u_select2[entry] = U_COLUMN;
                end else begin
                    u_select2[entry] = U_OWN;
                end
            end
            case (g_select2[entry])
                G_COLUMN:   g_operand2[entry] = bcast_g[18*entry +: 18];
                G_OWN_PAIR: g_operand2[entry] = bcast_g[17:0];
                G_OWN:      g_operand2[entry] = own_g_q;
                default:    g_operand2[entry] = '0;
            endcase
            case (u_select2[entry])
                U_COLUMN:   u_operand2[entry] = bcast_u[18*entry +: 18];
                U_OWN:      u_operand2[entry] = own_u_q;
                default:    u_operand2[entry] = '0;
            endcase
        end
    end

    always_ff @(posedge gclk) begin
        if (rst) begin
            valid2_q <= 1'b0;
        end else begin
            valid2_q <= valid1_q;
        end
    end

    always_ff @(posedge gclk) begin
        kind2_q <= kind1_q;
        row2_q <= row1_q;
        pair2_q <= pair1_q;
        bank2_q <= bank1_q;
        word2_q <= word1_q;
        shift2_q <= shift1_q;
    end

    // The own row's g is taken as it passes in the broadcast of its own column pair.
    always_ff @(posedge gclk) begin
        if (valid2_q && own_pair2) begin
            own_g_q <= g_operand2[row_index2[0]];
        end
    end

    // ----------------------------------------------------------------------
    // Read stage: g u product in carry-save form
    // ----------------------------------------------------------------------
    logic [63:0] read_data;

    always_comb begin
        read_data = bank_data[0];
        for (int bank = 1; bank < BANKS; bank++) begin
            if (bank2_q == 2'(bank)) begin
                read_data = bank_data[bank];
            end
        end
    end

    always_ff @(posedge gclk) begin
        if (rst) begin
            valid3_q <= 1'b0;
        end else begin
            valid3_q <= valid2_q;
        end
    end

    always_ff @(posedge gclk) begin
        read_q <= read_data;
        bcast_u_q <= u_operand2;
        bcast_g_q <= g_operand2;
        kind3_q <= kind2_q;
        row3_q <= row2_q;
        pair3_q <= pair2_q;
        bank3_q <= bank2_q;
        word3_q <= word2_q;
        shift3_q <= shift2_q;
        diagonal3_q <= diagonal2;
        own_pair3_q <= own_pair2;
        own_odd3_q <= row_index2[0];
    end

    logic [1:0][43:0] product_sum;
    logic [1:0][43:0] product_carry;

    for (genvar entry = 0; entry < 2; entry++) begin : g_product
        logic [9:0][43:0]  booth_rows;
        logic [10:0][43:0] rows;

        // P 2^10 - g u + 2^9: the constant rounds half up, and the tie is fixed after the adder.
        cid_booth #(
            .MULTIPLICAND_WIDTH (18),
            .MULTIPLIER_WIDTH   (18),
            .WIDTH              (44),
            .NEGATE             (1'b1),
            .OFFSET             (512)
        ) u_booth (
            .multiplicand (bcast_g_q[18*entry +: 18]),
            .multiplier   (bcast_u_q[18*entry +: 18]),
            .rows         (booth_rows)
        );

        assign rows = {{{2{read_q[32*entry+31]}}, read_q[32*entry +: 32], 10'd0}, booth_rows};

        cid_compress #(
            .ROWS  (11),
            .WIDTH (44)
        ) u_compress (
            .rows  (rows),
            .sum   (product_sum[entry]),
            .carry (product_carry[entry])
        );
    end

    // ----------------------------------------------------------------------
    // Product stage: one adder, round to nearest even, saturate
    // ----------------------------------------------------------------------
    always_ff @(posedge gclk) begin
        if (rst) begin
            valid4_q <= 1'b0;
        end else begin
            valid4_q <= valid3_q;
        end
    end

    always_ff @(posedge gclk) begin
        product_sum_q <= product_sum;
        product_carry_q <= product_carry;
        kind4_q <= kind3_q;
        row4_q <= row3_q;
        pair4_q <= pair3_q;
        bank4_q <= bank3_q;
        word4_q <= word3_q;
        shift4_q <= shift3_q;
        diagonal4_q <= diagonal3_q;
        own_pair4_q <= own_pair3_q;
        own_odd4_q <= own_odd3_q;
    end

    logic [63:0] updated;
    logic [1:0]  update_overflow;

    for (genvar entry = 0; entry < 2; entry++) begin : g_subtract
        logic [43:0] total;
        logic [33:0] rounded;

        assign total = product_sum_q[entry] + product_carry_q[entry];
        assign rounded = {total[43:11], total[10] & (total[9:0] != 10'd0)};
        assign update_overflow[entry] = rounded[33:31] != {3{rounded[31]}};
        assign updated[32*entry +: 32] = update_overflow[entry] ? {rounded[33], {31{~rounded[33]}}} : rounded[31:0];
    end

    // ----------------------------------------------------------------------
    // Update stage: forgetting P' + rne(P' >> m)
    // ----------------------------------------------------------------------
    always_ff @(posedge gclk) begin
        if (rst) begin
            valid5_q <= 1'b0;
        end else begin
            valid5_q <= valid4_q;
        end
    end

    always_ff @(posedge gclk) begin
        update_q <= updated;
        overflow5_q <= |update_overflow;
        kind5_q <= kind4_q;
        row5_q <= row4_q;
        pair5_q <= pair4_q;
        bank5_q <= bank4_q;
        word5_q <= word4_q;
        shift5_q <= shift4_q;
        diagonal5_q <= diagonal4_q;
        own_pair5_q <= own_pair4_q;
        own_odd5_q <= own_odd4_q;
    end

    logic [63:0] forgotten;
    logic [1:0]  forget_overflow;
    logic        forget_bypass;

    assign forget_bypass = kind5_q != KIND_UPDATE;

    for (genvar entry = 0; entry < 2; entry++) begin : g_forget
        logic [31:0]        prior;
        logic signed [31:0] coarse;
        logic signed [31:0] fine;
        logic [31:0]        shifted;
        logic [10:0]        sticky_mask;
        logic               round_bit;
        logic               low_bit;
        logic               sticky;
        logic               increment;
        logic [32:0]        total;

        assign prior = update_q[32*entry +: 32];
        assign sticky_mask = 11'h7ff >> (3'd6 - shift5_q);
        assign round_bit = prior[5 + shift5_q];
        assign low_bit = prior[6 + shift5_q];
        assign sticky = |(prior[10:0] & sticky_mask);
        assign increment = ~forget_bypass & round_bit & (sticky | low_bit);
        assign coarse = {{6{prior[31]}}, prior[31:6]};
        assign fine = coarse >>> shift5_q;
        assign shifted = forget_bypass ? 32'd0 : fine;
        assign total = {prior[31], prior} + {shifted[31], shifted} + 33'(increment);
        assign forget_overflow[entry] = total[32] != total[31];
        assign forgotten[32*entry +: 32] = forget_overflow[entry] ? {total[32], {31{~total[32]}}} : total[31:0];
    end

    logic [63:0] written;

    assign written[31:0] = kind5_q != KIND_INIT ? forgotten[31:0] : (diagonal5_q[0] ? delta : 32'd0);
    assign written[63:32] = kind5_q != KIND_INIT ? forgotten[63:32] : (diagonal5_q[1] ? delta : 32'd0);

    // ----------------------------------------------------------------------
    // Write-back stage: P x accumulation
    // ----------------------------------------------------------------------
    always_ff @(posedge gclk) begin
        if (rst) begin
            valid6_q <= 1'b0;
            write_enable_q <= '0;
            saturated_p_q <= 1'b0;
        end else begin
            valid6_q <= valid5_q;
            for (int bank = 0; bank < BANKS; bank++) begin
                write_enable_q[bank] <= valid5_q && kind5_q != KIND_PRIME && bank5_q == 2'(bank);
            end
            saturated_p_q <= valid5_q && kind5_q == KIND_UPDATE && (overflow5_q || (|forget_overflow));
        end
    end

    always_ff @(posedge gclk) begin
        write_q <= written;
        write_address_q <= word5_q;
        bcast_x_q <= bcast_x;
        kind6_q <= kind5_q;
        row6_q <= row5_q;
        pair6_q <= pair5_q;
        own_pair6_q <= own_pair5_q;
        own_odd6_q <= own_odd5_q;
    end

    always_ff @(posedge gclk) begin
        if (valid6_q && own_pair6_q) begin
            own_x_q <= own_odd6_q ? bcast_x_q[11:6] : bcast_x_q[5:0];
        end
    end

    logic [1:0][3:0][43:0] column_rows;
    logic [43:0]           accumulator_sum;
    logic [43:0]           accumulator_carry;
    logic                  row_start6;

    assign row_start6 = pair6_q == 5'd0;

    for (genvar entry = 0; entry < 2; entry++) begin : g_column
        cid_booth #(
            .MULTIPLICAND_WIDTH (32),
            .MULTIPLIER_WIDTH   (6),
            .WIDTH              (44)
        ) u_booth (
            .multiplicand (write_q[32*entry +: 32]),
            .multiplier   (bcast_x_q[6*entry +: 6]),
            .rows         (column_rows[entry])
        );
    end

    // A row starts from 2^11 so that the final adder rounds half up.
    cid_compress #(
        .ROWS  (10),
        .WIDTH (44)
    ) u_accumulate (
        .rows  ({row_start6 ? 44'd2048 : accumulator_sum_q,
                 row_start6 ? 44'd0 : accumulator_carry_q,
                 column_rows}),
        .sum   (accumulator_sum),
        .carry (accumulator_carry)
    );

    // ----------------------------------------------------------------------
    // Accumulator stage: u rounding and saturation
    // ----------------------------------------------------------------------
    always_ff @(posedge gclk) begin
        if (rst) begin
            valid7_q <= 1'b0;
        end else begin
            valid7_q <= valid6_q && kind6_q != KIND_INIT;
        end
    end

    always_ff @(posedge gclk) begin
        accumulator_sum_q <= accumulator_sum;
        accumulator_carry_q <= accumulator_carry;
        row7_q <= row6_q;
        last7_q <= pair6_q == 5'd17;
    end

    logic [43:0] u_total;
    logic [31:0] u_rounded;
    logic        u_overflow;
    logic [17:0] u_result;
    logic        u_done;

    assign u_total = accumulator_sum_q + accumulator_carry_q;
    assign u_rounded = {u_total[43:13], u_total[12] & (u_total[11:0] != 12'd0)};
    assign u_overflow = u_rounded[31:17] != {15{u_rounded[17]}};
    assign u_result = u_overflow ? {u_rounded[31], {17{~u_rounded[31]}}} : u_rounded[17:0];
    assign u_done = valid7_q && last7_q;

    always_ff @(posedge gclk) begin
        if (rst) begin
            u_valid_q <= 1'b0;
            u_first_q <= 1'b0;
            u_last_q <= 1'b0;
            saturated_u_q <= 1'b0;
        end else begin
            u_valid_q <= u_done;
            u_first_q <= u_done && row7_q == 4'd0;
            u_last_q <= u_done && row7_q == 4'(ROWS - 1);
            saturated_u_q <= u_done && u_overflow;
        end
    end

    always_ff @(posedge gclk) begin
        if (u_done) begin
            u_q <= u_result;
            x_q <= own_x_q;
            for (int row = FIRST_STORED; row < ROWS; row++) begin
                if (row7_q == 4'(row)) begin
                    store_q[row] <= u_result;
                end
            end
        end
    end

    assign u_valid = u_valid_q;
    assign u_first = u_first_q;
    assign u_last = u_last_q;
    assign u = u_q;
    assign x = x_q;
    assign saturated_p = saturated_p_q;
    assign saturated_u = saturated_u_q;

endmodule
