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

    // Each lane keeps its own position, S (4g + l) + S/2, as a fraction and a source column
    // modulo 8, so that no adder feeds another within a cycle. Position 4 is lane 0 of the next
    // group and gives the window shift.
    reg [17:0] multiple [1:4];
    reg [18:0] origin [0:4];

    integer index;

    always @(posedge clk) begin
        multiple[1] <= {2'b00, step};
        multiple[2] <= {1'b0, step, 1'b0};
        multiple[3] <= {2'b00, step} + {1'b0, step, 1'b0};
        multiple[4] <= {step, 2'b00};
        origin[0]   <= {4'd0, step[15:1]};
        for (index = 1; index <= 4; index = index + 1)
            origin[index] <= {4'd0, step[15:1]} + {1'b0, multiple[index]};
    end

    // signed phase of a position fraction, frac16 - 8
    function [4:0] lane_phase;
        input [3:0] sixteenths;
        begin
            lane_phase[4]   = !sixteenths[3];
            lane_phase[3:0] = sixteenths[3] ? {1'b0, sixteenths[2:0]} : 4'd8 - {1'b0, sixteenths[2:0]};
        end
    endfunction

    reg [15:0] fraction [0:4];
    reg [2:0]  column [0:4];

    reg [18:0] next_position [0:4];
    reg [2:0]  next_column [0:4];

    always @(*)
        for (index = 0; index <= 4; index = index + 1) begin
            next_position[index] = start ? origin[index] : {3'd0, fraction[index]} + {1'b0, multiple[4]};
            next_column[index]   = start ? next_position[index][18:16] : column[index] + next_position[index][18:16];
        end

    always @(posedge clk)
        if (start || advance) begin
            for (index = 0; index <= 4; index = index + 1) begin
                fraction[index] <= next_position[index][15:0];
                column[index]   <= next_column[index];
            end
            window_shift <= next_column[4] - next_column[0];
            for (index = 0; index < 4; index = index + 1) begin
                lane_offsets[2*index +: 2] <= next_column[index][1:0] - next_column[0][1:0];
                {lane_mirrors[index], lane_phases[4*index +: 4]} <= lane_phase(next_position[index][15:12]);
            end
        end

endmodule
