module lane_window #(
    parameter LANE       = 0,
    parameter MODE1_STEP = 12,
    parameter MODE2_STEP = 8,
    parameter MODE3_STEP = 10
) (
    input  wire         clk,

    // lane column offset from lane 0 and mirror, one cycle ahead of the window
    input  wire [1:0]   select_offset,
    input  wire         select_mirror,

    // four canonical rows of eight columns, column 0 two left of lane 0's nearest column
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [767:0] window,
    /* verilator lint_on UNUSEDSIGNAL */

    // canonical block M[1..4][1..4], one cycle after the window
    output reg  [383:0] block
);

    // window column of block column c for a lane offset and mirror
    function integer column_index;
        input integer offset;
        input integer mirror;
        input integer column;
        begin
            column_index = (mirror != 0) ? offset + 3 - column : offset + 1 + column;
        end
    endfunction

    // lane offset and mirror in the group of the given parity, as the model's phase()
    function integer lane_nearest;
        input integer step;
        input integer x;
        begin
            lane_nearest = (step * x + step / 2) / 16;
        end
    endfunction

    function integer lane_offset;
        input integer step;
        input integer parity;
        begin
            lane_offset = lane_nearest(step, 4 * parity + LANE) - lane_nearest(step, 4 * parity);
        end
    endfunction

    function integer lane_mirror;
        input integer step;
        input integer parity;
        integer x;
        begin
            x = 4 * parity + LANE;
            lane_mirror = (step * x + step / 2 - 8 < 16 * lane_nearest(step, x)) ? 1 : 0;
        end
    endfunction

    // the six arrangements are modes 1 to 3 in even and odd groups
    function integer arrangement_step;
        input integer arrangement;
        begin
            arrangement_step = (arrangement < 2) ? MODE1_STEP : (arrangement < 4) ? MODE2_STEP : MODE3_STEP;
        end
    endfunction

    function integer arrangement_index;
        input integer arrangement;
        input integer column;
        begin
            arrangement_index = column_index(lane_offset(arrangement_step(arrangement), arrangement % 2),
                                             lane_mirror(arrangement_step(arrangement), arrangement % 2),
                                             column);
        end
    endfunction

    // distinct window columns that block column c takes over the arrangements, in order
    function integer candidate;
        input integer column;
        input integer slot;
        integer arrangement;
        integer earlier;
        integer seen;
        integer count;
        begin
            candidate = -1;
            count = 0;
            for (arrangement = 0; arrangement < 6; arrangement = arrangement + 1) begin
                seen = 0;
                for (earlier = 0; earlier < arrangement; earlier = earlier + 1)
                    if (arrangement_index(earlier, column) == arrangement_index(arrangement, column))
                        seen = 1;
                if (seen == 0) begin
                    if (count == slot)
                        candidate = arrangement_index(arrangement, column);
                    count = count + 1;
                end
            end
        end
    endfunction

    function integer candidate_count;
        input integer column;
        integer slot;
        begin
            candidate_count = 0;
            for (slot = 0; slot < 6; slot = slot + 1)
                if (candidate(column, slot) >= 0)
                    candidate_count = slot + 1;
        end
    endfunction

    genvar row, column;
    generate
        for (column = 0; column < 4; column = column + 1) begin : columns
            localparam integer COUNT = candidate_count(column);
            localparam integer CANDIDATE_0 = candidate(column, 0);
            localparam integer CANDIDATE_1 = (COUNT > 1) ? candidate(column, 1) : CANDIDATE_0;
            localparam integer CANDIDATE_2 = (COUNT > 2) ? candidate(column, 2) : CANDIDATE_1;

            // a lane meets at most three columns per block column in the three modes
            if (COUNT > 3 || CANDIDATE_0 < 0 || CANDIDATE_0 > 7 || CANDIDATE_1 > 7 || CANDIDATE_2 > 7) begin : span_check
                lane_window_span_unsupported span_unsupported ();
            end

            /* verilator lint_off WIDTHTRUNC */
            localparam [2:0] INDEX_0 = CANDIDATE_0;
            localparam [2:0] INDEX_1 = CANDIDATE_1;
            localparam [2:0] INDEX_2 = CANDIDATE_2;
            localparam [2:0] COLUMN  = column;
            /* verilator lint_on WIDTHTRUNC */

            wire [2:0] requested = select_mirror ? {1'b0, select_offset} + 3'd3 - COLUMN
                                                 : {1'b0, select_offset} + 3'd1 + COLUMN;
            wire [1:0] pick = (requested == INDEX_2 && COUNT > 2) ? 2'd2 :
                              (requested == INDEX_1 && COUNT > 1) ? 2'd1 : 2'd0;

            for (row = 0; row < 4; row = row + 1) begin : rows
                // own copy of the pick per row and column, kept apart by synthesis, so that no
                // single register drives a whole block
                reg [1:0] row_pick = 2'd0;

                (* keep *)
                always @(posedge clk)
                    row_pick <= pick;

                wire [23:0] pixel_0 = window[192*row + 24*INDEX_0 +: 24];
                wire [23:0] pixel_1 = window[192*row + 24*INDEX_1 +: 24];
                wire [23:0] pixel_2 = window[192*row + 24*INDEX_2 +: 24];

                always @(posedge clk)
                    block[24*(4*row + column) +: 24] <= row_pick[1] ? pixel_2 : row_pick[0] ? pixel_1 : pixel_0;
            end
        end
    endgenerate

endmodule
