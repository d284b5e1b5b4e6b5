module IDDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0 = 1'b0,
    output reg  Q1 = 1'b0
);

    // Q0 is the sample at a rising edge and Q1 the sample at the falling edge
    // that follows it, both published at the next rising edge.
    /* verilator lint_off UNUSEDPARAM */
    localparam GSR_MODE = GSR;
    /* verilator lint_on UNUSEDPARAM */

    reg rise_sample = 1'b0;
    reg fall_sample = 1'b0;

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            rise_sample <= 1'b0;
            Q0 <= 1'b0;
            Q1 <= 1'b0;
        end else begin
            rise_sample <= D;
            Q0 <= rise_sample;
            Q1 <= fall_sample;
        end
    end

    always @(negedge SCLK or posedge RST)
        if (RST)
            fall_sample <= 1'b0;
        else
            fall_sample <= D;

endmodule
