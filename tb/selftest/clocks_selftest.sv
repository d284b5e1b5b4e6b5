module clocks_selftest;

    localparam real REFERENCE_NS = 40.0 / (1.0 + 150e-6);

    reg  osc = 1'b0;
    reg  osc_running = 1'b1;
    real osc_half = REFERENCE_NS / 2.0;
    wire core_clk, mem_clk, locked;

    always begin
        #(osc_half);
        if (osc_running)
            osc = ~osc;
    end

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(3), .FEEDBK_PATH("INT_OP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(10), .CLKOP_CPHASE(9),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(5)
    ) pll (
        .CLKI(osc), .CLKFB(1'b0), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .CLKOP(core_clk), .CLKOS(mem_clk), .CLKOS2(), .CLKOS3(), .LOCK(locked),
        .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // serializer chain on a 210 MHz edge clock
    reg  eclk_in = 1'b0;
    wire eclk, sclk, serial;
    reg  [6:0] word = 7'd0;
    reg  stop = 1'b1;
    reg  reset = 1'b1;

    always #(1000.0 / 420.0) eclk_in = ~eclk_in;

    ECLKSYNCB gate (.ECLKI(eclk_in), .STOP(stop), .ECLKO(eclk));
    CLKDIVF #(.DIV("3.5")) divider (.CLKI(eclk), .RST(reset), .ALIGNWD(1'b0), .CDIVX(sclk));
    ODDR71B serializer (
        .D0(word[0]), .D1(word[1]), .D2(word[2]), .D3(word[3]), .D4(word[4]), .D5(word[5]), .D6(word[6]),
        .SCLK(sclk), .ECLK(eclk), .RST(reset), .Q(serial)
    );

    always @(posedge sclk)
        word <= word + 7'd37;

    int errors = 0;

    task automatic check(input bit condition, input string text);
        if (!condition) begin
            errors++;
            $display("FAIL %s", text);
        end else begin
            $display("PASS %s", text);
        end
    endtask

    int core_edges = 0, mem_edges = 0;
    bit counting = 1'b0;
    always @(posedge core_clk) if (counting) core_edges++;
    always @(posedge mem_clk) if (counting) mem_edges++;

    // serial capture: bits by ECLK half, words by SCLK rise
    int  halves_since_rise = 0;
    bit  [6:0] assembled;
    bit  [6:0] sent [$];
    int  word_errors = 0, words_checked = 0;
    bit  serial_on = 1'b0;

    always @(posedge sclk) if (serial_on) sent.push_back(word);

    // SCLK rises 1 ps after the edge that carries the seventh bit, which
    // clears the half count, so a count of 0 half a nanosecond later is slot 7
    always @(posedge eclk or negedge eclk) begin
        int slot;
        #0.5;
        slot = halves_since_rise == 0 ? 7 : halves_since_rise;
        if (serial_on) begin
            if (slot >= 1 && slot <= 7)
                assembled[slot - 1] = serial;
            if (slot == 7) begin
                // the word taken two SCLK rises before this one
                if (sent.size() >= 3) begin
                    words_checked++;
                    if (assembled != sent[sent.size() - 3])
                        word_errors++;
                end
            end
        end
    end

    always @(posedge sclk) halves_since_rise = 0;
    always @(posedge eclk or negedge eclk) halves_since_rise++;

    // CLKOP against the reference, 1 ns after each reference rise
    real clkop_rise = 0.0;
    real reference_lag = 0.0;
    real relocked_at = -1.0;
    always @(posedge core_clk) clkop_rise = $realtime;
    always @(posedge osc) begin
        #(1.0);
        reference_lag = $realtime - clkop_rise - 1.0;
    end
    always @(posedge locked) relocked_at = $realtime;

    real lag_before, returned_at;

    initial begin
        #(5000.0);
        check(locked, "pll locks within 5 us");
        counting = 1'b1;
        #(100000.0);
        counting = 1'b0;
        // 100 us at 75 and 125 MHz, 150 ppm fast
        check(core_edges >= 7500 && core_edges <= 7503, $sformatf("CLKOP 75 MHz x (1 + 150 ppm): %0d edges in 100 us", core_edges));
        check(mem_edges >= 12501 && mem_edges <= 12504, $sformatf("CLKOS 125 MHz x (1 + 150 ppm): %0d edges in 100 us", mem_edges));

        // a 300 ppm step of the reference is followed
        osc_half = 40.0 / (1.0 - 150e-6) / 2.0;
        #(5000.0);
        core_edges = 0;
        counting = 1'b1;
        #(100000.0);
        counting = 1'b0;
        check(locked && core_edges >= 7497 && core_edges <= 7500, $sformatf("CLKOP follows the reference 150 ppm slow: %0d edges", core_edges));

        osc_running = 1'b0;
        #(2000.0);
        check(!locked, "lock drops when the reference stops");
        osc_running = 1'b1;

        #(100.0);
        stop = 1'b0;
        #(100.0);
        reset = 1'b0;
        #(200.0);
        serial_on = 1'b1;
        #(2000.0);
        check(words_checked > 50 && word_errors == 0,
               $sformatf("ODDR71B sends D0 first, %0d words, %0d wrong", words_checked, word_errors));

        // a 20 us stop: CLKOP restarts from the reference on its return, in
        // the same phase, and lock follows after the usual 64 edges
        lag_before = reference_lag;
        osc_running = 1'b0;
        #(20000.0);
        check(!locked, "lock drops in a 20 us reference stop");
        osc_running = 1'b1;
        returned_at = $realtime;
        #(1000.0);
        core_edges = 0;
        counting = 1'b1;
        #(10000.0);
        counting = 1'b0;
        check(core_edges >= 749 && core_edges <= 751,
              $sformatf("CLKOP runs at 75 MHz from 1 us after the reference returns: %0d edges in 10 us", core_edges));
        check(relocked_at > returned_at && relocked_at - returned_at < 66.5 * 40.0,
              $sformatf("lock returns %0.3f us after the reference, within 66 of its periods (2.64 us)",
                        (relocked_at - returned_at) / 1000.0));
        check(reference_lag > lag_before - 0.01 && reference_lag < lag_before + 0.01,
              $sformatf("CLKOP keeps its phase to the reference: %0.3f ns after the stop, %0.3f ns before",
                        reference_lag, lag_before));

        $display("clocks selftest: %0d errors", errors);
        $finish;
    end

endmodule
