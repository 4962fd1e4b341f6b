// ==========================================================================
// cid_cdc.sv : configuration and status handshakes between clocks
// ==========================================================================

module cid_cdc (
    input  logic        pclk,
    input  logic        prst,
    input  logic [64:0] cfg_word,
    input  logic        cfg_written,
    input  logic        cmd_init_p,
    input  logic        cmd_clear_p,
    output logic        core_ready,
    output logic        cmd_pending,
    output logic        cfg_pending,
    output logic        status_p_valid,
    output logic        status_busy,
    output logic        status_held,
    output logic [5:0]  status_sticky,
    output logic [6:0]  status_level,
    output logic [6:0]  status_peak,
    output logic [31:0] status_updates,
    output logic [31:0] status_windows,
    output logic [31:0] status_drops,
    input  logic        clk_core,
    input  logic        rst,
    output logic [3:0]  cfg_m,
    output logic [15:0] cfg_decim,
    output logic [5:0]  cfg_skew0,
    output logic [5:0]  cfg_skew1,
    output logic [31:0] cfg_delta,
    output logic        cfg_hold,
    output logic        cfg_ready,
    output logic        cmd_init,
    output logic        cmd_clear,
    input  logic        st_p_valid,
    input  logic        st_busy,
    input  logic [5:0]  st_sticky,
    input  logic [6:0]  st_level,
    input  logic [6:0]  st_peak,
    input  logic [31:0] st_updates,
    input  logic [31:0] st_windows,
    input  logic [31:0] st_drops
);

    localparam int STATUS_BITS = 119;

    localparam logic [3:0]  M_RESET     = 4'd8;
    localparam logic [15:0] DECIM_RESET = 16'd1024;
    localparam logic [31:0] DELTA_RESET = 32'h0040_0000;

    // Levels that cross to the other clock
    logic cfg_req_q;
    logic cfg_ack_q;
    logic cfg_armed_q;
    logic cfg_ready_q;
    logic status_req_q;
    logic status_ack_q;
    logic status_armed_q;

    // ======================================================================
    // Synchronizers
    // ======================================================================
    // A receiver is armed once it has seen the request low after its own
    // reset. The armed level stands for the receiver's reset state: it is
    // low through the reset and stays low until the sender has withdrawn,
    // so even a reset of one cycle is seen. Requests and acknowledges reset
    // high, so that neither side acts on a level it has not seen low.
    logic core_armed_p;
    logic core_configured_p;
    logic cfg_ack_p;
    logic status_req_p;
    logic apb_armed_c;
    logic cfg_req_c;
    logic status_ack_c;

    cid_sync #(.RESET_VALUE(1'b0)) u_cfg_armed_sync (
        .clk (pclk),
        .rst (prst),
        .d   (cfg_armed_q),
        .q   (core_armed_p)
    );

    // CORE_READY must hold in the first cycle after an APB reset, so this
    // synchronizer has no reset and tracks the core through it.
    cid_sync #(.RESET_VALUE(1'b0)) u_cfg_ready_sync (
        .clk (pclk),
        .rst (1'b0),
        .d   (cfg_ready_q),
        .q   (core_configured_p)
    );

    cid_sync #(.RESET_VALUE(1'b1)) u_cfg_ack_sync (
        .clk (pclk),
        .rst (prst),
        .d   (cfg_ack_q),
        .q   (cfg_ack_p)
    );

    cid_sync #(.RESET_VALUE(1'b1)) u_status_req_sync (
        .clk (pclk),
        .rst (prst),
        .d   (status_req_q),
        .q   (status_req_p)
    );

    cid_sync #(.RESET_VALUE(1'b0)) u_status_armed_sync (
        .clk (clk_core),
        .rst (rst),
        .d   (status_armed_q),
        .q   (apb_armed_c)
    );

    cid_sync #(.RESET_VALUE(1'b1)) u_cfg_req_sync (
        .clk (clk_core),
        .rst (rst),
        .d   (cfg_req_q),
        .q   (cfg_req_c)
    );

    cid_sync #(.RESET_VALUE(1'b1)) u_status_ack_sync (
        .clk (clk_core),
        .rst (rst),
        .d   (status_ack_q),
        .q   (status_ack_c)
    );

    // ======================================================================
    // Configuration sender (pclk)
    // ======================================================================
    // Every transfer carries the whole configuration and the pending
    // commands. The core lacking a configuration is a request in itself,
    // which covers a core reset however it overlaps an APB reset.
    logic        cfg_dirty_q;
    logic        cfg_carried_q;
    logic        init_pending_q;
    logic        clear_pending_q;
    logic [64:0] held_word_q;
    logic        held_init_q;
    logic        held_clear_q;
    logic        cfg_work;
    logic        cfg_start;
    logic        cfg_delivered;

    assign cfg_work      = cfg_dirty_q || cfg_carried_q || init_pending_q || clear_pending_q || !core_configured_p;
    assign cfg_start     = !cfg_req_q && !cfg_ack_p && core_armed_p && cfg_work;
    assign cfg_delivered = cfg_req_q && cfg_ack_p;

    // A request is withdrawn while the core is not armed and raised again,
    // with the commands it carried, once it is.
    always_ff @(posedge pclk) begin
        if (prst) begin
            cfg_req_q <= 1'b0;
        end else if (cfg_start) begin
            cfg_req_q <= 1'b1;
        end else if (cfg_req_q && (cfg_ack_p || !core_armed_p)) begin
            cfg_req_q <= 1'b0;
        end
    end

    // Held data, stable from the request's rise to the acknowledge's fall.
    // It has no reset, so that an APB reset never changes it under a
    // request that the core may still be taking.
    always_ff @(posedge pclk) begin
        if (cfg_start) begin
            held_word_q  <= cfg_word;
            held_init_q  <= init_pending_q;
            held_clear_q <= clear_pending_q;
        end
    end

    // Pending work
    always_ff @(posedge pclk) begin
        if (prst) begin
            cfg_dirty_q   <= 1'b0;
            cfg_carried_q <= 1'b0;
        end else if (cfg_start) begin
            cfg_dirty_q   <= cfg_written;
            cfg_carried_q <= cfg_carried_q || cfg_dirty_q;
        end else begin
            cfg_dirty_q   <= cfg_dirty_q || cfg_written;
            cfg_carried_q <= cfg_carried_q && !cfg_delivered;
        end
    end

    always_ff @(posedge pclk) begin
        if (prst) begin
            init_pending_q  <= 1'b0;
            clear_pending_q <= 1'b0;
        end else begin
            init_pending_q  <= cmd_init_p || (init_pending_q && !(cfg_delivered && held_init_q));
            clear_pending_q <= cmd_clear_p || (clear_pending_q && !(cfg_delivered && held_clear_q));
        end
    end

    assign core_ready  = core_configured_p;
    assign cmd_pending = init_pending_q || clear_pending_q;
    assign cfg_pending = cfg_dirty_q || cfg_carried_q;

    // ======================================================================
    // Configuration receiver (clk_core)
    // ======================================================================
    logic cfg_take;

    assign cfg_take = cfg_armed_q && cfg_req_c && !cfg_ack_q;

    always_ff @(posedge clk_core) begin
        if (rst) begin
            cfg_armed_q <= 1'b0;
            cfg_ack_q   <= 1'b0;
        end else begin
            cfg_armed_q <= cfg_armed_q || !cfg_req_c;
            cfg_ack_q   <= cfg_req_c && (cfg_ack_q || cfg_take);
        end
    end

    always_ff @(posedge clk_core) begin
        if (rst) begin
            cfg_m       <= M_RESET;
            cfg_decim   <= DECIM_RESET;
            cfg_skew0   <= '0;
            cfg_skew1   <= '0;
            cfg_delta   <= DELTA_RESET;
            cfg_hold    <= 1'b0;
            cfg_ready_q <= 1'b0;
        end else if (cfg_take) begin
            cfg_m       <= held_word_q[3:0];
            cfg_skew0   <= held_word_q[9:4];
            cfg_skew1   <= held_word_q[15:10];
            cfg_decim   <= held_word_q[31:16];
            cfg_delta   <= held_word_q[63:32];
            cfg_hold    <= held_word_q[64];
            cfg_ready_q <= 1'b1;
        end
    end

    always_ff @(posedge clk_core) begin
        if (rst) begin
            cmd_init  <= 1'b0;
            cmd_clear <= 1'b0;
        end else begin
            cmd_init  <= cfg_take && held_init_q;
            cmd_clear <= cfg_take && held_clear_q;
        end
    end

    assign cfg_ready = cfg_ready_q;

    // ======================================================================
    // Status sender (clk_core)
    // ======================================================================
    // A snapshot goes out 64 cycles after the previous handshake has
    // closed, which renews the APB copy about every 20 pclk cycles. The gap
    // also holds the request low after a core reset for longer than the APB
    // side needs to see it.
    logic [STATUS_BITS-1:0] snapshot_q;
    logic [5:0]             gap_q;
    logic                   status_idle;
    logic                   status_start;

    assign status_idle  = !status_req_q && !status_ack_c;
    assign status_start = status_idle && (gap_q == 6'h3f) && apb_armed_c;

    always_ff @(posedge clk_core) begin
        if (rst || !status_idle) begin
            gap_q <= '0;
        end else if (gap_q != 6'h3f) begin
            gap_q <= gap_q + 6'd1;
        end
    end

    always_ff @(posedge clk_core) begin
        if (rst) begin
            status_req_q <= 1'b0;
        end else if (status_start) begin
            status_req_q <= 1'b1;
        end else if (status_ack_c || !apb_armed_c) begin
            status_req_q <= 1'b0;
        end
    end

    // Held data without a reset, as for the configuration
    always_ff @(posedge clk_core) begin
        if (status_start) begin
            snapshot_q <= {st_peak, cfg_hold, st_p_valid, st_busy, st_sticky, st_level, st_updates, st_windows, st_drops};
        end
    end

    // ======================================================================
    // Status receiver (pclk)
    // ======================================================================
    // The copy reads zero from a core reset until the first transfer after
    // it.
    logic                   status_take;
    logic [STATUS_BITS-1:0] copy_q;

    assign status_take = status_armed_q && status_req_p && !status_ack_q;

    always_ff @(posedge pclk) begin
        if (prst) begin
            status_armed_q <= 1'b0;
            status_ack_q   <= 1'b0;
        end else begin
            status_armed_q <= status_armed_q || !status_req_p;
            status_ack_q   <= status_req_p && (status_ack_q || status_take);
        end
    end

    always_ff @(posedge pclk) begin
        if (prst || !core_armed_p) begin
            copy_q <= '0;
        end else if (status_take) begin
            copy_q <= snapshot_q;
        end
    end

    assign {status_peak, status_held, status_p_valid, status_busy, status_sticky, status_level, status_updates, status_windows, status_drops} = copy_q;

endmodule
