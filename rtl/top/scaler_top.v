module scaler_top #(
    parameter CI = 0
) (
    input  wire        osc_sys,
    input  wire        osc_panel,
    input  wire        reset_n,

    input  wire        src_clk,
    input  wire        src_de,
    input  wire        src_hs,
    input  wire        src_vs,
    input  wire [47:0] src_data,

    output wire [1:0]  sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    output wire [11:0] sdram_dqm,
    inout  wire [95:0] sdram_dq,

    output wire [15:0] lvds_data,
    output wire [3:0]  lvds_clk,
    output wire        panel_vdd_en,
    output wire        panel_bl_en,

    input  wire        spi_sck,
    input  wire        spi_mosi,
    output wire        spi_miso,
    input  wire        spi_cs_n,
    output wire        irq_n
);

    // geometry, production or reduced for CI
    localparam [11:0] H_TOTAL      = CI ? 12'd80 : 12'd680;
    localparam [11:0] H_ACTIVE     = CI ? 12'd32 : 12'd640;
    localparam [11:0] H_SYNC_START = CI ? 12'd36 : 12'd648;
    localparam [11:0] H_SYNC_END   = CI ? 12'd40 : 12'd656;
    localparam [11:0] V_TOTAL      = CI ? 12'd80 : 12'd1470;
    localparam [11:0] V_ACTIVE     = CI ? 12'd72 : 12'd1440;
    localparam [11:0] V_SYNC_START = CI ? 12'd74 : 12'd1443;
    localparam [11:0] V_SYNC_END   = CI ? 12'd76 : 12'd1448;

    localparam MODE1_WIDTH  = CI ? 96 : 1920;
    localparam MODE1_HEIGHT = CI ? 54 : 1080;
    localparam MODE1_TOTAL_CLOCKS = CI ? 72 : 1100;
    localparam MODE1_ACTIVE_CLOCKS = CI ? 48 : 960;
    localparam MODE1_TOTAL_LINES  = CI ? 110 : 1125;
    localparam MODE2_WIDTH  = CI ? 64 : 1280;
    localparam MODE2_HEIGHT = CI ? 36 : 720;
    localparam MODE2_TOTAL_CLOCKS = CI ? 108 : 1650;
    localparam MODE2_TOTAL_LINES  = CI ? 73 : 750;

    localparam [15:0] PWR_T1 = 16'd5;
    localparam [15:0] PWR_T2 = 16'd184;
    localparam [15:0] PWR_T3 = 16'd184;
    localparam [15:0] PWR_T4 = 16'd10;
    localparam POWER_TICK_BITS = CI ? 4 : 16;
    localparam LOCK_WAIT_BITS  = CI ? 4 : 10;

    // clocks and resets
    wire core_clk;
    wire mem_clk;
    wire link_eclk;
    wire pnl_clk;
    wire link_rst;
    // Units use the domain resets both as asynchronous and as synchronous
    // resets. Both are safe because every reset is released synchronously.
    /* verilator lint_off SYNCASYNCNET */
    wire src_rst;
    wire core_rst;
    wire mem_rst;
    /* verilator lint_on SYNCASYNCNET */
    wire host_rst;
    wire pnl_rst;
    wire pll_locked;
    wire [3:0] soft_reset;
    wire src_loss_reset;

    clock_reset #(
        .LOCK_WAIT_BITS(LOCK_WAIT_BITS)
    ) clocks (
        .osc_sys(osc_sys),
        .osc_panel(osc_panel),
        .reset_n(reset_n),
        .src_clk(src_clk),
        .core_clk(core_clk),
        .mem_clk(mem_clk),
        .link_eclk(link_eclk),
        .pnl_clk(pnl_clk),
        .link_rst(link_rst),
        .soft_reset(soft_reset),
        .src_loss_reset(src_loss_reset),
        .src_rst(src_rst),
        .core_rst(core_rst),
        .host_rst(host_rst),
        .mem_rst(mem_rst),
        .pnl_rst(pnl_rst),
        .pll_locked(pll_locked)
    );

    // source input
    wire        pix_valid;
    wire        pix_frame_start;
    wire        pix_line_start;
    wire [47:0] pix_data;
    wire        frame_end;
    wire [10:0] frame_lines;
    wire [1:0]  mode;
    wire        src_lost;
    wire        loss_event;
    wire        mode_change;
    wire [11:0] line_clocks;
    wire        input_overflow;

    src_input #(
        .MODE1_TOTAL_CLOCKS(MODE1_TOTAL_CLOCKS),
        .MODE1_ACTIVE_CLOCKS(MODE1_ACTIVE_CLOCKS),
        .MODE1_TOTAL_LINES(MODE1_TOTAL_LINES),
        .MODE2_TOTAL_CLOCKS(MODE2_TOTAL_CLOCKS),
        .MODE2_ACTIVE_CLOCKS(MODE2_WIDTH),
        .MODE2_TOTAL_LINES(MODE2_TOTAL_LINES)
    ) source (
        .src_clk(src_clk),
        .src_rst(src_rst),
        .src_de(src_de),
        .src_hs(src_hs),
        .src_vs(src_vs),
        .src_data(src_data),
        .core_clk(core_clk),
        .core_rst(core_rst),
        .pix_valid(pix_valid),
        .pix_frame_start(pix_frame_start),
        .pix_line_start(pix_line_start),
        .pix_data(pix_data),
        .frame_end(frame_end),
        .frame_lines(frame_lines),
        .mode(mode),
        .src_lost(src_lost),
        .src_loss_reset(src_loss_reset),
        .loss_event(loss_event),
        .mode_change(mode_change),
        .line_clocks(line_clocks),
        .fifo_overflow(input_overflow)
    );

    // host port and registers
    wire        output_enable;
    wire        osd_enable;
    wire        color_bypass;
    wire        force_black;
    wire        panel_power;
    wire [15:0] h_total;
    wire [15:0] h_active;
    wire [15:0] h_sync_start;
    wire [15:0] h_sync_end;
    wire [15:0] v_total;
    wire [15:0] v_active;
    wire [15:0] v_sync_start;
    wire [15:0] v_sync_end;
    wire [9:0]  rule_threshold;
    wire [7:0]  cls_flat;
    wire [9:0]  cls_edge;
    wire [6:0]  cls_mid_max;
    wire [1:0]  blend_mode;
    wire [15:0] osd_x;
    wire [15:0] osd_y;
    wire [15:0] osd_cols;
    wire [15:0] osd_rows;
    wire [15:0] osd_fg_rg;
    wire [15:0] osd_fg_b_bg_r;
    wire [15:0] osd_bg_gb;
    wire        osd_bg_enable;
    wire [15:0] pwr_t1;
    wire [15:0] pwr_t2;
    wire [15:0] pwr_t3;
    wire [15:0] pwr_t4;

    wire        mem_ready;
    wire        panel_on;
    wire [1:0]  write_buffer;
    wire [1:0]  latest_buffer;
    wire [1:0]  read_buffer;
    wire        read_valid;
    wire [1:0]  read_mode;
    wire [15:0] frames_in;
    wire [15:0] frames_dropped;
    wire [15:0] frames_repeated;
    wire        output_underflow;
    wire        write_overflow;
    wire        frame_discarded;

    wire        host_mem_wr;
    wire        host_mem_rd;
    wire [14:0] host_mem_addr;
    wire [15:0] host_mem_wdata;
    wire [15:0] host_mem_rdata;
    wire        host_mem_rvalid;

    host_port #(
        .H_TOTAL({4'd0, H_TOTAL}),
        .H_ACTIVE({4'd0, H_ACTIVE}),
        .H_SYNC_START({4'd0, H_SYNC_START}),
        .H_SYNC_END({4'd0, H_SYNC_END}),
        .V_TOTAL({4'd0, V_TOTAL}),
        .V_ACTIVE({4'd0, V_ACTIVE}),
        .V_SYNC_START({4'd0, V_SYNC_START}),
        .V_SYNC_END({4'd0, V_SYNC_END}),
        .PWR_T1(PWR_T1),
        .PWR_T2(PWR_T2),
        .PWR_T3(PWR_T3),
        .PWR_T4(PWR_T4)
    ) host (
        .clk(core_clk),
        .rst(host_rst),
        .spi_sck(spi_sck),
        .spi_mosi(spi_mosi),
        .spi_cs_n(spi_cs_n),
        .spi_miso(spi_miso),
        .irq_n(irq_n),
        .output_enable(output_enable),
        .osd_enable(osd_enable),
        .color_bypass(color_bypass),
        .force_black(force_black),
        .panel_power(panel_power),
        .soft_reset(soft_reset),
        .h_total(h_total),
        .h_active(h_active),
        .h_sync_start(h_sync_start),
        .h_sync_end(h_sync_end),
        .v_total(v_total),
        .v_active(v_active),
        .v_sync_start(v_sync_start),
        .v_sync_end(v_sync_end),
        .rule_threshold(rule_threshold),
        .cls_flat(cls_flat),
        .cls_edge(cls_edge),
        .cls_mid_max(cls_mid_max),
        .blend_mode(blend_mode),
        .osd_x(osd_x),
        .osd_y(osd_y),
        .osd_cols(osd_cols),
        .osd_rows(osd_rows),
        .osd_fg_rg(osd_fg_rg),
        .osd_fg_b_bg_r(osd_fg_b_bg_r),
        .osd_bg_gb(osd_bg_gb),
        .osd_bg_enable(osd_bg_enable),
        .pwr_t1(pwr_t1),
        .pwr_t2(pwr_t2),
        .pwr_t3(pwr_t3),
        .pwr_t4(pwr_t4),
        .locked(mode != 2'd0 && !src_lost),
        .mode(mode),
        .read_valid(read_valid),
        .pll_locked(pll_locked),
        .mem_ready(mem_ready),
        .panel_on(panel_on),
        .read_buffer(read_buffer),
        .latest_buffer(latest_buffer),
        .write_buffer(write_buffer),
        .frames_in(frames_in),
        .frames_dropped(frames_dropped),
        .frames_repeated(frames_repeated),
        .line_clocks(line_clocks),
        .frame_lines(frame_lines),
        .output_underflow(output_underflow),
        .input_overflow(input_overflow),
        .write_overflow(write_overflow),
        .source_lost(loss_event),
        .mode_change(mode_change),
        .frame_discarded(frame_discarded),
        .mem_wr(host_mem_wr),
        .mem_rd(host_mem_rd),
        .mem_addr(host_mem_addr),
        .mem_wdata(host_mem_wdata),
        .mem_rdata(host_mem_rdata),
        .mem_rvalid(host_mem_rvalid)
    );

    // tile classifier
    wire        map_we;
    wire [14:0] map_addr;
    wire [8:0]  map_data;
    wire        map_done;

    tile_classifier #(
        .MODE1_WIDTH(MODE1_WIDTH),
        .MODE1_HEIGHT(MODE1_HEIGHT),
        .MODE2_WIDTH(MODE2_WIDTH),
        .MODE2_HEIGHT(MODE2_HEIGHT)
    ) classifier (
        .clk(core_clk),
        .rst(core_rst),
        .pix_valid(pix_valid),
        .pix_frame_start(pix_frame_start),
        .pix_line_start(pix_line_start),
        .pix_data(pix_data),
        .mode(mode),
        .cls_flat(cls_flat),
        .cls_edge(cls_edge),
        .cls_mid_max(cls_mid_max),
        .map_we(map_we),
        .map_addr(map_addr),
        .map_data(map_data),
        .map_done(map_done)
    );

    // frame store and buffer manager
    wire        wr_frame_acked;
    wire        rd_req_valid;
    wire        rd_req_ready;
    wire [1:0]  rd_req_buffer;
    wire [10:0] rd_req_line;
    wire [9:0]  rd_req_words;
    wire [3:0]  rd_req_tag;
    wire        rd_data_valid;
    wire        rd_data_ready;
    wire [95:0] rd_data;
    wire [3:0]  rd_data_tag;
    wire        rd_data_last;
    wire        output_frame_start;

    frame_store memory (
        .core_clk(core_clk),
        .core_rst(core_rst),
        .mem_clk(mem_clk),
        .mem_rst(mem_rst),
        .wr_valid(pix_valid),
        .wr_frame_start(pix_frame_start),
        .wr_line_start(pix_line_start),
        .wr_data(pix_data),
        .wr_frame_end(frame_end),
        .write_buffer(write_buffer),
        .wr_frame_acked(wr_frame_acked),
        .wr_overflow(write_overflow),
        .rd_req_valid(rd_req_valid),
        .rd_req_ready(rd_req_ready),
        .rd_req_buffer(rd_req_buffer),
        .rd_req_line(rd_req_line),
        .rd_req_words(rd_req_words),
        .rd_req_tag(rd_req_tag),
        .rd_data_valid(rd_data_valid),
        .rd_data_ready(rd_data_ready),
        .rd_data(rd_data),
        .rd_data_tag(rd_data_tag),
        .rd_data_last(rd_data_last),
        .mem_ready(mem_ready),
        .sdram_clk(sdram_clk),
        .sdram_cke(sdram_cke),
        .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n),
        .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba),
        .sdram_addr(sdram_a),
        .sdram_dqm(sdram_dqm),
        .sdram_dq(sdram_dq)
    );

    buffer_manager #(
        .MODE1_LINES(MODE1_HEIGHT),
        .MODE2_LINES(MODE2_HEIGHT)
    ) buffers (
        .clk(core_clk),
        .rst(core_rst),
        .mem_ready(mem_ready),
        .pix_valid(pix_valid),
        .pix_frame_start(pix_frame_start),
        .frame_end(frame_end),
        .frame_lines(frame_lines),
        .mode(mode),
        .wr_frame_acked(wr_frame_acked),
        .map_done(map_done),
        .output_frame_start(output_frame_start),
        .src_lost(src_lost),
        .write_buffer(write_buffer),
        .latest(latest_buffer),
        .read_buffer(read_buffer),
        .read_valid(read_valid),
        .read_mode(read_mode),
        .frames_in(frames_in),
        .frames_dropped(frames_dropped),
        .frames_repeated(frames_repeated),
        .frame_discarded(frame_discarded)
    );

    // scaler core
    wire        out_valid;
    wire        out_ready;
    wire [95:0] out_pixels;
    wire        out_sof;
    wire        unused_write_dropped;

    scaler_core #(
        .PANEL_WIDTH(4 * H_ACTIVE),
        .PANEL_HEIGHT(V_ACTIVE),
        .MODE1_WIDTH(MODE1_WIDTH),
        .MODE1_HEIGHT(MODE1_HEIGHT),
        .MODE2_WIDTH(MODE2_WIDTH),
        .MODE2_HEIGHT(MODE2_HEIGHT)
    ) core (
        .clk(core_clk),
        .rst(core_rst),
        .output_frame_start(output_frame_start),
        .read_buffer(read_buffer),
        .read_valid(read_valid),
        .read_mode(read_mode),
        .write_buffer(write_buffer),
        .map_we(map_we),
        .map_addr(map_addr),
        .map_data(map_data),
        .rd_req_valid(rd_req_valid),
        .rd_req_ready(rd_req_ready),
        .rd_req_buffer(rd_req_buffer),
        .rd_req_line(rd_req_line),
        .rd_req_words(rd_req_words),
        .rd_req_tag(rd_req_tag),
        .rd_data_valid(rd_data_valid),
        .rd_data_ready(rd_data_ready),
        .rd_data(rd_data),
        .rd_data_tag(rd_data_tag),
        .rd_data_last(rd_data_last),
        .out_valid(out_valid),
        .out_ready(out_ready),
        .out_pixels(out_pixels),
        .out_sof(out_sof),
        .mem_wr(host_mem_wr),
        .mem_rd(host_mem_rd),
        .mem_addr(host_mem_addr),
        .mem_wdata(host_mem_wdata),
        .mem_rdata(host_mem_rdata),
        .mem_rvalid(host_mem_rvalid),
        .mem_write_dropped(unused_write_dropped),
        .rule_threshold(rule_threshold),
        .blend_mode(blend_mode),
        .osd_enable(osd_enable),
        .color_bypass(color_bypass),
        .force_black(force_black),
        .osd_x(osd_x),
        .osd_y(osd_y),
        .osd_cols(osd_cols),
        .osd_rows(osd_rows),
        .osd_fg_rg(osd_fg_rg),
        .osd_fg_b_bg_r(osd_fg_b_bg_r),
        .osd_bg_gb(osd_bg_gb),
        .osd_bg_enable(osd_bg_enable)
    );

    // panel output, timing registers are 12 bits wide here
    wire [31:0] unused_timing_bits = {
        h_total[15:12], h_active[15:12], h_sync_start[15:12], h_sync_end[15:12],
        v_total[15:12], v_active[15:12], v_sync_start[15:12], v_sync_end[15:12]
    };

    panel_out #(
        .H_TOTAL(H_TOTAL),
        .H_ACTIVE(H_ACTIVE),
        .H_SYNC_START(H_SYNC_START),
        .H_SYNC_END(H_SYNC_END),
        .V_TOTAL(V_TOTAL),
        .V_ACTIVE(V_ACTIVE),
        .V_SYNC_START(V_SYNC_START),
        .V_SYNC_END(V_SYNC_END),
        .PWR_T1(PWR_T1),
        .PWR_T2(PWR_T2),
        .PWR_T3(PWR_T3),
        .PWR_T4(PWR_T4),
        .POWER_TICK_BITS(POWER_TICK_BITS)
    ) panel (
        .core_clk(core_clk),
        .core_rst(core_rst),
        .out_valid(out_valid),
        .out_ready(out_ready),
        .out_pixels(out_pixels),
        .out_sof(out_sof),
        .h_total(h_total[11:0]),
        .h_active(h_active[11:0]),
        .h_sync_start(h_sync_start[11:0]),
        .h_sync_end(h_sync_end[11:0]),
        .v_total(v_total[11:0]),
        .v_active(v_active[11:0]),
        .v_sync_start(v_sync_start[11:0]),
        .v_sync_end(v_sync_end[11:0]),
        .pwr_t1(pwr_t1),
        .pwr_t2(pwr_t2),
        .pwr_t3(pwr_t3),
        .pwr_t4(pwr_t4),
        .output_enable(output_enable),
        .panel_power(panel_power),
        .underflow(output_underflow),
        .panel_on(panel_on),
        .pnl_clk(pnl_clk),
        .pnl_rst(pnl_rst),
        .link_eclk(link_eclk),
        .link_rst(link_rst),
        .lvds_data(lvds_data),
        .lvds_clk(lvds_clk),
        .panel_vdd_en(panel_vdd_en),
        .panel_bl_en(panel_bl_en)
    );

endmodule
