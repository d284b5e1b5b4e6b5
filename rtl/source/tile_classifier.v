module tile_classifier #(
    parameter MODE1_WIDTH = 1920,
    parameter MODE1_HEIGHT = 1080,
    parameter MODE2_WIDTH = 1280,
    parameter MODE2_HEIGHT = 720,
    parameter MODE3_WIDTH = 1600,
    parameter MODE3_HEIGHT = 900
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        pix_valid,
    input  wire        pix_frame_start,
    input  wire        pix_line_start,
    input  wire [47:0] pix_data,
    input  wire [1:0]  mode,

    input  wire [7:0]  cls_flat,
    input  wire [9:0]  cls_edge,
    input  wire [6:0]  cls_mid_max,
    input  wire [6:0]  cls_texture_max,

    output reg         map_we = 1'b0,
    output reg  [14:0] map_addr = 15'd0,
    output reg  [8:0]  map_data = 9'd0,
    output reg         map_done = 1'b0
);

    localparam MAX_WIDTH12 = (MODE1_WIDTH > MODE2_WIDTH) ? MODE1_WIDTH : MODE2_WIDTH;
    localparam MAX_WIDTH = (MAX_WIDTH12 > MODE3_WIDTH) ? MAX_WIDTH12 : MODE3_WIDTH;
    localparam LINE_ADDR_BITS = $clog2(MAX_WIDTH / 2);
    localparam TILE_ADDR_BITS = $clog2(MAX_WIDTH / 8);

    localparam [10:0] PAIRS1 = MODE1_WIDTH / 2;
    localparam [10:0] PAIRS2 = MODE2_WIDTH / 2;
    localparam [10:0] PAIRS3 = MODE3_WIDTH / 2;
    localparam [10:0] LAST_LINE1 = MODE1_HEIGHT - 1;
    localparam [10:0] LAST_LINE2 = MODE2_HEIGHT - 1;
    localparam [10:0] LAST_LINE3 = MODE3_HEIGHT - 1;
    localparam [14:0] COLUMNS1 = MODE1_WIDTH / 8;
    localparam [14:0] COLUMNS2 = MODE2_WIDTH / 8;
    localparam [14:0] COLUMNS3 = MODE3_WIDTH / 8;

    localparam TILE_FIRST = 9;
    localparam HAS_LEFT = 8;
    localparam HAS_ABOVE = 7;
    localparam LINE_LAST = 6;
    localparam ROW_FIRST = 5;
    localparam CLOSING = 4;
    localparam FRAME_LAST = 3;

    // scan position
    reg        in_frame = 1'b0;
    reg [10:0] pair_index = 11'd0;
    reg [10:0] line = 11'd0;
    reg [14:0] row_base = 15'd0;
    reg [10:0] pairs = PAIRS1;
    reg [10:0] last_line = LAST_LINE1;
    reg [14:0] columns = COLUMNS1;
    reg [7:0]  flat = 8'd0;
    reg [9:0]  edge_limit = 10'd0;
    reg [6:0]  mid_max = 7'd0;
    reg [6:0]  texture_max = 7'd0;

    wire        mode_known = (mode != 2'd0);
    wire        in_frame_next = pix_frame_start ? mode_known : in_frame;
    wire [10:0] pairs_next = !pix_frame_start ? pairs : (mode == 2'd1) ? PAIRS1 :
                             (mode == 2'd2) ? PAIRS2 : PAIRS3;
    wire [10:0] last_line_next = !pix_frame_start ? last_line : (mode == 2'd1) ? LAST_LINE1 :
                                 (mode == 2'd2) ? LAST_LINE2 : LAST_LINE3;
    wire [14:0] columns_next = !pix_frame_start ? columns : (mode == 2'd1) ? COLUMNS1 :
                               (mode == 2'd2) ? COLUMNS2 : COLUMNS3;
    wire [10:0] pair_next = (pix_frame_start || pix_line_start) ? 11'd0 : pair_index + 1'b1;
    wire [10:0] line_next = pix_frame_start ? 11'd0 : pix_line_start ? line + 1'b1 : line;
    wire        row_end = (line[2:0] == 3'd7);
    wire [14:0] row_base_next = pix_frame_start ? 15'd0 :
                                (pix_line_start && row_end) ? row_base + columns : row_base;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            in_frame <= 1'b0;
        end else if (pix_valid) begin
            in_frame   <= in_frame_next;
            pair_index <= pair_next;
            line       <= line_next;
            row_base   <= row_base_next;
            pairs      <= pairs_next;
            last_line  <= last_line_next;
            columns    <= columns_next;
            if (pix_frame_start) begin
                flat       <= cls_flat;
                edge_limit <= cls_edge;
                mid_max    <= cls_mid_max;
                texture_max <= cls_texture_max;
            end
        end
    end

    // stage 1: pair and its position
    reg        s1_valid = 1'b0;
    reg [47:0] s1_pair = 48'd0;
    reg [23:0] s1_left = 24'd0;
    reg [LINE_ADDR_BITS-1:0] s1_pair_index = 0;
    reg [7:0]  s1_column = 8'd0;
    reg        s1_tile_first = 1'b0;
    reg        s1_has_left = 1'b0;
    reg        s1_has_above = 1'b0;
    reg        s1_line_last = 1'b0;
    reg        s1_row_first = 1'b0;
    reg        s1_closing = 1'b0;
    reg        s1_frame_last = 1'b0;
    reg [2:0]  s1_row_line = 3'd0;
    reg [14:0] s1_row_base = 15'd0;

    always @(posedge clk or posedge rst) begin
        if (rst)
            s1_valid <= 1'b0;
        else
            s1_valid <= pix_valid && in_frame_next && pair_next < pairs_next && line_next <= last_line_next;
    end

    always @(posedge clk) begin
        if (pix_valid) begin
            s1_left       <= s1_pair[47:24];
            s1_pair       <= pix_data;
            s1_pair_index <= pair_next[LINE_ADDR_BITS-1:0];
            s1_column     <= pair_next[9:2];
            s1_tile_first <= (pair_next[1:0] == 2'd0);
            s1_has_left   <= (pair_next != 11'd0);
            s1_has_above  <= (line_next != 11'd0);
            s1_line_last  <= (pair_next == pairs_next - 1'b1);
            s1_row_first  <= (line_next[2:0] == 3'd0);
            s1_closing    <= (line_next[2:0] == 3'd7) || (line_next == last_line_next);
            s1_frame_last <= (line_next == last_line_next);
            s1_row_line   <= line_next[2:0];
            s1_row_base   <= row_base_next;
        end
    end

    // stage 2: the line buffer answers
    reg        s2_valid = 1'b0;
    reg [47:0] s2_pair = 48'd0;
    reg [23:0] s2_left = 24'd0;
    reg [LINE_ADDR_BITS-1:0] s2_pair_index = 0;
    reg [9:0]  s2_flags = 10'd0;
    reg [14:0] s2_row_base = 15'd0;
    reg [7:0]  s2_column = 8'd0;

    always @(posedge clk or posedge rst) begin
        if (rst)
            s2_valid <= 1'b0;
        else
            s2_valid <= s1_valid;
    end

    always @(posedge clk) begin
        s2_pair       <= s1_pair;
        s2_left       <= s1_left;
        s2_pair_index <= s1_pair_index;
        s2_flags      <= {s1_tile_first, s1_has_left, s1_has_above, s1_line_last,
                          s1_row_first, s1_closing, s1_frame_last, s1_row_line};
        s2_row_base   <= s1_row_base;
        s2_column     <= s1_column;
    end

    // previous line, one pair per address
    wire [47:0] above;

    ram_sdp #(.WIDTH(48), .ADDR_BITS(LINE_ADDR_BITS)) line_buffer (
        .wr_clk(clk),
        .wr_en(s2_valid),
        .wr_addr(s2_pair_index),
        .wr_data(s2_pair),
        .rd_clk(clk),
        .rd_en(s1_valid),
        .rd_addr(s1_pair_index),
        .rd_data(above)
    );

    // line above, pixel left of the pair
    reg [23:0] above_left = 24'd0;

    always @(posedge clk)
        if (s2_valid)
            above_left <= above[47:24];

    // stage 3: channel differences of the four pairs, lumas of the 2x3 block
    function [7:0] difference(input [7:0] a, input [7:0] b);
        difference = (a > b) ? a - b : b - a;
    endfunction

    function [23:0] channel_differences(input [23:0] p, input [23:0] q);
        channel_differences = {difference(p[23:16], q[23:16]),
                               difference(p[15:8], q[15:8]),
                               difference(p[7:0], q[7:0])};
    endfunction

    function [9:0] luma(input [23:0] p);
        luma = {2'd0, p[23:16]} + {1'b0, p[15:8], 1'b0} + {2'd0, p[7:0]};
    endfunction

    reg        s3_valid = 1'b0;
    reg [23:0] s3_inside = 24'd0;
    reg [23:0] s3_left = 24'd0;
    reg [23:0] s3_even_up = 24'd0;
    reg [23:0] s3_odd_up = 24'd0;
    reg [9:0]  s3_luma_even = 10'd0;
    reg [9:0]  s3_luma_odd = 10'd0;
    reg [9:0]  s3_luma_left = 10'd0;
    reg [9:0]  s3_luma_even_up = 10'd0;
    reg [9:0]  s3_luma_odd_up = 10'd0;
    reg [9:0]  s3_luma_left_up = 10'd0;
    reg [9:0]  s3_flags = 10'd0;
    reg [14:0] s3_row_base = 15'd0;
    reg [7:0]  s3_column = 8'd0;

    always @(posedge clk or posedge rst) begin
        if (rst)
            s3_valid <= 1'b0;
        else
            s3_valid <= s2_valid;
    end

    always @(posedge clk) begin
        s3_inside   <= channel_differences(s2_pair[23:0], s2_pair[47:24]);
        s3_left     <= channel_differences(s2_left, s2_pair[23:0]);
        s3_even_up  <= channel_differences(above[23:0], s2_pair[23:0]);
        s3_odd_up   <= channel_differences(above[47:24], s2_pair[47:24]);
        s3_luma_even    <= luma(s2_pair[23:0]);
        s3_luma_odd     <= luma(s2_pair[47:24]);
        s3_luma_left    <= luma(s2_left);
        s3_luma_even_up <= luma(above[23:0]);
        s3_luma_odd_up  <= luma(above[47:24]);
        s3_luma_left_up <= luma(above_left);
        s3_flags    <= s2_flags;
        s3_row_base <= s2_row_base;
        s3_column   <= s2_column;
    end

    // stage 4: color distances
    function [9:0] distance(input [23:0] channels);
        distance = {2'd0, channels[23:16]} + {1'b0, channels[15:8], 1'b0} + {2'd0, channels[7:0]};
    endfunction

    // p - left - up + up_left, zero wherever the shading varies along one axis
    function signed [11:0] cross_difference(input [9:0] p, input [9:0] left, input [9:0] up, input [9:0] up_left);
        cross_difference = $signed({2'd0, p} + {2'd0, up_left}) - $signed({2'd0, left} + {2'd0, up});
    endfunction

    reg        s4_valid = 1'b0;
    reg [9:0]  s4_inside = 10'd0;
    reg [9:0]  s4_left = 10'd0;
    reg [9:0]  s4_even_up = 10'd0;
    reg [9:0]  s4_odd_up = 10'd0;
    reg signed [11:0] s4_cross_even = 12'sd0;
    reg signed [11:0] s4_cross_odd = 12'sd0;
    reg [9:0]  s4_flags = 10'd0;
    reg [14:0] s4_row_base = 15'd0;
    reg [7:0]  s4_column = 8'd0;

    always @(posedge clk or posedge rst) begin
        if (rst)
            s4_valid <= 1'b0;
        else
            s4_valid <= s3_valid;
    end

    always @(posedge clk) begin
        s4_inside   <= distance(s3_inside);
        s4_left     <= distance(s3_left);
        s4_even_up  <= distance(s3_even_up);
        s4_odd_up   <= distance(s3_odd_up);
        s4_cross_even <= cross_difference(s3_luma_even, s3_luma_left, s3_luma_even_up, s3_luma_left_up);
        s4_cross_odd  <= cross_difference(s3_luma_odd, s3_luma_even, s3_luma_odd_up, s3_luma_even_up);
        s4_flags    <= s3_flags;
        s4_row_base <= s3_row_base;
        s4_column   <= s3_column;
    end

    // stage 5: mid pairs
    wire s4_has_left = s4_flags[HAS_LEFT];
    wire s4_has_above = s4_flags[HAS_ABOVE];

    function mid(input [9:0] d, input [7:0] low, input [9:0] high);
        mid = ({2'd0, low} < d) && (d < high);
    endfunction

    function texture(input signed [11:0] d, input [9:0] high);
        reg [11:0] magnitude;
        begin
            magnitude = d[11] ? -d : d;
            texture = (magnitude != 12'd0) && (magnitude < {2'd0, high});
        end
    endfunction

    reg        s5_valid = 1'b0;
    reg        s5_mid_inside = 1'b0;
    reg        s5_mid_left = 1'b0;
    reg        s5_mid_even_up = 1'b0;
    reg        s5_mid_odd_up = 1'b0;
    reg        s5_texture_even = 1'b0;
    reg        s5_texture_odd = 1'b0;
    reg [9:0]  s5_flags = 10'd0;
    reg [14:0] s5_row_base = 15'd0;
    reg [7:0]  s5_column = 8'd0;

    always @(posedge clk or posedge rst) begin
        if (rst)
            s5_valid <= 1'b0;
        else
            s5_valid <= s4_valid;
    end

    always @(posedge clk) begin
        s5_mid_inside  <= mid(s4_inside, flat, edge_limit);
        s5_mid_left    <= s4_has_left && mid(s4_left, flat, edge_limit);
        s5_mid_even_up <= s4_has_above && mid(s4_even_up, flat, edge_limit);
        s5_mid_odd_up  <= s4_has_above && mid(s4_odd_up, flat, edge_limit);
        s5_texture_even <= s4_has_above && s4_has_left && texture(s4_cross_even, edge_limit);
        s5_texture_odd  <= s4_has_above && texture(s4_cross_odd, edge_limit);
        s5_flags       <= s4_flags;
        s5_row_base    <= s4_row_base;
        s5_column      <= s4_column;
    end

    // stage 6: counts along the line
    // The left pair of a tile's first pair belongs to the tile before, which
    // is finished there. The last tile of a line is finished at its last pair.
    wire       s5_tile_first = s5_flags[TILE_FIRST];
    wire       s5_has_left = s5_flags[HAS_LEFT];
    wire       s5_line_last = s5_flags[LINE_LAST];
    wire       unused_has_above = s5_flags[HAS_ABOVE];
    wire [1:0] own_count = {1'b0, s5_mid_inside} + {1'b0, s5_mid_even_up} + {1'b0, s5_mid_odd_up};

    reg  [4:0] line_count = 5'd0;
    wire [4:0] line_count_sum = line_count + {3'd0, own_count} + {4'd0, s5_mid_left};
    wire       finish_previous = s5_valid && s5_tile_first && s5_has_left;
    wire       finish_current = s5_valid && s5_line_last;
    wire [7:0] finish_column = finish_previous ? s5_column - 1'b1 : s5_column;

    // texture pixels of a pair lie in the pair's own tile
    wire [1:0] own_texture = {1'b0, s5_texture_even} + {1'b0, s5_texture_odd};
    reg  [3:0] line_texture = 4'd0;
    wire [3:0] line_texture_sum = line_texture + {2'd0, own_texture};

    always @(posedge clk) begin
        if (s5_valid) begin
            if (s5_tile_first) begin
                line_count   <= {3'd0, own_count};
                line_texture <= {2'd0, own_texture};
            end else begin
                line_count   <= line_count_sum;
                line_texture <= line_texture_sum;
            end
        end
    end

    reg        s6_valid = 1'b0;
    reg [4:0]  s6_line_count = 5'd0;
    reg [3:0]  s6_line_texture = 4'd0;
    reg [7:0]  s6_column = 8'd0;
    reg        s6_row_first = 1'b0;
    reg        s6_closing = 1'b0;
    reg        s6_frame_done = 1'b0;
    reg [2:0]  s6_row_line = 3'd0;
    reg [14:0] s6_row_base = 15'd0;

    always @(posedge clk or posedge rst) begin
        if (rst)
            s6_valid <= 1'b0;
        else
            s6_valid <= finish_previous || finish_current;
    end

    always @(posedge clk) begin
        s6_line_count <= finish_previous ? line_count + {4'd0, s5_mid_left} : line_count_sum;
        s6_line_texture <= finish_previous ? line_texture : line_texture_sum;
        s6_column     <= finish_column;
        s6_row_first  <= s5_flags[ROW_FIRST];
        s6_closing    <= s5_flags[CLOSING];
        s6_frame_done <= s5_flags[FRAME_LAST] && finish_current;
        s6_row_line   <= s5_flags[2:0];
        s6_row_base   <= s5_row_base;
    end

    // stage 7: tile total and the threshold of its height
    wire [3:0]  height = {1'b0, s6_row_line} + 1'b1;
    wire [10:0] scaled_limit = (height[0] ? {4'd0, mid_max} : 11'd0) +
                               (height[1] ? {3'd0, mid_max, 1'b0} : 11'd0) +
                               (height[2] ? {2'd0, mid_max, 2'd0} : 11'd0) +
                               (height[3] ? {1'd0, mid_max, 3'd0} : 11'd0);
    wire [10:0] scaled_texture_limit = (height[0] ? {4'd0, texture_max} : 11'd0) +
                                       (height[1] ? {3'd0, texture_max, 1'b0} : 11'd0) +
                                       (height[2] ? {2'd0, texture_max, 2'd0} : 11'd0) +
                                       (height[3] ? {1'd0, texture_max, 3'd0} : 11'd0);
    wire [5:0]  unused_fraction = {scaled_limit[2:0], scaled_texture_limit[2:0]};

    reg        s7_valid = 1'b0;
    reg [7:0]  s7_count = 8'd0;
    reg [7:0]  s7_column = 8'd0;
    reg        s7_closing = 1'b0;
    reg        s7_frame_done = 1'b0;
    reg [7:0]  s7_threshold = 8'd0;
    reg [6:0]  s7_texture = 7'd0;
    reg [7:0]  s7_texture_threshold = 8'd0;
    reg [14:0] s7_row_base = 15'd0;

    // counts of the tile row so far, one entry per tile column
    wire [7:0] earlier_count;
    wire [6:0] earlier_texture;
    ram_sdp #(.WIDTH(15), .ADDR_BITS(TILE_ADDR_BITS)) tile_counts (
        .wr_clk(clk),
        .wr_en(s7_valid && !s7_closing),
        .wr_addr(s7_column[TILE_ADDR_BITS-1:0]),
        .wr_data({s7_texture, s7_count}),
        .rd_clk(clk),
        .rd_en(finish_previous || finish_current),
        .rd_addr(finish_column[TILE_ADDR_BITS-1:0]),
        .rd_data({earlier_texture, earlier_count})
    );

    always @(posedge clk or posedge rst) begin
        if (rst)
            s7_valid <= 1'b0;
        else
            s7_valid <= s6_valid;
    end

    always @(posedge clk) begin
        s7_count      <= (s6_row_first ? 8'd0 : earlier_count) + {3'd0, s6_line_count};
        s7_column     <= s6_column;
        s7_closing    <= s6_closing;
        s7_frame_done <= s6_frame_done;
        s7_threshold  <= scaled_limit[10:3];
        s7_texture    <= (s6_row_first ? 7'd0 : earlier_texture) + {3'd0, s6_line_texture};
        s7_texture_threshold <= scaled_texture_limit[10:3];
        s7_row_base   <= s6_row_base;
    end

    // stage 8: class and weight of a closed tile
    wire       by_mid = (s7_count <= s7_threshold);
    wire       by_texture = ({1'b0, s7_texture} <= s7_texture_threshold);
    wire       line_art = by_mid || by_texture;
    wire [7:0] evidence = by_mid ? s7_count : {1'b0, s7_texture};
    wire [7:0] weight = (line_art && evidence < 8'd32) ? {~evidence[4:0], 3'b111} : 8'd0;

    reg map_last = 1'b0;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            map_we   <= 1'b0;
            map_last <= 1'b0;
            map_done <= 1'b0;
        end else begin
            map_we   <= s7_valid && s7_closing;
            map_last <= s7_valid && s7_closing && s7_frame_done;
            map_done <= map_last;
        end
    end

    always @(posedge clk) begin
        map_addr <= s7_row_base + {7'd0, s7_column};
        map_data <= {line_art, weight};
    end

endmodule
