module src_watchdog #(
    parameter CLOCK_TIMEOUT = 32,
    parameter RELEASE_CYCLES = 256
) (
    input  wire       clk,
    input  wire       rst,

    input  wire       src_alive,
    input  wire [4:0] src_mode,
    input  wire       src_proven,
    input  wire       src_fault,
    input  wire       src_unsupported,

    output reg  [4:0] mode = 5'd0,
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
    reg [4:0]  last_mode = 5'd0;
    reg        proven_seen = 1'b0;
    reg [11:0] hold_count = 12'd0;
    wire       was_proven = proven_seen || proven_sync || fault_sync;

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
                    if (clock_stopped || fault_sync || mode_sync != mode) begin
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

endmodule
