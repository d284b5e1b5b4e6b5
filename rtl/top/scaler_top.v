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
    localparam MODE3_WIDTH  = CI ? 80 : 1600;
    localparam MODE3_HEIGHT = CI ? 45 : 900;
    localparam MODE3_TOTAL_CLOCKS = CI ? 64 : 900;
    localparam MODE3_ACTIVE_CLOCKS = CI ? 40 : 800;
    localparam MODE3_TOTAL_LINES  = CI ? 90 : 1000;
    // CI line totals are only 8 clocks apart
    localparam LINE_WINDOW = CI ? 3 : 32;
    // src_clk rate windows of 109 us, 27.3 us at the short CI frames
    localparam RATE_WINDOW = CI ? 2048 : 8192;

    // range of the host's timing table
    localparam TABLE_MIN_WIDTH  = CI ? 32 : 640;
    localparam TABLE_MAX_WIDTH  = CI ? 96 : 1920;
    localparam TABLE_MIN_HEIGHT = CI ? 24 : 480;
    localparam TABLE_MAX_HEIGHT = CI ? 60 : 1200;
    localparam PREFETCH_LINES   = CI ? 2 : 8;
    localparam integer PANEL_PIXELS = 4 * {20'd0, H_ACTIVE};
    localparam integer PANEL_LINES  = {20'd0, V_ACTIVE};

    // power delays in ticks of POWER_TICK osc_sys cycles, 1 ms in production
    localparam [15:0] PWR_T1 = 16'd6;
    localparam [15:0] PWR_T2 = 16'd201;
    localparam [15:0] PWR_T3 = 16'd201;
    localparam [15:0] PWR_T4 = 16'd11;
    localparam POWER_TICK      = CI ? 32 : 25000;
    localparam LOCK_WAIT_BITS  = CI ? 4 : 10;
    localparam [6:0] LVDS_DATA_TAPS  = 7'd32;
    localparam [6:0] LVDS_CLOCK_TAPS = 7'd0;

    // clocks and resets
    wire core_clk;
    wire mem_clk;
    wire capture_clk;
    wire capture_phase_step;
    wire capture_phase_direction;
    wire link_eclk;
    wire pnl_clk;
    wire link_rst;
    wire [14:0] trim_set;
    wire trim_request;
    wire trim_acknowledge;
    wire trim_wanted;
    wire delay_load_n;
    wire data_delay_move;
    wire clock_delay_move;
    // Units use the domain resets both as asynchronous and as synchronous
    // resets. Both are safe because every reset is released synchronously.
    /* verilator lint_off SYNCASYNCNET */
    wire src_rst;
    wire core_rst;
    wire mem_rst;
    wire host_rst;
    wire pnl_rst;
    /* verilator lint_on SYNCASYNCNET */
    wire osc_rst;
    wire system_locked;
    wire link_ready;
    wire pll_locked;
    wire [3:0] soft_reset;
    wire src_loss_reset;

    clock_reset #(
        .LOCK_WAIT_BITS(LOCK_WAIT_BITS),
        .LVDS_DATA_TAPS(LVDS_DATA_TAPS),
        .LVDS_CLOCK_TAPS(LVDS_CLOCK_TAPS)
    ) clocks (
        .osc_sys(osc_sys),
        .osc_panel(osc_panel),
        .reset_n(reset_n),
        .src_clk(src_clk),
        .core_clk(core_clk),
        .mem_clk(mem_clk),
        .capture_clk(capture_clk),
        .capture_phase_step(capture_phase_step),
        .capture_phase_direction(capture_phase_direction),
        .link_eclk(link_eclk),
        .pnl_clk(pnl_clk),
        .link_rst(link_rst),
        .trim_set(trim_set),
        .trim_request(trim_request),
        .trim_acknowledge(trim_acknowledge),
        .trim_wanted(trim_wanted),
        .delay_load_n(delay_load_n),
        .data_delay_move(data_delay_move),
        .clock_delay_move(clock_delay_move),
        .soft_reset(soft_reset),
        .src_loss_reset(src_loss_reset),
        .src_rst(src_rst),
        .core_rst(core_rst),
        .host_rst(host_rst),
        .mem_rst(mem_rst),
        .pnl_rst(pnl_rst),
        .osc_rst(osc_rst),
        .system_locked(system_locked),
        .link_ready(link_ready),
        .pll_locked(pll_locked)
    );

    // source input
    wire        pix_valid;
    wire        pix_frame_start;
    wire        pix_line_start;
    wire [47:0] pix_data;
    wire        frame_end;
    wire [10:0] frame_lines;
    wire        frame_dropped;
    wire [4:0]  frame_code;
    wire [3:0]  frame_generation;
    wire [4:0]  mode;
    wire [4:0]  shown_mode;
    wire        src_lost;
    wire        src_hold;

    // timing table, host to source
    wire [863:0] table_committed;
    wire         table_request;
    wire         table_acknowledge;
    wire         table_wanted;
    wire [63:0]  table_generations;
    wire [175:0] table_heights;
    wire [3:0]   table_index;
    wire [129:0] table_geometry;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [863:0] table_timing;
    wire         table_commit_pulse;
    wire [3:0]   table_commit_entry;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        loss_event;
    wire        mode_change;
    wire        unsupported;
    wire        unsupported_event;
    wire [11:0] line_clocks;
    wire [11:0] line_active;
    wire [11:0] frame_total;
    wire [11:0] frame_active;
    wire        input_overflow;

    src_input #(
        .MODE1_TOTAL_CLOCKS(MODE1_TOTAL_CLOCKS),
        .MODE1_ACTIVE_CLOCKS(MODE1_ACTIVE_CLOCKS),
        .MODE1_TOTAL_LINES(MODE1_TOTAL_LINES),
        .MODE1_ACTIVE_LINES(MODE1_HEIGHT),
        .MODE2_TOTAL_CLOCKS(MODE2_TOTAL_CLOCKS),
        .MODE2_ACTIVE_CLOCKS(MODE2_WIDTH),
        .MODE2_TOTAL_LINES(MODE2_TOTAL_LINES),
        .MODE2_ACTIVE_LINES(MODE2_HEIGHT),
        .MODE3_TOTAL_CLOCKS(MODE3_TOTAL_CLOCKS),
        .MODE3_ACTIVE_CLOCKS(MODE3_ACTIVE_CLOCKS),
        .MODE3_TOTAL_LINES(MODE3_TOTAL_LINES),
        .MODE3_ACTIVE_LINES(MODE3_HEIGHT),
        .LINE_WINDOW(LINE_WINDOW),
        .RATE_WINDOW(RATE_WINDOW)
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
        .frame_dropped(frame_dropped),
        .frame_code(frame_code),
        .frame_generation(frame_generation),
        .mode(mode),
        .shown_mode(shown_mode),
        .src_lost(src_lost),
        .src_hold(src_hold),
        .src_loss_reset(src_loss_reset),
        .loss_event(loss_event),
        .mode_change(mode_change),
        .unsupported(unsupported),
        .unsupported_event(unsupported_event),
        .line_clocks(line_clocks),
        .line_active(line_active),
        .frame_total(frame_total),
        .frame_active(frame_active),
        .fifo_overflow(input_overflow),
        .table_committed(table_committed),
        .table_request(table_request),
        .table_acknowledge(table_acknowledge),
        .table_wanted(table_wanted)
    );

    // One register stage carries the pixel bus to the classifier and the
    // buffer manager, and a second copy of it to the frame store's write
    // port across the die. Both copies hold the same values, so every user
    // sees each event in the same cycle.
    wire        core_valid;
    wire        core_frame_start;
    wire        core_line_start;
    wire [47:0] core_data;
    wire        core_frame_end;
    wire        store_valid;
    wire        store_frame_start;
    wire        store_line_start;
    wire [47:0] store_data;
    wire        store_frame_end;

    pixel_stage core_stage (
        .clk(core_clk), .rst(core_rst),
        .pix_valid(pix_valid), .pix_frame_start(pix_frame_start), .pix_line_start(pix_line_start),
        .pix_data(pix_data), .frame_end(frame_end),
        .staged_valid(core_valid), .staged_frame_start(core_frame_start), .staged_line_start(core_line_start),
        .staged_data(core_data), .staged_frame_end(core_frame_end));

    pixel_stage store_stage (
        .clk(core_clk), .rst(core_rst),
        .pix_valid(pix_valid), .pix_frame_start(pix_frame_start), .pix_line_start(pix_line_start),
        .pix_data(pix_data), .frame_end(frame_end),
        .staged_valid(store_valid), .staged_frame_start(store_frame_start), .staged_line_start(store_line_start),
        .staged_data(store_data), .staged_frame_end(store_frame_end));

    // host port and registers
    wire        output_enable;
    wire        osd_enable;
    wire        color_bypass;
    wire        force_black;
    wire        panel_power;
    wire [154:0] timing_set;
    wire        timing_request;
    wire        timing_acknowledge;
    wire        timing_wanted;
    wire [63:0] power_set;
    wire        power_request;
    wire        power_acknowledge;
    wire        power_wanted;
    wire [9:0]  rule_threshold;
    wire [7:0]  cls_flat;
    wire [9:0]  cls_edge;
    wire [6:0]  cls_mid_max;
    wire [6:0]  cls_texture_max;
    wire [1:0]  blend_mode;
    wire [15:0] osd_x;
    wire [15:0] osd_y;
    wire [15:0] osd_cols;
    wire [15:0] osd_rows;
    wire [15:0] osd_fg_rg;
    wire [15:0] osd_fg_b_bg_r;
    wire [15:0] osd_bg_gb;
    wire        osd_bg_enable;
    wire [9:0]  queue_free;
    wire        queue_refused;
    wire [15:0] capture_status;
    wire [63:0] capture_counts;
    wire [83:0] capture_taps;
    wire [95:0] capture_windows;

    // memory test request and report
    wire [11:0] capture_lane_fail;
    wire [95:0] capture_bit_fail;
    wire        memtest_request;
    wire        memtest_finished;
    wire [3:0]  memtest_status;
    wire [95:0] memtest_dq;
    wire [14:0] memtest_address;
    wire [14:0] memtest_fail_row;
    wire [9:0]  memtest_fail_column;
    wire        capture_trained;
    wire        capture_failed;
    wire        capture_fixed;

    wire        mem_ready;
    wire        panel_on;
    wire        panel_powered;
    wire [1:0]  write_buffer;
    wire [1:0]  latest_buffer;
    wire [1:0]  read_buffer;
    wire        read_valid;
    wire [4:0]  read_mode;
    wire [3:0]  read_generation;
    wire [4:0]  latest_mode;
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
        .PWR_T4(PWR_T4),
        .LVDS_DATA_TAPS(LVDS_DATA_TAPS),
        .LVDS_CLOCK_TAPS(LVDS_CLOCK_TAPS),
        .MIN_WIDTH(TABLE_MIN_WIDTH),
        .MAX_WIDTH(TABLE_MAX_WIDTH),
        .MIN_HEIGHT(TABLE_MIN_HEIGHT),
        .MAX_HEIGHT(TABLE_MAX_HEIGHT),
        .PANEL_WIDTH(PANEL_PIXELS),
        .PANEL_HEIGHT(PANEL_LINES)
    ) host (
        .clk(core_clk),
        .rst(host_rst),
        .core_rst(core_rst),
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
        .rule_threshold(rule_threshold),
        .cls_flat(cls_flat),
        .cls_edge(cls_edge),
        .cls_mid_max(cls_mid_max),
        .cls_texture_max(cls_texture_max),
        .blend_mode(blend_mode),
        .osd_x(osd_x),
        .osd_y(osd_y),
        .osd_cols(osd_cols),
        .osd_rows(osd_rows),
        .osd_fg_rg(osd_fg_rg),
        .osd_fg_b_bg_r(osd_fg_b_bg_r),
        .osd_bg_gb(osd_bg_gb),
        .osd_bg_enable(osd_bg_enable),
        .capture_fixed(capture_fixed),
        .memtest_request(memtest_request),
        .timing_set(timing_set),
        .timing_request(timing_request),
        .timing_acknowledge(timing_acknowledge),
        .timing_wanted(timing_wanted),
        .power_set(power_set),
        .power_request(power_request),
        .power_acknowledge(power_acknowledge),
        .power_wanted(power_wanted),
        .trim_set(trim_set),
        .trim_request(trim_request),
        .trim_acknowledge(trim_acknowledge),
        .trim_wanted(trim_wanted),
        .panel_powered(panel_powered),
        .locked(shown_mode != 5'd0 && !src_lost),
        .mode(shown_mode),
        .unsupported(unsupported),
        .read_valid(read_valid),
        .pll_locked(pll_locked),
        .mem_ready(mem_ready),
        .panel_on(panel_on),
        .capture_trained(capture_trained),
        .read_buffer(read_buffer),
        .latest_buffer(latest_buffer),
        .write_buffer(write_buffer),
        .frames_in(frames_in),
        .frames_dropped(frames_dropped),
        .frames_repeated(frames_repeated),
        .line_clocks(line_clocks),
        .line_active(line_active),
        .frame_total(frame_total),
        .frame_lines(frame_active),
        .queue_free(queue_free),
        .capture_status(capture_status),
        .capture_counts(capture_counts),
        .capture_taps(capture_taps),
        .capture_windows(capture_windows),
        .capture_lane_fail(capture_lane_fail),
        .capture_bit_fail(capture_bit_fail),
        .memtest_finished(memtest_finished),
        .memtest_status(memtest_status),
        .memtest_dq(memtest_dq),
        .memtest_address(memtest_address),
        .memtest_fail_row(memtest_fail_row),
        .memtest_fail_column(memtest_fail_column),
        .output_underflow(output_underflow),
        .input_overflow(input_overflow),
        .write_overflow(write_overflow),
        .source_lost(loss_event),
        .mode_change(mode_change),
        .frame_discarded(frame_discarded),
        .unsupported_source(unsupported_event),
        .queue_refused(queue_refused),
        .capture_failed(capture_failed),
        .mem_wr(host_mem_wr),
        .mem_rd(host_mem_rd),
        .mem_addr(host_mem_addr),
        .mem_wdata(host_mem_wdata),
        .mem_rdata(host_mem_rdata),
        .mem_rvalid(host_mem_rvalid),
        .table_committed(table_committed),
        .table_request(table_request),
        .table_acknowledge(table_acknowledge),
        .table_wanted(table_wanted),
        .table_timing(table_timing),
        .table_commit_pulse(table_commit_pulse),
        .table_commit_entry(table_commit_entry),
        .table_generations(table_generations),
        .table_heights(table_heights),
        .table_index(table_index),
        .table_geometry(table_geometry)
    );

    // tile classifier
    wire        map_we;
    wire [15:0] map_addr;
    wire [8:0]  map_data;
    wire        map_done;

    tile_classifier #(
        .MAX_WIDTH(TABLE_MAX_WIDTH)
    ) classifier (
        .clk(core_clk),
        .rst(core_rst),
        .pix_valid(core_valid),
        .pix_frame_start(core_frame_start),
        .pix_line_start(core_line_start),
        .pix_data(core_data),
        .frame_end(core_frame_end),
        .cls_flat(cls_flat),
        .cls_edge(cls_edge),
        .cls_mid_max(cls_mid_max),
        .cls_texture_max(cls_texture_max),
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
        .capture_clk(capture_clk),
        .capture_phase_step(capture_phase_step),
        .capture_phase_direction(capture_phase_direction),
        .capture_fixed(capture_fixed),
        .track_arm(output_frame_start),
        .capture_status(capture_status),
        .capture_counts(capture_counts),
        .capture_taps(capture_taps),
        .capture_windows(capture_windows),
        .capture_trained(capture_trained),
        .capture_failed(capture_failed),
        .capture_lane_fail(capture_lane_fail),
        .capture_bit_fail(capture_bit_fail),
        .memtest_request(memtest_request),
        .memtest_finished(memtest_finished),
        .memtest_status(memtest_status),
        .memtest_dq(memtest_dq),
        .memtest_address(memtest_address),
        .memtest_fail_row(memtest_fail_row),
        .memtest_fail_column(memtest_fail_column),
        .wr_valid(store_valid),
        .wr_frame_start(store_frame_start),
        .wr_line_start(store_line_start),
        .wr_data(store_data),
        .wr_frame_end(store_frame_end),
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
        .MODE2_LINES(MODE2_HEIGHT),
        .MODE3_LINES(MODE3_HEIGHT)
    ) buffers (
        .clk(core_clk),
        .rst(core_rst),
        .counter_rst(host_rst),
        .mem_ready(mem_ready),
        .pix_valid(core_valid),
        .pix_frame_start(core_frame_start),
        .frame_end(core_frame_end),
        .frame_code(frame_code),
        .frame_generation(frame_generation),
        .frame_lines(frame_lines),
        .frame_dropped(frame_dropped),
        .mode(mode),
        .table_heights(table_heights),
        .table_generations(table_generations),
        .wr_frame_acked(wr_frame_acked),
        .map_done(map_done),
        .output_frame_start(output_frame_start),
        .src_lost(src_lost),
        .src_hold(src_hold),
        .unsupported(unsupported),
        .write_buffer(write_buffer),
        .latest(latest_buffer),
        .read_buffer(read_buffer),
        .read_valid(read_valid),
        .read_mode(read_mode),
        .read_generation(read_generation),
        .latest_mode(latest_mode),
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
    wire        output_restart;

    scaler_core #(
        .PANEL_WIDTH(4 * H_ACTIVE),
        .PANEL_HEIGHT(V_ACTIVE),
        .MODE1_WIDTH(MODE1_WIDTH),
        .MODE1_HEIGHT(MODE1_HEIGHT),
        .MODE2_WIDTH(MODE2_WIDTH),
        .MODE2_HEIGHT(MODE2_HEIGHT),
        .MODE3_WIDTH(MODE3_WIDTH),
        .MODE3_HEIGHT(MODE3_HEIGHT),
        .PREFETCH_LINES(PREFETCH_LINES)
    ) core (
        .clk(core_clk),
        .rst(core_rst),
        .output_frame_start(output_frame_start),
        .read_buffer(read_buffer),
        .read_valid(read_valid),
        .read_mode(read_mode),
        .read_generation(read_generation),
        .latest_mode(latest_mode),
        .table_index(table_index),
        .table_geometry(table_geometry),
        .table_generations(table_generations),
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
        .output_restart(output_restart),
        .mem_wr(host_mem_wr),
        .mem_rd(host_mem_rd),
        .mem_addr(host_mem_addr),
        .mem_wdata(host_mem_wdata),
        .mem_rdata(host_mem_rdata),
        .mem_rvalid(host_mem_rvalid),
        .mem_write_dropped(queue_refused),
        .mem_queue_free(queue_free),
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
    wire [122:0] panel_timing_set;
    wire [31:0] unused_timing_bits;

    genvar field;
    generate
        for (field = 0; field < 8; field = field + 1) begin : timing_fields
            assign panel_timing_set[12*field +: 12] = timing_set[16*field +: 12];
            assign unused_timing_bits[4*field +: 4] = timing_set[16*field + 12 +: 4];
        end
    endgenerate

    assign panel_timing_set[122:96] = timing_set[154:128];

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
        .POWER_TICK(POWER_TICK)
    ) panel (
        .core_clk(core_clk),
        .core_rst(core_rst),
        .out_valid(out_valid),
        .out_ready(out_ready),
        .out_pixels(out_pixels),
        .out_sof(out_sof),
        .output_restart(output_restart),
        .timing_set(panel_timing_set),
        .timing_request(timing_request),
        .timing_acknowledge(timing_acknowledge),
        .timing_wanted(timing_wanted),
        .power_set(power_set),
        .power_request(power_request),
        .power_acknowledge(power_acknowledge),
        .power_wanted(power_wanted),
        .output_enable(output_enable),
        .panel_power(panel_power),
        .underflow(output_underflow),
        .panel_on(panel_on),
        .panel_powered(panel_powered),
        .pnl_clk(pnl_clk),
        .pnl_rst(pnl_rst),
        .link_eclk(link_eclk),
        .link_rst(link_rst),
        .delay_load_n(delay_load_n),
        .data_delay_move(data_delay_move),
        .clock_delay_move(clock_delay_move),
        .osc_sys(osc_sys),
        .osc_rst(osc_rst),
        .system_locked(system_locked),
        .link_ready(link_ready),
        .lvds_data(lvds_data),
        .lvds_clk(lvds_clk),
        .panel_vdd_en(panel_vdd_en),
        .panel_bl_en(panel_bl_en)
    );

endmodule
