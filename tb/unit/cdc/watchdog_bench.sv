`timescale 1ps/1ps
module watchdog_bench;
    import cdc_checks::*;

    localparam int RELEASE_CYCLES = 256;
    localparam int LOCKS = 4800;
    localparam longint CORE_PERIOD = 13333;
    localparam longint SOURCE_PERIOD_FAST = 13468;
    localparam longint SOURCE_PERIOD_SLOW = 18519;

    // two synchronizer stages, one cycle of skew, one of metastability, four samples, output
    localparam int LOCK_BOUND = 11;
    localparam int LOSS_BOUND = 6;
    localparam int CHANGE_BOUND = 6;
    localparam int WAIT_LIMIT = 4 * RELEASE_CYCLES;

    // clocks
    reg     core_clk = 1'b0;
    reg     src_clk = 1'b0;
    longint source_period = SOURCE_PERIOD_FAST;

    initial begin
        #($urandom_range(CORE_PERIOD - 1, 0));
        forever begin
            #(CORE_PERIOD / 2) core_clk = 1'b1;
            #(CORE_PERIOD - CORE_PERIOD / 2) core_clk = 1'b0;
        end
    end

    initial begin
        #($urandom_range(SOURCE_PERIOD_SLOW - 1, 0));
        forever begin
            #(source_period / 2) src_clk = 1'b1;
            #(source_period - source_period / 2) src_clk = 1'b0;
        end
    end

    // source side
    reg [2:0] alive_count = 3'd0;
    reg [4:0] src_mode = 5'd0;
    reg       src_proven = 1'b0;
    reg       src_fault = 1'b0;
    reg       src_unsupported = 1'b0;
    reg       rst = 1'b1;

    always @(posedge src_clk)
        alive_count <= alive_count + 1'b1;

    wire [4:0] mode;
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
        .RELEASE_CYCLES(RELEASE_CYCLES)
    ) dut (
        .clk(core_clk),
        .rst(rst),
        .src_alive(alive_count[2]),
        .src_mode(src_mode),
        .src_proven(src_proven),
        .src_fault(src_fault),
        .src_unsupported(src_unsupported),
        .mode(mode),
        .src_lost(src_lost),
        .src_hold(src_hold),
        .src_loss_reset(src_loss_reset),
        .loss_event(loss_event),
        .mode_change(mode_change),
        .clock_stopped(clock_stopped),
        .unsupported(unsupported),
        .unsupported_event(unsupported_event)
    );

    // shared between stimulus and checker
    longint   cycle = 0;
    reg [4:0] target = 5'd0;
    reg [4:0] previous_target = 5'd0;
    bit       switching = 1'b0;
    longint   settle_cycle = 0;
    longint   clear_cycle = 0;
    longint   release_cycle = 0;
    bit       fault_active = 1'b0;
    bit       loss_pending = 1'b0;
    longint   loss_cycle = 0;
    bit       quiet_pending = 1'b0;
    bit       change_pending = 1'b0;
    longint   change_cycle = 0;
    reg [4:0] last_proven = 5'd0;
    int       unsupported_rises = 0;
    int       unsupported_events = 0;
    int       proven_locks = 0;
    int       quiet_ends = 0;
    bit       stop_toggles = 1'b0;
    longint   reset_cycle = 0;
    bit       checking = 1'b0;
    int       locks [20];
    int       switches = 0;
    int       worst_lock = 0;
    int       worst_loss = 0;

    // The five mode bits are routed with their own delays. The design takes one of them
    // arriving up to just under one core_clk period after another, and the bench spreads
    // the bits that change over up to two periods, the margin cycle of the four-sample
    // lock, so that a lock from three samples fails here.
    task automatic drive_code(input [4:0] code);
        bit     corner = ($urandom_range(3, 0) == 0);
        longint skew = corner ? $urandom_range(2 * CORE_PERIOD - 1, 2 * CORE_PERIOD - 1500)
                              : $urandom_range(2 * CORE_PERIOD - 1, 1);
        int     first = $urandom_range(4, 0);
        int     last;
        longint launch = $urandom_range(2000, 200);
        longint offset [5];
        longint elapsed = 0;
        bit     pending [5];

        // the first bit at 0, the last of the others at the skew, the rest between
        do
            last = $urandom_range(4, 0);
        while (last == first);
        for (int i = 0; i < 5; i++) begin
            pending[i] = (src_mode[i] != code[i]);
            offset[i] = (i == first) ? 0 : (i == last) ? skew : $urandom_range(skew, 0);
        end

        // the corner: the first bit just before a core_clk edge, the last
        // close to two periods later
        @(posedge src_clk);
        if (corner) begin
            @(posedge core_clk);
            #(CORE_PERIOD - $urandom_range(1400, 100));
        end else begin
            #(launch);
        end
        if (loss_pending)
            loss_cycle = cycle;
        while (pending[0] || pending[1] || pending[2] || pending[3] || pending[4]) begin
            longint soonest = -1;
            for (int i = 0; i < 5; i++)
                if (pending[i] && (soonest < 0 || offset[i] < soonest))
                    soonest = offset[i];
            if (soonest > elapsed)
                #(soonest - elapsed);
            elapsed = soonest;
            for (int i = 0; i < 5; i++)
                if (pending[i] && offset[i] == soonest) begin
                    src_mode[i] = code[i];
                    pending[i] = 1'b0;
                end
            settle_cycle = cycle;
        end
    endtask

    task automatic wait_core(input int count);
        repeat (count) @(posedge core_clk);
    endtask

    task automatic wait_until_lost();
        for (int i = 0; i < WAIT_LIMIT && !src_lost; i++)
            @(posedge core_clk);
    endtask

    // the detector proves a lock at a VS; ERROR bit 4 follows for a new mode
    task automatic set_proven();
        src_proven = 1'b1;
        proven_locks++;
        if (last_proven != 5'd0 && last_proven != target) begin
            change_pending = 1'b1;
            change_cycle = cycle;
        end
        last_proven = target;
    endtask

    task automatic make_proven();
        @(posedge src_clk);
        #($urandom_range(2000, 200));
        set_proven();
    endtask

    // The first frame of a listed timing can move an unproven lock straight
    // to another code at its end, and the detector raises proven eight
    // src_clk cycles after the code.
    task automatic switch_code(input [4:0] code);
        previous_target = target;
        switching = 1'b1;
        quiet_pending = 1'b1;
        quiet_ends++;
        switches++;
        fork
            begin
                @(posedge src_clk);
                repeat (8) @(posedge src_clk);
                #($urandom_range(2000, 200));
                set_proven();
            end
        join_none
        target = code;
        drive_code(code);
        for (int i = 0; i < WAIT_LIMIT && !(mode == target && src_proven); i++)
            @(posedge core_clk);
        wait_core(8);
        switching = 1'b0;
        quiet_pending = 1'b0;
    endtask

    // a proven lock ends in a loss, by a fault or by a source reset that
    // clears the code, and an unproven one ends quietly
    task automatic make_loss(input int kind);
        wait_core(1);
        if (!src_proven) begin
            quiet_pending = 1'b1;
            quiet_ends++;
            drive_code(5'd0);
        end else if (kind == 0) begin
            loss_pending = 1'b1;
            loss_cycle = cycle;
            drive_code(5'd0);
            src_proven = 1'b0;
        end else begin
            @(posedge src_clk);
            #($urandom_range(2000, 200));
            loss_pending = 1'b1;
            loss_cycle = cycle;
            fault_active = 1'b1;
            src_fault = 1'b1;
            repeat ($urandom_range(6, 2)) @(posedge src_clk);
            src_fault = 1'b0;
            src_proven = 1'b0;
            clear_cycle = cycle;
            fault_active = 1'b0;
        end
        wait_until_lost();
        wait_core(2);
        quiet_pending = 1'b0;
    endtask

    // stimulus
    initial begin
        int kind = 0;
        int seed = 1;

        void'($value$plusargs("seed=%d", seed));
        prefix = "watchdog: ";
        declare("mode is 0 or the mode being locked");
        declare("loss_event only after a loss");
        declare("loss declared in bound");
        declare("src_lost rises only with loss_event");
        declare("src_lost matches mode");
        declare("mode_change only on a new proven mode");
        declare("mode_change in bound");
        declare("lock in bound");
        declare("no loss reset at a quiet end");
        declare("src_hold follows src_loss_reset");
        declare("one unsupported_event per rise");
        wait_core(8);
        rst = 1'b0;
        release_cycle = cycle;
        reset_cycle = cycle;
        checking = 1'b1;

        for (int lock = 0; lock < LOCKS; lock++) begin
            reg [4:0] code;
            reg [4:0] other;

            if (lock == LOCKS / 2)
                source_period = SOURCE_PERIOD_SLOW;

            // after a fault the code can stay, then the relock needs no code change
            if (kind != 0 && src_mode != 5'd0 && $urandom_range(1, 0) == 1)
                code = src_mode;
            else
                code = 5'd0;

            if (code == 5'd0) begin
                if (src_mode != 5'd0)
                    drive_code(5'd0);
                code = 5'($urandom_range(19, 1));
                target = code;

                // most codes arrive after the hold ends, when the watchdog samples them
                if ($urandom_range(3, 0) != 0) begin
                    for (int i = 0; i < WAIT_LIMIT && src_loss_reset; i++)
                        @(posedge core_clk);
                    wait_core($urandom_range(40, 0));
                end else begin
                    wait_core($urandom_range(RELEASE_CYCLES, 0));
                end
                drive_code(code);
            end

            for (int i = 0; i < WAIT_LIMIT && mode != target; i++)
                @(posedge core_clk);
            wait_core($urandom_range(120, 4));
            if (!src_proven && $urandom_range(3, 0) == 0) begin
                do
                    other = 5'($urandom_range(19, 1));
                while (other == target);
                switch_code(other);
                wait_core($urandom_range(60, 8));
            end else if (!src_proven && $urandom_range(2, 0) != 0) begin
                make_proven();
                wait_core($urandom_range(60, 8));
            end

            kind = $urandom_range(3, 0);
            if (kind == 3)
                kind = 0;
            make_loss(kind);
        end

        stop_toggles = 1'b1;
        wait_core(16);
        checking = 1'b0;
        finish_bench(seed);
    end

    // the unsupported level, independent of the lock
    initial begin
        wait (!rst);
        while (!stop_toggles) begin
            repeat ($urandom_range(400, 20)) @(posedge src_clk);
            #($urandom_range(2000, 200));
            if (stop_toggles)
                break;
            src_unsupported = !src_unsupported;
            if (src_unsupported)
                unsupported_rises++;
        end
    end

    // checks on every core_clk cycle
    reg [4:0] mode_before = 5'd0;
    longint   lock_cycle = 0;
    reg       lost_before = 1'b1;
    reg       loss_reset_before = 1'b0;
    bit       lock_missed = 1'b0;

    always @(posedge core_clk) begin
        longint ready;

        cycle <= cycle + 1;
        if (checking) begin
            expect_true("mode is 0 or the mode being locked",
                        mode == 5'd0 || mode == target || (switching && mode == previous_target),
                        $sformatf("mode %0d while locking mode %0d", mode, target));

            if (loss_reset_before && !src_loss_reset)
                release_cycle = cycle;

            // loss
            if (loss_event) begin
                expect_true("loss_event only after a loss", loss_pending,
                            $sformatf("loss_event in mode %0d while locking mode %0d", mode_before, target));
                if (loss_pending && cycle - loss_cycle > worst_loss)
                    worst_loss = int'(cycle - loss_cycle);
                loss_pending = 1'b0;
            end else if (loss_pending && cycle - loss_cycle > LOSS_BOUND) begin
                fail("loss declared in bound", $sformatf("no loss_event %0d cycles after a loss in mode %0d",
                                                        cycle - loss_cycle, target));
                loss_pending = 1'b0;
            end else if (loss_pending) begin
                pass("loss declared in bound");
            end
            expect_true("src_lost rises only with loss_event", !src_lost || lost_before || loss_event || quiet_pending,
                        "src_lost set without loss_event");
            if (quiet_pending && loss_event)
                fail("loss_event only after a loss", "loss_event at the end of an unproven lock");
            if (quiet_pending && src_loss_reset && !loss_reset_before)
                fail("no loss reset at a quiet end", "src_loss_reset at the end of an unproven lock");
            else if (quiet_pending && src_lost && !lost_before)
                pass("no loss reset at a quiet end");
            // src_hold is also high in the first cycle after the watchdog's reset
            expect_true("src_hold follows src_loss_reset", src_hold == src_loss_reset || cycle - reset_cycle <= 2,
                        $sformatf("src_hold %0d with src_loss_reset %0d", src_hold, src_loss_reset));
            if (unsupported_event)
                unsupported_events++;

            // mode change at the proof of a lock in a new mode
            if (mode_change) begin
                expect_true("mode_change only on a new proven mode", change_pending,
                            $sformatf("mode_change in mode %0d, last proven %0d", mode, last_proven));
                change_pending = 1'b0;
            end else if (change_pending && mode != 5'd0 && cycle - change_cycle > CHANGE_BOUND &&
                         cycle - lock_cycle > CHANGE_BOUND) begin
                fail("mode_change in bound", $sformatf("no mode_change %0d cycles after the proof of mode %0d",
                                                      cycle - change_cycle, target));
                change_pending = 1'b0;
            end else if (change_pending) begin
                pass("mode_change in bound");
            end
            expect_true("src_lost matches mode", src_lost == (mode == 5'd0),
                        $sformatf("src_lost %0d with mode %0d", src_lost, mode));

            // lock
            if (mode != 5'd0 && mode_before == 5'd0) begin
                lock_cycle = cycle;
                ready = settle_cycle;
                if (clear_cycle > ready)
                    ready = clear_cycle;
                if (release_cycle > ready)
                    ready = release_cycle;
                locks[mode]++;
                expect_true("lock in bound", cycle - ready <= LOCK_BOUND,
                            $sformatf("lock %0d cycles after the code settled", cycle - ready));
                if (cycle - ready > worst_lock)
                    worst_lock = int'(cycle - ready);
                lock_missed = 1'b0;
            end

            // a settled code with the hold over and no fault must lock
            ready = settle_cycle > clear_cycle ? settle_cycle : clear_cycle;
            if (release_cycle > ready)
                ready = release_cycle;
            if (mode == 5'd0 && target != 5'd0 && src_mode == target && !fault_active && !loss_pending
                    && !src_loss_reset && cycle - ready > LOCK_BOUND && !lock_missed) begin
                fail("lock in bound", $sformatf("no lock in mode %0d %0d cycles after the code settled",
                                               target, cycle - ready));
                lock_missed = 1'b1;
            end
        end
        mode_before <= mode;
        lost_before <= src_lost;
        loss_reset_before <= src_loss_reset;
    end

    function automatic void finish_bench(input int seed);
        longint checks = 0;
        int     missed = 0;
        longint failures = 0;
        int     total = 0;
        int     listed = 0;
        string  figures;

        foreach (locks[code]) begin
            total += locks[code];
            if (code >= 4)
                listed += locks[code];
        end
        if (switches == 0)
            missed++;

        if (unsupported_events == unsupported_rises && unsupported_rises > 0)
            pass("one unsupported_event per rise");
        else
            fail("one unsupported_event per rise", $sformatf("%0d events for %0d rises", unsupported_events,
                                                            unsupported_rises));
        foreach (hits[name]) begin
            checks += hits[name] + misses[name];
            failures += misses[name];
            if (misses[name] != 0 || hits[name] == 0)
                missed++;
            if (hits[name] + misses[name] == 0)
                $display("MISS %s%s never evaluated", prefix, name);
        end
        if (total < LOCKS)
            missed++;
        figures = $sformatf("%0d checks, %0d locks (mode 1 %0d, mode 2 %0d, mode 3 %0d, codes 4 to 19 %0d, %0d proven, %0d quiet ends, %0d switches), worst lock %0d cycles, worst loss %0d cycles, seed %0d",
                            checks, total, locks[1], locks[2], locks[3], listed, proven_locks, quiet_ends, switches,
                            worst_lock, worst_loss, seed);
        if (missed == 0) begin
            $display("PASS watchdog mode lock: %s", figures);
            $display("1 passed, 0 failed");
        end else begin
            $display("FAIL watchdog mode lock: %0d misses in %0d named checks, %s", failures, missed, figures);
            $display("0 passed, 1 failed");
        end
        $finish;
    endfunction

    initial begin
        #(64'd400_000_000_000);
        $display("FAIL watchdog mode lock: simulation did not end in time");
        $display("0 passed, 1 failed");
        $finish;
    end

endmodule
