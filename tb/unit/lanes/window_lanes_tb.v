module window_lanes_tb #(
    parameter LATENCY = 11
) (
    input  wire          clk,
    input  wire          rst,
    input  wire          in_valid,
    input  wire [767:0]  in_window,
    input  wire [15:0]   in_step,
    input  wire          in_start,
    input  wire          in_advance,
    input  wire [3:0]    in_v,
    input  wire [9:0]    in_threshold,
    input  wire [31:0]   in_tag,
    output wire [2:0]    group_shift,
    output wire [7:0]    group_offsets,
    output wire [3:0]    group_mirrors,
    output wire [15:0]   group_phases,
    output wire          block_valid,
    output wire [1535:0] blocks,
    output wire [31:0]   block_tag,
    output wire [3:0]    rule_valid,
    output wire [95:0]   rule_pixels,
    output wire [127:0]  rule_tags,
    output wire [3:0]    interp_valid,
    output wire [95:0]   interp_pixels,
    output wire [127:0]  interp_tags
);

    // the group generator holds the group being sent and steps on each one sent
    lane_groups groups (
        .clk          (clk),
        .step         (in_step),
        .start        (in_start),
        .advance      (in_advance),
        .window_shift (group_shift),
        .lane_offsets (group_offsets),
        .lane_mirrors (group_mirrors),
        .lane_phases  (group_phases)
    );

    // the select goes in one cycle ahead of the window, the block follows two cycles later
    reg [767:0] window = 768'd0;
    reg         valid_1 = 1'b0, valid_2 = 1'b0, valid_3 = 1'b0;
    reg [15:0]  u_1 = 16'd0, u_2 = 16'd0, u_3 = 16'd0;
    reg [3:0]   v_1 = 4'd0, v_2 = 4'd0, v_3 = 4'd0;
    reg [9:0]   threshold_1 = 10'd0, threshold_2 = 10'd0, threshold_3 = 10'd0;
    reg [31:0]  tag_1 = 32'd0, tag_2 = 32'd0, tag_3 = 32'd0;

    always @(posedge clk) begin
        window      <= in_window;
        valid_1     <= in_valid;
        valid_2     <= valid_1;
        valid_3     <= valid_2;
        u_1         <= group_phases;
        u_2         <= u_1;
        u_3         <= u_2;
        v_1         <= in_v;
        v_2         <= v_1;
        v_3         <= v_2;
        threshold_1 <= in_threshold;
        threshold_2 <= threshold_1;
        threshold_3 <= threshold_2;
        tag_1       <= in_tag;
        tag_2       <= tag_1;
        tag_3       <= tag_2;
        if (rst) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
        end
    end

    assign block_valid = valid_3;
    assign block_tag = tag_3;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
            lane_window #(.LANE(lane)) select (
                .clk           (clk),
                .select_offset (group_offsets[2*lane +: 2]),
                .select_mirror (group_mirrors[lane]),
                .window        (window),
                .block         (blocks[384*lane +: 384])
            );

            rule_lane #(.LATENCY(LATENCY), .TAG_WIDTH(32)) rule (
                .clk          (clk),
                .rst          (rst),
                .in_valid     (valid_3),
                .in_block     (blocks[384*lane +: 384]),
                .in_u         (u_3[4*lane +: 4]),
                .in_v         (v_3),
                .in_threshold (threshold_3),
                .in_tag       (tag_3),
                .out_valid    (rule_valid[lane]),
                .out_pixel    (rule_pixels[24*lane +: 24]),
                .out_tag      (rule_tags[32*lane +: 32])
            );

            interp_lane #(.LATENCY(LATENCY), .TAG_WIDTH(32)) interp (
                .clk       (clk),
                .rst       (rst),
                .in_valid  (valid_3),
                .in_block  (blocks[384*lane +: 384]),
                .in_u      (u_3[4*lane +: 4]),
                .in_v      (v_3),
                .in_tag    (tag_3),
                .out_valid (interp_valid[lane]),
                .out_pixel (interp_pixels[24*lane +: 24]),
                .out_tag   (interp_tags[32*lane +: 32])
            );
        end
    endgenerate

endmodule
