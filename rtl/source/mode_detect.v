module mode_detect #(
    parameter MODE1_TOTAL_CLOCKS = 1100,
    parameter MODE1_ACTIVE_CLOCKS = 960,
    parameter MODE1_TOTAL_LINES = 1125,
    parameter MODE1_ACTIVE_LINES = 1080,
    parameter MODE2_TOTAL_CLOCKS = 1650,
    parameter MODE2_ACTIVE_CLOCKS = 1280,
    parameter MODE2_TOTAL_LINES = 750,
    parameter MODE2_ACTIVE_LINES = 720,
    parameter MODE3_TOTAL_CLOCKS = 900,
    parameter MODE3_ACTIVE_CLOCKS = 800,
    parameter MODE3_TOTAL_LINES = 1000,
    parameter MODE3_ACTIVE_LINES = 900,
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

    output reg  [1:0]  code = 2'd0,
    output reg  [1:0]  mode = 2'd0,
    output reg         proven = 1'b0,
    output reg         fault = 1'b0,
    output reg         frame_drop = 1'b0,
    output reg         unsupported = 1'b0,

    output reg  [47:0] measured = 48'd0,
    output reg         measured_toggle = 1'b0
);

    // A total must lie in one window at most. Verilator reports $error as a
    // warning, which -Wno-fatal lets pass, so the missing module stops it.
    generate
        if (MODE1_TOTAL_CLOCKS - MODE2_TOTAL_CLOCKS <= 2 * LINE_WINDOW &&
            MODE2_TOTAL_CLOCKS - MODE1_TOTAL_CLOCKS <= 2 * LINE_WINDOW) begin : windows_1_2_overlap
            $error("mode_detect: the line windows of modes 1 and 2 overlap");
            mode_windows_overlap stop ();
        end
        if (MODE1_TOTAL_CLOCKS - MODE3_TOTAL_CLOCKS <= 2 * LINE_WINDOW &&
            MODE3_TOTAL_CLOCKS - MODE1_TOTAL_CLOCKS <= 2 * LINE_WINDOW) begin : windows_1_3_overlap
            $error("mode_detect: the line windows of modes 1 and 3 overlap");
            mode_windows_overlap stop ();
        end
        if (MODE2_TOTAL_CLOCKS - MODE3_TOTAL_CLOCKS <= 2 * LINE_WINDOW &&
            MODE3_TOTAL_CLOCKS - MODE2_TOTAL_CLOCKS <= 2 * LINE_WINDOW) begin : windows_2_3_overlap
            $error("mode_detect: the line windows of modes 2 and 3 overlap");
            mode_windows_overlap stop ();
        end
    endgenerate

    localparam [1:0] SEARCH = 2'd0;
    localparam [1:0] CANDIDATE = 2'd1;
    localparam [1:0] LOCKED = 2'd2;

    localparam [11:0] COUNT_MAX = 12'hFFF;
    localparam [11:0] SHORTEST_PUBLISHED = 12'd16;
    localparam [11:0] LOW1 = MODE1_TOTAL_CLOCKS - LINE_WINDOW;
    localparam [11:0] HIGH1 = MODE1_TOTAL_CLOCKS + LINE_WINDOW;
    localparam [11:0] LOW2 = MODE2_TOTAL_CLOCKS - LINE_WINDOW;
    localparam [11:0] HIGH2 = MODE2_TOTAL_CLOCKS + LINE_WINDOW;
    localparam [11:0] LOW3 = MODE3_TOTAL_CLOCKS - LINE_WINDOW;
    localparam [11:0] HIGH3 = MODE3_TOTAL_CLOCKS + LINE_WINDOW;
    localparam [11:0] ACTIVE1 = MODE1_ACTIVE_CLOCKS;
    localparam [11:0] ACTIVE2 = MODE2_ACTIVE_CLOCKS;
    localparam [11:0] ACTIVE3 = MODE3_ACTIVE_CLOCKS;
    localparam [11:0] LINES1 = MODE1_ACTIVE_LINES;
    localparam [11:0] LINES2 = MODE2_ACTIVE_LINES;
    localparam [11:0] LINES3 = MODE3_ACTIVE_LINES;
    localparam [11:0] CLOCK_LIMIT1 = MODE1_TOTAL_CLOCKS + LINE_MARGIN;
    localparam [11:0] CLOCK_LIMIT2 = MODE2_TOTAL_CLOCKS + LINE_MARGIN;
    localparam [11:0] CLOCK_LIMIT3 = MODE3_TOTAL_CLOCKS + LINE_MARGIN;
    localparam [11:0] LINE_LIMIT1 = MODE1_TOTAL_LINES + FRAME_MARGIN;
    localparam [11:0] LINE_LIMIT2 = MODE2_TOTAL_LINES + FRAME_MARGIN;
    localparam [11:0] LINE_LIMIT3 = MODE3_TOTAL_LINES + FRAME_MARGIN;

    function [1:0] window_of(input [11:0] total);
        begin
            if (total >= LOW1 && total <= HIGH1)
                window_of = 2'd1;
            else if (total >= LOW2 && total <= HIGH2)
                window_of = 2'd2;
            else if (total >= LOW3 && total <= HIGH3)
                window_of = 2'd3;
            else
                window_of = 2'd0;
        end
    endfunction

    // The compares of the counts are registered from the next counts, so
    // each equals the compare of the count in the same cycle and the state
    // logic starts from registers.
    localparam [1:0] WINDOW_AT_ZERO = window_of(12'd0);
    localparam [3:1] ACTIVE_AT_ZERO = {ACTIVE3 == 12'd0, ACTIVE2 == 12'd0, ACTIVE1 == 12'd0};
    localparam [3:1] LINES_AT_ZERO = {LINES3 == 12'd0, LINES2 == 12'd0, LINES1 == 12'd0};
    localparam [3:1] ONE_SHORT_AT_ZERO = {LINES3 == 12'd1, LINES2 == 12'd1, LINES1 == 12'd1};

    // line measurement, HS to HS
    reg [11:0] clocks = 12'd0;
    reg [11:0] active = 12'd0;
    reg        line_seen = 1'b0;
    wire       line_end = line_start && line_seen;

    wire [11:0] clocks_next = line_start ? 12'd1 :
                              (clocks != COUNT_MAX) ? clocks + 1'b1 : clocks;
    wire [11:0] active_next = line_start ? {11'd0, de} :
                              (de && active != COUNT_MAX) ? active + 1'b1 : active;

    reg [1:0]  line_window = WINDOW_AT_ZERO;
    reg [3:1]  past_clock_limit = 3'b000;
    reg [3:1]  active_equal = ACTIVE_AT_ZERO;
    reg        active_seen = 1'b0;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            clocks           <= 12'd0;
            active           <= 12'd0;
            line_seen        <= 1'b0;
            line_window      <= WINDOW_AT_ZERO;
            past_clock_limit <= 3'b000;
            active_equal     <= ACTIVE_AT_ZERO;
            active_seen      <= 1'b0;
        end else begin
            clocks           <= clocks_next;
            active           <= active_next;
            line_seen        <= line_seen || line_start;
            line_window      <= window_of(clocks_next);
            past_clock_limit <= {clocks_next > CLOCK_LIMIT3, clocks_next > CLOCK_LIMIT2,
                                 clocks_next > CLOCK_LIMIT1};
            active_equal     <= {active_next == ACTIVE3, active_next == ACTIVE2, active_next == ACTIVE1};
            active_seen      <= active_next != 12'd0;
        end
    end

    // running counts against the limits of the lock
    reg [11:0] lines_since_frame = 12'd0;
    reg [11:0] lines_since_active = 12'd0;

    wire [11:0] lines_since_frame_next =
        frame_start ? 12'd0 :
        (line_start && lines_since_frame != COUNT_MAX) ? lines_since_frame + 1'b1 : lines_since_frame;
    wire [11:0] lines_since_active_next =
        active_start ? 12'd0 :
        (line_start && lines_since_active != COUNT_MAX) ? lines_since_active + 1'b1 : lines_since_active;

    reg [3:1]  past_line_limit = 3'b000;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            lines_since_frame  <= 12'd0;
            lines_since_active <= 12'd0;
            past_line_limit    <= 3'b000;
        end else begin
            lines_since_frame  <= lines_since_frame_next;
            lines_since_active <= lines_since_active_next;
            past_line_limit    <= {lines_since_frame_next > LINE_LIMIT3 || lines_since_active_next > LINE_LIMIT3,
                                   lines_since_frame_next > LINE_LIMIT2 || lines_since_active_next > LINE_LIMIT2,
                                   lines_since_frame_next > LINE_LIMIT1 || lines_since_active_next > LINE_LIMIT1};
        end
    end

    reg  [1:0]  state = SEARCH;
    reg  [1:0]  current = 2'd0;
    reg  [11:0] active_lines = 12'd0;

    // Each count is compared with the constants of all three modes and the
    // mode picks a result, which keeps the next-state logic shallow at 82.5 MHz.
    reg  [3:1] lines_equal = LINES_AT_ZERO;
    reg  [3:1] lines_one_short = ONE_SHORT_AT_ZERO;
    reg        lines_full = 1'b0;
    wire       current_valid = current != 2'd0;
    wire       overrun = state == LOCKED && current_valid &&
                         (past_clock_limit[current] || past_line_limit[current]);
    wire       active_match = current_valid && active_equal[current];
    wire       line_exact = line_window == current && active_match;
    wire       line_adds = line_end && active_seen && !lines_full;
    wire       count_match = current_valid && (line_adds ? lines_one_short[current] : lines_equal[current]);

    reg        counted = 1'b0;
    reg [1:0]  frame_code = 2'd0;
    reg        interval_open = 1'b0;
    reg [1:0]  failures = 2'd0;
    reg [11:0] previous_total = 12'd0;

    // measurement holders
    reg [11:0] last_active = 12'd0;
    reg [11:0] last_frame_total = 12'd0;
    reg [11:0] last_frame_active = 12'd0;

    reg [1:0]  state_next;
    reg [1:0]  current_next;
    reg        counted_next;
    reg        proven_next;
    reg        fault_next;
    reg [1:0]  frame_code_next;
    reg        drop_next;
    reg        leave;
    reg        complete;
    reg [1:0]  failures_next;
    reg        unsupported_next;
    reg [11:0] active_lines_next;
    reg [11:0] last_active_next;
    reg [11:0] frame_total_next;
    reg [11:0] frame_active_next;

    always @(*) begin
        state_next        = state;
        current_next      = current;
        counted_next      = counted;
        proven_next       = proven;
        fault_next        = fault;
        frame_code_next   = frame_code;
        drop_next         = 1'b0;
        leave             = 1'b0;
        complete          = 1'b0;
        failures_next     = failures;
        unsupported_next  = unsupported;
        active_lines_next = active_lines;
        last_active_next  = last_active;
        frame_total_next  = last_frame_total;
        frame_active_next = last_frame_active;

        // line end
        if (line_end) begin
            if (active_seen) begin
                last_active_next = active;
                if (!lines_full)
                    active_lines_next = active_lines + 1'b1;
            end

            if (previous_total != 12'd0 && clocks != previous_total) begin
                failures_next    = 2'd0;
                unsupported_next = 1'b0;
            end

            case (state)
                SEARCH: begin
                    if (!active_seen && line_window != 2'd0) begin
                        state_next   = CANDIDATE;
                        current_next = line_window;
                        counted_next = 1'b0;
                    end
                end

                CANDIDATE: begin
                    if (!active_seen) begin
                        counted_next = 1'b0;
                        if (line_window != current) begin
                            drop_next    = 1'b1;
                            state_next   = (line_window != 2'd0) ? CANDIDATE : SEARCH;
                            current_next = line_window;
                        end
                    end else if (line_exact) begin
                        counted_next = 1'b1;
                        if (counted) begin
                            state_next   = LOCKED;
                            counted_next = 1'b0;
                        end
                    end else begin
                        drop_next    = 1'b1;
                        state_next   = SEARCH;
                        current_next = 2'd0;
                        counted_next = 1'b0;
                    end
                end

                default: begin
                    if (line_window != current || (active_seen && !active_match))
                        leave = 1'b1;
                end
            endcase
        end

        if (overrun)
            leave = 1'b1;

        // a proven lock ends in a loss, any other quietly
        if (leave) begin
            if (proven) begin
                fault_next = 1'b1;
            end else begin
                drop_next    = 1'b1;
                state_next   = SEARCH;
                current_next = 2'd0;
            end
        end
        if (drop_next)
            frame_code_next = 2'd0;

        // frame end at VS, where a lock that holds keeps current
        if (frame_start) begin
            complete = state_next == LOCKED && !fault_next && frame_code_next == current && count_match;

            if (frame_code_next != 2'd0 && !complete && !(state_next == LOCKED && proven_next))
                drop_next = 1'b1;

            if (complete) begin
                proven_next = 1'b1;
            end else if (state_next == LOCKED && !proven_next && frame_code_next == current_next) begin
                state_next   = CANDIDATE;
                counted_next = 1'b0;
            end

            if (interval_open) begin
                frame_total_next  = (line_start && lines_since_frame != COUNT_MAX) ? lines_since_frame + 1'b1
                                                                                   : lines_since_frame;
                frame_active_next = active_lines_next;
                if (complete) begin
                    failures_next    = 2'd0;
                    unsupported_next = 1'b0;
                end else if (failures_next == 2'd1) begin
                    failures_next    = 2'd2;
                    unsupported_next = 1'b1;
                end else if (failures_next == 2'd0) begin
                    failures_next = 2'd1;
                end
            end

            active_lines_next = 12'd0;
            frame_code_next   = (state_next != SEARCH && !fault_next) ? current_next : 2'd0;
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state             <= SEARCH;
            current           <= 2'd0;
            counted           <= 1'b0;
            proven            <= 1'b0;
            fault             <= 1'b0;
            frame_code        <= 2'd0;
            frame_drop        <= 1'b0;
            code              <= 2'd0;
            mode              <= 2'd0;
            active_lines      <= 12'd0;
            lines_equal       <= LINES_AT_ZERO;
            lines_one_short   <= ONE_SHORT_AT_ZERO;
            lines_full        <= 1'b0;
            interval_open     <= 1'b0;
            failures          <= 2'd0;
            unsupported       <= 1'b0;
            previous_total    <= 12'd0;
            last_active       <= 12'd0;
            last_frame_total  <= 12'd0;
            last_frame_active <= 12'd0;
            measured          <= 48'd0;
            measured_toggle   <= 1'b0;
        end else begin
            state             <= state_next;
            current           <= current_next;
            counted           <= counted_next;
            proven            <= proven_next;
            fault             <= fault_next;
            frame_code        <= frame_code_next;
            frame_drop        <= drop_next;
            code              <= (state_next != SEARCH && !fault_next) ? current_next : 2'd0;
            mode              <= (state_next == LOCKED) ? current_next : 2'd0;
            active_lines      <= active_lines_next;
            lines_equal       <= {active_lines_next == LINES3, active_lines_next == LINES2,
                                  active_lines_next == LINES1};
            lines_one_short   <= {active_lines_next == LINES3 - 12'd1, active_lines_next == LINES2 - 12'd1,
                                  active_lines_next == LINES1 - 12'd1};
            lines_full        <= active_lines_next == COUNT_MAX;
            failures          <= failures_next;
            unsupported       <= unsupported_next;
            last_active       <= last_active_next;
            last_frame_total  <= frame_total_next;
            last_frame_active <= frame_active_next;

            if (frame_start)
                interval_open <= 1'b1;
            if (line_end)
                previous_total <= clocks;

            // The core copies the register a few core_clk cycles after the
            // toggle, so a line shorter than 16 clocks is not published.
            if (line_end && clocks >= SHORTEST_PUBLISHED) begin
                measured        <= {clocks, last_active_next, frame_total_next, frame_active_next};
                measured_toggle <= ~measured_toggle;
            end
        end
    end

endmodule
