module link_trim #(
    parameter [6:0] DATA_TAPS = 7'd32,
    parameter [6:0] CLOCK_TAPS = 7'd0
) (
    input  wire        clk,

    input  wire [14:0] committed,
    input  wire        request,
    output wire        acknowledge,
    output wire        wanted,

    output wire        restart,
    input  wire        load,
    output reg         loaded = 1'b0,
    input  wire        link_running,

    output reg         delay_load_n = 1'b1,
    output reg         data_move = 1'b0,
    output reg         clock_move = 1'b0
);

    // A set without the restart bit comes from a host reset and waits for
    // the next link start. One with it is acknowledged once the link runs
    // again with its taps. The set in use changes only outside a load, so a
    // load never sees it change.
    wire [14:0] set;
    wire apply;
    reg applied = 1'b0;
    reg restart_wanted = 1'b0;
    reg restart_loaded = 1'b0;
    wire restarted = restart_loaded && link_running;

    commit_receiver #(
        .WIDTH(15),
        .INIT({1'b0, DATA_TAPS, CLOCK_TAPS})
    ) commit (
        .clk(clk),
        .rst(1'b0),
        .committed(committed),
        .request(request),
        .acknowledge(acknowledge),
        .wanted(wanted),
        .ready(!load),
        .confirm(1'b1),
        .done(applied && !set[14] || restarted),
        .set(set),
        .apply(apply)
    );

    wire [13:0] taps = set[13:0];

    always @(posedge clk) begin
        applied <= apply;

        if (applied) begin
            restart_wanted <= set[14];
            restart_loaded <= 1'b0;
        end else if (restart_wanted && loaded) begin
            restart_loaded <= 1'b1;
        end else if (restarted) begin
            restart_wanted <= 1'b0;
            restart_loaded <= 1'b0;
        end
    end

    assign restart = restart_wanted && !restart_loaded;

    // Loading: LOADN low returns every cell to its configured 0 taps, then
    // one MOVE pulse per tap adds delay, two cycles a tap. The cells take
    // a step on the falling edge of MOVE with DIRECTION low.
    reg [6:0] data_left = 7'd0;
    reg [6:0] clock_left = 7'd0;
    reg started = 1'b0;
    reg cleared = 1'b0;
    reg moving = 1'b0;

    always @(posedge clk) begin
        if (!load) begin
            started      <= 1'b0;
            cleared      <= 1'b0;
            moving       <= 1'b0;
            loaded       <= 1'b0;
            delay_load_n <= 1'b1;
            data_move    <= 1'b0;
            clock_move   <= 1'b0;
        end else if (!started) begin
            started      <= 1'b1;
            delay_load_n <= 1'b0;
            data_left    <= taps[13:7];
            clock_left   <= taps[6:0];
        end else if (!cleared) begin
            cleared      <= 1'b1;
            delay_load_n <= 1'b1;
        end else if (moving) begin
            moving     <= 1'b0;
            data_move  <= 1'b0;
            clock_move <= 1'b0;
            if (data_move)
                data_left <= data_left - 7'd1;
            if (clock_move)
                clock_left <= clock_left - 7'd1;
        end else if (data_left != 7'd0 || clock_left != 7'd0) begin
            moving     <= 1'b1;
            data_move  <= data_left != 7'd0;
            clock_move <= clock_left != 7'd0;
        end else begin
            loaded <= 1'b1;
        end
    end

endmodule
