// ==========================================================================
// cid_queue_ram.sv : regressor queue RAM, 64 x 256 single port
// ==========================================================================

module cid_queue_ram (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         ce,
    input  logic         we,
    input  logic [5:0]   addr,
    input  logic [255:0] wdata,
    output logic [255:0] rdata
);

    logic ram_clk;

    cid_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (ce),
        .test_enable (scan_en),
        .gclk        (ram_clk)
    );

    fakeram7_64x256 u_ram (
        .clk     (ram_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
