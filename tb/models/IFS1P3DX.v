module IFS1P3DX #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SP,
    input  wire SCLK,
    input  wire CD,
    output reg  Q = 1'b0
);

    /* verilator lint_off UNUSEDPARAM */
    localparam GSR_MODE = GSR;
    /* verilator lint_on UNUSEDPARAM */

    always @(posedge SCLK or posedge CD)
        if (CD)
            Q <= 1'b0;
        else if (SP)
            Q <= D;

endmodule
