module src_watchdog #(
    parameter CLOCK_TIMEOUT = 32,
    parameter RELEASE_CYCLES = 256,
    parameter RATE_WINDOW = 8192
) (
    input  wire       clk,
    input  wire       rst,

    input  wire       src_alive,
    input  wire [4:0] src_mode,
    input  wire       src_proven,
    input  wire       src_fault,
    input  wire       src_unsupported,

    output reg  [4:0] mode = 5'd0,
    output reg  [4:0] shown_mode = 5'd0,
    output reg        src_lost = 1'b1,
    output reg        src_hold = 1'b1,
    output reg        src_loss_reset = 1'b0,
    output reg        loss_event = 1'b0,
    output reg        mode_change = 1'b0,
    output wire       clock_stopped,
    output reg        unsupported = 1'b0,
    output reg        unsupported_event = 1'b0
);

    localparam [1:0] WAIT = 2'd0;
    localparam [1:0] LOCKED = 2'd1;
    localparam [1:0] HOLD = 2'd2;

    localparam [8:0] TIMEOUT = CLOCK_TIMEOUT;
    localparam [11:0] RELEASE = RELEASE_CYCLES;

    wire       alive_sync;
    wire [4:0] mode_sync;
    wire       proven_sync;
    wire       fault_sync;
    wire       unsupported_sync;

    sync_bits #(.WIDTH(9)) sync (
        .clk(clk),
        .in({src_alive, src_mode, src_proven, src_fault, src_unsupported}),
        .out({alive_sync, mode_sync, proven_sync, fault_sync, unsupported_sync})
    );

    // src_clk activity
    reg       alive_seen = 1'b0;
    reg [8:0] idle = 9'd0;
    assign clock_stopped = (idle >= TIMEOUT);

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

    // src_clk rate, counted in toggles of src_alive (four src_clk cycles
    // each) over windows of RATE_WINDOW cycles
    localparam RATE_BITS = $clog2(RATE_WINDOW + 1);
    localparam [RATE_BITS-1:0] WINDOW_LAST = RATE_WINDOW - 1;

    reg [RATE_BITS-1:0] window_count = WINDOW_LAST;
    reg [RATE_BITS-1:0] toggles = {RATE_BITS{1'b0}};
    reg [RATE_BITS-1:0] rate = {RATE_BITS{1'b0}};
    reg                 rate_ready = 1'b0;
    reg                 window_locked = 1'b0;
    reg                 rate_locked = 1'b0;
    wire                toggle = alive_sync != alive_seen;
    wire                window_last = window_count == {RATE_BITS{1'b0}};
    wire                locked;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            window_count  <= WINDOW_LAST;
            toggles       <= {RATE_BITS{1'b0}};
            rate          <= {RATE_BITS{1'b0}};
            rate_ready    <= 1'b0;
            window_locked <= 1'b0;
            rate_locked   <= 1'b0;
        end else begin
            window_count  <= window_last ? WINDOW_LAST : window_count - 1'b1;
            toggles       <= window_last ? {RATE_BITS{1'b0}} : toggles + toggle;
            rate_ready    <= window_last;
            window_locked <= window_last ? locked : window_locked && locked;
            if (window_last) begin
                rate        <= toggles + toggle;
                rate_locked <= window_locked && locked;
            end
        end
    end

    // The five mode bits cross as levels and can resolve up to two cycles
    // apart, so the code can read a mix of the old and new codes on its way.
    // A mode is taken after four equal samples, one cycle of margin beyond
    // those two.
    reg [4:0] mode_previous = 5'd0;
    reg [4:0] mode_before = 5'd0;
    reg [4:0] mode_oldest = 5'd0;
    wire      mode_steady = (mode_sync == mode_previous) && (mode_previous == mode_before) &&
                            (mode_before == mode_oldest);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            mode_previous <= 5'd0;
            mode_before   <= 5'd0;
            mode_oldest   <= 5'd0;
        end else begin
            mode_previous <= mode_sync;
            mode_before   <= mode_previous;
            mode_oldest   <= mode_before;
        end
    end

    // unsupported level and its event
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            unsupported       <= 1'b0;
            unsupported_event <= 1'b0;
        end else begin
            unsupported       <= unsupported_sync;
            unsupported_event <= unsupported_sync && !unsupported;
        end
    end

    // lock, loss and relock
    reg [1:0]  state = WAIT;
    assign locked = state == LOCKED;
    reg [4:0]  last_mode = 5'd0;
    reg        proven_seen = 1'b0;
    reg [11:0] hold_count = 12'd0;
    wire       was_proven = proven_seen || proven_sync || fault_sync;

    // The reference rate is that of the last whole window of the lock before
    // its proof, or of the first one after it. Once proven, a whole window
    // more than a sixteenth away from it is a change of the source.
    reg [RATE_BITS:0] rate_low = {(RATE_BITS + 1){1'b0}};
    reg [RATE_BITS:0] rate_high = {(RATE_BITS + 1){1'b0}};
    reg               rate_known = 1'b0;
    reg               rate_fault = 1'b0;
    wire              rate_whole = rate_ready && rate_locked && locked;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            rate_low   <= {(RATE_BITS + 1){1'b0}};
            rate_high  <= {(RATE_BITS + 1){1'b0}};
            rate_known <= 1'b0;
            rate_fault <= 1'b0;
        end else begin
            if (!locked)
                rate_known <= 1'b0;
            else if (rate_whole && (!proven_seen || !rate_known)) begin
                rate_low   <= {1'b0, rate} - {5'd0, rate[RATE_BITS-1:4]};
                rate_high  <= {1'b0, rate} + {5'd0, rate[RATE_BITS-1:4]};
                rate_known <= 1'b1;
            end
            rate_fault <= rate_whole && rate_known && proven_seen &&
                          ({1'b0, rate} < rate_low || {1'b0, rate} > rate_high);
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state          <= WAIT;
            last_mode      <= 5'd0;
            proven_seen    <= 1'b0;
            hold_count     <= 12'd0;
            mode           <= 5'd0;
            src_lost       <= 1'b1;
            src_hold       <= 1'b1;
            src_loss_reset <= 1'b0;
            loss_event     <= 1'b0;
            mode_change    <= 1'b0;
        end else begin
            loss_event  <= 1'b0;
            mode_change <= 1'b0;

            case (state)
                WAIT: begin
                    hold_count <= 12'd0;
                    src_hold   <= 1'b0;
                    if (clock_stopped || fault_sync) begin
                        state          <= HOLD;
                        src_hold       <= 1'b1;
                        src_loss_reset <= 1'b1;
                    end else if (mode_sync != 5'd0 && mode_steady) begin
                        state    <= LOCKED;
                        mode     <= mode_sync;
                        src_lost <= 1'b0;
                    end
                end

                LOCKED: begin
                    hold_count <= 12'd0;
                    if (proven_sync && !proven_seen) begin
                        proven_seen <= 1'b1;
                        last_mode   <= mode;
                        mode_change <= (last_mode != 5'd0 && last_mode != mode);
                    end

                    // a lock that never completed a frame ends quietly
                    if (clock_stopped || fault_sync || rate_fault || mode_sync != mode) begin
                        mode        <= 5'd0;
                        src_lost    <= 1'b1;
                        proven_seen <= 1'b0;
                        if (clock_stopped || was_proven) begin
                            state          <= HOLD;
                            src_hold       <= 1'b1;
                            src_loss_reset <= 1'b1;
                            loss_event     <= was_proven;
                        end else begin
                            state <= WAIT;
                        end
                    end
                end

                default: begin
                    if (clock_stopped)
                        hold_count <= 12'd0;
                    else if (hold_count != RELEASE)
                        hold_count <= hold_count + 1'b1;
                    else begin
                        state          <= WAIT;
                        src_hold       <= 1'b0;
                        src_loss_reset <= 1'b0;
                    end
                end
            endcase
        end
    end

    // The lock follows the first candidate from its second exact line, as
    // the buffer rule needs, and may move at the frame end that decides the
    // code. The host sees a code only once a frame has decided it.
    always @(posedge clk or posedge rst) begin
        if (rst)
            shown_mode <= 5'd0;
        else
            shown_mode <= (state == LOCKED && proven_seen) ? mode : 5'd0;
    end

endmodule
