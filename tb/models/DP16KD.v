/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off BLKSEQ */
module DP16KD #(
    parameter DATA_WIDTH_A = 18,
    parameter DATA_WIDTH_B = 18,
    parameter REGMODE_A = "NOREG",
    parameter REGMODE_B = "NOREG",
    parameter RESETMODE = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A = "0b000",
    parameter CSDECODE_B = "0b000",
    parameter WRITEMODE_A = "NORMAL",
    parameter WRITEMODE_B = "NORMAL",
    parameter GSR = "ENABLED",
    parameter INIT_DATA = "STATIC",
    parameter WID = 0,
    parameter DIA17MUX = "DIA17",
    parameter DIA16MUX = "DIA16",
    parameter DIA15MUX = "DIA15",
    parameter DIA14MUX = "DIA14",
    parameter DIA13MUX = "DIA13",
    parameter DIA12MUX = "DIA12",
    parameter DIA11MUX = "DIA11",
    parameter DIA10MUX = "DIA10",
    parameter DIA9MUX = "DIA9",
    parameter DIA8MUX = "DIA8",
    parameter DIA7MUX = "DIA7",
    parameter DIA6MUX = "DIA6",
    parameter DIA5MUX = "DIA5",
    parameter DIA4MUX = "DIA4",
    parameter DIA3MUX = "DIA3",
    parameter DIA2MUX = "DIA2",
    parameter DIA1MUX = "DIA1",
    parameter DIA0MUX = "DIA0",
    parameter ADA13MUX = "ADA13",
    parameter ADA12MUX = "ADA12",
    parameter ADA11MUX = "ADA11",
    parameter ADA10MUX = "ADA10",
    parameter ADA9MUX = "ADA9",
    parameter ADA8MUX = "ADA8",
    parameter ADA7MUX = "ADA7",
    parameter ADA6MUX = "ADA6",
    parameter ADA5MUX = "ADA5",
    parameter ADA4MUX = "ADA4",
    parameter ADA3MUX = "ADA3",
    parameter ADA2MUX = "ADA2",
    parameter ADA1MUX = "ADA1",
    parameter ADA0MUX = "ADA0",
    parameter CEAMUX = "CEA",
    parameter OCEAMUX = "OCEA",
    parameter CLKAMUX = "CLKA",
    parameter WEAMUX = "WEA",
    parameter RSTAMUX = "RSTA",
    parameter CSA2MUX = "CSA2",
    parameter CSA1MUX = "CSA1",
    parameter CSA0MUX = "CSA0",
    parameter DOA17MUX = "DOA17",
    parameter DOA16MUX = "DOA16",
    parameter DOA15MUX = "DOA15",
    parameter DOA14MUX = "DOA14",
    parameter DOA13MUX = "DOA13",
    parameter DOA12MUX = "DOA12",
    parameter DOA11MUX = "DOA11",
    parameter DOA10MUX = "DOA10",
    parameter DOA9MUX = "DOA9",
    parameter DOA8MUX = "DOA8",
    parameter DOA7MUX = "DOA7",
    parameter DOA6MUX = "DOA6",
    parameter DOA5MUX = "DOA5",
    parameter DOA4MUX = "DOA4",
    parameter DOA3MUX = "DOA3",
    parameter DOA2MUX = "DOA2",
    parameter DOA1MUX = "DOA1",
    parameter DOA0MUX = "DOA0",
    parameter DIB17MUX = "DIB17",
    parameter DIB16MUX = "DIB16",
    parameter DIB15MUX = "DIB15",
    parameter DIB14MUX = "DIB14",
    parameter DIB13MUX = "DIB13",
    parameter DIB12MUX = "DIB12",
    parameter DIB11MUX = "DIB11",
    parameter DIB10MUX = "DIB10",
    parameter DIB9MUX = "DIB9",
    parameter DIB8MUX = "DIB8",
    parameter DIB7MUX = "DIB7",
    parameter DIB6MUX = "DIB6",
    parameter DIB5MUX = "DIB5",
    parameter DIB4MUX = "DIB4",
    parameter DIB3MUX = "DIB3",
    parameter DIB2MUX = "DIB2",
    parameter DIB1MUX = "DIB1",
    parameter DIB0MUX = "DIB0",
    parameter ADB13MUX = "ADB13",
    parameter ADB12MUX = "ADB12",
    parameter ADB11MUX = "ADB11",
    parameter ADB10MUX = "ADB10",
    parameter ADB9MUX = "ADB9",
    parameter ADB8MUX = "ADB8",
    parameter ADB7MUX = "ADB7",
    parameter ADB6MUX = "ADB6",
    parameter ADB5MUX = "ADB5",
    parameter ADB4MUX = "ADB4",
    parameter ADB3MUX = "ADB3",
    parameter ADB2MUX = "ADB2",
    parameter ADB1MUX = "ADB1",
    parameter ADB0MUX = "ADB0",
    parameter CEBMUX = "CEB",
    parameter OCEBMUX = "OCEB",
    parameter CLKBMUX = "CLKB",
    parameter WEBMUX = "WEB",
    parameter RSTBMUX = "RSTB",
    parameter CSB2MUX = "CSB2",
    parameter CSB1MUX = "CSB1",
    parameter CSB0MUX = "CSB0",
    parameter DOB17MUX = "DOB17",
    parameter DOB16MUX = "DOB16",
    parameter DOB15MUX = "DOB15",
    parameter DOB14MUX = "DOB14",
    parameter DOB13MUX = "DOB13",
    parameter DOB12MUX = "DOB12",
    parameter DOB11MUX = "DOB11",
    parameter DOB10MUX = "DOB10",
    parameter DOB9MUX = "DOB9",
    parameter DOB8MUX = "DOB8",
    parameter DOB7MUX = "DOB7",
    parameter DOB6MUX = "DOB6",
    parameter DOB5MUX = "DOB5",
    parameter DOB4MUX = "DOB4",
    parameter DOB3MUX = "DOB3",
    parameter DOB2MUX = "DOB2",
    parameter DOB1MUX = "DOB1",
    parameter DOB0MUX = "DOB0",
    parameter [319:0] INITVAL_00 = 320'h0,
    parameter [319:0] INITVAL_01 = 320'h0,
    parameter [319:0] INITVAL_02 = 320'h0,
    parameter [319:0] INITVAL_03 = 320'h0,
    parameter [319:0] INITVAL_04 = 320'h0,
    parameter [319:0] INITVAL_05 = 320'h0,
    parameter [319:0] INITVAL_06 = 320'h0,
    parameter [319:0] INITVAL_07 = 320'h0,
    parameter [319:0] INITVAL_08 = 320'h0,
    parameter [319:0] INITVAL_09 = 320'h0,
    parameter [319:0] INITVAL_0A = 320'h0,
    parameter [319:0] INITVAL_0B = 320'h0,
    parameter [319:0] INITVAL_0C = 320'h0,
    parameter [319:0] INITVAL_0D = 320'h0,
    parameter [319:0] INITVAL_0E = 320'h0,
    parameter [319:0] INITVAL_0F = 320'h0,
    parameter [319:0] INITVAL_10 = 320'h0,
    parameter [319:0] INITVAL_11 = 320'h0,
    parameter [319:0] INITVAL_12 = 320'h0,
    parameter [319:0] INITVAL_13 = 320'h0,
    parameter [319:0] INITVAL_14 = 320'h0,
    parameter [319:0] INITVAL_15 = 320'h0,
    parameter [319:0] INITVAL_16 = 320'h0,
    parameter [319:0] INITVAL_17 = 320'h0,
    parameter [319:0] INITVAL_18 = 320'h0,
    parameter [319:0] INITVAL_19 = 320'h0,
    parameter [319:0] INITVAL_1A = 320'h0,
    parameter [319:0] INITVAL_1B = 320'h0,
    parameter [319:0] INITVAL_1C = 320'h0,
    parameter [319:0] INITVAL_1D = 320'h0,
    parameter [319:0] INITVAL_1E = 320'h0,
    parameter [319:0] INITVAL_1F = 320'h0,
    parameter [319:0] INITVAL_20 = 320'h0,
    parameter [319:0] INITVAL_21 = 320'h0,
    parameter [319:0] INITVAL_22 = 320'h0,
    parameter [319:0] INITVAL_23 = 320'h0,
    parameter [319:0] INITVAL_24 = 320'h0,
    parameter [319:0] INITVAL_25 = 320'h0,
    parameter [319:0] INITVAL_26 = 320'h0,
    parameter [319:0] INITVAL_27 = 320'h0,
    parameter [319:0] INITVAL_28 = 320'h0,
    parameter [319:0] INITVAL_29 = 320'h0,
    parameter [319:0] INITVAL_2A = 320'h0,
    parameter [319:0] INITVAL_2B = 320'h0,
    parameter [319:0] INITVAL_2C = 320'h0,
    parameter [319:0] INITVAL_2D = 320'h0,
    parameter [319:0] INITVAL_2E = 320'h0,
    parameter [319:0] INITVAL_2F = 320'h0,
    parameter [319:0] INITVAL_30 = 320'h0,
    parameter [319:0] INITVAL_31 = 320'h0,
    parameter [319:0] INITVAL_32 = 320'h0,
    parameter [319:0] INITVAL_33 = 320'h0,
    parameter [319:0] INITVAL_34 = 320'h0,
    parameter [319:0] INITVAL_35 = 320'h0,
    parameter [319:0] INITVAL_36 = 320'h0,
    parameter [319:0] INITVAL_37 = 320'h0,
    parameter [319:0] INITVAL_38 = 320'h0,
    parameter [319:0] INITVAL_39 = 320'h0,
    parameter [319:0] INITVAL_3A = 320'h0,
    parameter [319:0] INITVAL_3B = 320'h0,
    parameter [319:0] INITVAL_3C = 320'h0,
    parameter [319:0] INITVAL_3D = 320'h0,
    parameter [319:0] INITVAL_3E = 320'h0,
    parameter [319:0] INITVAL_3F = 320'h0
) (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    // Writes land after the edge, so a read in the same cycle on the other
    // port returns the old word, as the design's own RAM model does.
    // 16 kbit block RAM with parity, true dual port, or at a width of 36 a
    // simple dual port that writes {DIB, DIA} on port A, with the byte
    // enables on ADA[3:0], and reads {DOB, DOA} on port B. The array is 1024 words
    // of two 9-bit bytes. Each INITVAL row holds 16 words as 20-bit slots
    // {2'b00, byte1, byte0}. At x18 the two low address bits are the byte
    // write enables; narrower ports address the bytes (x9) or the eight data
    // bits of each byte (x4, x2, x1). Output registers follow REGMODE, and
    // WRITEMODE decides what a write shows on its own port.
    reg [8:0] bytes [0:2047];

    localparam [20479:0] INIT = {INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38, INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30, INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28, INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20, INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18, INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10, INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08, INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

    integer word;
    initial begin
        for (word = 0; word < 1024; word = word + 1) begin
            bytes[2 * word]     = INIT[20 * word +: 9];
            bytes[2 * word + 1] = INIT[20 * word + 9 +: 9];
        end
    end

    function [2:0] decode(input [8*5-1:0] text);
        decode = {text[23:16] == "1", text[15:8] == "1", text[7:0] == "1"};
    endfunction

    wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire selected_a = {CSA2, CSA1, CSA0} == decode(CSDECODE_A);
    wire selected_b = {CSB2, CSB1, CSB0} == decode(CSDECODE_B);

    // A read shows after the edge, as the block's clock-to-output delay
    // does, so registers on the same clock take the word from before it.
    reg [17:0] latch_a = 18'd0, latch_b = 18'd0;
    reg [17:0] next_a, next_b;
    reg [17:0] out_a = 18'd0, out_b = 18'd0;

    task automatic access(input integer width, input [13:0] address, input [17:0] data, input write,
                          input [8*15-1:0] mode, inout [17:0] latch);
        integer byte_index, bit_index, index;
        reg [17:0] old;
        begin
            old = 18'd0;
            if (width == 18) begin
                byte_index = 2 * address[13:4];
                old = {bytes[byte_index + 1], bytes[byte_index]};
                if (write && address[0]) bytes[byte_index] <= data[8:0];
                if (write && address[1]) bytes[byte_index + 1] <= data[17:9];
            end else if (width == 9) begin
                byte_index = address[13:3];
                old = {9'd0, bytes[byte_index]};
                if (write) bytes[byte_index] <= data[8:0];
            end else begin
                for (index = 0; index < width; index = index + 1) begin
                    bit_index = (address >> (width == 4 ? 2 : width == 2 ? 1 : 0)) * width + index;
                    old[index] = bytes[bit_index / 8][bit_index % 8];
                    if (write) bytes[bit_index / 8][bit_index % 8] <= data[index];
                end
            end
            if (!write || mode == "READBEFOREWRITE")
                latch = old;
            else if (mode == "WRITETHROUGH")
                latch = data;
        end
    endtask

    // the output register takes the latch as it was before this edge
    // simple dual port at 36 bits
    wire [35:0] wide_data = {data_b, data_a};
    reg [35:0] wide_latch = 36'd0, wide_out = 36'd0;
    integer lane;

    always @(posedge CLKA)
        if (DATA_WIDTH_A == 36 && CEA && selected_a && WEA)
            for (lane = 0; lane < 4; lane = lane + 1)
                if (address_a[lane])
                    bytes[4 * address_a[13:5] + lane] <= wide_data[9 * lane +: 9];

    always @(posedge CLKB)
        if (DATA_WIDTH_B == 36) begin
            if (RSTB)
                wide_out <= 36'd0;
            else if (OCEB)
                wide_out <= wide_latch;
            if (RSTB && RESETMODE == "SYNC")
                wide_latch <= 36'd0;
            else if (CEB && selected_b)
                wide_latch <= {bytes[4 * address_b[13:5] + 3], bytes[4 * address_b[13:5] + 2],
                               bytes[4 * address_b[13:5] + 1], bytes[4 * address_b[13:5]]};
        end

    always @(posedge CLKA) begin
        if (DATA_WIDTH_A != 36) begin
            if (RSTA)
                out_a <= 18'd0;
            else if (OCEA)
                out_a <= latch_a;
            if (RSTA && RESETMODE == "SYNC") begin
                latch_a <= 18'd0;
            end else if (CEA && selected_a) begin
                next_a = latch_a;
                access(DATA_WIDTH_A, address_a, data_a, WEA, WRITEMODE_A, next_a);
                latch_a <= next_a;
            end
        end
    end

    // the output register takes the latch as it was before this edge
    always @(posedge CLKB) begin
        if (DATA_WIDTH_B != 36) begin
            if (RSTB)
                out_b <= 18'd0;
            else if (OCEB)
                out_b <= latch_b;
            if (RSTB && RESETMODE == "SYNC") begin
                latch_b <= 18'd0;
            end else if (CEB && selected_b) begin
                next_b = latch_b;
                access(DATA_WIDTH_B, address_b, data_b, WEB, WRITEMODE_B, next_b);
                latch_b <= next_b;
            end
        end
    end

    wire [35:0] wide_read = (REGMODE_B == "OUTREG") ? wide_out : wide_latch;
    wire [17:0] read_a = (DATA_WIDTH_B == 36) ? wide_read[17:0] : (REGMODE_A == "OUTREG") ? out_a : latch_a;
    wire [17:0] read_b = (DATA_WIDTH_B == 36) ? wide_read[35:18] : (REGMODE_B == "OUTREG") ? out_b : latch_b;
    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = read_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = read_b;

endmodule
