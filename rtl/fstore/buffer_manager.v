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
    input  wire [1:0]  mode,
    input  wire        pix_valid,
    input  wire        pix_frame_start,
    input  wire [1:0]  frame_mode,
    input  wire        frame_end,
    input  wire [10:0] frame_lines,
    input  wire        frame_dropped,
    input  wire        map_done,
    input  wire        wr_frame_acked,
    input  wire        output_frame_start,

    output wire [1:0]  write_buffer,
    output wire [1:0]  read_buffer,
    output reg         read_valid = 1'b0,
    output reg  [1:0]  read_mode = 2'd0,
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
    reg [1:0] buffer_mode [0:2];

    reg       writer_active = 1'b0;
    reg       writer_ended = 1'b0;
    reg       writer_mapped = 1'b0;
    reg       writer_acked = 1'b0;
    reg       writer_locked = 1'b0;
    reg [1:0] writer_mode = 2'd0;

    integer b;
    initial
        for (b = 0; b < 3; b = b + 1)
            buffer_mode[b] = 2'd0;

    assign write_buffer = write_index;
    assign read_buffer = read_index;
    assign latest = latest_valid ? latest_index : 2'd3;

    // Completion takes its three conditions in any order. A source frame
    // start in the same cycle comes first and discards the frame. The
    // writer's mode is the code of its frame marker, and the lock of that
    // mode must be held when its end arrives.
    wire frame_starts = pix_valid && pix_frame_start;
    wire [10:0] mode_lines = (writer_mode == 2'd1) ? MODE1_LINES[10:0] :
                             (writer_mode == 2'd2) ? MODE2_LINES[10:0] : MODE3_LINES[10:0];
    wire lines_match = writer_mode != 2'd0 && mode == writer_mode && frame_lines == mode_lines && !frame_dropped;
    wire usable = mem_ready && !src_hold;
    wire end_good = writer_active && !writer_ended && frame_end && lines_match;
    wire end_bad = writer_active && !writer_ended && frame_end && !lines_match;
    wire complete = usable && !src_lost && writer_active && !frame_starts
                    && (writer_ended || end_good) && (writer_mapped || map_done) && (writer_acked || wr_frame_acked);
    wire cut_short = writer_active && !complete && (!usable || frame_starts || end_bad);

    // a dropped candidate or a lock that ended unproven is discarded silently
    wire locked_now = writer_locked || (writer_mode != 2'd0 && mode == writer_mode);
    wire reported = locked_now && !(frame_end && frame_dropped) && !unsupported;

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
                    read_mode  <= buffer_mode[latest_index];
                end else if (black_pending || src_lost) begin
                    read_valid <= 1'b0;
                end
                black_pending <= 1'b0;
            end

            // rule 1, from the read chosen above
            if (complete) begin
                latest_index <= write_index;
                latest_valid <= 1'b1;
                buffer_mode[write_index] <= writer_mode;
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
                writer_mode   <= frame_mode;
            end else begin
                if (locked_now)
                    writer_locked <= 1'b1;
                if (end_good)
                    writer_ended <= 1'b1;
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
