// read capture training and tracking of frame_store against six SDRAM models
// with a round trip per device, through the PLL model's phase steps
module capture_tb;

    // case settings
    string case_name = "nominal";
    int    round_trip_ps = 6050;
    int    device_step_ps = 120;
    int    drift_ps_per_ms = 0;
    int    drift_limit_ps = 0;
    int    narrow_device = -1;
    int    narrow_eye_ps = 0;
    bit    fixed = 1'b0;
    bit    expect_trained = 1'b1;
    bit    expect_data = 1'b1;
    real   run_ns = 1.5e6;
    real   ready_limit_ns = 1.0e6;
    real   arm_ns = 100000.0;

    // memory test cases: board fault, request time, expected report
    bit    memtest = 1'b0;
    bit    memtest_early = 1'b0;
    bit    memtest_reset = 1'b0;
    int    stuck_bit = -1;
    bit    stuck_value = 1'b0;
    int    short_bit = -1;
    int    open_device = -1;
    int    open_pin = 0;
    int    absent_device = -1;
    bit [95:0] expect_dq = 96'd0;
    bit [14:0] expect_address = 15'd0;
    bit [11:0] expect_lanes = 12'd0;
    bit [95:0] expect_bits = 96'd0;

    // clocks from the system PLL, as in clock_reset
    reg  osc_sys = 1'b0;
    wire core_clk;
    wire mem_clk;
    wire capture_clk;
    wire phase_step;
    wire phase_direction;
    wire pll_locked;
    wire [2:0] unused_outputs;
    wire feedback;

    initial forever #20.0 osc_sys = ~osc_sys;

    EHXPLLL #(
        .DPHASE_SOURCE("ENABLED"), .CLKI_DIV(1), .CLKFB_DIV(3), .FEEDBK_PATH("INT_OP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(10), .CLKOP_CPHASE(9), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(5), .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(6), .CLKOS2_CPHASE(5), .CLKOS2_FPHASE(0)
    ) pll (
        .CLKI(osc_sys), .CLKFB(feedback), .CLKINTFB(feedback), .PHASESEL0(1'b1), .PHASESEL1(1'b0),
        .PHASEDIR(phase_direction), .PHASESTEP(phase_step), .PHASELOADREG(1'b0), .STDBY(1'b0),
        .PLLWAKESYNC(1'b0), .RST(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(core_clk), .CLKOS(mem_clk), .CLKOS2(capture_clk), .CLKOS3(unused_outputs[0]),
        .LOCK(pll_locked), .INTLOCK(unused_outputs[1]), .REFCLK(unused_outputs[2]));

    reg core_rst = 1'b1;
    reg mem_rst = 1'b1;
    reg reinit_arm = 1'b0;

    // device under test
    reg         rd_req_valid = 1'b0;
    wire        rd_req_ready;
    reg  [10:0] rd_req_line = 11'd0;
    reg  [3:0]  rd_req_tag = 4'd0;
    wire        rd_data_valid;
    wire [95:0] rd_data;
    wire [3:0]  rd_data_tag;
    wire        rd_data_last;
    wire        mem_ready;
    wire        wr_frame_acked;
    wire        wr_overflow;
    reg         track_arm = 1'b0;
    wire [15:0] capture_status;
    wire [63:0] capture_counts;
    wire [83:0] capture_taps;
    wire [95:0] capture_windows;
    wire        capture_trained;
    wire        capture_failed;
    wire [11:0] capture_lane_fail;
    wire [95:0] capture_bit_fail;
    reg         memtest_request = 1'b0;
    wire        memtest_finished;
    wire [3:0]  memtest_status;
    wire [95:0] memtest_dq;
    wire [14:0] memtest_address;
    wire [14:0] memtest_fail_row;
    wire [9:0]  memtest_fail_column;

    wire [1:0]  sdram_clk;
    wire        sdram_cke;
    wire        sdram_cs_n;
    wire        sdram_ras_n;
    wire        sdram_cas_n;
    wire        sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [12:0] sdram_a;
    wire [11:0] sdram_dqm;
    wire [95:0] sdram_dq;

    frame_store #(
        .POWERUP_PS(101000000)
    ) dut (
        .core_clk(core_clk), .core_rst(core_rst), .mem_clk(mem_clk), .mem_rst(mem_rst),
        .capture_clk(capture_clk), .capture_phase_step(phase_step), .capture_phase_direction(phase_direction),
        .capture_fixed(fixed), .track_arm(track_arm), .capture_status(capture_status),
        .capture_counts(capture_counts), .capture_taps(capture_taps), .capture_windows(capture_windows),
        .capture_trained(capture_trained), .capture_failed(capture_failed),
        .capture_lane_fail(capture_lane_fail), .capture_bit_fail(capture_bit_fail),
        .memtest_request(memtest_request), .memtest_finished(memtest_finished), .memtest_status(memtest_status),
        .memtest_dq(memtest_dq), .memtest_address(memtest_address), .memtest_fail_row(memtest_fail_row),
        .memtest_fail_column(memtest_fail_column),
        .wr_valid(1'b0), .wr_frame_start(1'b0), .wr_line_start(1'b0), .wr_data(48'd0), .wr_frame_end(1'b0),
        .write_buffer(2'd0), .wr_frame_acked(wr_frame_acked), .wr_overflow(wr_overflow),
        .rd_req_valid(rd_req_valid), .rd_req_ready(rd_req_ready), .rd_req_buffer(2'd0),
        .rd_req_line(rd_req_line), .rd_req_words(10'd64), .rd_req_tag(rd_req_tag),
        .rd_data_valid(rd_data_valid), .rd_data_ready(1'b1), .rd_data(rd_data),
        .rd_data_tag(rd_data_tag), .rd_data_last(rd_data_last), .mem_ready(mem_ready),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba), .sdram_addr(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq));

    int device_errors [6];
    bit [31:0] device_fired [6];
    int round_trip_now [6];
    int device_round_trip [6];

    genvar device;
    generate
        for (device = 0; device < 6; device = device + 1) begin : sdram
            sdram_x16 #(
                .NAME($sformatf("sdram%0d", device)),
                .REPORT_COMMANDS(device == 0),
                .SKEW_SEED(device)
            ) chip (
                .clk(sdram_clk[device / 3]), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
                .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a),
                .dqm(sdram_dqm[2*device +: 2]), .dq(sdram_dq[16*device +: 16]), .reinit_arm(reinit_arm),
                .round_trip_ps(device_round_trip[device]), .drift_ps_per_ms(drift_ps_per_ms),
                .drift_limit_ps(drift_limit_ps), .narrow_lane(device == narrow_device ? 0 : -1),
                .narrow_eye_ps(narrow_eye_ps),
                .stuck_bits(stuck_bit / 16 == device ? 16'd1 << (stuck_bit % 16) : 16'd0),
                .stuck_value(stuck_value),
                .short_bits(short_bit / 16 == device ? 16'd1 << (short_bit % 16) : 16'd0),
                .open_pins(open_device == device ? 15'd1 << open_pin : 15'd0),
                .absent(absent_device == device),
                .round_trip_now_ps(round_trip_now[device]),
                .errors(device_errors[device]), .fired(device_fired[device]));
        end
    endgenerate

    // words of buffer 0, written by the back door
    function automatic bit [95:0] word_value(input int line, input int word);
        bit [31:0] hash;
        hash = 32'h2545F491 ^ (32'(line) * 32'd2654435761) ^ (32'(word) * 32'd40503);
        hash = hash ^ (hash >> 13);
        return {hash, ~hash, hash ^ 32'h5A5A5A5A};
    endfunction

    task automatic store(input int line, input int word, input bit [95:0] value);
        bit [23:0] address;
        address = {2'(line), 2'b00, 2'b00, 9'(line >> 2), 9'(word)};
        sdram[0].chip.memory[address] = value[15:0];
        sdram[1].chip.memory[address] = value[31:16];
        sdram[2].chip.memory[address] = value[47:32];
        sdram[3].chip.memory[address] = value[63:48];
        sdram[4].chip.memory[address] = value[79:64];
        sdram[5].chip.memory[address] = value[95:80];
    endtask

    // results
    int errors = 0;
    int word_errors = 0;
    int words_checked = 0;
    int lines_read = 0;
    int failures_seen = 0;
    int arms = 0;

    task automatic fail(input string text);
        errors++;
        if (errors <= 20)
            $display("error at %0.3f us: %s", $realtime / 1000.0, text);
    endtask

    always @(posedge core_clk)
        if (capture_failed)
            failures_seen++;

    // trainer progress, for diagnosis
    bit verbose = 1'b0;
    always @(posedge mem_clk)
        if (verbose && dut.trainer.state[33]) begin
            $display("sweep at %0.1f us: best run %0d from candidate %0d step %0d", $realtime / 1000.0,
                     dut.trainer.best_length, dut.trainer.best_candidate, dut.trainer.best_step);
            for (int c = 0; c < 6; c++)
                $display("  latency %0d: %b", 10 + c, dut.trainer.sweep_map[48*c +: 48]);
        end

    // training and tracking durations
    real training_started = -1.0;
    real tracking_started = -1.0;
    real longest_track_ns = 0.0;
    real training_ns = 0.0;
    always @(posedge mem_clk) begin
        if (dut.trainer.state[1])
            training_started = $realtime;
        if (dut.trainer.state[22] && training_started >= 0.0 && training_ns == 0.0)
            training_ns = $realtime - training_started;
        if (dut.trainer.state[25] && tracking_started < 0.0)
            tracking_started = $realtime;
        if (dut.trainer.state[24] && tracking_started >= 0.0) begin
            if ($realtime - tracking_started > longest_track_ns)
                longest_track_ns = $realtime - tracking_started;
            tracking_started = -1.0;
        end
    end

    int shown = 0;
    always @(posedge mem_clk)
        if (verbose && dut.trainer.elapsed != 0 && shown < 60) begin
            shown++;
            $display("  elapsed %b dq_in %h lane_match %b", dut.trainer.elapsed, dut.dq_in, dut.trainer.lane_match);
        end

    // memory test: the host side of the request, and the run time
    int  tests_finished = 0;
    real test_closed = -1.0;
    real test_ns = 0.0;
    real test_first_ns = 0.0;
    always @(posedge core_clk)
        if (memtest_finished) begin
            tests_finished++;
            memtest_request <= 1'b0;
        end
    always @(posedge mem_clk) begin
        if (dut.trainer.test_close)
            test_closed = $realtime;
        if (dut.trainer.test_end && test_closed >= 0.0) begin
            test_ns = $realtime - test_closed;
            if (test_first_ns == 0.0)
                test_first_ns = test_ns;
        end
    end

    int events = 0;
    always @(posedge core_clk)
        if (verbose && dut.request_push && events < 10) begin
            events++;
            $display("push at %0.3f us: entry %h", $realtime / 1000.0, dut.request_entry_core);
        end
    always @(posedge mem_clk)
        if (verbose && dut.request_pop && events < 20) begin
            events++;
            $display("pop at %0.3f us: entry %h open %0d", $realtime / 1000.0, dut.request_entry, dut.mem_open);
        end
    always @(posedge core_clk)
        if (verbose && dut.read_pop && events < 30 && dut.read_entry_core[99:96] == 0) begin
            events++;
            $display("read pop at %0.3f us: epoch %0d tag %0d port epoch %0d valid %0d", $realtime / 1000.0,
                     dut.read_entry_core[101], dut.read_entry_core[99:96], dut.reader.epoch, rd_data_valid);
        end

    // read checker
    int expect_line = 0;
    int expect_word = 0;

    always @(posedge core_clk)
        if (rd_data_valid) begin
            words_checked++;
            if (rd_data !== word_value(expect_line, expect_word)) begin
                word_errors++;
                if (word_errors <= 10 && expect_data)
                    $display("read error at %0.3f us: line %0d word %0d tag %0d: %h, expected %h", $realtime / 1000.0,
                             expect_line, expect_word, rd_data_tag, rd_data, word_value(expect_line, expect_word));
            end
            expect_word++;
            if (rd_data_last) begin
                expect_word = 0;
                expect_line = (expect_line + 1) % 8;
                lines_read++;
            end
        end

    function automatic string report();
        string text;
        text = $sformatf("status %04h (phase %0d, latency %0d, trained %0d, fixed %0d), trainings %0d, moves %0d, phase moves %0d, tracks %0d\n  taps",
                         capture_status, capture_status[15:8], capture_status[7:4], capture_status[0], capture_status[2],
                         capture_counts[15:0], capture_counts[31:16], capture_counts[47:32], capture_counts[63:48]);
        for (int lane = 0; lane < 12; lane++)
            text = {text, $sformatf(" %0d", capture_taps[7*lane +: 7])};
        text = {text, "\n  windows"};
        for (int lane = 0; lane < 12; lane++)
            text = {text, $sformatf(" %0d", capture_windows[8*lane +: 8])};
        return text;
    endfunction

    // A memory test against the expected report. A good board is read
    // before and after it; a faulty one requests the test from the start,
    // so it runs after the first training.
    task automatic run_memtest();
        bit training_fault;
        bit fail_expected;
        int failures_before;

        training_fault = expect_lanes != 12'd0 || expect_bits != 96'd0;
        fail_expected = expect_dq != 96'd0 || expect_address != 15'd0;
        if (!memtest_early) begin
            wait (mem_ready);
            $display("case %s: mem_ready at %0.1f us", case_name, $realtime / 1000.0);
            #20000.0;
            @(posedge core_clk);
            memtest_request <= 1'b1;
            fork
                wait (!mem_ready);
                #2000.0;
            join_any
            disable fork;
            if (mem_ready)
                fail("mem_ready still high 2 us after the test request");
        end
        if (memtest_reset) begin
            wait (dut.tester.state != 3'd0);
            #10000.0;
            $display("  mem_clk reset at %0.1f us, in the test", $realtime / 1000.0);
            reinit_arm = 1'b1;
            @(posedge mem_clk) mem_rst = 1'b1;
            #200.0;
            @(posedge mem_clk) mem_rst = 1'b0;
        end
        fork
            wait (tests_finished != 0);
            #(memtest_reset ? 2.0e6 : 1.5e6);
        join_any
        disable fork;
        #100.0;
        $display("  test finished %0d times at %0.1f us, last run %0.1f us from close to end; status %b dq %h address %h row %h column %h",
                 tests_finished, $realtime / 1000.0, test_ns / 1000.0, memtest_status, memtest_dq,
                 memtest_address, memtest_fail_row, memtest_fail_column);
        $display("  lane marks %b, bit marks %h, failures %0d, first training %0.1f us", capture_lane_fail,
                 capture_bit_fail, failures_seen, training_ns / 1000.0);
        $display("  %s", report());
        if (tests_finished != 1)
            fail($sformatf("%0d test ends", tests_finished));
        if (memtest_request)
            fail("request still pending after the end");
        if (memtest_status != {training_fault, 1'b0, !fail_expected, 1'b1})
            fail($sformatf("status %b, expected %b", memtest_status, {training_fault, 1'b0, !fail_expected, 1'b1}));
        if (memtest_dq != expect_dq)
            fail($sformatf("DQ mask %h, expected %h", memtest_dq, expect_dq));
        if (memtest_address != expect_address)
            fail($sformatf("address mask %h, expected %h", memtest_address, expect_address));
        if (memtest_fail_row != 15'd0 || memtest_fail_column != {fail_expected, 9'd0})
            fail($sformatf("first failing read %h %h", memtest_fail_row, memtest_fail_column));
        if (capture_lane_fail != expect_lanes)
            fail($sformatf("lane marks %b, expected %b", capture_lane_fail, expect_lanes));
        if (capture_bit_fail != expect_bits)
            fail($sformatf("bit marks %h, expected %h", capture_bit_fail, expect_bits));
        if (training_fault && failures_seen == 0)
            fail("no training failure before the test");

        // the training after the test
        failures_before = failures_seen;
        fork
            wait (mem_ready);
            #400000.0;
        join_any
        disable fork;
        if (training_fault) begin
            if (mem_ready)
                fail("mem_ready rose on a faulty board");
            if (failures_seen == failures_before)
                fail("the training after the test did not fail and retry");
        end else if (!mem_ready) begin
            fail("mem_ready did not rise after the test");
        end else begin
            $display("  mem_ready again at %0.1f us", $realtime / 1000.0);
            if (!memtest_early) begin
                for (int l = 0; l < 8; l++)
                    for (int w = 0; w < 64; w++)
                        store(l, w, word_value(l, w));
                for (int l = 0; l < 24; l++) begin
                    @(negedge core_clk);
                    rd_req_valid = 1'b1;
                    rd_req_line  = 11'(l % 8);
                    rd_req_tag   = 4'(l % 8);
                    while (!rd_req_ready)
                        @(negedge core_clk);
                    @(posedge core_clk);
                    @(negedge core_clk);
                    rd_req_valid = 1'b0;
                    #(2000.0);
                end
                #5000.0;
                if (lines_read < 24 || word_errors != 0)
                    fail($sformatf("%0d lines read after the test, %0d word errors", lines_read, word_errors));
            end
        end
    endtask

    initial begin
        void'($value$plusargs("case=%s", case_name));
        verbose = $test$plusargs("verbose");
        void'($value$plusargs("run_us=%f", run_ns));
        if ($test$plusargs("run_us=")) run_ns = run_ns * 1000.0;
        case (case_name)
            "nominal": ;
            "fast": round_trip_ps = 3500;
            "slow": round_trip_ps = 8600;
            "between": round_trip_ps = 4400;
            "drift": begin
                round_trip_ps = 4800;
                drift_ps_per_ms = 1200;
                drift_limit_ps = 3000;
                arm_ns = 20000.0;
                run_ns = 2.8e6;
            end
            "narrow": begin
                narrow_device = 2;
                narrow_eye_ps = 700;
                expect_trained = 1'b0;
                ready_limit_ns = 0.6e6;
            end
            "fixed_fast": begin
                round_trip_ps = 3500;
                fixed = 1'b1;
                expect_data = 1'b0;
                run_ns = 0.5e6;
            end
            "memtest": memtest = 1'b1;
            "memtest_reset": begin
                memtest = 1'b1;
                memtest_reset = 1'b1;
            end
            "memtest_stuck": begin
                memtest = 1'b1;
                memtest_early = 1'b1;
                stuck_bit = 37;
                stuck_value = 1'b1;
                expect_dq[37] = 1'b1;
                expect_lanes[4] = 1'b1;
                expect_bits[37] = 1'b1;
            end
            "memtest_short": begin
                memtest = 1'b1;
                memtest_early = 1'b1;
                short_bit = 55;
                expect_dq[56:55] = 2'b11;
                expect_lanes[7:6] = 2'b11;
                expect_bits[56:55] = 2'b11;
            end
            "memtest_open": begin
                memtest = 1'b1;
                memtest_early = 1'b1;
                open_device = 4;
                open_pin = 11;
                expect_address[11] = 1'b1;
            end
            "memtest_absent": begin
                memtest = 1'b1;
                memtest_early = 1'b1;
                absent_device = 3;
                expect_dq[63:48] = 16'hFFFF;
                expect_lanes[7:6] = 2'b11;
                expect_bits[63:48] = 16'hFFFF;
            end
            default: begin
                $display("unknown case %s", case_name);
                $finish;
            end
        endcase
        for (int d = 0; d < 6; d++)
            device_round_trip[d] = round_trip_ps + device_step_ps * ((d * 5) % 6 - 2);
        for (int l = 0; l < 8; l++)
            for (int w = 0; w < 64; w++)
                store(l, w, word_value(l, w));

        if (memtest_early)
            memtest_request = 1'b1;

        wait (pll_locked);
        #200.0;
        @(posedge core_clk) core_rst = 1'b0;
        @(posedge mem_clk) mem_rst = 1'b0;

        if (memtest)
            run_memtest();
        else
            run_training();

        for (int d = 0; d < 6; d++)
            if (device_errors[d] != 0)
                fail($sformatf("sdram%0d reported %0d errors", d, device_errors[d]));
        if (pll.phase_errors != 0)
            fail($sformatf("PLL model reported %0d phase step errors", pll.phase_errors));

        $display("case %s: %s", case_name, errors == 0 ? "PASS" : "FAIL");
        $finish;
    end

    // training, then line reads with tracking
    task automatic run_training();
        real ready_at;
        real next_arm;
        int  line;

        fork
            begin
                wait (mem_ready);
            end
            begin
                #(ready_limit_ns);
            end
        join_any
        disable fork;
        ready_at = $realtime;
        $display("case %s: round trip %0d ps, mem_ready at %0.1f us, failures %0d", case_name, round_trip_ps,
                 mem_ready ? ready_at / 1000.0 : -1.0, failures_seen);
        $display("  %s", report());

        if (!expect_trained) begin
            if (mem_ready || capture_trained)
                fail("trained although one lane's window is below the minimum");
            if (failures_seen == 0)
                fail("no training failure reported");
            if (capture_counts[15:0] < 2)
                fail("training did not start again after the failure");
        end else if (!mem_ready) begin
            fail("mem_ready never rose");
        end else begin
            if (!capture_trained)
                fail("capture_trained low with mem_ready high");
            if (fixed && (capture_status[15:8] != 8'd24 || capture_taps != 84'd0 || !capture_status[2]))
                fail("fixed setting not phase 24 and taps 0");
            if (!fixed)
                for (int lane = 0; lane < 12; lane++)
                    if (capture_windows[8*lane +: 8] < 8'd32)
                        fail($sformatf("lane %0d window %0d below 32", lane, capture_windows[8*lane +: 8]));

            // line reads, with a tracking arm every 100 us and a quiet gap after it
            next_arm = $realtime + 20000.0;
            line = 0;
            while ($realtime < ready_at + run_ns) begin
                @(posedge core_clk);
                if ($realtime >= next_arm) begin
                    track_arm <= 1'b1;
                    @(posedge core_clk);
                    track_arm <= 1'b0;
                    arms++;
                    next_arm = next_arm + arm_ns;
                    #(arm_ns / 4.0);
                    @(posedge core_clk);
                end
                // ready is looked at half a cycle ahead of the edge that takes the request
                @(negedge core_clk);
                rd_req_valid = 1'b1;
                rd_req_line  = 11'(line);
                rd_req_tag   = 4'(line);
                while (!rd_req_ready)
                    @(negedge core_clk);
                @(posedge core_clk);
                @(negedge core_clk);
                rd_req_valid = 1'b0;
                line = (line + 1) % 8;
                #(2000.0);
            end
            #(5000.0);
            $display("  after %0d arms, %0d lines read, %0d words checked, %0d word errors, round trips now %0d %0d %0d %0d %0d %0d ps",
                     arms, lines_read, words_checked, word_errors, round_trip_now[0], round_trip_now[1],
                     round_trip_now[2], round_trip_now[3], round_trip_now[4], round_trip_now[5]);
            $display("  %s", report());
            $display("  first training %0.1f us, longest tracking run %0.2f us", training_ns / 1000.0,
                     longest_track_ns / 1000.0);
            if (expect_data && word_errors != 0)
                fail($sformatf("%0d read words wrong", word_errors));
            if (!expect_data && word_errors == 0)
                fail("the fixed setting read every word right at the fast round trip");
            if (expect_data && lines_read < 100)
                fail($sformatf("only %0d lines read", lines_read));
            if (!fixed && capture_counts[63:48] < 16'(arms - 1))
                fail($sformatf("%0d tracking runs for %0d arms", capture_counts[63:48], arms));
            if (case_name == "drift" && capture_counts[47:32] == 16'd0)
                fail("the drift moved no phase step");
        end
    endtask

endmodule
