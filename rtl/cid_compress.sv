// ==========================================================================
// cid_compress.sv : carry-save tree of 3:2 compressors
// ==========================================================================

// sum + carry equals the sum of all rows modulo 2^WIDTH.

module cid_compress #(
    parameter int ROWS  = 3,
    parameter int WIDTH = 8
) (
    input  logic [ROWS-1:0][WIDTH-1:0] rows,
    output logic [WIDTH-1:0]           sum,
    output logic [WIDTH-1:0]           carry
);

    // ----------------------------------------------------------------------
    // Tree shape
    // ----------------------------------------------------------------------
    function automatic int rows_after(int level);
        int count;
        count = ROWS;
        for (int step = 0; step < level; step++) begin
            count = 2 * (count / 3) + count % 3;
        end
        return count;
    endfunction

    function automatic int level_count();
        int count;
        int levels;
        count = ROWS;
        levels = 0;
        for (int step = 0; step < 32; step++) begin
            if (count > 2) begin
                count = 2 * (count / 3) + count % 3;
                levels++;
            end
        end
        return levels;
    endfunction

    localparam int LEVELS = level_count();

    // ----------------------------------------------------------------------
    // Levels
    // ----------------------------------------------------------------------
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        localparam int COUNT  = rows_after(level);
        localparam int GROUPS = COUNT / 3;
        localparam int NEXT   = rows_after(level + 1);

        logic [COUNT-1:0][WIDTH-1:0] level_in;
        logic [NEXT-1:0][WIDTH-1:0]  level_out;

        if (level == 0) begin : g_first
            assign level_in = rows;
        end else begin : g_next
            assign level_in = g_level[level-1].level_out;
        end

        for (genvar group = 0; group < GROUPS; group++) begin : g_group
            logic [WIDTH-1:0] first;
            logic [WIDTH-1:0] second;
            logic [WIDTH-1:0] third;
            logic [WIDTH-1:0] majority;

            assign first = level_in[3*group];
            assign second = level_in[3*group+1];
            assign third = level_in[3*group+2];
            assign majority = (first & second) | (first & third) | (second & third);
            assign level_out[2*group] = first ^ second ^ third;
            assign level_out[2*group+1] = {majority[WIDTH-2:0], 1'b0};
        end

        for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
            assign level_out[2*GROUPS+row-3*GROUPS] = level_in[row];
        end
    end

    // ----------------------------------------------------------------------
    // Result
    // ----------------------------------------------------------------------
    if (LEVELS > 0) begin : g_tree
        assign sum = g_level[LEVELS-1].level_out[0];
        assign carry = g_level[LEVELS-1].level_out[1];
    end else if (ROWS == 2) begin : g_pair
        assign sum = rows[0];
        assign carry = rows[1];
    end else begin : g_single
        assign sum = rows[0];
        assign carry = '0;
    end

endmodule
