// ==========================================================================
// cid_regs.sv : APB4 slave, configuration and status registers
// ==========================================================================

module cid_regs #(
    parameter int LANES = 6
) (
    input  logic        pclk,
    input  logic        prst,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    input  logic [3:0]  apb_pstrb,
    input  logic [2:0]  apb_pprot,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    output logic [64:0] cfg_word,
    output logic        cfg_written,
    output logic        cmd_init,
    output logic        cmd_clear,
    input  logic        core_ready,
    input  logic        cmd_pending,
    input  logic        cfg_pending,
    input  logic        status_p_valid,
    input  logic        status_busy,
    input  logic        status_held,
    input  logic [5:0]  status_sticky,
    input  logic [6:0]  status_level,
    input  logic [6:0]  status_peak,
    input  logic [31:0] status_updates,
    input  logic [31:0] status_windows,
    input  logic [31:0] status_drops
);

    // ----------------------------------------------------------------------
    // Register map, by word index
    // ----------------------------------------------------------------------
    localparam logic [3:0] ID      = 4'd0;
    localparam logic [3:0] CTRL    = 4'd1;
    localparam logic [3:0] LAMBDA  = 4'd2;
    localparam logic [3:0] DECIM   = 4'd3;
    localparam logic [3:0] SKEW    = 4'd4;
    localparam logic [3:0] DELTA   = 4'd5;
    localparam logic [3:0] STATUS  = 4'd6;
    localparam logic [3:0] UPDATES = 4'd7;
    localparam logic [3:0] WINDOWS = 4'd8;
    localparam logic [3:0] DROPS   = 4'd9;
    localparam logic [3:0] HOLD    = 4'd10;

    localparam logic [3:0]  M_RESET     = 4'd8;
    localparam logic [15:0] DECIM_RESET = 16'd1024;
    localparam logic [31:0] DELTA_RESET = 32'h0040_0000;

    // The largest delta that keeps u and g inside Q1.17 with full-scale
    // decisions at every m (specification, section 2.2): 0.25 in Q8.24.
    localparam logic [31:0] DELTA_MAX   = 32'h0040_0000;

    function automatic logic [31:0] merge(input logic [31:0] old_word, input logic [31:0] new_word, input logic [3:0] strobe);
        for (int b = 0; b < 4; b++) begin
            merge[8*b +: 8] = strobe[b] ? new_word[8*b +: 8] : old_word[8*b +: 8];
        end
    endfunction

    // ----------------------------------------------------------------------
    // Configuration registers
    // ----------------------------------------------------------------------
    logic [3:0]  m_q;
    logic [15:0] decim_q;
    logic [5:0]  skew0_q;
    logic [5:0]  skew1_q;
    logic [31:0] delta_q;
    logic        hold_q;

    logic [31:0] lambda_word;
    logic [31:0] decim_word;
    logic [31:0] skew_word;
    logic [31:0] status_word;

    assign lambda_word = {28'd0, m_q};
    assign decim_word  = {16'd0, decim_q};
    assign skew_word   = {18'd0, skew1_q, 2'd0, skew0_q};
    assign status_word = {1'd0, status_peak, 1'd0, status_level, 2'd0, status_sticky, 2'd0, status_held, cfg_pending, cmd_pending, core_ready, status_busy, status_p_valid};

    // ----------------------------------------------------------------------
    // Decode and checks
    // ----------------------------------------------------------------------
    logic [3:0]  index;
    logic        mapped;
    logic [31:0] lambda_merged;
    logic [31:0] decim_merged;
    logic [31:0] skew_merged;
    logic [31:0] delta_merged;
    logic [31:0] ctrl_merged;
    logic        hold_merged;
    logic        value_ok;
    logic        write_error;
    logic        error;
    logic [31:0] read_word;

    assign index  = apb_paddr[5:2];
    assign mapped = (apb_paddr[11:6] == 6'd0) && (apb_paddr[1:0] == 2'd0) && (index <= HOLD);

    assign lambda_merged = merge(lambda_word, apb_pwdata, apb_pstrb);
    assign decim_merged  = merge(decim_word, apb_pwdata, apb_pstrb);
    assign skew_merged   = merge(skew_word, apb_pwdata, apb_pstrb);
    assign delta_merged  = merge(delta_q, apb_pwdata, apb_pstrb);
    assign ctrl_merged   = merge(32'd0, apb_pwdata, apb_pstrb);
    assign hold_merged   = apb_pstrb[0] ? apb_pwdata[0] : hold_q;

    always_comb begin
        case (index)
            CTRL:    value_ok = (ctrl_merged[1:0] == 2'd0) || (core_ready && !cmd_pending);
            LAMBDA:  value_ok = (lambda_merged[3:0] >= 4'd6) && (lambda_merged[3:0] <= 4'd12);
            DECIM:   value_ok = (decim_merged >= 32'd64) && (decim_merged <= 32'd65532) && (decim_merged[1:0] == 2'd0);
            SKEW:    value_ok = 1'b1;
            DELTA:   value_ok = (delta_merged != 32'd0) && (delta_merged <= DELTA_MAX);
            HOLD:    value_ok = 1'b1;
            default: value_ok = 1'b0;
        endcase
    end

    assign write_error = !mapped || !value_ok;
    assign error       = apb_pwrite ? write_error : !mapped;

    always_comb begin
        case (index)
            ID:      read_word = {16'hC1D0, 8'h03, 8'(LANES)};
            LAMBDA:  read_word = lambda_word;
            DECIM:   read_word = decim_word;
            SKEW:    read_word = skew_word;
            DELTA:   read_word = delta_q;
            STATUS:  read_word = status_word;
            UPDATES: read_word = status_updates;
            WINDOWS: read_word = status_windows;
            DROPS:   read_word = status_drops;
            HOLD:    read_word = {31'd0, hold_q};
            default: read_word = 32'd0;
        endcase
    end

    // ----------------------------------------------------------------------
    // Transfer
    // ----------------------------------------------------------------------
    // Read data and the error are taken in every cycle of a transfer before
    // the completing one, so a transfer stretched across the end of reset
    // completes with values from after it. apb_pready also falls in the
    // first cycle of a reset, before ready_q has been cleared.
    logic        ready_q;
    logic [31:0] prdata_q;
    logic        pslverr_q;
    logic        sample;
    logic        complete;
    logic        write_ok;

    assign complete = apb_psel && apb_penable && apb_pready;
    assign sample   = apb_psel && !complete;
    assign write_ok = complete && apb_pwrite && !pslverr_q;

    always_ff @(posedge pclk) begin
        if (prst) begin
            ready_q   <= 1'b0;
            prdata_q  <= '0;
            pslverr_q <= 1'b0;
        end else begin
            ready_q   <= 1'b1;
            if (sample) begin
                prdata_q  <= read_word;
                pslverr_q <= error;
            end
        end
    end

    assign apb_prdata  = prdata_q;
    assign apb_pready  = ready_q && !prst;
    assign apb_pslverr = pslverr_q;

    // ----------------------------------------------------------------------
    // Register writes
    // ----------------------------------------------------------------------
    always_ff @(posedge pclk) begin
        if (prst) begin
            m_q     <= M_RESET;
            decim_q <= DECIM_RESET;
            skew0_q <= '0;
            skew1_q <= '0;
            delta_q <= DELTA_RESET;
            hold_q  <= 1'b0;
        end else if (write_ok) begin
            case (index)
                LAMBDA: begin
                    m_q <= lambda_merged[3:0];
                end
                DECIM: begin
                    decim_q <= decim_merged[15:0];
                end
                SKEW: begin
                    skew0_q <= skew_merged[5:0];
                    skew1_q <= skew_merged[13:8];
                end
                DELTA: begin
                    delta_q <= delta_merged;
                end
                HOLD: begin
                    hold_q <= hold_merged;
                end
                default: begin
                end
            endcase
        end
    end

    assign cfg_word    = {hold_q, delta_q, decim_q, skew1_q, skew0_q, m_q};
    assign cfg_written = write_ok && (((index >= LAMBDA) && (index <= DELTA)) || (index == HOLD));
    assign cmd_init    = write_ok && (index == CTRL) && ctrl_merged[0];
    assign cmd_clear   = write_ok && (index == CTRL) && ctrl_merged[1];

endmodule
