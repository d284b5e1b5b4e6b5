module panel_timing #(
    parameter [11:0] H_TOTAL      = 680,
    parameter [11:0] H_ACTIVE     = 640,
    parameter [11:0] H_SYNC_START = 648,
    parameter [11:0] H_SYNC_END   = 656,
    parameter [11:0] V_TOTAL      = 1470,
    parameter [11:0] V_ACTIVE     = 1440,
    parameter [11:0] V_SYNC_START = 1443,
    parameter [11:0] V_SYNC_END   = 1448,
    parameter [5:0]  WAIT_LINES   = 32
) (
    input  wire        clk,
    input  wire        rst,

    input  wire [122:0] timing_set,
    input  wire        timing_request,
    output wire        timing_acknowledge,
    output wire        timing_wanted,
    input  wire        frame_ready,

    output reg         active = 1'b0,
    output reg         hsync = 1'b0,
    output reg         vsync = 1'b0,
    output reg         frame_start = 1'b0,

    output wire [2:0]  pattern_select,
    output wire [23:0] pattern_fill,
    output wire [11:0] line_active,
    output wire [11:0] frame_active,
    output reg  [11:0] column = 12'd0,
    output reg  [11:0] line = V_ACTIVE
);

    // The committed set crosses from the host port by a request and
    // acknowledge handshake and is taken at a frame wrap. After a reset the
    // counters wait for the whole set, asked for again, and start from it
    // in the blanking lines, and is sent again for the first frame wrap.
    reg        running = 1'b0;
    reg        primed = 1'b0;
    wire [122:0] set;
    wire       apply;

    wire [11:0] line_total   = set[95:84];
    wire [11:0] hsync_start  = set[71:60];
    wire [11:0] hsync_end    = set[59:48];
    wire [11:0] frame_total  = set[47:36];
    wire [11:0] vsync_start  = set[23:12];
    wire [11:0] vsync_end    = set[11:0];

    assign pattern_select = set[122:120];
    assign pattern_fill   = set[119:96];
    assign line_active    = set[83:72];
    assign frame_active   = set[35:24];

    wire line_wrap  = column >= line_total - 12'd1;
    wire frame_wrap = line >= frame_total - 12'd1;

    // The first frame after a restart waits in its last blanking line, which
    // repeats, until the output FIFOs hold the start of an output frame, or
    // for WAIT_LINES lines at most.
    reg       restarting = 1'b0;
    reg [5:0] wait_count = 6'd0;
    wire hold = restarting && !frame_ready && wait_count != WAIT_LINES;

    commit_receiver #(
        .WIDTH(123),
        .INIT({3'd0, 24'd0, H_TOTAL, H_ACTIVE, H_SYNC_START, H_SYNC_END, V_TOTAL, V_ACTIVE, V_SYNC_START, V_SYNC_END})
    ) commit (
        .clk(clk),
        .rst(rst),
        .committed(timing_set),
        .request(timing_request),
        .acknowledge(timing_acknowledge),
        .wanted(timing_wanted),
        .ready(!running && !primed || running && line_wrap && frame_wrap && !hold),
        .confirm(running),
        .done(apply),
        .set(set),
        .apply(apply)
    );

    // counters restart at the first blanking line, so the first frame start
    // follows a full vertical blanking interval
    always @(posedge clk) begin
        if (rst) begin
            running <= 1'b0;
            primed  <= 1'b0;
            column  <= 12'd0;
        end else if (!running) begin
            column     <= 12'd0;
            line       <= frame_active;
            restarting <= 1'b1;
            wait_count <= 6'd0;
            if (apply)
                primed <= 1'b1;
            if (primed)
                running <= 1'b1;
        end else if (!line_wrap) begin
            column <= column + 12'd1;
        end else if (frame_wrap && hold) begin
            column     <= 12'd0;
            wait_count <= wait_count + 6'd1;
        end else begin
            column <= 12'd0;
            line   <= frame_wrap ? 12'd0 : line + 12'd1;
            if (frame_wrap)
                restarting <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst || !running) begin
            active      <= 1'b0;
            hsync       <= 1'b0;
            vsync       <= 1'b0;
            frame_start <= 1'b0;
        end else begin
            active      <= column < line_active && line < frame_active;
            hsync       <= column >= hsync_start && column < hsync_end;
            vsync       <= line >= vsync_start && line < vsync_end;
            frame_start <= column == 12'd0 && line == 12'd0 && frame_active != 12'd0 && line_active != 12'd0;
        end
    end

endmodule
