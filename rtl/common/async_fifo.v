module async_fifo #(
    parameter WIDTH = 8,
    parameter ADDR_BITS = 9
) (
    input  wire             wr_clk,
    input  wire             wr_rst,
    input  wire             wr_en,
    input  wire [WIDTH-1:0] wr_data,
    output wire             wr_full,
    output wire [ADDR_BITS:0] wr_level,

    input  wire             rd_clk,
    input  wire             rd_rst,
    input  wire             rd_en,
    output wire [WIDTH-1:0] rd_data,
    output wire             rd_empty,
    output wire [ADDR_BITS:0] rd_level
);

    // Pointers start from their configuration value and are never reset, and
    // move by one entry per cycle, so a Gray pointer never changes more than
    // one bit under the other side's synchronizer. A reset of the write side
    // blocks writes from one cycle after the reset input to one cycle after
    // it ends. A reset of the read side discards the contents: the read
    // pointer steps up to the write pointer seen during the reset, and the
    // read side shows empty until it has caught up.

    localparam DEPTH = 1 << ADDR_BITS;
    localparam [ADDR_BITS:0] THREE = 3;

    reg [ADDR_BITS:0] wr_bin = 0;
    reg [ADDR_BITS:0] wr_gray = 0;
    reg [ADDR_BITS:0] rd_bin = 0;
    reg [ADDR_BITS:0] rd_gray = 0;
    wire [ADDR_BITS:0] rd_gray_at_wr;
    wire [ADDR_BITS:0] wr_gray_at_rd;

    function [ADDR_BITS:0] gray_to_bin(input [ADDR_BITS:0] gray);
        integer i;
        begin
            for (i = 0; i <= ADDR_BITS; i = i + 1)
                gray_to_bin[i] = ^(gray >> i);
        end
    endfunction

    sync_bits #(.WIDTH(ADDR_BITS + 1)) rd_to_wr (.clk(wr_clk), .in(rd_gray), .out(rd_gray_at_wr));
    sync_bits #(.WIDTH(ADDR_BITS + 1)) wr_to_rd (.clk(rd_clk), .in(wr_gray), .out(wr_gray_at_rd));

    // write side
    // The compares of the three write pointers with the full pattern of the
    // synchronized read pointer (a distance of DEPTH inverts the two top
    // Gray bits) are registered, and full is selected from them by the
    // pushes of this cycle and the one before. Full therefore sees a read
    // one cycle later than the synchronizer output, and rd_bin_at_wr is
    // taken as late, so full equals the binary compare of wr_bin and
    // rd_bin_at_wr in every cycle.
    reg  [ADDR_BITS:0] rd_gray_seen = 0;
    reg  [ADDR_BITS:0] rd_bin_at_wr = 0;
    reg  [ADDR_BITS:0] wr_gray_plus_one = 1;
    reg  [ADDR_BITS:0] wr_gray_plus_two = 3;
    reg                full = 1'b0;
    reg                pushed = 1'b0;
    reg                full_at_gray = 1'b0;
    reg                full_at_plus_one = 1'b0;
    reg                full_at_plus_two = 1'b0;
    wire [ADDR_BITS:0] wr_bin_next = wr_bin + 1'b1;
    wire [ADDR_BITS:0] wr_bin_plus_three = wr_bin + THREE;
    wire               wr_push = wr_en && !full;
    wire [ADDR_BITS:0] full_gray = {~rd_gray_at_wr[ADDR_BITS:ADDR_BITS-1], rd_gray_at_wr[ADDR_BITS-2:0]};
    wire               full_if_push = pushed ? full_at_plus_two : full_at_plus_one;
    wire               full_if_hold = pushed ? full_at_plus_one : full_at_gray;
    always @(posedge wr_clk) begin
        rd_gray_seen     <= rd_gray_at_wr;
        rd_bin_at_wr     <= gray_to_bin(rd_gray_seen);
        full_at_gray     <= wr_gray == full_gray;
        full_at_plus_one <= wr_gray_plus_one == full_gray;
        full_at_plus_two <= wr_gray_plus_two == full_gray;
        pushed           <= wr_push;
        full             <= wr_rst || (wr_push ? full_if_push : full_if_hold);
    end
    assign wr_level = wr_bin - rd_bin_at_wr;
    assign wr_full = full;

    always @(posedge wr_clk) begin
        if (wr_push) begin
            wr_bin           <= wr_bin_next;
            wr_gray          <= wr_gray_plus_one;
            wr_gray_plus_one <= wr_gray_plus_two;
            wr_gray_plus_two <= wr_bin_plus_three ^ (wr_bin_plus_three >> 1);
        end
    end

    // read side
    // The flush follows rd_rst by one cycle, so the reset net does not reach
    // the RAM address in the same cycle. Every FIFO keeps its own flush
    // register, because FIFOs that share one rd_rst would otherwise share one
    // register that drives all of their read sides across the die.
    reg rd_flush = 1'b0;

    (* keep *)
    always @(posedge rd_clk)
        rd_flush <= rd_rst;

    reg [ADDR_BITS:0] wr_bin_at_rd = 0;
    reg [ADDR_BITS:0] wr_bin_seen = 0;
    always @(posedge rd_clk) begin
        wr_bin_at_rd <= gray_to_bin(wr_gray_at_rd);
        wr_bin_seen  <= wr_bin_at_rd;
    end

    // Every compare of the read side is registered, between the three read
    // pointers of a cycle and the synchronized write pointer, its converted
    // copy or the flush target of the same cycle. In the next cycle the
    // compares of the pointers that moved are selected by advanced. Both the
    // converted write pointer and the target lag the Gray pointer by one
    // cycle, so the selected flags equal compares of the current pointers
    // with wr_bin_at_rd and discard_target.
    reg  [ADDR_BITS:0] rd_bin_plus_one = 1;
    reg  [ADDR_BITS:0] rd_bin_plus_two = 2;
    reg  [ADDR_BITS:0] rd_gray_plus_one = 1;
    reg  [ADDR_BITS:0] rd_gray_plus_two = 3;
    wire [ADDR_BITS:0] rd_bin_plus_three = rd_bin_plus_two + 1'b1;
    reg  [ADDR_BITS:0] discard_target = 0;

    reg advanced = 1'b0;
    reg flushed = 1'b0;
    reg gray_at_write = 1'b1;
    reg plus_one_at_write = 1'b0;
    reg plus_two_at_write = 1'b0;
    reg plus_one_at_seen = 1'b0;
    reg plus_two_at_seen = 1'b0;
    reg plus_one_at_target = 1'b0;
    reg plus_two_at_target = 1'b0;
    always @(posedge rd_clk) begin
        gray_at_write      <= rd_gray == wr_gray_at_rd;
        plus_one_at_write  <= rd_gray_plus_one == wr_gray_at_rd;
        plus_two_at_write  <= rd_gray_plus_two == wr_gray_at_rd;
        plus_one_at_seen   <= rd_bin_plus_one == wr_bin_at_rd;
        plus_two_at_seen   <= rd_bin_plus_two == wr_bin_at_rd;
        plus_one_at_target <= rd_bin_plus_one == discard_target;
        plus_two_at_target <= rd_bin_plus_two == discard_target;
        flushed            <= rd_flush;
    end

    wire at_write = advanced ? plus_one_at_write : gray_at_write;
    wire next_at_write = advanced ? plus_two_at_write : plus_one_at_write;
    wire next_at_target = flushed ? (advanced ? plus_two_at_seen : plus_one_at_seen)
                                  : (advanced ? plus_two_at_target : plus_one_at_target);
    wire ram_ready = !at_write;

    // a flush steps one entry per cycle up to the write pointer seen at its
    // last cycle
    reg  discard_step = 1'b0;
    wire discarding = rd_flush || discard_step;
    wire discard_step_next = rd_flush ? !(discard_step ? next_at_write : at_write)
                                      : discard_step && !next_at_target;

    // First-word fall-through. The RAM is read in two stages, its address
    // register and its output register (fetched), and the word in fetched
    // goes into the three-entry output buffer at the end of the cycle. The
    // RAM is read while the buffer and fetched hold fewer than three
    // entries, so a reader that takes one word per cycle is never starved.
    // room is registered, so neither the caller's read enable nor the RAM
    // reaches the RAM address.
    wire [WIDTH-1:0] fetched;
    reg             fetched_valid = 1'b0;
    reg [WIDTH-1:0] slot0;
    reg [WIDTH-1:0] slot1;
    reg [WIDTH-1:0] slot2;
    reg [1:0]       count = 2'd0;
    reg             room = 1'b1;
    reg             empty = 1'b1;
    reg [ADDR_BITS:0] taken_bin = 0;
    reg [ADDR_BITS:0] taken_bin_plus_one = 1;

    // room and empty are registered from their next values and include the
    // flush step, so a pop and a take are one gate from registers. rd_rst
    // enters them only through rd_flush, because it arrives from another
    // unit's logic across the die. A take in the first flush cycle is left
    // in, since the flush clears count and the taken pointer first and the
    // slots are refilled before they are read, and rd_flush, which is placed
    // by the RAM address, then stays off the path into the output slots.
    wire take = rd_en && !empty;
    wire ram_pop = ram_ready && room && !rd_flush;
    wire advance = discard_step || ram_pop;
    wire [ADDR_BITS:0] rd_bin_next = advance ? rd_bin_plus_one : rd_bin;
    wire [ADDR_BITS:0] rd_bin_plus_one_next = advance ? rd_bin_plus_two : rd_bin_plus_one;
    wire [1:0] count_next = discarding ? 2'd0 : count + {1'b0, fetched_valid} - {1'b0, take};

    always @(posedge rd_clk) begin
        rd_bin           <= rd_bin_next;
        rd_bin_plus_one  <= rd_bin_plus_one_next;
        advanced         <= advance;
        if (advance) begin
            rd_bin_plus_two  <= rd_bin_plus_three;
            rd_gray          <= rd_gray_plus_one;
            rd_gray_plus_one <= rd_gray_plus_two;
            rd_gray_plus_two <= rd_bin_plus_three ^ (rd_bin_plus_three >> 1);
        end

        if (rd_flush)
            discard_target <= wr_bin_at_rd;
        discard_step <= discard_step_next;

        // output buffer
        fetched_valid <= ram_pop;
        count <= count_next;
        room  <= !discard_step_next && !(count_next[1] && (count_next[0] || ram_pop));
        empty <= discard_step_next || count_next == 2'd0;
        if (discarding) begin
            taken_bin          <= rd_bin_next;
            taken_bin_plus_one <= rd_bin_plus_one_next;
        end else if (take) begin
            taken_bin          <= taken_bin_plus_one;
            taken_bin_plus_one <= taken_bin_plus_one + 1'b1;
        end

        if (take && count[1])
            slot0 <= slot1;
        else if (take || count == 2'd0)
            slot0 <= fetched;
        if (take && count == 2'd3)
            slot1 <= slot2;
        else if (take ? count == 2'd2 : count == 2'd1)
            slot1 <= fetched;
        if (take ? count == 2'd3 : count == 2'd2)
            slot2 <= fetched;
    end

    // storage
    // Block RAMs are placed as 36-bit simple dual-port DP16KD with the output
    // register on. Their address and output registers run in every cycle, so
    // fetched always holds the word at the read pointer of the cycle before.
    localparam BLOCKS = (WIDTH + 35) / 36;

    generate
        if (ADDR_BITS >= 5 && ADDR_BITS <= 9) begin : block_ram
            wire [36*BLOCKS-1:0] data_in = {{(36 * BLOCKS - WIDTH){1'b0}}, wr_data};
            /* verilator lint_off UNUSEDSIGNAL */
            wire [36*BLOCKS-1:0] data_out;
            /* verilator lint_on UNUSEDSIGNAL */
            wire [8:0] write_address = {{(9 - ADDR_BITS){1'b0}}, wr_bin[ADDR_BITS-1:0]};
            wire [8:0] read_address = {{(9 - ADDR_BITS){1'b0}}, rd_bin_next[ADDR_BITS-1:0]};
            genvar block;
            for (block = 0; block < BLOCKS; block = block + 1) begin : slice
                wire [35:0] din = data_in[36 * block +: 36];
                wire [35:0] dout;
                assign data_out[36 * block +: 36] = dout;
                DP16KD #(
                    .DATA_WIDTH_A(36), .DATA_WIDTH_B(36), .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
                    .RESETMODE("SYNC"), .CSDECODE_A("0b000"), .CSDECODE_B("0b000"), .GSR("DISABLED")
                ) ram (
                    .CLKA(wr_clk), .CEA(wr_push), .OCEA(1'b1), .WEA(1'b1), .RSTA(1'b0),
                    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
                    .ADA13(write_address[8]), .ADA12(write_address[7]), .ADA11(write_address[6]),
                    .ADA10(write_address[5]), .ADA9(write_address[4]), .ADA8(write_address[3]),
                    .ADA7(write_address[2]), .ADA6(write_address[1]), .ADA5(write_address[0]),
                    .ADA4(1'b0), .ADA3(1'b1), .ADA2(1'b1), .ADA1(1'b1), .ADA0(1'b1),
                    .DIA17(din[17]), .DIA16(din[16]), .DIA15(din[15]), .DIA14(din[14]), .DIA13(din[13]),
                    .DIA12(din[12]), .DIA11(din[11]), .DIA10(din[10]), .DIA9(din[9]), .DIA8(din[8]),
                    .DIA7(din[7]), .DIA6(din[6]), .DIA5(din[5]), .DIA4(din[4]), .DIA3(din[3]),
                    .DIA2(din[2]), .DIA1(din[1]), .DIA0(din[0]),
                    .DIB17(din[35]), .DIB16(din[34]), .DIB15(din[33]), .DIB14(din[32]), .DIB13(din[31]),
                    .DIB12(din[30]), .DIB11(din[29]), .DIB10(din[28]), .DIB9(din[27]), .DIB8(din[26]),
                    .DIB7(din[25]), .DIB6(din[24]), .DIB5(din[23]), .DIB4(din[22]), .DIB3(din[21]),
                    .DIB2(din[20]), .DIB1(din[19]), .DIB0(din[18]),
                    .CLKB(rd_clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
                    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
                    .ADB13(read_address[8]), .ADB12(read_address[7]), .ADB11(read_address[6]),
                    .ADB10(read_address[5]), .ADB9(read_address[4]), .ADB8(read_address[3]),
                    .ADB7(read_address[2]), .ADB6(read_address[1]), .ADB5(read_address[0]),
                    .ADB4(1'b0), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
                    .DOA17(dout[17]), .DOA16(dout[16]), .DOA15(dout[15]), .DOA14(dout[14]), .DOA13(dout[13]),
                    .DOA12(dout[12]), .DOA11(dout[11]), .DOA10(dout[10]), .DOA9(dout[9]), .DOA8(dout[8]),
                    .DOA7(dout[7]), .DOA6(dout[6]), .DOA5(dout[5]), .DOA4(dout[4]), .DOA3(dout[3]),
                    .DOA2(dout[2]), .DOA1(dout[1]), .DOA0(dout[0]),
                    .DOB17(dout[35]), .DOB16(dout[34]), .DOB15(dout[33]), .DOB14(dout[32]), .DOB13(dout[31]),
                    .DOB12(dout[30]), .DOB11(dout[29]), .DOB10(dout[28]), .DOB9(dout[27]), .DOB8(dout[26]),
                    .DOB7(dout[25]), .DOB6(dout[24]), .DOB5(dout[23]), .DOB4(dout[22]), .DOB3(dout[21]),
                    .DOB2(dout[20]), .DOB1(dout[19]), .DOB0(dout[18]));
            end
            assign fetched = data_out[WIDTH-1:0];
        end else begin : distributed_ram
            reg [WIDTH-1:0] storage [0:DEPTH-1];
            reg [WIDTH-1:0] head;
            reg [WIDTH-1:0] word;
            always @(posedge wr_clk)
                if (wr_push)
                    storage[wr_bin[ADDR_BITS-1:0]] <= wr_data;
            always @(posedge rd_clk) begin
                head <= storage[rd_bin_next[ADDR_BITS-1:0]];
                word <= head;
            end
            assign fetched = word;
        end
    endgenerate

    // The level counts writes one cycle after ram_ready sees them, and stays
    // zero for one cycle after a flush, the time an entry takes through
    // fetched, so a counted entry is at rd_data by the next cycle. It counts
    // up to DEPTH + 3 entries, so ADDR_BITS must be at least 2.
    reg was_discarding = 1'b0;
    always @(posedge rd_clk)
        was_discarding <= discarding;

    assign rd_level = (discarding || was_discarding) ? {(ADDR_BITS + 1){1'b0}} : wr_bin_seen - taken_bin;
    assign rd_empty = empty || rd_flush;
    assign rd_data = slot0;

endmodule
