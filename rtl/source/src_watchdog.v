module src_watchdog #(
    parameter CLOCK_TIMEOUT = 32,
    parameter RELEASE_CYCLES = 256
) (
    input  wire       clk,
    input  wire       rst,

    input  wire       src_alive,
    input  wire [1:0] src_mode,
    input  wire       src_mismatch,
    input  wire       src_overrun,

    output reg  [1:0] mode = 2'd0,
    output reg        src_lost = 1'b1,
    output reg        src_loss_reset = 1'b0,
    output reg        loss_event = 1'b0,
    output reg        mode_change = 1'b0
);

    localparam WAIT = 2'd0;
    localparam LOCKED = 2'd1;
    localparam HOLD = 2'd2;

    localparam [8:0] TIMEOUT = CLOCK_TIMEOUT;
    localparam [11:0] RELEASE = RELEASE_CYCLES;

    wire       alive_sync;
    wire [1:0] mode_sync;
    wire       mismatch_sync;
    wire       overrun_sync;

    sync_bits #(.WIDTH(5)) sync (
        .clk(clk),
        .in({src_alive, src_mode, src_mismatch, src_overrun}),
        .out({alive_sync, mode_sync, mismatch_sync, overrun_sync})
    );

    // src_clk activity
    reg       alive_seen = 1'b0;
    reg [8:0] idle = 9'd0;
    wire      clock_stopped = (idle >= TIMEOUT);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            alive_seen <= 1'b0;
            idle       <= 9'd0;
        end else begin
            alive_seen <= alive_sync;
            if (alive_sync != alive_seen)
                idle <= 9'd0;
            else if (!clock_stopped)
                idle <= idle + 1'b1;
        end
    end

    // the two mode bits cross as levels and can resolve up to two cycles
    // apart, so the code can read 1 or 2 on its way from 0 to 3, and a mode
    // is taken only after three equal samples
    reg [1:0] mode_previous = 2'd0;
    reg [1:0] mode_before = 2'd0;
    wire      mode_steady = (mode_sync == mode_previous) && (mode_previous == mode_before);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            mode_previous <= 2'd0;
            mode_before   <= 2'd0;
        end else begin
            mode_previous <= mode_sync;
            mode_before   <= mode_previous;
        end
    end

    // loss and relock
    reg [1:0]  state = WAIT;
    reg [1:0]  last_mode = 2'd0;
    reg [11:0] hold_count = 12'd0;
    wire       fault = clock_stopped || mismatch_sync || overrun_sync;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state          <= WAIT;
            last_mode      <= 2'd0;
            hold_count     <= 12'd0;
            mode           <= 2'd0;
            src_lost       <= 1'b1;
            src_loss_reset <= 1'b0;
            loss_event     <= 1'b0;
            mode_change    <= 1'b0;
        end else begin
            loss_event  <= 1'b0;
            mode_change <= 1'b0;

            case (state)
                WAIT: begin
                    hold_count <= 12'd0;
                    if (fault) begin
                        state          <= HOLD;
                        src_loss_reset <= 1'b1;
                    end else if (mode_sync != 2'd0 && mode_steady) begin
                        state       <= LOCKED;
                        mode        <= mode_sync;
                        last_mode   <= mode_sync;
                        src_lost    <= 1'b0;
                        mode_change <= (last_mode != 2'd0 && last_mode != mode_sync);
                    end
                end

                LOCKED: begin
                    hold_count <= 12'd0;
                    if (fault || mode_sync != mode) begin
                        state          <= HOLD;
                        mode           <= 2'd0;
                        src_lost       <= 1'b1;
                        src_loss_reset <= 1'b1;
                        loss_event     <= 1'b1;
                    end
                end

                default: begin
                    if (clock_stopped)
                        hold_count <= 12'd0;
                    else if (hold_count != RELEASE)
                        hold_count <= hold_count + 1'b1;
                    else begin
                        state          <= WAIT;
                        src_loss_reset <= 1'b0;
                    end
                end
            endcase
        end
    end

endmodule
