module sdram_wait (
    input  wire       clk,
    input  wire       rst,
    input  wire       start,
    input  wire [5:0] cycles,
    output reg        done = 1'b1,
    output reg        ending = 1'b1
);

    // Both flags are registered so that the issue logic sees flops, not
    // compares. ending means done in the next cycle unless started again.
    reg [5:0] left = 6'd0;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            left   <= 6'd0;
            done   <= 1'b1;
            ending <= 1'b1;
        end else if (start) begin
            left   <= cycles;
            done   <= cycles == 6'd0;
            ending <= cycles[5:1] == 5'd0;
        end else begin
            left   <= (left == 6'd0) ? 6'd0 : left - 6'd1;
            done   <= left[5:1] == 5'd0;
            ending <= left[5:2] == 4'd0 && !(left[1] && left[0]);
        end
    end

endmodule
