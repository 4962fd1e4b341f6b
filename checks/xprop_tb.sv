// ==========================================================================
// xprop_tb.sv : four-state power-up, configuration and init
// ==========================================================================

`timescale 1ps / 1ps

module cid_xprop_tb;

    localparam int CORE_HALF   = 370;
    localparam int APB_HALF    = 2000;
    localparam int RESET_PS    = 64000;
    localparam int SETTLE      = 4;
    localparam int TIMEOUT_PS  = 100_000_000;

    localparam logic [11:0] CTRL   = 12'h004;
    localparam logic [11:0] LAMBDA = 12'h008;
    localparam logic [11:0] DECIM  = 12'h00C;
    localparam logic [11:0] SKEW   = 12'h010;
    localparam logic [11:0] DELTA  = 12'h014;
    localparam logic [11:0] STATUS = 12'h018;

    logic         clk_core = 1'b0;
    logic         pclk = 1'b0;
    logic         rst_core_n = 1'b0;
    logic         presetn = 1'b0;
    logic         apb_psel = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite = 1'bx;
    logic [11:0]  apb_paddr = 'x;
    logic [31:0]  apb_pwdata = 'x;
    logic [3:0]   apb_pstrb = 'x;
    wire          krn_valid;
    wire  [79:0]  krn_data;
    wire  [4:0]   krn_beat;
    wire  [31:0]  apb_prdata;
    wire          apb_pready;
    wire          apb_pslverr;
    wire  [15:0]  scan_out;

    // Idle buses carry X, as the bus protocols allow, so that nothing
    // unselected can reach a control output unseen. The block under test is
    // cid or cid3, defined by the check's file list.
    `CHECK_TOP dut (
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_n),
        .pclk        (pclk),
        .presetn     (presetn),
        .smp_valid   (1'b0),
        .smp_data    ({136{1'bx}}),
        .krn_valid   (krn_valid),
        .krn_data    (krn_data),
        .krn_beat    (krn_beat),
        .krn_ready   (1'b1),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_pstrb   (apb_pstrb),
        .apb_pprot   (3'bxxx),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (1'b0),
        .scan_in     (16'hxxxx),
        .scan_out    (scan_out)
    );

    always #(CORE_HALF) clk_core = ~clk_core;
    always #(APB_HALF) pclk = ~pclk;

    // ----------------------------------------------------------------------
    // Monitors
    // ----------------------------------------------------------------------
    // A domain is watched from the SETTLE-th rising edge of its clock after
    // its reset port fell: two synchronizer stages, the register's own
    // reset and one spare edge. Both edges are sampled from then on.
    int  core_edges = 0;
    int  apb_edges = 0;
    int  samples = 0;
    int  unknown = 0;
    bit  watching = 1'b1;

    always @(posedge clk_core) if (!rst_core_n || core_edges > 0) core_edges++;
    always @(posedge pclk) if (!presetn || apb_edges > 0) apb_edges++;

    task automatic report_unknown(input string name, input logic [79:0] value);
        unknown++;
        if (unknown <= 10) begin
            $display("xprop: %s unknown (%h) at %0d ns", name, value, $time / 1000);
        end
    endtask

    always @(clk_core) begin
        if (watching && core_edges >= SETTLE) begin
            samples++;
            if ($isunknown(krn_valid))      report_unknown("krn_valid", krn_valid);
            if ($isunknown(krn_beat))       report_unknown("krn_beat", krn_beat);
            if ($isunknown(scan_out[14:0])) report_unknown("scan_out[14:0]", scan_out[14:0]);
        end
    end

    always @(pclk) begin
        if (watching && apb_edges >= SETTLE) begin
            samples++;
            if ($isunknown(apb_pready))   report_unknown("apb_pready", apb_pready);
            if ($isunknown(apb_pslverr))  report_unknown("apb_pslverr", apb_pslverr);
            if ($isunknown(scan_out[15])) report_unknown("scan_out[15]", scan_out[15]);
            if (apb_psel && apb_penable && apb_pwrite === 1'b0 && apb_pready === 1'b1 && $isunknown(apb_prdata)) begin
                report_unknown("apb_prdata", apb_prdata);
            end
        end
    end

    // ----------------------------------------------------------------------
    // APB master
    // ----------------------------------------------------------------------
    task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
        @(posedge pclk);
        apb_psel    <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite  <= write;
        apb_paddr   <= address;
        apb_pwdata  <= write ? data : 'x;
        apb_pstrb   <= write ? 4'hF : 4'h0;
        @(posedge pclk);
        apb_penable <= 1'b1;
        do @(posedge pclk); while (apb_pready !== 1'b1);
        read_data = apb_prdata;
        error = apb_pslverr;
        apb_psel    <= 1'b0;
        apb_penable <= 1'b0;
        apb_pwrite  <= 1'bx;
        apb_paddr   <= 'x;
        apb_pwdata  <= 'x;
        apb_pstrb   <= 'x;
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] unused;
        logic        error;
        apb_access(1'b1, address, data, unused, error);
        if (error !== 1'b0) $display("xprop: write of %h to %h ended with PSLVERR %b", data, address, error);
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
        logic error;
        apb_access(1'b0, address, 32'd0, data, error);
    endtask

    // ----------------------------------------------------------------------
    // Sequence
    // ----------------------------------------------------------------------
    initial begin
        logic [31:0] status;
        int          finished;

        // Both resets for the specification's minimum, released apart
        #(RESET_PS);
        presetn = 1'b1;
        #(RESET_PS / 8 + 123);
        rst_core_n = 1'b1;

        // Configuration, first access in the first pclk cycle after reset
        apb_write(LAMBDA, 32'd6);
        apb_write(DECIM, 32'd64);
        apb_write(SKEW, 32'h0000_0305);
        apb_write(DELTA, 32'h0020_0000);

        // Core ready and configuration delivered, then init
        do apb_read(STATUS, status); while (!(status[2] === 1'b1 && status[4] === 1'b0));
        apb_write(CTRL, 32'd1);
        do apb_read(STATUS, status); while (!(status[0] === 1'b1 && status[1] === 1'b0));
        finished = $time / 1000;

        repeat (8) @(posedge pclk);
        watching = 1'b0;
        $display("xprop: done, %0d samples, %0d unknown, init finished at %0d ns", samples, unknown, finished);
        $finish;
    end

    initial begin
        #(TIMEOUT_PS);
        $display("xprop: init did not finish by %0d ns, %0d unknown", $time / 1000, unknown);
        $finish;
    end

endmodule
