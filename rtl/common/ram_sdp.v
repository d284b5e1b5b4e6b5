module ram_sdp #(
    parameter WIDTH = 36,
    parameter ADDR_BITS = 9
) (
    input  wire                 wr_clk,
    input  wire                 wr_en,
    input  wire [ADDR_BITS-1:0] wr_addr,
    input  wire [WIDTH-1:0]     wr_data,

    input  wire                 rd_clk,
    input  wire                 rd_en,
    input  wire [ADDR_BITS-1:0] rd_addr,
    output reg  [WIDTH-1:0]     rd_data
);

    reg [WIDTH-1:0] storage [0:(1 << ADDR_BITS) - 1];

    always @(posedge wr_clk)
        if (wr_en)
            storage[wr_addr] <= wr_data;

    always @(posedge rd_clk)
        if (rd_en)
            rd_data <= storage[rd_addr];

endmodule
