module buffer_manager #(
    parameter MODE1_LINES = 1080,
    parameter MODE2_LINES = 720,
    parameter MODE3_LINES = 900
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        counter_rst,

    input  wire        mem_ready,
    input  wire        src_lost,
    input  wire        src_hold,
    input  wire        unsupported,
    input  wire [4:0]  mode,
    input  wire        pix_valid,
    input  wire        pix_frame_start,
    input  wire        frame_end,
    input  wire [4:0]  frame_code,
    input  wire [3:0]  frame_generation,
    input  wire [10:0] frame_lines,
    input  wire        frame_dropped,
    input  wire [175:0] table_heights,
    input  wire [63:0] table_generations,
    input  wire        map_done,
    input  wire        wr_frame_acked,
    input  wire        output_frame_start,

    output wire [1:0]  write_buffer,
    output wire [1:0]  read_buffer,
    output reg         read_valid = 1'b0,
    output reg  [4:0]  read_mode = 5'd0,
    output reg  [3:0]  read_generation = 4'd0,
    output wire [4:0]  latest_mode,
    output wire [1:0]  latest,
    output reg  [15:0] frames_in = 16'd0,
    output reg  [15:0] frames_dropped = 16'd0,
    output reg  [15:0] frames_repeated = 16'd0,
    output reg         frame_discarded = 1'b0
);

    reg [1:0] write_index = 2'd0;
    reg [1:0] read_index = 2'd1;
    reg [1:0] latest_index = 2'd0;
    reg       latest_valid = 1'b0;
    reg       black_pending = 1'b0;
    reg [4:0] buffer_mode [0:2];
    reg [3:0] buffer_generation [0:2];

    reg       writer_active = 1'b0;
    reg       writer_ended = 1'b0;
    reg       writer_mapped = 1'b0;
    reg       writer_acked = 1'b0;
    reg       writer_locked = 1'b0;
    reg [4:0] writer_lock = 5'd0;
    reg [4:0] writer_code = 5'd0;
    reg [3:0] writer_generation = 4'd0;

    integer b;
    initial
        for (b = 0; b < 3; b = b + 1) begin
            buffer_mode[b] = 5'd0;
            buffer_generation[b] = 4'd0;
        end

    assign write_buffer = write_index;
    assign read_buffer = read_index;
    assign latest = latest_valid ? latest_index : 2'd3;
    assign latest_mode = latest_valid ? buffer_mode[latest_index] : 5'd0;

    // Completion takes its three conditions in any order. A source frame
    // start in the same cycle comes first and discards the frame. The
    // frame's code comes with its end, and the lock of that code must be
    // held then. A listed code also needs the generation that its entry
    // has now.
    wire frame_starts = pix_valid && pix_frame_start;
    wire [3:0] frame_entry = frame_code[3:0] - 4'd4;
    wire       frame_listed = frame_code >= 5'd4 && frame_code <= 5'd19;
    wire [10:0] code_lines = frame_listed ? table_heights[11*frame_entry +: 11] :
                             (frame_code == 5'd1) ? MODE1_LINES[10:0] :
                             (frame_code == 5'd2) ? MODE2_LINES[10:0] : MODE3_LINES[10:0];
    wire generation_current = !frame_listed || frame_generation == table_generations[4*frame_entry +: 4];
    wire code_known = frame_code != 5'd0 && frame_code <= 5'd19;

    // The frame identity is held from the end at src_input, one cycle before
    // the staged frame_end, so its table checks are registered then. A table
    // commit that lands in the cycle of the staged end counts from the next
    // frame.
    reg identity_fits = 1'b0;
    reg identity_current = 1'b1;
    always @(posedge clk) begin
        identity_fits    <= code_known && frame_lines == code_lines && !frame_dropped && generation_current;
        identity_current <= generation_current;
    end

    wire lines_match = identity_fits && mode == frame_code;
    wire usable = mem_ready && !src_hold;
    wire end_good = writer_active && !writer_ended && frame_end && lines_match;
    wire end_bad = writer_active && !writer_ended && frame_end && !lines_match;
    wire complete = usable && !src_lost && writer_active && !frame_starts
                    && (writer_ended || end_good) && (writer_mapped || map_done) && (writer_acked || wr_frame_acked);
    wire cut_short = writer_active && !complete && (!usable || frame_starts || end_bad);

    // A dropped candidate, a lock that ended unproven and a frame of a changed entry are
    // discarded silently. Until its end the frame counts as one of the lock held during it.
    wire locked_end = code_known && ((writer_locked && writer_lock == frame_code) || mode == frame_code);
    wire locked_now = frame_end ? locked_end : (writer_locked || mode != 5'd0);
    wire reported = locked_now && !(frame_end && (frame_dropped || !identity_current)) && !unsupported;

    // the output frame start is applied first, but after a loss or SDRAM
    // flush in the same cycle
    wire take_latest = output_frame_start && usable && !src_lost && latest_valid &&
                       (!read_valid || latest_index != read_index);
    wire [1:0] new_read = take_latest ? latest_index : read_index;
    wire [1:0] new_write = 2'd3 ^ new_read ^ write_index;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            write_index     <= 2'd0;
            read_index      <= 2'd1;
            latest_valid    <= 1'b0;
            read_valid      <= 1'b0;
            black_pending   <= 1'b0;
            writer_active   <= 1'b0;
            frame_discarded <= 1'b0;
        end else begin
            frame_discarded <= cut_short && reported;

            // rule 3
            if (output_frame_start) begin
                if (take_latest) begin
                    read_index <= latest_index;
                    read_valid <= 1'b1;
                    read_mode       <= buffer_mode[latest_index];
                    read_generation <= buffer_generation[latest_index];
                end else if (black_pending || src_lost) begin
                    read_valid <= 1'b0;
                end
                black_pending <= 1'b0;
            end

            // rule 1, from the read chosen above
            if (complete) begin
                latest_index <= write_index;
                latest_valid <= 1'b1;
                buffer_mode[write_index]       <= end_good ? frame_code : writer_code;
                buffer_generation[write_index] <= end_good ? frame_generation : writer_generation;
                write_index  <= new_write;
            end

            // writer progress
            if (complete || cut_short)
                writer_active <= 1'b0;
            if (usable && frame_starts) begin
                writer_active <= 1'b1;
                writer_ended  <= 1'b0;
                writer_mapped <= 1'b0;
                writer_acked  <= 1'b0;
                writer_locked <= 1'b0;
            end else begin
                if (mode != 5'd0) begin
                    writer_locked <= 1'b1;
                    writer_lock   <= mode;
                end
                if (end_good) begin
                    writer_ended      <= 1'b1;
                    writer_code       <= frame_code;
                    writer_generation <= frame_generation;
                end
                if (map_done)
                    writer_mapped <= 1'b1;
                if (wr_frame_acked)
                    writer_acked <= 1'b1;
            end

            // loss or a mode change blanks from the next output frame
            if (src_lost) begin
                latest_valid  <= 1'b0;
                black_pending <= 1'b1;
            end

            // SDRAM reinitialized, so every buffer is lost at once
            if (!mem_ready) begin
                latest_valid  <= 1'b0;
                read_valid    <= 1'b0;
                black_pending <= 1'b0;
            end
        end
    end

    // counters, cleared by the host reset alone
    wire repeats = output_frame_start && !take_latest && !black_pending && !src_lost && read_valid;
    wire drops = complete && latest_valid && latest_index != new_read;

    always @(posedge clk or posedge counter_rst) begin
        if (counter_rst) begin
            frames_in       <= 16'd0;
            frames_dropped  <= 16'd0;
            frames_repeated <= 16'd0;
        end else if (!rst) begin
            if (complete)
                frames_in <= frames_in + 16'd1;
            if (drops)
                frames_dropped <= frames_dropped + 16'd1;
            if (repeats)
                frames_repeated <= frames_repeated + 16'd1;
        end
    end

endmodule
