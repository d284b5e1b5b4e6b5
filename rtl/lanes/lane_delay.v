module lane_delay #(
    parameter WIDTH = 1,
    parameter DEPTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] in,
    output wire [WIDTH-1:0] out
);

    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : stages
            reg [WIDTH-1:0] data;

            if (index == 0) begin : first
                always @(posedge clk)
                    data <= in;
            end else begin : later
                always @(posedge clk)
                    data <= stages[index-1].data;
            end
        end
    endgenerate

    assign out = stages[DEPTH-1].data;

endmodule
