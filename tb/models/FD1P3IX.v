module FD1P3IX #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SP,
    input  wire CK,
    input  wire CD,
    output reg  Q = 1'b0
);

    /* verilator lint_off UNUSEDPARAM */
    localparam GSR_MODE = GSR;
    /* verilator lint_on UNUSEDPARAM */

    always @(posedge CK)
        if (CD)
            Q <= 1'b0;
        else if (SP)
            Q <= D;

endmodule
