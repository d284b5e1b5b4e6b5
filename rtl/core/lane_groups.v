module lane_groups (
    input  wire        clk,

    // source pixels per output pixel in 1/65536, held over a frame
    input  wire [15:0] step,

    // group 0 of a window line next, or one group issued
    input  wire        start,
    input  wire        advance,

    // the group to be issued: window shift to the next group, and per lane 2-bit column offset
    // from lane 0, mirror and 4-bit phase
    output reg  [2:0]  window_shift = 3'd0,
    output reg  [7:0]  lane_offsets = 8'd0,
    output reg  [3:0]  lane_mirrors = 4'd0,
    output reg  [15:0] lane_phases = 16'd0
);

    // four steps, the advance of one group
    reg [17:0] group_step = 18'd0;

    always @(posedge clk)
        group_step <= {step, 2'b00};

    // Each lane keeps its own position, S (4g + l) + S/2, as a fraction and a source column
    // modulo 8, so that no adder feeds another within a cycle. Position 4 is lane 0 of the next
    // group and gives the window shift.
    wire [2:0] column_next [0:4];
    wire [3:0] sixteenths [0:4];

    genvar position;
    generate
        for (position = 0; position <= 4; position = position + 1) begin : positions
            // S/2 + position S, two stages after the step
            localparam [2:0] FACTOR = position;

            reg [17:0] multiple = 18'd0;
            reg [18:0] origin = 19'd0;

            always @(posedge clk) begin
                multiple <= {2'b00, step} * FACTOR;
                origin   <= {4'd0, step[15:1]} + {1'b0, multiple};
            end

            reg [15:0] fraction = 16'd0;
            reg [2:0]  column = 3'd0;

            wire [18:0] sum = start ? origin : {3'd0, fraction} + {1'b0, group_step};

            assign column_next[position] = start ? sum[18:16] : column + sum[18:16];
            assign sixteenths[position] = sum[15:12];

            always @(posedge clk)
                if (start || advance) begin
                    fraction <= sum[15:0];
                    column   <= column_next[position];
                end
        end
    endgenerate

    // signed phase frac16 - 8 as mirror and magnitude
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
            wire [3:0] frac = sixteenths[lane];
            wire [1:0] offset = column_next[lane][1:0] - column_next[0][1:0];

            always @(posedge clk)
                if (start || advance) begin
                    lane_offsets[2*lane +: 2] <= offset;
                    lane_mirrors[lane]        <= !frac[3];
                    lane_phases[4*lane +: 4]  <= frac[3] ? {1'b0, frac[2:0]} : 4'd8 - {1'b0, frac[2:0]};
                end
        end
    endgenerate

    always @(posedge clk)
        if (start || advance)
            window_shift <= column_next[4] - column_next[0];

endmodule
