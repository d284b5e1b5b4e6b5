module table_check #(
    parameter MIN_WIDTH = 640,
    parameter MAX_WIDTH = 1920,
    parameter MIN_HEIGHT = 480,
    parameter MAX_HEIGHT = 1200,
    parameter PANEL_WIDTH = 2560,
    parameter PANEL_HEIGHT = 1440
) (
    input  wire        clk,
    input  wire        rst,

    // the entry must hold from the start until done
    input  wire        start,
    input  wire [11:0] line_total,
    input  wire [11:0] line_active,
    input  wire [11:0] frame_total,
    input  wire [11:0] frame_active,
    input  wire        pairs,
    input  wire [15:0] step_x,
    input  wire [15:0] step_y,
    input  wire [11:0] left,
    input  wire [11:0] top,
    input  wire [11:0] width,
    input  wire [11:0] height,

    output reg         busy = 1'b0,
    output reg         done = 1'b0,
    output reg  [5:0]  reasons = 6'd0
);

    localparam [15:0] WIDTH_LOW = MIN_WIDTH[15:0];
    localparam [15:0] WIDTH_HIGH = MAX_WIDTH[15:0];
    localparam [15:0] HEIGHT_LOW = MIN_HEIGHT[15:0];
    localparam [15:0] HEIGHT_HIGH = MAX_HEIGHT[15:0];
    localparam [15:0] RIGHT_EDGE = PANEL_WIDTH[15:0];
    localparam [15:0] BOTTOM_EDGE = PANEL_HEIGHT[15:0];

    wire [15:0] source_width = pairs ? {3'd0, line_active, 1'b0} : {4'd0, line_active};
    wire [15:0] source_height = {4'd0, frame_active};
    wire [15:0] right = {4'd0, left} + {4'd0, width};
    wire [15:0] bottom = {4'd0, top} + {4'd0, height};

    // checks without a product
    wire zero_step = step_x == 16'd0 || step_y == 16'd0;
    wire bad_window = width == 12'd0 || height == 12'd0 || left[1:0] != 2'd0 || width[1:0] != 2'd0 ||
                      right > RIGHT_EDGE || bottom > BOTTOM_EDGE;
    wire bad_timing = line_active == 12'd0 || frame_active == 12'd0 ||
                      line_active >= line_total || frame_active >= frame_total;
    wire bad_size = source_width[0] || source_width < WIDTH_LOW || source_width > WIDTH_HIGH ||
                    source_height < HEIGHT_LOW || source_height > HEIGHT_HIGH;

    // STEP * (2 SIZE - 1) by shift and add, the factor's top bit first
    reg [12:0] factor_x = 13'd0;
    reg [12:0] factor_y = 13'd0;
    reg [28:0] product_x = 29'd0;
    reg [28:0] product_y = 29'd0;
    reg [3:0]  count = 4'd0;

    wire last = count == 4'd13;

    always @(posedge clk) begin
        if (start) begin
            factor_x  <= {width, 1'b0} - 13'd1;
            factor_y  <= {height, 1'b0} - 13'd1;
            product_x <= 29'd0;
            product_y <= 29'd0;
        end else if (busy && !last) begin
            factor_x  <= {factor_x[11:0], 1'b0};
            factor_y  <= {factor_y[11:0], 1'b0};
            product_x <= {product_x[27:0], 1'b0} + (factor_x[12] ? {13'd0, step_x} : 29'd0);
            product_y <= {product_y[27:0], 1'b0} + (factor_y[12] ? {13'd0, step_y} : 29'd0);
        end
    end

    // a size of zero makes 2 SIZE - 1 negative, which passes
    wire beyond_x = width != 12'd0 && {1'b0, product_x} > {source_width[12:0], 17'd0};
    wire beyond_y = height != 12'd0 && {1'b0, product_y} > {source_height[12:0], 17'd0};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            busy    <= 1'b0;
            done    <= 1'b0;
            count   <= 4'd0;
            reasons <= 6'd0;
        end else begin
            done <= 1'b0;
            if (start) begin
                busy    <= 1'b1;
                count   <= 4'd0;
                reasons <= {2'b00, bad_size, bad_timing, bad_window, zero_step};
            end else if (busy) begin
                count <= count + 4'd1;
                if (last) begin
                    busy       <= 1'b0;
                    done       <= 1'b1;
                    reasons[5] <= beyond_y;
                    reasons[4] <= beyond_x;
                end
            end
        end
    end

endmodule
