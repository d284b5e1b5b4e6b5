module reset_sync (
    input  wire clk,
    input  wire async_rst,
    output wire rst
);

    (* ASYNC_REG = "TRUE" *) reg [1:0] stage = 2'b11;

    always @(posedge clk or posedge async_rst)
        if (async_rst)
            stage <= 2'b11;
        else
            stage <= {stage[0], 1'b0};

    assign rst = stage[1];

endmodule
