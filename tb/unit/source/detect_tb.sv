module detect_tb;

    wire production_done, ci_done;
    int  production_passed, production_failed, ci_passed, ci_failed;

    detect_bench #(.GEOMETRY("production")) production (
        .done(production_done),
        .passed(production_passed),
        .failed(production_failed)
    );

    // CI geometry, VS lines as the test source places them
    detect_bench #(
        .GEOMETRY("ci"),
        .TOTAL1(72), .TOTAL2(108), .TOTAL3(64),
        .ACTIVE1(48), .ACTIVE2(64), .ACTIVE3(40),
        .LINES1(110), .LINES2(73), .LINES3(90),
        .ACTIVE_LINES1(54), .ACTIVE_LINES2(36), .ACTIVE_LINES3(45),
        .VS_LINE1(56), .VS_LINE2(38), .VS_LINE3(46),
        .WINDOW(3),
        .LOW1(69), .HIGH1(75), .LOW2(105), .HIGH2(111), .LOW3(61), .HIGH3(67),
        .LINE_LIMIT1(104), .LINE_LIMIT2(140), .LINE_LIMIT3(96),
        .FRAME_LIMIT1(114), .FRAME_LIMIT2(77), .FRAME_LIMIT3(94),
        .REDUCED_TOTAL(62), .REDUCED_LINES(84), .REDUCED_VS_LINE(48),
        .NORMAL_TOTAL(80), .NORMAL_LINES(79), .NORMAL_VS_LINE(48),
        .VS_EVERY(20)
    ) ci (
        .done(ci_done),
        .passed(ci_passed),
        .failed(ci_failed)
    );

    // one part a run: the production or ci geometry, the table cases at
    // production geometry, or the relock after a loss in both
    initial begin
        string part;
        if (!$value$plusargs("part=%s", part) ||
            !(part == "production" || part == "ci" || part == "table" || part == "relock")) begin
            $display("FAIL mode_detect: +part=production, ci, table or relock missing");
            $finish;
        end
        wait (production_done && ci_done);
        $display("mode_detect %s: %0d checks passed, %0d failed", part,
                 production_passed + ci_passed, production_failed + ci_failed);
        if (production_failed + ci_failed == 0 && production_passed + ci_passed > 0)
            $display("PASS mode_detect %s", part);
        else
            $display("FAIL mode_detect %s", part);
        $finish;
    end

endmodule
