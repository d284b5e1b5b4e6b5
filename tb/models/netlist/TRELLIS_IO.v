// The yosys model tests T against z, which Verilator cannot build on a top
// level pad, so this one takes precedence in the netlist simulation.
module TRELLIS_IO #(
    parameter DIR = "INPUT"
) (
    inout  wire B,
    input  wire I,
    input  wire T,
    output wire O
);

    generate
        if (DIR == "INPUT") begin : input_pad
            assign O = B;
        end else if (DIR == "OUTPUT") begin : output_pad
            assign B = T ? 1'bz : I;
            assign O = 1'b0;
        end else begin : bidirectional_pad
            assign B = T ? 1'bz : I;
            assign O = B;
        end
    endgenerate

endmodule
