// ==========================================================================
// cdc_reset.sv : crossings against their command reset mutant
// ==========================================================================

`ifndef RESET_CYCLES
`define RESET_CYCLES 2
`endif

module cdc_reset_proof (
    input logic         pclk,
    input logic         prst,
    input logic [64:0]  cfg_word,
    input logic         cfg_written,
    input logic         cmd_init_p,
    input logic         cmd_clear_p,
    input logic         clk_core,
    input logic         rst_request,
    input logic         scan_en,
    input logic         recip_done,
    input logic [2:0]   recip_shift,
    input logic         weights_done,
    input logic [5:0]   saturated_p,
    input logic [5:0]   saturated_u,
    input logic         saturated_g,
    input logic         saturated_e,
    input logic         saturated_w,
    input logic         clamped,
    input logic         win_valid,
    input logic [231:0] win_data,
    input logic         st_p_valid,
    input logic         st_busy,
    input logic [5:0]   st_sticky,
    input logic [6:0]   st_level,
    input logic [31:0]  st_updates,
    input logic [31:0]  st_windows,
    input logic [31:0]  st_drops,
    input logic         reader_cmd_init,
    input logic         reader_cmd_clear,
    input logic [31:0]  reader_cfg_delta
);

    // ======================================================================
    // Crossings against the mutant
    // ======================================================================
    // The copies take the same status from the core, so that their
    // difference is seen at their outputs alone.
    typedef struct packed {
        logic         core_ready;
        logic         cmd_pending;
        logic         cfg_pending;
        logic         status_p_valid;
        logic         status_busy;
        logic         status_held;
        logic [5:0]   status_sticky;
        logic [6:0]   status_level;
        logic [31:0]  status_updates;
        logic [31:0]  status_windows;
        logic [31:0]  status_drops;
        logic [3:0]   cfg_m;
        logic [15:0]  cfg_decim;
        logic [5:0]   cfg_skew0;
        logic [5:0]   cfg_skew1;
        logic [31:0]  cfg_delta;
        logic         cfg_hold;
        logic         cfg_ready;
        logic         cmd_init;
        logic         cmd_clear;
    } crossing_t;

    crossing_t gold_crossing;
    crossing_t mutant_crossing;
    logic      rst;

    cid_cdc gold (
        .pclk           (pclk),
        .prst           (prst),
        .cfg_word       (cfg_word),
        .cfg_written    (cfg_written),
        .cmd_init_p     (cmd_init_p),
        .cmd_clear_p    (cmd_clear_p),
        .core_ready     (gold_crossing.core_ready),
        .cmd_pending    (gold_crossing.cmd_pending),
        .cfg_pending    (gold_crossing.cfg_pending),
        .status_p_valid (gold_crossing.status_p_valid),
        .status_busy    (gold_crossing.status_busy),
        .status_held    (gold_crossing.status_held),
        .status_sticky  (gold_crossing.status_sticky),
        .status_level   (gold_crossing.status_level),
        .status_updates (gold_crossing.status_updates),
        .status_windows (gold_crossing.status_windows),
        .status_drops   (gold_crossing.status_drops),
        .clk_core       (clk_core),
        .rst            (rst),
        .cfg_m          (gold_crossing.cfg_m),
        .cfg_decim      (gold_crossing.cfg_decim),
        .cfg_skew0      (gold_crossing.cfg_skew0),
        .cfg_skew1      (gold_crossing.cfg_skew1),
        .cfg_delta      (gold_crossing.cfg_delta),
        .cfg_hold       (gold_crossing.cfg_hold),
        .cfg_ready      (gold_crossing.cfg_ready),
        .cmd_init       (gold_crossing.cmd_init),
        .cmd_clear      (gold_crossing.cmd_clear),
        .st_p_valid     (st_p_valid),
        .st_busy        (st_busy),
        .st_sticky      (st_sticky),
        .st_level       (st_level),
        .st_updates     (st_updates),
        .st_windows     (st_windows),
        .st_drops       (st_drops)
    );

    cid_cdc_mutant mutant (
        .pclk           (pclk),
        .prst           (prst),
        .cfg_word       (cfg_word),
        .cfg_written    (cfg_written),
        .cmd_init_p     (cmd_init_p),
        .cmd_clear_p    (cmd_clear_p),
        .core_ready     (mutant_crossing.core_ready),
        .cmd_pending    (mutant_crossing.cmd_pending),
        .cfg_pending    (mutant_crossing.cfg_pending),
        .status_p_valid (mutant_crossing.status_p_valid),
        .status_busy    (mutant_crossing.status_busy),
        .status_held    (mutant_crossing.status_held),
        .status_sticky  (mutant_crossing.status_sticky),
        .status_level   (mutant_crossing.status_level),
        .status_updates (mutant_crossing.status_updates),
        .status_windows (mutant_crossing.status_windows),
        .status_drops   (mutant_crossing.status_drops),
        .clk_core       (clk_core),
        .rst            (rst),
        .cfg_m          (mutant_crossing.cfg_m),
        .cfg_decim      (mutant_crossing.cfg_decim),
        .cfg_skew0      (mutant_crossing.cfg_skew0),
        .cfg_skew1      (mutant_crossing.cfg_skew1),
        .cfg_delta      (mutant_crossing.cfg_delta),
        .cfg_hold       (mutant_crossing.cfg_hold),
        .cfg_ready      (mutant_crossing.cfg_ready),
        .cmd_init       (mutant_crossing.cmd_init),
        .cmd_clear      (mutant_crossing.cmd_clear),
        .st_p_valid     (st_p_valid),
        .st_busy        (st_busy),
        .st_sticky      (st_sticky),
        .st_level       (st_level),
        .st_updates     (st_updates),
        .st_windows     (st_windows),
        .st_drops       (st_drops)
    );

    // The commands are compared as the readers below take them.
    crossing_t gold_crossing_seen;
    crossing_t mutant_crossing_seen;

    always_comb begin
        gold_crossing_seen = gold_crossing;
        mutant_crossing_seen = mutant_crossing;
        gold_crossing_seen.cmd_init = gold_crossing.cmd_init && !rst;
        gold_crossing_seen.cmd_clear = gold_crossing.cmd_clear && !rst;
        mutant_crossing_seen.cmd_init = mutant_crossing.cmd_init && !rst;
        mutant_crossing_seen.cmd_clear = mutant_crossing.cmd_clear && !rst;
    end

    // ======================================================================
    // Readers of the commands against themselves with commands masked
    // ======================================================================
    // The sequencer and the queue must ignore a command in reset. With the
    // half above, this gives the equality of the crossings together with
    // their readers. The queue RAM is compared at its pins.
    typedef struct packed {
        logic         queue_read;
        logic         init_now;
        logic         p_valid;
        logic         token_valid;
        logic [1:0]   token_kind;
        logic [3:0]   token_row;
        logic [4:0]   token_pair;
        logic         lane_valid;
        logic [1:0]   lane_kind;
        logic [3:0]   lane_row;
        logic [4:0]   lane_pair;
        logic [1:0]   lane_bank;
        logic [5:0]   lane_word;
        logic [2:0]   lane_shift;
        logic [31:0]  delta;
        logic         busy;
        logic [5:0]   sticky;
        logic [31:0]  updates;
        logic         win_taken;
        logic         queue_read_valid;
        logic [6:0]   queue_level;
        logic [31:0]  windows;
        logic [31:0]  drops;
        logic         ram_enable;
        logic         ram_write;
        logic [5:0]   ram_address;
        logic [255:0] ram_data;
    } readers_t;

    readers_t raw_readers;
    readers_t masked_readers;

    for (genvar copy = 0; copy < 2; copy++) begin : g_readers
        readers_t seen;
        logic     cmd_init;
        logic     cmd_clear;

        assign cmd_init = copy == 0 ? reader_cmd_init : reader_cmd_init && !rst;
        assign cmd_clear = copy == 0 ? reader_cmd_clear : reader_cmd_clear && !rst;

        cid_sequencer u_sequencer (
            .clk              (clk_core),
            .rst              (rst),
            .cmd_init         (cmd_init),
            .cmd_clear        (cmd_clear),
            .cfg_delta        (reader_cfg_delta),
            .queue_level      (seen.queue_level),
            .queue_read       (seen.queue_read),
            .queue_read_valid (seen.queue_read_valid),
            .init_now         (seen.init_now),
            .p_valid          (seen.p_valid),
            .recip_done       (recip_done),
            .recip_shift      (recip_shift),
            .token_valid      (seen.token_valid),
            .token_kind       (seen.token_kind),
            .token_row        (seen.token_row),
            .token_pair       (seen.token_pair),
            .lane_valid       (seen.lane_valid),
            .lane_kind        (seen.lane_kind),
            .lane_row         (seen.lane_row),
            .lane_pair        (seen.lane_pair),
            .lane_bank        (seen.lane_bank),
            .lane_word        (seen.lane_word),
            .lane_shift       (seen.lane_shift),
            .delta            (seen.delta),
            .weights_done     (weights_done),
            .saturated_p      (saturated_p),
            .saturated_u      (saturated_u),
            .saturated_g      (saturated_g),
            .saturated_e      (saturated_e),
            .saturated_w      (saturated_w),
            .clamped          (clamped),
            .busy             (seen.busy),
            .sticky           (seen.sticky),
            .updates          (seen.updates)
        );

        cid_queue u_queue (
            .clk       (clk_core),
            .rst       (rst),
            .scan_en   (scan_en),
            .flush     (seen.init_now),
            .clear     (cmd_clear),
            .win_valid (win_valid),
            .win_data  (win_data),
            .win_taken (seen.win_taken),
            .rd_req    (seen.queue_read),
            .rd_valid  (seen.queue_read_valid),
            .rd_data   (),
            .level     (seen.queue_level),
            .windows   (seen.windows),
            .drops     (seen.drops)
        );

        assign seen.ram_enable = u_queue.u_ram.ce;
        assign seen.ram_write = u_queue.u_ram.we;
        assign seen.ram_address = u_queue.u_ram.addr;
        assign seen.ram_data = u_queue.u_ram.wdata;
    end

    assign raw_readers = g_readers[0].seen;
    assign masked_readers = g_readers[1].seen;

    // ======================================================================
    // Reset
    // ======================================================================
    // Assumption: the block leaves power-up in reset, and a reset lasts 16
    // pclk cycles, 64 ns or 86 clk_core cycles (specification, section 6.2).
    // The core's synchronized reset is made to last RESET_CYCLES clk_core
    // cycles once rst_request has raised it.
    localparam int RESET_CYCLES = `RESET_CYCLES;

    logic       powered_up_q = 1'b0;
    logic [3:0] reset_count_q = '0;

    assign rst = rst_request || !powered_up_q || (reset_count_q != 4'd0 && reset_count_q < 4'(RESET_CYCLES));

    always_ff @(posedge clk_core) begin
        powered_up_q <= 1'b1;
        if (!rst) begin
            reset_count_q <= '0;
        end else if (reset_count_q != 4'd15) begin
            reset_count_q <= reset_count_q + 4'd1;
        end
    end

    // ======================================================================
    // Properties
    // ======================================================================
    always_comb begin
        assert (gold_crossing_seen == mutant_crossing_seen);
        assert (raw_readers == masked_readers);
    end

endmodule
