// Every figure below is a parameter typed from the specification's table
// (section Mode detection) and its timing variants, never computed from the
// detector's own parameters.
module detect_bench #(
    parameter string GEOMETRY = "production",
    parameter int TOTAL1 = 1100, parameter int TOTAL2 = 1650, parameter int TOTAL3 = 900,
    parameter int ACTIVE1 = 960, parameter int ACTIVE2 = 1280, parameter int ACTIVE3 = 800,
    parameter int LINES1 = 1125, parameter int LINES2 = 750, parameter int LINES3 = 1000,
    parameter int ACTIVE_LINES1 = 1080, parameter int ACTIVE_LINES2 = 720, parameter int ACTIVE_LINES3 = 900,
    parameter int VS_LINE1 = 1084, parameter int VS_LINE2 = 725, parameter int VS_LINE3 = 901,
    parameter int WINDOW = 32,
    parameter int LOW1 = 1068, parameter int HIGH1 = 1132,
    parameter int LOW2 = 1618, parameter int HIGH2 = 1682,
    parameter int LOW3 = 868, parameter int HIGH3 = 932,
    parameter int LINE_LIMIT1 = 1132, parameter int LINE_LIMIT2 = 1682, parameter int LINE_LIMIT3 = 932,
    parameter int FRAME_LIMIT1 = 1129, parameter int FRAME_LIMIT2 = 754, parameter int FRAME_LIMIT3 = 1004,
    parameter int REDUCED_TOTAL = 880, parameter int REDUCED_LINES = 926, parameter int REDUCED_VS_LINE = 903,
    parameter int NORMAL_TOTAL = 1056, parameter int NORMAL_LINES = 934, parameter int NORMAL_VS_LINE = 903,
    parameter int VS_EVERY = 100
) (
    output reg done = 1'b0,
    output int passed = 0,
    output int failed = 0
);

    reg clk = 1'b0;
    reg rst = 1'b1;
    reg de = 1'b0;
    reg line_start = 1'b0;
    reg frame_start = 1'b0;
    reg active_start = 1'b0;

    reg  [863:0] table_set = 864'd0;
    wire [4:0]  code;
    wire [4:0]  mode;
    wire        proven;
    wire        fault;
    wire        frame_drop;
    wire        unsupported;
    wire        late_open;
    wire        open;
    wire        pairs;
    wire [4:0]  end_code;
    wire [3:0]  end_generation;
    wire        end_drop;
    wire [47:0] measured;
    wire        measured_toggle;

    initial forever #5 clk = ~clk;

    mode_detect #(
        .MODE1_TOTAL_CLOCKS(TOTAL1),
        .MODE1_ACTIVE_CLOCKS(ACTIVE1),
        .MODE1_TOTAL_LINES(LINES1),
        .MODE1_ACTIVE_LINES(ACTIVE_LINES1),
        .MODE2_TOTAL_CLOCKS(TOTAL2),
        .MODE2_ACTIVE_CLOCKS(ACTIVE2),
        .MODE2_TOTAL_LINES(LINES2),
        .MODE2_ACTIVE_LINES(ACTIVE_LINES2),
        .MODE3_TOTAL_CLOCKS(TOTAL3),
        .MODE3_ACTIVE_CLOCKS(ACTIVE3),
        .MODE3_TOTAL_LINES(LINES3),
        .MODE3_ACTIVE_LINES(ACTIVE_LINES3),
        .LINE_WINDOW(WINDOW),
        .LINE_MARGIN(32),
        .FRAME_MARGIN(4)
    ) detect (
        .clk(clk),
        .rst(rst),
        .de(de),
        .line_start(line_start),
        .frame_start(frame_start),
        .active_start(active_start),
        .table_set(table_set),
        .code(code),
        .mode(mode),
        .proven(proven),
        .fault(fault),
        .frame_drop(frame_drop),
        .unsupported(unsupported),
        .late_open(late_open),
        .open(open),
        .pairs(pairs),
        .end_code(end_code),
        .end_generation(end_generation),
        .end_drop(end_drop),
        .measured(measured),
        .measured_toggle(measured_toggle)
    );

    function automatic int total_of(input int k);
        return k == 1 ? TOTAL1 : k == 2 ? TOTAL2 : TOTAL3;
    endfunction
    function automatic int active_of(input int k);
        return k == 1 ? ACTIVE1 : k == 2 ? ACTIVE2 : ACTIVE3;
    endfunction
    function automatic int low_of(input int k);
        return k == 1 ? LOW1 : k == 2 ? LOW2 : LOW3;
    endfunction
    function automatic int high_of(input int k);
        return k == 1 ? HIGH1 : k == 2 ? HIGH2 : HIGH3;
    endfunction
    function automatic int line_limit_of(input int k);
        return k == 1 ? LINE_LIMIT1 : k == 2 ? LINE_LIMIT2 : LINE_LIMIT3;
    endfunction
    function automatic int frame_limit_of(input int k);
        return k == 1 ? FRAME_LIMIT1 : k == 2 ? FRAME_LIMIT2 : FRAME_LIMIT3;
    endfunction
    function automatic int lines_of(input int k);
        return k == 1 ? LINES1 : k == 2 ? LINES2 : LINES3;
    endfunction
    function automatic int active_lines_of(input int k);
        return k == 1 ? ACTIVE_LINES1 : k == 2 ? ACTIVE_LINES2 : ACTIVE_LINES3;
    endfunction
    function automatic int vs_line_of(input int k);
        return k == 1 ? VS_LINE1 : k == 2 ? VS_LINE2 : VS_LINE3;
    endfunction

    // history since the last reset, sampled at clock 4 of every line
    int   line_number;
    int   mode_at [0:4095];
    int   code_at [0:4095];
    int   fault_at [0:4095];
    int   proven_at [0:4095];
    int   unsupported_at [0:4095];
    int   lines_since_vs;
    int   lines_since_de;
    int   drops;
    int   highest_mode;
    int   highest_code;
    bit   locked_before;
    bit   fault_seen;
    int   fault_since_hs;
    int   fault_line;
    int   fault_lines_vs;
    int   fault_lines_de;
    bit   end_seen;
    int   end_since_hs;
    int   end_line;
    int   end_lines_vs;
    int   end_lines_de;
    int   toggles;
    bit   toggle_before;
    reg [47:0] measured_before;
    bit   measured_moved;
    int   unsupported_rises;
    int   end_codes [$];
    int   end_generations [$];
    int   end_drops [$];
    int   pairs_at_ends [$];
    bit   unsupported_before;
    int   late_opens;
    int   late_open_line;
    int   late_open_since_hs;
    int   vs_clocks;
    int   vs_at_line;
    bit   vs_fault;
    bit   vs_reset;

    // A reset of the domain while lines are sent, from clock reset_from to
    // reset_until of clock_count. The watchdog resets the domain a few clocks
    // after the fault, for 256 core_clk cycles and the release of the reset
    // synchronizer, which 260 src_clk cycles cover in every mode.
    localparam int LOSS_RESET_DELAY = 6;
    localparam int LOSS_RESET_CYCLES = 260;
    longint clock_count = 0;
    longint reset_from = -1;
    longint reset_until = -1;
    int     release_line;
    int     release_since_hs;

    // With reset_on_fault set, the reset starts as many cycles after the
    // fault as in the frame end cases, whose fault is seen at clock 1 of the
    // VS line and whose reset starts at clock 6.
    localparam int FAULT_RESET_DELAY = LOSS_RESET_DELAY - 2;
    bit     reset_on_fault;

    task automatic check(input bit condition, input string name, input string detail);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s %s: %s", GEOMETRY, name, detail);
            // the planted-fault runs need only the first failure
            if ($test$plusargs("stop_on_fail")) begin
                $display("FAIL mode_detect: stopped at the first failure");
                $finish;
            end
        end
    endtask

    // reopen has no reset, so a DE in the reset clears a frame end change
    // that the case before left
    task automatic reset_detector();
        rst = 1'b1;
        de = 1'b1;
        line_start = 1'b0;
        frame_start = 1'b0;
        active_start = 1'b0;
        @(posedge clk);
        #1 de = 1'b0;
        repeat (2) @(posedge clk);
        #1 rst = 1'b0;
        reset_from = -1;
        reset_until = -1;
        release_line = -1;
        release_since_hs = -1;
        reset_on_fault = 1'b0;
        vs_clocks = -1;
        vs_at_line = -1;
        vs_fault = 1'b0;
        vs_reset = 1'b0;
        late_opens = 0;
        late_open_line = -1;
        late_open_since_hs = -1;
        line_number = -1;
        lines_since_vs = 0;
        lines_since_de = 0;
        drops = 0;
        highest_mode = 0;
        highest_code = 0;
        locked_before = 1'b0;
        fault_seen = 1'b0;
        fault_since_hs = -1;
        fault_line = -1;
        fault_lines_vs = -1;
        fault_lines_de = -1;
        end_seen = 1'b0;
        end_since_hs = -1;
        end_line = -1;
        end_lines_vs = -1;
        end_lines_de = -1;
        toggles = 0;
        toggle_before = measured_toggle;
        measured_before = measured;
        measured_moved = 1'b0;
        unsupported_rises = 0;
        unsupported_before = 1'b0;
        end_codes.delete();
        end_generations.delete();
        end_drops.delete();
        pairs_at_ends.delete();
        repeat (2) @(posedge clk);
        #1;
    endtask

    // one line, HS at clock 0, DE from clock 2, VS edge with the HS edge
    task automatic send_line(input int total, input int active, input bit vs);
        send_line_at(total, active, vs ? 0 : -1);
    endtask

    // the same with the VS edge at clock vs_clock of the line, none if negative
    task automatic send_line_at(input int total, input int active, input int vs_clock);
        line_number++;
        lines_since_vs++;
        lines_since_de++;
        for (int c = 0; c < total; c++) begin
            line_start = (c == 0);
            frame_start = (c == vs_clock);
            de = (c >= 2) && (c < 2 + active);
            active_start = (c == 2) && (active > 0);
            if (c == 2 && active > 0)
                lines_since_de = 0;
            if (reset_until >= 0) begin
                rst = clock_count >= reset_from && clock_count < reset_until;
                if (clock_count == reset_until) begin
                    release_line = line_number;
                    release_since_hs = c;
                    reset_from = -1;
                    reset_until = -1;
                end
            end
            if (c == vs_clock) begin
                lines_since_vs = 0;
                vs_clocks = 0;
                vs_at_line = line_number;
                vs_fault = fault;
                vs_reset = rst;
            end
            @(posedge clk);
            clock_count++;
            #1;
            // the frame end fields and the packing, two cycles after the VS
            if (vs_clocks == 4) begin
                end_codes.push_back(end_code);
                end_generations.push_back(end_generation);
                end_drops.push_back(end_drop);
                pairs_at_ends.push_back(pairs);
            end
            if (vs_clocks >= 0)
                vs_clocks = vs_clocks == 4 ? -1 : vs_clocks + 1;
            if (c == 4 && line_number < 4096) begin
                mode_at[line_number] = mode;
                code_at[line_number] = code;
                fault_at[line_number] = fault;
                proven_at[line_number] = proven;
                unsupported_at[line_number] = unsupported;
            end
            if (mode > highest_mode)
                highest_mode = mode;
            if (code > highest_code)
                highest_code = code;
            if (frame_drop)
                drops++;
            if (measured_toggle != toggle_before)
                toggles++;
            else if (measured != measured_before)
                measured_moved = 1'b1;
            toggle_before = measured_toggle;
            measured_before = measured;
            if (unsupported && !unsupported_before)
                unsupported_rises++;
            unsupported_before = unsupported;
            if (late_open) begin
                late_opens++;
                late_open_line = line_number;
                late_open_since_hs = c;
            end
            if (fault && !fault_seen) begin
                if (reset_on_fault) begin
                    reset_from = clock_count + FAULT_RESET_DELAY;
                    reset_until = reset_from + LOSS_RESET_CYCLES;
                    reset_on_fault = 1'b0;
                end
                fault_seen = 1'b1;
                fault_since_hs = c;
                fault_line = line_number;
                fault_lines_vs = lines_since_vs;
                fault_lines_de = lines_since_de;
            end
            if (mode == 0 && locked_before && !end_seen) begin
                end_seen = 1'b1;
                end_since_hs = c;
                end_line = line_number;
                end_lines_vs = lines_since_vs;
                end_lines_de = lines_since_de;
            end
            locked_before = (mode != 0);
        end
        line_start = 1'b0;
        frame_start = 1'b0;
        de = 1'b0;
        active_start = 1'b0;
    endtask

    // the line after which a line is judged, with no DE of its own
    task automatic probe_line();
        send_line(16, 0, 1'b0);
    endtask

    // Whole frames of mode k from just before a VS, so the first frame is
    // opened under the candidate and completes at the second VS. Ends with
    // the VS line under way, whose end is not yet measured.
    task automatic prove(input int k);
        reset_detector();
        for (int row = active_lines_of(k); row < lines_of(k); row++)
            send_line(total_of(k), 0, row == vs_line_of(k));
        for (int row = 0; row <= vs_line_of(k); row++)
            send_line(total_of(k), row < active_lines_of(k) ? active_of(k) : 0, row == vs_line_of(k));
    endtask

    // a blanking line makes the candidate, two exact active lines the lock
    task automatic window_case(input int k, input int total, input int active, input int expected_code,
                               input int expected_mode);
        string name;
        name = $sformatf("window mode %0d total %0d active %0d", k, total, active);
        reset_detector();
        send_line(total, 0, 1'b0);
        send_line(total, 0, 1'b0);
        repeat (3) send_line(total, active, 1'b0);
        probe_line();
        check(code_at[1] == expected_code && mode_at[1] == 0 && code_at[2] == expected_code && mode_at[2] == 0,
              name, $sformatf("code %0d, %0d, mode %0d, %0d after blanking lines, expected %0d and 0",
                              code_at[1], code_at[2], mode_at[1], mode_at[2], expected_code));
        check(mode_at[3] == 0, name, $sformatf("mode %0d after one active line, expected 0", mode_at[3]));
        check(mode_at[4] == expected_mode && mode_at[5] == expected_mode, name,
              $sformatf("mode %0d and %0d after two and three active lines, expected %0d",
                        mode_at[4], mode_at[5], expected_mode));
        check(!fault_seen && !proven_at[5], name, $sformatf("fault %0d proven %0d", fault_seen, proven_at[5]));
        check(toggles == 5 && !measured_moved && measured[47:36] == total && measured[35:24] == active, name,
              $sformatf("%0d toggles, moved %0d, line clocks %0d, active clocks %0d, expected 5, 0, %0d, %0d",
                        toggles, measured_moved, measured[47:36], measured[35:24], total, active));
    endtask

    task automatic lock_cases(input int k);
        int j;
        int outside;
        string name;
        j = k % 3 + 1;
        outside = high_of(k) + 1;

        name = $sformatf("candidate mode %0d replaced by %0d", k, j);
        reset_detector();
        probe_line();
        send_line(total_of(k), 0, 1'b0);
        send_line(total_of(j), 0, 1'b0);
        send_line(total_of(j), active_of(j), 1'b0);
        send_line(total_of(j), active_of(j), 1'b0);
        probe_line();
        check(code_at[2] == k && code_at[3] == j && mode_at[4] == 0 && mode_at[5] == j, name,
              $sformatf("codes %0d, %0d, modes %0d, %0d, expected %0d, %0d, 0, %0d",
                        code_at[2], code_at[3], mode_at[4], mode_at[5], k, j, j));
        check(drops == 1, name, $sformatf("%0d drops, expected 1", drops));

        name = $sformatf("candidate mode %0d dropped by an active line of no mode", k);
        reset_detector();
        probe_line();
        send_line(total_of(k), 0, 1'b0);
        send_line(total_of(k), active_of(k), 1'b0);
        send_line(outside, active_of(k), 1'b0);
        send_line(total_of(k), active_of(k), 1'b0);
        send_line(total_of(k), active_of(k), 1'b0);
        probe_line();
        check(code_at[4] == 0 && highest_mode == 0 && drops == 1, name,
              $sformatf("code %0d after the line, highest mode %0d, %0d drops, expected 0, 0, 1",
                        code_at[4], highest_mode, drops));

        name = $sformatf("lock mode %0d on both window edges", k);
        reset_detector();
        probe_line();
        send_line(low_of(k), 0, 1'b0);
        send_line(low_of(k), active_of(k), 1'b0);
        send_line(high_of(k), active_of(k), 1'b0);
        probe_line();
        check(mode_at[4] == k, name, $sformatf("mode %0d, expected %0d", mode_at[4], k));

        name = $sformatf("mode %0d, a blanking line between two exact active lines", k);
        reset_detector();
        probe_line();
        send_line(total_of(k), 0, 1'b0);
        send_line(total_of(k), active_of(k), 1'b0);
        send_line(total_of(k), 0, 1'b0);
        send_line(total_of(k), active_of(k), 1'b0);
        send_line(total_of(k), active_of(k), 1'b0);
        probe_line();
        check(mode_at[5] == 0 && mode_at[6] == k && drops == 0, name,
              $sformatf("modes %0d, %0d, %0d drops, expected 0, %0d, 0", mode_at[5], mode_at[6], drops, k));

        name = $sformatf("mode %0d, active lines without a blanking line", k);
        reset_detector();
        repeat (4) send_line(total_of(k), active_of(k), 1'b0);
        check(highest_code == 0 && highest_mode == 0, name,
              $sformatf("code %0d mode %0d, expected 0", highest_code, highest_mode));
    endtask

    // a lock meets one line of another mode or of none
    task automatic leave_case(input int k, input string what, input int total, input int active, input bit leaves);
        string name;
        name = $sformatf("proven mode %0d meets %s (total %0d, active %0d)", k, what, total, active);
        prove(k);
        check(mode_at[line_number] == k && proven_at[line_number] && !fault_seen, name,
              $sformatf("mode %0d proven %0d fault %0d before the line", mode_at[line_number],
                        proven_at[line_number], fault_seen));
        send_line(total, active, 1'b0);
        probe_line();
        check(fault_at[line_number] == leaves && mode_at[line_number] == k, name,
              $sformatf("fault %0d mode %0d after the line, expected %0d and %0d", fault_at[line_number],
                        mode_at[line_number], leaves, k));
        check(code_at[line_number] == (leaves ? 0 : k), name,
              $sformatf("code %0d after the line", code_at[line_number]));

        name = $sformatf("unproven mode %0d meets %s (total %0d, active %0d)", k, what, total, active);
        reset_detector();
        probe_line();
        send_line(total_of(k), 0, 1'b0);
        send_line(total_of(k), active_of(k), 1'b0);
        send_line(total_of(k), active_of(k), 1'b0);
        send_line(total, active, 1'b0);
        probe_line();
        check(mode_at[4] == k, name, $sformatf("mode %0d before the line, expected %0d", mode_at[4], k));
        check(mode_at[5] == (leaves ? 0 : k) && !fault_seen && drops == (leaves ? 1 : 0), name,
              $sformatf("mode %0d, fault %0d, %0d drops after the line", mode_at[5], fault_seen, drops));
    endtask

    task automatic leave_cases(input int k);
        int j;
        for (j = 1; j <= 3; j++)
            if (j != k)
                leave_case(k, $sformatf("mode %0d", j), total_of(j), active_of(j), 1'b1);
        leave_case(k, "no mode, one clock long", high_of(k) + 1, active_of(k), 1'b1);
        leave_case(k, "no mode, one clock short", low_of(k) - 1, active_of(k), 1'b1);
        leave_case(k, "one active clock more", total_of(k), active_of(k) + 1, 1'b1);
        leave_case(k, "one active clock less", total_of(k), active_of(k) - 1, 1'b1);
        leave_case(k, "a blanking line of no mode", high_of(k) + 1, 0, 1'b1);
        leave_case(k, "its own low edge", low_of(k), active_of(k), 1'b0);
        leave_case(k, "its own high edge", high_of(k), active_of(k), 1'b0);
        leave_case(k, "a blanking line", total_of(k), 0, 1'b0);
    endtask

    // clocks since the last HS against total + 32
    task automatic line_limit_cases(input int k);
        int limit;
        string name;
        limit = line_limit_of(k);

        // in CI the limit lies outside the window, so the line's end may leave
        name = $sformatf("proven mode %0d line of %0d clocks", k, limit);
        prove(k);
        send_line(limit, 0, 1'b0);
        probe_line();
        check(!(fault_seen && fault_line < line_number), name,
              $sformatf("fault in line %0d at clock %0d, before the next HS", fault_line, fault_since_hs));

        name = $sformatf("proven mode %0d line of %0d clocks", k, limit + 1);
        prove(k);
        send_line(limit + 1, 0, 1'b0);
        probe_line();
        check(fault_seen && ((fault_line == line_number - 1 && fault_since_hs == limit) ||
                             (fault_line == line_number && fault_since_hs <= 3)), name,
              fault_seen ? $sformatf("fault in line %0d at clock %0d, expected within three clocks of the next HS",
                                     fault_line, fault_since_hs) : "no fault");

        name = $sformatf("proven mode %0d HS stops", k);
        prove(k);
        send_line(limit + 40, 0, 1'b0);
        check(fault_seen && fault_since_hs >= limit + 1 && fault_since_hs <= limit + 3, name,
              $sformatf("fault %0d clocks after HS, expected %0d to %0d",
                        fault_seen ? fault_since_hs : -1, limit + 1, limit + 3));

        name = $sformatf("unproven mode %0d HS stops", k);
        reset_detector();
        probe_line();
        send_line(total_of(k), 0, 1'b0);
        repeat (2) send_line(total_of(k), active_of(k), 1'b0);
        send_line(limit + 40, 0, 1'b0);
        check(!fault_seen && end_seen && end_since_hs >= limit + 1 && end_since_hs <= limit + 3 && drops == 1, name,
              $sformatf("fault %0d, lock ended %0d clocks after HS, %0d drops, expected no fault, %0d to %0d, 1",
                        fault_seen, end_seen ? end_since_hs : -1, drops, limit + 1, limit + 3));
    endtask

    // lines since the last VS, and since the last active start, against total + 4
    task automatic frame_limit_cases(input int k);
        int limit;
        int count;
        string name;
        limit = frame_limit_of(k);

        name = $sformatf("mode %0d VS stops after two frames", k);
        reset_detector();
        for (int frame = 0; frame < 2; frame++)
            for (int row = 0; row < lines_of(k); row++)
                send_line(total_of(k), row < active_lines_of(k) ? active_of(k) : 0,
                          row == vs_line_of(k));
        check(highest_mode == k && proven && !fault_seen && !end_seen, name,
              $sformatf("two whole frames gave mode %0d, proven %0d, fault %0d, lock end %0d",
                        highest_mode, proven, fault_seen, end_seen));
        // the raster goes on without its VS, and the limit comes before the
        // next frame's first active line
        count = 0;
        while (!fault_seen && count < 2 * lines_of(k)) begin
            send_line(total_of(k), count % lines_of(k) < active_lines_of(k) ? active_of(k) : 0, 1'b0);
            count++;
        end
        check(fault_seen && fault_lines_vs == limit + 1 && fault_since_hs <= 3, name,
              $sformatf("fault %0d lines after VS at clock %0d, expected %0d lines",
                        fault_seen ? fault_lines_vs : -1, fault_since_hs, limit + 1));

        name = $sformatf("unproven mode %0d frame longer than the limit", k);
        reset_detector();
        for (int row = active_lines_of(k); row < lines_of(k); row++)
            send_line(total_of(k), 0, row == vs_line_of(k));
        count = 0;
        while (!end_seen && count < 2 * lines_of(k)) begin
            send_line(total_of(k), active_of(k), 1'b0);
            count++;
        end
        check(!fault_seen && end_seen && end_lines_vs == limit + 1 && end_since_hs <= 3 && drops == 1, name,
              $sformatf("fault %0d, lock ended %0d lines after VS at clock %0d, %0d drops, expected %0d lines",
                        fault_seen, end_seen ? end_lines_vs : -1, end_since_hs, drops, limit + 1));

        // the first line without DE comes while the lock has active lines
        // left, long before the first VS
        name = $sformatf("proven mode %0d DE stops, VS every %0d lines", k, VS_EVERY);
        prove(k);
        repeat (4) send_line(total_of(k), active_of(k), 1'b0);
        count = line_number + 1;
        while (!fault_seen && line_number < count + 2 * lines_of(k))
            send_line(total_of(k), 0, (line_number + 1 - count) % VS_EVERY == VS_EVERY - 1);
        check(fault_seen && fault_at_line_end(count, total_of(k)) && fault_lines_de == 2, name,
              fault_seen ? $sformatf("fault in line %0d at clock %0d, %0d lines after the last active start, expected within three clocks of the end of line %0d, the first without DE",
                                     fault_line, fault_since_hs, fault_lines_de, count)
                         : "no fault");
    endtask

    // count rows of mode k's raster from row first on, without a VS
    task automatic send_wrapped(input int k, input int first, input int count);
        for (int row = first; row < first + count; row++)
            send_line(total_of(k), row % lines_of(k) < active_lines_of(k) ? active_of(k) : 0, 1'b0);
    endtask

    // A frame of frame_total + 5 lines under a proven lock: frame_total + 4
    // HS follow a VS that rises with its HS, one more follow a VS that rises
    // inside a line, and the limit passes at that HS.
    task automatic frame_boundary_cases(input int k);
        int    middle;
        int    last_line;
        string name;
        middle = total_of(k) / 2;

        name = $sformatf("proven mode %0d, a frame of %0d lines, VS with its HS", k, lines_of(k) + 5);
        prove(k);
        send_wrapped(k, vs_line_of(k) + 1, lines_of(k) + 4);
        send_line(total_of(k), 0, 1'b1);
        check(!fault_seen && end_codes[$] == k && end_drops[$] == 0, name,
              $sformatf("fault %0d in line %0d at clock %0d, frame end %0d/%0d/%0d, expected no fault and %0d/0/0",
                        fault_seen, fault_line, fault_since_hs, end_codes[$], end_generations[$], end_drops[$], k));
        send_wrapped(k, vs_line_of(k) + 6, lines_of(k) - 1);
        send_line(total_of(k), 0, 1'b1);
        probe_line();
        check(!fault_seen && mode == k && proven && end_codes[$] == k && end_drops[$] == 0, name,
              $sformatf("fault %0d, mode %0d proven %0d, frame end %0d/%0d/%0d after the next frame",
                        fault_seen, mode, proven, end_codes[$], end_generations[$], end_drops[$]));

        name = $sformatf("proven mode %0d, a frame of %0d lines, VS inside a line", k, lines_of(k) + 5);
        prove(k);
        send_wrapped(k, vs_line_of(k) + 1, lines_of(k) - 1);
        send_line_at(total_of(k), 0, middle);
        check(!fault_seen && end_codes[$] == k && end_drops[$] == 0, name,
              $sformatf("fault %0d, frame end %0d/%0d/%0d of the frame before, expected no fault and %0d/0/0",
                        fault_seen, end_codes[$], end_generations[$], end_drops[$], k));
        send_wrapped(k, vs_line_of(k) + 1, lines_of(k) + 4);
        check(!fault_seen, name, $sformatf("fault in line %0d at clock %0d, %0d HS after the VS, before the limit",
                                           fault_line, fault_since_hs, fault_lines_vs));
        last_line = line_number + 1;
        send_line_at(total_of(k), 0, middle);
        check(fault_seen && fault_line == last_line && fault_since_hs <= 3 && fault_lines_vs == frame_limit_of(k) + 1,
              name, fault_seen ? $sformatf("fault in line %0d at clock %0d, %0d HS after the VS, expected line %0d within three clocks, %0d HS",
                                           fault_line, fault_since_hs, fault_lines_vs, last_line, frame_limit_of(k) + 1)
                               : "no fault");
    endtask

    // Normal frames of the lock with the VS in other places of its
    // blanking: with the HS, inside a line, at the last clock before an HS,
    // and with the HS that ends the last active line. Every back porch line
    // and every first line after a VS keeps the lock. No VS moves more than
    // two lines later than the one before, so no frame nears the limit.
    task automatic keep_case(input int k);
        int    vs_row;
        int    vs_clock;
        int    passes;
        int    first_end;
        string name;
        passes = GEOMETRY == "ci" ? 4 : 1;
        name = $sformatf("proven mode %0d keeps its lock over %0d frames of VS in its blanking", k, 6 * passes);
        prove(k);
        first_end = end_codes.size();
        send_rows(total_of(k), active_of(k), active_lines_of(k), -1, vs_line_of(k) + 1, lines_of(k) - 1);
        for (int pass = 0; pass < passes; pass++)
            for (int frame = 0; frame < 6; frame++) begin
                case (frame)
                    2: begin vs_row = vs_line_of(k); vs_clock = total_of(k) / 2; end
                    3: begin vs_row = vs_line_of(k) - 1; vs_clock = total_of(k) - 1; end
                    4, 5: begin vs_row = active_lines_of(k); vs_clock = 0; end
                    default: begin vs_row = vs_line_of(k); vs_clock = 0; end
                endcase
                for (int row = 0; row < lines_of(k); row++)
                    send_line_at(total_of(k), row < active_lines_of(k) ? active_of(k) : 0,
                                 row == vs_row ? vs_clock : -1);
            end
        probe_line();
        check(!fault_seen && !end_seen && mode == k && proven, name,
              $sformatf("fault %0d in line %0d at clock %0d, lock end %0d, mode %0d proven %0d", fault_seen,
                        fault_line, fault_since_hs, end_seen, mode, proven));
        check(end_codes.size() == first_end + 6 * passes && ends_are(first_end, k, 0), name,
              $sformatf("%0d frame ends, expected %0d, each %0d/0/0:%s", end_codes.size() - first_end, 6 * passes,
                        k, ends_of(first_end)));
    endtask

    // A proven lock meets frames of other active lines whose every line
    // agrees with it, with the VS in line vs_line. The source changes at the
    // lock's VS, so that no limit is passed. Fewer active lines than the
    // lock's fault at the end of the first line without DE, or one cycle
    // after the VS when the VS rises with the HS that ends that line or the
    // last active line. More fault at the end of the first active line past
    // the lock's, and no frame end carries the locked code unless it is
    // marked dropped. frames adds whole frames of the new timing.
    task automatic other_lines_case(input int k, input int total, input int lines, input int active_lines,
                                    input int vs_line, input int frames);
        prove(k);
        other_lines_change($sformatf("proven mode %0d meets a frame of %0d active lines in %0d, VS in row %0d", k,
                                     active_lines, lines, vs_line), k, active_lines_of(k), total, active_of(k), lines, active_lines,
                           vs_line, frames);
    endtask

    // the fault within three clocks of the end of the given line, at its
    // last clocks or at the next HS
    function automatic bit fault_at_line_end(input int line, input int total);
        return (fault_line == line && fault_since_hs >= total - 3) || (fault_line == line + 1 && fault_since_hs <= 3);
    endfunction

    // the fault at the end of line, the first without DE of the frame
    task automatic check_fault_without_de(input string name, input int line, input int total);
        check(fault_seen && fault_at_line_end(line, total), name,
              fault_seen ? $sformatf("fault in line %0d at clock %0d, expected within three clocks of the end of line %0d (the first without DE)",
                                     fault_line, fault_since_hs, line)
                         : $sformatf("no fault, mode %0d code %0d", mode, code));
    endtask

    // the source changes after the VS line that proved code locked
    task automatic other_lines_change(input string name, input int locked, input int locked_lines, input int total,
                                      input int active, input int lines, input int active_lines, input int vs_line,
                                      input int frames);
        int    first_end;
        int    first_line;
        int    expected;
        int    locked_ends;
        check(mode_at[line_number] == locked && proven && !fault_seen, name,
              $sformatf("mode %0d proven %0d fault %0d before the change", mode_at[line_number], proven, fault_seen));
        first_end = end_codes.size();
        for (int row = vs_line + 1; row < lines; row++)
            send_line(total, 0, 1'b0);
        first_line = line_number + 1;
        for (int frame = 0; frame <= frames; frame++)
            for (int row = 0; row < (frame == frames ? vs_line + 1 : lines); row++)
                send_line(total, row < active_lines ? active : 0, row == vs_line);
        probe_line();
        if (active_lines > locked_lines) begin
            expected = first_line + locked_lines;
            check(fault_seen && fault_at_line_end(expected, total), name,
                  fault_seen ? $sformatf("fault in line %0d at clock %0d, expected within three clocks of the end of line %0d (active line %0d)",
                                         fault_line, fault_since_hs, expected, locked_lines + 1)
                             : $sformatf("no fault, mode %0d code %0d", mode, code));
        end else if (vs_line > active_lines + 1) begin
            expected = first_line + active_lines;
            check_fault_without_de(name, expected, total);
        end else begin
            expected = first_line + vs_line;
            check(fault_seen && fault_line == expected && fault_since_hs == 1, name,
                  fault_seen ? $sformatf("fault in line %0d at clock %0d, expected line %0d (the VS) at clock 1",
                                         fault_line, fault_since_hs, expected)
                             : $sformatf("no fault, mode %0d code %0d", mode, code));
        end
        locked_ends = 0;
        for (int i = first_end; i < end_codes.size(); i++)
            if (end_codes[i] == locked && !end_drops[i])
                locked_ends++;
        check(end_codes.size() > first_end && locked_ends == 0, name,
              $sformatf("%0d frame ends of code %0d not marked dropped, frame ends (code/generation/dropped)%s",
                        locked_ends, locked, ends_of(first_end)));
    endtask

    // rows first to last of a raster with its VS in row vs_line
    task automatic send_rows(input int total, input int active, input int active_lines, input int vs_line,
                             input int first, input int last);
        for (int row = first; row <= last; row++)
            send_line(total, row < active_lines ? active : 0, row == vs_line);
    endtask

    // line numbers of the changed frame's VS and the next frame's first line
    int changed_vs;
    int next_first;

    // The lock is proven and its frame has ended. A frame of changed_lines
    // active lines follows, the domain is reset from a few clocks after its
    // VS for reset_cycles, and the next frame has next_lines active lines
    // and its VS in row next_vs_line.
    task automatic changed_frame(input int total, input int active, input int lines, input int vs_line,
                                 input int changed_lines, input int next_lines, input int next_vs_line,
                                 input int reset_cycles);
        send_rows(total, active, changed_lines, vs_line, 0, vs_line - 1);
        changed_vs = line_number + 1;
        reset_from = clock_count + LOSS_RESET_DELAY;
        reset_until = reset_from + reset_cycles;
        send_rows(total, active, changed_lines, vs_line, vs_line, lines - 1);
        next_first = line_number + 1;
        send_rows(total, active, next_lines, next_vs_line, 0, next_vs_line);
        probe_line();
    endtask

    // one late open, at the end of the first whole line after the release
    // and before the first active line of the frame
    task automatic check_one_late_open(input string name);
        int expected;
        expected = release_since_hs == 0 ? release_line + 1 : release_line + 2;
        check(late_opens == 1 && late_open_line == expected && late_open_since_hs <= 3 && expected < next_first,
              name, $sformatf("%0d late opens, the last in line %0d at clock %0d, expected one in line %0d within three clocks (release in line %0d at clock %0d, first active line %0d)",
                              late_opens, late_open_line, late_open_since_hs, expected, release_line,
                              release_since_hs, next_first));
    endtask

    // the fault one cycle after the VS of the changed frame, and one late open
    task automatic check_late_open(input string name);
        check(fault_seen && fault_line == changed_vs && fault_since_hs == 1, name,
              fault_seen ? $sformatf("fault in line %0d at clock %0d, expected line %0d (the VS) at clock 1",
                                     fault_line, fault_since_hs, changed_vs)
                         : "no fault at the frame end");
        check_one_late_open(name);
    endtask

    // A proven lock meets a frame one line short whose VS rises with the HS
    // that ends its first line without DE, or with the HS that ends its last
    // active line, so the loss is found at its end. The loss reset leaves no
    // set at the VS, so the first set formed after the release opens that
    // frame. It proves the lock again when the source returns to the mode,
    // or drops the provisional lock when the frame is again one line short.
    task automatic late_open_case(input int k, input bit returns, input int vs_line);
        string name;
        int    next_lines;
        next_lines = returns ? active_lines_of(k) : active_lines_of(k) - 1;
        name = $sformatf("proven mode %0d, a frame of %0d active lines, VS in row %0d, its loss reset, then %0d", k,
                         active_lines_of(k) - 1, vs_line, next_lines);
        prove(k);
        send_rows(total_of(k), active_of(k), active_lines_of(k), vs_line_of(k), vs_line_of(k) + 1, lines_of(k) - 1);
        changed_frame(total_of(k), active_of(k), lines_of(k), vs_line, active_lines_of(k) - 1, next_lines,
                      active_lines_of(k), LOSS_RESET_CYCLES);
        check_late_open(name);
        if (returns)
            check(end_codes[$] == k && end_drops[$] == 0 && mode == k && proven && !fault, name,
                  $sformatf("frame end %0d/%0d/%0d, mode %0d proven %0d fault %0d, expected %0d/0/0 and mode %0d proven",
                            end_codes[$], end_generations[$], end_drops[$], mode, proven, fault, k, k));
        else
            check(end_drops[$] == 1 && mode == 0 && !proven && !fault, name,
                  $sformatf("frame end %0d/%0d/%0d, mode %0d proven %0d fault %0d, expected dropped and no lock",
                            end_codes[$], end_generations[$], end_drops[$], mode, proven, fault));
    endtask

    // A proven lock meets a frame of fewer active lines, a loss at the end
    // of its first line without DE, and the domain is reset a few clocks
    // later as after any fault. The VS comes a few clocks after the fault
    // and before the reset (when 0), while the reset holds the domain (1),
    // with the first HS after the release, before a set has formed (2), or
    // in its own row well after the release (3). The frame that starts at
    // that VS has the lock's active lines and its VS in the same row. It is
    // opened late in the first three and at its VS in the fourth, and it
    // proves the lock at its end.
    task automatic short_relock_case(input int k, input int when);
        string name;
        string scene;
        int    changed_lines;
        int    short_line;
        int    vs_row;
        bit    fault_at_vs;
        bit    reset_at_vs;
        changed_lines = when == 3 ? active_lines_of(k) / 2 : active_lines_of(k) - 1;
        scene = when == 0 ? "VS 2 clocks after the fault" : when == 1 ? "VS in the loss reset" :
                when == 2 ? "VS with the first HS after the release" : "VS in its own row";
        name = $sformatf("proven mode %0d, a frame of %0d active lines, loss at its first line without DE, %s",
                         k, changed_lines, scene);
        prove(k);
        send_rows(total_of(k), active_of(k), active_lines_of(k), vs_line_of(k), vs_line_of(k) + 1, lines_of(k) - 1);
        reset_on_fault = 1'b1;
        send_rows(total_of(k), active_of(k), changed_lines, -1, 0, changed_lines);
        short_line = line_number;
        vs_row = changed_lines + 1;
        case (when)
            0: send_line_at(total_of(k), 0, 2);
            1: send_line_at(total_of(k), 0, 20);
            2: begin
                while (release_line < 0 && vs_row < lines_of(k) - 1) begin
                    send_line(total_of(k), 0, 1'b0);
                    vs_row++;
                end
                send_line(total_of(k), 0, 1'b1);
            end
            default: begin
                vs_row = vs_line_of(k);
                send_rows(total_of(k), active_of(k), changed_lines, vs_row, changed_lines + 1, vs_row);
            end
        endcase
        changed_vs = vs_at_line;
        fault_at_vs = vs_fault;
        reset_at_vs = vs_reset;
        send_rows(total_of(k), active_of(k), active_lines_of(k), vs_row, vs_row + 1, lines_of(k) - 1);
        next_first = line_number + 1;
        send_rows(total_of(k), active_of(k), active_lines_of(k), vs_row, 0, vs_row);
        probe_line();

        check_fault_without_de(name, short_line, total_of(k));
        case (when)
            0: check(fault_at_vs && !reset_at_vs, name, $sformatf("fault %0d reset %0d at the VS, expected 1 and 0",
                                                                  fault_at_vs, reset_at_vs));
            1: check(reset_at_vs, name, "the VS came outside the reset");
            default: check(!reset_at_vs && release_line >= 0 && release_line < changed_vs, name,
                           $sformatf("reset %0d at the VS in line %0d, release in line %0d", reset_at_vs, changed_vs,
                                     release_line));
        endcase
        if (when == 3)
            check(late_opens == 0, name, $sformatf("%0d late opens, the last in line %0d", late_opens,
                                                   late_open_line));
        else
            check_one_late_open(name);
        check(end_codes[$] == k && end_drops[$] == 0 && mode == k && proven && !fault, name,
              $sformatf("frame end %0d/%0d/%0d, mode %0d proven %0d fault %0d, expected %0d/0/0 and mode %0d proven",
                        end_codes[$], end_generations[$], end_drops[$], mode, proven, fault, k, k));
    endtask

    // a reset in the vertical blanking after a completed frame end opens nothing
    task automatic late_reset_case(input int k);
        string name;
        name = $sformatf("proven mode %0d, reset of the domain after a completed frame end", k);
        reset_detector();
        send_rows(total_of(k), active_of(k), active_lines_of(k), vs_line_of(k), active_lines_of(k), lines_of(k) - 1);
        send_rows(total_of(k), active_of(k), active_lines_of(k), vs_line_of(k), 0, vs_line_of(k) - 1);
        reset_from = clock_count + LOSS_RESET_DELAY;
        reset_until = reset_from + LOSS_RESET_CYCLES;
        send_rows(total_of(k), active_of(k), active_lines_of(k), vs_line_of(k), vs_line_of(k), lines_of(k) - 1);
        send_rows(total_of(k), active_of(k), active_lines_of(k), vs_line_of(k), 0, vs_line_of(k));
        probe_line();
        check(end_codes.size() == 3 && end_codes[1] == k && end_drops[1] == 0 && release_line >= 0, name,
              $sformatf("frame ends%s before the reset, release in line %0d", ends_of(0), release_line));
        check(late_opens == 0 && !fault_seen, name, $sformatf("%0d late opens, fault %0d", late_opens, fault_seen));
        check(end_drops[$] == 1 && mode == k && !proven, name,
              $sformatf("frame end %0d/%0d/%0d, mode %0d proven %0d, expected dropped and mode %0d not proven",
                        end_codes[$], end_generations[$], end_drops[$], mode, proven, k));
    endtask

    // a loss reset released after the first DE of the next frame opens nothing
    task automatic late_release_case(input int k);
        string name;
        int    cycles;
        name = $sformatf("proven mode %0d, a frame of %0d active lines, VS in row %0d, reset released after the next DE",
                         k, active_lines_of(k) - 1, active_lines_of(k));
        cycles = (lines_of(k) - active_lines_of(k)) * total_of(k) - LOSS_RESET_DELAY + total_of(k) / 2;
        prove(k);
        send_rows(total_of(k), active_of(k), active_lines_of(k), vs_line_of(k), vs_line_of(k) + 1, lines_of(k) - 1);
        changed_frame(total_of(k), active_of(k), lines_of(k), active_lines_of(k), active_lines_of(k) - 1,
                      active_lines_of(k), active_lines_of(k), cycles);
        check(fault_seen && fault_line == changed_vs && release_line == next_first && release_since_hs > 2, name,
              $sformatf("fault %0d in line %0d (VS in %0d), release in line %0d at clock %0d (first active line %0d)",
                        fault_seen, fault_line, changed_vs, release_line, release_since_hs, next_first));
        check(late_opens == 0 && end_drops[$] == 1 && !proven, name,
              $sformatf("%0d late opens, frame end %0d/%0d/%0d, proven %0d, expected none, dropped, not proven",
                        late_opens, end_codes[$], end_generations[$], end_drops[$], proven));
    endtask

    task automatic late_open_cases(input int k);
        late_open_case(k, 1'b1, active_lines_of(k));
        late_open_case(k, 1'b0, active_lines_of(k));
        late_open_case(k, 1'b1, active_lines_of(k) - 1);
        late_reset_case(k);
        late_release_case(k);
        for (int when = 0; when < 4; when++)
            short_relock_case(k, when);
    endtask

    // frame ends, proof and the unsupported state
    task automatic frame_cases(input int k);
        string name;

        name = $sformatf("mode %0d proven at the first completed frame", k);
        reset_detector();
        for (int row = active_lines_of(k); row < lines_of(k); row++)
            send_line(total_of(k), 0, row == vs_line_of(k));
        check(code_at[line_number] == k && mode_at[line_number] == 0, name,
              $sformatf("code %0d mode %0d before the first frame", code_at[line_number], mode_at[line_number]));
        for (int row = 0; row < vs_line_of(k); row++)
            send_line(total_of(k), row < active_lines_of(k) ? active_of(k) : 0, 1'b0);
        check(mode_at[line_number] == k && !proven_at[line_number], name,
              $sformatf("mode %0d proven %0d before the VS", mode_at[line_number], proven_at[line_number]));
        send_line(total_of(k), 0, 1'b1);
        check(proven_at[line_number] && drops == 0 && !unsupported_at[line_number], name,
              $sformatf("proven %0d, %0d drops, unsupported %0d after the VS", proven_at[line_number], drops,
                        unsupported_at[line_number]));
        check(measured[23:12] == lines_of(k) && measured[11:0] == active_lines_of(k), name,
              $sformatf("frame lines %0d, active lines %0d, expected %0d and %0d", measured[23:12],
                        measured[11:0], lines_of(k), active_lines_of(k)));

        name = $sformatf("unproven mode %0d ended by a frame one line short", k);
        reset_detector();
        for (int row = active_lines_of(k); row < lines_of(k); row++)
            send_line(total_of(k), 0, row == vs_line_of(k));
        for (int row = 0; row <= vs_line_of(k); row++)
            send_line(total_of(k), row < active_lines_of(k) - 1 ? active_of(k) : 0, row == vs_line_of(k));
        probe_line();
        check(!proven && !fault_seen && end_seen && end_lines_vs == 0 && drops == 1, name,
              $sformatf("proven %0d, fault %0d, lock end %0d at %0d lines after VS, %0d drops",
                        proven, fault_seen, end_seen, end_lines_vs, drops));

        other_lines_case(k, total_of(k), lines_of(k), active_lines_of(k) - 1, vs_line_of(k), 0);
        other_lines_case(k, total_of(k), lines_of(k), active_lines_of(k) / 2, vs_line_of(k), 0);
        other_lines_case(k, total_of(k), lines_of(k), 1, vs_line_of(k), 0);
        other_lines_case(k, total_of(k), lines_of(k), active_lines_of(k) - 1, active_lines_of(k), 0);
        other_lines_case(k, total_of(k), lines_of(k), active_lines_of(k) - 1, active_lines_of(k) - 1, 0);
        other_lines_case(k, total_of(k), lines_of(k), active_lines_of(k) + 2,
                         vs_line_of(k) > active_lines_of(k) + 2 ? vs_line_of(k) : active_lines_of(k) + 2, 0);

        name = $sformatf("mode %0d candidate dropped in every frame", k);
        reset_detector();
        for (int frame = 0; frame < 4; frame++)
            for (int row = 0; row < lines_of(k); row++)
                send_line(total_of(k), row < active_lines_of(k) ? active_of(k) - 2 : 0, row == vs_line_of(k));
        check(unsupported && unsupported_rises == 1 && highest_mode == 0 && !fault_seen, name,
              $sformatf("unsupported %0d, %0d rises, mode %0d, fault %0d", unsupported, unsupported_rises,
                        highest_mode, fault_seen));
        check(measured[47:36] == total_of(k) && measured[35:24] == active_of(k) - 2 &&
              measured[23:12] == lines_of(k) && measured[11:0] == active_lines_of(k), name,
              $sformatf("measured %0d, %0d, %0d, %0d", measured[47:36], measured[35:24], measured[23:12],
                        measured[11:0]));
        send_line(total_of(k) + 1, 0, 1'b0);
        probe_line();
        check(!unsupported_at[line_number], name, "a new line total left the unsupported state set");
    endtask

    // unsupported is set at the third VS, cleared by a completed frame
    task automatic unsupported_cases();
        string name;
        int vs_count;
        name = "unsupported at the third VS, no window";
        reset_detector();
        vs_count = 0;
        for (int frame = 0; frame < 3; frame++)
            for (int row = 0; row < NORMAL_LINES; row++) begin
                send_line(NORMAL_TOTAL, row < ACTIVE_LINES3 ? ACTIVE3 : 0, row == NORMAL_VS_LINE);
                if (row == NORMAL_VS_LINE) begin
                    vs_count++;
                    check(unsupported_at[line_number] == (vs_count >= 3), name,
                          $sformatf("unsupported %0d after VS %0d", unsupported_at[line_number], vs_count));
                end
            end
        check(highest_code == 0 && drops == 0, name, $sformatf("code %0d, %0d drops", highest_code, drops));

        name = "unsupported cleared by a completed frame";
        for (int row = NORMAL_VS_LINE + 1; row < NORMAL_LINES; row++)
            send_line(NORMAL_TOTAL, 0, 1'b0);
        for (int row = ACTIVE_LINES3; row < LINES3; row++)
            send_line(TOTAL3, 0, row == VS_LINE3);
        check(!unsupported_at[line_number] && unsupported_rises == 1, name,
              $sformatf("unsupported %0d, %0d rises after the line total changed", unsupported_at[line_number],
                        unsupported_rises));
        for (int row = 0; row <= VS_LINE3; row++)
            send_line(TOTAL3, row < ACTIVE_LINES3 ? ACTIVE3 : 0, row == VS_LINE3);
        probe_line();
        check(proven && unsupported_rises == 1 && !unsupported_at[line_number], name,
              $sformatf("proven %0d, %0d rises, unsupported %0d", proven, unsupported_rises,
                        unsupported_at[line_number]));
    endtask

    // CVT timings of 1600x900, whole frames
    task automatic variant_cases();
        string name;
        name = "CVT reduced blanking";
        reset_detector();
        for (int frame = 0; frame < 3; frame++)
            for (int row = 0; row < REDUCED_LINES; row++)
                send_line(REDUCED_TOTAL, row < ACTIVE_LINES3 ? ACTIVE3 : 0, row == REDUCED_VS_LINE);
        check(mode_at[line_number] == 3 && proven && !unsupported, name,
              $sformatf("mode %0d proven %0d unsupported %0d after three frames, expected 3, 1, 0",
                        mode_at[line_number], proven, unsupported));
        check(!fault_seen && !end_seen, name, $sformatf("fault %0d, lock end %0d", fault_seen, end_seen));

        name = "CVT normal blanking";
        reset_detector();
        for (int frame = 0; frame < 3; frame++)
            for (int row = 0; row < NORMAL_LINES; row++)
                send_line(NORMAL_TOTAL, row < ACTIVE_LINES3 ? ACTIVE3 : 0, row == NORMAL_VS_LINE);
        check(highest_mode == 0 && highest_code == 0 && unsupported, name,
              $sformatf("mode %0d code %0d unsupported %0d, expected 0, 0, 1", highest_mode, highest_code,
                        unsupported));
    endtask

    // Table entries, typed from the timings of the architecture's range:
    // 1600x1200 and 1366x768 as pairs at 60 Hz, 1280x1024 as pairs.
    task automatic set_entry(input int index, input int generation, input bit enable, input bit entry_pairs,
                             input int line_total, input int line_active, input int frame_total,
                             input int frame_active);
        table_set[54*index +: 54] = {4'(generation), enable, entry_pairs, 12'(line_total), 12'(line_active),
                                     12'(frame_total), 12'(frame_active)};
    endtask

    // whole frames from just before a VS, the first opened at that VS
    task automatic send_frames(input int total, input int active, input int lines, input int active_lines,
                               input int vs_line, input int frames);
        for (int row = active_lines; row < lines; row++)
            send_line(total, 0, row == vs_line);
        continue_frames(total, active, lines, active_lines, vs_line, frames);
    endtask

    task automatic continue_frames(input int total, input int active, input int lines, input int active_lines,
                                   input int vs_line, input int frames);
        for (int frame = 0; frame < frames; frame++)
            for (int row = 0; row < lines; row++)
                send_line(total, row < active_lines ? active : 0, row == vs_line);
    endtask

    // frame ends from the second VS on must carry the code, none dropped
    function automatic string ends_of(input int first);
        string text = "";
        for (int i = first; i < end_codes.size(); i++)
            text = {text, $sformatf(" %0d/%0d/%0d", end_codes[i], end_generations[i], end_drops[i])};
        return text;
    endfunction

    function automatic bit ends_are(input int first, input int expected_code, input int expected_generation);
        if (end_codes.size() <= first)
            return 1'b0;
        for (int i = first; i < end_codes.size(); i++)
            if (end_codes[i] != expected_code || end_generations[i] != expected_generation || end_drops[i] != 0)
                return 1'b0;
        return 1'b1;
    endfunction

    task automatic table_cases();
        string name;
        int    count;
        int    first_line;
        int    expected;
        int    locked_ends;

        // 1600x1200 with reduced blanking matches mode 3's lines with more active lines
        name = "table: 1600x1200 reduced blanking listed as entry 0";
        table_set = 864'd0;
        set_entry(0, 1, 1'b1, 1'b1, 880, 800, 1235, 1200);
        reset_detector();
        send_frames(880, 800, 1235, 1200, 1203, 2);
        probe_line();
        check(mode == 4 && proven && !fault && !unsupported && drops == 0, name,
              $sformatf("mode %0d proven %0d fault %0d unsupported %0d, %0d drops", mode, proven, fault,
                        unsupported, drops));
        check(ends_are(1, 4, 1), name, $sformatf("frame ends (code/generation/dropped)%s", ends_of(0)));

        name = "table: 1600x900 CVT reduced blanking with that entry loaded";
        reset_detector();
        send_frames(REDUCED_TOTAL, ACTIVE3, REDUCED_LINES, ACTIVE_LINES3, REDUCED_VS_LINE, 2);
        check(mode == 3 && proven && !fault && !unsupported && drops == 0 && highest_mode == 4, name,
              $sformatf("mode %0d proven %0d fault %0d unsupported %0d, %0d drops, highest mode %0d", mode,
                        proven, fault, unsupported, drops, highest_mode));
        check(ends_are(1, 3, 0), name, $sformatf("frame ends%s", ends_of(0)));

        // once proven the frame limit is the lock's own, not the larger one of the entry
        // with DE stopped too, the count since the last active start, which
        // began before the VS, passes the limit first
        name = "table: mode 3 proven beside the entry, VS and DE stop";
        count = 0;
        while (!fault_seen && count < 2000) begin
            send_line(REDUCED_TOTAL, 0, 1'b0);
            count++;
        end
        expected = 1000 + 4 + 1 - (REDUCED_VS_LINE - (ACTIVE_LINES3 - 1));
        check(fault_seen && fault_lines_vs == expected, name,
              $sformatf("fault %0d lines after VS, expected %0d (1000 + 4 + 1 lines after the last active start)",
                        fault_seen ? fault_lines_vs : -1, expected));

        // With DE running, the first active line after the missing VS is
        // one past the lock's active lines, 24 lines after that VS.
        name = "table: mode 3 proven beside the entry, VS stops in the reduced-blanking raster";
        reset_detector();
        send_frames(REDUCED_TOTAL, ACTIVE3, REDUCED_LINES, ACTIVE_LINES3, REDUCED_VS_LINE, 2);
        first_line = line_number + 1;
        count = 0;
        while (!fault_seen && count < 2 * REDUCED_LINES) begin
            send_line(REDUCED_TOTAL, count % REDUCED_LINES < ACTIVE_LINES3 ? ACTIVE3 : 0, 1'b0);
            count++;
        end
        expected = first_line + REDUCED_LINES;
        check(fault_seen && fault_at_line_end(expected, REDUCED_TOTAL), name,
              fault_seen ? $sformatf("fault in line %0d at clock %0d, expected within three clocks of the end of line %0d, %0d lines after the missing VS",
                                     fault_line, fault_since_hs, expected, expected - (first_line + REDUCED_VS_LINE) + 1)
                         : "no fault");

        name = "table: entry 0 disabled, 1600x1200 reduced blanking";
        set_entry(0, 2, 1'b0, 1'b1, 880, 800, 1235, 1200);
        reset_detector();
        send_frames(880, 800, 1235, 1200, 1203, 3);
        check(unsupported && unsupported_rises == 1 && !proven && !fault && highest_mode == 3, name,
              $sformatf("unsupported %0d rises %0d proven %0d fault %0d highest mode %0d", unsupported,
                        unsupported_rises, proven, fault, highest_mode));

        // 1366x768 as pairs lies in mode 3's window and equals the entry's total
        name = "table: 1366x768 listed as entry 5";
        table_set = 864'd0;
        set_entry(5, 3, 1'b1, 1'b1, 896, 683, 798, 768);
        reset_detector();
        send_frames(896, 683, 798, 768, 771, 2);
        probe_line();
        check(mode == 9 && proven && !fault && drops == 0 && highest_mode == 9, name,
              $sformatf("mode %0d proven %0d fault %0d, %0d drops, highest mode %0d", mode, proven, fault, drops,
                        highest_mode));
        check(ends_are(1, 9, 3), name, $sformatf("frame ends%s", ends_of(0)));

        name = "table: mode 3 with the 1366x768 entry loaded";
        reset_detector();
        send_frames(TOTAL3, ACTIVE3, LINES3, ACTIVE_LINES3, VS_LINE3, 2);
        probe_line();
        check(mode == 3 && proven && !fault && drops == 0 && highest_mode == 3, name,
              $sformatf("mode %0d proven %0d fault %0d, %0d drops, highest mode %0d", mode, proven, fault, drops,
                        highest_mode));
        check(ends_are(1, 3, 0), name, $sformatf("frame ends%s", ends_of(0)));

        // one total, two packings: the first entry in table order fixes it
        name = "table: entries 2 (single) and 3 (pairs) of one timing";
        table_set = 864'd0;
        set_entry(2, 1, 1'b1, 1'b0, 896, 683, 798, 768);
        set_entry(3, 1, 1'b1, 1'b1, 896, 683, 798, 768);
        reset_detector();
        send_frames(896, 683, 798, 768, 771, 2);
        probe_line();
        check(mode == 6 && proven && ends_are(1, 6, 1) && pairs_at_ends[1] == 0 && pairs_at_ends[2] == 0, name,
              $sformatf("mode %0d proven %0d, frame ends%s, pairs %0d", mode, proven, ends_of(0), pairs));

        name = "table: entries 2 (pairs) and 3 (single) of one timing";
        set_entry(2, 2, 1'b1, 1'b1, 896, 683, 798, 768);
        set_entry(3, 2, 1'b1, 1'b0, 896, 683, 798, 768);
        reset_detector();
        send_frames(896, 683, 798, 768, 771, 2);
        probe_line();
        check(mode == 6 && proven && ends_are(1, 6, 2) && pairs_at_ends[1] == 1 && pairs_at_ends[2] == 1, name,
              $sformatf("mode %0d proven %0d, frame ends%s, pairs %0d", mode, proven, ends_of(0), pairs));

        name = "table: a single-pixel entry in mode 3's window blocks a mode-3 source";
        table_set = 864'd0;
        set_entry(0, 1, 1'b1, 1'b0, 900, 720, 1000, 900);
        reset_detector();
        send_frames(TOTAL3, ACTIVE3, LINES3, ACTIVE_LINES3, VS_LINE3, 3);
        check(highest_mode == 0 && unsupported && !fault, name,
              $sformatf("highest mode %0d unsupported %0d fault %0d", highest_mode, unsupported, fault));

        // commits
        name = "table: commit of the proven entry";
        table_set = 864'd0;
        set_entry(1, 4, 1'b1, 1'b1, 844, 640, 1066, 1024);
        reset_detector();
        send_frames(844, 640, 1066, 1024, 1025, 1);
        for (int row = 0; row < 100; row++)
            send_line(844, 640, 1'b0);
        check(mode == 5 && proven && !fault, name, $sformatf("mode %0d proven %0d fault %0d before the commit",
                                                              mode, proven, fault));
        set_entry(1, 5, 1'b1, 1'b1, 844, 640, 1066, 1024);
        send_line(844, 640, 1'b0);
        check(fault_seen && fault_line == line_number && mode == 5, name,
              $sformatf("fault %0d in line %0d of %0d, mode %0d", fault_seen, fault_line, line_number, mode));

        name = "table: commit of another entry while one is proven";
        set_entry(1, 5, 1'b1, 1'b1, 844, 640, 1066, 1024);
        reset_detector();
        send_frames(844, 640, 1066, 1024, 1025, 1);
        set_entry(7, 1, 1'b1, 1'b1, 844, 640, 1066, 1024);
        continue_frames(844, 640, 1066, 1024, 1025, 1);
        probe_line();
        check(mode == 5 && proven && !fault_seen && drops == 0 && ends_are(1, 5, 5), name,
              $sformatf("mode %0d proven %0d fault %0d, %0d drops, frame ends%s", mode, proven, fault_seen, drops,
                        ends_of(0)));

        name = "table: commit of the entry of an unproven lock";
        set_entry(7, 0, 1'b0, 1'b0, 0, 0, 0, 0);
        reset_detector();
        for (int row = 1024; row < 1066; row++)
            send_line(844, 0, row == 1025);
        for (int row = 0; row < 10; row++)
            send_line(844, 640, 1'b0);
        check(mode == 5 && !proven, name, $sformatf("mode %0d proven %0d before the commit", mode, proven));
        set_entry(1, 6, 1'b1, 1'b1, 844, 640, 1066, 1024);
        repeat (20) begin
            @(posedge clk);
            #1;
            if (frame_drop)
                drops++;
        end
        check(mode == 0 && !fault && drops == 1, name,
              $sformatf("mode %0d fault %0d, %0d drops after the commit", mode, fault, drops));
        for (int row = 10; row < 1066; row++)
            send_line(844, row < 1024 ? 640 : 0, row == 1025);
        continue_frames(844, 640, 1066, 1024, 1025, 1);
        probe_line();
        check(mode == 5 && proven && !fault_seen && end_codes.size() == 3 && end_drops[1] == 1 &&
              ends_are(2, 5, 6), name,
              $sformatf("mode %0d proven %0d fault %0d, frame ends%s", mode, proven, fault_seen, ends_of(0)));

        // a switch between two listed timings is a mode change
        name = "table: switch from entry 1 to entry 5";
        set_entry(5, 3, 1'b1, 1'b1, 896, 683, 798, 768);
        reset_detector();
        send_frames(844, 640, 1066, 1024, 1025, 1);
        check(mode == 5 && proven, name, $sformatf("mode %0d proven %0d before the switch", mode, proven));
        for (int row = 0; row < 10; row++)
            send_line(896, 0, 1'b0);
        check(fault_seen, name, "no fault at the blanking lines of the new timing");
        reset_detector();
        send_frames(896, 683, 798, 768, 771, 2);
        probe_line();
        check(mode == 9 && proven && ends_are(1, 9, 3), name,
              $sformatf("mode %0d proven %0d after the relock, frame ends%s", mode, proven, ends_of(0)));

        // 1920x1080 with reduced blanking in no entry, after a proven lock of
        // 1920x1200 with reduced blanking: every line agrees with the lock,
        // and its row 1080 is the first without DE
        name = "table: proven 1920x1200 reduced blanking meets 1920x1080 reduced blanking";
        table_set = 864'd0;
        set_entry(0, 1, 1'b1, 1'b1, 1040, 960, 1235, 1200);
        reset_detector();
        send_frames(1040, 960, 1235, 1200, 1203, 2);
        check(mode == 4 && proven && !fault_seen && ends_are(1, 4, 1), name,
              $sformatf("mode %0d proven %0d fault %0d before the change, frame ends%s", mode, proven, fault_seen,
                        ends_of(0)));
        count = end_codes.size();
        first_line = line_number + 1;
        for (int row = 0; row < 1111; row++)
            send_line(1040, row < 1080 ? 960 : 0, row == 1083);
        for (int row = 0; row <= 1083; row++)
            send_line(1040, row < 1080 ? 960 : 0, row == 1083);
        probe_line();
        check_fault_without_de(name, first_line + 1080, 1040);
        locked_ends = 0;
        for (int i = count; i < end_codes.size(); i++)
            if (end_codes[i] == 4 && !end_drops[i])
                locked_ends++;
        check(end_codes.size() == count + 2 && locked_ends == 0, name,
              $sformatf("%0d frame ends of code 4 not marked dropped, frame ends%s", locked_ends, ends_of(count)));

        // the same 1080 active lines with the VS at the HS that ends row 1080
        // or row 1079, found at the frame end
        for (int vs_row = 1081; vs_row >= 1080; vs_row--) begin
            name = $sformatf("table: proven 1920x1200 reduced blanking meets 1080 active lines, VS in row %0d", vs_row);
            reset_detector();
            send_frames(1040, 960, 1235, 1200, 1203, 2);
            other_lines_change(name, 4, 1200, 1040, 960, 1111, 1080, vs_row, 0);
        end

        // 960 active lines on the totals of mode 3
        other_lines_case(3, TOTAL3, LINES3, 960, 961, 1);

        // 1920x1200 with reduced blanking after a proven lock of 1920x1080
        // with reduced blanking listed as entry 1
        name = "table: proven 1920x1080 reduced blanking meets 1920x1200 reduced blanking";
        table_set = 864'd0;
        set_entry(1, 2, 1'b1, 1'b1, 1040, 960, 1111, 1080);
        reset_detector();
        send_rows(1040, 960, 1080, 1083, 1080, 1110);
        send_rows(1040, 960, 1080, 1083, 0, 1083);
        other_lines_change(name, 5, 1080, 1040, 960, 1235, 1200, 1203, 0);
        table_set = 864'd0;
    endtask

    // 1920x1200 with reduced blanking proven, then 1920x1080 with reduced
    // blanking listed as entry 1. The loss comes at the end of its row 1080,
    // the reset follows it, and the set formed at the end of the first whole
    // line after the release comes with the VS of row 1083, which opens its
    // frame at once.
    task automatic table_late_open_case();
        string name;
        int    first_line;
        bit    reset_at_vs;
        name = "table: proven 1920x1200 reduced blanking, loss reset, 1920x1080 reduced blanking as entry 1";
        table_set = 864'd0;
        set_entry(0, 1, 1'b1, 1'b1, 1040, 960, 1235, 1200);
        set_entry(1, 2, 1'b1, 1'b1, 1040, 960, 1111, 1080);
        reset_detector();
        send_frames(1040, 960, 1235, 1200, 1203, 1);
        check(mode == 4 && proven && !fault_seen && ends_are(1, 4, 1), name,
              $sformatf("mode %0d proven %0d fault %0d before the change, frame ends%s", mode, proven, fault_seen,
                        ends_of(0)));
        first_line = line_number + 1;
        reset_on_fault = 1'b1;
        send_rows(1040, 960, 1080, 1083, 0, 1083);
        reset_at_vs = vs_reset;
        send_rows(1040, 960, 1080, 1083, 1084, 1110);
        next_first = line_number + 1;
        send_rows(1040, 960, 1080, 1083, 0, 1083);
        probe_line();
        check_fault_without_de(name, first_line + 1080, 1040);
        check(!reset_at_vs && release_line >= 0 && release_line < first_line + 1083 && late_opens == 0, name,
              $sformatf("reset %0d at the VS in line %0d, release in line %0d, %0d late opens, expected none",
                        reset_at_vs, first_line + 1083, release_line, late_opens));
        check(end_codes[$] == 5 && end_generations[$] == 2 && end_drops[$] == 0 && mode == 5 && proven && !fault, name,
              $sformatf("frame end %0d/%0d/%0d, mode %0d proven %0d fault %0d, expected 5/2/0 and mode 5 proven",
                        end_codes[$], end_generations[$], end_drops[$], mode, proven, fault));
        table_set = 864'd0;
    endtask

    // +part=production, ci, table or relock picks the cases of one run
    initial begin
        int    k;
        string part;
        if (!$value$plusargs("part=%s", part))
            part = "";
        if (part == "table") begin
            if (GEOMETRY == "production")
                table_cases();
            $display("%s table: %0d checks passed, %0d failed", GEOMETRY, passed, failed);
            done = 1'b1;
        end else if (part == "relock") begin
            for (k = 1; k <= 3; k++)
                late_open_cases(k);
            if (GEOMETRY == "production")
                table_late_open_case();
            $display("%s relock: %0d checks passed, %0d failed", GEOMETRY, passed, failed);
            done = 1'b1;
        end else if (part != GEOMETRY) begin
            done = 1'b1;
        end else begin
        for (k = 1; k <= 3; k++) begin
            window_case(k, low_of(k), active_of(k), k, k);
            window_case(k, high_of(k), active_of(k), k, k);
            window_case(k, low_of(k) - 1, active_of(k), 0, 0);
            window_case(k, high_of(k) + 1, active_of(k), 0, 0);
            window_case(k, low_of(k), 0, k, 0);
            window_case(k, high_of(k), 0, k, 0);
            window_case(k, low_of(k) - 1, 0, 0, 0);
            window_case(k, high_of(k) + 1, 0, 0, 0);
            window_case(k, total_of(k), active_of(k), k, k);
            window_case(k, total_of(k), active_of(k) + 1, k, 0);
            window_case(k, total_of(k), active_of(k) - 1, k, 0);
        end
        window_case(3, REDUCED_TOTAL, ACTIVE3, 3, 3);
        window_case(3, REDUCED_TOTAL, 0, 3, 0);
        window_case(3, NORMAL_TOTAL, ACTIVE3, 0, 0);
        window_case(3, NORMAL_TOTAL, 0, 0, 0);
        for (k = 1; k <= 3; k++) begin
            lock_cases(k);
            leave_cases(k);
            line_limit_cases(k);
            frame_limit_cases(k);
            frame_cases(k);
            keep_case(k);
            frame_boundary_cases(k);
        end
        unsupported_cases();
        variant_cases();
        $display("%s: %0d checks passed, %0d failed", GEOMETRY, passed, failed);
        done = 1'b1;
        end
    end

endmodule
