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
    input  wire         clk,
    input  wire         rst,

    input  wire         de,
    input  wire         line_start,
    input  wire         frame_start,
    input  wire         active_start,

    // applied timing table, 54 bits an entry
    input  wire [863:0] table_set,

    output reg  [4:0]   code = 5'd0,
    output reg  [4:0]   mode = 5'd0,
    output reg          proven = 1'b0,
    output reg          fault = 1'b0,
    output reg          frame_drop = 1'b0,
    output reg          unsupported = 1'b0,
    output reg          late_open = 1'b0,

    // for the writer, two cycles after each VS
    output wire         open,
    output reg          pairs = 1'b0,
    output wire [4:0]   end_code,
    output wire [3:0]   end_generation,
    output reg          end_drop = 1'b0,

    output reg  [47:0]  measured = 48'd0,
    output reg          measured_toggle = 1'b0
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

    // Candidates are kept in table order: entries 0 to 15 in bits 0 to 15,
    // modes 1, 2 and 3 in bits 16, 17 and 18.
    localparam CANDIDATES = 19;
    localparam ENTRIES = 16;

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
    localparam [12:0] CLOCK_LIMIT1 = MODE1_TOTAL_CLOCKS + LINE_MARGIN;
    localparam [12:0] CLOCK_LIMIT2 = MODE2_TOTAL_CLOCKS + LINE_MARGIN;
    localparam [12:0] CLOCK_LIMIT3 = MODE3_TOTAL_CLOCKS + LINE_MARGIN;
    localparam [12:0] LINE_LIMIT1 = MODE1_TOTAL_LINES + FRAME_MARGIN;
    localparam [12:0] LINE_LIMIT2 = MODE2_TOTAL_LINES + FRAME_MARGIN;
    localparam [12:0] LINE_LIMIT3 = MODE3_TOTAL_LINES + FRAME_MARGIN;
    localparam [12:0] CLOCK_MARGIN = LINE_MARGIN;
    localparam [12:0] LINES_MARGIN = FRAME_MARGIN;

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

    function [CANDIDATES-1:0] first_of(input [CANDIDATES-1:0] set);
        integer i;
        reg     found;
        begin
            found = 1'b0;
            for (i = 0; i < CANDIDATES; i = i + 1) begin
                first_of[i] = set[i] && !found;
                found = found || set[i];
            end
        end
    endfunction

    // entry e has code 4 + e, mode k code k
    function [4:0] code_of(input [CANDIDATES-1:0] onehot);
        integer i;
        begin
            code_of = 5'd0;
            for (i = 0; i < ENTRIES; i = i + 1)
                if (onehot[i])
                    code_of = code_of | (5'd4 + i[4:0]);
            if (onehot[16])
                code_of = code_of | 5'd1;
            if (onehot[17])
                code_of = code_of | 5'd2;
            if (onehot[18])
                code_of = code_of | 5'd3;
        end
    endfunction

    // table fields
    reg [ENTRIES-1:0] table_enable;
    reg [ENTRIES-1:0] table_pairs;
    reg [63:0]        table_generations;
    integer field;

    always @(*) begin
        for (field = 0; field < ENTRIES; field = field + 1) begin
            table_generations[4*field +: 4] = table_set[54*field + 50 +: 4];
            table_enable[field]             = table_set[54*field + 49];
            table_pairs[field]              = table_set[54*field + 48];
        end
    end

    // packing of each candidate: modes 1 and 3 arrive as pairs, mode 2 single
    wire [CANDIDATES-1:0] packing = {1'b1, 1'b0, 1'b1, table_pairs};

    // The limits of the entries are registered from the table, one cycle
    // behind it, so the limit compares carry no adder.
    reg [13*ENTRIES-1:0] clock_limits = {13*ENTRIES{1'b0}};
    reg [13*ENTRIES-1:0] line_limits = {13*ENTRIES{1'b0}};
    integer limit;

    always @(posedge clk)
        for (limit = 0; limit < ENTRIES; limit = limit + 1) begin
            clock_limits[13*limit +: 13] <= {1'b0, table_set[54*limit + 36 +: 12]} + CLOCK_MARGIN;
            line_limits[13*limit +: 13]  <= {1'b0, table_set[54*limit + 12 +: 12]} + LINES_MARGIN;
        end

    // The compares of the counts are registered from the next counts, so
    // each equals the compare of the count in the same cycle and the state
    // logic starts from registers.
    localparam [1:0] WINDOW_AT_ZERO = window_of(12'd0);
    localparam [2:0] LINES_AT_ZERO = {LINES3 == 12'd0, LINES2 == 12'd0, LINES1 == 12'd0};
    localparam [CANDIDATES-1:0] AGREE_AT_ZERO = {WINDOW_AT_ZERO == 2'd3, WINDOW_AT_ZERO == 2'd2,
                                                 WINDOW_AT_ZERO == 2'd1, 16'd0};

    // line measurement, HS to HS; each count keeps its saturated successor
    // in a register, so its next value is a multiplexer
    reg [11:0] clocks = 12'd0;
    reg [11:0] active = 12'd0;
    reg [11:0] clocks_plus = 12'd1;
    reg [11:0] active_plus = 12'd1;
    reg        line_seen = 1'b0;
    wire       line_end = line_start && line_seen;

    wire [11:0] clocks_next = line_start ? 12'd1 : clocks_plus;
    wire [11:0] active_next = line_start ? {11'd0, de} : de ? active_plus : active;

    // agree: the total matches (entries exactly, modes by window); keep:
    // the line keeps the candidate (a blanking line by its total, an active
    // line by its total and active clocks)
    reg [CANDIDATES-1:0] agree = AGREE_AT_ZERO;
    reg [CANDIDATES-1:0] keep = AGREE_AT_ZERO;
    reg [CANDIDATES-1:0] past_clock_limit = {CANDIDATES{1'b0}};
    reg                  active_seen = 1'b0;
    reg [1:0]            line_window;
    reg [CANDIDATES-1:0] agree_next;
    reg [CANDIDATES-1:0] active_equal_next;
    reg [CANDIDATES-1:0] past_clock_next;
    integer line_compare;

    always @(*) begin
        line_window = window_of(clocks_next);
        for (line_compare = 0; line_compare < ENTRIES; line_compare = line_compare + 1) begin
            agree_next[line_compare] = table_enable[line_compare] &&
                                       clocks_next == table_set[54*line_compare + 36 +: 12];
            active_equal_next[line_compare] = active_next == table_set[54*line_compare + 24 +: 12];
            past_clock_next[line_compare] = {1'b0, clocks_next} > clock_limits[13*line_compare +: 13];
        end
        agree_next[18:16]        = {line_window == 2'd3, line_window == 2'd2, line_window == 2'd1};
        active_equal_next[18:16] = {active_next == ACTIVE3, active_next == ACTIVE2, active_next == ACTIVE1};
        past_clock_next[18:16]   = {{1'b0, clocks_next} > CLOCK_LIMIT3, {1'b0, clocks_next} > CLOCK_LIMIT2,
                                    {1'b0, clocks_next} > CLOCK_LIMIT1};
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            clocks           <= 12'd0;
            active           <= 12'd0;
            clocks_plus      <= 12'd1;
            active_plus      <= 12'd1;
            line_seen        <= 1'b0;
            agree            <= AGREE_AT_ZERO;
            keep             <= AGREE_AT_ZERO;
            past_clock_limit <= {CANDIDATES{1'b0}};
            active_seen      <= 1'b0;
        end else begin
            clocks           <= clocks_next;
            active           <= active_next;
            clocks_plus      <= (clocks_next == COUNT_MAX) ? COUNT_MAX : clocks_next + 1'b1;
            active_plus      <= (active_next == COUNT_MAX) ? COUNT_MAX : active_next + 1'b1;
            line_seen        <= line_seen || line_start;
            agree            <= agree_next;
            keep             <= agree_next & ((active_next != 12'd0) ? active_equal_next : {CANDIDATES{1'b1}});
            past_clock_limit <= past_clock_next;
            active_seen      <= active_next != 12'd0;
        end
    end

    // running counts against the frame limits
    reg [11:0] lines_since_frame = 12'd0;
    reg [11:0] lines_since_active = 12'd0;
    reg [11:0] lines_longest = 12'd0;
    reg [11:0] frame_count_plus = 12'd1;
    reg [11:0] active_count_plus = 12'd1;
    reg [11:0] longest_plus = 12'd1;

    wire [11:0] lines_since_frame_next =
        frame_start ? 12'd0 :
        (line_start && lines_since_frame != COUNT_MAX) ? lines_since_frame + 1'b1 : lines_since_frame;
    wire [11:0] frame_count_step = line_start ? frame_count_plus : lines_since_frame;
    wire [11:0] active_count_step = line_start ? active_count_plus : lines_since_active;
    wire [11:0] lines_since_active_next = active_start ? 12'd0 : active_count_step;

    // the larger of the two counts, which either limit compare needs
    wire [11:0] lines_longest_next =
        (frame_start && active_start) ? 12'd0 :
        frame_start ? active_count_step :
        active_start ? frame_count_step :
        line_start ? longest_plus : lines_longest;

    reg [CANDIDATES-1:0] past_line_limit = {CANDIDATES{1'b0}};
    reg [CANDIDATES-1:0] past_line_next;
    integer frame_compare;

    always @(*) begin
        for (frame_compare = 0; frame_compare < ENTRIES; frame_compare = frame_compare + 1)
            past_line_next[frame_compare] = {1'b0, lines_longest_next} > line_limits[13*frame_compare +: 13];
        past_line_next[18:16] = {{1'b0, lines_longest_next} > LINE_LIMIT3, {1'b0, lines_longest_next} > LINE_LIMIT2,
                                 {1'b0, lines_longest_next} > LINE_LIMIT1};
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            lines_since_frame  <= 12'd0;
            lines_since_active <= 12'd0;
            lines_longest      <= 12'd0;
            frame_count_plus   <= 12'd1;
            active_count_plus  <= 12'd1;
            longest_plus       <= 12'd1;
            past_line_limit    <= {CANDIDATES{1'b0}};
        end else begin
            lines_since_frame  <= lines_since_frame_next;
            lines_since_active <= lines_since_active_next;
            lines_longest      <= lines_longest_next;
            frame_count_plus   <= (lines_since_frame_next == COUNT_MAX) ? COUNT_MAX : lines_since_frame_next + 1'b1;
            active_count_plus  <= (lines_since_active_next == COUNT_MAX) ? COUNT_MAX
                                                                         : lines_since_active_next + 1'b1;
            longest_plus       <= (lines_longest_next == COUNT_MAX) ? COUNT_MAX : lines_longest_next + 1'b1;
            past_line_limit    <= past_line_next;
        end
    end

    // Generations of the table seen one cycle earlier, which is the table of
    // the compares in this cycle. An entry whose generation moved leaves the
    // candidates in the first cycle whose compares see it.
    reg [63:0]        generations_seen = 64'd0;
    reg [63:0]        generations_before = 64'd0;
    reg [ENTRIES-1:0] changed = {ENTRIES{1'b0}};
    integer generation;

    always @(posedge clk) begin
        generations_seen   <= table_generations;
        generations_before <= generations_seen;
        for (generation = 0; generation < ENTRIES; generation = generation + 1)
            changed[generation] <= table_generations[4*generation +: 4] != generations_seen[4*generation +: 4];
    end

    // The VS is decided one cycle after its edge, from the active line count
    // of the frame compared in the cycle of the edge.
    reg frame_end = 1'b0;
    reg frame_end_before = 1'b0;

    reg  [1:0]            state = SEARCH;
    reg  [CANDIDATES-1:0] candidates = {CANDIDATES{1'b0}};
    reg  [CANDIDATES-1:0] held = {CANDIDATES{1'b0}};
    reg                   lock_proven = 1'b0;
    reg                   filter = 1'b0;
    reg                   line_dropped = 1'b0;
    reg  [11:0]           active_lines = 12'd0;
    reg  [CANDIDATES-1:0] lines_equal = {LINES_AT_ZERO, 16'd0};
    reg                   lines_full = 1'b0;

    // A new table removes the entries it changes, and the packing of the
    // first candidate removes the others one cycle after they were formed.
    wire [CANDIDATES-1:0] remaining = ~{3'b000, changed} &
                                      (!filter ? {CANDIDATES{1'b1}} : pairs ? packing : ~packing);
    wire [CANDIDATES-1:0] line_set = candidates & keep;
    wire                  line_any = |line_set;
    wire                  agree_any = |agree;
    wire                  formed_pairs = |(first_of(agree) & packing);
    wire                  held_kept = |(held & keep);
    // a proven lock keeps only its own limits, so that a stopped source is
    // found as soon as with the lock alone
    wire                  overrun = state == LOCKED &&
                                    (lock_proven ? |(held & (past_clock_limit | past_line_limit))
                                                 : &(past_clock_limit | ~candidates) || &(past_line_limit | ~candidates));
    wire                  changed_candidate = |(candidates[ENTRIES-1:0] & changed);
    wire                  changed_held = |(held[ENTRIES-1:0] & changed);
    reg                   opened = 1'b0;
    wire                  frame_open = opened && !line_dropped && !fault;
    wire [CANDIDATES-1:0] frame_match = candidates & ~{3'b000, changed} & lines_equal;
    wire                  match_any = |frame_match;
    wire                  held_match = |(held & lines_equal);
    wire                  line_adds = line_end && active_seen && !lines_full;
    wire [11:0]           lines_counted = line_adds ? active_lines + 1'b1 : active_lines;
    reg                   lines_any = 1'b0;
    // a blanking line of a frame whose active lines began and are fewer than
    // the lock's
    wire                  short_line = !active_seen && lines_any && !held_match;

    reg        counted = 1'b0;
    reg        interval_open = 1'b0;
    reg [1:0]  failures = 2'd0;
    reg [11:0] previous_total = 12'd0;
    reg [CANDIDATES-1:0] end_select = {CANDIDATES{1'b0}};

    // measurement holders
    reg [11:0] last_active = 12'd0;
    reg [11:0] last_frame_total = 12'd0;
    reg [11:0] last_frame_active = 12'd0;

    reg [1:0]            state_next;
    reg [CANDIDATES-1:0] candidates_next;
    reg [CANDIDATES-1:0] held_next;
    reg                  pairs_next;
    reg                  counted_next;
    reg                  lock_proven_next;
    reg                  fault_next;
    reg                  formed;
    reg                  changed_at_end;
    reg                  line_short;
    reg                  vs_drop;
    reg                  line_drop;
    reg                  end_drop_next;
    reg [CANDIDATES-1:0] end_select_next;
    reg                  leave;
    reg                  complete;
    reg [1:0]            failures_next;
    reg                  unsupported_next;
    reg [11:0]           active_lines_next;
    reg [11:0]           last_active_next;
    reg [11:0]           frame_total_next;
    reg [11:0]           frame_active_next;

    always @(*) begin
        state_next        = state;
        candidates_next   = candidates;
        held_next         = held;
        pairs_next        = pairs;
        counted_next      = counted;
        lock_proven_next  = lock_proven;
        fault_next        = fault;
        formed            = 1'b0;
        changed_at_end    = 1'b0;
        line_short        = 1'b0;
        vs_drop           = 1'b0;
        line_drop         = 1'b0;
        end_drop_next     = end_drop;
        end_select_next   = end_select;
        leave             = 1'b0;
        complete          = 1'b0;
        failures_next     = failures;
        unsupported_next  = unsupported;
        active_lines_next = frame_start ? 12'd0 : lines_counted;
        last_active_next  = last_active;
        frame_total_next  = last_frame_total;
        frame_active_next = last_frame_active;

        // frame end, decided by the active lines of the frame
        if (frame_end) begin
            end_drop_next   = 1'b1;
            end_select_next = {CANDIDATES{1'b0}};
            if (frame_open) begin
                if (state == LOCKED && lock_proven) begin
                    if (changed_held) begin
                        end_drop_next = 1'b1;
                    end else if (held_match) begin
                        complete        = 1'b1;
                        end_drop_next   = 1'b0;
                        end_select_next = held;
                    end else begin
                        // other active lines than the lock's, a change of the source
                        fault_next = 1'b1;
                        changed_at_end = 1'b1;
                    end
                end else if (state == LOCKED && match_any && !changed_candidate) begin
                    complete        = 1'b1;
                    lock_proven_next = 1'b1;
                    held_next       = first_of(frame_match);
                    end_drop_next   = 1'b0;
                    end_select_next = first_of(frame_match);
                end else begin
                    vs_drop = 1'b1;
                    if (state == LOCKED) begin
                        state_next   = CANDIDATE;
                        counted_next = 1'b0;
                    end
                end
            end

            if (interval_open) begin
                if (complete) begin
                    failures_next    = 2'd0;
                    unsupported_next = 1'b0;
                end else if (failures == 2'd1) begin
                    failures_next    = 2'd2;
                    unsupported_next = 1'b1;
                end else if (failures == 2'd0) begin
                    failures_next = 2'd1;
                end
            end
        end

        // line end
        if (line_end) begin
            if (active_seen)
                last_active_next = active;

            if (previous_total != 12'd0 && clocks != previous_total) begin
                failures_next    = 2'd0;
                unsupported_next = 1'b0;
            end

            case (state)
                SEARCH: begin
                    if (!active_seen && agree_any) begin
                        formed          = 1'b1;
                        state_next      = CANDIDATE;
                        candidates_next = agree;
                        pairs_next      = formed_pairs;
                        counted_next    = 1'b0;
                    end
                end

                CANDIDATE: begin
                    if (!active_seen) begin
                        counted_next = 1'b0;
                        if (line_any) begin
                            candidates_next = line_set;
                        end else begin
                            line_drop       = 1'b1;
                            formed          = agree_any;
                            state_next      = agree_any ? CANDIDATE : SEARCH;
                            candidates_next = agree;
                            pairs_next      = formed_pairs;
                        end
                    end else if (line_any) begin
                        candidates_next = line_set;
                        counted_next    = 1'b1;
                        if (counted) begin
                            state_next   = LOCKED;
                            counted_next = 1'b0;
                        end
                    end else begin
                        line_drop       = 1'b1;
                        state_next      = SEARCH;
                        candidates_next = {CANDIDATES{1'b0}};
                        counted_next    = 1'b0;
                    end
                end

                // Under a proven lock an active line past the lock's active
                // lines, or a blanking line after the frame's first active
                // line and before the lock's last, is a change of the source
                // at that line. frame_end excludes the first line after a VS,
                // whose compare is the previous frame's; a blanking line that
                // ends with the VS is left to the frame end.
                default: begin
                    if (lock_proven ? held_kept && !(active_seen && held_match && !frame_end) &&
                                      !(short_line && !frame_end && !frame_start)
                                    : line_any)
                        candidates_next = line_set;
                    else begin
                        leave = 1'b1;
                        line_short = lock_proven && short_line && !frame_end && !frame_start;
                    end
                end
            endcase
        end

        if (overrun)
            leave = 1'b1;

        // a proven lock ends in a loss, any other quietly
        if (leave) begin
            if (lock_proven) begin
                fault_next = 1'b1;
            end else begin
                line_drop       = 1'b1;
                state_next      = SEARCH;
                candidates_next = {CANDIDATES{1'b0}};
                counted_next    = 1'b0;
            end
        end

        // a new table that changes a candidate restarts the search, or ends a
        // proven lock when it changes the locked entry
        if (lock_proven) begin
            if (changed_held)
                fault_next = 1'b1;
        end else if (changed_candidate) begin
            line_drop       = 1'b1;
            formed          = 1'b0;
            state_next      = SEARCH;
            candidates_next = {CANDIDATES{1'b0}};
            counted_next    = 1'b0;
        end

        if (!formed)
            candidates_next = candidates_next & remaining;

        // frame measurement at the VS edge
        if (frame_start && interval_open) begin
            frame_total_next  = (line_start && lines_since_frame != COUNT_MAX) ? lines_since_frame + 1'b1
                                                                               : lines_since_frame;
            frame_active_next = lines_counted;
        end
    end

    // A change found at a frame end costs the frame that starts at that VS,
    // because the loss resets this domain just after it. reopen has no reset,
    // so it survives the loss, and a set formed before the frame's first DE
    // opens the frame then. Every active line of it is still to come.
    // A change found at a blanking line ends the lock before the VS. The VS
    // that follows opens its frame as usual, unless it comes before the loss
    // resets this domain (fault), while the reset holds it or before a set
    // has formed after it (state SEARCH); short_seen, without a reset
    // either, then reopens that frame as above.
    reg reopen = 1'b0;
    reg short_seen = 1'b0;

    always @(posedge clk)
        if (line_short)
            short_seen <= 1'b1;
        else if (frame_start)
            short_seen <= 1'b0;

    always @(posedge clk)
        if (changed_at_end || (frame_start && short_seen && (fault || state == SEARCH)))
            reopen <= 1'b1;
        else if (frame_start || de || late_open)
            reopen <= 1'b0;

    // The lock code before the first completed frame is that of the first
    // candidate, and it can move to another candidate at that frame's end.
    // proven then waits eight cycles after the code, so that the watchdog
    // has left the first code when it sees proven.
    wire [CANDIDATES-1:0] first_candidate = first_of(candidates);
    wire [4:0] mode_value = (state != LOCKED) ? 5'd0 : lock_proven ? code_of(held) : code_of(first_candidate);
    reg  [2:0] mode_age = 3'd0;
    integer    count_compare;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            frame_end         <= 1'b0;
            frame_end_before  <= 1'b0;
            filter            <= 1'b0;
            line_dropped      <= 1'b0;
            state             <= SEARCH;
            candidates        <= {CANDIDATES{1'b0}};
            held              <= {CANDIDATES{1'b0}};
            pairs             <= 1'b0;
            counted           <= 1'b0;
            lock_proven           <= 1'b0;
            fault             <= 1'b0;
            opened            <= 1'b0;
            late_open         <= 1'b0;
            frame_drop        <= 1'b0;
            end_drop          <= 1'b0;
            end_select        <= {CANDIDATES{1'b0}};
            code              <= 5'd0;
            mode              <= 5'd0;
            mode_age          <= 3'd0;
            proven            <= 1'b0;
            active_lines      <= 12'd0;
            lines_equal       <= {LINES_AT_ZERO, 16'd0};
            lines_full        <= 1'b0;
            lines_any         <= 1'b0;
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
            frame_end         <= frame_start;
            frame_end_before  <= frame_end;
            filter            <= formed;
            line_dropped      <= line_drop;
            state             <= state_next;
            candidates        <= candidates_next;
            held              <= held_next;
            pairs             <= pairs_next;
            counted           <= counted_next;
            lock_proven           <= lock_proven_next;
            fault             <= fault_next;
            late_open         <= reopen && formed && !frame_start;
            opened            <= ((frame_end_before ? state != SEARCH : opened) || late_open) &&
                                 !line_dropped && !fault;
            frame_drop        <= vs_drop || line_drop;
            end_drop          <= end_drop_next;
            end_select        <= end_select_next;
            code              <= fault ? 5'd0 : code_of(first_candidate);
            mode              <= mode_value;
            mode_age          <= (mode_value != mode) ? 3'd0 : (mode_age != 3'd7) ? mode_age + 1'b1 : mode_age;
            proven            <= lock_proven && mode_age == 3'd7 && mode_value == mode;
            active_lines      <= active_lines_next;
            lines_full        <= active_lines_next == COUNT_MAX;
            lines_any         <= active_lines_next != 12'd0;
            failures          <= failures_next;
            unsupported       <= unsupported_next;
            last_active       <= last_active_next;
            last_frame_total  <= frame_total_next;
            last_frame_active <= frame_active_next;

            for (count_compare = 0; count_compare < ENTRIES; count_compare = count_compare + 1)
                lines_equal[count_compare] <= lines_counted == table_set[54*count_compare +: 12];
            lines_equal[18:16] <= {lines_counted == LINES3, lines_counted == LINES2, lines_counted == LINES1};

            if (frame_end)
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

    // a frame is opened at each VS while there are candidates
    assign open = state != SEARCH && !fault;

    // frame end fields, read by the writer in the cycle after end_select
    // loads, with the generations of the table that the frame was matched on
    assign end_code = code_of(end_select);

    reg [3:0] generation_selected;
    integer   selected;

    always @(*) begin
        generation_selected = 4'd0;
        for (selected = 0; selected < ENTRIES; selected = selected + 1)
            if (end_select[selected])
                generation_selected = generation_selected | generations_before[4*selected +: 4];
    end
    assign end_generation = generation_selected;

endmodule
