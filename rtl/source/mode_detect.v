module mode_detect #(
    parameter MODE1_TOTAL_CLOCKS = 1100,
    parameter MODE1_ACTIVE_CLOCKS = 960,
    parameter MODE1_TOTAL_LINES = 1125,
    parameter MODE2_TOTAL_CLOCKS = 1650,
    parameter MODE2_ACTIVE_CLOCKS = 1280,
    parameter MODE2_TOTAL_LINES = 750,
    parameter MODE3_TOTAL_CLOCKS = 900,
    parameter MODE3_ACTIVE_CLOCKS = 800,
    parameter MODE3_TOTAL_LINES = 1000,
    parameter LINE_WINDOW = 32,
    parameter LINE_MARGIN = 32,
    parameter FRAME_MARGIN = 4
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        de,
    input  wire        line_start,
    input  wire        frame_start,
    input  wire        active_start,

    output reg  [1:0]  mode = 2'd0,
    output reg         mismatch = 1'b0,
    output reg         overrun = 1'b0,

    output reg  [11:0] line_clocks = 12'd0,
    output reg         line_toggle = 1'b0
);

    localparam [11:0] COUNT_MAX = 12'hFFF;
    localparam [11:0] LOW1 = MODE1_TOTAL_CLOCKS - LINE_WINDOW;
    localparam [11:0] HIGH1 = MODE1_TOTAL_CLOCKS + LINE_WINDOW;
    localparam [11:0] ACTIVE1 = MODE1_ACTIVE_CLOCKS;
    localparam [11:0] LOW2 = MODE2_TOTAL_CLOCKS - LINE_WINDOW;
    localparam [11:0] HIGH2 = MODE2_TOTAL_CLOCKS + LINE_WINDOW;
    localparam [11:0] ACTIVE2 = MODE2_ACTIVE_CLOCKS;
    localparam [11:0] LOW3 = MODE3_TOTAL_CLOCKS - LINE_WINDOW;
    localparam [11:0] HIGH3 = MODE3_TOTAL_CLOCKS + LINE_WINDOW;
    localparam [11:0] ACTIVE3 = MODE3_ACTIVE_CLOCKS;
    localparam [11:0] CLOCK_LIMIT1 = MODE1_TOTAL_CLOCKS + LINE_MARGIN;
    localparam [11:0] CLOCK_LIMIT2 = MODE2_TOTAL_CLOCKS + LINE_MARGIN;
    localparam [11:0] CLOCK_LIMIT3 = MODE3_TOTAL_CLOCKS + LINE_MARGIN;
    localparam [11:0] LINE_LIMIT1 = MODE1_TOTAL_LINES + FRAME_MARGIN;
    localparam [11:0] LINE_LIMIT2 = MODE2_TOTAL_LINES + FRAME_MARGIN;
    localparam [11:0] LINE_LIMIT3 = MODE3_TOTAL_LINES + FRAME_MARGIN;

    reg [11:0] clocks = 12'd0;
    reg [11:0] active = 12'd0;
    reg        line_seen = 1'b0;
    reg [1:0]  candidate = 2'd0;
    reg [11:0] lines_since_frame = 12'd0;
    reg [11:0] lines_since_active = 12'd0;

    // The windows of the three totals must not overlap, so a line matches
    // at most one mode.
    function [1:0] line_mode(input [11:0] total, input [11:0] enabled);
        begin
            if (total >= LOW1 && total <= HIGH1 && (enabled == 12'd0 || enabled == ACTIVE1))
                line_mode = 2'd1;
            else if (total >= LOW2 && total <= HIGH2 && (enabled == 12'd0 || enabled == ACTIVE2))
                line_mode = 2'd2;
            else if (total >= LOW3 && total <= HIGH3 && (enabled == 12'd0 || enabled == ACTIVE3))
                line_mode = 2'd3;
            else
                line_mode = 2'd0;
        end
    endfunction

    wire [1:0]  measured_mode = line_mode(clocks, active);
    wire [11:0] clock_limit = (mode == 2'd1) ? CLOCK_LIMIT1 : (mode == 2'd2) ? CLOCK_LIMIT2 : CLOCK_LIMIT3;
    wire [11:0] line_limit = (mode == 2'd1) ? LINE_LIMIT1 : (mode == 2'd2) ? LINE_LIMIT2 : LINE_LIMIT3;

    // line measurement, HS to HS
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            clocks    <= 12'd0;
            active    <= 12'd0;
            line_seen <= 1'b0;
        end else if (line_start) begin
            clocks    <= 12'd1;
            active    <= {11'd0, de};
            line_seen <= 1'b1;
        end else begin
            if (clocks != COUNT_MAX)
                clocks <= clocks + 1'b1;
            if (de && active != COUNT_MAX)
                active <= active + 1'b1;
        end
    end

    // the measured period, held for the status register
    always @(posedge clk) begin
        if (line_start && line_seen) begin
            line_clocks <= clocks;
            line_toggle <= ~line_toggle;
        end
    end

    // match on two equal lines in a row
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            candidate <= 2'd0;
            mode      <= 2'd0;
            mismatch  <= 1'b0;
        end else if (line_start && line_seen) begin
            candidate <= measured_mode;
            if (mode == 2'd0) begin
                if (measured_mode != 2'd0 && measured_mode == candidate)
                    mode <= measured_mode;
            end else if (measured_mode != mode) begin
                mismatch <= 1'b1;
            end
        end
    end

    // running counts against the mode totals
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            lines_since_frame  <= 12'd0;
            lines_since_active <= 12'd0;
        end else begin
            if (frame_start)
                lines_since_frame <= 12'd0;
            else if (line_start && lines_since_frame != COUNT_MAX)
                lines_since_frame <= lines_since_frame + 1'b1;

            if (active_start)
                lines_since_active <= 12'd0;
            else if (line_start && lines_since_active != COUNT_MAX)
                lines_since_active <= lines_since_active + 1'b1;
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst)
            overrun <= 1'b0;
        else if (mode != 2'd0 && (clocks > clock_limit || lines_since_frame > line_limit ||
                                  lines_since_active > line_limit))
            overrun <= 1'b1;
    end

endmodule
