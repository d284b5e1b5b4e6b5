`timescale 1ps/1ps
module rate_bench;
    import cdc_checks::*;

    localparam int RATE_WINDOW = 2048;
    localparam int RELEASE_CYCLES = 256;
    localparam longint CORE_PERIOD = 13333;
    localparam int STEADY_WINDOWS = 22;
    localparam int KEEP_WINDOWS = 16;
    localparam int PHASE_STEPS = 192;
    localparam int LOCK_LIMIT = 64;
    localparam int WAIT_LIMIT = 8 * RELEASE_CYCLES;

    // two synchronizer stages, one cycle of skew, the last count of the
    // window, the compare and the event
    localparam int LOSS_MARGIN = 8;
    localparam int LOSS_BOUND = 2 * RATE_WINDOW + LOSS_MARGIN;

    // clocks
    reg     core_clk = 1'b0;
    reg     src_clk = 1'b0;
    longint source_period = 18519;

    initial begin
        #($urandom_range(CORE_PERIOD - 1, 0));
        forever begin
            #(CORE_PERIOD / 2) core_clk = 1'b1;
            #(CORE_PERIOD - CORE_PERIOD / 2) core_clk = 1'b0;
        end
    end

    initial begin
        #($urandom_range(20000, 0));
        forever begin
            #(source_period / 2) src_clk = 1'b1;
            #(source_period - source_period / 2) src_clk = 1'b0;
        end
    end

    // source side
    reg [2:0] alive_count = 3'd0;
    reg [4:0] src_mode = 5'd0;
    reg       src_proven = 1'b0;
    reg       rst = 1'b1;

    always @(posedge src_clk)
        alive_count <= alive_count + 1'b1;

    wire [4:0] mode;
    wire [4:0] shown_mode;
    wire       src_lost;
    wire       src_hold;
    wire       src_loss_reset;
    wire       loss_event;
    wire       mode_change;
    wire       clock_stopped;
    wire       unsupported;
    wire       unsupported_event;

    src_watchdog #(
        .CLOCK_TIMEOUT(32),
        .RELEASE_CYCLES(RELEASE_CYCLES),
        .RATE_WINDOW(RATE_WINDOW)
    ) dut (
        .clk(core_clk),
        .rst(rst),
        .src_alive(alive_count[2]),
        .src_mode(src_mode),
        .src_proven(src_proven),
        .src_fault(1'b0),
        .src_unsupported(1'b0),
        .mode(mode),
        .shown_mode(shown_mode),
        .src_lost(src_lost),
        .src_hold(src_hold),
        .src_loss_reset(src_loss_reset),
        .loss_event(loss_event),
        .mode_change(mode_change),
        .clock_stopped(clock_stopped),
        .unsupported(unsupported),
        .unsupported_event(unsupported_event)
    );

    // events seen on every core_clk cycle
    longint   cycle = 0;
    int       losses = 0;
    longint   loss_cycle = 0;
    int       stops = 0;
    int       breaks = 0;
    bit       watching = 1'b0;
    reg [4:0] locked_code = 5'd0;
    reg       stopped_before = 1'b0;

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
        if (loss_event) begin
            losses++;
            loss_cycle = cycle;
            expect_true("loss ends the lock", mode == 5'd0 && src_lost && src_loss_reset,
                        $sformatf("mode %0d, src_lost %0d, src_loss_reset %0d with loss_event", mode, src_lost,
                                  src_loss_reset));
        end
        if (clock_stopped && !stopped_before)
            stops++;
        stopped_before <= clock_stopped;
        if (watching && mode != locked_code)
            breaks++;
    end

    // figures of each check, shown with its result
    string figures [string];
    real   worst_step = 0.0;

    function automatic void note(input string name, input string text);
        if (figures.exists(name))
            figures[name] = {figures[name], "; ", text};
        else
            figures[name] = text;
    endfunction

    function automatic longint period_of(input real mhz);
        return longint'(1.0e6 / mhz);
    endfunction

    // toggles of src_alive in one window, four src_clk cycles each
    function automatic real toggles_of(input real mhz);
        return RATE_WINDOW * CORE_PERIOD / (4.0 * real'(period_of(mhz)));
    endfunction

    function automatic string rate_text(input real mhz);
        int count = int'($floor(toggles_of(mhz)));
        return $sformatf("%0.2f MHz (%0.1f toggles a window, tolerance %0d)", mhz, toggles_of(mhz), count / 16);
    endfunction

    function automatic string step_text(input real percent);
        return $sformatf("%s%0.1f%%", percent < 0.0 ? "-" : "+", percent < 0.0 ? -percent : percent);
    endfunction

    function automatic string target_text(input real mhz);
        return $sformatf("%0.2f MHz (%0.1f toggles)", mhz, toggles_of(mhz));
    endfunction

    function automatic string delay_text(input real windows);
        return windows < 0.0 ? "no loss" : $sformatf("%0.2f windows", windows);
    endfunction

    task automatic wait_core(input int count);
        repeat (count) @(posedge core_clk);
    endtask

    // the detector's code and proof change at a src_clk edge
    task automatic source_set(input [4:0] code, input bit proof);
        @(posedge src_clk);
        #($urandom_range(2000, 200));
        src_mode = code;
        src_proven = proof;
    endtask

    task automatic set_rate(input real mhz);
        @(posedge src_clk);
        source_period = period_of(mhz);
    endtask

    // a provisional lock once any hold has ended
    task automatic lock(input real mhz);
        set_rate(mhz);
        for (int i = 0; i < WAIT_LIMIT && (src_loss_reset || mode != 5'd0); i++)
            @(posedge core_clk);
        wait_core($urandom_range(40, 4));
        locked_code = 5'($urandom_range(19, 1));
        source_set(locked_code, 1'b0);
        for (int i = 0; i < LOCK_LIMIT && mode != locked_code; i++)
            @(posedge core_clk);
        expect_true("code locked", mode == locked_code,
                    $sformatf("mode %0d at %s, expected %0d", mode, rate_text(mhz), locked_code));
    endtask

    task automatic prove();
        source_set(locked_code, 1'b1);
        wait_core(8);
    endtask

    // at least one whole window before the proof
    task automatic proven_lock(input real mhz);
        lock(mhz);
        wait_core(2 * RATE_WINDOW + $urandom_range(RATE_WINDOW - 1, 0));
        prove();
    endtask

    // The detector's domain is reset by the loss, or the source goes away
    // at the end of a case. The lock ends and its hold is released.
    task automatic end_lock();
        source_set(5'd0, 1'b0);
        for (int i = 0; i < WAIT_LIMIT && (mode != 5'd0 || src_loss_reset); i++)
            @(posedge core_clk);
    endtask

    // losses, cycles off the locked code and clock stops while the lock is watched
    task automatic hold_cycles(input int cycles, output int lost, output int broken, output int stopped);
        int losses_before = losses;
        int breaks_before = breaks;
        int stops_before = stops;
        watching = 1'b1;
        wait_core(cycles);
        watching = 1'b0;
        lost = losses - losses_before;
        broken = breaks - breaks_before;
        stopped = stops - stops_before;
    endtask

    // a steady clock
    task automatic steady_case(input real mhz);
        string name = "steady rate keeps the lock";
        int    lost;
        int    broken;
        int    stopped;
        proven_lock(mhz);
        hold_cycles(STEADY_WINDOWS * RATE_WINDOW, lost, broken, stopped);
        expect_true(name, lost == 0 && broken == 0 && stopped == 0,
                    $sformatf("%0d losses, %0d cycles off the lock, %0d stops in %0d windows at %s", lost, broken,
                              stopped, STEADY_WINDOWS, rate_text(mhz)));
        note(name, $sformatf("%0.2f MHz %0d windows", mhz, STEADY_WINDOWS));
        $display("rate: steady %s, %0d windows after the proof, %0d losses", rate_text(mhz), STEADY_WINDOWS, lost);
        end_lock();
    endtask

    // a step after the proof that stays within the tolerance
    task automatic keep_case(input real mhz, input real percent);
        string name = "step within a sixteenth keeps the lock";
        real   target = mhz * (1.0 + percent / 100.0);
        int    lost;
        int    broken;
        int    stopped;
        proven_lock(mhz);
        wait_core(RATE_WINDOW + $urandom_range(RATE_WINDOW - 1, 0));
        set_rate(target);
        hold_cycles(KEEP_WINDOWS * RATE_WINDOW, lost, broken, stopped);
        expect_true(name, lost == 0 && broken == 0 && stopped == 0,
                    $sformatf("%0d losses, %0d cycles off the lock, %0d stops in %0d windows after %s to %s", lost,
                              broken, stopped, KEEP_WINDOWS, rate_text(mhz), target_text(target)));
        note(name, $sformatf("%0.2f MHz %s", mhz, step_text(percent)));
        $display("rate: step %s to %s (%s), %0d windows after it, %0d losses", rate_text(mhz),
                 target_text(target), step_text(percent), KEEP_WINDOWS, lost);
        end_lock();
    endtask

    // A step beyond the tolerance at a random phase of the window, from a
    // proven lock whose reference is taken. Gives the delay in windows.
    task automatic loss_step(input string name, input real mhz, input real target, output real windows);
        int     losses_before;
        int     stops_before;
        longint step_cycle;
        longint delay = -1;
        string  stop_text;
        wait_core(RATE_WINDOW + $urandom_range(RATE_WINDOW - 1, 0));
        losses_before = losses;
        stops_before = stops;
        set_rate(target);
        step_cycle = cycle;
        for (int i = 0; i < LOSS_BOUND + 2 * RATE_WINDOW && losses == losses_before; i++)
            @(posedge core_clk);
        if (losses != losses_before)
            delay = loss_cycle - step_cycle;
        windows = delay < 0 ? -1.0 : real'(delay) / RATE_WINDOW;
        expect_true(name, delay >= 0 && delay <= LOSS_BOUND,
                    delay < 0 ? $sformatf("no loss_event in %0d cycles after %s to %s", LOSS_BOUND + 2 * RATE_WINDOW,
                                          rate_text(mhz), target_text(target))
                              : $sformatf("loss_event %0d cycles (%0.2f windows) after %s to %s, bound %0d",
                                          delay, windows, rate_text(mhz), target_text(target), LOSS_BOUND));
        stop_text = stops != stops_before ? ", clock stop seen" : "";
        $display("rate: step %s to %s, loss_event after %0d cycles (%0.2f windows)%s", rate_text(mhz),
                 target_text(target), delay, windows, stop_text);
        end_lock();
    endtask

    // a step beyond a sixteenth
    task automatic loss_case(input real mhz, input real percent);
        string name = "step beyond a sixteenth ends the lock in two windows";
        real   windows;
        proven_lock(mhz);
        loss_step(name, mhz, mhz * (1.0 + percent / 100.0), windows);
        note(name, $sformatf("%0.2f MHz %s %s", mhz, step_text(percent), delay_text(windows)));
        if (windows > worst_step)
            worst_step = windows;
    endtask

    // a step while the lock is provisional, with a whole window of the
    // new rate before the proof
    task automatic provisional_case(input real mhz, input real percent);
        string keep_name = "step before the proof keeps the lock";
        string follow_name = "rate at the proof is the reference";
        real   target = mhz * (1.0 + percent / 100.0);
        int    lost;
        int    broken;
        int    stopped;
        lock(mhz);
        wait_core(2 * RATE_WINDOW + $urandom_range(RATE_WINDOW - 1, 0));
        set_rate(target);
        hold_cycles(2 * RATE_WINDOW + LOSS_MARGIN + $urandom_range(RATE_WINDOW - 1, 0), lost, broken, stopped);
        expect_true(keep_name, lost == 0 && broken == 0 && mode == locked_code && stopped == 0,
                    $sformatf("%0d losses, %0d cycles off the lock, mode %0d after %s to %s before the proof", lost,
                              broken, mode, rate_text(mhz), target_text(target)));
        note(keep_name, $sformatf("%0.2f MHz %s", mhz, step_text(percent)));
        prove();
        hold_cycles(STEADY_WINDOWS * RATE_WINDOW, lost, broken, stopped);
        expect_true(follow_name, lost == 0 && broken == 0 && stopped == 0,
                    $sformatf("%0d losses, %0d cycles off the lock in %0d windows at %s after a proof there", lost,
                              broken, STEADY_WINDOWS, rate_text(target)));
        note(follow_name, $sformatf("%0.2f MHz %0d windows", target, STEADY_WINDOWS));
        $display("rate: step %s to %s before the proof, %0d windows after the proof, %0d losses", rate_text(mhz),
                 target_text(target), STEADY_WINDOWS, lost);
        end_lock();
    endtask

    // a proof before any whole window of the lock, so the first whole
    // window after it is the reference
    task automatic early_proof_case(input real mhz, input real percent);
        string name = "first whole window after an early proof is the reference";
        real   windows;
        int    lost;
        int    broken;
        int    stopped;
        lock(mhz);
        wait_core($urandom_range(200, 16));
        prove();
        hold_cycles(STEADY_WINDOWS * RATE_WINDOW, lost, broken, stopped);
        expect_true(name, lost == 0 && broken == 0 && stopped == 0,
                    $sformatf("%0d losses, %0d cycles off the lock in %0d windows at %s", lost, broken, STEADY_WINDOWS,
                              rate_text(mhz)));
        loss_step(name, mhz, mhz * (1.0 + percent / 100.0), windows);
        note(name, $sformatf("%0.2f MHz %0d windows, then %s %s", mhz, STEADY_WINDOWS, step_text(percent),
                             delay_text(windows)));
    endtask

    // steps just beyond the tolerance at random phases of the window,
    // where the delay comes closest to two windows
    task automatic phase_cases();
        string name = "step at a random phase ends the lock in two windows";
        real   mhz;
        real   percent;
        real   windows;
        int    phase_losses = 0;
        real   earliest = 0.0;
        real   latest = 0.0;
        for (int step = 0; step < PHASE_STEPS; step++) begin
            mhz = step % 4 < 2 ? 82.5 : 54.0;
            percent = step % 4 < 2 ? 7.0 : 8.0;
            if (step % 2 == 1)
                percent = -percent;
            proven_lock(mhz);
            loss_step(name, mhz, mhz * (1.0 + percent / 100.0), windows);
            if (windows > worst_step)
                worst_step = windows;
            if (windows >= 0.0) begin
                if (phase_losses == 0 || windows < earliest)
                    earliest = windows;
                if (windows > latest)
                    latest = windows;
                phase_losses++;
            end
        end
        note(name, $sformatf("%0d steps of 82.50 MHz +7%% and -7%%, 54.00 MHz +8%% and -8%%, %0d losses, %0.2f to %0.2f windows",
                             PHASE_STEPS, phase_losses, earliest, latest));
    endtask

    initial begin
        int     seed = 1;
        int     passed = 0;
        int     failed = 0;
        real    kept [4] = '{4.0, -4.0, 5.5, -5.5};

        void'($value$plusargs("seed=%d", seed));
        prefix = "rate: ";
        declare("code locked");
        declare("loss ends the lock");
        declare("steady rate keeps the lock");
        declare("step within a sixteenth keeps the lock");
        declare("step beyond a sixteenth ends the lock in two windows");
        declare("step before the proof keeps the lock");
        declare("rate at the proof is the reference");
        declare("first whole window after an early proof is the reference");
        declare("step at a random phase ends the lock in two windows");
        wait_core(8);
        rst = 1'b0;
        wait_core(RELEASE_CYCLES + 16);

        steady_case(54.0);
        steady_case(14.3);
        steady_case(10.0);
        steady_case(82.5);

        // 10 MHz has too few toggles a window for a step close to the tolerance
        foreach (kept[i]) begin
            keep_case(54.0, kept[i]);
            keep_case(82.5, kept[i]);
        end

        loss_case(54.0, 10.0);
        loss_case(54.0, -10.0);
        loss_case(54.0, 50.0);
        loss_case(54.0, -50.0);
        loss_case(82.5, -10.0);
        loss_case(10.0, 10.0);
        loss_case(14.3, -25.0);
        // half rate is below the range, so the clock stop is found as well
        loss_case(14.3, -50.0);

        provisional_case(54.0, 50.0);
        provisional_case(54.0, -50.0);
        provisional_case(82.5, -10.0);
        early_proof_case(54.0, 10.0);
        early_proof_case(82.5, -10.0);

        phase_cases();

        foreach (hits[name]) begin
            string figure;
            figure = figures.exists(name) ? {", ", figures[name]} : "";
            if (misses[name] == 0 && hits[name] > 0) begin
                passed++;
                $display("PASS %s%s (%0d evaluations%s)", prefix, name, hits[name], figure);
            end else begin
                failed++;
                $display("FAIL %s%s (%0d misses in %0d evaluations%s)", prefix, name, misses[name],
                         hits[name] + misses[name], figure);
            end
        end
        $display("rate: worst delay %0.2f windows of %0d cycles, bound %0d cycles, %0d core_clk cycles, seed %0d",
                 worst_step, RATE_WINDOW, LOSS_BOUND, cycle, seed);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #(64'd400_000_000_000);
        $display("FAIL rate: simulation did not end in time");
        $display("0 passed, 1 failed");
        $finish;
    end

endmodule
