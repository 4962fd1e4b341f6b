// ==========================================================================
// cid3.sv : three-lane derivative of the identifier, top level
// ==========================================================================

module cid3 (
    input  logic         clk_core,
    input  logic         rst_core_n,
    input  logic         pclk,
    input  logic         presetn,
    input  logic         smp_valid,
    input  logic [135:0] smp_data,
    output logic         krn_valid,
    output logic [79:0]  krn_data,
    output logic [4:0]   krn_beat,
    input  logic         krn_ready,
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    input  logic [3:0]   apb_pstrb,
    input  logic [2:0]   apb_pprot,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    cid #(
        .LANES (3)
    ) u_cid (
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_n),
        .pclk        (pclk),
        .presetn     (presetn),
        .smp_valid   (smp_valid),
        .smp_data    (smp_data),
        .krn_valid   (krn_valid),
        .krn_data    (krn_data),
        .krn_beat    (krn_beat),
        .krn_ready   (krn_ready),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_pstrb   (apb_pstrb),
        .apb_pprot   (apb_pprot),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

endmodule
