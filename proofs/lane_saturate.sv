// ==========================================================================
// lane_saturate.sv : lane 2 against its saturated-update mutant
// ==========================================================================

// The mutant clears bit 9 of the value to which the P update saturates,
// 0x7FFF_FFFF becoming 0x7FFF_FDFF; the negative rail 0x8000_0000 has the
// bit clear already. The forgetting step then adds P >> m, at least 2^18
// for any shift, to either value and saturates both to 0x7FFF_FFFF. The
// update saturates only in update passes, since init and prime passes
// multiply by zero operands, and forgetting acts only there. The stage
// registers below are held equal, or differing in that way alone, so that
// the induction closes. The false property claims that the stage
// registers holding the saturated value are equal too.

`define REFERENCE_LANE cid_lane
`define CANDIDATE_LANE cid_lane_mutant

`include "lane_datapath.svh"

    always_comb begin
        assert (reference_out == candidate_out);
    end

    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
        logic [31:0] reference_update;
        logic [31:0] candidate_update;

        assign reference_update = reference.update_q[32*entry +: 32];
        assign candidate_update = candidate.update_q[32*entry +: 32];

        always_comb begin
`ifdef EQUAL_UPDATE
            assert (reference_update == candidate_update);
`else
            assert (reference_update == candidate_update
                    || (reference_update == 32'h7FFF_FFFF && candidate_update == 32'h7FFF_FDFF
                        && reference.kind5_q == KIND_UPDATE));
`endif
        end
    end

    // Init and prime passes multiply by zero operands, so their products
    // never saturate.
    always_comb begin
        assert (reference.kind3_q == KIND_UPDATE
                || (reference.bcast_g_q == 36'd0 && reference.bcast_u_q == 36'd0));
        assert (reference.kind4_q == KIND_UPDATE || reference.update_overflow == 2'b00);
        assert (reference.kind4_q == candidate.kind4_q && reference.kind3_q == candidate.kind3_q);
        assert (reference.product_sum_q == candidate.product_sum_q
                && reference.product_carry_q == candidate.product_carry_q);
    end

    always_comb begin
        assert (reference.write_q == candidate.write_q);
        assert (reference.kind5_q == candidate.kind5_q && reference.valid5_q == candidate.valid5_q
                && reference.shift5_q == candidate.shift5_q && reference.overflow5_q == candidate.overflow5_q);
    end

endmodule
