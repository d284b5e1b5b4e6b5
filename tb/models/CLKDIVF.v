module CLKDIVF #(
    parameter GSR = "DISABLED",
    parameter DIV = "2.0"
) (
    input  wire CLKI,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  CDIVX = 1'b0
);

    // Counts both edges of CLKI. At 3.5 the output is high for four halves
    // and low for three, so it rises alternately on a rising and a falling
    // edge. The output follows its edge by 1 ps, as a divider would, so that
    // a register clocked by the divided clock sees a settled serial side.
    localparam integer HALVES = (DIV == "3.5") ? 7 : 4;
    localparam integer HIGH_HALVES = (DIV == "3.5") ? 4 : 2;

    /* verilator lint_off UNUSEDPARAM */
    localparam GSR_MODE = GSR;
    /* verilator lint_on UNUSEDPARAM */

    reg [2:0] phase = HALVES[2:0] - 3'd1;
    reg       slip = 1'b0;
    reg       align_seen = 1'b0;

    // a rising ALIGNWD holds the divider for one CLKI period
    wire       hold = (ALIGNWD && !align_seen) || slip;
    wire [2:0] next_phase = hold ? phase : (phase == HALVES[2:0] - 3'd1) ? 3'd0 : phase + 3'd1;

    always @(posedge CLKI or negedge CLKI or posedge RST) begin
        if (RST) begin
            phase      <= HALVES[2:0] - 3'd1;
            slip       <= 1'b0;
            align_seen <= 1'b0;
            CDIVX      <= #(0.001) 1'b0;
        end else begin
            phase      <= next_phase;
            slip       <= ALIGNWD && !align_seen;
            align_seen <= ALIGNWD;
            CDIVX      <= #(0.001) (next_phase < HIGH_HALVES[2:0]);
        end
    end

endmodule
