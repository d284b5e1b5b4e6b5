module ECLKSYNCB (
    input  wire ECLKI,
    input  wire STOP,
    output wire ECLKO
);

    // STOP is synchronized on falling edges, so the gate only changes while
    // ECLKI is low. The gate starts closed and opens on the fourth falling edge.
    reg [3:0] stop_sync = 4'b1111;

    always @(negedge ECLKI)
        stop_sync <= {stop_sync[2:0], STOP};

    assign ECLKO = ECLKI && !stop_sync[3];

endmodule
