// ==========================================================================
// cid_reciprocal.sv : exact 24-bit reciprocal by radix-4 digit recurrence
// ==========================================================================

// For alpha A with its leading one at p, the mantissa is
// R_m = (floor(2^(24+p) / A) + 1) >> 1. The divisor is normalized to
// [2^27, 2^28), so the quotient is floor(2^51 / An), found as one integer bit
// and twelve radix-4 digits, two per cycle. The result is scaled by 2^(27-p)
// so that the gain rounds at a fixed position.

module cid_reciprocal (
    input  logic        clk,
    input  logic        rst,
    input  logic        flush,
    input  logic        start,
    input  logic [27:0] alpha,
    output logic        done,
    output logic [29:0] reciprocal
);

    // ----------------------------------------------------------------------
    // Normalization
    // ----------------------------------------------------------------------
    logic [2:0]  shift;
    logic [27:0] normalized;
    logic        exact;

    always_comb begin
        shift = 3'd6;
        for (int position = 21; position <= 27; position++) begin
            if (alpha[position]) begin
                shift = 3'(27 - position);
            end
        end
    end

    assign normalized = alpha << shift;
    assign exact = normalized == 28'h8000000;

    // ----------------------------------------------------------------------
    // Digit recurrence
    // ----------------------------------------------------------------------
    logic        busy_q;
    logic [2:0]  steps_q;
    logic [2:0]  shift_q;
    logic [27:0] divisor_q;
    logic [29:0] triple_q;
    logic [27:0] remainder_q;
    logic [24:0] quotient_q;
    logic        done_q;
    logic [29:0] reciprocal_q;

    function automatic logic [29:0] digit_step(input logic [27:0] remainder,
                                               input logic [27:0] divisor,
                                               input logic [29:0] triple);
        logic [29:0] scaled;
        logic [30:0] minus_one;
        logic [30:0] minus_two;
        logic [30:0] minus_three;
        logic [1:0]  digit;
        logic [27:0] next;
        scaled = {remainder, 2'b00};
        minus_one = {1'b0, scaled} - {3'b000, divisor};
        minus_two = {1'b0, scaled} - {2'b00, divisor, 1'b0};
        minus_three = {1'b0, scaled} - {1'b0, triple};
        if (!minus_three[30]) begin
            digit = 2'd3;
            next = minus_three[27:0];
        end else if (!minus_two[30]) begin
            digit = 2'd2;
            next = minus_two[27:0];
        end else if (!minus_one[30]) begin
            digit = 2'd1;
            next = minus_one[27:0];
        end else begin
            digit = 2'd0;
            next = scaled[27:0];
        end
        return {digit, next};
    endfunction

    logic [29:0] first_step;
    logic [29:0] second_step;

    assign first_step = digit_step(remainder_q, divisor_q, triple_q);
    assign second_step = digit_step(first_step[27:0], divisor_q, triple_q);

    always_ff @(posedge clk) begin
        if (rst || flush) begin
            busy_q <= 1'b0;
            steps_q <= 3'd0;
            done_q <= 1'b0;
        end else begin
            done_q <= busy_q && steps_q == 3'd0;
            if (start) begin
                busy_q <= 1'b1;
                steps_q <= 3'd6;
            end else if (busy_q) begin
                if (steps_q == 3'd0) begin
                    busy_q <= 1'b0;
                end else begin
                    steps_q <= steps_q - 3'd1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            shift_q <= shift;
            divisor_q <= normalized;
            triple_q <= {2'b00, normalized} + {1'b0, normalized, 1'b0};
            remainder_q <= exact ? 28'd0 : 28'h8000000;
            quotient_q <= {24'd0, exact};
        end else if (busy_q && steps_q != 3'd0) begin
            remainder_q <= second_step[27:0];
            quotient_q <= {quotient_q[20:0], first_step[29:28], second_step[29:28]};
        end
    end

    // ----------------------------------------------------------------------
    // Rounding and scaling
    // ----------------------------------------------------------------------
    logic [24:0] mantissa;

    assign mantissa = (quotient_q + 25'd1) >> 1;

    always_ff @(posedge clk) begin
        if (busy_q && steps_q == 3'd0) begin
            reciprocal_q <= 30'(mantissa) << shift_q;
        end
    end

    assign done = done_q;
    assign reciprocal = reciprocal_q;

endmodule
