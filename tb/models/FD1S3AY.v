module FD1S3AY #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire CK,
    output reg  Q = 1'b1
);

    /* verilator lint_off UNUSEDPARAM */
    localparam GSR_MODE = GSR;
    /* verilator lint_on UNUSEDPARAM */

    always @(posedge CK)
        Q <= D;

endmodule
