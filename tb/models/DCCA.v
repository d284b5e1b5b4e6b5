module DCCA (
    input  wire CLKI,
    input  wire CE,
    output wire CLKO
);

    // ce is taken while the clock is low, so a gated clock has no short pulse
    reg enable = 1'b1;

    always @(negedge CLKI)
        enable <= CE;

    assign CLKO = CLKI && enable;

endmodule
