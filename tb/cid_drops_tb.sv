// ============================================================================
// cid_drops_tb.sv: overflow run with DROPS preset near all ones
// ============================================================================
`timescale 1ns / 1ps

module cid_drops_tb;

  cid_tb bench ();

  // The bench asks for the preset while capture is held, so no drop can be
  // in flight. The force spans one rising edge, at which the counter loads
  // its own forced value, and is released at the next falling edge, so the
  // register holds the preset and counts on from it by itself.
  initial begin
    wait (bench.drops_preset_due);
    @(negedge bench.clk_core);
    if (bench.dut.u_queue.dropped_q !== 1'b0 || bench.dut.u_queue.drop !== 1'b0)
      bench.fatal("a drop was in flight at the DROPS preset");
    force bench.dut.u_queue.drops_q = bench.drops_preset;
    @(negedge bench.clk_core);
    release bench.dut.u_queue.drops_q;
    @(negedge bench.clk_core);
    if (bench.dut.u_queue.drops_q !== bench.drops_preset)
      bench.fatal($sformatf("the DROPS register holds %08h after its preset to %08h", bench.dut.u_queue.drops_q, bench.drops_preset));
    bench.drops_preset_done = 1'b1;
  end

endmodule
