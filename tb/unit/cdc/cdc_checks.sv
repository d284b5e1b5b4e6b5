package cdc_checks;

    string prefix = "";
    int    hits [string];
    int    misses [string];

    function automatic void declare(input string name);
        if (!hits.exists(name)) begin
            hits[name] = 0;
            misses[name] = 0;
        end
    endfunction

    function automatic void pass(input string name);
        declare(name);
        hits[name]++;
    endfunction

    // the first few misses of each check are printed, the rest only counted
    function automatic void fail(input string name, input string detail);
        declare(name);
        misses[name]++;
        if (misses[name] <= 5)
            $display("MISS %s%s at %0t ps: %s", prefix, name, $time, detail);
    endfunction

    function automatic void expect_true(input string name, input bit ok, input string detail);
        if (ok)
            pass(name);
        else
            fail(name, detail);
    endfunction

    // xorshift step, kept by each bench
    function automatic int unsigned random_step(input int unsigned state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    // a check that never ran is a failure
    function automatic int report();
        int passed = 0;
        int failed = 0;
        foreach (hits[name]) begin
            if (misses[name] == 0 && hits[name] > 0) begin
                passed++;
                $display("PASS %s%s (%0d evaluations)", prefix, name, hits[name]);
            end else begin
                failed++;
                if (hits[name] + misses[name] == 0)
                    $display("FAIL %s%s (never evaluated)", prefix, name);
                else
                    $display("FAIL %s%s (%0d misses in %0d evaluations)", prefix, name,
                             misses[name], hits[name] + misses[name]);
            end
        end
        $display("%0d passed, %0d failed", passed, failed);
        return failed;
    endfunction

endpackage
