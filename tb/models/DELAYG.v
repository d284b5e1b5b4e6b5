module DELAYG #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter integer DEL_VALUE = 0
) (
    input  wire A,
    output wire Z
);

    // Transport delay of DEL_VALUE steps of 25 ps, the nominal step of the
    // delay cell. The other modes compensate clock insertion and add nothing here.
    // TB_DELAYF_IDEAL, defined for the full-length runs without an SDRAM
    // round trip, leaves this delay out as well, for speed.
    /* verilator lint_off WIDTHEXPAND */
`ifdef TB_DELAYF_IDEAL
    localparam real DELAY_NS = 0.0;
`else
    localparam real DELAY_NS = (DEL_MODE == "USER_DEFINED") ? 0.025 * DEL_VALUE : 0.0;
`endif
    /* verilator lint_on WIDTHEXPAND */

    generate
        if (DELAY_NS > 0.0) begin : delayed
            reg delayed_a = 1'b0;

            always @(A)
                delayed_a <= #(DELAY_NS) A;

            assign Z = delayed_a;
        end else begin : direct
            assign Z = A;
        end
    endgenerate

endmodule
