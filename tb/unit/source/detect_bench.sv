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
    bit   unsupported_before;

    task automatic check(input bit condition, input string name, input string detail);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s %s: %s", GEOMETRY, name, detail);
        end
    endtask

    task automatic reset_detector();
        rst = 1'b1;
        de = 1'b0;
        line_start = 1'b0;
        frame_start = 1'b0;
        active_start = 1'b0;
        repeat (3) @(posedge clk);
        #1 rst = 1'b0;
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
        repeat (2) @(posedge clk);
        #1;
    endtask

    // one line, HS at clock 0, DE from clock 2, VS edge with the HS edge
    task automatic send_line(input int total, input int active, input bit vs);
        line_number++;
        lines_since_vs = vs ? 0 : lines_since_vs + 1;
        lines_since_de++;
        for (int c = 0; c < total; c++) begin
            line_start = (c == 0);
            frame_start = (c == 0) && vs;
            de = (c >= 2) && (c < 2 + active);
            active_start = (c == 2) && (active > 0);
            if (c == 2 && active > 0)
                lines_since_de = 0;
            @(posedge clk);
            #1;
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
            if (fault && !fault_seen) begin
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
        count = 0;
        while (!fault_seen && count < 2 * lines_of(k)) begin
            send_line(total_of(k), active_of(k), 1'b0);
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

        name = $sformatf("proven mode %0d DE stops, VS every %0d lines", k, VS_EVERY);
        prove(k);
        repeat (4) send_line(total_of(k), active_of(k), 1'b0);
        count = 0;
        while (!fault_seen && count < 2 * lines_of(k)) begin
            count++;
            send_line(total_of(k), 0, count % VS_EVERY == 0);
        end
        check(fault_seen && fault_lines_de == limit + 1 && fault_since_hs <= 3, name,
              $sformatf("fault %0d lines after the last active start at clock %0d, expected %0d lines",
                        fault_seen ? fault_lines_de : -1, fault_since_hs, limit + 1));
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

        name = $sformatf("proven mode %0d keeps its lock through a frame one line short", k);
        prove(k);
        for (int row = vs_line_of(k) + 1; row < lines_of(k); row++)
            send_line(total_of(k), 0, 1'b0);
        for (int row = 0; row <= vs_line_of(k); row++)
            send_line(total_of(k), row < active_lines_of(k) - 1 ? active_of(k) : 0, row == vs_line_of(k));
        probe_line();
        check(mode_at[line_number] == k && !fault_seen && drops == 0, name,
              $sformatf("mode %0d, fault %0d, %0d drops", mode_at[line_number], fault_seen, drops));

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

    initial begin
        int k;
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
        end
        unsupported_cases();
        variant_cases();
        $display("%s: %0d checks passed, %0d failed", GEOMETRY, passed, failed);
        done = 1'b1;
    end

endmodule
