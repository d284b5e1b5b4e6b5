module IB (
    input  wire I,
    output wire O
);

    assign O = I;

endmodule
