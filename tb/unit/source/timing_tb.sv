module timing_tb;

    localparam int TIMINGS = 18;

    // typed figures of the timing under test
    string name;
    int    total, active, lines, active_lines;
    int    hs_start, hs_end, vs_start, vs_end;
    real   clock_mhz;
    bit    pairs;
    int    typed_outcome;

    // VESA DMT, CVT and CEA-861 figures as the receiver sends them, pairs
    // except at 720p, odd pixel counts rounded down; typed_outcome is the
    // specification's outcome table
    task automatic load(input int index);
        pairs = 1'b1;
        case (index)
            0:  begin name = "1920x1080 at 60 Hz (CEA)";
                      total = 1100; active = 960; lines = 1125; active_lines = 1080;
                      hs_start = 1004; hs_end = 1026; vs_start = 1084; vs_end = 1089; clock_mhz = 74.25; typed_outcome = 1; end
            1:  begin name = "1280x720 at 60 Hz (CEA)";
                      total = 1650; active = 1280; lines = 750; active_lines = 720;
                      hs_start = 1390; hs_end = 1430; vs_start = 725; vs_end = 730; clock_mhz = 74.25; typed_outcome = 2;
                      pairs = 1'b0; end
            2:  begin name = "1600x900 at 60 Hz (DMT reduced blanking)";
                      total = 900; active = 800; lines = 1000; active_lines = 900;
                      hs_start = 812; hs_end = 852; vs_start = 901; vs_end = 904; clock_mhz = 54.0; typed_outcome = 3; end
            3:  begin name = "1600x900 at 60 Hz (CVT reduced blanking)";
                      total = 880; active = 800; lines = 926; active_lines = 900;
                      hs_start = 824; hs_end = 840; vs_start = 903; vs_end = 908; clock_mhz = 48.875; typed_outcome = 3; end
            4:  begin name = "1920x1080 at 30 Hz (CEA)";
                      total = 1100; active = 960; lines = 1125; active_lines = 1080;
                      hs_start = 1004; hs_end = 1026; vs_start = 1084; vs_end = 1089; clock_mhz = 37.125; typed_outcome = 1; end
            5:  begin name = "1600x900 at 60 Hz (CVT)";
                      total = 1056; active = 800; lines = 934; active_lines = 900;
                      hs_start = 844; hs_end = 928; vs_start = 903; vs_end = 908; clock_mhz = 59.125; typed_outcome = 0; end
            6:  begin name = "1366x768 at 60 Hz (DMT)";
                      total = 896; active = 683; lines = 798; active_lines = 768;
                      hs_start = 718; hs_end = 789; vs_start = 771; vs_end = 774; clock_mhz = 42.75; typed_outcome = 0; end
            7:  begin name = "1360x768 at 60 Hz (DMT)";
                      total = 896; active = 680; lines = 795; active_lines = 768;
                      hs_start = 712; hs_end = 768; vs_start = 771; vs_end = 777; clock_mhz = 42.75; typed_outcome = 0; end
            8:  begin name = "1280x960 at 60 Hz (DMT)";
                      total = 900; active = 640; lines = 1000; active_lines = 960;
                      hs_start = 688; hs_end = 744; vs_start = 961; vs_end = 964; clock_mhz = 54.0; typed_outcome = 0; end
            9:  begin name = "1280x1024 at 60 Hz (DMT)";
                      total = 844; active = 640; lines = 1066; active_lines = 1024;
                      hs_start = 664; hs_end = 720; vs_start = 1025; vs_end = 1028; clock_mhz = 54.0; typed_outcome = 0; end
            10: begin name = "1440x900 at 60 Hz (reduced blanking)";
                      total = 800; active = 720; lines = 926; active_lines = 900;
                      hs_start = 744; hs_end = 760; vs_start = 903; vs_end = 909; clock_mhz = 44.375; typed_outcome = 0; end
            11: begin name = "1440x900 at 60 Hz (normal blanking)";
                      total = 952; active = 720; lines = 934; active_lines = 900;
                      hs_start = 760; hs_end = 836; vs_start = 903; vs_end = 909; clock_mhz = 53.25; typed_outcome = 0; end
            12: begin name = "1680x1050 at 60 Hz (reduced blanking)";
                      total = 920; active = 840; lines = 1080; active_lines = 1050;
                      hs_start = 864; hs_end = 880; vs_start = 1053; vs_end = 1059; clock_mhz = 59.5; typed_outcome = 0; end
            13: begin name = "1680x1050 at 60 Hz (normal blanking)";
                      total = 1120; active = 840; lines = 1089; active_lines = 1050;
                      hs_start = 892; hs_end = 980; vs_start = 1053; vs_end = 1059; clock_mhz = 73.125; typed_outcome = 0; end
            14: begin name = "1600x1200 at 60 Hz (DMT)";
                      total = 1080; active = 800; lines = 1250; active_lines = 1200;
                      hs_start = 832; hs_end = 928; vs_start = 1201; vs_end = 1204; clock_mhz = 81.0; typed_outcome = 0; end
            15: begin name = "1600x1200 at 60 Hz (CVT reduced blanking)";
                      total = 880; active = 800; lines = 1235; active_lines = 1200;
                      hs_start = 824; hs_end = 840; vs_start = 1203; vs_end = 1207; clock_mhz = 65.125; typed_outcome = 0; end
            16: begin name = "1920x1080 at 60 Hz (CVT reduced blanking)";
                      total = 1040; active = 960; lines = 1111; active_lines = 1080;
                      hs_start = 984; hs_end = 1000; vs_start = 1083; vs_end = 1088; clock_mhz = 69.25; typed_outcome = 0; end
            default: begin name = "800x600 at 60 Hz (DMT)";
                      total = 528; active = 400; lines = 628; active_lines = 600;
                      hs_start = 420; hs_end = 484; vs_start = 601; vs_end = 605; clock_mhz = 20.0; typed_outcome = 0; end
        endcase
    endtask

    // production windows and limits (Scaler specification, Mode detection)
    function automatic int window_of(input int clocks);
        if (clocks >= 1068 && clocks <= 1132) return 1;
        if (clocks >= 1618 && clocks <= 1682) return 2;
        if (clocks >= 868 && clocks <= 932) return 3;
        return 0;
    endfunction
    function automatic int active_of(input int k);
        return k == 1 ? 960 : k == 2 ? 1280 : 800;
    endfunction
    function automatic int active_lines_of(input int k);
        return k == 1 ? 1080 : k == 2 ? 720 : 900;
    endfunction
    function automatic int frame_limit_of(input int k);
        return k == 1 ? 1129 : k == 2 ? 754 : 1004;
    endfunction

    // outcome by the rules: the window of the total makes a candidate at the
    // blanking lines, two exact active lines lock it, and a frame completes
    // with the mode's active lines inside the frame limit
    int    window;
    int    outcome;
    bit    locks;
    string derivation;

    task automatic derive();
        window = window_of(total);
        locks = 1'b0;
        outcome = 0;
        if (window == 0) begin
            derivation = "no window, unsupported";
        end else if (active != active_of(window)) begin
            derivation = $sformatf("candidate %0d, dropped at the first active line, unsupported", window);
        end else if (active_lines != active_lines_of(window) || lines > frame_limit_of(window)) begin
            locks = 1'b1;
            derivation = $sformatf("locked %0d, ended before a completed frame, unsupported", window);
        end else begin
            locks = 1'b1;
            outcome = window;
            derivation = $sformatf("locked %0d, shown", window);
        end
    endtask

    // clocks and resets
    real half_period = 10.0;
    reg  src_clk = 1'b0;
    reg  core_clk = 1'b0;
    reg  running = 1'b0;
    reg  bench_reset = 1'b1;
    reg  core_rst = 1'b1;
    wire src_rst;
    wire src_loss_reset;

    always #6.667 core_clk = ~core_clk;
    always begin
        #(half_period);
        src_clk = running ? ~src_clk : 1'b0;
    end

    reset_sync src_reset (.clk(src_clk), .async_rst(bench_reset || src_loss_reset), .rst(src_rst));

    // pins, driven at the falling edge for the rising edge that takes them
    reg        src_de = 1'b0;
    reg        src_hs = 1'b0;
    reg        src_vs = 1'b0;
    reg [47:0] src_data = 48'd0;
    int        column = 0;
    int        line = 0;
    realtime   vs_times [$];

    always @(negedge src_clk) begin
        bit vs_now;
        src_hs <= column >= hs_start && column < hs_end;
        vs_now = (line > vs_start || (line == vs_start && column >= hs_start)) &&
                 (line < vs_end || (line == vs_end && column < hs_start));
        if (vs_now && !src_vs)
            vs_times.push_back($realtime);
        src_vs <= vs_now;
        src_de <= line < active_lines && column < active;
        src_data <= {line[15:0], column[15:0], 16'h5a5a};
        column = column + 1;
        if (column == total) begin
            column = 0;
            line = line == lines - 1 ? 0 : line + 1;
        end
    end

    wire        pix_valid, pix_frame_start, pix_line_start;
    wire [47:0] pix_data;
    wire        frame_end;
    wire [10:0] frame_lines;
    wire        frame_dropped;
    wire [4:0]  frame_code;
    wire [3:0]  frame_generation;
    wire [4:0]  mode;
    wire        table_acknowledge, table_wanted;
    wire        src_lost, src_hold, unsupported, unsupported_event;
    wire        loss_event, mode_change, fifo_overflow;
    wire [11:0] line_clocks, line_active, frame_total, frame_active;

    src_input #(
        .MODE1_TOTAL_CLOCKS(1100), .MODE1_ACTIVE_CLOCKS(960), .MODE1_TOTAL_LINES(1125), .MODE1_ACTIVE_LINES(1080),
        .MODE2_TOTAL_CLOCKS(1650), .MODE2_ACTIVE_CLOCKS(1280), .MODE2_TOTAL_LINES(750), .MODE2_ACTIVE_LINES(720),
        .MODE3_TOTAL_CLOCKS(900), .MODE3_ACTIVE_CLOCKS(800), .MODE3_TOTAL_LINES(1000), .MODE3_ACTIVE_LINES(900),
        .LINE_WINDOW(32), .LINE_MARGIN(32), .FRAME_MARGIN(4),
        .CLOCK_TIMEOUT(32), .RELEASE_CYCLES(256)
    ) source (
        .src_clk(src_clk),
        .src_rst(src_rst),
        .src_de(src_de),
        .src_hs(src_hs),
        .src_vs(src_vs),
        .src_data(src_data),
        .table_committed(864'd0),
        .table_request(1'b0),
        .table_acknowledge(table_acknowledge),
        .table_wanted(table_wanted),
        .core_clk(core_clk),
        .core_rst(core_rst),
        .pix_valid(pix_valid),
        .pix_frame_start(pix_frame_start),
        .pix_line_start(pix_line_start),
        .pix_data(pix_data),
        .frame_end(frame_end),
        .frame_lines(frame_lines),
        .frame_dropped(frame_dropped),
        .frame_code(frame_code),
        .frame_generation(frame_generation),
        .mode(mode),
        .src_lost(src_lost),
        .src_hold(src_hold),
        .src_loss_reset(src_loss_reset),
        .unsupported(unsupported),
        .unsupported_event(unsupported_event),
        .loss_event(loss_event),
        .mode_change(mode_change),
        .line_clocks(line_clocks),
        .line_active(line_active),
        .frame_total(frame_total),
        .frame_active(frame_active),
        .fifo_overflow(fifo_overflow)
    );

    // core side record
    int      pairs_in_frame = 0;
    bit      in_frame = 1'b0;
    int      frames_complete = 0;
    int      frames_other = 0;
    int      frames_dropped = 0;
    int      frames_with_wrong_pairs = 0;
    string   first_other;
    int      unsupported_rises = 0;
    realtime unsupported_rise_at = 0;
    bit      unsupported_seen = 1'b0;
    int      unsupported_pulses = 0;
    int      losses = 0;
    int      mode_changes = 0;
    int      overflows = 0;
    int      highest_mode = 0;
    int      other_modes = 0;
    realtime locked_at = 0;
    bit      lock_left = 1'b0;
    int      hold_rises = 0;
    bit      hold_seen = 1'b1;
    bit      released = 1'b0;

    always @(posedge core_clk) begin
        if (!core_rst) begin
            if (pix_valid && pix_frame_start) begin
                in_frame = 1'b1;
                pairs_in_frame = 0;
            end
            if (pix_valid)
                pairs_in_frame++;
            if (frame_end) begin
                if (frame_dropped) begin
                    frames_dropped++;
                end else if (frame_lines == active_lines && frame_code == outcome && outcome != 0) begin
                    frames_complete++;
                    if (pairs_in_frame != active_lines * (pairs ? active : active / 2))
                        frames_with_wrong_pairs++;
                end else begin
                    if (frames_other == 0)
                        first_other = $sformatf("%0d lines, code %0d at %.3f ms", frame_lines, frame_code, $realtime / 1e6);
                    frames_other++;
                end
                in_frame = 1'b0;
            end

            if (unsupported && !unsupported_seen) begin
                unsupported_rises++;
                if (unsupported_rises == 1)
                    unsupported_rise_at = $realtime;
            end
            unsupported_seen = unsupported;
            unsupported_pulses += unsupported_event;
            losses += loss_event;
            mode_changes += mode_change;
            overflows += fifo_overflow;

            if (mode > highest_mode)
                highest_mode = mode;
            if (mode != 0 && mode != window)
                other_modes++;
            if (mode == outcome && outcome != 0 && locked_at == 0)
                locked_at = $realtime;
            if (locked_at != 0 && mode != outcome)
                lock_left = 1'b1;

            if (!src_hold && hold_seen)
                released = 1'b1;
            if (src_hold && !hold_seen && released)
                hold_rises++;
            hold_seen = src_hold;
        end
    end

    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s: %s", name, what);
        end
    endtask

    initial begin
        int index;
        if (!$value$plusargs("timing=%d", index) || index < 0 || index >= TIMINGS) begin
            $display("FAIL timing index missing or outside 0 to %0d", TIMINGS - 1);
            $finish;
        end
        load(index);
        derive();
        half_period = 500.0 / clock_mhz;
        $display("timing %0d %s: %0d x %0d clocks, %0d x %0d active, %.3f MHz, %s",
                 index, name, total, lines, active, active_lines, clock_mhz, derivation);
        check(outcome == typed_outcome, $sformatf("derived outcome %0d, the specification's table gives %0d",
                                                  outcome, typed_outcome));

        repeat (4) @(posedge core_clk);
        bench_reset = 1'b0;
        core_rst = 1'b0;
        running = 1'b1;
        wait (vs_times.size() == 5);
        repeat (20 * total) @(posedge src_clk);

        // measurements
        check(line_clocks == total, $sformatf("LINE_CLOCKS %0d, expected %0d", line_clocks, total));
        check(line_active == active, $sformatf("LINE_ACTIVE %0d, expected %0d", line_active, active));
        check(frame_total == lines, $sformatf("FRAME_TOTAL %0d, expected %0d", frame_total, lines));
        check(frame_active == active_lines, $sformatf("FRAME_LINES %0d, expected %0d", frame_active, active_lines));

        // events common to both outcomes
        check(losses == 0, $sformatf("%0d loss events", losses));
        check(mode_changes == 0, $sformatf("%0d mode change events", mode_changes));
        check(overflows == 0, $sformatf("%0d input FIFO overflows", overflows));
        check(hold_rises == 0, $sformatf("src_hold rose %0d times after its first release", hold_rises));
        check(frames_other == 0, $sformatf("%0d frame ends neither complete nor dropped, the first %s",
                                           frames_other, first_other));
        check(other_modes == 0, $sformatf("a locked mode other than the window's for %0d cycles", other_modes));

        if (outcome != 0) begin
            check(locked_at != 0 && !lock_left && mode == outcome,
                  $sformatf("mode %0d at the end, locked at %.3f ms, lock left %0d", mode, locked_at / 1e6, lock_left));
            check(frames_complete == 4, $sformatf("%0d complete frames over four frame intervals", frames_complete));
            check(frames_dropped == 0, $sformatf("%0d frames dropped", frames_dropped));
            check(frames_with_wrong_pairs == 0, $sformatf("%0d complete frames with a wrong pair count",
                                                          frames_with_wrong_pairs));
            check(unsupported_rises == 0 && unsupported_pulses == 0,
                  $sformatf("unsupported rose %0d times with %0d event pulses", unsupported_rises, unsupported_pulses));
            check(!src_lost, "src_lost high at the end");
        end else begin
            check(unsupported_rises == 1 && unsupported_pulses == 1 && unsupported,
                  $sformatf("unsupported rose %0d times with %0d event pulses, level %0d at the end, expected one rise",
                            unsupported_rises, unsupported_pulses, unsupported));
            check(unsupported_rises == 0 || (unsupported_rise_at > vs_times[2] && unsupported_rise_at < vs_times[3]),
                  $sformatf("unsupported rose at %.3f ms, expected between the third VS (%.3f ms) and the fourth (%.3f ms)",
                            unsupported_rise_at / 1e6, vs_times[2] / 1e6, vs_times[3] / 1e6));
            check(frames_complete == 0, $sformatf("%0d complete frames", frames_complete));
            check(locks ? highest_mode == window : highest_mode == 0,
                  $sformatf("highest locked mode %0d, expected %0d", highest_mode, locks ? window : 0));
        end

        $display("timing %0d: unsupported rises %0d, losses %0d, complete frames %0d, dropped %0d, highest mode %0d, measured %0d %0d %0d %0d",
                 index, unsupported_rises, losses, frames_complete, frames_dropped, highest_mode,
                 line_clocks, line_active, frame_total, frame_active);
        if (failed == 0)
            $display("PASS timing %0d %s (%0d checks)", index, name, passed);
        else
            $display("FAIL timing %0d %s (%0d checks failed)", index, name, failed);
        $finish;
    end

endmodule
