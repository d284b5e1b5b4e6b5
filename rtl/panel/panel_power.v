module panel_power #(
    parameter TICK_BITS = 16
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        enable,
    input  wire [15:0] vdd_to_data,
    input  wire [15:0] data_to_backlight,
    input  wire [15:0] backlight_to_data,
    input  wire [15:0] data_to_vdd,

    output reg         vdd_en = 1'b0,
    output reg         data_en = 1'b0,
    output reg         backlight_en = 1'b0,
    output wire        panel_on
);

    localparam OFF            = 3'd0;
    localparam VDD_ON         = 3'd1;
    localparam DATA_ON        = 3'd2;
    localparam ON             = 3'd3;
    localparam BACKLIGHT_OFF  = 3'd4;
    localparam DATA_OFF       = 3'd5;

    reg [2:0] state = OFF;
    reg [TICK_BITS-1:0] prescale = {TICK_BITS{1'b0}};
    reg [15:0] ticks = 16'd0;

    // one tick every 2^TICK_BITS clocks, counted from the state entry
    wire tick = &prescale;
    reg [15:0] wait_ticks;
    always @(*) begin
        case (state)
            VDD_ON:        wait_ticks = vdd_to_data;
            DATA_ON:       wait_ticks = data_to_backlight;
            BACKLIGHT_OFF: wait_ticks = backlight_to_data;
            DATA_OFF:      wait_ticks = data_to_vdd;
            default:       wait_ticks = 16'd0;
        endcase
    end
    wire waited = ticks >= wait_ticks;

    reg [2:0] next_state;
    always @(*) begin
        next_state = state;
        case (state)
            OFF:           if (enable) next_state = VDD_ON;
            VDD_ON:        if (!enable) next_state = DATA_OFF;
                           else if (waited) next_state = DATA_ON;
            DATA_ON:       if (!enable) next_state = BACKLIGHT_OFF;
                           else if (waited) next_state = ON;
            ON:            if (!enable) next_state = BACKLIGHT_OFF;
            BACKLIGHT_OFF: if (waited) next_state = DATA_OFF;
            DATA_OFF:      if (waited) next_state = OFF;
            default:       next_state = OFF;
        endcase
    end

    always @(posedge clk) begin
        if (rst) begin
            state        <= OFF;
            prescale     <= {TICK_BITS{1'b0}};
            ticks        <= 16'd0;
            vdd_en       <= 1'b0;
            data_en      <= 1'b0;
            backlight_en <= 1'b0;
        end else begin
            state <= next_state;

            if (next_state != state) begin
                prescale <= {TICK_BITS{1'b0}};
                ticks    <= 16'd0;
            end else begin
                prescale <= prescale + 1'b1;
                if (tick && !waited)
                    ticks <= ticks + 16'd1;
            end

            vdd_en       <= next_state != OFF;
            data_en      <= next_state == DATA_ON || next_state == ON || next_state == BACKLIGHT_OFF;
            backlight_en <= next_state == ON;
        end
    end

    assign panel_on = backlight_en;

endmodule
