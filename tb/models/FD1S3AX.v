module FD1S3AX #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire CK,
    output reg  Q = 1'b0
);

    /* verilator lint_off UNUSEDPARAM */
    localparam GSR_MODE = GSR;
    /* verilator lint_on UNUSEDPARAM */

    always @(posedge CK)
        Q <= D;

endmodule
