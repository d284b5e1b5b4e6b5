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

    reg [WIDTH-1:0] storage [0:DEPTH-1];

    reg [ADDR_BITS:0] wr_bin = 0;
    reg [ADDR_BITS:0] wr_gray = 0;
    reg [ADDR_BITS:0] rd_bin = 0;
    reg [ADDR_BITS:0] rd_gray = 0;
    wire [ADDR_BITS:0] rd_gray_at_wr;
    wire [ADDR_BITS:0] wr_gray_at_rd;

    function [ADDR_BITS:0] gray_to_bin(input [ADDR_BITS:0] gray);
        integer i;
        begin
            gray_to_bin[ADDR_BITS] = gray[ADDR_BITS];
            for (i = ADDR_BITS - 1; i >= 0; i = i - 1)
                gray_to_bin[i] = gray_to_bin[i+1] ^ gray[i];
        end
    endfunction

    sync_bits #(.WIDTH(ADDR_BITS + 1)) rd_to_wr (.clk(wr_clk), .in(rd_gray), .out(rd_gray_at_wr));
    sync_bits #(.WIDTH(ADDR_BITS + 1)) wr_to_rd (.clk(rd_clk), .in(wr_gray), .out(wr_gray_at_rd));

    // write side
    reg wr_block = 1'b0;
    reg  [ADDR_BITS:0] rd_bin_at_wr = 0;
    wire [ADDR_BITS:0] wr_bin_next = wr_bin + 1'b1;
    always @(posedge wr_clk) begin
        wr_block     <= wr_rst;
        rd_bin_at_wr <= gray_to_bin(rd_gray_at_wr);
    end
    assign wr_level = wr_bin - rd_bin_at_wr;
    assign wr_full = wr_block || (wr_bin == {~rd_bin_at_wr[ADDR_BITS], rd_bin_at_wr[ADDR_BITS-1:0]});
    wire wr_push = wr_en && !wr_full;

    always @(posedge wr_clk) begin
        if (wr_push) begin
            storage[wr_bin[ADDR_BITS-1:0]] <= wr_data;
            wr_bin  <= wr_bin_next;
            wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
        end
    end

    // read side
    // the flush follows rd_rst by one cycle, so the reset net does not reach
    // the RAM address in the same cycle
    reg rd_flush = 1'b0;
    reg [ADDR_BITS:0] wr_bin_at_rd = 0;
    wire [ADDR_BITS:0] wr_bin_at_rd_next = gray_to_bin(wr_gray_at_rd);
    always @(posedge rd_clk) begin
        rd_flush     <= rd_rst;
        wr_bin_at_rd <= wr_bin_at_rd_next;
    end

    // a flush steps the read pointer one entry per cycle over what was
    // written up to the end of the reset; discard_step is registered so
    // that the stepping adds no compare to the RAM address path
    reg discard_step = 1'b0;
    reg [ADDR_BITS:0] discard_left = 0;
    wire discarding = rd_flush || discard_step;

    // first-word fall-through through a two-entry output buffer in fabric.
    // The RAM is read whenever the buffer has room, so neither the RAM
    // clock-to-output time nor the caller's read enable reaches the RAM
    // address. ram_ready is the registered compare of the next pointers.
    reg [WIDTH-1:0] head;
    reg [WIDTH-1:0] slot0;
    reg [WIDTH-1:0] slot1;
    reg [1:0]       count = 2'd0;
    wire            take = rd_en && !discarding && count != 2'd0;
    reg             ram_ready = 1'b0;
    wire            ram_pop = ram_ready && !discarding && !count[1];
    wire            advance = discard_step || ram_pop;
    reg  [ADDR_BITS:0] rd_bin_plus_one = 1;
    wire [ADDR_BITS:0] rd_bin_next = advance ? rd_bin_plus_one : rd_bin;
    wire [ADDR_BITS:0] discard_left_next = rd_flush ? wr_bin_at_rd - rd_bin_next
                                                    : discard_left - {{ADDR_BITS{1'b0}}, discard_step};
    wire            ready_after_advance = wr_bin_at_rd_next != rd_bin_plus_one;
    wire            ready_after_hold = wr_bin_at_rd_next != rd_bin;

    always @(posedge rd_clk) begin
        rd_bin  <= rd_bin_next;
        rd_bin_plus_one <= rd_bin_next + 1'b1;
        ram_ready <= !rd_rst && (advance ? ready_after_advance : ready_after_hold);
        rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
        head    <= storage[rd_bin_next[ADDR_BITS-1:0]];

        discard_left <= discard_left_next;
        discard_step <= discard_left_next != {(ADDR_BITS + 1){1'b0}};
        if (discarding)
            count <= 2'd0;
        else
            count <= count + {1'b0, ram_pop} - {1'b0, take};

        if (ram_pop && (count == 2'd0 || take))
            slot0 <= head;
        else if (take && count == 2'd2)
            slot0 <= slot1;
        if (ram_pop && count == 2'd1 && !take)
            slot1 <= head;
    end

    assign rd_level = discarding ? {(ADDR_BITS + 1){1'b0}} : wr_bin_at_rd - rd_bin + {{(ADDR_BITS - 1){1'b0}}, count};
    assign rd_empty = discarding || count == 2'd0;
    assign rd_data = slot0;

endmodule
