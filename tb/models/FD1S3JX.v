module FD1S3JX #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire CK,
    input  wire PD,
    output reg  Q = 1'b1
);

    /* verilator lint_off UNUSEDPARAM */
    localparam GSR_MODE = GSR;
    /* verilator lint_on UNUSEDPARAM */

    always @(posedge CK)
        if (PD)
            Q <= 1'b1;
        else if (1'b1)
            Q <= D;

endmodule
