module clock_reset #(
    parameter LOCK_WAIT_BITS = 10,
    parameter STEP_BITS = 3,
    parameter [6:0] LVDS_DATA_TAPS = 7'd32,
    parameter [6:0] LVDS_CLOCK_TAPS = 7'd0
) (
    input  wire       osc_sys,
    input  wire       osc_panel,
    input  wire       reset_n,
    input  wire       src_clk,

    output wire       core_clk,
    output wire       mem_clk,
    output wire       capture_clk,
    input  wire       capture_phase_step,
    input  wire       capture_phase_direction,
    output wire       link_eclk,
    output wire       pnl_clk,
    output wire       link_rst,

    input  wire [14:0] trim_set,
    input  wire       trim_request,
    output wire       trim_acknowledge,
    output wire       trim_wanted,
    output wire       delay_load_n,
    output wire       data_delay_move,
    output wire       clock_delay_move,

    input  wire [3:0] soft_reset,
    input  wire       src_loss_reset,

    output wire       src_rst,
    output wire       core_rst,
    output wire       host_rst,
    output wire       mem_rst,
    output wire       pnl_rst,
    output wire       osc_rst,
    output wire       system_locked,
    output wire       link_ready,
    output wire       pll_locked
);

    // system pll: 25 MHz x 3 = 75 MHz, vco 750 MHz, 750 / 6 = 125 MHz for
    // mem_clk and for the read capture clock, whose phase is stepped at run
    // time through the dynamic phase port with CLKOS2 selected
    wire system_feedback;
    wire [2:0] unused_system_outputs;

    (* BEL = "X125/Y4/EHXPLL_UR" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("ENABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1),
        .CLKFB_DIV(3),
        .FEEDBK_PATH("INT_OP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(10),
        .CLKOP_CPHASE(9),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(6),
        .CLKOS_CPHASE(5),
        .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS2_DIV(6),
        .CLKOS2_CPHASE(5),
        .CLKOS2_FPHASE(0)
    ) system_pll (
        .CLKI(osc_sys),
        .CLKFB(system_feedback),
        .CLKINTFB(system_feedback),
        .PHASESEL0(1'b1),
        .PHASESEL1(1'b0),
        .PHASEDIR(capture_phase_direction),
        .PHASESTEP(capture_phase_step),
        .PHASELOADREG(1'b0),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(core_clk),
        .CLKOS(mem_clk),
        .CLKOS2(capture_clk),
        .CLKOS3(unused_system_outputs[0]),
        .LOCK(system_locked),
        .INTLOCK(unused_system_outputs[1]),
        .REFCLK(unused_system_outputs[2])
    );

    // panel pll: 30 MHz x 7 = 210 MHz, vco 630 MHz
    wire panel_feedback;
    wire panel_locked;
    wire [4:0] unused_panel_outputs;
    wire link_pll_clk;

    (* BEL = "X1/Y4/EHXPLL_UL" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1),
        .CLKFB_DIV(7),
        .FEEDBK_PATH("INT_OP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(3),
        .CLKOP_CPHASE(2),
        .CLKOP_FPHASE(0)
    ) panel_pll (
        .CLKI(osc_panel),
        .CLKFB(panel_feedback),
        .CLKINTFB(panel_feedback),
        .PHASESEL0(1'b0),
        .PHASESEL1(1'b0),
        .PHASEDIR(1'b0),
        .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(link_pll_clk),
        .CLKOS(unused_panel_outputs[0]),
        .CLKOS2(unused_panel_outputs[1]),
        .CLKOS3(unused_panel_outputs[2]),
        .LOCK(panel_locked),
        .INTLOCK(unused_panel_outputs[3]),
        .REFCLK(unused_panel_outputs[4])
    );

    // edge clock: the left bridge carries the one gated clock to the edge
    // clocks of both bank 7 and bank 2, so every serializer and the divider
    // see the same stop and restart
    wire link_stop;
    wire bridge_clk;

    (* BEL = "X0/Y46/ECLKBRIDGECS1" *)
    ECLKBRIDGECS bridge (
        .CLK0(link_pll_clk),
        .CLK1(link_pll_clk),
        .SEL(1'b0),
        .ECSOUT(bridge_clk)
    );

    ECLKSYNCB edge_gate (
        .ECLKI(bridge_clk),
        .STOP(link_stop),
        .ECLKO(link_eclk)
    );

    CLKDIVF #(
        .DIV("3.5")
    ) link_divider (
        .CLKI(link_eclk),
        .RST(link_rst),
        .ALIGNWD(1'b0),
        .CDIVX(pnl_clk)
    );

    // PLL_UL lock in osc_sys, which keeps running when the panel reference
    // stops and takes the lock with it. A loss stops the edge clock and holds
    // the serializers in reset from osc_sys, and link_lost stays up until the
    // sequencer below has seen it and left the running state.
    wire panel_locked_sys;
    wire link_running_sys;
    reg  link_lost = 1'b1;
    reg  link_ready_sys = 1'b0;
    reg  link_running = 1'b0;

    sync_bits #(
        .WIDTH(2)
    ) link_sys_sync (
        .clk(osc_sys),
        .in({panel_locked, link_running}),
        .out({panel_locked_sys, link_running_sys})
    );

    always @(posedge osc_sys) begin
        if (!panel_locked_sys)
            link_lost <= 1'b1;
        else if (!link_running_sys)
            link_lost <= 1'b0;
        link_ready_sys <= link_running_sys && panel_locked_sys && !link_lost;
    end

    // serializer start, in the panel oscillator domain: wait for a steady
    // lock, stop the edge clock, load the output delays, release the divider
    // and every ODDR71B, then restart, so all twenty take their word position
    // from one edge. A host restart enters at the stop.
    localparam WAIT_LOCK = 3'd0;
    localparam STOPPING  = 3'd1;
    localparam LOADING   = 3'd2;
    localparam RELEASING = 3'd3;
    localparam RUNNING   = 3'd4;

    wire link_lost_osc;
    wire trim_restart;
    wire trim_loaded;
    reg [2:0] link_state = WAIT_LOCK;
    reg [LOCK_WAIT_BITS-1:0] lock_count = {LOCK_WAIT_BITS{1'b0}};
    reg [STEP_BITS-1:0] step_count = {STEP_BITS{1'b0}};
    reg stop = 1'b0;
    reg serializer_reset = 1'b1;

    sync_bits #(
        .INIT(1'b1)
    ) lost_sync (
        .clk(osc_panel),
        .in(link_lost),
        .out(link_lost_osc)
    );

    always @(posedge osc_panel) begin
        if (link_lost_osc) begin
            link_state       <= WAIT_LOCK;
            lock_count       <= {LOCK_WAIT_BITS{1'b0}};
            step_count       <= {STEP_BITS{1'b0}};
            stop             <= 1'b0;
            serializer_reset <= 1'b1;
            link_running     <= 1'b0;
        end else begin
            case (link_state)
                WAIT_LOCK: begin
                    lock_count <= lock_count + 1'b1;
                    if (&lock_count) begin
                        link_state <= STOPPING;
                        stop       <= 1'b1;
                    end
                end
                STOPPING: begin
                    step_count <= step_count + 1'b1;
                    if (&step_count) begin
                        link_state       <= LOADING;
                        serializer_reset <= 1'b1;
                    end
                end
                LOADING: begin
                    if (trim_loaded) begin
                        link_state       <= RELEASING;
                        serializer_reset <= 1'b0;
                    end
                end
                RELEASING: begin
                    step_count <= step_count + 1'b1;
                    if (&step_count) begin
                        link_state   <= RUNNING;
                        stop         <= 1'b0;
                        link_running <= 1'b1;
                    end
                end
                RUNNING: begin
                    if (trim_restart) begin
                        link_state   <= STOPPING;
                        stop         <= 1'b1;
                        link_running <= 1'b0;
                    end
                end
                default: link_state <= WAIT_LOCK;
            endcase
        end
    end

    assign link_stop = stop || link_lost;
    assign link_ready = link_ready_sys;
    assign link_rst = serializer_reset || link_lost;

    link_trim #(
        .DATA_TAPS(LVDS_DATA_TAPS),
        .CLOCK_TAPS(LVDS_CLOCK_TAPS)
    ) trim (
        .clk(osc_panel),
        .committed(trim_set),
        .request(trim_request),
        .acknowledge(trim_acknowledge),
        .wanted(trim_wanted),
        .restart(trim_restart),
        .load(link_state == LOADING),
        .loaded(trim_loaded),
        .link_running(link_running),
        .delay_load_n(delay_load_n),
        .data_move(data_delay_move),
        .clock_move(clock_delay_move)
    );

    // soft resets, held four core_clk cycles
    wire [3:0] soft_hold;

    genvar domain;
    generate
        for (domain = 0; domain < 4; domain = domain + 1) begin : soft_request
            reg [1:0] count = 2'd0;
            reg hold = 1'b0;

            always @(posedge core_clk) begin
                if (soft_reset[domain])
                    count <= 2'd3;
                else if (count != 2'd0)
                    count <= count - 2'd1;
                hold <= soft_reset[domain] || count != 2'd0;
            end

            assign soft_hold[domain] = hold;
        end
    endgenerate

    // Domain resets. Each PLL's loss of lock resets only the domains that it
    // clocks, and the power sequencer on the system oscillator sees RESET_N
    // alone, so it can run the power-down sequence after a PLL_UL loss.
    wire board_reset = !reset_n || !system_locked;

    reset_sync osc_reset (
        .clk(osc_sys),
        .async_rst(!reset_n),
        .rst(osc_rst)
    );

    reset_sync src_reset (
        .clk(src_clk),
        .async_rst(board_reset || soft_hold[0] || src_loss_reset),
        .rst(src_rst)
    );

    reset_sync core_reset (
        .clk(core_clk),
        .async_rst(board_reset || soft_hold[1]),
        .rst(core_rst)
    );

    // the host port keeps its registers through a soft reset of the core
    reset_sync host_reset (
        .clk(core_clk),
        .async_rst(board_reset),
        .rst(host_rst)
    );

    reset_sync mem_reset (
        .clk(mem_clk),
        .async_rst(board_reset || soft_hold[2]),
        .rst(mem_rst)
    );

    reset_sync pnl_reset (
        .clk(pnl_clk),
        .async_rst(!reset_n || !link_running || link_lost || soft_hold[3]),
        .rst(pnl_rst)
    );

    wire [1:0] locked_core;

    sync_bits #(
        .WIDTH(2)
    ) lock_sync (
        .clk(core_clk),
        .in({system_locked, link_ready_sys}),
        .out(locked_core)
    );

    assign pll_locked = &locked_core;

endmodule
