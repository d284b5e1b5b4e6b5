module lane_groups #(
    parameter MODE1_STEP = 12,
    parameter MODE2_STEP = 8,
    parameter MODE3_STEP = 10
) (
    input  wire        clk,
    input  wire [1:0]  mode,

    // group 0 of a line next, or one group issued
    input  wire        start,
    input  wire        advance,

    // the group to be issued: window shift to the next group, and per lane 2-bit column offset
    // from lane 0, mirror and 4-bit phase
    output reg  [2:0]  window_shift = 3'd0,
    output reg  [7:0]  lane_offsets = 8'd0,
    output reg  [3:0]  lane_mirrors = 4'd0,
    output reg  [15:0] lane_phases = 16'd0
);

    // nearest source column and signed phase of output column x, as the model's phase()
    function integer nearest;
        input integer step;
        input integer x;
        begin
            nearest = (step * x + step / 2) / 16;
        end
    endfunction

    function integer delta;
        input integer step;
        input integer x;
        begin
            delta = step * x + step / 2 - 8 - 16 * nearest(step, x);
        end
    endfunction

    // {shift, offsets, mirrors, phases} of a group of the given parity. An even step repeats its
    // pattern every two groups, so the parity is enough.
    /* verilator lint_off WIDTHTRUNC */
    function [30:0] group_entry;
        input integer step;
        input integer parity;
        integer lane;
        integer x;
        integer base;
        integer phase;
        begin
            base = nearest(step, 4 * parity);
            group_entry = 31'd0;
            group_entry[30:28] = nearest(step, 4 * parity + 4) - base;
            for (lane = 0; lane < 4; lane = lane + 1) begin
                x = 4 * parity + lane;
                phase = delta(step, x);
                group_entry[20 + 2*lane +: 2] = nearest(step, x) - base;
                group_entry[16 + lane]        = (phase < 0) ? 1'b1 : 1'b0;
                group_entry[4*lane +: 4]      = (phase < 0) ? -phase : phase;
            end
        end
    endfunction
    /* verilator lint_on WIDTHTRUNC */

    // a shift past one word or a lane past the window must not elaborate
    generate
        if (MODE1_STEP % 2 != 0 || MODE2_STEP % 2 != 0 || MODE3_STEP % 2 != 0 ||
            MODE1_STEP > 16 || MODE2_STEP > 16 || MODE3_STEP > 16) begin : step_check
            lane_groups_step_unsupported step_unsupported ();
        end
    endgenerate

    localparam [30:0] MODE1_EVEN = group_entry(MODE1_STEP, 0);
    localparam [30:0] MODE1_ODD  = group_entry(MODE1_STEP, 1);
    localparam [30:0] MODE2_EVEN = group_entry(MODE2_STEP, 0);
    localparam [30:0] MODE2_ODD  = group_entry(MODE2_STEP, 1);
    localparam [30:0] MODE3_EVEN = group_entry(MODE3_STEP, 0);
    localparam [30:0] MODE3_ODD  = group_entry(MODE3_STEP, 1);

    reg odd = 1'b0;

    wire next_odd = !start && !odd;

    reg [30:0] entry;

    always @(*)
        case ({mode, next_odd})
            3'b100:  entry = MODE2_EVEN;
            3'b101:  entry = MODE2_ODD;
            3'b110:  entry = MODE3_EVEN;
            3'b111:  entry = MODE3_ODD;
            3'b001,
            3'b011:  entry = MODE1_ODD;
            default: entry = MODE1_EVEN;
        endcase

    always @(posedge clk)
        if (start || advance) begin
            odd          <= next_odd;
            window_shift <= entry[30:28];
            lane_offsets <= entry[27:20];
            lane_mirrors <= entry[19:16];
            lane_phases  <= entry[15:0];
        end

endmodule
