module blend_weight (
    input  wire        clk,

    // tile column entering the window, with its upper and lower map weights
    input  wire        column_shift,
    input  wire [7:0]  upper_weight,
    input  wire [7:0]  lower_weight,
    input  wire [3:0]  frac_y,

    // two cycles later: per lane, second tile column of the window and phase
    input  wire [3:0]  lane_pick,
    input  wire [15:0] lane_frac_x,

    // four cycles after that
    output reg  [31:0] lane_weight
);

    // every multiplier sits between registers, because it can be placed far from its logic

    // vertical interpolation per tile column, upper (16 - fy) + lower fy, 0 to 4080
    reg [8:0]  weight_step = 9'd0;
    reg [11:0] column_base_1 = 12'd0;
    reg [11:0] step_scaled = 12'd0;
    reg [11:0] column_base = 12'd0;
    reg        shift_1 = 1'b0;
    reg        shift_2 = 1'b0;

    always @(posedge clk) begin
        weight_step   <= {1'b0, lower_weight} - {1'b0, upper_weight};
        column_base_1 <= {upper_weight, 4'd0};
        shift_1       <= column_shift;

        step_scaled <= $signed(weight_step) * $signed({1'b0, frac_y});
        column_base <= column_base_1;
        shift_2     <= shift_1;
    end

    wire [11:0] column_value = column_base + step_scaled;

    // three tile columns cover the four lanes of a group
    reg [11:0] column_0 = 12'd0;
    reg [11:0] column_1 = 12'd0;
    reg [11:0] column_2 = 12'd0;

    always @(posedge clk)
        if (shift_2) begin
            column_0 <= column_1;
            column_1 <= column_2;
            column_2 <= column_value;
        end

    // columns as they stand after this cycle's shift
    wire [11:0] next_0 = shift_2 ? column_1 : column_0;
    wire [11:0] next_1 = shift_2 ? column_2 : column_1;
    wire [11:0] next_2 = shift_2 ? column_value : column_2;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
            // per lane registers, the broadcast to the lanes
            reg [11:0] left = 12'd0;
            reg [11:0] right = 12'd0;
            reg [3:0]  frac_x = 4'd0;

            always @(posedge clk) begin
                left   <= lane_pick[lane] ? next_1 : next_0;
                right  <= lane_pick[lane] ? next_2 : next_1;
                frac_x <= lane_frac_x[4*lane +: 4];
            end

            // (left (16 - fx) + right fx + 128) >> 8
            reg [12:0] difference = 13'd0;
            reg [15:0] base_1 = 16'd0;
            reg [3:0]  frac_x_1 = 4'd0;
            reg [15:0] scaled = 16'd0;
            reg [15:0] base = 16'd0;

            always @(posedge clk) begin
                difference <= {1'b0, right} - {1'b0, left};
                base_1     <= {left, 4'd0} + 16'd128;
                frac_x_1   <= frac_x;

                scaled <= $signed(difference) * $signed({1'b0, frac_x_1});
                base   <= base_1;
            end

            /* verilator lint_off UNUSEDSIGNAL */
            wire [15:0] total = base + scaled;
            /* verilator lint_on UNUSEDSIGNAL */

            always @(posedge clk)
                lane_weight[8*lane +: 8] <= total[15:8];
        end
    endgenerate

endmodule
