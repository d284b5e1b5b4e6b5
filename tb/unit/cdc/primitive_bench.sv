`timescale 1ps/1ps
module pulse_bench (
    output reg done = 1'b0
);
    import cdc_checks::*;

    int unsigned random_state = 32'h2545F491;

    function automatic int random_range(input int low, input int high);
        random_state = random_step(random_state);
        return low + int'(random_state % (high - low + 1));
    endfunction

    // clocks
    reg src_clk = 1'b0;
    reg dst_clk = 1'b0;
    int src_period = 6000;
    int src_low = 6000;
    int src_high = 6000;
    int dst_period = 6000;
    int dst_low = 6000;
    int dst_high = 6000;

    function automatic int drift(input int period, input int low, input int high);
        int next;
        next = period + random_range(-12, 12);
        return next < low ? low : next > high ? high : next;
    endfunction

    initial begin
        #(random_range(1, 3000));
        forever begin
            src_period = drift(src_period, src_low, src_high);
            #(src_period / 2) src_clk = 1'b1;
            #(src_period - src_period / 2) src_clk = 1'b0;
        end
    end

    initial begin
        #(random_range(1, 3000));
        forever begin
            dst_period = drift(dst_period, dst_low, dst_high);
            #(dst_period / 2) dst_clk = 1'b1;
            #(dst_period - dst_period / 2) dst_clk = 1'b0;
        end
    end

    reg  src_pulse = 1'b0;
    wire dst_pulse;

    pulse_sync dut (.src_clk(src_clk), .src_pulse(src_pulse), .dst_clk(dst_clk), .dst_pulse(dst_pulse));

    // source side
    bit          pulse_request = 1'b0;
    bit          dense = 1'b0;
    bit          random_pulses = 1'b0;
    int unsigned sent = 0;
    longint      sent_time [$];

    always @(posedge src_clk) begin
        if (src_pulse) begin
            sent++;
            sent_time.push_back($time);
        end
        if (pulse_request) begin
            src_pulse <= 1'b1;
            pulse_request = 1'b0;
        end else begin
            src_pulse <= random_pulses && random_range(0, 1) == 1;
        end
    end

    // destination side
    int unsigned received = 0;
    longint      last_dst_edge = 0;
    reg          dst_pulse_previous = 1'b0;

    always @(posedge dst_clk) begin
        longint latency;
        if (dst_pulse) begin
            received++;
            if (!dense) begin
                // from the source edge that took the pulse to the edge that raised dst_pulse
                if (received <= sent_time.size()) begin
                    latency = last_dst_edge - sent_time[received - 1];
                    expect_true("pulse_sync sparse latency within three destination cycles",
                                latency > 0 && latency <= 3 * dst_high,
                                $sformatf("pulse %0d took %0d ps", received, latency));
                end else begin
                    fail("pulse_sync sparse latency within three destination cycles",
                         $sformatf("pulse %0d has no source pulse", received));
                end
                expect_true("pulse_sync sparse pulses one cycle wide", !dst_pulse_previous,
                            "dst_pulse high for two cycles");
            end
        end
        dst_pulse_previous = dst_pulse;
        last_dst_edge = $time;
    end

    task automatic set_clocks(input int source_low, input int source_high, input int destination_low,
                              input int destination_high);
        src_low = source_low;
        src_high = source_high;
        dst_low = destination_low;
        dst_high = destination_high;
        #(4 * (source_high + destination_high));
    endtask

    task automatic restart_counts();
        #(4 * (src_high + dst_high));
        sent = 0;
        received = 0;
        sent_time.delete();
    endtask

    // pulses at least three destination cycles and a source cycle apart
    task automatic sparse_test(input int pulses);
        restart_counts();
        for (int i = 0; i < pulses; i++) begin
            #(3 * dst_high + src_high + random_range(0, 2 * dst_high));
            pulse_request = 1'b1;
        end
        #(4 * (src_high + dst_high));
        expect_true("pulse_sync sparse pulse count", sent == pulses && received == sent,
                    $sformatf("%0d requested, %0d sent, %0d received", pulses, sent, received));
    endtask

    task automatic dense_test(input int cycles);
        restart_counts();
        dense = 1'b1;
        random_pulses = 1'b1;
        repeat (cycles) @(posedge src_clk);
        random_pulses = 1'b0;
        #(4 * (src_high + dst_high));
        expect_true("pulse_sync dense pulses never multiply", received <= sent && received > 0,
                    $sformatf("%0d sent, %0d received", sent, received));
        dense = 1'b0;
    endtask

    initial begin
        int unsigned seed = 1;
        if ($value$plusargs("seed=%d", seed))
            random_state ^= seed * 32'h9E3779B1;
        if (random_state == 0)
            random_state = 1;
        declare("pulse_sync sparse latency within three destination cycles");
        declare("pulse_sync sparse pulses one cycle wide");

        set_clocks(3900, 4400, 9500, 13000);
        sparse_test(300);
        dense_test(400);
        set_clocks(9500, 13000, 3900, 4400);
        sparse_test(300);
        dense_test(400);
        set_clocks(6600, 6800, 6500, 6900);
        sparse_test(300);
        dense_test(400);
        done = 1'b1;
    end

endmodule

module reset_bench (
    output reg done = 1'b0
);
    import cdc_checks::*;

    int unsigned random_state = 32'h6A09E667;

    function automatic int random_range(input int low, input int high);
        random_state = random_step(random_state);
        return low + int'(random_state % (high - low + 1));
    endfunction

    reg clk = 1'b0;
    bit clock_running = 1'b1;
    int period = 8000;

    initial begin
        #(random_range(100, 3000));
        forever begin
            if (!clock_running)
                wait (clock_running);
            period = random_range(7000, 9000);
            #(period / 2) clk = 1'b1;
            #(period - period / 2) clk = 1'b0;
        end
    end

    reg  async_rst = 1'b0;
    wire rst;

    reset_sync dut (.clk(clk), .async_rst(async_rst), .rst(rst));

    // rst must hold after the first edge and fall at the second
    task automatic check_release(input string name);
        @(posedge clk);
        #1;
        expect_true(name, rst, "rst fell at the first edge after release");
        @(posedge clk);
        #1;
        expect_true(name, !rst, "rst still high after the second edge");
    endtask

    task automatic between_edges(input int earliest, input int latest);
        @(posedge clk);
        #(random_range(earliest, latest));
    endtask

    initial begin
        int unsigned seed = 1;
        if ($value$plusargs("seed=%d", seed))
            random_state ^= seed * 32'h9E3779B1;
        if (random_state == 0)
            random_state = 1;

        // power-up
        #1;
        expect_true("reset_sync starts asserted", rst, "rst low at power-up");
        check_release("reset_sync releases at the second edge");

        // assertion between edges, held for a few edges
        repeat (80) begin
            between_edges(200, 6000);
            expect_true("reset_sync asserts asynchronously", !rst, "rst high before assertion");
            async_rst = 1'b1;
            #1;
            expect_true("reset_sync asserts asynchronously", rst, "rst low after async_rst rose");
            repeat (random_range(0, 3)) begin
                @(posedge clk);
                #1;
                expect_true("reset_sync holds while asserted", rst, "rst fell while async_rst high");
            end
            between_edges(200, 6000);
            async_rst = 1'b0;
            #1;
            expect_true("reset_sync holds while asserted", rst, "rst fell without a clock edge");
            check_release("reset_sync releases at the second edge");
        end

        // a pulse that ends before the next edge
        repeat (40) begin
            between_edges(200, 5000);
            async_rst = 1'b1;
            #(random_range(1, 1000));
            async_rst = 1'b0;
            #1;
            expect_true("reset_sync catches a short pulse", rst, "a pulse between edges was missed");
            check_release("reset_sync releases at the second edge");
        end

        // assertion and release with the clock stopped
        repeat (10) begin
            between_edges(200, 3000);
            clock_running = 1'b0;
            #(20000);
            async_rst = 1'b1;
            #1;
            expect_true("reset_sync asserts without a clock", rst, "rst low after async_rst rose");
            #(random_range(100, 5000));
            async_rst = 1'b0;
            #(20000);
            expect_true("reset_sync asserts without a clock", rst, "rst fell without a clock edge");
            clock_running = 1'b1;
            check_release("reset_sync releases at the second edge");
        end
        done = 1'b1;
    end

endmodule

module sync_bench (
    output reg done = 1'b0
);
    import cdc_checks::*;

    localparam [4:0] INIT = 5'b10110;

    int unsigned random_state = 32'hBB67AE85;

    function automatic int random_range(input int low, input int high);
        random_state = random_step(random_state);
        return low + int'(random_state % (high - low + 1));
    endfunction

    reg clk = 1'b0;
    int period = 6000;

    initial begin
        #(random_range(100, 3000));
        forever begin
            period = random_range(5000, 7000);
            #(period / 2) clk = 1'b1;
            #(period - period / 2) clk = 1'b0;
        end
    end

    reg  [4:0] data_in = 5'b01001;
    wire [4:0] data_out;

    sync_bits #(.WIDTH(5), .INIT(INIT)) dut (.clk(clk), .in(data_in), .out(data_out));

    initial begin
        reg [4:0] first_stage;
        reg [4:0] expected;
        int unsigned seed = 1;
        if ($value$plusargs("seed=%d", seed))
            random_state ^= seed * 32'h9E3779B1;
        if (random_state == 0)
            random_state = 1;

        #1;
        expect_true("sync_bits power-up value", data_out == INIT,
                    $sformatf("out %b before the first edge", data_out));

        // out follows in by exactly two edges, in changing between edges
        first_stage = INIT;
        repeat (400) begin
            @(posedge clk);
            expected = first_stage;
            first_stage = data_in;
            #1;
            expect_true("sync_bits two-edge delay", data_out == expected,
                        $sformatf("out %b, expected %b", data_out, expected));
            #(random_range(200, 4000));
            if (random_range(0, 2) != 0)
                data_in = random_range(0, 31);
        end
        done = 1'b1;
    end

endmodule
