module osd (
    input  wire        clk,

    // window and line, constant while a line is drawn
    input  wire        osd_enable,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0] osd_x,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [15:0] osd_y,
    input  wire [15:0] osd_cols,
    input  wire [15:0] osd_rows,
    input  wire [10:0] line_y,

    // first panel column of a group, five cycles ahead of the result
    input  wire [11:0] group_x,
    output reg         in_window = 1'b0,
    output reg  [3:0]  glyph_on = 4'd0,

    // committed host writes, only while no line is drawn
    input  wire        write_enable,
    input  wire        write_font,
    input  wire [11:0] write_index,
    input  wire [7:0]  write_data,

    // host reads, one cycle
    input  wire        read_font,
    input  wire [11:0] read_index,
    output wire [7:0]  read_data
);

    // cell of the group
    /* verilator lint_off UNUSEDSIGNAL */
    wire [16:0] column_offset = {5'd0, group_x} - {1'b0, osd_x[15:2], 2'b00};
    wire [16:0] line_offset = {6'd0, line_y} - {1'b0, osd_y};
    /* verilator lint_on UNUSEDSIGNAL */

    wire inside_x = !column_offset[16] && ({4'd0, column_offset[15:4]} < osd_cols);
    wire inside_y = !line_offset[16] && ({5'd0, line_offset[15:5]} < osd_rows);

    // CHAR holds 32 rows of 64 codes and its index wraps at 2048
    wire [10:0] char_index = {line_offset[9:5], 6'd0} + column_offset[14:4];

    reg [10:0] char_address = 11'd0;
    reg        inside_1 = 1'b0, inside_2 = 1'b0, inside_3 = 1'b0, inside_4 = 1'b0;
    reg [3:0]  font_row_1 = 4'd0, font_row_2 = 4'd0, font_row_3 = 4'd0;
    reg [1:0]  pair_1 = 2'd0, pair_2 = 2'd0, pair_3 = 2'd0, pair_4 = 2'd0;

    always @(posedge clk) begin
        char_address <= char_index;
        inside_1     <= osd_enable && inside_x && inside_y;
        font_row_1   <= line_offset[4:1];
        pair_1       <= column_offset[3:2];

        inside_2   <= inside_1;
        font_row_2 <= font_row_1;
        pair_2     <= pair_1;

        inside_3   <= inside_2;
        font_row_3 <= font_row_2;
        pair_3     <= pair_2;

        inside_4 <= inside_3;
        pair_4   <= pair_3;
    end

    // character and font memories: port A draws or takes committed writes, port B serves the host
    // port A reads are unused while it writes, and no host read meets a write
    (* no_rw_check *)
    reg [7:0] char_storage [0:2047];
    (* no_rw_check *)
    reg [7:0] font_storage [0:4095];
    reg [7:0] code = 8'd0;
    reg [7:0] code_1 = 8'd0;
    reg [7:0] font_bits = 8'd0;
    reg [7:0] char_read = 8'd0;
    reg [7:0] font_read = 8'd0;
    reg       read_font_1 = 1'b0;

    integer index;
    initial begin
        for (index = 0; index < 2048; index = index + 1)
            char_storage[index] = 8'd0;
        for (index = 0; index < 4096; index = index + 1)
            font_storage[index] = 8'd0;
    end

    wire [10:0] char_port_a = write_enable ? write_index[10:0] : char_address;
    wire [11:0] font_port_a = write_enable ? write_index : {code_1, font_row_3};

    always @(posedge clk) begin
        if (write_enable && !write_font)
            char_storage[char_port_a] <= write_data;
        code   <= char_storage[char_port_a];
        code_1 <= code;
    end

    always @(posedge clk) begin
        if (write_enable && write_font)
            font_storage[font_port_a] <= write_data;
        font_bits <= font_storage[font_port_a];
    end

    always @(posedge clk) begin
        char_read   <= char_storage[read_index[10:0]];
        font_read   <= font_storage[read_index];
        read_font_1 <= read_font;
    end

    assign read_data = read_font_1 ? font_read : char_read;

    // font bit 7 is the leftmost, each bit covers two panel columns
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
            always @(posedge clk)
                glyph_on[lane] <= font_bits[7 - (2 * pair_4 + lane / 2)];
        end
    endgenerate

    always @(posedge clk)
        in_window <= inside_4;

endmodule
