// ==========================================================================
// product_sign.sv : the top bit of the g u product's sum vector
// ==========================================================================

// The mutant sets bit 43 of the sum vector of entry 0's product tree to 1.
// Above bit 34 the Booth rows are zero, so the top bits of the sum vector
// follow only from the sign constant and the sign of P, and bit 43 is 1
// for every operand. The proof holds it for both entries of the lane; the
// false property claims the same of bit 41, below which the operands
// reach.

`define REFERENCE_LANE cid_lane

`include "lane_datapath.svh"

`ifndef BIT
`define BIT 43
`endif

    for (genvar entry = 0; entry < 2; entry++) begin : g_sign
        always_comb begin
            assert (reference.g_product[entry].u_compress.g_level[4].level_out[0][`BIT] == 1'b1);
        end
    end

endmodule
