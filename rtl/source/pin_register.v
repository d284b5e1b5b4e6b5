module pin_register #(
    parameter WIDTH = 1,
    parameter [WIDTH-1:0] INIT = {WIDTH{1'b0}},
    parameter IOB = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    // IOB = 0 keeps the flops in the fabric, for a unit timed without its pins
    generate
        if (IOB) begin : in_iologic
            (* syn_useioff = 1 *) reg [WIDTH-1:0] pin = INIT;
            always @(posedge clk)
                pin <= d;
            assign q = pin;
        end else begin : in_fabric
            reg [WIDTH-1:0] pin = INIT;
            always @(posedge clk)
                pin <= d;
            assign q = pin;
        end
    endgenerate

endmodule
