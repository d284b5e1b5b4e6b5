module panel_out #(
    parameter [11:0] H_TOTAL      = 680,
    parameter [11:0] H_ACTIVE     = 640,
    parameter [11:0] H_SYNC_START = 648,
    parameter [11:0] H_SYNC_END   = 656,
    parameter [11:0] V_TOTAL      = 1470,
    parameter [11:0] V_ACTIVE     = 1440,
    parameter [11:0] V_SYNC_START = 1443,
    parameter [11:0] V_SYNC_END   = 1448,
    parameter [15:0] PWR_T1       = 5,
    parameter [15:0] PWR_T2       = 184,
    parameter [15:0] PWR_T3       = 184,
    parameter [15:0] PWR_T4       = 10,
    parameter        POWER_TICK_BITS = 16,
    parameter        CLOCK_DELAY  = 0
) (
    input  wire        core_clk,
    input  wire        core_rst,

    input  wire        out_valid,
    output wire        out_ready,
    input  wire [95:0] out_pixels,
    input  wire        out_sof,

    input  wire [11:0] h_total,
    input  wire [11:0] h_active,
    input  wire [11:0] h_sync_start,
    input  wire [11:0] h_sync_end,
    input  wire [11:0] v_total,
    input  wire [11:0] v_active,
    input  wire [11:0] v_sync_start,
    input  wire [11:0] v_sync_end,
    input  wire [15:0] pwr_t1,
    input  wire [15:0] pwr_t2,
    input  wire [15:0] pwr_t3,
    input  wire [15:0] pwr_t4,
    input  wire        output_enable,
    input  wire        panel_power,

    output wire        underflow,
    output wire        panel_on,

    input  wire        pnl_clk,
    input  wire        pnl_rst,
    input  wire        link_eclk,
    input  wire        link_rst,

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

    always @(posedge core_clk)
        room <= !core_rst
             && below_limit(write_level[9:0]) && below_limit(write_level[19:10])
             && below_limit(write_level[29:20]) && below_limit(write_level[39:30]);

    always @(posedge pnl_clk)
        available <= !pnl_rst
                  && at_least_two(read_level[9:0]) && at_least_two(read_level[19:10])
                  && at_least_two(read_level[29:20]) && at_least_two(read_level[39:30]);

    assign out_ready = room;

    // register crossing: the settings are static between host writes, so a
    // value is taken once two successive synchronized samples agree. Each
    // bit settles within one pnl_clk cycle of a write, because the routed
    // skew of the crossing is far below one period.
    localparam SETTINGS_BITS = 8 * 12 + 4 * 16 + 2;
    localparam [SETTINGS_BITS-1:0] SETTINGS_DEFAULT = {
        H_TOTAL, H_ACTIVE, H_SYNC_START, H_SYNC_END,
        V_TOTAL, V_ACTIVE, V_SYNC_START, V_SYNC_END,
        PWR_T1, PWR_T2, PWR_T3, PWR_T4, 1'b1, 1'b1
    };

    wire [SETTINGS_BITS-1:0] settings_core = {
        h_total, h_active, h_sync_start, h_sync_end,
        v_total, v_active, v_sync_start, v_sync_end,
        pwr_t1, pwr_t2, pwr_t3, pwr_t4, output_enable, panel_power
    };
    wire [SETTINGS_BITS-1:0] settings_sampled;
    reg  [SETTINGS_BITS-1:0] settings_previous = SETTINGS_DEFAULT;
    reg  [SETTINGS_BITS-1:0] settings = SETTINGS_DEFAULT;

    sync_bits #(
        .WIDTH(SETTINGS_BITS),
        .INIT(SETTINGS_DEFAULT)
    ) settings_sync (
        .clk(pnl_clk),
        .in(settings_core),
        .out(settings_sampled)
    );

    always @(posedge pnl_clk) begin
        settings_previous <= settings_sampled;
        if (settings_sampled == settings_previous)
            settings <= settings_sampled;
    end

    wire [11:0] set_h_total      = settings[161:150];
    wire [11:0] set_h_active     = settings[149:138];
    wire [11:0] set_h_sync_start = settings[137:126];
    wire [11:0] set_h_sync_end   = settings[125:114];
    wire [11:0] set_v_total      = settings[113:102];
    wire [11:0] set_v_active     = settings[101:90];
    wire [11:0] set_v_sync_start = settings[89:78];
    wire [11:0] set_v_sync_end   = settings[77:66];
    wire [15:0] set_pwr_t1       = settings[65:50];
    wire [15:0] set_pwr_t2       = settings[49:34];
    wire [15:0] set_pwr_t3       = settings[33:18];
    wire [15:0] set_pwr_t4       = settings[17:2];
    wire        set_output       = settings[1];
    wire        set_power        = settings[0];

    // panel timing
    wire active;
    wire hsync;
    wire vsync;
    wire frame_start;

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
        .h_total(set_h_total),
        .h_active(set_h_active),
        .h_sync_start(set_h_sync_start),
        .h_sync_end(set_h_sync_end),
        .v_total(set_v_total),
        .v_active(set_v_active),
        .v_sync_start(set_v_sync_start),
        .v_sync_end(set_v_sync_end),
        .active(active),
        .hsync(hsync),
        .vsync(vsync),
        .frame_start(frame_start)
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

    always @(posedge pnl_clk) begin
        if (pnl_rst)
            aligned <= 1'b0;
        else if (active && frame_start)
            aligned <= show;
        else if (missing)
            aligned <= 1'b0;
    end

    reg underflow_pnl = 1'b0;
    always @(posedge pnl_clk)
        underflow_pnl <= !pnl_rst && missing;

    pulse_sync underflow_sync (
        .src_clk(pnl_clk),
        .src_pulse(underflow_pnl),
        .dst_clk(core_clk),
        .dst_pulse(underflow)
    );

    // panel power, reset only with the serializers
    wire power_rst;
    wire data_en;
    wire panel_on_pnl;

    reset_sync power_reset (
        .clk(pnl_clk),
        .async_rst(link_rst),
        .rst(power_rst)
    );

    panel_power #(
        .TICK_BITS(POWER_TICK_BITS)
    ) power (
        .clk(pnl_clk),
        .rst(power_rst),
        .enable(set_power),
        .vdd_to_data(set_pwr_t1),
        .data_to_backlight(set_pwr_t2),
        .backlight_to_data(set_pwr_t3),
        .data_to_vdd(set_pwr_t4),
        .vdd_en(panel_vdd_en),
        .data_en(data_en),
        .backlight_en(panel_bl_en),
        .panel_on(panel_on_pnl)
    );

    sync_bits panel_on_sync (
        .clk(core_clk),
        .in(panel_on_pnl),
        .out(panel_on)
    );

    // link words, 7:1 mapping per link
    reg [111:0] data_words = 112'd0;
    reg clock_enable = 1'b0;

    generate
        for (link = 0; link < 4; link = link + 1) begin : link_words
            wire [23:0] pixel = (show && set_output) ? fifo_head[link][23:0] : 24'd0;
            wire [7:0] red   = pixel[23:16];
            wire [7:0] green = pixel[15:8];
            wire [7:0] blue  = pixel[7:0];
            wire [27:0] words = {
                {1'b0, blue[7:6], green[7:6], red[7:6]},
                {active, vsync, hsync, blue[5:2]},
                {blue[1:0], green[5:1]},
                {green[0], red[5:0]}
            };

            always @(posedge pnl_clk) begin
                if (pnl_rst || !data_en)
                    data_words[28*link +: 28] <= 28'd0;
                else
                    data_words[28*link +: 28] <= words;
            end
        end
    endgenerate

    always @(posedge pnl_clk)
        clock_enable <= data_en;

    lvds_tx #(
        .CLOCK_DELAY(CLOCK_DELAY)
    ) transmitter (
        .link_eclk(link_eclk),
        .pnl_clk(pnl_clk),
        .link_rst(link_rst),
        .data_words(data_words),
        .clock_enable(clock_enable),
        .lvds_data(lvds_data),
        .lvds_clk(lvds_clk)
    );

endmodule
