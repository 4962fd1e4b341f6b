// ==========================================================================
// clock_gate_cell.sv : clock gate cell behaviour for the proofs
// ==========================================================================

module ICGx2_ASAP7_75t_L (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    logic enable_latched = 1'b0;

    always_latch begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
