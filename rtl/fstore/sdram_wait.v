module sdram_wait (
    input  wire       clk,
    input  wire       rst,
    input  wire       start,
    input  wire [5:0] cycles,
    output reg        done = 1'b1,
    output wire       ending
);

    // done is registered so that the issue logic sees a flop, not a compare
    reg [5:0] left = 6'd0;

    // done in the next cycle unless started again
    assign ending = left <= 6'd1;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            left <= 6'd0;
            done <= 1'b1;
        end else if (start) begin
            left <= cycles;
            done <= cycles == 6'd0;
        end else begin
            left <= (left == 6'd0) ? 6'd0 : left - 6'd1;
            done <= left <= 6'd1;
        end
    end

endmodule
