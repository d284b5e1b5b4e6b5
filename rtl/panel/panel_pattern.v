module panel_pattern (
    input  wire        clk,

    input  wire [2:0]  select,
    input  wire [23:0] fill,
    input  wire [11:0] line_active,
    input  wire [11:0] frame_active,
    input  wire [11:0] column,
    input  wire [11:0] line,

    output reg         pattern_replace = 1'b0,
    output reg         pattern_trim = 1'b0,
    output reg         pattern_odd = 1'b0,
    output reg  [95:0] pattern_pixels = 96'd0
);

    // The inputs are the counters from which the panel timing registers DE,
    // HS and VS, with the set in use, so the outputs line up with DE and a
    // frame wrap changes them between two frames.

    // bar: how many of H, 2H .. 7H the position 8k has reached
    wire [14:0] bar_position = {column, 3'b000};
    wire [14:0] width_1 = {3'b000, line_active};
    wire [14:0] width_2 = {2'b00, line_active, 1'b0};
    wire [14:0] width_3 = width_1 + width_2;
    wire [14:0] width_4 = {1'b0, line_active, 2'b00};
    wire [14:0] width_5 = width_1 + width_4;
    wire [14:0] width_6 = {width_3[13:0], 1'b0};
    wire [14:0] width_7 = {line_active, 3'b000} - width_1;

    wire passed_1 = bar_position >= width_1;
    wire passed_2 = bar_position >= width_2;
    wire passed_3 = bar_position >= width_3;
    wire passed_4 = bar_position >= width_4;
    wire passed_5 = bar_position >= width_5;
    wire passed_6 = bar_position >= width_6;
    wire passed_7 = bar_position >= width_7;

    wire [2:0] bar = {passed_4,
                      passed_6 || (passed_2 && !passed_4),
                      passed_7 || (passed_5 && !passed_6) || (passed_3 && !passed_4) || (passed_1 && !passed_2)};
    wire [23:0] bar_color = {{8{!bar[1]}}, {8{!bar[2]}}, {8{!bar[0]}}};

    // band: how many of V, 2V, 3V the position 4y has reached
    wire [13:0] band_position = {line, 2'b00};
    wire [13:0] height_1 = {2'b00, frame_active};
    wire [13:0] height_2 = {1'b0, frame_active, 1'b0};
    wire [13:0] height_3 = height_1 + height_2;

    wire reached_1 = band_position >= height_1;
    wire reached_2 = band_position >= height_2;
    wire reached_3 = band_position >= height_3;

    wire [1:0] band = {reached_2, reached_3 || (reached_1 && !reached_2)};
    wire ramp_red   = band == 2'd0 || band == 2'd3;
    wire ramp_green = band == 2'd1 || band == 2'd3;
    wire ramp_blue  = band[1];

    // border and grid
    wire first_column = column == 12'd0;
    wire last_column  = column == line_active - 12'd1;
    wire edge_line    = line == 12'd0 || line == frame_active - 12'd1;
    wire grid_line    = line[5:0] == 6'd0;
    wire grid_column  = column[3:0] == 4'd0;

    localparam [23:0] WHITE = 24'hFFFFFF;
    localparam [23:0] GRAY  = 24'h808080;
    localparam [95:0] LINK_COLORS = {WHITE, 24'h0000FF, 24'h00FF00, 24'hFF0000};

    genvar link;
    generate
        for (link = 0; link < 4; link = link + 1) begin : link_pixel
            wire [1:0] lane = link;
            wire [7:0] ramp = {column[5:0], lane};
            wire lit = {column[2:0], lane} == line[4:0];
            wire border = edge_line || (link == 0 && first_column) || (link == 3 && last_column);
            wire grid = grid_line || (link == 0 && grid_column);
            reg  [23:0] pixel;

            always @(*) begin
                case (select)
                    3'd1: pixel = fill;
                    3'd2: pixel = bar_color;
                    3'd3: pixel = {ramp_red ? ramp : 8'd0, ramp_green ? ramp : 8'd0, ramp_blue ? ramp : 8'd0};
                    3'd5: pixel = lit ? LINK_COLORS[24*link +: 24] : 24'd0;
                    3'd6: pixel = border ? WHITE : grid ? GRAY : 24'd0;
                    default: pixel = 24'd0;
                endcase
            end

            always @(posedge clk)
                pattern_pixels[24*link +: 24] <= pixel;
        end
    endgenerate

    always @(posedge clk) begin
        pattern_replace <= select != 3'd0 && select != 3'd7;
        pattern_trim    <= select == 3'd4;
        pattern_odd     <= column[0];
    end

endmodule
