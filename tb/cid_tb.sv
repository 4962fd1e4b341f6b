// ============================================================================
// cid_tb.sv: self-checking top-level testbench of the identifier
// ============================================================================
`timescale 1ns / 1ps

// Module under test and vector folder. A derivative names its own top and
// paced vectors here, because the sign-off bench takes no parameter override.
`ifndef CID_TB_DUT
`define CID_TB_DUT cid
`endif
`ifndef CID_TB_CASES
`define CID_TB_CASES "tests/cases/"
`endif

module cid_tb;

  // --------------------------------------------------------------------------
  // Registers, fields and limits
  // --------------------------------------------------------------------------
  localparam logic [11:0] A_ID      = 12'h000;
  localparam logic [11:0] A_CTRL    = 12'h004;
  localparam logic [11:0] A_LAMBDA  = 12'h008;
  localparam logic [11:0] A_DECIM   = 12'h00C;
  localparam logic [11:0] A_SKEW    = 12'h010;
  localparam logic [11:0] A_DELTA   = 12'h014;
  localparam logic [11:0] A_STATUS  = 12'h018;
  localparam logic [11:0] A_UPDATES = 12'h01C;
  localparam logic [11:0] A_WINDOWS = 12'h020;
  localparam logic [11:0] A_DROPS   = 12'h024;
  localparam logic [11:0] A_HOLD    = 12'h028;

  localparam int S_P_VALID    = 0;
  localparam int S_BUSY       = 1;
  localparam int S_CORE_READY = 2;
  localparam int S_CMD_PEND   = 3;
  localparam int S_CFG_PEND   = 4;
  localparam int S_HELD       = 5;

  localparam int F_LAMBDA  = 0;
  localparam int F_DECIM   = 1;
  localparam int F_SKEW    = 2;
  localparam int F_DELTA   = 3;
  localparam int F_FIRST   = 4;
  localparam int F_CYCLES  = 5;
  localparam int F_SEQ     = 6;
  localparam int F_SEQS    = 7;
  localparam int F_WINDOWS = 8;
  localparam int F_AFTER   = 9;
  localparam int F_OFFSET  = 10;
  localparam int F_VALUE   = 11;
  localparam int F_VALUE2  = 12;
  localparam int F_UPDATES = 13;
  localparam int F_FLAGS   = 14;
  localparam int F_MINIMUM = 15;

  localparam int PLAN_WORDS    = 4096;
  localparam int STREAM_CYCLES = 65536;
  localparam int KERNEL_LINES  = 18432;
  localparam int GOT_LIMIT     = 4096;
  localparam int BEATS         = 18;

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_HOLD   = 3;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic         clk_core    = 1'b0;
  logic         rst_core_n  = 1'b0;
  logic         pclk        = 1'b0;
  logic         presetn     = 1'b0;
  logic         smp_valid   = 1'b0;
  logic [135:0] smp_data    = '0;
  logic         krn_valid;
  logic [79:0]  krn_data;
  logic [4:0]   krn_beat;
  logic         krn_ready   = 1'b0;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [3:0]   apb_pstrb   = '0;
  logic [2:0]   apb_pprot   = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en     = 1'b0;
  logic [15:0]  scan_in     = '0;
  logic [15:0]  scan_out;

  `CID_TB_DUT dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data),
    .krn_valid   (krn_valid),
    .krn_data    (krn_data),
    .krn_beat    (krn_beat),
    .krn_ready   (krn_ready),
    .pclk        (pclk),
    .presetn     (presetn),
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

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------
  logic [31:0]  plan   [0:PLAN_WORDS-1];
  logic [139:0] stream [0:STREAM_CYCLES-1];
  logic [79:0]  kmem   [0:KERNEL_LINES-1];

  string test = "workload";
  int    errors = 0;
  int    peak_misses = 0;
  int    lanes = 0;
  real   period_ns = 0.7407;
  real   pclk_ns = 4.0;
  real   watchdog_ns = 200000.0;

  function automatic int field(int experiment, int index);
    return int'(plan[12'h010 + 16 * experiment + index]);
  endfunction

  function automatic int seq_first(int series);
    return int'(plan[12'h800 + 4 * series]);
  endfunction

  function automatic int seq_count(int series);
    return int'(plan[12'h800 + 4 * series + 1]);
  endfunction

  function automatic int seq_flags(int series);
    return int'(plan[12'h800 + 4 * series + 2]);
  endfunction

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------
  longint cycle = 0;

  task automatic error(input string message);
    errors++;
    $display("ERROR %s: %s (%0.3f ns, clk_core cycle %0d)", test, message, $realtime, cycle);
    if (errors >= 25) begin
      $display("BENCH FAIL: %s stopped after %0d errors", test, errors);
      $finish;
    end
  endtask

  task automatic fatal(input string message);
    errors++;
    $display("ERROR %s: %s (%0.3f ns, clk_core cycle %0d)", test, message, $realtime, cycle);
    $display("BENCH FAIL: %s, %0d errors", test, errors);
    $finish;
  endtask

  task automatic finish_run();
    if (peak_misses > 1) note($sformatf("%0d STATUS reads broke the PEAK rules, the first is reported", peak_misses));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s, %0d errors", test, errors);
    end
    $finish;
  endtask

  task automatic note(input string message);
    $display("NOTE %s: %s (%0.3f ns)", test, message, $realtime);
  endtask

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // pclk starts 1.37 ns late, and 4.0 ns against 0.7407 ns has no short
  // common multiple, so the crossings see every phase.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test)) test = "workload";
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #1.37;
    forever #(pclk_ns / 2.0) pclk = ~pclk;
  end

  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) fatal($sformatf("watchdog at %0.0f ns", watchdog_ns));
    end
  end

  // --------------------------------------------------------------------------
  // Pseudo-random source
  // --------------------------------------------------------------------------
  // The bench keeps its own generator so that every seed gives the same run.
  logic [63:0] noise_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] next_noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 7;
    noise_state ^= noise_state << 17;
    return noise_state;
  endfunction

  // --------------------------------------------------------------------------
  // Sample stream driver
  // --------------------------------------------------------------------------
  int play_first = 0;
  int play_count = 0;
  int play_index = -1;
  bit play_active = 1'b0;
  bit junk_valid = 1'b0;
  bit zero_valid = 1'b0;

  always @(negedge clk_core) begin
    if (play_active && play_index + 1 < play_count) begin
      play_index <= play_index + 1;
      smp_valid  <= stream[play_first + play_index + 1][136];
      smp_data   <= stream[play_first + play_index + 1][135:0];
    end else if (zero_valid) begin
      play_active <= 1'b0;
      smp_valid   <= 1'b1;
      smp_data    <= '0;
    end else begin
      play_active <= 1'b0;
      smp_valid   <= junk_valid;
      smp_data    <= {next_noise(), next_noise(), next_noise()};
    end
  end

  task automatic play(input int experiment);
    play_first  = field(experiment, F_FIRST);
    play_count  = field(experiment, F_CYCLES);
    play_index  = -1;
    play_active = 1'b1;
    wait (!play_active);
  endtask

  // --------------------------------------------------------------------------
  // Kernel stream consumer
  // --------------------------------------------------------------------------
  int ready_mode = READY_HIGH;
  int hold_target = 0;
  int hold_count = 0;
  int hold_step = 0;
  int stall_left = 0;

  always @(negedge clk_core) begin
    case (ready_mode)
      READY_LOW: krn_ready <= 1'b0;
      READY_RANDOM: begin
        if (stall_left > 0) begin
          stall_left <= stall_left - 1;
          krn_ready  <= 1'b0;
        end else begin
          logic [63:0] draw;
          draw = next_noise();
          if (draw[7:0] < 8'd6) stall_left <= 60 + int'(draw[15:8]);
          krn_ready <= draw[20:18] > 3'd2;
        end
      end
      READY_HOLD: begin
        // the last beat of each kernel waits hold_target cycles
        if (krn_valid === 1'b1 && krn_beat == 5'd17 && hold_count < hold_target) begin
          hold_count <= hold_count + 1;
          krn_ready  <= 1'b0;
        end else begin
          if (hold_count >= hold_target && krn_valid === 1'b1 && krn_beat == 5'd17) begin
            hold_step   <= hold_step + 1;
            hold_target <= 20 + 23 * ((hold_step + 1) % 12);
          end
          if (!(krn_valid === 1'b1 && krn_beat == 5'd17)) hold_count <= 0;
          krn_ready <= 1'b1;
        end
      end
      default: krn_ready <= 1'b1;
    endcase
  end

  // --------------------------------------------------------------------------
  // Kernel stream monitor
  // --------------------------------------------------------------------------
  logic [1439:0] got       [0:GOT_LIMIT-1];
  longint        got_first [0:GOT_LIMIT-1];
  int            got_count = 0;
  int            starts = 0;
  longint        start_cycle = 0;
  logic [1439:0] assembling = '0;
  int            next_beat = 0;
  bit            monitor_on = 1'b0;
  int            core_low = 0;
  logic          last_valid = 1'b0;
  logic          last_ready = 1'b0;
  logic [79:0]   last_data = '0;
  logic [4:0]    last_beat = '0;

  always @(posedge clk_core) begin
    cycle++;
    if (!rst_core_n) begin
      if (core_low < 1000) core_low++;
    end else begin
      core_low = 0;
    end
    if (monitor_on) watch_kernels();
  end

  task automatic watch_kernels();
    if (!rst_core_n || core_low > 0) begin
      // a kernel in flight is lost with the core's reset
      next_beat  = 0;
      last_valid = 1'b0;
      if (core_low > 6 && krn_valid !== 1'b0) error("krn_valid is not low during a core reset");
      return;
    end
    if ($isunknown(krn_valid)) begin
      error("krn_valid is unknown");
      return;
    end
    if (last_valid && !last_ready) begin
      if (krn_valid !== 1'b1) error($sformatf("krn_valid fell before beat %0d transferred", last_beat));
      else if (krn_data !== last_data || krn_beat !== last_beat)
        error($sformatf("krn_data or krn_beat changed during a stall at beat %0d", last_beat));
    end
    if (krn_valid) begin
      if ($isunknown(krn_data) || $isunknown(krn_beat)) error("krn_data or krn_beat unknown while krn_valid");
      else if (int'(krn_beat) != next_beat) error($sformatf("krn_beat %0d where beat %0d was due", krn_beat, next_beat));
      if (krn_ready === 1'b1) begin
        assembling[80 * next_beat +: 80] = krn_data;
        if (next_beat == 0) begin
          starts++;
          start_cycle = cycle;
        end
        next_beat++;
        if (next_beat == BEATS) begin
          if (got_count < GOT_LIMIT) begin
            got[got_count]       = assembling;
            got_first[got_count] = start_cycle;
          end
          got_count++;
          next_beat = 0;
        end
      end
    end
    last_valid = krn_valid;
    last_ready = krn_ready;
    last_data  = krn_data;
    last_beat  = krn_beat;
  endtask

  // --------------------------------------------------------------------------
  // Kernel comparison
  // --------------------------------------------------------------------------
  function automatic bit same_kernel(int index, int kernel);
    for (int beat = 0; beat < BEATS; beat++)
      if (got[index][80 * beat +: 80] !== kmem[BEATS * kernel + beat]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string weight_text(logic [19:0] weight);
    return $sformatf("%0d", $signed(weight));
  endfunction

  task automatic show_mismatch(int index, int kernel, string what);
    for (int weight = 0; weight < 72; weight++) begin
      logic [19:0] seen, wanted;
      seen   = got[index][20 * weight +: 20];
      wanted = kmem[BEATS * kernel + weight / 4][20 * (weight % 4) +: 20];
      if (seen !== wanted) begin
        error($sformatf("%s: kernel received %0d (first beat at cycle %0d) differs from the model at krn_data weight %0d (reader %0d tap %0d, beat %0d): %s against %s",
                        what, index, got_first[index], weight, weight / 36, weight % 36, weight / 4,
                        weight_text(seen), weight_text(wanted)));
        return;
      end
    end
  endtask

  // got[from ...] must be exactly the sequence, and nothing more
  task automatic expect_sequence(int from, int series, string what);
    int count = seq_count(series);
    if (got_count - from != count) error($sformatf("%s: %0d kernels received, the model has %0d", what, got_count - from, count));
    for (int index = 0; index < count && from + index < got_count; index++)
      if (!same_kernel(from + index, seq_first(series) + index)) begin
        show_mismatch(from + index, seq_first(series) + index, $sformatf("%s update %0d", what, index + 1));
        return;
      end
  endtask

  // number of leading kernels from got[from] that equal the sequence's
  function automatic int prefix_length(int from, int series, int limit);
    int length = 0;
    while (length < seq_count(series) && from + length < limit && same_kernel(from + length, seq_first(series) + length))
      length++;
    return length;
  endfunction

  // every kernel from got[from] is a complete kernel of the model, in
  // increasing update order, and the last one is the model's final kernel
  task automatic expect_subsequence(int from, int series, string what);
    int next = 0;
    int count = seq_count(series);
    if (got_count == from) begin
      error($sformatf("%s: no kernel received", what));
      return;
    end
    for (int index = from; index < got_count; index++) begin
      int found = -1;
      for (int update = next; update < count && found < 0; update++)
        if (same_kernel(index, seq_first(series) + update)) found = update;
      if (found < 0) begin
        error($sformatf("%s: kernel received %0d (first beat at cycle %0d) is no complete kernel of the model after update %0d",
                        what, index, got_first[index], next));
        return;
      end
      next = found + 1;
    end
    if (next != count) error($sformatf("%s: the last kernel received is that of update %0d, the model ends at %0d", what, next, count));
  endtask

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------
  bit apb_lock = 1'b0;
  int apb_waits = 0;
  bit apb_aborted = 1'b0;
  int apb_done_index = 0;
  realtime apb_done_time = 0.0;
  logic [2:0] prot_count = '0;

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                     output logic [31:0] rdata, output logic slverr, input bit may_wait = 1'b0, input bit hold = 1'b0);
    int waits = 0;
    while (apb_lock) @(negedge pclk);
    apb_lock = 1'b1;
    apb_aborted = 1'b0;
    @(negedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= write ? data : next_noise();
    apb_pstrb   <= write ? strobe : 4'b0000;
    apb_pprot   <= prot_count++;
    @(negedge pclk);
    apb_penable <= 1'b1;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        apb_aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        apb_done_index = play_index;
        apb_done_time = $realtime;
        break;
      end
      if (apb_pready !== 1'b0) error($sformatf("apb_pready unknown in a transfer to %03h", address));
      waits++;
      if (waits > 400) fatal($sformatf("apb_pready stayed low for 400 pclk cycles at %03h", address));
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    apb_waits = waits;
    if (!apb_aborted) begin
      if ($isunknown(apb_pslverr)) error($sformatf("apb_pslverr unknown at %03h", address));
      if (!write && apb_pslverr === 1'b0 && $isunknown(apb_prdata)) error($sformatf("apb_prdata unknown at %03h", address));
      if (waits > 0 && !may_wait) error($sformatf("%0d wait states at %03h outside reset", waits, address));
    end
    if (!hold || apb_aborted) begin
      @(negedge pclk);
      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
    end
    apb_lock = 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                           input bit expect_error = 1'b0, input bit may_wait = 1'b0, input bit hold = 1'b0);
    logic [31:0] unused;
    logic slverr;
    apb(1'b1, address, data, strobe, unused, slverr, may_wait, hold);
    if (!apb_aborted && slverr !== expect_error)
      error($sformatf("write of %08h to %03h (strobes %b): PSLVERR %b, expected %b", data, address, strobe, slverr, expect_error));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0,
                          input bit may_wait = 1'b0);
    logic slverr;
    apb(1'b0, address, 32'h0, 4'h0, data, slverr, may_wait);
    if (!apb_aborted && slverr !== expect_error)
      error($sformatf("read of %03h: PSLVERR %b, expected %b", address, slverr, expect_error));
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_reg(address, value);
    if (value !== expected) error($sformatf("%s: register %03h reads %08h, expected %08h", what, address, value, expected));
  endtask

  // --------------------------------------------------------------------------
  // Configuration shadow
  // --------------------------------------------------------------------------
  logic [31:0] shadow_lambda = 32'd8;
  logic [31:0] shadow_decim  = 32'd1024;
  logic [31:0] shadow_skew   = 32'd0;
  logic [31:0] shadow_delta  = 32'h0040_0000;
  logic [31:0] shadow_hold   = 32'd0;

  task automatic reset_shadow();
    shadow_lambda = 32'd8;
    shadow_decim  = 32'd1024;
    shadow_skew   = 32'd0;
    shadow_delta  = 32'h0040_0000;
    shadow_hold   = 32'd0;
  endtask

  task automatic set_lambda(input logic [31:0] value);
    write_reg(A_LAMBDA, value);
    shadow_lambda = value;
  endtask

  task automatic set_decim(input logic [31:0] value);
    write_reg(A_DECIM, value);
    shadow_decim = value;
  endtask

  task automatic set_skew(input logic [31:0] value);
    write_reg(A_SKEW, value);
    shadow_skew = value;
  endtask

  task automatic set_delta(input logic [31:0] value);
    write_reg(A_DELTA, value);
    shadow_delta = value;
  endtask

  task automatic set_hold(input logic [31:0] value);
    write_reg(A_HOLD, value);
    shadow_hold = {31'd0, value[0]};
  endtask

  // writes only what differs from the registers
  task automatic configure(input int experiment);
    if (shadow_lambda != field(experiment, F_LAMBDA)) set_lambda(field(experiment, F_LAMBDA));
    if (shadow_decim != field(experiment, F_DECIM)) set_decim(field(experiment, F_DECIM));
    if (shadow_skew != field(experiment, F_SKEW)) set_skew(field(experiment, F_SKEW));
    if (shadow_delta != field(experiment, F_DELTA)) set_delta(field(experiment, F_DELTA));
  endtask

  task automatic expect_configured(input int experiment);
    if (shadow_lambda != field(experiment, F_LAMBDA) || shadow_decim != field(experiment, F_DECIM)
        || shadow_skew != field(experiment, F_SKEW) || shadow_delta != field(experiment, F_DELTA))
      fatal($sformatf("the bench's configuration does not match experiment %0d of the vectors", experiment));
    expect_reg(A_LAMBDA, shadow_lambda, "configuration");
    expect_reg(A_DECIM, shadow_decim, "configuration");
    expect_reg(A_SKEW, shadow_skew, "configuration");
    expect_reg(A_DELTA, shadow_delta, "configuration");
    expect_reg(A_HOLD, shadow_hold, "configuration");
  endtask

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  logic [31:0] status = '0;

  // PEAK of a status copy is held to the LEVEL of every earlier copy since
  // the last clear. The copy takes PEAK one cycle behind its own LEVEL, so
  // within one copy it may lie one below. Reads of one copy return the same
  // copied fields, so a change of those fields marks a newer copy. Only the
  // first bad read is reported, so that the later checks of a run still
  // show.
  localparam logic [31:0] COPY_FIELDS = 32'h7F7F_3F23;

  bit          peak_watch = 1'b0;
  logic [31:0] copy_last = '1;
  int          level_last = 0;
  int          level_earlier = 0;
  int          peak_last = 0;

  task automatic watch_peak();
    int level = int'(status[22:16]);
    int peak = int'(status[30:24]);
    string fault = "";
    if ((status & COPY_FIELDS) !== copy_last) begin
      if (level_last > level_earlier) level_earlier = level_last;
      copy_last  = status & COPY_FIELDS;
      level_last = level;
    end
    if (peak < level_earlier) fault = $sformatf("STATUS PEAK %0d below the LEVEL %0d of an earlier status copy", peak, level_earlier);
    else if (peak + 1 < level) fault = $sformatf("STATUS PEAK %0d more than one below its own LEVEL %0d", peak, level);
    else if (peak < peak_last) fault = $sformatf("STATUS PEAK fell from %0d to %0d without a clear", peak_last, peak);
    peak_last = peak;
    if (fault != "") begin
      if (peak_misses == 0) error(fault);
      peak_misses++;
    end
  endtask

  task automatic read_status();
    read_reg(A_STATUS, status);
    if (status[22:16] > 7'd64) error($sformatf("STATUS LEVEL %0d above 64", status[22:16]));
    if (status[30:24] > 7'd64) error($sformatf("STATUS PEAK %0d above 64", status[30:24]));
    if (peak_watch) watch_peak();
  endtask

  task automatic wait_status(input int bit_index, input bit value, input int limit, input string what);
    int polls = 0;
    read_status();
    while (status[bit_index] !== value) begin
      polls++;
      if (polls > limit) fatal($sformatf("%s: STATUS bit %0d stayed %b (STATUS %08h)", what, bit_index, status[bit_index], status));
      read_status();
    end
  endtask

  // Commands and configuration acknowledged, then a fresh status copy
  // without BUSY. The copy is renewed every 18 pclk cycles, so the wait of
  // 64 cycles skips any copy taken before the acknowledge.
  task automatic settle(input bit valid, input string what);
    wait_status(S_CMD_PEND, 1'b0, 400, {what, ": command"});
    wait_status(S_CFG_PEND, 1'b0, 400, {what, ": configuration"});
    repeat (64) @(posedge pclk);
    wait_status(S_BUSY, 1'b0, 2000, {what, ": BUSY"});
    if (status[S_P_VALID] !== valid) begin
      wait_status(S_P_VALID, valid, 400, {what, ": P_VALID"});
      wait_status(S_BUSY, 1'b0, 2000, {what, ": BUSY"});
    end
  endtask

  task automatic init_engine(input string what);
    write_reg(A_CTRL, 32'h1);
    settle(1'b1, what);
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // waits for a kernel count, then for quiet on the stream
  task automatic drain(input int target, input int limit, input string what);
    int waited = 0;
    while (got_count < target) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        error($sformatf("%s: %0d kernels after %0d cycles, %0d expected", what, got_count, limit, target));
        return;
      end
    end
    cycles(400);
  endtask

  // waits until no kernel has started for quiet cycles
  task automatic quiet(input int quiet_cycles, input int limit, input string what);
    int last = starts;
    int still = 0;
    int waited = 0;
    while (still < quiet_cycles) begin
      cycles(1);
      waited++;
      if (starts != last || next_beat != 0) begin
        last  = starts;
        still = 0;
      end else begin
        still++;
      end
      if (waited > limit) fatal($sformatf("%s: the kernel stream never went quiet", what));
    end
  endtask

  task automatic check_counters(input int updates, input int windows, input int windows_before, input int drops,
                                input int flags, input string what);
    logic [31:0] value;
    settle(1'b1, what);
    if (status[13:8] !== flags[5:0]) error($sformatf("%s: STATUS sticky flags %06b, the model has %06b", what, status[13:8], flags[5:0]));
    if (status[S_HELD] !== shadow_hold[0]) error($sformatf("%s: STATUS HELD %b with HOLD at %0d", what, status[S_HELD], shadow_hold[0]));
    if (status[22:16] > 7'd1) error($sformatf("%s: STATUS LEVEL %0d after the stream drained", what, status[22:16]));
    if (status[30:24] < status[22:16]) error($sformatf("%s: STATUS PEAK %0d below LEVEL %0d", what, status[30:24], status[22:16]));
    if (windows > 0 && status[30:24] == 7'd0) error($sformatf("%s: STATUS PEAK 0 after %0d windows were written", what, windows));
    read_reg(A_UPDATES, value);
    if (value != updates) error($sformatf("%s: UPDATES %0d, expected %0d", what, value, updates));
    read_reg(A_WINDOWS, value);
    if (value - windows_before != windows) error($sformatf("%s: WINDOWS rose by %0d, expected %0d", what, value - windows_before, windows));
    read_reg(A_DROPS, value);
    if (value != drops) error($sformatf("%s: DROPS %0d, expected %0d", what, value, drops));
  endtask

  function automatic int bound_cycles();
    return 648 / lanes + 42;
  endfunction

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  task automatic check_id(input bit may_wait);
    logic [31:0] value;
    read_reg(A_ID, value, 1'b0, may_wait);
    if (value[31:8] !== 24'hC1D0_03) error($sformatf("ID reads %08h", value));
    lanes = int'(value[7:0]);
    if (!(lanes inside {3, 4, 6, 12})) fatal($sformatf("ID gives %0d lanes", lanes));
    $display("FIGURE lanes %0d", lanes);
  endtask

  task automatic power_up();
    rst_core_n = 1'b0;
    presetn = 1'b0;
    #100.3;
    rst_core_n = 1'b1;
    #30.0;
    presetn = 1'b1;
    @(posedge clk_core);
    monitor_on = 1'b1;
    repeat (8) @(posedge pclk);
    check_id(1'b0);
    wait_status(S_CORE_READY, 1'b1, 400, "power-up");
  endtask

  task automatic core_reset(input real hold_ns);
    rst_core_n = 1'b0;
    #(hold_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic expect_reset_values(input string what);
    expect_reg(A_CTRL, 32'h0, what);
    expect_reg(A_LAMBDA, 32'd8, what);
    expect_reg(A_DECIM, 32'd1024, what);
    expect_reg(A_SKEW, 32'h0, what);
    expect_reg(A_DELTA, 32'h0040_0000, what);
    expect_reg(A_HOLD, 32'h0, what);
    read_status();
    if (status[S_CMD_PEND] !== 1'b0 || status[S_CFG_PEND] !== 1'b0) error($sformatf("%s: STATUS %08h has a pending transfer after the APB reset", what, status));
    reset_shadow();
  endtask

  // --------------------------------------------------------------------------
  // Run building blocks
  // --------------------------------------------------------------------------
  task automatic simple(input int experiment, input string what);
    configure(experiment);
    expect_configured(experiment);
    init_engine(what);
    stream_after_init(experiment, what);
  endtask

  // plays one experiment's stream on the P of an init already made
  task automatic stream_after_init(input int experiment, input string what);
    logic [31:0] windows_before;
    int from;
    read_reg(A_WINDOWS, windows_before);
    from = got_count;
    play(experiment);
    drain(from + field(experiment, F_UPDATES), 40000, what);
    check_counters(field(experiment, F_UPDATES), field(experiment, F_WINDOWS), windows_before, 0,
                   field(experiment, F_FLAGS), what);
    expect_sequence(from, field(experiment, F_SEQ), what);
  endtask

  // Windows of zero decisions and targets, each one fill of valid cycles
  // ended by a break. The engine is kept within 16 windows of the stream,
  // and the last update of the growth waits for the experiment's first
  // window, whose x it needs.
  task automatic grow(input int experiment, input int count, input string what);
    int skew = field(experiment, F_SKEW);
    int longest = (skew[5:0] > skew[13:8]) ? int'(skew[5:0]) : int'(skew[13:8]);
    int fill = (12 + longest + 3) / 4;
    int base = starts;
    int waited;
    for (int window = 0; window < count; window++) begin
      waited = 0;
      while (starts - base + 16 < window) begin
        cycles(1);
        if (++waited > 4 * bound_cycles()) fatal($sformatf("%s: no update started for growth window %0d", what, window));
      end
      @(posedge clk_core);
      zero_valid = 1'b1;
      repeat (fill) @(posedge clk_core);
      zero_valid = 1'b0;
      @(posedge clk_core);
    end
    waited = 0;
    while (starts - base + 1 < count) begin
      cycles(1);
      if (++waited > 40 * bound_cycles()) fatal($sformatf("%s: %0d of %0d growth updates started", what, starts - base, count - 1));
    end
  endtask

  // init, growth windows, then the experiment's stream; the growth leaves
  // the weights at zero
  task automatic grown(input int experiment, input string what);
    logic [31:0] windows_before;
    int from;
    int growth = field(experiment, F_VALUE);
    configure(experiment);
    expect_configured(experiment);
    init_engine(what);
    read_reg(A_WINDOWS, windows_before);
    from = got_count;
    grow(experiment, growth, what);
    play(experiment);
    drain(from + field(experiment, F_UPDATES), 40000, what);
    check_counters(field(experiment, F_UPDATES), field(experiment, F_WINDOWS), windows_before, 0,
                   field(experiment, F_FLAGS), what);
    for (int index = from; index < from + growth && index < got_count; index++)
      if (got[index] !== '0) begin
        error($sformatf("%s: kernel %0d of %0d growth windows is not zero", what, index - from + 1, growth));
        break;
      end
    if (got_count >= from + growth) expect_sequence(from + growth, field(experiment, F_SEQ), what);
  endtask

  // exactly one candidate sequence equals everything received since from
  task automatic expect_one_candidate(input int from, input int experiment, output int chosen, input string what);
    int hits = 0;
    chosen = -1;
    for (int candidate = 0; candidate < field(experiment, F_SEQS); candidate++) begin
      int series = field(experiment, F_SEQ) + candidate;
      if (got_count - from == seq_count(series) && prefix_length(from, series, got_count) == seq_count(series)) begin
        hits++;
        chosen = candidate;
      end
    end
    if (hits != 1) begin
      error($sformatf("%s: %0d candidate sequences of the model match the %0d kernels received, exactly one must", what, hits, got_count - from));
      show_mismatch(from + prefix_length(from, field(experiment, F_SEQ), got_count), seq_first(field(experiment, F_SEQ))
                    + prefix_length(from, field(experiment, F_SEQ), got_count), {what, " against the first candidate"});
    end
  endtask

  // --------------------------------------------------------------------------
  // Status poller
  // --------------------------------------------------------------------------
  bit poll_on = 1'b0;
  bit poll_pause = 1'b0;
  bit poll_done = 1'b1;
  bit config_moving = 1'b0;
  bit held_allowed = 1'b0;
  int level_max = 0;
  int busy_reads = 0;
  logic [31:0] updates_seen = '0;
  logic [31:0] windows_seen = '0;
  logic [31:0] drops_seen = '0;

  task automatic poller(input bit expect_no_drops);
    logic [31:0] value;
    int earlier;
    poll_done = 1'b0;
    updates_seen = '0;
    windows_seen = '0;
    drops_seen = '0;
    level_max = 0;
    busy_reads = 0;
    while (poll_on) begin
      wait (!poll_pause);
      read_status();
      if (int'(status[22:16]) > level_max) level_max = int'(status[22:16]);
      if (status[S_BUSY] === 1'b1) busy_reads++;
      if (status[S_P_VALID] !== 1'b1 || status[S_CORE_READY] !== 1'b1 || status[S_CMD_PEND] !== 1'b0
          || (status[S_CFG_PEND] !== 1'b0 && !config_moving))
        error($sformatf("STATUS %08h while streaming, P_VALID and CORE_READY high and nothing pending expected", status));
      if (status[S_HELD] !== 1'b0 && !held_allowed) error($sformatf("STATUS %08h shows HELD while streaming without HOLD", status));
      earlier = starts;
      read_reg(A_UPDATES, value);
      if (value < updates_seen) error($sformatf("UPDATES fell from %0d to %0d", updates_seen, value));
      if (int'(value) > starts + 1) error($sformatf("UPDATES reads %0d with %0d kernels started", value, starts));
      if (int'(value) + 4 < earlier) error($sformatf("UPDATES reads %0d with %0d kernels started before the read", value, earlier));
      updates_seen = value;
      read_reg(A_WINDOWS, value);
      if (value < windows_seen) error($sformatf("WINDOWS fell from %0d to %0d", windows_seen, value));
      windows_seen = value;
      read_reg(A_DROPS, value);
      if (expect_no_drops && value != 0) error($sformatf("DROPS reads %0d in a run without overflow", value));
      if (value < drops_seen) error($sformatf("DROPS fell from %0d to %0d", drops_seen, value));
      drops_seen = value;
      repeat (6) @(negedge pclk);
    end
    poll_done = 1'b1;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Sustained workload and update interval
  // --------------------------------------------------------------------------
  task automatic run_workload();
    logic [31:0] windows_before;
    int from, worst, count;
    configure(0);
    expect_configured(0);
    init_engine("workload");
    read_reg(A_WINDOWS, windows_before);
    from = got_count;
    count = field(0, F_UPDATES);
    poll_on = 1'b1;
    fork
      poller(1'b1);
      begin
        play(0);
        drain(from + count, 20000, "workload");
        poll_on = 1'b0;
      end
    join
    expect_sequence(from, field(0, F_SEQ), "workload");

    // steady state from the third update on, with krn_ready high throughout
    worst = 0;
    for (int index = from + 2; index + 1 < from + count && index + 1 < got_count; index++)
      if (got_first[index + 1] - got_first[index] > worst) worst = int'(got_first[index + 1] - got_first[index]);
    $display("FIGURE update_cycles %0d", worst);
    note($sformatf("longest update interval %0d cycles, bound %0d at %0d lanes", worst, bound_cycles(), lanes));
    if (windows_seen != field(0, F_WINDOWS)) error($sformatf("WINDOWS read %0d during the run, %0d windows sent", windows_seen, field(0, F_WINDOWS)));
    if (busy_reads == 0) error("BUSY never read high while the engine ran");
    check_counters(count, field(0, F_WINDOWS), windows_before, 0, field(0, F_FLAGS), "workload");
  endtask

  // --------------------------------------------------------------------------
  // Init, prime and the first updates at m = 6 and m = 12
  // --------------------------------------------------------------------------
  task automatic run_init_prime();
    logic [31:0] value;
    read_status();
    if (status[S_P_VALID] !== 1'b0) error("P_VALID set before the first init");
    simple(0, "init and prime at m = 6");
    simple(1, "init and prime at m = 12");
    read_reg(A_UPDATES, value);
    init_engine("second init");
    read_reg(A_UPDATES, value);
    if (value != 0) error($sformatf("UPDATES %0d after init", value));
    cycles(300);
    if (starts != seq_count(field(0, F_SEQ)) + seq_count(field(1, F_SEQ))) error("a kernel appeared after an init without windows");
    hold_across_init(2);
    delta_bound();
    full_scale(4);
    full_scale(5);
  endtask

  // DELTA takes values up to 0.25, the largest that keeps u inside Q1.17,
  // and refuses every larger one
  task automatic delta_bound();
    set_delta(32'h003F_FFFF);
    expect_reg(A_DELTA, 32'h003F_FFFF, "DELTA just below its bound");
    set_delta(32'h0040_0000);
    expect_reg(A_DELTA, 32'h0040_0000, "DELTA at its bound");
    rejected(A_DELTA, 32'h0040_0001, 4'hF, "DELTA one LSB above its bound");
    rejected(A_DELTA, 32'h00C0_0000, 4'hF, "DELTA of 0.75");
    rejected(A_DELTA, 32'h0100_0000, 4'hF, "DELTA of 1.0");
  endtask

  // Full-scale decisions at the largest delta: kernels against the model,
  // no sticky flag, and the final kernel within the plan's bound of least
  // squares over the same windows (sequence VALUE, bound VALUE2 in LSBs)
  task automatic full_scale(input int experiment);
    int distance = 0;
    int farthest = 0;
    int fit_first = BEATS * seq_first(field(experiment, F_VALUE));
    string what = $sformatf("full-scale decisions at delta %08h and m = %0d", field(experiment, F_DELTA), field(experiment, F_LAMBDA));
    simple(experiment, what);
    if (status[13:8] !== 6'b0) error($sformatf("%s: STATUS sticky flags %06b, none may be set", what, status[13:8]));
    if (got_count == 0 || got_count > GOT_LIMIT) fatal($sformatf("%s: no final kernel held", what));
    for (int weight = 0; weight < 72; weight++) begin
      int seen = int'($signed(got[got_count - 1][20 * weight +: 20]));
      int fit = int'($signed(kmem[fit_first + weight / 4][20 * (weight % 4) +: 20]));
      int gap = (seen > fit) ? seen - fit : fit - seen;
      if (gap > distance) begin
        distance = gap;
        farthest = weight;
      end
    end
    note($sformatf("%s: the final kernel lies %0d LSB from least squares, at reader %0d tap %0d", what, distance,
                   farthest / 36, farthest % 36));
    if (distance > field(experiment, F_VALUE2))
      error($sformatf("%s: the final kernel lies %0d LSB from least squares at reader %0d tap %0d, bound %0d", what, distance,
                      farthest / 36, farthest % 36, field(experiment, F_VALUE2)));
  endtask

  // HOLD set with the queue empty, then init, samples while held, and the
  // stream after the release, whose first window takes the prime pass
  task automatic hold_across_init(input int experiment);
    logic [31:0] windows_before, value;
    int earlier;
    string what = "init while HOLD is 1";
    configure(experiment);
    set_hold(32'h1);
    settle(1'b1, what);
    if (status[S_HELD] !== 1'b1) error($sformatf("%s: STATUS HELD low with HOLD at 1", what));
    expect_configured(experiment);
    init_engine(what);
    read_reg(A_WINDOWS, windows_before);
    earlier = starts;
    play(experiment);
    cycles(300);
    settle(1'b1, what);
    if (status[S_HELD] !== 1'b1) error($sformatf("%s: STATUS HELD low with HOLD at 1", what));
    if (status[22:16] !== 7'd0) error($sformatf("%s: LEVEL %0d after samples while held", what, status[22:16]));
    read_reg(A_WINDOWS, value);
    if (value != windows_before) error($sformatf("%s: WINDOWS rose by %0d while held, the stream gives %0d", what,
                                                 value - windows_before, field(experiment, F_WINDOWS)));
    read_reg(A_DROPS, value);
    if (value != 0) error($sformatf("%s: DROPS %0d while held", what, value));
    if (starts != earlier) error($sformatf("%s: a kernel was sent while held", what));
    set_hold(32'h0);
    settle(1'b1, {what, ", released"});
    if (status[S_HELD] !== 1'b0) error($sformatf("%s: STATUS HELD high with HOLD at 0", what));
    stream_after_init(experiment + 1, {what, ", then the stream after the release"});
  endtask

  // --------------------------------------------------------------------------
  // m written at offsets within a pass
  // --------------------------------------------------------------------------
  task automatic run_lambda();
    for (int experiment = 0; experiment < plan[0]; experiment++) begin
      logic [31:0] windows_before;
      int from, base, chosen;
      string what = $sformatf("m %0d to %0d written %0d cycles after kernel %0d",
                              field(experiment, F_LAMBDA), field(experiment, F_VALUE), field(experiment, F_OFFSET), field(experiment, F_AFTER));
      configure(experiment);
      expect_configured(experiment);
      init_engine(what);
      read_reg(A_WINDOWS, windows_before);
      from = got_count;
      base = starts;
      fork
        play(experiment);
        begin
          wait (starts >= base + field(experiment, F_AFTER));
          cycles(field(experiment, F_OFFSET));
          set_lambda(field(experiment, F_VALUE));
        end
      join
      drain(from + field(experiment, F_UPDATES), 20000, what);
      expect_one_candidate(from, experiment, chosen, what);
      if (chosen >= 0) begin
        note($sformatf("%s: the new m applied from update %0d", what, field(experiment, F_AFTER) + 1 + chosen));
        check_counters(field(experiment, F_UPDATES), field(experiment, F_WINDOWS), windows_before, 0,
                       seq_flags(field(experiment, F_SEQ) + chosen), what);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Skews, decimation and gaps in smp_valid
  // --------------------------------------------------------------------------
  task automatic run_windows();
    simple(0, "skews 0 and 63, decimation 64, gaps");
    simple(1, "skews 63 and 0, decimation 65532");
    simple(2, "skews 5 and 2, decimation 68, gaps");
    hold_while_streaming(3);
    hold_sweep(4);
    hold_wait_sweep(4 + 1 + field(4, F_AFTER));
  endtask

  // --------------------------------------------------------------------------
  // HOLD set and cleared while streaming
  // --------------------------------------------------------------------------
  // HOLD is set at stream cycle OFFSET, after window AFTER, cleared at
  // VALUE and written unchanged at VALUE2. Candidate k of the plan is the
  // release taking effect in stream cycle VALUE + MINIMUM + k.
  task automatic hold_while_streaming(input int experiment);
    logic [31:0] windows_before, windows_held, value;
    int from, chosen, release_done, release_cycle;
    string what = "HOLD set and cleared while streaming";
    configure(experiment);
    expect_configured(experiment);
    init_engine(what);
    read_reg(A_WINDOWS, windows_before);
    from = got_count;
    fork
      play(experiment);
      begin
        wait (play_active && play_index >= field(experiment, F_OFFSET));
        set_hold(32'h1);

        // the queued updates complete, then the last window waits
        settle(1'b1, {what, ", held"});
        quiet(200, 4000, what);
        if (status[S_HELD] !== 1'b1) error($sformatf("%s: STATUS HELD low with HOLD at 1", what));
        if (status[22:16] > 7'd1) error($sformatf("%s: LEVEL %0d with the engine idle", what, status[22:16]));
        if (got_count - from != field(experiment, F_AFTER) - 1)
          error($sformatf("%s: %0d kernels while held, the %0d windows before the hold give %0d", what,
                          got_count - from, field(experiment, F_AFTER), field(experiment, F_AFTER) - 1));
        read_reg(A_WINDOWS, windows_held);
        if (windows_held - windows_before != field(experiment, F_AFTER))
          error($sformatf("%s: WINDOWS rose by %0d before the hold, expected %0d", what, windows_held - windows_before, field(experiment, F_AFTER)));

        // samples that would give windows pass while held
        cycles(400);
        read_reg(A_WINDOWS, value);
        if (value != windows_held) error($sformatf("%s: WINDOWS went from %0d to %0d while held", what, windows_held, value));
        read_reg(A_DROPS, value);
        if (value != 0) error($sformatf("%s: DROPS %0d while held", what, value));
        if (got_count - from != field(experiment, F_AFTER) - 1) error($sformatf("%s: a kernel was sent while held and idle", what));
        if (play_index + 40 > field(experiment, F_VALUE)) fatal($sformatf("%s: the checks while held ran to stream cycle %0d", what, play_index));

        wait (play_index >= field(experiment, F_VALUE));
        set_hold(32'h0);
        release_done = apb_done_index;

        // reserved bits only, so HOLD stays 0 and capture must not break
        wait (play_index >= field(experiment, F_VALUE2));
        write_reg(A_HOLD, 32'hFFFF_FFFE);
      end
    join
    drain(from + field(experiment, F_UPDATES), 20000, what);
    expect_one_candidate(from, experiment, chosen, what);
    if (chosen >= 0) begin
      release_cycle = field(experiment, F_VALUE) + field(experiment, F_MINIMUM) + chosen;
      note($sformatf("%s: the release took effect in stream cycle %0d, %0d after its write completed", what, release_cycle,
                     release_cycle - release_done));
      check_counters(field(experiment, F_UPDATES), field(experiment, F_WINDOWS), windows_before, 0,
                     seq_flags(field(experiment, F_SEQ) + chosen), what);
    end
  endtask

  // --------------------------------------------------------------------------
  // HOLD swept across a window take
  // --------------------------------------------------------------------------
  // The sweep starts held, and the AFTER experiments that follow it are its
  // pulses: HOLD = 0 at stream cycle OFFSET, HOLD = 1 at VALUE, then DECIM
  // of the next pulse while held. The set reaches capture VALUE2 cycles
  // after the segment's second window falls due only if every HOLD write
  // takes equally long to arrive, so each must complete at the same time
  // after its stream cycle, which fixes its phase against clk_core. Times
  // are rounded down to whole picoseconds after half a picosecond is added,
  // since a cast of a time a hair off its picosecond can tip either way.
  longint hold_lead_ps = -1;

  task automatic phased_write(input int stream_cycle, input logic [11:0] address, input logic [31:0] value, input string what);
    longint start_ps, lead_ps;
    wait (play_active && play_index >= stream_cycle);
    start_ps = longint'($floor($realtime * 1000.0 + 0.5));
    if (play_index != stream_cycle) fatal($sformatf("%s: the write to %03h due at stream cycle %0d started at %0d", what, address, stream_cycle, play_index));
    if (address == A_HOLD) set_hold(value);
    else if (address == A_DECIM) set_decim(value);
    else fatal($sformatf("%s: no phased write to %03h", what, address));
    lead_ps = longint'($floor(apb_done_time * 1000.0 + 0.5)) - start_ps;
    if (hold_lead_ps < 0) hold_lead_ps = lead_ps;
    else if (lead_ps != hold_lead_ps)
      fatal($sformatf("%s: the write to %03h at stream cycle %0d completed %0d ps after it, the first one %0d ps, so they meet pclk in different phases",
                      what, address, stream_cycle, lead_ps, hold_lead_ps));
  endtask

  task automatic hold_sweep(input int experiment);
    logic [31:0] windows_before, windows_read, value;
    int from;
    string what = "HOLD swept across a window take";
    configure(experiment);
    expect_configured(experiment);
    init_engine(what);
    set_hold(32'h1);
    settle(1'b1, {what, ", held"});
    if (status[S_HELD] !== 1'b1) error($sformatf("%s: STATUS HELD low with HOLD at 1", what));
    read_reg(A_WINDOWS, windows_before);
    windows_read = windows_before;
    from = got_count;
    hold_lead_ps = -1;
    fork
      play(experiment);
      for (int pulse = 0; pulse < field(experiment, F_AFTER); pulse++) begin
        int row = experiment + 1 + pulse;
        phased_write(field(row, F_OFFSET), A_HOLD, 32'h0, what);
        phased_write(field(row, F_VALUE), A_HOLD, 32'h1, what);

        // the next decimation, then the segment's windows once the status
        // copy has caught up
        wait (play_index >= field(row, F_VALUE) + 60);
        if (pulse + 1 < field(experiment, F_AFTER)) set_decim(field(row + 1, F_DECIM));
        wait (play_index >= field(row, F_VALUE) + 300);
        read_reg(A_WINDOWS, value);
        if (value - windows_read != field(row, F_WINDOWS))
          error($sformatf("%s: pulse %0d, set %0d cycles after the second window falls due: WINDOWS rose by %0d, the model has %0d",
                          what, pulse, field(row, F_VALUE2), value - windows_read, field(row, F_WINDOWS)));
        windows_read = value;
        read_status();
        if (status[S_HELD] !== 1'b1) error($sformatf("%s: pulse %0d, STATUS HELD low with HOLD at 1", what, pulse));
        if (play_index + 150 > field(row, F_OFFSET) + field(experiment, F_VALUE) + field(experiment, F_VALUE2))
          fatal($sformatf("%s: the checks of pulse %0d ran to stream cycle %0d", what, pulse, play_index));
      end
    join
    set_hold(32'h0);
    drain(from + field(experiment, F_UPDATES), 20000, what);
    expect_sequence(from, field(experiment, F_SEQ), what);
    check_counters(field(experiment, F_UPDATES), field(experiment, F_WINDOWS), windows_before, 0, field(experiment, F_FLAGS), what);
    note($sformatf("%s: %0d pulses, each HOLD write completed %0d ps after its stream cycle", what, field(experiment, F_AFTER), hold_lead_ps));
  endtask

  // --------------------------------------------------------------------------
  // HOLD set while a window waits two cycles for the queue port
  // --------------------------------------------------------------------------
  // Each pulse releases HOLD at stream cycle OFFSET, writes DECIM = VALUE2 the
  // sweep's VALUE2 cycles later and sets HOLD at VALUE, all in one phase of
  // pclk. The segment's last window falls due AFTER cycles before the set
  // arrives, and it waits a second cycle when the read that follows an
  // update pass falls in the cycle after its take. MINIMUM gives the
  // cycles from the segment's first take to the first such read for which
  // this happens.
  task automatic hold_wait_sweep(input int experiment);
    logic [31:0] windows_before, windows_read, value;
    int from;
    string what = "HOLD set while a window may wait two cycles";
    configure(experiment);
    expect_configured(experiment);
    init_engine(what);
    set_hold(32'h1);
    settle(1'b1, {what, ", held"});
    if (status[S_HELD] !== 1'b1) error($sformatf("%s: STATUS HELD low with HOLD at 1", what));
    read_reg(A_WINDOWS, windows_before);
    windows_read = windows_before;
    from = got_count;
    hold_lead_ps = -1;
    fork
      play(experiment);
      for (int pulse = 0; pulse < field(experiment, F_AFTER); pulse++) begin
        int row = experiment + 1 + pulse;
        phased_write(field(row, F_OFFSET), A_HOLD, 32'h0, what);
        phased_write(field(row, F_OFFSET) + field(experiment, F_VALUE2), A_DECIM, field(row, F_VALUE2), what);
        phased_write(field(row, F_VALUE), A_HOLD, 32'h1, what);

        // the next skew and decimation while held, then the segment's
        // windows once the status copy has caught up
        wait (play_index >= field(row, F_VALUE) + 40);
        if (pulse + 1 < field(experiment, F_AFTER)) begin
          set_skew(field(row + 1, F_SKEW));
          set_decim(field(row + 1, F_DECIM));
        end
        wait (play_index >= field(row, F_VALUE) + 180);
        read_reg(A_WINDOWS, value);
        if (value - windows_read != field(row, F_WINDOWS))
          error($sformatf("%s: pulse %0d, set %0d cycles after the last take, which waits two cycles if a read comes %0d cycles after the first: WINDOWS rose by %0d, the model has %0d",
                          what, pulse, field(row, F_AFTER), field(row, F_MINIMUM), value - windows_read, field(row, F_WINDOWS)));
        windows_read = value;
        read_status();
        if (status[S_HELD] !== 1'b1) error($sformatf("%s: pulse %0d, STATUS HELD low with HOLD at 1", what, pulse));
        if (pulse + 1 < field(experiment, F_AFTER) && play_index + 150 > field(row + 1, F_OFFSET))
          fatal($sformatf("%s: the checks of pulse %0d ran to stream cycle %0d", what, pulse, play_index));
      end
    join
    set_hold(32'h0);
    drain(from + field(experiment, F_UPDATES), 20000, what);
    expect_sequence(from, field(experiment, F_SEQ), what);
    check_counters(field(experiment, F_UPDATES), field(experiment, F_WINDOWS), windows_before, 0, field(experiment, F_FLAGS), what);
    note($sformatf("%s: %0d pulses, each write completed %0d ps after its stream cycle", what, field(experiment, F_AFTER), hold_lead_ps));
  endtask

  // --------------------------------------------------------------------------
  // Queue overflow
  // --------------------------------------------------------------------------
  // DROPS can be preset near all ones by a bench that wraps this one, since
  // 2^32 drops cannot be simulated. The preset is asked for while capture is
  // held, when no drop can be in flight.
  bit          drops_preset_on = 1'b0;
  bit          drops_preset_due = 1'b0;
  bit          drops_preset_done = 1'b0;
  logic [31:0] drops_preset = '0;

  task automatic preset_drops(input string what);
    drops_preset_due = 1'b1;
    fork
      wait (drops_preset_done);
      cycles(100);
    join_any
    disable fork;
    if (!drops_preset_done) fatal($sformatf("%s: no bench answered the DROPS preset", what));
    note($sformatf("%s: DROPS preset to %08h", what, drops_preset));
  endtask

  // HOLD at stream cycle OFFSET while the queue drops windows, released in
  // the gap at VALUE. The status poller runs throughout.
  task automatic hold_full_queue(input int from, input logic [31:0] windows_before, output logic [31:0] windows_held,
                                 output logic [31:0] drops_held);
    logic [31:0] drops_early, drops_still, value;
    int level_held, kernels_held;
    string what = "HOLD with the queue full";
    wait (play_active && play_index >= field(0, F_OFFSET) - 150);
    read_reg(A_DROPS, drops_early);
    wait (play_index >= field(0, F_OFFSET));
    read_reg(A_DROPS, value);
    if (value == 0 || value == drops_early) error($sformatf("%s: DROPS %0d and %0d just before the hold, the queue is not full", what, drops_early, value));
    held_allowed  = 1'b1;
    config_moving = 1'b1;
    set_hold(32'h1);
    wait_status(S_CFG_PEND, 1'b0, 400, what);
    config_moving = 1'b0;

    // a copy taken after the hold reached the core, with the poller off the
    // bus so that the checks end before the release
    poll_pause = 1'b1;
    repeat (64) @(posedge pclk);
    read_status();
    if (status[S_HELD] !== 1'b1) error($sformatf("%s: STATUS HELD low with HOLD at 1", what));
    if (int'(status[30:24]) != field(1, F_VALUE))
      error($sformatf("%s: STATUS PEAK %0d with the queue full, the model's highest level is %0d", what, status[30:24], field(1, F_VALUE)));
    level_held = int'(status[22:16]);
    kernels_held = got_count;
    read_reg(A_WINDOWS, windows_held);
    read_reg(A_DROPS, drops_held);
    windows_held = windows_held - windows_before;
    drops_still = drops_held;
    if (drops_preset_on) begin
      preset_drops(what);
      drops_still = drops_preset;
    end

    // 400 cycles would bring 25 windows to a full queue
    cycles(400);
    read_status();
    if (int'(status[22:16]) >= level_held) error($sformatf("%s: LEVEL went from %0d to %0d while held", what, level_held, status[22:16]));
    if (int'(status[30:24]) != field(1, F_VALUE))
      error($sformatf("%s: STATUS PEAK %0d while LEVEL fell from %0d to %0d, the highest level was %0d", what, status[30:24],
                      level_held, status[22:16], field(1, F_VALUE)));
    if (got_count == kernels_held) error($sformatf("%s: no kernel while the queued windows were applied", what));
    read_reg(A_WINDOWS, value);
    if (value - windows_before != windows_held) error($sformatf("%s: WINDOWS rose by %0d while held", what, value - windows_before - windows_held));
    read_reg(A_DROPS, value);
    if (value != drops_still) error($sformatf("%s: DROPS went from %0d to %0d while held", what, drops_still, value));
    note($sformatf("%s: LEVEL %0d, WINDOWS %0d and DROPS %0d when held", what, level_held, windows_held, drops_held));
    if (play_index >= field(0, F_VALUE)) fatal($sformatf("%s: the checks while held ran to stream cycle %0d", what, play_index));
    poll_pause = 1'b0;

    wait (play_index >= field(0, F_VALUE));
    config_moving = 1'b1;
    set_hold(32'h0);
    wait_status(S_CFG_PEND, 1'b0, 400, what);
    config_moving = 1'b0;
    wait_status(S_HELD, 1'b0, 400, what);
    held_allowed = 1'b0;
  endtask

  task automatic run_overflow();
    logic [31:0] windows, drops, updates, windows_before, windows_held, drops_held, expected, value;
    int from, length, worst, dropped;
    configure(0);
    expect_configured(0);
    init_engine("overflow");
    read_reg(A_WINDOWS, windows_before);
    from = got_count;
    poll_on = 1'b1;
    fork
      poller(1'b0);
      begin
        fork
          play(0);
          hold_full_queue(from, windows_before, windows_held, drops_held);
        join
        poll_on = 1'b0;
      end
    join
    quiet(600, 40000, "overflow");
    settle(1'b1, "overflow");
    read_reg(A_UPDATES, updates);
    read_reg(A_WINDOWS, windows);
    read_reg(A_DROPS, drops);
    windows = windows - windows_before;
    note($sformatf("windows %0d, drops %0d, updates %0d, highest level read %0d", windows, drops, updates, level_max));

    // every window is written, dropped or held: those before the hold
    // within the plan's range, and those after its release exactly. DROPS
    // stops at all ones.
    dropped = field(0, F_WINDOWS) - int'(windows - windows_held);
    if (drops_preset_on) expected = ({1'b0, drops_preset} + dropped > 33'hFFFF_FFFF) ? 32'hFFFF_FFFF : drops_preset + dropped;
    else expected = drops_held + dropped;
    if (dropped < 0 || drops != expected)
      error($sformatf("DROPS %0d with WINDOWS %0d after the hold, where the %0d windows sent after it give DROPS %0d",
                      drops, windows - windows_held, field(0, F_WINDOWS), expected));
    if (windows_held + drops_held < field(0, F_AFTER) || windows_held + drops_held > field(0, F_VALUE2))
      error($sformatf("WINDOWS %0d and DROPS %0d when held, %0d to %0d windows were sent before the hold", windows_held,
                      drops_held, field(0, F_AFTER), field(0, F_VALUE2)));
    if (drops_preset_on) begin
      note($sformatf("DROPS preset to %08h, then %0d windows dropped, DROPS %08h", drops_preset, dropped, drops));
      if (dropped < 3 || drops_preset < 32'hFFFF_FFFF - 32'(dropped - 2))
        error($sformatf("%0d windows dropped after DROPS was preset to %08h, too few to reach all ones and go on", dropped, drops_preset));
    end
    if (drops == 0) error("no window was dropped");
    if (level_max != 64) error($sformatf("the highest queue LEVEL read was %0d, not 64", level_max));
    if (busy_reads == 0) error("BUSY never read high while the engine ran");
    if (updates + 1 != windows) error($sformatf("UPDATES %0d after %0d windows", updates, windows));
    if (got_count - from != int'(updates)) error($sformatf("%0d kernels received for %0d updates", got_count - from, updates));
    if (int'(updates) < field(0, F_MINIMUM)) error($sformatf("only %0d updates, fewer than the queue holds", updates));
    length = prefix_length(from, field(0, F_SEQ), got_count);
    if (length != got_count - from) show_mismatch(from + length, seq_first(field(0, F_SEQ)) + length, $sformatf("overflow update %0d", length + 1));
    if (status[13:8] !== seq_flags(field(0, F_SEQ))) error($sformatf("overflow: STATUS sticky flags %06b", status[13:8]));

    // the engine keeps its rate while windows are dropped
    worst = 0;
    for (int index = from + 2; index + 1 < got_count; index++)
      if (got_first[index + 1] - got_first[index] > worst) worst = int'(got_first[index + 1] - got_first[index]);
    note($sformatf("longest update interval during overflow %0d cycles", worst));
    if (worst > bound_cycles()) error($sformatf("update interval %0d cycles during overflow, bound %0d", worst, bound_cycles()));

    // PEAK holds the full queue as it drains, and init keeps it with the
    // counters
    if (int'(status[30:24]) != field(1, F_VALUE))
      error($sformatf("overflow: STATUS PEAK %0d with LEVEL %0d after the queue drained, the highest level was %0d",
                      status[30:24], status[22:16], field(1, F_VALUE)));
    init_engine("init after overflow");
    if (status[22:16] !== 7'd0) error($sformatf("init after overflow: LEVEL %0d", status[22:16]));
    if (int'(status[30:24]) != field(1, F_VALUE))
      error($sformatf("init after overflow: STATUS PEAK %0d, init keeps %0d", status[30:24], field(1, F_VALUE)));
    read_reg(A_WINDOWS, value);
    if (value != windows + windows_before) error($sformatf("init after overflow: WINDOWS %0d, init keeps %0d", value, windows + windows_before));
    read_reg(A_DROPS, value);
    if (value != drops) error($sformatf("init after overflow: DROPS %0d, init keeps %0d", value, drops));

    // CLEAR with the queue empty restarts PEAK at 0 and zeroes the counters
    peak_watch = 1'b0;
    write_reg(A_CTRL, 32'h2);
    settle(1'b1, "clear after overflow");
    if (status[30:24] !== 7'd0 || status[22:16] !== 7'd0)
      error($sformatf("clear after overflow: STATUS PEAK %0d and LEVEL %0d, both 0 expected", status[30:24], status[22:16]));
    read_reg(A_WINDOWS, value);
    if (value != 0) error($sformatf("clear after overflow: WINDOWS %0d", value));
    read_reg(A_DROPS, value);
    if (value != 0) error($sformatf("clear after overflow: DROPS %0d", value));

    clears_with_full_queue();
  endtask

  // --------------------------------------------------------------------------
  // CLEAR with the queue full
  // --------------------------------------------------------------------------
  // The status copy and a command both cross between the clocks by
  // handshakes, so the clk_core cycle in which a copy is taken against the
  // one in which a clear acts depends on the ratio of the periods. At the
  // design's ratio no copy is taken in the cycle after a clear. The clears
  // therefore run at two other legal pairs of periods, at each of which
  // some copies are. A clear restarts PEAK from the level at that time, so
  // every copy read after it must hold PEAK at its own LEVEL less one or
  // above.
  localparam int  CLEAR_PAIRS = 2;
  localparam real CLEAR_CORE_NS [CLEAR_PAIRS] = '{0.742, 0.894};
  localparam real CLEAR_PCLK_NS [CLEAR_PAIRS] = '{5.0, 6.742};
  localparam int  CLEARS      = 150;
  localparam int  CLEAR_READS = 13;

  task automatic clears_with_full_queue();
    logic [31:0] value;
    int reads, broken, broken_clears, level, peak, fullest, first_broken;
    string what = "CLEAR with the queue full";
    if (shadow_decim != 32'd64) set_decim(32'd64);
    init_engine(what);
    junk_valid = 1'b1;
    value = 0;
    for (int polls = 0; polls < 400 && value == 0; polls++) read_reg(A_DROPS, value);
    if (value == 0) fatal($sformatf("%s: no window dropped at decimation %0d", what, shadow_decim));

    for (int pair = 0; pair < CLEAR_PAIRS; pair++) begin
      // new periods between transfers
      period_ns = CLEAR_CORE_NS[pair];
      pclk_ns = CLEAR_PCLK_NS[pair];
      repeat (4) @(posedge pclk);
      reads = 0;
      broken = 0;
      broken_clears = 0;
      for (int clear = 0; clear < CLEARS; clear++) begin
        write_reg(A_CTRL, 32'h2);
        fullest = 0;
        first_broken = broken;
        for (int index = 0; index < CLEAR_READS; index++) begin
          read_status();
          level = int'(status[22:16]);
          peak = int'(status[30:24]);
          if (level > fullest) fullest = level;
          reads++;
          if (peak + 1 < level) begin
            if (broken == 0)
              error($sformatf("%s: STATUS %08h after clear %0d at %0.3f ns and %0.3f ns shows PEAK %0d beside LEVEL %0d",
                              what, status, clear + 1, period_ns, pclk_ns, peak, level));
            broken++;
          end
        end
        if (broken > first_broken) broken_clears++;
        if (fullest < 63) error($sformatf("%s: the highest LEVEL read after clear %0d was %0d, the queue was not full", what, clear + 1, fullest));
        wait_status(S_CMD_PEND, 1'b0, 400, what);

        // a pause of up to six pclk cycles moves the next clear against the
        // status handshake
        repeat (int'(next_noise() % 7)) @(negedge pclk);
      end
      note($sformatf("%s: %0d clears at %0.3f ns and %0.3f ns, %0d STATUS reads, %0d with PEAK below LEVEL - 1 after %0d clears",
                     what, CLEARS, period_ns, pclk_ns, reads, broken, broken_clears));
      if (broken > 1) error($sformatf("%s: %0d of %0d STATUS reads at %0.3f ns and %0.3f ns showed PEAK below LEVEL - 1", what,
                                      broken, reads, period_ns, pclk_ns));
    end
    junk_valid = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Kernel back-pressure
  // --------------------------------------------------------------------------
  task automatic stalled_run(input int experiment, input int mode, input string what);
    logic [31:0] value, windows_before;
    int from;
    configure(experiment);
    expect_configured(experiment);
    init_engine(what);
    read_reg(A_WINDOWS, windows_before);
    from = got_count;
    ready_mode = mode;
    hold_target = 20;
    play(experiment);

    // every update completes while the consumer stalls
    for (int polls = 0; polls < 4000; polls++) begin
      read_reg(A_UPDATES, value);
      if (value == field(experiment, F_UPDATES)) break;
    end
    settle(1'b1, what);
    read_reg(A_UPDATES, value);
    if (value != field(experiment, F_UPDATES)) error($sformatf("%s: UPDATES %0d, expected %0d", what, value, field(experiment, F_UPDATES)));
    if (mode == READY_LOW) begin
      if (krn_valid !== 1'b1 || krn_beat !== 5'd0) error($sformatf("%s: no kernel offered while krn_ready is low", what));
      if (got_count != from || starts != from) error($sformatf("%s: a beat transferred with krn_ready low", what));
    end
    ready_mode = READY_HIGH;
    quiet(400, 4000, what);
    if (mode == READY_LOW) begin
      if (got_count - from != 2) error($sformatf("%s: %0d kernels after the stall, expected the first and the last", what, got_count - from));
      else begin
        if (!same_kernel(from, seq_first(field(experiment, F_SEQ))))
          show_mismatch(from, seq_first(field(experiment, F_SEQ)), {what, " first kernel"});
        if (!same_kernel(from + 1, seq_first(field(experiment, F_SEQ)) + seq_count(field(experiment, F_SEQ)) - 1))
          show_mismatch(from + 1, seq_first(field(experiment, F_SEQ)) + seq_count(field(experiment, F_SEQ)) - 1, {what, " final kernel"});
      end
    end else begin
      expect_subsequence(from, field(experiment, F_SEQ), what);
      note($sformatf("%s: %0d of %0d kernels received", what, got_count - from, field(experiment, F_UPDATES)));
    end
    check_counters(field(experiment, F_UPDATES), field(experiment, F_WINDOWS), windows_before, 0, field(experiment, F_FLAGS), what);
  endtask

  task automatic run_backpressure();
    stalled_run(0, READY_LOW, "krn_ready low across the last update");
    stalled_run(1, READY_RANDOM, "random stalls");
    stalled_run(2, READY_HOLD, "last beat accepted in mid-pass");
  endtask

  // --------------------------------------------------------------------------
  // Core reset alone
  // --------------------------------------------------------------------------
  // Commands fail until CORE_READY. A command that completes OKAY must be
  // followed by a STATUS that shows CORE_READY.
  task automatic recover_core(output bit init_done, input string what);
    logic slverr;
    logic [31:0] unused;
    init_done = 1'b0;
    for (int polls = 0; polls < 400; polls++) begin
      read_status();
      if (status[S_CORE_READY] === 1'b1) break;
      apb(1'b1, A_CTRL, 32'h1, 4'hF, unused, slverr);
      if (slverr === 1'b0) begin
        read_status();
        if (status[S_CORE_READY] !== 1'b1) error($sformatf("%s: init accepted while CORE_READY is low", what));
        init_done = 1'b1;
        break;
      end
    end
    wait_status(S_CORE_READY, 1'b1, 400, what);
  endtask

  task automatic expect_core_cleared(input string what);
    logic [31:0] value;
    repeat (64) @(posedge pclk);
    read_status();
    if (status[S_P_VALID] !== 1'b0) error($sformatf("%s: P_VALID set after a core reset", what));
    if (status[13:8] !== 6'b0) error($sformatf("%s: sticky flags %06b after a core reset", what, status[13:8]));
    if (status[22:16] !== 7'd0) error($sformatf("%s: LEVEL %0d after a core reset", what, status[22:16]));
    if (status[30:24] !== 7'd0) error($sformatf("%s: PEAK %0d after a core reset", what, status[30:24]));
    read_reg(A_UPDATES, value);
    if (value != 0) error($sformatf("%s: UPDATES %0d after a core reset", what, value));
    read_reg(A_WINDOWS, value);
    if (value != 0) error($sformatf("%s: WINDOWS %0d after a core reset", what, value));
    read_reg(A_DROPS, value);
    if (value != 0) error($sformatf("%s: DROPS %0d after a core reset", what, value));
  endtask

  task automatic ignored_samples(input string what);
    logic [31:0] value;
    int earlier = starts;
    junk_valid = 1'b1;
    cycles(300);
    junk_valid = 1'b0;
    cycles(100);
    read_reg(A_WINDOWS, value);
    if (value != 0) error($sformatf("%s: %0d windows taken while P is not valid", what, value));
    if (starts != earlier) error($sformatf("%s: a kernel was sent while P is not valid", what));
  endtask

  // samples with P valid while HOLD is 1 give no window and no kernel
  task automatic held_samples(input string what);
    logic [31:0] windows_before, value;
    int earlier = starts;
    read_reg(A_WINDOWS, windows_before);
    junk_valid = 1'b1;
    cycles(300);
    junk_valid = 1'b0;
    cycles(100);
    read_reg(A_WINDOWS, value);
    if (value != windows_before) error($sformatf("%s: WINDOWS rose by %0d while held", what, value - windows_before));
    read_status();
    if (status[22:16] !== 7'd0) error($sformatf("%s: LEVEL %0d while held", what, status[22:16]));
    if (starts != earlier) error($sformatf("%s: a kernel was sent while held", what));
  endtask

  task automatic run_core_reset();
    int from, length;
    bit init_done;

    // five configuration writes, then a reset in mid-pass
    configure(0);
    set_lambda(field(0, F_LAMBDA));
    expect_configured(0);
    init_engine("core reset in mid-pass");
    from = got_count;
    fork
      play(0);
      begin
        wait (starts >= from + field(0, F_AFTER));
        cycles(field(0, F_OFFSET));
        #0.1;
        fork
          core_reset(150.0);
          begin
            // a configuration write in the first 20 ns of the reset
            #3.0;
            set_lambda(field(0, F_VALUE));
          end
          begin
            #70.0;
            write_reg(A_CTRL, 32'h1, 4'hF, 1'b1);
            write_reg(A_CTRL, 32'h2, 4'hF, 1'b1);
            expect_reg(A_LAMBDA, field(0, F_VALUE), "APB during core reset");
            check_id(1'b0);
            read_status();
            if (status[S_CORE_READY] !== 1'b0) error("CORE_READY high during a core reset");
            if (status[S_CFG_PEND] !== 1'b1) error("CFG_PEND low with a write waiting for the core");
          end
        join
      end
    join
    length = prefix_length(from, field(0, F_SEQ), got_count);
    if (length != got_count - from) show_mismatch(from + length, seq_first(field(0, F_SEQ)) + length, "kernels before the core reset");
    if (got_count - from < field(0, F_AFTER) || got_count - from > field(0, F_AFTER) + 1)
      error($sformatf("%0d kernels before a reset %0d cycles after kernel %0d started", got_count - from, field(0, F_OFFSET), field(0, F_AFTER)));
    recover_core(init_done, "after the core reset in mid-pass");
    if (!init_done) begin
      expect_core_cleared("after the core reset in mid-pass");
      ignored_samples("after the core reset in mid-pass");
    end
    simple(1, "run after the reset in mid-pass");

    // four more writes, the last two to HOLD, then a reset while idle
    set_skew(field(2, F_SKEW));
    set_delta(field(2, F_DELTA));
    set_hold(32'h1);
    set_hold(32'h3);
    settle(1'b1, "before the idle core reset");
    if (status[S_HELD] !== 1'b1) error("STATUS HELD low with HOLD at 1 before the idle core reset");
    #0.37;
    core_reset(120.0);
    recover_core(init_done, "after the idle core reset");
    if (!init_done) begin
      expect_core_cleared("after the idle core reset");
      if (status[S_HELD] !== 1'b1) error("STATUS HELD low once the core holds the configuration again, with HOLD at 1");
    end
    read_status();
    if (status[S_CFG_PEND] !== 1'b0) error("CFG_PEND high after the core took the configuration");

    // HOLD kept its value and came back to the core with the configuration,
    // so samples after init give no window
    expect_reg(A_HOLD, 32'h1, "HOLD after the idle core reset");
    if (init_done) settle(1'b1, "init after the idle core reset");
    else init_engine("init after the idle core reset");
    if (status[S_HELD] !== 1'b1) error("STATUS HELD low after the core reset with HOLD at 1");
    held_samples("after the idle core reset with HOLD at 1");
    set_hold(32'h0);
    simple(2, "run after the idle reset");
  endtask

  // --------------------------------------------------------------------------
  // APB reset alone
  // --------------------------------------------------------------------------
  task automatic apb_reset_pulse(input string what);
    @(posedge pclk);
    #0.5;
    presetn = 1'b0;
    #100.0;
    presetn = 1'b1;
    repeat (8) @(posedge pclk);
    expect_reset_values(what);
  endtask

  task automatic run_apb_reset();
    logic [31:0] windows_before, value;
    int from;
    configure(0);
    expect_configured(0);
    init_engine("APB reset");
    read_reg(A_WINDOWS, windows_before);
    from = got_count;
    fork
      play(0);
      begin
        // reset while a DELTA write is crossing to the core
        wait (starts >= from + field(0, F_AFTER));
        cycles(field(0, F_OFFSET));
        write_reg(A_DELTA, field(0, F_VALUE));
        apb_reset_pulse("APB reset during a configuration transfer");

        // reset in the access phase of a STATUS read
        wait (starts >= from + field(0, F_VALUE2));
        fork
          read_reg(A_STATUS, value);
          begin
            @(posedge apb_penable);
            #1.0;
            presetn = 1'b0;
          end
        join
        if (!apb_aborted) error("the STATUS read completed during the APB reset");
        #100.0;
        presetn = 1'b1;
        repeat (8) @(posedge pclk);
        expect_reset_values("APB reset in an access phase");
        wait_status(S_P_VALID, 1'b1, 400, "status copy after the APB reset");
        wait_status(S_CORE_READY, 1'b1, 400, "CORE_READY after the APB reset");
      end
    join
    drain(from + field(0, F_UPDATES), 20000, "APB reset");
    expect_sequence(from, field(0, F_SEQ), "engine through two APB resets");
    check_counters(field(0, F_UPDATES), field(0, F_WINDOWS), windows_before, 0, field(0, F_FLAGS), "APB reset");

    // the core keeps holding after an APB reset, until a configuration
    // write reaches it
    set_hold(32'h1);
    settle(1'b1, "before the APB reset with HOLD at 1");
    if (status[S_HELD] !== 1'b1) error("STATUS HELD low with HOLD at 1");
    apb_reset_pulse("APB reset with HOLD at 1");
    repeat (64) @(posedge pclk);
    read_status();
    if (status[S_HELD] !== 1'b1) error("STATUS HELD low after an APB reset, with the core still holding");
    held_samples("after the APB reset with HOLD at 1");
    set_decim(32'd64);
    settle(1'b1, "a configuration write after the APB reset");
    if (status[S_HELD] !== 1'b0) error("STATUS HELD high after a configuration write with HOLD at 0");
    read_reg(A_WINDOWS, windows_before);
    junk_valid = 1'b1;
    cycles(300);
    junk_valid = 1'b0;
    cycles(100);
    read_reg(A_WINDOWS, value);
    if (value == windows_before) error("no window after the configuration write ended the hold");
  endtask

  // --------------------------------------------------------------------------
  // First cycle after each reset, and power-up orders
  // --------------------------------------------------------------------------
  task automatic run_reset_edges();
    logic [31:0] value;

    // core first, APB 1 us later, then a read in the first pclk cycle
    #100.3;
    rst_core_n = 1'b1;
    @(posedge clk_core);
    monitor_on = 1'b1;
    #1000.0;
    @(posedge pclk);
    #0.3;
    presetn = 1'b1;
    read_reg(A_LAMBDA, value, 1'b0, 1'b1);
    if (apb_waits == 0) error("the read in the first pclk cycle after presetn rose was not stretched");
    if (value !== 32'd8) error($sformatf("the read in the first pclk cycle returned %08h, not the reset value 8", value));
    check_id(1'b0);
    wait_status(S_CORE_READY, 1'b1, 500, "core before APB");
    simple(0, "core before APB");

    // both down, then APB first with a write in its first pclk cycle, and
    // the core 1 us later with samples in its first clk_core cycle
    rst_core_n = 1'b0;
    presetn = 1'b0;
    #200.0;
    reset_shadow();
    @(posedge pclk);
    #0.3;
    presetn = 1'b1;
    write_reg(A_LAMBDA, field(1, F_LAMBDA), 4'hF, 1'b0, 1'b1);
    shadow_lambda = field(1, F_LAMBDA);
    if (apb_waits == 0) error("the write in the first pclk cycle after presetn rose was not stretched");
    configure(1);
    expect_configured(1);
    read_status();
    if (status[S_CORE_READY] !== 1'b0) error("CORE_READY high while the core is in reset");
    if (status[S_CFG_PEND] !== 1'b1) error("CFG_PEND low while the core is in reset");
    #1000.0;
    @(posedge clk_core);
    #0.1;
    rst_core_n = 1'b1;
    junk_valid = 1'b1;
    cycles(200);
    junk_valid = 1'b0;
    wait_status(S_CORE_READY, 1'b1, 500, "APB before core");
    wait_status(S_CFG_PEND, 1'b0, 500, "APB before core");
    expect_core_cleared("APB before core");
    simple(1, "APB before core");
  endtask

  // --------------------------------------------------------------------------
  // APB errors and byte strobes
  // --------------------------------------------------------------------------
  task automatic rejected(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input string what);
    write_reg(address, data, strobe, 1'b1);
    expect_reg(A_LAMBDA, shadow_lambda, what);
    expect_reg(A_DECIM, shadow_decim, what);
    expect_reg(A_SKEW, shadow_skew, what);
    expect_reg(A_DELTA, shadow_delta, what);
    expect_reg(A_HOLD, shadow_hold, what);
  endtask

  task automatic run_apb_errors();
    logic [31:0] value, id, windows_before;
    logic [31:0] bad_lambda [5] = '{32'd5, 32'd13, 32'd0, 32'd15, 32'h0000_00F5};
    logic [31:0] bad_decim [7] = '{32'd60, 32'd0, 32'd66, 32'd65533, 32'd65536, 32'h0001_0040, 32'hFFFF_FFFC};
    int from;
    read_reg(A_ID, id);

    // addresses
    read_reg(12'h02C, value, 1'b1);
    read_reg(12'h03C, value, 1'b1);
    read_reg(12'hFFC, value, 1'b1);
    read_reg(12'h009, value, 1'b1);
    read_reg(12'h001, value, 1'b1);
    read_reg(12'h416, value, 1'b1);
    rejected(12'h02C, 32'd6, 4'hF, "write above 0x028");
    rejected(12'h02C, 32'd1, 4'h1, "write above 0x028");
    rejected(12'h808, 32'd6, 4'hF, "write above 0x028");
    rejected(12'h00A, 32'd6, 4'hF, "unaligned write");
    rejected(12'h00D, 32'd64, 4'hF, "unaligned write");
    rejected(12'h017, 32'd1, 4'hF, "unaligned write");

    // read-only registers
    rejected(A_ID, 32'h0, 4'hF, "write to ID");
    rejected(A_STATUS, 32'hFFFF_FFFF, 4'hF, "write to STATUS");
    rejected(A_UPDATES, 32'h5, 4'hF, "write to UPDATES");
    rejected(A_WINDOWS, 32'h5, 4'hF, "write to WINDOWS");
    rejected(A_DROPS, 32'h5, 4'hF, "write to DROPS");
    expect_reg(A_ID, id, "ID after writes");

    // values
    foreach (bad_lambda[index]) rejected(A_LAMBDA, bad_lambda[index], 4'hF, "m outside 6 to 12");
    set_lambda(32'hFFFF_FFF9);
    shadow_lambda = 32'd9;
    expect_reg(A_LAMBDA, 32'd9, "reserved LAMBDA bits");
    set_lambda(32'd6);
    set_lambda(32'd12);
    foreach (bad_decim[index]) rejected(A_DECIM, bad_decim[index], 4'hF, "decimation out of range");
    set_decim(32'd64);
    set_decim(32'd65532);
    rejected(A_DELTA, 32'h0, 4'hF, "zero delta");
    rejected(A_DELTA, 32'h8000_0000, 4'hF, "negative delta");
    rejected(A_DELTA, 32'hFFFF_FFFF, 4'hF, "negative delta");
    set_delta(32'h0000_0001);
    rejected(A_DELTA, 32'h7FFF_FFFF, 4'hF, "delta above 0.25");
    rejected(A_DELTA, 32'h0040_0001, 4'hF, "delta above 0.25");
    set_delta(32'h0040_0000);
    set_skew(32'hFFFF_FFFF);
    shadow_skew = 32'h0000_3F3F;
    expect_reg(A_SKEW, 32'h0000_3F3F, "reserved SKEW bits");
    set_skew(32'h0000_C0C0);
    shadow_skew = 32'h0;
    expect_reg(A_SKEW, 32'h0, "reserved SKEW bits");
    expect_reg(A_CTRL, 32'h0, "CTRL reads as 0");
    write_reg(A_CTRL, 32'h0);

    // HOLD: reserved bits, strobes, CFG_PEND and HELD
    expect_reg(A_HOLD, 32'h0, "HOLD at reset");
    read_status();
    if (status[S_HELD] !== 1'b0) error("STATUS HELD high with HOLD at reset");
    write_reg(A_HOLD, 32'hFFFF_FFFF, 4'hF, 1'b0, 1'b0, 1'b1);
    shadow_hold = 32'h1;
    read_status();
    if (status[S_CFG_PEND] !== 1'b1) error("CFG_PEND low just after a HOLD write");
    expect_reg(A_HOLD, 32'h1, "reserved HOLD bits");
    settle(1'b0, "HOLD set");
    if (status[S_HELD] !== 1'b1) error("STATUS HELD low with HOLD at 1");
    write_reg(A_HOLD, 32'h0000_0000, 4'b1110);
    expect_reg(A_HOLD, 32'h1, "HOLD byte 0 not strobed");
    write_reg(A_HOLD, 32'hFFFF_FF00, 4'b0001);
    shadow_hold = 32'h0;
    expect_reg(A_HOLD, 32'h0, "HOLD byte 0 strobed");
    settle(1'b0, "HOLD cleared");
    if (status[S_HELD] !== 1'b0) error("STATUS HELD high with HOLD at 0");
    rejected(A_HOLD + 12'h1, 32'h1, 4'hF, "unaligned write to HOLD");
    read_reg(A_HOLD + 12'h2, value, 1'b1);

    // byte strobes, each merged word checked as a whole
    set_delta(32'h0030_0000);
    write_reg(A_DELTA, 32'h1234_5678, 4'b0001);
    shadow_delta = 32'h0030_0078;
    expect_reg(A_DELTA, shadow_delta, "DELTA byte 0");
    write_reg(A_DELTA, 32'hAABB_CCDD, 4'b0010);
    shadow_delta = 32'h0030_CC78;
    expect_reg(A_DELTA, shadow_delta, "DELTA byte 1");
    rejected(A_DELTA, 32'h8000_0000, 4'b1000, "strobed byte makes delta negative");
    rejected(A_DELTA, 32'h0040_0000, 4'b0100, "strobed byte takes delta above 0.25");
    set_delta(32'h0040_0000);
    rejected(A_DELTA, 32'h0000_0001, 4'b0001, "strobed byte takes delta one LSB above 0.25");
    rejected(A_DELTA, 32'h0000_0000, 4'b0100, "strobed byte makes delta zero");
    write_reg(A_DELTA, 32'hFFFF_FFFF, 4'b0000);
    expect_reg(A_DELTA, shadow_delta, "no strobes");
    set_decim(32'd1024);
    rejected(A_DECIM, 32'h0000_0001, 4'b0001, "strobed byte makes decimation odd");
    rejected(A_DECIM, 32'h0000_0000, 4'b0010, "strobed byte makes decimation zero");
    write_reg(A_DECIM, 32'h0000_0044, 4'b0001);
    shadow_decim = 32'h0000_0444;
    expect_reg(A_DECIM, shadow_decim, "DECIM byte 0");
    write_reg(A_DECIM, 32'h0000_0100, 4'b0010);
    shadow_decim = 32'h0000_0144;
    write_reg(A_LAMBDA, 32'h0000_000A, 4'b0001);
    shadow_lambda = 32'd10;
    rejected(A_LAMBDA, 32'h0000_0003, 4'b0001, "strobed m below 6");
    write_reg(A_LAMBDA, 32'hFFFF_FF00, 4'b1110);
    expect_reg(A_LAMBDA, 32'd10, "LAMBDA upper bytes");
    write_reg(A_SKEW, 32'h0000_002D, 4'b0001);
    write_reg(A_SKEW, 32'h0000_0300, 4'b0010);
    shadow_skew = 32'h0000_032D;
    write_reg(A_DELTA, 32'h0034_0000, 4'b0100);
    write_reg(A_DELTA, 32'h0000_5678, 4'b0011);
    shadow_delta = 32'h0034_5678;

    // the configuration built from strobes reaches the core
    simple(0, "configuration written by byte strobes");

    // a command while the previous one is pending fails and does nothing
    read_reg(A_WINDOWS, windows_before);
    write_reg(A_CTRL, 32'h1, 4'hF, 1'b0, 1'b0, 1'b1);
    write_reg(A_CTRL, 32'h2, 4'hF, 1'b1);
    settle(1'b1, "init then a clear back to back");
    read_reg(A_WINDOWS, value);
    if (value != windows_before || value == 0) error($sformatf("WINDOWS %0d after a refused CLEAR, %0d before", value, windows_before));
    read_reg(A_UPDATES, value);
    if (value != 0) error($sformatf("UPDATES %0d after init", value));

    // init and clear in one write both act
    write_reg(A_CTRL, 32'h3);
    settle(1'b1, "init and clear in one write");
    read_reg(A_WINDOWS, value);
    if (value != 0) error($sformatf("WINDOWS %0d after CLEAR", value));
    read_status();
    if (status[13:8] !== 6'b0) error("sticky flags after CLEAR");
    from = got_count;
    cycles(300);
    if (got_count != from) error("a kernel after init and clear without windows");
  endtask

  // --------------------------------------------------------------------------
  // Rounding ties and saturation
  // --------------------------------------------------------------------------
  task automatic run_rounding();
    for (int experiment = 0; experiment < plan[0]; experiment++)
      if (field(experiment, F_VALUE) > 0) grown(experiment, $sformatf("rounding experiment %0d after %0d growth windows",
                                                                   experiment, field(experiment, F_VALUE)));
      else simple(experiment, $sformatf("rounding experiment %0d", experiment));
  endtask

  // --------------------------------------------------------------------------
  // Init during a pass, and init with a new skew
  // --------------------------------------------------------------------------
  // the kernels up to init are the experiment's own, and init emptied the
  // queue and cleared UPDATES
  task automatic expect_restart(input int from, input int experiment, input string what);
    logic [31:0] value;
    int length = prefix_length(from, field(experiment, F_SEQ), got_count);
    if (length != got_count - from) show_mismatch(from + length, seq_first(field(experiment, F_SEQ)) + length, what);
    if (length < field(experiment, F_MINIMUM) || length > field(experiment, F_AFTER) + 2)
      error($sformatf("%s: %0d kernels before init acted", what, length));
    note($sformatf("%s: init acted after update %0d", what, length));
    read_reg(A_UPDATES, value);
    if (value != 0) error($sformatf("%s: UPDATES %0d after init", what, value));
    read_status();
    if (status[22:16] !== 7'd0) error($sformatf("%s: LEVEL %0d, the queued windows were not discarded", what, status[22:16]));
  endtask

  // The write after init must fall before CMD_PEND does, or the case has
  // not met the order that it is about. Both writes hold the bus, so this
  // read samples STATUS one pclk cycle after the second one completes.
  task automatic expect_command_pending(input string what);
    read_status();
    if (status[S_CMD_PEND] !== 1'b1) error($sformatf("%s: CMD_PEND had fallen before the write after init", what));
  endtask

  // DELTA, then INIT, then SKEW, written in one pass. The order of init and
  // SKEW is free, but the stream after them starts only once SKEW has
  // reached the core, so either order gives the new skew and delta.
  task automatic init_between_writes(input int experiment);
    int from, base;
    string what = "DELTA, INIT and SKEW in one pass";
    configure(experiment);
    expect_configured(experiment);
    init_engine(what);
    from = got_count;
    base = starts;
    fork
      play(experiment);
      begin
        wait (starts >= base + field(experiment, F_AFTER));
        cycles(field(experiment, F_OFFSET));
        set_delta(field(experiment, F_VALUE));
        write_reg(A_CTRL, 32'h1, 4'hF, 1'b0, 1'b0, 1'b1);
        write_reg(A_SKEW, field(experiment, F_VALUE2), 4'hF, 1'b0, 1'b0, 1'b1);
        shadow_skew = field(experiment, F_VALUE2);
        expect_command_pending(what);
      end
    join
    settle(1'b1, what);
    quiet(600, 20000, what);
    expect_restart(from, experiment, what);
    expect_configured(experiment + 1);
    stream_after_init(experiment + 1, {what, ", then a stream with the new delta and skew"});
  endtask

  // INIT, then DELTA before CMD_PEND falls: either delta may reach the core
  // first, so exactly one of the two candidate sequences must follow.
  task automatic delta_after_init(input int experiment, input bit in_pass);
    logic [31:0] windows_before;
    int from, base, chosen;
    string what = in_pass ? "DELTA after INIT in a pass" : "DELTA after INIT with the engine idle";
    configure(experiment);
    expect_configured(experiment);
    init_engine(what);
    from = got_count;
    base = starts;
    fork
      if (in_pass) play(experiment);
      begin
        if (in_pass) begin
          wait (starts >= base + field(experiment, F_AFTER));
          cycles(field(experiment, F_OFFSET));
        end
        write_reg(A_CTRL, 32'h1, 4'hF, 1'b0, 1'b0, 1'b1);
        write_reg(A_DELTA, field(experiment, F_VALUE), 4'hF, 1'b0, 1'b0, 1'b1);
        shadow_delta = field(experiment, F_VALUE);
        expect_command_pending(what);
      end
    join
    settle(1'b1, what);
    quiet(600, 20000, what);
    if (in_pass) expect_restart(from, experiment, what);
    else if (got_count != from) error($sformatf("%s: %0d kernels without windows", what, got_count - from));
    expect_configured(experiment + 1);
    read_reg(A_WINDOWS, windows_before);
    from = got_count;
    play(experiment + 1);
    drain(from + field(experiment + 1, F_UPDATES), 20000, what);
    expect_one_candidate(from, experiment + 1, chosen, what);
    if (chosen >= 0) begin
      if (chosen == 0) note($sformatf("%s: init took the earlier delta", what));
      else note($sformatf("%s: init took the later delta", what));
      check_counters(field(experiment + 1, F_UPDATES), field(experiment + 1, F_WINDOWS), windows_before, 0,
                     seq_flags(field(experiment + 1, F_SEQ) + chosen), what);
    end
  endtask

  // INIT and CLEAR in one write while windows still arrive. CLEAR acts at
  // once and init when the pass in flight has drained, so the windows
  // written between them stay counted. All windows after the restart are
  // equal, so their kernels are a prefix of the second sequence.
  // The engine waits for the window before the write's stream cycle, so
  // the write falls early in update pass AFTER at every lane count.
  task automatic init_and_clear(input int experiment);
    logic [31:0] value;
    int from, base, prior, after, spacing, between, most;
    string what = "INIT and CLEAR in one write during a pass";
    peak_watch = 1'b0;
    configure(experiment);
    expect_configured(experiment);
    init_engine(what);
    from = got_count;
    base = starts;
    fork
      play(experiment);
      begin
        wait (play_active && play_index >= field(experiment, F_OFFSET));
        if (starts - base != field(experiment, F_AFTER) - 1)
          error($sformatf("%s: %0d kernels had started at the write, %0d expected", what, starts - base, field(experiment, F_AFTER) - 1));
        write_reg(A_CTRL, field(experiment, F_VALUE));
      end
    join
    settle(1'b1, what);
    quiet(600, 40000, what);

    // kernels of the update in flight, then of the restart
    prior = prefix_length(from, field(experiment, F_SEQ), got_count);
    if (prior != field(experiment, F_AFTER))
      error($sformatf("%s: %0d kernels before init acted, %0d expected", what, prior, field(experiment, F_AFTER)));
    after = got_count - from - prior;
    if (prefix_length(from + prior, field(experiment, F_SEQ) + 1, got_count) != after)
      show_mismatch(from + prior + prefix_length(from + prior, field(experiment, F_SEQ) + 1, got_count),
                    seq_first(field(experiment, F_SEQ) + 1) + prefix_length(from + prior, field(experiment, F_SEQ) + 1, got_count),
                    {what, ", after init"});
    if (after < field(experiment, F_MINIMUM)) error($sformatf("%s: %0d kernels after init, at least %0d expected", what, after, field(experiment, F_MINIMUM)));
    note($sformatf("%s: init acted after update %0d, %0d updates after it", what, prior, after));

    // counters: the windows between CLEAR and init are at least one and at
    // most those of one update interval
    read_status();
    if (status[13:8] !== field(experiment, F_FLAGS)) error($sformatf("%s: STATUS sticky flags %06b, the model has %06b", what, status[13:8], field(experiment, F_FLAGS)));
    if (status[22:16] > 7'd1) error($sformatf("%s: STATUS LEVEL %0d after the stream drained", what, status[22:16]));
    read_reg(A_UPDATES, value);
    if (value != after) error($sformatf("%s: UPDATES %0d with %0d kernels after init", what, value, after));
    read_reg(A_DROPS, value);
    if (value != 0) error($sformatf("%s: DROPS %0d", what, value));
    read_reg(A_WINDOWS, value);
    spacing = field(experiment, F_DECIM) / 4;
    most = bound_cycles() / spacing + 1;
    between = int'(value) - after - 1;
    note($sformatf("%s: WINDOWS %0d, of which %0d between CLEAR and init", what, value, between));
    if (between < 1 || between > most)
      error($sformatf("%s: WINDOWS %0d with %0d windows after init leaves %0d between CLEAR and init, 1 to %0d expected",
                      what, value, after + 1, between, most));
  endtask

  task automatic run_init_restart();
    logic [31:0] value;
    int from, base, chosen, after;

    for (int experiment = 0; experiment < 6; experiment += 2) begin
      string what = $sformatf("init %0d cycles after kernel %0d", field(experiment, F_OFFSET), field(experiment, F_AFTER));
      configure(experiment);
      expect_configured(experiment);
      init_engine(what);
      from = got_count;
      base = starts;
      fork
        play(experiment);
        begin
          wait (starts >= base + field(experiment, F_AFTER));
          cycles(field(experiment, F_OFFSET));
          write_reg(A_CTRL, 32'h1);
        end
      join
      settle(1'b1, what);
      quiet(600, 20000, what);
      expect_restart(from, experiment, what);
      simple(experiment + 1, {what, ", then a new stream"});
    end

    // a new skew and decimation written with init in mid-assembly
    begin
      int experiment = 6;
      string what = "init with a new skew during assembly";
      configure(experiment);
      expect_configured(experiment);
      init_engine(what);
      from = got_count;
      fork
        play(experiment);
        begin
          wait (play_index >= field(experiment, F_OFFSET));
          set_skew(field(experiment, F_VALUE));
          set_decim(field(experiment, F_VALUE2));
          write_reg(A_CTRL, 32'h1);
        end
      join
      settle(1'b1, what);
      quiet(600, 40000, what);
      after = prefix_length(from, field(experiment, F_SEQ), got_count);
      if (after < field(experiment, F_AFTER))
        show_mismatch(from + after, seq_first(field(experiment, F_SEQ)) + after, {what, ", before init"});
      note($sformatf("%s: %0d kernels before init, %0d after", what, after, got_count - from - after));
      if (got_count - from - after < field(experiment, F_MINIMUM))
        error($sformatf("%s: %0d kernels after init, at least %0d expected", what, got_count - from - after, field(experiment, F_MINIMUM)));
      chosen = -1;
      for (int phase = 1; phase < field(experiment, F_SEQS); phase++) begin
        int series = field(experiment, F_SEQ) + phase;
        if (prefix_length(from + after, series, got_count) == got_count - from - after) begin
          if (chosen >= 0) error($sformatf("%s: two restart phases match", what));
          chosen = phase - 1;
        end
      end
      if (chosen < 0) begin
        error($sformatf("%s: the kernels after init match no restart of capture with the new skew", what));
        show_mismatch(from + after, seq_first(field(experiment, F_SEQ) + 1), {what, ", first restart phase"});
      end else begin
        note($sformatf("%s: capture restarted in phase %0d of 16", what, chosen));
      end
      read_reg(A_UPDATES, value);
      if (value != got_count - from - after) error($sformatf("%s: UPDATES %0d with %0d kernels after init", what, value, got_count - from - after));
    end

    // configuration written around an init in a pass, and INIT with CLEAR
    init_between_writes(7);
    delta_after_init(9, 1'b1);
    delta_after_init(11, 1'b0);
    init_and_clear(13);
  endtask

  // ==========================================================================
  // Test selection
  // ==========================================================================
  initial begin
    string folder;
    #0.01;
    folder = {`CID_TB_CASES, test, "/"};

    // missing or short files leave these fills, which no vector can hold
    foreach (plan[index]) plan[index] = '0;
    foreach (stream[index]) stream[index] = '1;
    foreach (kmem[index]) kmem[index] = '1;
    $readmemh({folder, "plan.hex"}, plan);
    $readmemh({folder, "stream.hex"}, stream);
    $readmemh({folder, "kernels.hex"}, kmem);
    if (plan[0] == 0 || plan[1] == 0 || plan[1] > STREAM_CYCLES || BEATS * plan[2] > KERNEL_LINES)
      fatal({"no usable header in ", folder, "plan.hex"});
    if (stream[plan[1] - 1][139:137] != 3'b000 || stream[0][139:137] != 3'b000) fatal({"stream.hex of ", test, " is short"});
    if (plan[2] > 0 && kmem[BEATS * plan[2] - 1] == '1) fatal({"kernels.hex of ", test, " is short"});
    note($sformatf("%0d experiments, %0d stream cycles, %0d kernels", plan[0], plan[1], plan[2]));

    if ($value$plusargs("drops_preset=%h", drops_preset)) begin
      drops_preset_on = 1'b1;
      if (test != "overflow") fatal({"a DROPS preset needs the overflow run, not ", test});
    end

    // the growth windows of the rounding run take about 2,200 updates
    if (test == "rounding") watchdog_ns = 1000000.0;

    // PEAK is watched in the runs without a clear or a reset
    peak_watch = !(test inside {"core_reset", "apb_reset", "reset_edges", "apb_errors"});
    if (test != "reset_edges") power_up();
    case (test)
      "workload":     run_workload();
      "init_prime":   run_init_prime();
      "lambda":       run_lambda();
      "windows":      run_windows();
      "overflow":     run_overflow();
      "backpressure": run_backpressure();
      "core_reset":   run_core_reset();
      "apb_reset":    run_apb_reset();
      "reset_edges":  run_reset_edges();
      "apb_errors":   run_apb_errors();
      "rounding":     run_rounding();
      "init_restart": run_init_restart();
      default:        fatal({"unknown test ", test});
    endcase
    finish_run();
  end

endmodule
