module lanes_tb #(
    parameter RULE_LATENCY   = 8,
    parameter INTERP_LATENCY = 9
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         in_valid,
    input  wire [383:0] in_block,
    input  wire [3:0]   in_u,
    input  wire [3:0]   in_v,
    input  wire [9:0]   in_threshold,
    input  wire [31:0]  in_tag,
    output wire         rule_valid,
    output wire [23:0]  rule_pixel,
    output wire [31:0]  rule_tag,
    output wire         interp_valid,
    output wire [23:0]  interp_pixel,
    output wire [31:0]  interp_tag
);

    rule_lane #(.LATENCY(RULE_LATENCY), .TAG_WIDTH(32)) rule (
        .clk          (clk),
        .rst          (rst),
        .in_valid     (in_valid),
        .in_block     (in_block),
        .in_u         (in_u),
        .in_v         (in_v),
        .in_threshold (in_threshold),
        .in_tag       (in_tag),
        .out_valid    (rule_valid),
        .out_pixel    (rule_pixel),
        .out_tag      (rule_tag)
    );

    interp_lane #(.LATENCY(INTERP_LATENCY), .TAG_WIDTH(32)) interp (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (in_valid),
        .in_block  (in_block),
        .in_u      (in_u),
        .in_v      (in_v),
        .in_tag    (in_tag),
        .out_valid (interp_valid),
        .out_pixel (interp_pixel),
        .out_tag   (interp_tag)
    );

endmodule
