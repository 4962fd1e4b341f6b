// ==========================================================================
// cid_booth.sv : radix-4 Booth partial products for carry-save sums
// ==========================================================================

// The rows add up, modulo 2^WIDTH, to multiplicand x multiplier (negated when
// NEGATE is set) plus OFFSET. Both operands are two's complement and the
// multiplier width must be even. Sign extension is replaced by an inverted
// sign bit in each row and one constant, which the last row carries.

module cid_booth #(
    parameter int          MULTIPLICAND_WIDTH = 18,
    parameter int          MULTIPLIER_WIDTH   = 18,
    parameter int          WIDTH              = 36,
    parameter bit          NEGATE             = 1'b0,
    parameter longint      OFFSET             = 0
) (
    input  logic [MULTIPLICAND_WIDTH-1:0]             multiplicand,
    input  logic [MULTIPLIER_WIDTH-1:0]               multiplier,
    output logic [MULTIPLIER_WIDTH/2:0][WIDTH-1:0]    rows
);

    localparam int DIGITS = MULTIPLIER_WIDTH / 2;
    localparam int SPAN   = MULTIPLICAND_WIDTH + 1;

    // ----------------------------------------------------------------------
    // Constant row
    // ----------------------------------------------------------------------
    function automatic logic [WIDTH-1:0] sign_constant();
        logic [WIDTH-1:0] total;
        total = WIDTH'(OFFSET);
        for (int digit = 0; digit < DIGITS; digit++) begin
            if (MULTIPLICAND_WIDTH + 2 * digit < WIDTH) begin
                total = total - (WIDTH'(1) << (MULTIPLICAND_WIDTH + 2 * digit));
            end
        end
        return total;
    endfunction

    localparam logic [WIDTH-1:0] CONSTANT = sign_constant();

    logic [MULTIPLIER_WIDTH:0] recoded;
    logic [DIGITS-1:0]         negative;

    assign recoded = {multiplier, 1'b0};

    // ----------------------------------------------------------------------
    // Digit rows
    // ----------------------------------------------------------------------
    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
        logic [2:0]      triple;
        logic            single;
        logic            double;
        logic [SPAN-1:0] magnitude;
        logic [SPAN-1:0] selected;
        logic [SPAN-1:0] row_bits;

        assign triple = recoded[2*digit+2:2*digit];
        assign single = triple[1] ^ triple[0];
        assign double = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
        assign negative[digit] = (triple[2] & ~(triple[1] & triple[0])) ^ NEGATE;

        always_comb begin
            magnitude = '0;
            if (single) begin
                magnitude = {multiplicand[MULTIPLICAND_WIDTH-1], multiplicand};
            end else if (double) begin
                magnitude = {multiplicand, 1'b0};
            end
        end

        assign selected = magnitude ^ {SPAN{negative[digit]}};
        assign row_bits = {~selected[SPAN-1], selected[SPAN-2:0]};

        if (digit == 0) begin : g_first
            assign rows[digit] = WIDTH'(row_bits);
        end else begin : g_next
            // The previous digit's negation bit sits in this row's two free low places.
            assign rows[digit] = (WIDTH'(row_bits) << (2 * digit)) | (WIDTH'(negative[digit-1]) << (2 * digit - 2));
        end
    end

    assign rows[DIGITS] = CONSTANT + (WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2));

endmodule
