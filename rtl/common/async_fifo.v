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
            for (i = 0; i <= ADDR_BITS; i = i + 1)
                gray_to_bin[i] = ^(gray >> i);
        end
    endfunction

    sync_bits #(.WIDTH(ADDR_BITS + 1)) rd_to_wr (.clk(wr_clk), .in(rd_gray), .out(rd_gray_at_wr));
    sync_bits #(.WIDTH(ADDR_BITS + 1)) wr_to_rd (.clk(rd_clk), .in(wr_gray), .out(wr_gray_at_rd));

    // write side
    // Full is registered from the Gray pointers that wr_gray and the
    // synchronized read pointer hold after the same edge (a distance of DEPTH
    // inverts the two top Gray bits), so it equals the binary compare of
    // wr_bin and rd_bin_at_wr in every cycle, and only wr_en and one gate lie
    // between it and the RAM.
    reg  [ADDR_BITS:0] rd_bin_at_wr = 0;
    reg  [ADDR_BITS:0] wr_gray_plus_one = 1;
    reg                full = 1'b0;
    wire [ADDR_BITS:0] wr_bin_next = wr_bin + 1'b1;
    wire [ADDR_BITS:0] wr_bin_plus_two = wr_bin_next + 1'b1;
    wire               wr_push = wr_en && !full;
    wire [ADDR_BITS:0] full_gray = {~rd_gray_at_wr[ADDR_BITS:ADDR_BITS-1], rd_gray_at_wr[ADDR_BITS-2:0]};
    wire               full_if_push = wr_gray_plus_one == full_gray;
    wire               full_if_hold = wr_gray == full_gray;
    always @(posedge wr_clk) begin
        rd_bin_at_wr <= gray_to_bin(rd_gray_at_wr);
        full         <= wr_rst || (wr_push ? full_if_push : full_if_hold);
    end
    assign wr_level = wr_bin - rd_bin_at_wr;
    assign wr_full = full;

    always @(posedge wr_clk) begin
        if (wr_push) begin
            storage[wr_bin[ADDR_BITS-1:0]] <= wr_data;
            wr_bin  <= wr_bin_next;
            wr_gray <= wr_gray_plus_one;
            wr_gray_plus_one <= wr_bin_plus_two ^ (wr_bin_plus_two >> 1);
        end
    end

    // read side
    // the flush follows rd_rst by one cycle, so the reset net does not reach
    // the RAM address in the same cycle
    reg rd_flush = 1'b0;
    reg [ADDR_BITS:0] wr_bin_at_rd = 0;
    reg [ADDR_BITS:0] wr_bin_seen = 0;
    always @(posedge rd_clk) begin
        rd_flush     <= rd_rst;
        wr_bin_at_rd <= gray_to_bin(wr_gray_at_rd);
        wr_bin_seen  <= wr_bin_at_rd;
    end

    // Every decision below reads registers and equality compares between
    // registers. ram_ready compares Gray pointers, so the synchronized write
    // pointer needs no conversion in the path, and a flush steps the read
    // pointer towards a target held in a register.
    reg  [ADDR_BITS:0] rd_bin_plus_one = 1;
    reg  [ADDR_BITS:0] rd_gray_plus_one = 1;
    wire [ADDR_BITS:0] rd_bin_plus_two = rd_bin_plus_one + 1'b1;
    reg  [ADDR_BITS:0] discard_target = 0;
    wire at_write = rd_gray == wr_gray_at_rd;
    wire next_at_write = rd_gray_plus_one == wr_gray_at_rd;
    wire bin_at_write = rd_bin == wr_bin_at_rd;
    wire next_bin_at_write = rd_bin_plus_one == wr_bin_at_rd;
    wire next_at_target = rd_bin_plus_one == discard_target;

    reg  discard_step = 1'b0;
    wire discarding = rd_flush || discard_step;

    // First-word fall-through. The RAM output is registered in fabric
    // (fetched) before the two-entry output buffer, and the RAM is read while
    // the buffer and that register hold fewer than three entries, so a reader
    // that takes one word per cycle is never starved. room is registered, so
    // neither the caller's read enable nor the RAM clock-to-output time
    // reaches the RAM address.
    reg [WIDTH-1:0] head;
    reg [WIDTH-1:0] fetched;
    reg             fetched_valid = 1'b0;
    reg [WIDTH-1:0] slot0;
    reg [WIDTH-1:0] slot1;
    reg [1:0]       count = 2'd0;
    reg             room = 1'b1;
    reg             ram_ready = 1'b0;
    reg [ADDR_BITS:0] taken_bin = 0;
    reg [ADDR_BITS:0] taken_bin_plus_one = 1;

    wire take = rd_en && !discarding && count != 2'd0;
    wire ram_pop = ram_ready && room && !discarding;
    wire advance = discard_step || ram_pop;
    wire move = fetched_valid && (!count[1] || take);
    wire [ADDR_BITS:0] rd_bin_next = advance ? rd_bin_plus_one : rd_bin;
    wire [ADDR_BITS:0] rd_bin_plus_one_next = advance ? rd_bin_plus_two : rd_bin_plus_one;
    wire [1:0] count_next = discarding ? 2'd0 : count + {1'b0, move} - {1'b0, take};
    wire       fetched_valid_next = !discarding && (ram_pop || (fetched_valid && !move));

    always @(posedge rd_clk) begin
        rd_bin           <= rd_bin_next;
        rd_bin_plus_one  <= rd_bin_plus_one_next;
        rd_gray          <= advance ? rd_gray_plus_one : rd_gray;
        rd_gray_plus_one <= advance ? rd_bin_plus_two ^ (rd_bin_plus_two >> 1) : rd_gray_plus_one;
        ram_ready        <= !rd_rst && !(advance ? next_at_write : at_write);
        head             <= storage[rd_bin_next[ADDR_BITS-1:0]];

        // a flush steps one entry per cycle up to the write pointer seen
        // at its last cycle
        if (rd_flush) begin
            discard_target <= wr_bin_at_rd;
            discard_step   <= !(discard_step ? next_bin_at_write : bin_at_write);
        end else begin
            discard_step   <= discard_step && !next_at_target;
        end

        // output buffer
        if (ram_pop)
            fetched <= head;
        fetched_valid <= fetched_valid_next;
        count <= count_next;
        room  <= !(count_next[1] && fetched_valid_next);
        if (discarding) begin
            taken_bin          <= rd_bin_next;
            taken_bin_plus_one <= rd_bin_plus_one_next;
        end else if (take) begin
            taken_bin          <= taken_bin_plus_one;
            taken_bin_plus_one <= taken_bin_plus_one + 1'b1;
        end

        if (move && (count == 2'd0 || (count == 2'd1 && take)))
            slot0 <= fetched;
        else if (take && count == 2'd2)
            slot0 <= slot1;
        if (move && ((count == 2'd1 && !take) || (count == 2'd2 && take)))
            slot1 <= fetched;
    end

    // The level counts writes one cycle after ram_ready sees them, and stays
    // zero for one cycle after a flush, the time an entry takes through
    // fetched, so a counted entry is at rd_data by the next cycle. It counts
    // up to DEPTH + 3 entries, so ADDR_BITS must be at least 2.
    reg was_discarding = 1'b0;
    always @(posedge rd_clk)
        was_discarding <= discarding;

    assign rd_level = (discarding || was_discarding) ? {(ADDR_BITS + 1){1'b0}} : wr_bin_seen - taken_bin;
    assign rd_empty = discarding || count == 2'd0;
    assign rd_data = slot0;

endmodule
