// tristate buffer that synth_ecp5 leaves on the inout data bus
module \$_TBUF_ (
    input  wire A,
    input  wire E,
    output wire Y
);

    assign Y = E ? A : 1'bz;

endmodule
