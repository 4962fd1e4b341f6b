// ==========================================================================
// scan_shift_tb.sv : shift through all scan chains of the netlist
// ==========================================================================

`timescale 1ns / 1ps

module cid_scan_tb;

    import cid_scan_chains::*;

    localparam int CHAINS = 16;
    localparam int PCLK_CHAIN = 15;

    logic         clk_core = 1'b0;
    logic         pclk = 1'b0;
    logic [15:0]  scan_in = '0;
    wire  [15:0]  scan_out;
    wire          krn_valid;
    wire  [79:0]  krn_data;
    wire  [4:0]   krn_beat;
    wire  [31:0]  apb_prdata;
    wire          apb_pready;
    wire          apb_pslverr;

    // The block under test is cid or cid3, defined by the check's file
    // list. Without the define the bench does not compile.
    `CHECK_TOP dut (
        .clk_core    (clk_core),
        .rst_core_n  (1'b1),
        .pclk        (pclk),
        .presetn     (1'b1),
        .smp_valid   (1'b0),
        .smp_data    (136'd0),
        .krn_valid   (krn_valid),
        .krn_data    (krn_data),
        .krn_beat    (krn_beat),
        .krn_ready   (1'b0),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_paddr   (12'd0),
        .apb_pwdata  (32'd0),
        .apb_pstrb   (4'd0),
        .apb_pprot   (3'd0),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // ----------------------------------------------------------------------
    // Clocks, both 100 MHz
    // ----------------------------------------------------------------------
    // pclk rises 3 ns after clk_core. A register of the other clock inside a
    // chain then passes its bit within the same cycle, and the chain comes
    // out one bit shorter than its description.
    always #5 clk_core = ~clk_core;

    initial begin
        #3;
        forever #5 pclk = ~pclk;
    end

    // ----------------------------------------------------------------------
    // Pattern
    // ----------------------------------------------------------------------
    function automatic logic pattern(input int chain, input int position);
        logic [31:0] mix;
        mix = position * 32'h9E37_79B1 + chain * 32'h85EB_CA6B + 32'h1234_5679;
        mix = mix ^ (mix >> 15);
        mix = mix * 32'h2C1B_3C6D;
        mix = mix ^ (mix >> 12);
        return mix[7];
    endfunction

    // ----------------------------------------------------------------------
    // Shift and compare, chain by chain
    // ----------------------------------------------------------------------
    // The bit driven at falling edge e enters the chain at the next rising
    // edge and leaves it CHAIN_LENGTH rising edges later.
    int checked [CHAINS];
    int errors  [CHAINS];
    int edges   [CHAINS];

    for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
        wire shift_clock = (chain == PCLK_CHAIN) ? pclk : clk_core;

        initial begin
            checked[chain] = 0;
            errors[chain]  = 0;
            edges[chain]   = 0;
        end

        always @(negedge shift_clock) begin
            if (edges[chain] < SHIFT_EDGES) begin
                if (edges[chain] >= CHAIN_LENGTH[chain]) begin
                    checked[chain]++;
                    if (scan_out[chain] !== (pattern(chain, edges[chain] - CHAIN_LENGTH[chain]) ^ CHAIN_INVERTED[chain])) begin
                        errors[chain]++;
                        if (errors[chain] <= 3) begin
                            $display("scan_shift: chain %0d bit %0d: scan_out %b, expected %b", chain,
                                     edges[chain] - CHAIN_LENGTH[chain], scan_out[chain],
                                     pattern(chain, edges[chain] - CHAIN_LENGTH[chain]) ^ CHAIN_INVERTED[chain]);
                        end
                    end
                end
                scan_in[chain] <= pattern(chain, edges[chain]);
                edges[chain]++;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Summary
    // ----------------------------------------------------------------------
    initial begin
        int total_checked;
        int total_errors;
        #((SHIFT_EDGES + 4) * 10);
        total_checked = 0;
        total_errors = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("scan_shift: chain %0d length %0d inverted %0d checked %0d errors %0d",
                     chain, CHAIN_LENGTH[chain], CHAIN_INVERTED[chain], checked[chain], errors[chain]);
            total_checked += checked[chain];
            total_errors += errors[chain];
        end
        $display("scan_shift: done, %0d bits checked, %0d errors", total_checked, total_errors);
        $finish;
    end

endmodule
