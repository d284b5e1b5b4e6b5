module lane_window #(
    parameter LANE = 0
) (
    input  wire         clk,

    // lane column offset from lane 0 (at most LANE) and mirror, one cycle ahead of the window
    input  wire [1:0]   select_offset,
    input  wire         select_mirror,

    // four canonical rows of eight columns, column 0 two left of lane 0's nearest column
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [767:0] window,
    /* verilator lint_on UNUSEDSIGNAL */

    // canonical block M[1..4][1..4], two cycles after the window
    output reg  [383:0] block
);

    // A lane reads window columns offset to offset + 4. The first stage moves them to columns 0
    // to 4 and the second mirrors, M[r][c] = column 3 - c mirrored and 1 + c otherwise, so that
    // neither stage selects from more than four inputs. An offset above the lane's own is never
    // sent and reads as the lane's largest.
    localparam integer LAST_OFFSET = (LANE > 3) ? 3 : LANE;

    function integer moved_column;
        input integer column;
        input integer offset;
        begin
            moved_column = column + ((offset > LAST_OFFSET) ? LAST_OFFSET : offset);
        end
    endfunction

    reg mirror_1 = 1'b0;

    always @(posedge clk)
        mirror_1 <= select_mirror;

    genvar row, column;
    generate
        for (row = 0; row < 4; row = row + 1) begin : rows
            // own copies of the selects per row, kept apart by synthesis, so that no single
            // register drives a whole block
            reg [1:0] row_offset = 2'd0;
            reg       row_mirror = 1'b0;

            (* keep *)
            always @(posedge clk) begin
                row_offset <= select_offset;
                row_mirror <= mirror_1;
            end

            reg [119:0] shifted = 120'd0;

            for (column = 0; column < 5; column = column + 1) begin : moved
                wire [23:0] pixel_0 = window[192*row + 24*moved_column(column, 0) +: 24];
                wire [23:0] pixel_1 = window[192*row + 24*moved_column(column, 1) +: 24];
                wire [23:0] pixel_2 = window[192*row + 24*moved_column(column, 2) +: 24];
                wire [23:0] pixel_3 = window[192*row + 24*moved_column(column, 3) +: 24];

                always @(posedge clk)
                    case (row_offset)
                        2'd0:    shifted[24*column +: 24] <= pixel_0;
                        2'd1:    shifted[24*column +: 24] <= pixel_1;
                        2'd2:    shifted[24*column +: 24] <= pixel_2;
                        default: shifted[24*column +: 24] <= pixel_3;
                    endcase
            end

            for (column = 0; column < 4; column = column + 1) begin : mirrored
                always @(posedge clk)
                    block[24*(4*row + column) +: 24] <= row_mirror ? shifted[24*(3 - column) +: 24]
                                                                  : shifted[24*(1 + column) +: 24];
            end
        end
    endgenerate

endmodule
