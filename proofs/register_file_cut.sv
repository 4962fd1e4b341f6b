// ==========================================================================
// register_file_cut.sv : P bank with read data from the miter
// ==========================================================================

// Every bank of both lanes reads the same free word, so the bank contents
// drop out of the proof. The miter proves the pins of the two lanes' banks
// equal, which makes their real read data equal too.

module fakeregfile_64x64 (
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [5:0]  raddr_in,
    output reg  [63:0] rdata_out,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [5:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= lane_proof.bank_read_data;
        end
    end

endmodule
