module FD1P3AY #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SP,
    input  wire CK,
    output reg  Q = 1'b1
);

    /* verilator lint_off UNUSEDPARAM */
    localparam GSR_MODE = GSR;
    /* verilator lint_on UNUSEDPARAM */

    always @(posedge CK)
        if (SP)
            Q <= D;

endmodule
