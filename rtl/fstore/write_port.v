module write_port #(
    parameter DATA_ADDR_BITS = 9,
    parameter DESC_ADDR_BITS = 7
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        open,

    input  wire        wr_valid,
    input  wire        wr_frame_start,
    input  wire        wr_line_start,
    input  wire [47:0] wr_data,
    input  wire        wr_frame_end,
    input  wire [1:0]  write_buffer,

    output reg         data_push,
    output reg  [95:0] data_entry,
    input  wire [DATA_ADDR_BITS:0] data_level,
    output reg         desc_push,
    output reg  [23:0] desc_entry,
    input  wire [DESC_ADDR_BITS:0] desc_level,

    input  wire        ack_seen,
    output reg         wr_frame_acked,
    output reg         wr_overflow
);

    // Words travel in groups of up to eight, one SDRAM burst each. The data
    // of a group is pushed whole or not at all, and its descriptor follows
    // it: {frame_end, count[3:0], buffer[1:0], line[10:0], group[5:0]}.
    // A frame end is a descriptor of its own with a count of zero.
    // A line of 2 mod 4 pixels ends with half a word, whose upper pair
    // repeats the line's last pixel so that a read past the edge finds it.

    // Input stage. The store copy of the pixel stage settles near the
    // source, so the bus is registered once more here, beside the port's
    // logic. The port sees every event one cycle after the buffer manager,
    // which leaves write_buffer unchanged in that cycle, since a frame
    // cannot complete in the cycle after its own start.
    reg        staged_valid = 1'b0;
    reg        staged_frame_start = 1'b0;
    reg        staged_line_start = 1'b0;
    reg        staged_frame_end = 1'b0;
    reg [47:0] staged_data = 48'd0;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            staged_valid       <= 1'b0;
            staged_frame_start <= 1'b0;
            staged_line_start  <= 1'b0;
            staged_frame_end   <= 1'b0;
        end else begin
            staged_valid       <= wr_valid;
            staged_frame_start <= wr_frame_start;
            staged_line_start  <= wr_line_start;
            staged_frame_end   <= wr_frame_end;
        end
    end

    always @(posedge clk)
        staged_data <= wr_data;

    localparam DATA_DEPTH = 1 << DATA_ADDR_BITS;
    localparam DESC_DEPTH = 1 << DESC_ADDR_BITS;

    reg        in_frame = 1'b0;
    reg        frame_good = 1'b0;
    reg [1:0]  buffer = 2'd0;
    reg [10:0] line = 11'd0;
    reg [8:0]  column = 9'd0;
    reg [3:0]  group_words = 4'd0;
    reg        group_dropped = 1'b0;
    reg        pair_held = 1'b0;
    reg [47:0] held_pair = 48'd0;
    reg        marker_pending = 1'b0;
    reg        marker_counts = 1'b0;
    reg        ack_expected = 1'b0;
    reg [2:0]  acks_to_skip = 3'd0;
    reg        space_ok = 1'b0;
    reg        descriptor_push = 1'b0;
    reg [23:0] descriptor = 24'd0;

    // One cycle stale, so two entries of margin for the pushes meanwhile. A
    // descriptor waits one more cycle in the output stage, which the four
    // free descriptor entries still cover.
    always @(posedge clk)
        space_ok <= (data_level <= DATA_DEPTH - 10) && (desc_level <= DESC_DEPTH - 4);

    wire pair = open && staged_valid;
    wire starts_line = pair && (staged_frame_start || staged_line_start);
    wire ends_frame = open && staged_frame_end && in_frame;

    // the line so far ends before this pair or at the frame end
    wire line_closes = in_frame && (starts_line || ends_frame);
    wire word_done = pair && in_frame && pair_held && !starts_line;
    wire half_word = line_closes && pair_held;
    wire word_push = word_done || half_word;

    // a group begins with its first word and its space is checked then
    wire group_begins = word_push && group_words == 4'd0;
    wire group_kept = group_begins ? space_ok : !group_dropped;
    wire [3:0] words_after = group_words + {3'd0, word_push};
    wire group_full = word_done && words_after == 4'd8;
    wire group_closes = group_full || (line_closes && words_after != 4'd0);
    wire [5:0] group = column[8:3];
    wire group_refused = group_begins && !space_ok;

    // a frame start before or with the acknowledge of the previous frame voids it
    wire frame_starts = pair && staged_frame_start;
    wire marker_push = marker_pending && !group_closes;
    wire ack_current = ack_seen && acks_to_skip == 3'd0 && ack_expected;
    wire ack_taken = ack_current && !frame_starts;
    wire skip_used = ack_seen && acks_to_skip != 3'd0;
    wire expected_void = frame_starts && ack_expected && !ack_current;
    wire marker_void = frame_starts && marker_pending && marker_counts;

    // The descriptor FIFO's block RAM can be placed across the die from this
    // logic, so descriptors leave through one more stage. The data word and
    // the held pair are formed from the staged bus alone and used only with
    // data_push, so their registers by the data FIFO take nothing from the
    // group logic. A pair that does not start a line fills a word, and the
    // frame end never comes with a pair.
    wire full_word = staged_valid && !staged_frame_start && !staged_line_start;

    always @(posedge clk) begin
        desc_entry <= descriptor;
        data_entry <= full_word ? {staged_data, held_pair} : {{2{held_pair[47:24]}}, held_pair};
        if (staged_valid)
            held_pair <= staged_data;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            in_frame       <= 1'b0;
            frame_good     <= 1'b0;
            line           <= 11'd0;
            column         <= 9'd0;
            group_words    <= 4'd0;
            group_dropped  <= 1'b0;
            pair_held      <= 1'b0;
            marker_pending <= 1'b0;
            marker_counts  <= 1'b0;
            ack_expected   <= 1'b0;
            acks_to_skip   <= 3'd0;
            data_push      <= 1'b0;
            descriptor_push <= 1'b0;
            desc_push      <= 1'b0;
            wr_frame_acked <= 1'b0;
            wr_overflow    <= 1'b0;
        end else if (!open) begin
            in_frame       <= 1'b0;
            frame_good     <= 1'b0;
            group_words    <= 4'd0;
            group_dropped  <= 1'b0;
            pair_held      <= 1'b0;
            marker_pending <= 1'b0;
            marker_counts  <= 1'b0;
            ack_expected   <= 1'b0;
            acks_to_skip   <= 3'd0;
            data_push      <= 1'b0;
            descriptor_push <= 1'b0;
            desc_push      <= 1'b0;
            wr_frame_acked <= 1'b0;
            wr_overflow    <= 1'b0;
        end else begin
            data_push      <= 1'b0;
            descriptor_push <= 1'b0;
            wr_frame_acked <= 1'b0;
            wr_overflow    <= 1'b0;

            desc_push      <= descriptor_push;

            // words
            if (word_push) begin
                data_push  <= group_kept;
                column     <= column + 9'd1;
                if (group_refused) begin
                    frame_good  <= 1'b0;
                    wr_overflow <= 1'b1;
                end
            end

            // groups
            if (group_closes) begin
                descriptor_push <= group_kept;
                descriptor      <= {1'b0, words_after, buffer, line, group};
                group_words   <= 4'd0;
                group_dropped <= 1'b0;
            end else if (word_push) begin
                group_words   <= words_after;
                group_dropped <= !group_kept;
            end

            // frame end marker, sent in the next free descriptor slot
            if (marker_push) begin
                descriptor_push <= 1'b1;
                descriptor      <= {1'b1, 4'd0, buffer, line, 6'd0};
                marker_pending <= 1'b0;
            end
            if (ends_frame) begin
                in_frame       <= 1'b0;
                marker_pending <= frame_good && !group_refused;
                marker_counts  <= 1'b1;
            end

            // pairs
            if (pair)
                pair_held <= !pair_held || starts_line;
            else if (half_word)
                pair_held <= 1'b0;
            if (starts_line) begin
                column <= 9'd0;
                line   <= staged_frame_start ? 11'd0 : line + 11'd1;
            end
            if (frame_starts) begin
                in_frame      <= 1'b1;
                frame_good    <= 1'b1;
                buffer        <= write_buffer;
                marker_counts <= 1'b0;
            end

            // acknowledges
            acks_to_skip <= acks_to_skip + {2'd0, expected_void} + {2'd0, marker_void} - {2'd0, skip_used};
            if (marker_push)
                ack_expected <= marker_counts && !frame_starts;
            else if (ack_current || frame_starts)
                ack_expected <= 1'b0;
            wr_frame_acked <= ack_taken;
        end
    end

endmodule
