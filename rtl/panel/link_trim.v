module link_trim #(
    parameter [6:0] DATA_TAPS = 7'd32,
    parameter [6:0] CLOCK_TAPS = 7'd0
) (
    input  wire        clk,

    input  wire [14:0] committed,
    input  wire        request,
    output reg         acknowledge = 1'b0,
    output reg         wanted = 1'b1,

    output wire        restart,
    input  wire        load,
    output reg         loaded = 1'b0,
    input  wire        link_running,

    output reg         delay_load_n = 1'b1,
    output reg         data_move = 1'b0,
    output reg         clock_move = 1'b0
);

    // The committed pair is sampled only while the request is up, when the
    // sender holds it stable, and it reaches the taps in use only outside a
    // load, so a load never sees it change.
    wire request_stable;

    sync_bits request_sync (
        .clk(clk),
        .in(request),
        .out(request_stable)
    );

    reg captured = 1'b0;
    reg taken = 1'b0;
    reg [14:0] set = {1'b0, DATA_TAPS, CLOCK_TAPS};
    reg applied = 1'b0;
    reg restart_wanted = 1'b0;
    reg restart_loaded = 1'b0;
    wire take = request_stable && !taken;
    wire apply = captured && !load;

    // the sampling register feeds only the set in use, so the crossing
    // check finds it as the first stage of a bus
    generate
        if (1) begin : capture
            (* ASYNC_REG = "TRUE" *) reg [14:0] meta = {1'b0, DATA_TAPS, CLOCK_TAPS};

            always @(posedge clk)
                if (take)
                    meta <= committed;

            always @(posedge clk)
                if (apply)
                    set <= meta;
        end
    endgenerate

    wire [13:0] taps = set[13:0];

    // a set without the restart bit comes from a host reset and waits for
    // the next link start, one with it is acknowledged once the link runs
    // again with its taps
    always @(posedge clk) begin
        if (take)
            captured <= 1'b1;
        else if (apply)
            captured <= 1'b0;
        applied <= apply;

        // asks for the committed pair until the first one has been taken
        if (apply)
            wanted <= 1'b0;

        // one sample per request, which stays up until the acknowledge
        if (take)
            taken <= 1'b1;
        else if (!request_stable)
            taken <= 1'b0;

        if (applied) begin
            restart_wanted <= set[14];
            restart_loaded <= 1'b0;
        end else if (restart_wanted && loaded) begin
            restart_loaded <= 1'b1;
        end else if (restart_loaded && link_running) begin
            restart_wanted <= 1'b0;
            restart_loaded <= 1'b0;
        end

        if (applied && !set[14])
            acknowledge <= 1'b1;
        else if (restart_loaded && link_running)
            acknowledge <= 1'b1;
        else if (!request_stable)
            acknowledge <= 1'b0;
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
