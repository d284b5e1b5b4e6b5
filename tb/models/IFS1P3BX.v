module IFS1P3BX #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SP,
    input  wire SCLK,
    input  wire PD,
    output reg  Q = 1'b1
);

    /* verilator lint_off UNUSEDPARAM */
    localparam GSR_MODE = GSR;
    /* verilator lint_on UNUSEDPARAM */

    always @(posedge SCLK or posedge PD)
        if (PD)
            Q <= 1'b1;
        else if (SP)
            Q <= D;

endmodule
