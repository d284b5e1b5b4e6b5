`timescale 1ps/1ps
// Stand-in for rtl/common/sync_bits.v with routing skew and metastability.
// A bit that changed less than WINDOW before a sampling edge is taken at its
// old or new value at random, so a pointer that changes one Gray bit at a
// time is only delayed, while one that changes several bits at once can be
// seen as a mix that never existed.
module sync_bits #(
    parameter WIDTH = 1,
    parameter [WIDTH-1:0] INIT = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] in,
    output wire [WIDTH-1:0] out
);

    localparam longint WINDOW = 1500;

    reg [WIDTH-1:0] meta = INIT;
    reg [WIDTH-1:0] stable = INIT;
    reg [WIDTH-1:0] current = INIT;
    reg [WIDTH-1:0] old_value = INIT;
    longint         changed_at [WIDTH];

    initial
        for (int i = 0; i < WIDTH; i++)
            changed_at[i] = -WINDOW;

    always @(in) begin
        for (int i = 0; i < WIDTH; i++)
            if (in[i] !== current[i]) begin
                old_value[i] = current[i];
                changed_at[i] = $time;
            end
        current = in;
    end

    always @(posedge clk) begin
        reg [WIDTH-1:0] sample;
        for (int i = 0; i < WIDTH; i++)
            sample[i] = ($time - changed_at[i] < WINDOW && $urandom_range(1, 0) == 1) ? old_value[i] : in[i];
        meta <= sample;
        stable <= meta;
    end

    assign out = stable;

endmodule
