module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire D0,
    input  wire D1,
    input  wire SCLK,
    input  wire RST,
    output wire Q
);

    // D0 and D1 are taken at the rising edge. D0 leaves with that edge and
    // D1 with the following falling edge.
    /* verilator lint_off UNUSEDPARAM */
    localparam GSR_MODE = GSR;
    /* verilator lint_on UNUSEDPARAM */

    reg first = 1'b0;
    reg second = 1'b0;

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            first  <= 1'b0;
            second <= 1'b0;
        end else begin
            first  <= D0;
            second <= D1;
        end
    end

    assign Q = SCLK ? first : second;

endmodule
