module rule_lane_selected #(
    parameter LANE = 3
) (
    input  wire         clk,
    input  wire         rst,
    input  wire [1:0]   select_offset,
    input  wire         select_mirror,
    input  wire [767:0] window,
    input  wire         in_valid,
    input  wire [3:0]   in_u,
    input  wire [3:0]   in_v,
    input  wire [9:0]   in_threshold,
    output wire         out_valid,
    output wire [23:0]  out_pixel
);

    wire [383:0] block;

    lane_window #(.LANE(LANE)) block_select (
        .clk           (clk),
        .select_offset (select_offset),
        .select_mirror (select_mirror),
        .window        (window),
        .block         (block)
    );

    /* verilator lint_off UNUSEDSIGNAL */
    wire tag;
    /* verilator lint_on UNUSEDSIGNAL */

    rule_lane #(.LATENCY(8)) rule (
        .clk          (clk),
        .rst          (rst),
        .in_valid     (in_valid),
        .in_block     (block),
        .in_u         (in_u),
        .in_v         (in_v),
        .in_threshold (in_threshold),
        .in_tag       (1'b0),
        .out_valid    (out_valid),
        .out_pixel    (out_pixel),
        .out_tag      (tag)
    );

endmodule

module interp_lane_selected #(
    parameter LANE = 3
) (
    input  wire         clk,
    input  wire         rst,
    input  wire [1:0]   select_offset,
    input  wire         select_mirror,
    input  wire [767:0] window,
    input  wire         in_valid,
    input  wire [3:0]   in_u,
    input  wire [3:0]   in_v,
    output wire         out_valid,
    output wire [23:0]  out_pixel
);

    wire [383:0] block;

    lane_window #(.LANE(LANE)) block_select (
        .clk           (clk),
        .select_offset (select_offset),
        .select_mirror (select_mirror),
        .window        (window),
        .block         (block)
    );

    /* verilator lint_off UNUSEDSIGNAL */
    wire tag;
    /* verilator lint_on UNUSEDSIGNAL */

    interp_lane #(.LATENCY(9)) interp (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (in_valid),
        .in_block  (block),
        .in_u      (in_u),
        .in_v      (in_v),
        .in_tag    (1'b0),
        .out_valid (out_valid),
        .out_pixel (out_pixel),
        .out_tag   (tag)
    );

endmodule
