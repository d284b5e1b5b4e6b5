module ODDR71B #(
    parameter GSR = "ENABLED"
) (
    input  wire D0,
    input  wire D1,
    input  wire D2,
    input  wire D3,
    input  wire D4,
    input  wire D5,
    input  wire D6,
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    output reg  Q = 1'b0
);

    // Two ranks of SCLK registers, then the serial side loads the older word
    // at the first ECLK edge after SCLK rose and sends D0 first, one bit per
    // ECLK half. From capture to D0 is one SCLK period plus one ECLK half.
    /* verilator lint_off UNUSEDPARAM */
    localparam GSR_MODE = GSR;
    /* verilator lint_on UNUSEDPARAM */

    reg [6:0] captured = 7'd0;
    reg [6:0] loaded = 7'd0;
    reg [6:0] shift = 7'd0;
    reg [2:0] slot = 3'd6;
    reg       sclk_seen = 1'b0;

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            captured <= 7'd0;
            loaded   <= 7'd0;
        end else begin
            captured <= {D6, D5, D4, D3, D2, D1, D0};
            loaded   <= captured;
        end
    end

    always @(posedge ECLK or negedge ECLK or posedge RST) begin
        if (RST) begin
            shift     <= 7'd0;
            slot      <= 3'd6;
            sclk_seen <= 1'b0;
            Q         <= 1'b0;
        end else begin
            sclk_seen <= SCLK;
            if (SCLK && !sclk_seen) begin
                shift <= loaded;
                slot  <= 3'd0;
                Q     <= loaded[0];
            end else if (slot < 3'd6) begin
                slot <= slot + 3'd1;
                Q    <= shift[slot + 3'd1];
            end
        end
    end

endmodule
