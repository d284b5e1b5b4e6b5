module panel_out #(
    parameter [11:0] H_TOTAL      = 680,
    parameter [11:0] H_ACTIVE     = 640,
    parameter [11:0] H_SYNC_START = 648,
    parameter [11:0] H_SYNC_END   = 656,
    parameter [11:0] V_TOTAL      = 1470,
    parameter [11:0] V_ACTIVE     = 1440,
    parameter [11:0] V_SYNC_START = 1443,
    parameter [11:0] V_SYNC_END   = 1448,
    parameter [15:0] PWR_T1       = 6,
    parameter [15:0] PWR_T2       = 201,
    parameter [15:0] PWR_T3       = 201,
    parameter [15:0] PWR_T4       = 11,
    parameter        POWER_TICK   = 25000
) (
    input  wire        core_clk,
    input  wire        core_rst,

    input  wire        out_valid,
    output wire        out_ready,
    input  wire [95:0] out_pixels,
    input  wire        out_sof,
    output wire        output_restart,

    input  wire [122:0] timing_set,
    input  wire        timing_request,
    output wire        timing_acknowledge,
    output wire        timing_wanted,
    input  wire [63:0] power_set,
    input  wire        power_request,
    output wire        power_acknowledge,
    output wire        power_wanted,
    input  wire        output_enable,
    input  wire        panel_power,

    output wire        underflow,
    output wire        panel_on,
    output wire        panel_powered,

    input  wire        pnl_clk,
    input  wire        pnl_rst,
    input  wire        link_eclk,
    input  wire        link_rst,
    input  wire        delay_load_n,
    input  wire        data_delay_move,
    input  wire        clock_delay_move,

    input  wire        osc_sys,
    input  wire        osc_rst,
    input  wire        system_locked,
    input  wire        link_ready,

    output wire [15:0] lvds_data,
    output wire [3:0]  lvds_clk,
    output wire        panel_vdd_en,
    output wire        panel_bl_en
);

    genvar link;

    // output fifos, written together and read together
    wire [39:0] write_level;
    wire [39:0] read_level;
    wire [24:0] fifo_head [0:3];
    wire pop;
    reg  room = 1'b0;
    reg  available = 1'b0;

    generate
        for (link = 0; link < 4; link = link + 1) begin : output_fifo
            wire unused_full;
            wire unused_empty;

            async_fifo #(
                .WIDTH(25),
                .ADDR_BITS(9)
            ) fifo (
                .wr_clk(core_clk),
                .wr_rst(core_rst),
                .wr_en(out_valid && room),
                .wr_data({out_sof, out_pixels[24*link +: 24]}),
                .wr_full(unused_full),
                .wr_level(write_level[10*link +: 10]),
                .rd_clk(pnl_clk),
                .rd_rst(pnl_rst),
                .rd_en(pop),
                .rd_data(fifo_head[link]),
                .rd_empty(unused_empty),
                .rd_level(read_level[10*link +: 10])
            );
        end
    endgenerate

    // Ready and available are registered from the levels to keep the four
    // fifos, which sit apart on the die, out of one combinational path. Each
    // keeps one entry of margin for the transfer made in the same cycle.
    function below_limit(input [9:0] level);
        below_limit = !level[9] && !(&level[8:0]);
    endfunction

    function at_least_two(input [9:0] level);
        at_least_two = level >= 10'd2;
    endfunction

    // The core sees the pnl_clk reset as a level. Writes stop while it is
    // high, and its end restarts the output frame, so nothing written between
    // the release and the restart can carry a start-of-frame marker. room is
    // low in the cycle of output_restart.
    wire panel_reset_core;
    reg  panel_reset_seen = 1'b1;

    sync_bits #(
        .INIT(1'b1)
    ) panel_reset_sync (
        .clk(core_clk),
        .in(pnl_rst),
        .out(panel_reset_core)
    );

    always @(posedge core_clk)
        panel_reset_seen <= panel_reset_core;

    assign output_restart = panel_reset_seen && !panel_reset_core;

    always @(posedge core_clk)
        room <= !core_rst && !panel_reset_core
             && below_limit(write_level[9:0]) && below_limit(write_level[19:10])
             && below_limit(write_level[29:20]) && below_limit(write_level[39:30]);

    always @(posedge pnl_clk)
        available <= !pnl_rst
                  && at_least_two(read_level[9:0]) && at_least_two(read_level[19:10])
                  && at_least_two(read_level[29:20]) && at_least_two(read_level[39:30]);

    // half full, the level that the first frame after a restart waits for
    function half_full(input [9:0] level);
        half_full = level >= 10'd256;
    endfunction

    reg filled = 1'b0;

    always @(posedge pnl_clk)
        filled <= !pnl_rst
               && half_full(read_level[9:0]) && half_full(read_level[19:10])
               && half_full(read_level[29:20]) && half_full(read_level[39:30]);

    assign out_ready = room;

    // output enable and the power sequencer's data enable are levels
    wire output_enable_pnl;
    wire data_en;
    wire data_en_pnl;

    sync_bits #(
        .INIT(1'b1)
    ) output_enable_sync (
        .clk(pnl_clk),
        .in(output_enable),
        .out(output_enable_pnl)
    );

    sync_bits data_enable_sync (
        .clk(pnl_clk),
        .in(data_en),
        .out(data_en_pnl)
    );

    // panel timing
    wire frame_ready;
    wire active;
    wire hsync;
    wire vsync;
    wire frame_start;
    wire [2:0]  pattern_select;
    wire [23:0] pattern_fill;
    wire [11:0] line_active;
    wire [11:0] frame_active;
    wire [11:0] column;
    wire [11:0] line;

    panel_timing #(
        .H_TOTAL(H_TOTAL),
        .H_ACTIVE(H_ACTIVE),
        .H_SYNC_START(H_SYNC_START),
        .H_SYNC_END(H_SYNC_END),
        .V_TOTAL(V_TOTAL),
        .V_ACTIVE(V_ACTIVE),
        .V_SYNC_START(V_SYNC_START),
        .V_SYNC_END(V_SYNC_END)
    ) timing (
        .clk(pnl_clk),
        .rst(pnl_rst),
        .timing_set(timing_set),
        .timing_request(timing_request),
        .timing_acknowledge(timing_acknowledge),
        .timing_wanted(timing_wanted),
        .frame_ready(frame_ready),
        .active(active),
        .hsync(hsync),
        .vsync(vsync),
        .frame_start(frame_start),
        .pattern_select(pattern_select),
        .pattern_fill(pattern_fill),
        .line_active(line_active),
        .frame_active(frame_active),
        .column(column),
        .line(line)
    );

    // test patterns, registered in step with DE, HS and VS
    wire pattern_replace;
    wire pattern_trim;
    wire pattern_odd;
    wire [95:0] pattern_pixels;

    panel_pattern pattern (
        .clk(pnl_clk),
        .select(pattern_select),
        .fill(pattern_fill),
        .line_active(line_active),
        .frame_active(frame_active),
        .column(column),
        .line(line),
        .pattern_replace(pattern_replace),
        .pattern_trim(pattern_trim),
        .pattern_odd(pattern_odd),
        .pattern_pixels(pattern_pixels)
    );

    // fifo read and frame alignment
    wire empty = !available;
    wire head_sof = fifo_head[0][24];
    reg  aligned = 1'b0;
    reg  missing;
    reg  show;
    reg  take;

    always @(*) begin
        show    = 1'b0;
        take    = 1'b0;
        missing = 1'b0;
        if (active && frame_start) begin
            show    = !empty && head_sof;
            missing = aligned && !show;
        end else if (active && aligned) begin
            show    = !empty && !head_sof;
            missing = !show;
        end else if (!aligned) begin
            // discard the rest of a broken frame up to the next marker
            take = !empty && !head_sof;
        end
    end

    assign pop = show || take;

    assign frame_ready = filled && head_sof;

    always @(posedge pnl_clk) begin
        if (pnl_rst)
            aligned <= 1'b0;
        else if (active && frame_start)
            aligned <= show;
        else if (missing)
            aligned <= 1'b0;
    end

    // a pixel that a pattern replaces is not reported missing
    reg underflow_pnl = 1'b0;
    always @(posedge pnl_clk)
        underflow_pnl <= !pnl_rst && missing && !pattern_replace;

    pulse_sync underflow_sync (
        .src_clk(pnl_clk),
        .src_pulse(underflow_pnl),
        .dst_clk(core_clk),
        .dst_pulse(underflow)
    );

    // panel power, on the system oscillator, reset by RESET_N alone
    panel_power #(
        .PWR_T1(PWR_T1),
        .PWR_T2(PWR_T2),
        .PWR_T3(PWR_T3),
        .PWR_T4(PWR_T4),
        .TICK_CYCLES(POWER_TICK)
    ) power (
        .clk(osc_sys),
        .rst(osc_rst),
        .panel_power(panel_power),
        .system_locked(system_locked),
        .link_ready(link_ready),
        .power_set(power_set),
        .power_request(power_request),
        .power_acknowledge(power_acknowledge),
        .power_wanted(power_wanted),
        .vdd_en(panel_vdd_en),
        .data_en(data_en),
        .backlight_en(panel_bl_en)
    );

    sync_bits panel_on_sync (
        .clk(core_clk),
        .in(panel_bl_en),
        .out(panel_on)
    );

    sync_bits panel_vdd_sync (
        .clk(core_clk),
        .in(panel_vdd_en),
        .out(panel_powered)
    );

    // link words, 7:1 mapping per link
    reg [111:0] data_words = 112'd0;
    reg clock_enable = 1'b0;

    // trim words, 1010101 and 0101010 once in slot order
    wire trim = active && pattern_trim;
    wire [6:0] trim_word = pattern_odd ? 7'b0101001 : 7'b1010110;

    generate
        for (link = 0; link < 4; link = link + 1) begin : link_words
            wire [23:0] image = (show && output_enable_pnl) ? fifo_head[link][23:0] : 24'd0;
            wire [23:0] pixel = !pattern_replace ? image :
                                active ? pattern_pixels[24*link +: 24] : 24'd0;
            wire [7:0] red   = pixel[23:16];
            wire [7:0] green = pixel[15:8];
            wire [7:0] blue  = pixel[7:0];
            wire [27:0] words = {
                {1'b0, blue[7:6], green[7:6], red[7:6]},
                {active, vsync, hsync, blue[5:2]},
                {blue[1:0], green[5:1]},
                {green[0], red[5:0]}
            };

            always @(posedge pnl_clk or posedge link_rst) begin
                if (link_rst)
                    data_words[28*link +: 28] <= 28'd0;
                else if (pnl_rst || !data_en_pnl)
                    data_words[28*link +: 28] <= 28'd0;
                else if (trim)
                    data_words[28*link +: 28] <= {4{trim_word}};
                else
                    data_words[28*link +: 28] <= words;
            end
        end
    endgenerate

    // A serializer start clears the link words, so the serializers never
    // send the words left from before a PLL_UL loss. link_rst changes only
    // while the edge clock, and with it pnl_clk, is stopped. The data enable
    // synchronizer held its level while pnl_clk was stopped, so the clock
    // pairs wait until it has been refreshed.
    reg [1:0] link_settle = 2'd0;

    always @(posedge pnl_clk or posedge link_rst) begin
        if (link_rst) begin
            link_settle  <= 2'd0;
            clock_enable <= 1'b0;
        end else begin
            if (link_settle != 2'd3)
                link_settle <= link_settle + 2'd1;
            clock_enable <= data_en_pnl && link_settle == 2'd3;
        end
    end

    lvds_tx transmitter (
        .link_eclk(link_eclk),
        .pnl_clk(pnl_clk),
        .link_rst(link_rst),
        .data_words(data_words),
        .clock_enable(clock_enable),
        .delay_load_n(delay_load_n),
        .data_delay_move(data_delay_move),
        .clock_delay_move(clock_delay_move),
        .lvds_data(lvds_data),
        .lvds_clk(lvds_clk)
    );

endmodule
