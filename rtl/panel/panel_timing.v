module panel_timing #(
    parameter [11:0] H_TOTAL      = 680,
    parameter [11:0] H_ACTIVE     = 640,
    parameter [11:0] H_SYNC_START = 648,
    parameter [11:0] H_SYNC_END   = 656,
    parameter [11:0] V_TOTAL      = 1470,
    parameter [11:0] V_ACTIVE     = 1440,
    parameter [11:0] V_SYNC_START = 1443,
    parameter [11:0] V_SYNC_END   = 1448
) (
    input  wire        clk,
    input  wire        rst,

    input  wire [11:0] h_total,
    input  wire [11:0] h_active,
    input  wire [11:0] h_sync_start,
    input  wire [11:0] h_sync_end,
    input  wire [11:0] v_total,
    input  wire [11:0] v_active,
    input  wire [11:0] v_sync_start,
    input  wire [11:0] v_sync_end,

    output reg         active = 1'b0,
    output reg         hsync = 1'b0,
    output reg         vsync = 1'b0,
    output reg         frame_start = 1'b0
);

    // timing in use, taken from the inputs at each frame wrap
    reg [11:0] line_total   = H_TOTAL;
    reg [11:0] line_active  = H_ACTIVE;
    reg [11:0] hsync_start  = H_SYNC_START;
    reg [11:0] hsync_end    = H_SYNC_END;
    reg [11:0] frame_total  = V_TOTAL;
    reg [11:0] frame_active = V_ACTIVE;
    reg [11:0] vsync_start  = V_SYNC_START;
    reg [11:0] vsync_end    = V_SYNC_END;

    reg [11:0] column = 12'd0;
    reg [11:0] line = V_ACTIVE;

    wire line_wrap  = column >= line_total - 12'd1;
    wire frame_wrap = line >= frame_total - 12'd1;

    // counters restart at the first blanking line, so the first frame start
    // follows a full vertical blanking interval
    always @(posedge clk) begin
        if (rst) begin
            column       <= 12'd0;
            line         <= V_ACTIVE;
            line_total   <= H_TOTAL;
            line_active  <= H_ACTIVE;
            hsync_start  <= H_SYNC_START;
            hsync_end    <= H_SYNC_END;
            frame_total  <= V_TOTAL;
            frame_active <= V_ACTIVE;
            vsync_start  <= V_SYNC_START;
            vsync_end    <= V_SYNC_END;
        end else if (!line_wrap) begin
            column <= column + 12'd1;
        end else begin
            column <= 12'd0;
            if (!frame_wrap) begin
                line <= line + 12'd1;
            end else begin
                line         <= 12'd0;
                line_total   <= h_total;
                line_active  <= h_active;
                hsync_start  <= h_sync_start;
                hsync_end    <= h_sync_end;
                frame_total  <= v_total;
                frame_active <= v_active;
                vsync_start  <= v_sync_start;
                vsync_end    <= v_sync_end;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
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
