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

    wire [1:0]  mode;
    wire        mismatch;
    wire        overrun;
    wire [11:0] line_clocks;
    wire        line_toggle;

    initial forever #5 clk = ~clk;

    mode_detect #(
        .MODE1_TOTAL_CLOCKS(TOTAL1),
        .MODE1_ACTIVE_CLOCKS(ACTIVE1),
        .MODE1_TOTAL_LINES(LINES1),
        .MODE2_TOTAL_CLOCKS(TOTAL2),
        .MODE2_ACTIVE_CLOCKS(ACTIVE2),
        .MODE2_TOTAL_LINES(LINES2),
        .MODE3_TOTAL_CLOCKS(TOTAL3),
        .MODE3_ACTIVE_CLOCKS(ACTIVE3),
        .MODE3_TOTAL_LINES(LINES3),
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
        .mode(mode),
        .mismatch(mismatch),
        .overrun(overrun),
        .line_clocks(line_clocks),
        .line_toggle(line_toggle)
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
    int   mismatch_at [0:4095];
    int   clocks_at [0:4095];
    int   lines_since_vs;
    int   lines_since_de;
    bit   overrun_seen;
    int   overrun_since_hs;
    int   overrun_line;
    int   overrun_lines_vs;
    int   overrun_lines_de;
    int   highest_mode;
    bit   mismatch_ever;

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
        overrun_seen = 1'b0;
        overrun_since_hs = -1;
        overrun_line = -1;
        overrun_lines_vs = -1;
        overrun_lines_de = -1;
        highest_mode = 0;
        mismatch_ever = 1'b0;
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
                mismatch_at[line_number] = mismatch;
                clocks_at[line_number] = line_clocks;
            end
            if (mode > highest_mode)
                highest_mode = mode;
            if (mismatch)
                mismatch_ever = 1'b1;
            if (overrun && !overrun_seen) begin
                overrun_seen = 1'b1;
                overrun_since_hs = c;
                overrun_line = line_number;
                overrun_lines_vs = lines_since_vs;
                overrun_lines_de = lines_since_de;
            end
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

    // window edges and the lines one clock outside
    task automatic window_case(input int k, input int total, input int active, input int expected);
        string name;
        name = $sformatf("window mode %0d total %0d active %0d", k, total, active);
        reset_detector();
        repeat (3) send_line(total, active, 1'b0);
        probe_line();
        check(mode_at[1] == 0, name, $sformatf("mode %0d after one line, expected 0", mode_at[1]));
        check(mode_at[2] == expected, name, $sformatf("mode %0d after two lines, expected %0d", mode_at[2], expected));
        check(mode_at[3] == expected, name, $sformatf("mode %0d after three lines, expected %0d", mode_at[3], expected));
        check(clocks_at[2] == total && clocks_at[3] == total, name,
              $sformatf("line clocks %0d and %0d, expected %0d", clocks_at[2], clocks_at[3], total));
    endtask

    // lock needs two matching lines in a row
    task automatic lock_cases(input int k);
        int j;
        int outside;
        string name;
        j = k % 3 + 1;
        outside = high_of(k) + 1;

        name = $sformatf("lock mode %0d then %0d", k, j);
        reset_detector();
        send_line(total_of(k), active_of(k), 1'b0);
        send_line(total_of(j), active_of(j), 1'b0);
        send_line(total_of(j), active_of(j), 1'b0);
        send_line(total_of(j), active_of(j), 1'b0);
        check(mode_at[2] == 0 && mode_at[3] == j, name,
              $sformatf("modes %0d then %0d, expected 0 then %0d", mode_at[2], mode_at[3], j));

        name = $sformatf("lock mode %0d broken by a line of no mode", k);
        reset_detector();
        send_line(total_of(k), active_of(k), 1'b0);
        send_line(outside, active_of(k), 1'b0);
        send_line(total_of(k), active_of(k), 1'b0);
        send_line(total_of(k), active_of(k), 1'b0);
        probe_line();
        check(mode_at[2] == 0 && mode_at[3] == 0 && mode_at[4] == k, name,
              $sformatf("modes %0d, %0d, %0d, expected 0, 0, %0d", mode_at[2], mode_at[3], mode_at[4], k));

        name = $sformatf("lock mode %0d on both window edges", k);
        reset_detector();
        send_line(low_of(k), active_of(k), 1'b0);
        send_line(high_of(k), active_of(k), 1'b0);
        probe_line();
        check(mode_at[2] == k, name, $sformatf("mode %0d, expected %0d", mode_at[2], k));

        name = $sformatf("lock mode %0d on a blanking line and an active line", k);
        reset_detector();
        send_line(total_of(k), 0, 1'b0);
        send_line(total_of(k), active_of(k), 1'b0);
        probe_line();
        check(mode_at[2] == k, name, $sformatf("mode %0d, expected %0d", mode_at[2], k));
    endtask

    // a locked mode meets one line of another mode or of none
    task automatic mismatch_case(input int k, input string what, input int total, input int active, input bit expected);
        string name;
        name = $sformatf("locked mode %0d meets %s (total %0d, active %0d)", k, what, total, active);
        reset_detector();
        send_line(total_of(k), active_of(k), 1'b0);
        send_line(total_of(k), active_of(k), 1'b0);
        send_line(total_of(k), active_of(k), 1'b0);
        send_line(total, active, 1'b0);
        probe_line();
        check(mode_at[3] == k && mismatch_at[3] == 0, name,
              $sformatf("mode %0d mismatch %0d before the line", mode_at[3], mismatch_at[3]));
        check(mismatch_at[4] == expected, name,
              $sformatf("mismatch %0d after the line, expected %0d", mismatch_at[4], expected));
    endtask

    task automatic mismatch_cases(input int k);
        int j;
        for (j = 1; j <= 3; j++)
            if (j != k)
                mismatch_case(k, $sformatf("mode %0d", j), total_of(j), active_of(j), 1'b1);
        mismatch_case(k, "no mode, one clock long", high_of(k) + 1, active_of(k), 1'b1);
        mismatch_case(k, "no mode, one clock short", low_of(k) - 1, active_of(k), 1'b1);
        mismatch_case(k, "no mode, one active clock more", total_of(k), active_of(k) + 1, 1'b1);
        mismatch_case(k, "no mode, one active clock less", total_of(k), active_of(k) - 1, 1'b1);
        mismatch_case(k, "its own low edge", low_of(k), active_of(k), 1'b0);
        mismatch_case(k, "its own high edge", high_of(k), active_of(k), 1'b0);
        mismatch_case(k, "a blanking line", total_of(k), 0, 1'b0);
    endtask

    // clocks since the last HS against total + 32
    task automatic line_limit_cases(input int k);
        int limit;
        string name;
        limit = line_limit_of(k);

        name = $sformatf("mode %0d line of %0d clocks", k, limit);
        reset_detector();
        repeat (3) send_line(total_of(k), active_of(k), 1'b0);
        send_line(limit, 0, 1'b0);
        probe_line();
        check(mode_at[3] == k, name, $sformatf("mode %0d before the line, expected %0d", mode_at[3], k));
        check(!overrun_seen, name, $sformatf("overrun in line %0d at clock %0d", overrun_line, overrun_since_hs));

        name = $sformatf("mode %0d line of %0d clocks", k, limit + 1);
        reset_detector();
        repeat (3) send_line(total_of(k), active_of(k), 1'b0);
        send_line(limit + 1, 0, 1'b0);
        probe_line();
        check(overrun_seen && ((overrun_line == 3 && overrun_since_hs == limit) ||
                               (overrun_line == 4 && overrun_since_hs <= 3)), name,
              overrun_seen ? $sformatf("overrun in line %0d at clock %0d, expected within three clocks of the next HS",
                                       overrun_line, overrun_since_hs) : "no overrun");

        name = $sformatf("mode %0d HS stops", k);
        reset_detector();
        repeat (3) send_line(total_of(k), active_of(k), 1'b0);
        send_line(limit + 40, 0, 1'b0);
        check(overrun_seen && overrun_since_hs >= limit + 1 && overrun_since_hs <= limit + 3, name,
              $sformatf("overrun %0d clocks after HS, expected %0d to %0d",
                        overrun_seen ? overrun_since_hs : -1, limit + 1, limit + 3));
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
        check(highest_mode == k && !mismatch_ever && !overrun_seen, name,
              $sformatf("two whole frames gave mode %0d, mismatch %0d, overrun %0d",
                        highest_mode, mismatch_ever, overrun_seen));
        count = 0;
        while (!overrun_seen && count < 2 * lines_of(k)) begin
            send_line(total_of(k), active_of(k), 1'b0);
            count++;
        end
        check(overrun_seen && overrun_lines_vs == limit + 1 && overrun_since_hs <= 3, name,
              $sformatf("overrun %0d lines after VS at clock %0d, expected %0d lines",
                        overrun_seen ? overrun_lines_vs : -1, overrun_since_hs, limit + 1));

        name = $sformatf("mode %0d DE stops, VS every %0d lines", k, VS_EVERY);
        reset_detector();
        repeat (4) send_line(total_of(k), active_of(k), 1'b0);
        count = 0;
        while (!overrun_seen && count < 2 * lines_of(k)) begin
            count++;
            send_line(total_of(k), 0, count % VS_EVERY == 0);
        end
        check(overrun_seen && overrun_lines_de == limit + 1 && overrun_since_hs <= 3, name,
              $sformatf("overrun %0d lines after the last active start at clock %0d, expected %0d lines",
                        overrun_seen ? overrun_lines_de : -1, overrun_since_hs, limit + 1));
    endtask

    // CVT timings of 1600x900, whole frames
    task automatic variant_cases();
        string name;
        name = "CVT reduced blanking";
        reset_detector();
        for (int frame = 0; frame < 3; frame++)
            for (int row = 0; row < REDUCED_LINES; row++)
                send_line(REDUCED_TOTAL, row < ACTIVE_LINES3 ? ACTIVE3 : 0, row == REDUCED_VS_LINE);
        check(mode_at[2] == 3 && mode_at[line_number] == 3, name,
              $sformatf("mode %0d after two lines and %0d after three frames, expected 3",
                        mode_at[2], mode_at[line_number]));
        check(!mismatch_ever && !overrun_seen, name,
              $sformatf("mismatch %0d, overrun %0d", mismatch_ever, overrun_seen));

        name = "CVT normal blanking";
        reset_detector();
        for (int frame = 0; frame < 2; frame++)
            for (int row = 0; row < NORMAL_LINES; row++)
                send_line(NORMAL_TOTAL, row < ACTIVE_LINES3 ? ACTIVE3 : 0, row == NORMAL_VS_LINE);
        check(highest_mode == 0, name, $sformatf("mode %0d seen, expected none", highest_mode));
    endtask

    initial begin
        int k;
        for (k = 1; k <= 3; k++) begin
            window_case(k, low_of(k), active_of(k), k);
            window_case(k, high_of(k), active_of(k), k);
            window_case(k, low_of(k) - 1, active_of(k), 0);
            window_case(k, high_of(k) + 1, active_of(k), 0);
            window_case(k, low_of(k), 0, k);
            window_case(k, high_of(k), 0, k);
            window_case(k, low_of(k) - 1, 0, 0);
            window_case(k, high_of(k) + 1, 0, 0);
            window_case(k, total_of(k), active_of(k), k);
            window_case(k, total_of(k), active_of(k) + 1, 0);
            window_case(k, total_of(k), active_of(k) - 1, 0);
        end
        window_case(3, REDUCED_TOTAL, ACTIVE3, 3);
        window_case(3, REDUCED_TOTAL, 0, 3);
        window_case(3, NORMAL_TOTAL, ACTIVE3, 0);
        window_case(3, NORMAL_TOTAL, 0, 0);
        for (k = 1; k <= 3; k++) begin
            lock_cases(k);
            mismatch_cases(k);
            line_limit_cases(k);
            frame_limit_cases(k);
        end
        variant_cases();
        $display("%s: %0d checks passed, %0d failed", GEOMETRY, passed, failed);
        done = 1'b1;
    end

endmodule
