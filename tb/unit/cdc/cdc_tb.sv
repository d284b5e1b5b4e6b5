`timescale 1ps/1ps
module cdc_tb;
    import cdc_checks::*;

    localparam BENCHES = 6;
    localparam longint TIME_LIMIT = 64'd2_000_000_000;

    wire [BENCHES-1:0] done;

    fifo_bench #(.WIDTH(8), .ADDR_BITS(4)) narrow (.done(done[0]));
    fifo_bench #(.WIDTH(97), .ADDR_BITS(9)) wide (.done(done[1]));
    fifo_bench #(.WIDTH(13), .ADDR_BITS(2)) shallow (.done(done[2]));

`ifdef SKEWED_SYNC
    assign done[BENCHES-1:3] = '1;
`else
    pulse_bench pulse (.done(done[3]));
    reset_bench reset (.done(done[4]));
    sync_bench sync (.done(done[5]));
`endif

    initial begin
`ifdef SKEWED_SYNC
        prefix = "skewed sync: ";
`endif
        declare("simulation ends in time");
        fork
            wait (&done);
            #(TIME_LIMIT);
        join_any
        if (&done)
            pass("simulation ends in time");
        else
            fail("simulation ends in time", $sformatf("benches done %b", done));
        if (report() != 0)
            $fatal(1, "cdc unit testbench failed");
        $finish;
    end

endmodule
