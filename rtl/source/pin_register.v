module pin_register #(
    parameter WIDTH = 1,
    parameter [WIDTH-1:0] INIT = {WIDTH{1'b0}},
    parameter IOB = 1,
    parameter DELAY_TAPS = 0
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    // IOB = 0 keeps the flops in the fabric, for a unit timed without its pins
    generate
        if (IOB) begin : in_iologic
            wire [WIDTH-1:0] delayed;

            // nextpnr-ecp5 sets the input delay of an I/O register to 0 taps
            // unless a DELAYG gives it, so the taps are set here. The DELAYG
            // is packed into the pin's IOLOGIC with the register.
            if (DELAY_TAPS > 0) begin : input_delay
                genvar bit_index;
                for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : taps
                    DELAYG #(
                        .DEL_MODE("USER_DEFINED"),
                        .DEL_VALUE(DELAY_TAPS)
                    ) delay (
                        .A(d[bit_index]),
                        .Z(delayed[bit_index])
                    );
                end
            end else begin : no_delay
                assign delayed = d;
            end

            (* syn_useioff = 1 *) reg [WIDTH-1:0] pin = INIT;
            always @(posedge clk)
                pin <= delayed;
            assign q = pin;
        end else begin : in_fabric
            reg [WIDTH-1:0] pin = INIT;
            always @(posedge clk)
                pin <= d;
            assign q = pin;
        end
    endgenerate

endmodule
