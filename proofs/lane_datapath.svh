// ==========================================================================
// lane_datapath.svh : one lane, or a lane against a second lane, with free tokens
// ==========================================================================

// The including file names the lane under REFERENCE_LANE, and a second
// lane under CANDIDATE_LANE for a miter; it then writes its properties
// between DATAPATH_PROPERTIES and `endif. Tokens, the forgetting shift,
// delta and the broadcasts are free inputs, so a property proved here holds
// for every token stream, the sequencer's included. The lane is lane 2 of
// six, the lane of the mutant draw.

module lane_proof (
    input logic             clk,
    input logic             rst_request,
    input logic             scan_en,
    input logic             token_valid,
    input logic [1:0]       token_kind,
    input logic [3:0]       token_row,
    input logic [4:0]       token_pair,
    input logic [1:0]       token_bank,
    input logic [5:0]       token_word,
    input logic [2:0]       token_shift,
    input logic [31:0]      delta,
    input logic [35:0]      bcast_u,
    input logic [35:0]      bcast_g,
    input logic [11:0]      bcast_x,
    input logic [63:0]      bank_read_data
);

    localparam logic [1:0] KIND_UPDATE = 2'd2;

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

    `REFERENCE_LANE #(
        .LANES (6),
        .INDEX (2)
    ) reference (
        .clk         (clk),
        .rst         (rst_request),
        .scan_en     (scan_en),
        .token_valid (token_valid),
        .token_kind  (token_kind),
        .token_row   (token_row),
        .token_pair  (token_pair),
        .token_bank  (token_bank),
        .token_word  (token_word),
        .token_shift (token_shift),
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

`ifdef CANDIDATE_LANE
    outputs_t candidate_out;

    `CANDIDATE_LANE #(
        .LANES (6),
        .INDEX (2)
    ) candidate (
        .clk         (clk),
        .rst         (rst_request),
        .scan_en     (scan_en),
        .token_valid (token_valid),
        .token_kind  (token_kind),
        .token_row   (token_row),
        .token_pair  (token_pair),
        .token_bank  (token_bank),
        .token_word  (token_word),
        .token_shift (token_shift),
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

    // Bank pins, for the read data that all banks of both lanes share
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        always_comb begin
            assert (reference.g_bank[bank].u_bank.ren == candidate.g_bank[bank].u_bank.ren);
            assert (!reference.g_bank[bank].u_bank.ren
                    || reference.g_bank[bank].u_bank.raddr == candidate.g_bank[bank].u_bank.raddr);
            assert (reference.g_bank[bank].u_bank.wen == candidate.g_bank[bank].u_bank.wen);
            assert (!reference.g_bank[bank].u_bank.wen
                    || (reference.g_bank[bank].u_bank.waddr == candidate.g_bank[bank].u_bank.waddr
                        && reference.g_bank[bank].u_bank.wdata == candidate.g_bank[bank].u_bank.wdata));
        end
    end
`endif

`define DATAPATH_PROPERTIES
