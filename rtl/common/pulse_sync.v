module pulse_sync (
    input  wire src_clk,
    input  wire src_pulse,
    input  wire dst_clk,
    output wire dst_pulse
);

    reg toggle = 1'b0;
    reg seen = 1'b0;
    wire toggle_sync;

    // pulses closer together than three destination cycles merge
    always @(posedge src_clk)
        if (src_pulse)
            toggle <= ~toggle;

    sync_bits sync (.clk(dst_clk), .in(toggle), .out(toggle_sync));

    always @(posedge dst_clk)
        seen <= toggle_sync;

    assign dst_pulse = toggle_sync ^ seen;

endmodule
