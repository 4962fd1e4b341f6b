// ==========================================================================
// cid.sv : two-dimensional intertrack channel identifier, top level
// ==========================================================================

module cid #(
    parameter int LANES = 6
) (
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

    // ----------------------------------------------------------------------
    // Reset synchronizers
    // ----------------------------------------------------------------------
    logic core_reset_n;
    logic apb_reset_n;
    logic rst;
    logic prst;

    cid_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_core_reset_sync (
        .clk (clk_core),
        .rst (1'b0),
        .d   (rst_core_n),
        .q   (core_reset_n)
    );

    cid_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_apb_reset_sync (
        .clk (pclk),
        .rst (1'b0),
        .d   (presetn),
        .q   (apb_reset_n)
    );

    assign rst = ~core_reset_n;
    assign prst = ~apb_reset_n;

    // ----------------------------------------------------------------------
    // Registers and crossings
    // ----------------------------------------------------------------------
    logic [64:0] cfg_word;
    logic        cfg_written;
    logic        cmd_init_p;
    logic        cmd_clear_p;
    logic        core_ready;
    logic        cmd_pending;
    logic        cfg_pending;
    logic        status_p_valid;
    logic        status_busy;
    logic        status_held;
    logic [5:0]  status_sticky;
    logic [6:0]  status_level;
    logic [6:0]  status_peak;
    logic [31:0] status_updates;
    logic [31:0] status_windows;
    logic [31:0] status_drops;

    logic [3:0]  cfg_m;
    logic [15:0] cfg_decim;
    logic [5:0]  cfg_skew0;
    logic [5:0]  cfg_skew1;
    logic [31:0] cfg_delta;
    logic        cfg_hold;
    logic        cfg_ready;
    logic        cmd_init;
    logic        cmd_clear;

    logic        p_valid;
    logic        busy;
    logic [5:0]  sticky;
    logic [6:0]  queue_level;
    logic [6:0]  queue_peak;
    logic [31:0] updates;
    logic [31:0] windows;
    logic [31:0] drops;

    cid_regs #(
        .LANES (LANES)
    ) u_regs (
        .pclk           (pclk),
        .prst           (prst),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_paddr      (apb_paddr),
        .apb_pwdata     (apb_pwdata),
        .apb_pstrb      (apb_pstrb),
        .apb_pprot      (apb_pprot),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .cfg_word       (cfg_word),
        .cfg_written    (cfg_written),
        .cmd_init       (cmd_init_p),
        .cmd_clear      (cmd_clear_p),
        .core_ready     (core_ready),
        .cmd_pending    (cmd_pending),
        .cfg_pending    (cfg_pending),
        .status_p_valid (status_p_valid),
        .status_busy    (status_busy),
        .status_held    (status_held),
        .status_sticky  (status_sticky),
        .status_level   (status_level),
        .status_peak    (status_peak),
        .status_updates (status_updates),
        .status_windows (status_windows),
        .status_drops   (status_drops)
    );

    cid_cdc u_cdc (
        .pclk           (pclk),
        .prst           (prst),
        .cfg_word       (cfg_word),
        .cfg_written    (cfg_written),
        .cmd_init_p     (cmd_init_p),
        .cmd_clear_p    (cmd_clear_p),
        .core_ready     (core_ready),
        .cmd_pending    (cmd_pending),
        .cfg_pending    (cfg_pending),
        .status_p_valid (status_p_valid),
        .status_busy    (status_busy),
        .status_held    (status_held),
        .status_sticky  (status_sticky),
        .status_level   (status_level),
        .status_peak    (status_peak),
        .status_updates (status_updates),
        .status_windows (status_windows),
        .status_drops   (status_drops),
        .clk_core       (clk_core),
        .rst            (rst),
        .cfg_m          (cfg_m),
        .cfg_decim      (cfg_decim),
        .cfg_skew0      (cfg_skew0),
        .cfg_skew1      (cfg_skew1),
        .cfg_delta      (cfg_delta),
        .cfg_hold       (cfg_hold),
        .cfg_ready      (cfg_ready),
        .cmd_init       (cmd_init),
        .cmd_clear      (cmd_clear),
        .st_p_valid     (p_valid),
        .st_busy        (busy),
        .st_sticky      (sticky),
        .st_level       (queue_level),
        .st_peak        (queue_peak),
        .st_updates     (updates),
        .st_windows     (windows),
        .st_drops       (drops)
    );

    // ----------------------------------------------------------------------
    // Capture and queue
    // ----------------------------------------------------------------------
    logic         init_now;
    logic         win_valid;
    logic [231:0] win_data;
    logic         win_taken;
    logic         queue_read;
    logic         queue_read_valid;
    logic [231:0] queue_data;

    cid_capture u_capture (
        .clk        (clk_core),
        .rst        (rst),
        .smp_valid  (smp_valid),
        .smp_data   (smp_data),
        .enable     (p_valid),
        .restart    (init_now),
        .skew0      (cfg_skew0),
        .skew1      (cfg_skew1),
        .decim      (cfg_decim),
        .hold       (cfg_hold),
        .win_valid  (win_valid),
        .win_data   (win_data),
        .win_taken  (win_taken)
    );

    cid_queue u_queue (
        .clk       (clk_core),
        .rst       (rst),
        .scan_en   (scan_en),
        .flush     (init_now),
        .clear     (cmd_clear),
        .win_valid (win_valid),
        .win_data  (win_data),
        .win_taken (win_taken),
        .rd_req    (queue_read),
        .rd_valid  (queue_read_valid),
        .rd_data   (queue_data),
        .level     (queue_level),
        .peak      (queue_peak),
        .windows   (windows),
        .drops     (drops)
    );

    // ----------------------------------------------------------------------
    // Sequencer
    // ----------------------------------------------------------------------
    logic             token_valid;
    logic [1:0]       token_kind;
    logic [3:0]       token_row;
    logic [4:0]       token_pair;
    logic             lane_valid;
    logic [1:0]       lane_kind;
    logic [3:0]       lane_row;
    logic [4:0]       lane_pair;
    logic [1:0]       lane_bank;
    logic [5:0]       lane_word;
    logic [2:0]       lane_shift;
    logic [31:0]      delta;
    logic             recip_done;
    logic [2:0]       recip_shift;
    logic [29:0]      reciprocal;
    logic             weights_done;
    logic [LANES-1:0] saturated_p;
    logic [LANES-1:0] saturated_u;
    logic             saturated_g;
    logic             saturated_e;
    logic             saturated_w;
    logic             clamped;

    cid_sequencer #(
        .LANES (LANES)
    ) u_sequencer (
        .clk              (clk_core),
        .rst              (rst),
        .cmd_init         (cmd_init),
        .cmd_clear        (cmd_clear),
        .cfg_delta        (cfg_delta),
        .queue_level      (queue_level),
        .queue_read       (queue_read),
        .queue_read_valid (queue_read_valid),
        .init_now         (init_now),
        .p_valid          (p_valid),
        .recip_done       (recip_done),
        .recip_shift      (recip_shift),
        .token_valid      (token_valid),
        .token_kind       (token_kind),
        .token_row        (token_row),
        .token_pair       (token_pair),
        .lane_valid       (lane_valid),
        .lane_kind        (lane_kind),
        .lane_row         (lane_row),
        .lane_pair        (lane_pair),
        .lane_bank        (lane_bank),
        .lane_word        (lane_word),
        .lane_shift       (lane_shift),
        .delta            (delta),
        .weights_done     (weights_done),
        .saturated_p      (saturated_p),
        .saturated_u      (saturated_u),
        .saturated_g      (saturated_g),
        .saturated_e      (saturated_e),
        .saturated_w      (saturated_w),
        .clamped          (clamped),
        .busy             (busy),
        .sticky           (sticky),
        .updates          (updates)
    );

    // ----------------------------------------------------------------------
    // Broadcast
    // ----------------------------------------------------------------------
    logic [35:0]            bcast_u;
    logic [35:0]            bcast_g;
    logic [11:0]            bcast_x;
    logic                   gain_valid;
    logic                   gain_update;
    logic                   gain_first_row;
    logic [4:0]             gain_pair;
    logic                   x_valid;
    logic                   x_first_row;
    logic [4:0]             x_pair;
    logic [15:0]            targets;
    logic [LANES-1:0]       lane_u_valid;
    logic [LANES-1:0]       lane_u_first;
    logic [LANES-1:0]       lane_u_last;
    logic [LANES-1:0][17:0] lane_u;
    logic [LANES-1:0][5:0]  lane_x;

    cid_broadcast #(
        .LANES (LANES)
    ) u_broadcast (
        .clk            (clk_core),
        .rst            (rst),
        .scan_en        (scan_en),
        .token_valid    (token_valid),
        .token_kind     (token_kind),
        .token_row      (token_row),
        .token_pair     (token_pair),
        .window_load    (queue_read_valid),
        .window_data    (queue_data),
        .reciprocal     (reciprocal),
        .lane_u_valid   (lane_u_valid[0]),
        .lane_u_last    (lane_u_last[0]),
        .lane_u         (lane_u),
        .bcast_u        (bcast_u),
        .bcast_g        (bcast_g),
        .bcast_x        (bcast_x),
        .gain_valid     (gain_valid),
        .gain_update    (gain_update),
        .gain_first_row (gain_first_row),
        .gain_pair      (gain_pair),
        .x_valid        (x_valid),
        .x_first_row    (x_first_row),
        .x_pair         (x_pair),
        .targets        (targets),
        .saturated_g    (saturated_g)
    );

    // ----------------------------------------------------------------------
    // Lanes
    // ----------------------------------------------------------------------
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        cid_lane #(
            .LANES (LANES),
            .INDEX (lane)
        ) u_lane (
            .clk         (clk_core),
            .rst         (rst),
            .scan_en     (scan_en),
            .token_valid (lane_valid),
            .token_kind  (lane_kind),
            .token_row   (lane_row),
            .token_pair  (lane_pair),
            .token_bank  (lane_bank),
            .token_word  (lane_word),
            .token_shift (lane_shift),
            .delta       (delta),
            .bcast_u     (bcast_u),
            .bcast_g     (bcast_g),
            .bcast_x     (bcast_x),
            .u_valid     (lane_u_valid[lane]),
            .u_first     (lane_u_first[lane]),
            .u_last      (lane_u_last[lane]),
            .u           (lane_u[lane]),
            .x           (lane_x[lane]),
            .saturated_p (saturated_p[lane]),
            .saturated_u (saturated_u[lane])
        );
    end

    // ----------------------------------------------------------------------
    // Scalar unit
    // ----------------------------------------------------------------------
    cid_scalar #(
        .LANES (LANES)
    ) u_scalar (
        .clk          (clk_core),
        .rst          (rst),
        .flush        (init_now),
        .lane_u_valid (lane_u_valid[0]),
        .lane_u_first (lane_u_first[0]),
        .lane_u_last  (lane_u_last[0]),
        .lane_u       (lane_u),
        .lane_x       (lane_x),
        .cfg_m        (cfg_m),
        .shift        (recip_shift),
        .done         (recip_done),
        .reciprocal   (reciprocal),
        .clamped      (clamped)
    );

    // ----------------------------------------------------------------------
    // Weights and kernel stream
    // ----------------------------------------------------------------------
    cid_weights u_weights (
        .clk            (clk_core),
        .rst            (rst),
        .scan_en        (scan_en),
        .clear          (init_now),
        .gain_valid     (gain_valid),
        .gain_update    (gain_update),
        .gain_first_row (gain_first_row),
        .gain_pair      (gain_pair),
        .gain           (bcast_g),
        .x_valid        (x_valid),
        .x_first_row    (x_first_row),
        .x_pair         (x_pair),
        .x              (bcast_x),
        .targets        (targets),
        .krn_ready      (krn_ready),
        .krn_valid      (krn_valid),
        .krn_data       (krn_data),
        .krn_beat       (krn_beat),
        .done           (weights_done),
        .saturated_e    (saturated_e),
        .saturated_w    (saturated_w)
    );

    // Scan chains are stitched after placement.
    assign scan_out = 16'd0;

endmodule
