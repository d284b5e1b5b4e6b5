module tile_classifier #(
    parameter MAX_WIDTH = 1920
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        pix_valid,
    input  wire        pix_frame_start,
    input  wire        pix_line_start,
    input  wire [47:0] pix_data,
    input  wire        frame_end,

    input  wire [7:0]  cls_flat,
    input  wire [9:0]  cls_edge,
    input  wire [6:0]  cls_mid_max,
    input  wire [6:0]  cls_texture_max,

    output reg         map_we = 1'b0,
    output reg  [15:0] map_addr = 16'd0,
    output reg  [8:0]  map_data = 9'd0,
    output reg         map_done = 1'b0
);

    localparam LINE_ADDR_BITS = $clog2(MAX_WIDTH / 2);
    localparam TILE_ADDR_BITS = $clog2((MAX_WIDTH + 7) / 8);
    localparam integer PAIR_LIMIT = MAX_WIDTH / 2;
    localparam integer COLUMN_LIMIT = (MAX_WIDTH + 7) / 8;
    localparam [10:0] MAX_PAIRS = PAIR_LIMIT[10:0];
    localparam [8:0] MAX_COLUMNS = COLUMN_LIMIT[8:0];

    localparam TILE_FIRST = 8;
    localparam HAS_LEFT = 7;
    localparam HAS_ABOVE = 6;
    localparam ROW_FIRST = 5;

    // scan position
    reg        in_frame = 1'b0;
    reg [10:0] pair_index = 11'd0;
    reg [10:0] line = 11'd0;
    reg [15:0] row_base = 16'd0;
    reg [10:0] pairs = MAX_PAIRS;
    reg [8:0]  columns = 9'd0;
    reg [7:0]  frame_flat = 8'd0;
    reg [9:0]  frame_edge = 10'd0;
    reg [6:0]  frame_mid_max = 7'd0;
    reg [6:0]  frame_texture_max = 7'd0;

    // The first line sets the line length of the frame. Its pairs are taken
    // up to the line buffer's size, later lines up to the first line's length.
    wire        first_line_ends = pix_line_start && !pix_frame_start && line == 11'd0;
    wire        in_frame_next = pix_frame_start || in_frame;
    wire [10:0] pair_next = (pix_frame_start || pix_line_start) ? 11'd0 : pair_index + 1'b1;
    wire [10:0] line_next = pix_frame_start ? 11'd0 : pix_line_start ? line + 1'b1 : line;
    wire        pair_kept = pix_line_start || ((line == 11'd0) ? pair_next < MAX_PAIRS : pair_next < pairs);
    wire        row_end = (line[2:0] == 3'd7);
    wire [15:0] row_base_next = pix_frame_start ? 16'd0 :
                                (pix_line_start && row_end) ? row_base + {7'd0, columns} : row_base;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            in_frame <= 1'b0;
        end else if (pix_valid) begin
            in_frame   <= in_frame_next;
            pair_index <= pair_next;
            line       <= line_next;
            row_base   <= row_base_next;
            if (first_line_ends) begin
                pairs   <= (pair_index < MAX_PAIRS) ? pair_index + 1'b1 : MAX_PAIRS;
                columns <= (pair_index < MAX_PAIRS) ? pair_index[10:2] + 9'd1 : MAX_COLUMNS;
            end
            if (pix_frame_start) begin
                frame_flat        <= cls_flat;
                frame_edge        <= cls_edge;
                frame_mid_max     <= cls_mid_max;
                frame_texture_max <= cls_texture_max;
            end
        end else if (frame_end) begin
            in_frame <= 1'b0;
        end
    end

    // stage 1: pair and its position, or the frame end
    reg        s1_valid = 1'b0;
    reg        s1_end = 1'b0;
    reg [47:0] s1_pair = 48'd0;
    reg [23:0] s1_left = 24'd0;
    reg [LINE_ADDR_BITS-1:0] s1_pair_index = 0;
    reg [7:0]  s1_column = 8'd0;
    reg [8:0]  s1_flags = 9'd0;
    reg [15:0] s1_row_base = 16'd0;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s1_valid <= 1'b0;
            s1_end   <= 1'b0;
        end else begin
            s1_valid <= pix_valid && in_frame_next && pair_kept;
            s1_end   <= frame_end && in_frame;
        end
    end

    always @(posedge clk) begin
        if (pix_valid) begin
            s1_left       <= s1_pair[47:24];
            s1_pair       <= pix_data;
            s1_pair_index <= pair_next[LINE_ADDR_BITS-1:0];
            s1_column     <= pair_next[9:2];
            s1_flags      <= {pair_next[1:0] == 2'd0, pair_next != 11'd0, line_next != 11'd0,
                              line_next[2:0] == 3'd0, line_next[2:0], pair_next[1:0]};
            s1_row_base   <= row_base_next;
        end
    end

    // stage 2: the line buffer answers
    reg        s2_valid = 1'b0;
    reg        s2_end = 1'b0;
    reg [47:0] s2_pair = 48'd0;
    reg [23:0] s2_left = 24'd0;
    reg [LINE_ADDR_BITS-1:0] s2_pair_index = 0;
    reg [8:0]  s2_flags = 9'd0;
    reg [15:0] s2_row_base = 16'd0;
    reg [7:0]  s2_column = 8'd0;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s2_valid <= 1'b0;
            s2_end   <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
            s2_end   <= s1_end;
        end
    end

    always @(posedge clk) begin
        s2_pair       <= s1_pair;
        s2_left       <= s1_left;
        s2_pair_index <= s1_pair_index;
        s2_flags      <= s1_flags;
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
    reg        s3_end = 1'b0;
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
    reg [8:0]  s3_flags = 9'd0;
    reg [15:0] s3_row_base = 16'd0;
    reg [7:0]  s3_column = 8'd0;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s3_valid <= 1'b0;
            s3_end   <= 1'b0;
        end else begin
            s3_valid <= s2_valid;
            s3_end   <= s2_end;
        end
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
    reg        s4_end = 1'b0;
    reg [9:0]  s4_inside = 10'd0;
    reg [9:0]  s4_left = 10'd0;
    reg [9:0]  s4_even_up = 10'd0;
    reg [9:0]  s4_odd_up = 10'd0;
    reg signed [11:0] s4_cross_even = 12'sd0;
    reg signed [11:0] s4_cross_odd = 12'sd0;
    reg [8:0]  s4_flags = 9'd0;
    reg [15:0] s4_row_base = 16'd0;
    reg [7:0]  s4_column = 8'd0;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s4_valid <= 1'b0;
            s4_end   <= 1'b0;
        end else begin
            s4_valid <= s3_valid;
            s4_end   <= s3_end;
        end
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

    // The limits of a frame take effect with its first pair in each stage
    // that uses them, so that a frame starting right after a frame end
    // leaves the last tiles before it their own limits.
    reg [7:0]  flat = 8'd0;
    reg [9:0]  edge_limit = 10'd0;
    reg [6:0]  mid_max = 7'd0;
    reg [6:0]  texture_max = 7'd0;

    always @(posedge clk) begin
        if (s3_valid && !s3_flags[HAS_LEFT] && !s3_flags[HAS_ABOVE]) begin
            flat       <= frame_flat;
            edge_limit <= frame_edge;
        end
        if (s4_valid && !s4_flags[HAS_LEFT] && !s4_flags[HAS_ABOVE]) begin
            mid_max     <= frame_mid_max;
            texture_max <= frame_texture_max;
        end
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
    reg        s5_end = 1'b0;
    reg        s5_mid_inside = 1'b0;
    reg        s5_mid_left = 1'b0;
    reg        s5_mid_even_up = 1'b0;
    reg        s5_mid_odd_up = 1'b0;
    reg        s5_texture_even = 1'b0;
    reg        s5_texture_odd = 1'b0;
    reg [8:0]  s5_flags = 9'd0;
    reg [15:0] s5_row_base = 16'd0;
    reg [7:0]  s5_column = 8'd0;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s5_valid <= 1'b0;
            s5_end   <= 1'b0;
        end else begin
            s5_valid <= s4_valid;
            s5_end   <= s4_end;
        end
    end

    // the frame end carries no pixels, so its left pair counts nothing
    always @(posedge clk) begin
        s5_mid_inside  <= mid(s4_inside, flat, edge_limit);
        s5_mid_left    <= s4_valid && s4_has_left && mid(s4_left, flat, edge_limit);
        s5_mid_even_up <= s4_has_above && mid(s4_even_up, flat, edge_limit);
        s5_mid_odd_up  <= s4_has_above && mid(s4_odd_up, flat, edge_limit);
        s5_texture_even <= s4_has_above && s4_has_left && texture(s4_cross_even, edge_limit);
        s5_texture_odd  <= s4_has_above && texture(s4_cross_odd, edge_limit);
        s5_flags       <= s4_flags;
        s5_row_base    <= s4_row_base;
        s5_column      <= s4_column;
    end

    // stage 6: counts along the line
    // A tile is finished at the first pair after it: the next tile's first
    // pair, the next line's first pair or the frame end, because the length
    // of the first line is known only at its end. The left pair of a tile's
    // first pair still belongs to the tile before.
    wire       s5_tile_first = s5_flags[TILE_FIRST];
    wire       s5_has_left = s5_flags[HAS_LEFT];
    wire       s5_has_above = s5_flags[HAS_ABOVE];
    wire [1:0] own_count = {1'b0, s5_mid_inside} + {1'b0, s5_mid_even_up} + {1'b0, s5_mid_odd_up};

    reg  [4:0] line_count = 5'd0;
    wire [4:0] line_count_sum = line_count + {3'd0, own_count} + {4'd0, s5_mid_left};
    wire       finish = (s5_valid && s5_tile_first && (s5_has_left || s5_has_above)) || s5_end;

    // texture pixels of a pair lie in the pair's own tile
    wire [1:0] own_texture = {1'b0, s5_texture_even} + {1'b0, s5_texture_odd};
    reg  [3:0] line_texture = 4'd0;
    wire [3:0] line_texture_sum = line_texture + {2'd0, own_texture};

    // position of the pair before, whose tile a finish closes
    reg [7:0]  last_column = 8'd0;
    reg        last_row_first = 1'b0;
    reg [2:0]  last_row_line = 3'd0;
    reg [1:0]  last_pair_low = 2'd0;
    reg [15:0] last_row_base = 16'd0;

    always @(posedge clk) begin
        if (s5_valid) begin
            if (s5_tile_first) begin
                line_count   <= {3'd0, own_count};
                line_texture <= {2'd0, own_texture};
            end else begin
                line_count   <= line_count_sum;
                line_texture <= line_texture_sum;
            end
            last_column    <= s5_column;
            last_row_first <= s5_flags[ROW_FIRST];
            last_row_line  <= s5_flags[4:2];
            last_pair_low  <= s5_flags[1:0];
            last_row_base  <= s5_row_base;
        end
    end

    reg        s6_valid = 1'b0;
    reg        s6_end = 1'b0;
    reg [4:0]  s6_line_count = 5'd0;
    reg [3:0]  s6_line_texture = 4'd0;
    reg [7:0]  s6_column = 8'd0;
    reg        s6_row_first = 1'b0;
    reg [2:0]  s6_row_line = 3'd0;
    reg [8:0]  s6_mid_width = 9'd0;
    reg [8:0]  s6_texture_width = 9'd0;
    reg [15:0] s6_row_base = 16'd0;

    // limits times the tile's width in pairs (1 to 4)
    function [8:0] times_pairs(input [6:0] limit, input [1:0] pair_low);
        case (pair_low)
            2'd0: times_pairs = {2'd0, limit};
            2'd1: times_pairs = {1'd0, limit, 1'b0};
            2'd2: times_pairs = {2'd0, limit} + {1'd0, limit, 1'b0};
            default: times_pairs = {limit, 2'b0};
        endcase
    endfunction

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s6_valid <= 1'b0;
            s6_end   <= 1'b0;
        end else begin
            s6_valid <= finish;
            s6_end   <= s5_end;
        end
    end

    always @(posedge clk) begin
        s6_line_count    <= line_count + {4'd0, s5_mid_left};
        s6_line_texture  <= line_texture;
        s6_column        <= last_column;
        s6_row_first     <= last_row_first;
        s6_row_line      <= last_row_line;
        s6_mid_width     <= times_pairs(mid_max, last_pair_low);
        s6_texture_width <= times_pairs(texture_max, last_pair_low);
        s6_row_base      <= last_row_base;
    end

    // stage 7: tile total and the limits of its height and width
    // Every line writes its tiles with the limits of the lines so far, so the
    // last row of the frame is complete at its last line whatever its height.
    wire [3:0]  height = {1'b0, s6_row_line} + 1'b1;
    wire [12:0] scaled_limit = (height[0] ? {4'd0, s6_mid_width} : 13'd0) +
                               (height[1] ? {3'd0, s6_mid_width, 1'b0} : 13'd0) +
                               (height[2] ? {2'd0, s6_mid_width, 2'd0} : 13'd0) +
                               (height[3] ? {1'd0, s6_mid_width, 3'd0} : 13'd0);
    wire [12:0] scaled_texture_limit = (height[0] ? {4'd0, s6_texture_width} : 13'd0) +
                                       (height[1] ? {3'd0, s6_texture_width, 1'b0} : 13'd0) +
                                       (height[2] ? {2'd0, s6_texture_width, 2'd0} : 13'd0) +
                                       (height[3] ? {1'd0, s6_texture_width, 3'd0} : 13'd0);
    wire [9:0]  unused_fraction = {scaled_limit[4:0], scaled_texture_limit[4:0]};

    reg        s7_valid = 1'b0;
    reg        s7_end = 1'b0;
    reg [7:0]  s7_count = 8'd0;
    reg [7:0]  s7_column = 8'd0;
    reg [7:0]  s7_threshold = 8'd0;
    reg [6:0]  s7_texture = 7'd0;
    reg [7:0]  s7_texture_threshold = 8'd0;
    reg [15:0] s7_row_base = 16'd0;

    // counts of the tile row so far, one entry per tile column
    wire [7:0] earlier_count;
    wire [6:0] earlier_texture;
    ram_sdp #(.WIDTH(15), .ADDR_BITS(TILE_ADDR_BITS)) tile_counts (
        .wr_clk(clk),
        .wr_en(s7_valid),
        .wr_addr(s7_column[TILE_ADDR_BITS-1:0]),
        .wr_data({s7_texture, s7_count}),
        .rd_clk(clk),
        .rd_en(finish),
        .rd_addr(last_column[TILE_ADDR_BITS-1:0]),
        .rd_data({earlier_texture, earlier_count})
    );

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s7_valid <= 1'b0;
            s7_end   <= 1'b0;
        end else begin
            s7_valid <= s6_valid;
            s7_end   <= s6_end;
        end
    end

    always @(posedge clk) begin
        s7_count      <= (s6_row_first ? 8'd0 : earlier_count) + {3'd0, s6_line_count};
        s7_column     <= s6_column;
        s7_threshold  <= scaled_limit[12:5];
        s7_texture    <= (s6_row_first ? 7'd0 : earlier_texture) + {3'd0, s6_line_texture};
        s7_texture_threshold <= scaled_texture_limit[12:5];
        s7_row_base   <= s6_row_base;
    end

    // stage 8: class and weight of the tile so far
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
            map_we   <= s7_valid;
            map_last <= s7_valid && s7_end;
            map_done <= map_last;
        end
    end

    always @(posedge clk) begin
        map_addr <= s7_row_base + {8'd0, s7_column};
        map_data <= {line_art, weight};
    end

endmodule
