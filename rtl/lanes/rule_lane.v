module rule_lane #(
    parameter LATENCY   = 8,
    parameter TAG_WIDTH = 1
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 in_valid,
    input  wire [383:0]         in_block,
    input  wire [3:0]           in_u,
    input  wire [3:0]           in_v,
    input  wire [9:0]           in_threshold,
    input  wire [TAG_WIDTH-1:0] in_tag,
    output wire                 out_valid,
    output wire [23:0]          out_pixel,
    output wire [TAG_WIDTH-1:0] out_tag
);

    localparam DEPTH = 8;

    // a latency below the pipeline depth must not elaborate
    generate
        if (LATENCY < DEPTH) begin : latency_check
            rule_lane_latency_below_depth latency_below_depth ();
        end
    endgenerate

    function [2:0] clamp_phase;
        input [5:0] sum;
        input [5:0] low;
        begin
            if (sum <= low)
                clamp_phase = 3'd0;
            else if (sum >= low + 6'd4)
                clamp_phase = 3'd4;
            else
                clamp_phase = sum[2:0] - low[2:0];
        end
    endfunction

    // stage 0: input registers
    reg [383:0] block;
    reg [3:0]   phase_u;
    reg [3:0]   phase_v;
    reg [9:0]   threshold_0;

    always @(posedge clk) begin
        block       <= in_block;
        phase_u     <= in_u;
        phase_v     <= in_v;
        threshold_0 <= in_threshold;
    end

    wire [23:0] m11 = block[24*0  +: 24];
    wire [23:0] m12 = block[24*1  +: 24];
    wire [23:0] m13 = block[24*2  +: 24];
    wire [23:0] m14 = block[24*3  +: 24];
    wire [23:0] m21 = block[24*4  +: 24];
    wire [23:0] m22 = block[24*5  +: 24];
    wire [23:0] m23 = block[24*6  +: 24];
    wire [23:0] m24 = block[24*7  +: 24];
    wire [23:0] m31 = block[24*8  +: 24];
    wire [23:0] m32 = block[24*9  +: 24];
    wire [23:0] m33 = block[24*10 +: 24];
    wire [23:0] m34 = block[24*11 +: 24];
    wire [23:0] m41 = block[24*12 +: 24];
    wire [23:0] m42 = block[24*13 +: 24];
    wire [23:0] m43 = block[24*14 +: 24];
    wire [23:0] m44 = block[24*15 +: 24];

    // stages 1 and 2: color distances
    wire [9:0] distance_11_22, distance_22_33, distance_33_44, distance_12_23;
    wire [9:0] distance_23_34, distance_21_32, distance_32_43;
    wire [9:0] distance_14_23, distance_23_32, distance_32_41, distance_13_22;
    wire [9:0] distance_22_31, distance_24_33, distance_33_42;
    wire [9:0] distance_22_23, distance_22_32, distance_22_21, distance_22_12;
    wire [9:0] distance_23_13, distance_32_31, distance_23_24, distance_32_42;

    color_distance back_11_22 (.clk(clk), .first(m11), .second(m22), .distance(distance_11_22));
    color_distance back_22_33 (.clk(clk), .first(m22), .second(m33), .distance(distance_22_33));
    color_distance back_33_44 (.clk(clk), .first(m33), .second(m44), .distance(distance_33_44));
    color_distance back_12_23 (.clk(clk), .first(m12), .second(m23), .distance(distance_12_23));
    color_distance back_23_34 (.clk(clk), .first(m23), .second(m34), .distance(distance_23_34));
    color_distance back_21_32 (.clk(clk), .first(m21), .second(m32), .distance(distance_21_32));
    color_distance back_32_43 (.clk(clk), .first(m32), .second(m43), .distance(distance_32_43));

    color_distance forward_14_23 (.clk(clk), .first(m14), .second(m23), .distance(distance_14_23));
    color_distance forward_23_32 (.clk(clk), .first(m23), .second(m32), .distance(distance_23_32));
    color_distance forward_32_41 (.clk(clk), .first(m32), .second(m41), .distance(distance_32_41));
    color_distance forward_13_22 (.clk(clk), .first(m13), .second(m22), .distance(distance_13_22));
    color_distance forward_22_31 (.clk(clk), .first(m22), .second(m31), .distance(distance_22_31));
    color_distance forward_24_33 (.clk(clk), .first(m24), .second(m33), .distance(distance_24_33));
    color_distance forward_33_42 (.clk(clk), .first(m33), .second(m42), .distance(distance_33_42));

    color_distance corner_22_23 (.clk(clk), .first(m22), .second(m23), .distance(distance_22_23));
    color_distance corner_22_32 (.clk(clk), .first(m22), .second(m32), .distance(distance_22_32));
    color_distance corner_22_21 (.clk(clk), .first(m22), .second(m21), .distance(distance_22_21));
    color_distance corner_22_12 (.clk(clk), .first(m22), .second(m12), .distance(distance_22_12));
    color_distance corner_23_13 (.clk(clk), .first(m23), .second(m13), .distance(distance_23_13));
    color_distance corner_32_31 (.clk(clk), .first(m32), .second(m31), .distance(distance_32_31));
    color_distance corner_23_24 (.clk(clk), .first(m23), .second(m24), .distance(distance_23_24));
    color_distance corner_32_42 (.clk(clk), .first(m32), .second(m42), .distance(distance_32_42));

    // slope phases and the pixel that the cut blends towards
    reg [5:0]  shallow_sum, steep_sum, diagonal_sum;
    reg [2:0]  shallow_phase_2, shallow_phase_3;
    reg [2:0]  steep_phase_2, steep_phase_3;
    reg [2:0]  diagonal_phase_2, diagonal_phase_3;
    reg [23:0] center_1, center_2, center_3, center_4, center_5, center_6;
    reg [23:0] side_1, side_2, side_3, side_4;
    reg [9:0]  threshold_1, threshold_2;

    always @(posedge clk) begin
        shallow_sum  <= {2'b00, phase_u} + {1'b0, phase_v, 1'b0};
        steep_sum    <= {1'b0, phase_u, 1'b0} + {2'b00, phase_v};
        diagonal_sum <= {2'b00, phase_u} + {2'b00, phase_v};
        center_1     <= m22;
        side_1       <= (phase_u >= phase_v) ? m23 : m32;
        threshold_1  <= threshold_0;

        shallow_phase_2  <= clamp_phase(shallow_sum, 6'd10);
        steep_phase_2    <= clamp_phase(steep_sum, 6'd10);
        diagonal_phase_2 <= clamp_phase(diagonal_sum, 6'd6);
        center_2         <= center_1;
        side_2           <= side_1;
        threshold_2      <= threshold_1;
    end

    // stage 3: threshold compares, first sums
    reg        similar_e_f, similar_e_h, similar_f_h;
    reg        similar_e_21, similar_e_12, similar_f_13, similar_h_31;
    reg        similar_f_24, similar_h_42;
    reg [10:0] back_sum_a, back_sum_b, back_sum_c, back_sum_d;
    reg [10:0] forward_sum_a, forward_sum_b, forward_sum_c, forward_sum_d;
    reg [26:0] center_side_3, center_side_4;

    always @(posedge clk) begin
        similar_e_f  <= distance_22_23 <= threshold_2;
        similar_e_h  <= distance_22_32 <= threshold_2;
        similar_f_h  <= distance_23_32 <= threshold_2;
        similar_e_21 <= distance_22_21 <= threshold_2;
        similar_e_12 <= distance_22_12 <= threshold_2;
        similar_f_13 <= distance_23_13 <= threshold_2;
        similar_h_31 <= distance_32_31 <= threshold_2;
        similar_f_24 <= distance_23_24 <= threshold_2;
        similar_h_42 <= distance_32_42 <= threshold_2;

        // d(E,I) and d(F,H) count twice
        back_sum_a    <= {1'b0, distance_11_22} + {1'b0, distance_33_44};
        back_sum_b    <= {1'b0, distance_12_23} + {1'b0, distance_23_34};
        back_sum_c    <= {1'b0, distance_21_32} + {1'b0, distance_32_43};
        back_sum_d    <= {distance_22_33, 1'b0};
        forward_sum_a <= {1'b0, distance_14_23} + {1'b0, distance_32_41};
        forward_sum_b <= {1'b0, distance_13_22} + {1'b0, distance_22_31};
        forward_sum_c <= {1'b0, distance_24_33} + {1'b0, distance_33_42};
        forward_sum_d <= {distance_23_32, 1'b0};

        shallow_phase_3  <= shallow_phase_2;
        steep_phase_3    <= steep_phase_2;
        diagonal_phase_3 <= diagonal_phase_2;
        center_3         <= center_2;
        side_3           <= side_2;
    end

    genvar channel;
    generate
        for (channel = 0; channel < 3; channel = channel + 1) begin : center_side
            always @(posedge clk)
                center_side_3[9*channel +: 9] <= {1'b0, center_2[8*channel +: 8]} + {1'b0, side_2[8*channel +: 8]};
        end
    endgenerate

    // stage 4: rules 1 and 2, slope, second sums
    reg        keep_corner_4, keep_corner_5;
    reg [2:0]  cut_phase;
    reg [11:0] back_sum_ab, back_sum_cd, forward_sum_ab, forward_sum_cd;

    wire horizontal = similar_h_31 & similar_f_24;
    wire vertical   = similar_f_13 & similar_h_42;

    always @(posedge clk) begin
        keep_corner_4 <= similar_e_f | similar_e_h | ~similar_f_h
                       | (similar_e_21 & similar_e_12 & similar_f_13 & similar_h_31);

        if (horizontal & ~vertical)
            cut_phase <= shallow_phase_3;
        else if (vertical & ~horizontal)
            cut_phase <= steep_phase_3;
        else
            cut_phase <= diagonal_phase_3;

        back_sum_ab    <= {1'b0, back_sum_a} + {1'b0, back_sum_b};
        back_sum_cd    <= {1'b0, back_sum_c} + {1'b0, back_sum_d};
        forward_sum_ab <= {1'b0, forward_sum_a} + {1'b0, forward_sum_b};
        forward_sum_cd <= {1'b0, forward_sum_c} + {1'b0, forward_sum_d};

        center_4      <= center_3;
        side_4        <= side_3;
        center_side_4 <= center_side_3;
    end

    // stage 5: corner cut blend, weighted distances
    reg [23:0] blend_5, blend_6;
    reg [12:0] weight_ei, weight_fh;

    generate
        for (channel = 0; channel < 3; channel = channel + 1) begin : cut_blend
            wire [7:0] center = center_4[8*channel +: 8];
            wire [7:0] side   = side_4[8*channel +: 8];

            // E (4 - t) + S t as the sum of two terms
            wire [8:0] first_term  = (cut_phase >= 3'd3) ? {side, 1'b0} : {center, 1'b0};
            wire [8:0] second_term = cut_phase[0]         ? center_side_4[9*channel +: 9]
                                   : (cut_phase == 3'd0) ? {center, 1'b0} : {side, 1'b0};

            // the two low bits are dropped by the rounding shift
            /* verilator lint_off UNUSEDSIGNAL */
            wire [9:0] rounded = {1'b0, first_term} + {1'b0, second_term} + 10'd2;
            /* verilator lint_on UNUSEDSIGNAL */

            always @(posedge clk)
                blend_5[8*channel +: 8] <= rounded[9:2];
        end
    endgenerate

    always @(posedge clk) begin
        weight_ei     <= {1'b0, back_sum_ab} + {1'b0, back_sum_cd};
        weight_fh     <= {1'b0, forward_sum_ab} + {1'b0, forward_sum_cd};
        keep_corner_5 <= keep_corner_4;
        center_5      <= center_4;
    end

    // stage 6: rule 3
    reg keep_center;

    always @(posedge clk) begin
        keep_center <= keep_corner_5 | (weight_fh >= weight_ei);
        blend_6     <= blend_5;
        center_6    <= center_5;
    end

    // stage 7 and any added latency
    lane_delay #(.WIDTH(24), .DEPTH(LATENCY - DEPTH + 1)) result_delay (
        .clk (clk),
        .in  (keep_center ? center_6 : blend_6),
        .out (out_pixel)
    );

    // valid and tag
    reg [LATENCY-1:0] valid_pipe = {LATENCY{1'b0}};

    always @(posedge clk)
        if (rst)
            valid_pipe <= {LATENCY{1'b0}};
        else
            valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};

    assign out_valid = valid_pipe[LATENCY-1];

    lane_delay #(.WIDTH(TAG_WIDTH), .DEPTH(LATENCY)) tag_delay (
        .clk (clk),
        .in  (in_tag),
        .out (out_tag)
    );

endmodule
