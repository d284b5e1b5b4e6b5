module color_distance (
    input  wire        clk,
    input  wire [23:0] first,
    input  wire [23:0] second,
    output reg  [9:0]  distance
);

    // Each channel difference is kept in ones' complement with its sign, and the
    // missing +1 of every negative channel is added back in the sum below.
    reg [23:0] complement;
    reg [2:0]  negative;

    genvar channel;
    generate
        for (channel = 0; channel < 3; channel = channel + 1) begin : channels
            wire [8:0] difference = {1'b0, first[8*channel +: 8]} - {1'b0, second[8*channel +: 8]};

            always @(posedge clk) begin
                complement[8*channel +: 8] <= difference[7:0] ^ {8{difference[8]}};
                negative[channel]          <= difference[8];
            end
        end
    endgenerate

    // the blue sign bit enters as the low bit of 2 |g|
    wire [8:0] red_blue = {1'b0, complement[23:16]} + {1'b0, complement[7:0]} + {8'd0, negative[2]};
    wire [7:0] green    = complement[15:8] + {7'd0, negative[1]};

    always @(posedge clk)
        distance <= {1'b0, red_blue} + {1'b0, green, negative[0]};

endmodule
