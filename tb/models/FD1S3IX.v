module FD1S3IX #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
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
        else if (1'b1)
            Q <= D;

endmodule
