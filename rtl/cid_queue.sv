// ==========================================================================
// cid_queue.sv : regressor queue, 64 windows in one RAM
// ==========================================================================

module cid_queue (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         flush,
    input  logic         clear,
    input  logic         win_valid,
    input  logic [231:0] win_data,
    output logic         win_taken,
    input  logic         rd_req,
    output logic         rd_valid,
    output logic [231:0] rd_data,
    output logic [6:0]   level,
    output logic [6:0]   peak,
    output logic [31:0]  windows,
    output logic [31:0]  drops
);

    localparam int READ_LATENCY = 2;

    // ----------------------------------------------------------------------
    // Port arbitration
    // ----------------------------------------------------------------------
    // A read takes the port first. A window held in the flush cycle is
    // neither written nor taken, and capture drops it on the same init.
    logic [6:0] level_q;
    logic       full;
    logic       write;
    logic       drop;

    assign full      = level_q[6];
    assign win_taken = win_valid && !rd_req && !flush;
    assign write     = win_taken && !full;
    assign drop      = win_taken && full;

    // ----------------------------------------------------------------------
    // Pointers and level
    // ----------------------------------------------------------------------
    logic [5:0] write_ptr_q;
    logic [5:0] read_ptr_q;

    always_ff @(posedge clk) begin
        if (rst || flush) begin
            write_ptr_q <= '0;
            read_ptr_q  <= '0;
            level_q     <= '0;
        end else if (rd_req) begin
            read_ptr_q  <= read_ptr_q + 6'd1;
            level_q     <= level_q - 7'd1;
        end else if (write) begin
            write_ptr_q <= write_ptr_q + 6'd1;
            level_q     <= level_q + 7'd1;
        end
    end

    assign level = level_q;

    // ----------------------------------------------------------------------
    // Peak level
    // ----------------------------------------------------------------------
    // The highest level since a clear or a core reset. It follows the level
    // one cycle later; a clear restarts it from the level at that time, and
    // init empties the queue but keeps the peak, as it keeps WINDOWS and
    // DROPS.
    logic [6:0] peak_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            peak_q <= '0;
        end else if (clear || (level_q > peak_q)) begin
            peak_q <= level_q;
        end
    end

    assign peak = peak_q;

    // ----------------------------------------------------------------------
    // RAM
    // ----------------------------------------------------------------------
    logic [255:0] ram_rdata;

    cid_queue_ram u_ram (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (rd_req || write),
        .we      (write),
        .addr    (rd_req ? read_ptr_q : write_ptr_q),
        .wdata   ({24'd0, win_data}),
        .rdata   (ram_rdata)
    );

    // ----------------------------------------------------------------------
    // Read pipeline
    // ----------------------------------------------------------------------
    logic [READ_LATENCY-1:0] read_q;
    logic [231:0]            rd_data_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_q    <= '0;
            rd_data_q <= '0;
        end else begin
            read_q    <= {read_q[READ_LATENCY-2:0], rd_req};
            rd_data_q <= ram_rdata[231:0];
        end
    end

    assign rd_valid = read_q[READ_LATENCY-1];
    assign rd_data  = rd_data_q;

    // ----------------------------------------------------------------------
    // Counters
    // ----------------------------------------------------------------------
    // The counters add a write or a drop one cycle after it, so that the
    // 32-bit increments start from registers. A window written in the cycle
    // of a clear therefore counts after the clear. DROPS stops at all ones,
    // so that a wrap between two reads cannot hide a loss: the count itself
    // wraps, and drops_held_q, set by the drop that wraps it, makes it read
    // as all ones until a clear. The flag keeps the stop off the end of the
    // carry chain. WINDOWS is a rate counter, read as differences modulo
    // 2^32, and wraps.
    logic        wrote_q;
    logic        dropped_q;
    logic [31:0] windows_q;
    logic [31:0] drops_q;
    logic        drops_held_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            wrote_q   <= 1'b0;
            dropped_q <= 1'b0;
        end else begin
            wrote_q   <= write;
            dropped_q <= drop;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || clear) begin
            windows_q    <= '0;
            drops_q      <= '0;
            drops_held_q <= 1'b0;
        end else begin
            windows_q    <= windows_q + 32'(wrote_q);
            drops_q      <= drops_q + 32'(dropped_q);
            drops_held_q <= drops_held_q || (dropped_q && (drops_q == '1));
        end
    end

    assign windows = windows_q;
    assign drops   = drops_held_q ? '1 : drops_q;

endmodule
