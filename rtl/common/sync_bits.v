module sync_bits #(
    parameter WIDTH = 1,
    parameter [WIDTH-1:0] INIT = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] in,
    output wire [WIDTH-1:0] out
);

    (* ASYNC_REG = "TRUE" *) reg [WIDTH-1:0] meta = INIT;
    (* ASYNC_REG = "TRUE" *) reg [WIDTH-1:0] stable = INIT;

    always @(posedge clk) begin
        meta   <= in;
        stable <= meta;
    end

    assign out = stable;

endmodule
