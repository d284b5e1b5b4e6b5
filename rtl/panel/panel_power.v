module panel_power #(
    parameter [15:0] PWR_T1 = 6,
    parameter [15:0] PWR_T2 = 201,
    parameter [15:0] PWR_T3 = 201,
    parameter [15:0] PWR_T4 = 11,
    parameter        TICK_CYCLES = 25000
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        panel_power,
    input  wire        system_locked,
    input  wire        link_ready,

    input  wire [63:0] power_set,
    input  wire        power_request,
    output wire        power_acknowledge,
    output wire        power_wanted,

    output reg         vdd_en = 1'b0,
    output reg         data_en = 1'b0,
    output reg         backlight_en = 1'b0
);

    // requests and lock levels
    wire panel_power_stable;
    wire system_locked_stable;
    reg  panel_power_late = 1'b0;
    reg  requested = 1'b0;

    sync_bits power_sync (
        .clk(clk),
        .in(panel_power),
        .out(panel_power_stable)
    );

    sync_bits lock_sync (
        .clk(clk),
        .in(system_locked),
        .out(system_locked_stable)
    );

    // A system PLL unlock resets the register file, whose panel_power then
    // changes after the lock has fallen. One more stage on panel_power lets
    // the lost lock arrive first, so the last request is kept.
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            panel_power_late <= 1'b0;
            requested        <= 1'b0;
        end else begin
            panel_power_late <= panel_power_stable;
            if (system_locked_stable)
                requested <= panel_power_late;
        end
    end

    // link_ready is a register of this clock
    wire enable = requested && link_ready;

    // delays in milliseconds
    wire [63:0] delays;
    wire        power_applied;

    commit_receiver #(
        .WIDTH(64),
        .INIT({PWR_T1, PWR_T2, PWR_T3, PWR_T4})
    ) commit (
        .clk(clk),
        .rst(rst),
        .committed(power_set),
        .request(power_request),
        .acknowledge(power_acknowledge),
        .wanted(power_wanted),
        .ready(1'b1),
        .confirm(1'b1),
        .done(power_applied),
        .set(delays),
        .apply(power_applied)
    );

    localparam OFF           = 3'd0;
    localparam VDD_ON        = 3'd1;
    localparam DATA_ON       = 3'd2;
    localparam ON            = 3'd3;
    localparam BACKLIGHT_OFF = 3'd4;
    localparam DATA_OFF      = 3'd5;

    localparam TICK_BITS = $clog2(TICK_CYCLES);
    localparam [31:0] TICK_LAST = TICK_CYCLES - 1;

    reg [2:0]  state = OFF;
    reg [TICK_BITS-1:0] prescale = {TICK_BITS{1'b0}};
    reg [15:0] ticks = 16'd0;
    reg [15:0] wait_ticks = 16'd0;
    reg [2:0]  next_state;

    // each delay is taken from the set at the entry to its state, so a new
    // set never changes a delay under way
    reg [15:0] next_wait;
    always @(*) begin
        case (next_state)
            VDD_ON:        next_wait = delays[63:48];
            DATA_ON:       next_wait = delays[47:32];
            BACKLIGHT_OFF: next_wait = delays[31:16];
            DATA_OFF:      next_wait = delays[15:0];
            default:       next_wait = 16'd0;
        endcase
    end

    wire tick = {{(32 - TICK_BITS){1'b0}}, prescale} == TICK_LAST;
    wire waited = ticks >= wait_ticks;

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

    // RESET_N turns every enable off at once
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state        <= OFF;
            prescale     <= {TICK_BITS{1'b0}};
            ticks        <= 16'd0;
            wait_ticks   <= 16'd0;
            vdd_en       <= 1'b0;
            data_en      <= 1'b0;
            backlight_en <= 1'b0;
        end else begin
            state <= next_state;

            if (next_state != state) begin
                prescale   <= {TICK_BITS{1'b0}};
                ticks      <= 16'd0;
                wait_ticks <= next_wait;
            end else if (tick) begin
                prescale <= {TICK_BITS{1'b0}};
                if (!waited)
                    ticks <= ticks + 16'd1;
            end else begin
                prescale <= prescale + 1'b1;
            end

            vdd_en       <= next_state != OFF;
            data_en      <= next_state == DATA_ON || next_state == ON || next_state == BACKLIGHT_OFF;
            backlight_en <= next_state == ON;
        end
    end

endmodule
