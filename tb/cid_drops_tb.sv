// ============================================================================
// cid_drops_tb.sv: overflow run with DROPS preset near all ones
// ============================================================================
`timescale 1ns / 1ps

// Queue of the module under test. The derivative wraps the shared RTL, so
// its queue stands one level deeper (bench.dut.u_cid.u_queue).
`ifndef CID_TB_QUEUE
`define CID_TB_QUEUE bench.dut.u_queue
`endif

module cid_drops_tb;

  cid_tb bench ();

  // The bench asks for the preset while capture is held, so no drop can be
  // in flight. The force spans one rising edge, at which the counter loads
  // its own forced value, and is released at the next falling edge, so the
  // register holds the preset and counts on from it by itself.
  initial begin
    wait (bench.drops_preset_due);
    @(negedge bench.clk_core);
    if (`CID_TB_QUEUE.dropped_q !== 1'b0 || `CID_TB_QUEUE.drop !== 1'b0)
      bench.fatal("a drop was in flight at the DROPS preset");
    force `CID_TB_QUEUE.drops_q = bench.drops_preset;
    @(negedge bench.clk_core);
    release `CID_TB_QUEUE.drops_q;
    @(negedge bench.clk_core);
    if (`CID_TB_QUEUE.drops_q !== bench.drops_preset)
      bench.fatal($sformatf("the DROPS register holds %08h after its preset to %08h", `CID_TB_QUEUE.drops_q, bench.drops_preset));
    bench.drops_preset_done = 1'b1;
  end

endmodule
