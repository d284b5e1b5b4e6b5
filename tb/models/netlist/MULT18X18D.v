module MULT18X18D #(
    parameter REG_INPUTA_CLK = "NONE",
    parameter REG_INPUTA_CE = "CE0",
    parameter REG_INPUTA_RST = "RST0",
    parameter REG_INPUTB_CLK = "NONE",
    parameter REG_INPUTB_CE = "CE0",
    parameter REG_INPUTB_RST = "RST0",
    parameter REG_INPUTC_CLK = "NONE",
    parameter REG_INPUTC_CE = "CE0",
    parameter REG_INPUTC_RST = "RST0",
    parameter REG_PIPELINE_CLK = "NONE",
    parameter REG_PIPELINE_CE = "CE0",
    parameter REG_PIPELINE_RST = "RST0",
    parameter REG_OUTPUT_CLK = "NONE",
    parameter REG_OUTPUT_CE = "CE0",
    parameter REG_OUTPUT_RST = "RST0",
    parameter CLK0_DIV = "ENABLED",
    parameter CLK1_DIV = "ENABLED",
    parameter CLK2_DIV = "ENABLED",
    parameter CLK3_DIV = "ENABLED",
    parameter HIGHSPEED_CLK = "NONE",
    parameter GSR = "ENABLED",
    parameter CAS_MATCH_REG = "FALSE",
    parameter SOURCEB_MODE = "B_SHIFT",
    parameter MULT_BYPASS = "DISABLED",
    parameter RESETMODE = "SYNC"
) (
    A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0, B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0, C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0, SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0, SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
    SIGNEDA, SIGNEDB, SOURCEA, SOURCEB, CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
    SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0, SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0, ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0, ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0, ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0, P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0, SIGNEDP
);

    input wire A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0;
    input wire B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0;
    input wire C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0;
    input wire SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0;
    input wire SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0;
    output wire SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0;
    output wire SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0;
    output wire ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0;
    output wire ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0;
    output wire ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0;
    output wire P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0;
    input wire SIGNEDA, SIGNEDB, SOURCEA, SOURCEB, CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0;
    output wire SIGNEDP;

    // Multiplier with optional input, pipeline and output registers, each on
    // the clock, enable and reset that its parameters name. Shift chains and
    // the B source select are not modelled; SOURCEB must stay 0.
    wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
    wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
    wire [17:0] c = {C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0};
    wire [3:0] clocks = {CLK3, CLK2, CLK1, CLK0};
    wire [3:0] enables = {CE3, CE2, CE1, CE0};
    wire [3:0] resets = {RST3, RST2, RST1, RST0};

    function integer pick(input [8*8-1:0] name);
        pick = (name == "CLK1" || name == "CE1" || name == "RST1") ? 1 :
               (name == "CLK2" || name == "CE2" || name == "RST2") ? 2 :
               (name == "CLK3" || name == "CE3" || name == "RST3") ? 3 : 0;
    endfunction

    reg [17:0] a_reg = 18'd0, b_reg = 18'd0, c_reg = 18'd0;
    reg        signed_a_reg = 1'b0, signed_b_reg = 1'b0;
    reg [35:0] pipeline_reg = 36'd0, output_reg = 36'd0;
    reg        signed_pipeline = 1'b0, signed_output = 1'b0;

    wire [17:0] a_in = (REG_INPUTA_CLK == "NONE") ? a : a_reg;
    wire [17:0] b_in = (REG_INPUTB_CLK == "NONE") ? b : b_reg;
    wire [17:0] c_in = (REG_INPUTC_CLK == "NONE") ? c : c_reg;
    wire signed_a = (REG_INPUTA_CLK == "NONE") ? SIGNEDA : signed_a_reg;
    wire signed_b = (REG_INPUTB_CLK == "NONE") ? SIGNEDB : signed_b_reg;
    wire signed [36:0] a_ext = {{19{signed_a & a_in[17]}}, a_in};
    wire signed [36:0] b_ext = {{19{signed_b & b_in[17]}}, b_in};
    wire signed [73:0] full = a_ext * b_ext;
    wire [35:0] product = full[35:0];
    wire [35:0] after_pipeline = (REG_PIPELINE_CLK == "NONE") ? product : pipeline_reg;
    wire signed_after_pipeline = (REG_PIPELINE_CLK == "NONE") ? (signed_a | signed_b) : signed_pipeline;

    always @(posedge clocks[pick(REG_INPUTA_CLK)])
        if (resets[pick(REG_INPUTA_RST)]) begin a_reg <= 18'd0; signed_a_reg <= 1'b0; end
        else if (enables[pick(REG_INPUTA_CE)]) begin a_reg <= a; signed_a_reg <= SIGNEDA; end

    always @(posedge clocks[pick(REG_INPUTB_CLK)])
        if (resets[pick(REG_INPUTB_RST)]) begin b_reg <= 18'd0; signed_b_reg <= 1'b0; end
        else if (enables[pick(REG_INPUTB_CE)]) begin b_reg <= b; signed_b_reg <= SIGNEDB; end

    always @(posedge clocks[pick(REG_INPUTC_CLK)])
        if (resets[pick(REG_INPUTC_RST)]) c_reg <= 18'd0;
        else if (enables[pick(REG_INPUTC_CE)]) c_reg <= c;

    always @(posedge clocks[pick(REG_PIPELINE_CLK)])
        if (resets[pick(REG_PIPELINE_RST)]) begin pipeline_reg <= 36'd0; signed_pipeline <= 1'b0; end
        else if (enables[pick(REG_PIPELINE_CE)]) begin pipeline_reg <= product; signed_pipeline <= signed_a | signed_b; end

    always @(posedge clocks[pick(REG_OUTPUT_CLK)])
        if (resets[pick(REG_OUTPUT_RST)]) begin output_reg <= 36'd0; signed_output <= 1'b0; end
        else if (enables[pick(REG_OUTPUT_CE)]) begin output_reg <= after_pipeline; signed_output <= signed_after_pipeline; end

    wire [35:0] p = (REG_OUTPUT_CLK == "NONE") ? after_pipeline : output_reg;
    assign SIGNEDP = (REG_OUTPUT_CLK == "NONE") ? signed_after_pipeline : signed_output;
    assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
            P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = p;
    assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0} = a_in;
    assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0} = b_in;
    assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0} = c_in;
    assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = a_in;
    assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = b_in;

endmodule
