module registers #(
    parameter [15:0] H_TOTAL = 680,
    parameter [15:0] H_ACTIVE = 640,
    parameter [15:0] H_SYNC_START = 648,
    parameter [15:0] H_SYNC_END = 656,
    parameter [15:0] V_TOTAL = 1470,
    parameter [15:0] V_ACTIVE = 1440,
    parameter [15:0] V_SYNC_START = 1443,
    parameter [15:0] V_SYNC_END = 1448,
    parameter [15:0] PWR_T1 = 6,
    parameter [15:0] PWR_T2 = 201,
    parameter [15:0] PWR_T3 = 201,
    parameter [15:0] PWR_T4 = 11,
    parameter [6:0]  LVDS_DATA_TAPS = 7'd32,
    parameter [6:0]  LVDS_CLOCK_TAPS = 7'd0,
    parameter MIN_WIDTH = 640,
    parameter MAX_WIDTH = 1920,
    parameter MIN_HEIGHT = 480,
    parameter MAX_HEIGHT = 1200,
    parameter PANEL_WIDTH = 2560,
    parameter PANEL_HEIGHT = 1440
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         core_rst,

    input  wire         bus_write,
    input  wire         bus_read,
    input  wire [14:0]  bus_addr,
    input  wire [15:0]  bus_wdata,
    output reg  [15:0]  bus_rdata = 16'd0,
    output reg          bus_rvalid = 1'b0,
    output reg          bus_rrefused = 1'b0,
    input  wire         read_refused,

    output reg          output_enable = 1'b1,
    output reg          osd_enable = 1'b0,
    output reg          color_bypass = 1'b0,
    output reg          force_black = 1'b0,
    output reg          panel_power = 1'b1,
    output reg  [3:0]   soft_reset = 4'd0,
    output reg  [9:0]   rule_threshold = 10'd48,
    output reg  [7:0]   cls_flat = 8'd2,
    output reg  [9:0]   cls_edge = 10'd64,
    output reg  [6:0]   cls_mid_max = 7'd12,
    output reg  [6:0]   cls_texture_max = 7'd20,
    output reg  [1:0]   blend_mode = 2'd0,
    output reg  [15:0]  osd_x = 16'd0,
    output reg  [15:0]  osd_y = 16'd0,
    output reg  [15:0]  osd_cols = 16'd0,
    output reg  [15:0]  osd_rows = 16'd0,
    output reg  [15:0]  osd_fg_rg = 16'd0,
    output reg  [15:0]  osd_fg_b_bg_r = 16'd0,
    output reg  [15:0]  osd_bg_gb = 16'd0,
    output reg          osd_bg_enable = 1'b0,
    output reg          capture_fixed = 1'b0,
    output reg          memtest_request = 1'b0,

    output wire [154:0] timing_set,
    output wire         timing_request,
    input  wire         timing_acknowledge,
    input  wire         timing_wanted,
    output wire [63:0]  power_set,
    output wire         power_request,
    input  wire         power_acknowledge,
    input  wire         power_wanted,
    output wire [14:0]  trim_set,
    output wire         trim_request,
    input  wire         trim_acknowledge,
    input  wire         trim_wanted,
    input  wire         panel_powered,

    output wire [863:0] table_committed,
    output wire         table_request,
    input  wire         table_acknowledge,
    input  wire         table_wanted,
    output wire [863:0] table_timing,
    output wire [63:0]  table_generations,
    output wire [175:0] table_heights,
    input  wire [3:0]   table_index,
    output wire [129:0] table_geometry,
    output wire         table_commit_pulse,
    output wire [3:0]   table_commit_entry,

    input  wire         locked,
    input  wire [4:0]   mode,
    input  wire         unsupported,
    input  wire         read_valid,
    input  wire         pll_locked,
    input  wire         mem_ready,
    input  wire         panel_on,
    input  wire         capture_trained,
    input  wire [1:0]   read_buffer,
    input  wire [1:0]   latest_buffer,
    input  wire [1:0]   write_buffer,
    input  wire [15:0]  frames_in,
    input  wire [15:0]  frames_dropped,
    input  wire [15:0]  frames_repeated,
    input  wire [11:0]  line_clocks,
    input  wire [11:0]  line_active,
    input  wire [11:0]  frame_total,
    input  wire [11:0]  frame_lines,
    input  wire [9:0]   queue_free,
    input  wire [15:0]  capture_status,
    input  wire [63:0]  capture_counts,
    input  wire [83:0]  capture_taps,
    input  wire [95:0]  capture_windows,
    input  wire [11:0]  capture_lane_fail,
    input  wire [95:0]  capture_bit_fail,
    input  wire         memtest_finished,
    input  wire [3:0]   memtest_status,
    input  wire [95:0]  memtest_dq,
    input  wire [14:0]  memtest_address,
    input  wire [14:0]  memtest_fail_row,
    input  wire [9:0]   memtest_fail_column,

    input  wire         output_underflow,
    input  wire         input_overflow,
    input  wire         write_overflow,
    input  wire         source_lost,
    input  wire         mode_change,
    input  wire         frame_discarded,
    input  wire         unsupported_source,
    input  wire         queue_refused,
    input  wire         capture_failed,
    output reg          irq_n = 1'b1,

    output reg          mem_wr = 1'b0,
    output reg          mem_rd = 1'b0,
    output reg  [14:0]  mem_addr = 15'd0,
    output reg  [15:0]  mem_wdata = 16'd0,
    input  wire [15:0]  mem_rdata,
    input  wire         mem_rvalid
);

    reg [11:0] error = 12'h080;
    reg [11:0] irq_enable = 12'd0;
    reg        memory_pending = 1'b0;

    // host copies of the panel timing and power delays
    reg [15:0] h_total = H_TOTAL;
    reg [15:0] h_active = H_ACTIVE;
    reg [15:0] h_sync_start = H_SYNC_START;
    reg [15:0] h_sync_end = H_SYNC_END;
    reg [15:0] v_total = V_TOTAL;
    reg [15:0] v_active = V_ACTIVE;
    reg [15:0] v_sync_start = V_SYNC_START;
    reg [15:0] v_sync_end = V_SYNC_END;
    reg [15:0] pwr_t1 = PWR_T1;
    reg [15:0] pwr_t2 = PWR_T2;
    reg [15:0] pwr_t3 = PWR_T3;
    reg [15:0] pwr_t4 = PWR_T4;
    reg [6:0]  lvds_data_taps = LVDS_DATA_TAPS;
    reg [6:0]  lvds_clock_taps = LVDS_CLOCK_TAPS;
    reg        link_restart = 1'b0;

    // test pattern, part of the panel timing set
    reg [2:0]  pattern_select = 3'd0;
    reg [15:0] pattern_fill_rg = 16'd0;
    reg [7:0]  pattern_fill_b = 8'd0;

    // staged timing table entry
    reg [3:0]  stage_index = 4'd0;
    reg [11:0] stage_line_total = 12'd0;
    reg [11:0] stage_line_active = 12'd0;
    reg [11:0] stage_frame_total = 12'd0;
    reg [11:0] stage_frame_active = 12'd0;
    reg [1:0]  stage_flags = 2'd0;
    reg [15:0] stage_step_x = 16'd0;
    reg [15:0] stage_step_y = 16'd0;
    reg [11:0] stage_left = 12'd0;
    reg [11:0] stage_top = 12'd0;
    reg [11:0] stage_width = 12'd0;
    reg [11:0] stage_height = 12'd0;
    reg [15:0] stage_border_rg = 16'd0;
    reg [7:0]  stage_border_b = 8'd0;

    localparam [154:0] TIMING_DEFAULT = {27'd0, H_TOTAL, H_ACTIVE, H_SYNC_START, H_SYNC_END,
                                         V_TOTAL, V_ACTIVE, V_SYNC_START, V_SYNC_END};
    localparam [63:0]  POWER_DEFAULT = {PWR_T1, PWR_T2, PWR_T3, PWR_T4};

    // address decode
    wire in_memory = (bus_addr[14:11] == 4'b0010) ||
                     (bus_addr[14:12] == 3'b010) ||
                     (bus_addr[14:10] == 5'b01100 && bus_addr[9:8] != 2'b11);
    wire in_timing = bus_addr[14:3] == 12'h002 || (bus_addr >= 15'h001A && bus_addr <= 15'h001C);
    wire in_power = bus_addr[14:2] == 13'h0010;
    wire in_trim = bus_addr == 15'h0018 || bus_addr == 15'h0019;
    wire in_taps = bus_addr[14:4] == 11'h006 && bus_addr[3:0] < 4'd12;
    wire in_windows = bus_addr[14:4] == 11'h007 && bus_addr[3:0] < 4'd12;
    wire in_capture_fail = bus_addr == 15'h0056 || (bus_addr >= 15'h0058 && bus_addr <= 15'h005D);
    wire in_memtest_report = bus_addr >= 15'h0081 && bus_addr <= 15'h008A;
    wire in_stage = bus_addr[14:4] == 11'h009 && bus_addr[3:0] < 4'hE;
    wire read_only = bus_addr == 15'h0000 || bus_addr == 15'h0001 || bus_addr == 15'h0003 ||
                     (bus_addr >= 15'h0006 && bus_addr <= 15'h000B) ||
                     (bus_addr >= 15'h000D && bus_addr <= 15'h000F) || bus_addr == 15'h009F ||
                     (bus_addr >= 15'h0051 && bus_addr <= 15'h0055) || in_taps || in_windows ||
                     in_capture_fail || in_memtest_report;
    wire address_mapped = in_memory || read_only || in_timing || in_power || in_trim ||
                          bus_addr == 15'h0002 || bus_addr == 15'h0004 || bus_addr == 15'h0005 ||
                          bus_addr == 15'h000C || (bus_addr >= 15'h0020 && bus_addr <= 15'h0025) ||
                          (bus_addr >= 15'h0030 && bus_addr <= 15'h0037) || bus_addr == 15'h0050 ||
                          bus_addr == 15'h0080 || in_stage || bus_addr == 15'h009E;

    // commits, each refused while its own is pending
    wire timing_pending;
    wire power_pending;
    wire trim_pending;
    wire commit_write = bus_write && bus_addr == 15'h000C;
    wire timing_commit = commit_write && bus_wdata[0] && !timing_pending;
    wire power_commit = commit_write && bus_wdata[1] && !power_pending;

    // a link restart stops the link for about 10 us, so not under a powered panel
    wire restart_refused = trim_pending || panel_power || panel_powered;
    wire trim_commit = commit_write && bus_wdata[2] && !restart_refused;

    // a memory test request while one is pending is refused
    wire memtest_write = bus_write && bus_addr == 15'h0080 && bus_wdata[0];
    wire memtest_refused = memtest_write && memtest_request;

    // the staged entry holds while its commit is checked
    wire table_checking;
    wire table_commit_write = bus_write && bus_addr == 15'h009E && bus_wdata[0];
    wire table_commit = table_commit_write && !table_checking;
    wire table_write_refused = table_checking && (table_commit_write || (bus_write && in_stage));
    wire table_refused_event;

    wire memory_free = !core_rst && queue_free != 10'd0;
    wire write_refused = bus_write && (!address_mapped || memtest_refused ||
                                       (in_memory && !memory_free) ||
                                       (in_timing && timing_pending) ||
                                       (in_power && power_pending) ||
                                       (in_trim && trim_pending) ||
                                       (commit_write && ((bus_wdata[0] && timing_pending) ||
                                                         (bus_wdata[1] && power_pending) ||
                                                         (bus_wdata[2] && restart_refused))) ||
                                       table_write_refused);
    wire copy_write = bus_write && !(in_timing && timing_pending) && !(in_power && power_pending) &&
                      !(in_trim && trim_pending) && !(in_stage && table_checking);

    wire [11:0] events = {table_refused_event, memtest_finished, unsupported_source,
                          capture_failed, core_rst, write_refused || read_refused || queue_refused,
                         frame_discarded, mode_change, source_lost, write_overflow,
                         input_overflow, output_underflow};

    commit_sender #(
        .WIDTH(155),
        .INIT(TIMING_DEFAULT)
    ) timing_commit_sender (
        .clk(clk),
        .rst(rst),
        .copy({pattern_select, pattern_fill_rg, pattern_fill_b, h_total, h_active, h_sync_start, h_sync_end, v_total, v_active, v_sync_start, v_sync_end}),
        .commit(timing_commit),
        .pending(timing_pending),
        .committed(timing_set),
        .request(timing_request),
        .acknowledge(timing_acknowledge),
        .wanted(timing_wanted)
    );

    commit_sender #(
        .WIDTH(64),
        .INIT(POWER_DEFAULT)
    ) power_commit_sender (
        .clk(clk),
        .rst(rst),
        .copy({pwr_t1, pwr_t2, pwr_t3, pwr_t4}),
        .commit(power_commit),
        .pending(power_pending),
        .committed(power_set),
        .request(power_request),
        .acknowledge(power_acknowledge),
        .wanted(power_wanted)
    );

    // The host reset commits the default taps without the restart bit, so
    // the link keeps running and the taps wait for the next link start.
    commit_sender #(
        .WIDTH(15),
        .INIT({1'b0, LVDS_DATA_TAPS, LVDS_CLOCK_TAPS})
    ) trim_commit_sender (
        .clk(clk),
        .rst(rst),
        .copy({link_restart, lvds_data_taps, lvds_clock_taps}),
        .commit(trim_commit),
        .pending(trim_pending),
        .committed(trim_set),
        .request(trim_request),
        .acknowledge(trim_acknowledge),
        .wanted(trim_wanted)
    );

    wire       table_pending;
    wire       table_last_refused;
    wire [5:0] table_reasons;

    timing_table #(
        .MIN_WIDTH(MIN_WIDTH),
        .MAX_WIDTH(MAX_WIDTH),
        .MIN_HEIGHT(MIN_HEIGHT),
        .MAX_HEIGHT(MAX_HEIGHT),
        .PANEL_WIDTH(PANEL_WIDTH),
        .PANEL_HEIGHT(PANEL_HEIGHT)
    ) source_table (
        .clk(clk),
        .rst(rst),
        .commit(table_commit),
        .index(stage_index),
        .enable(stage_flags[0]),
        .pairs(stage_flags[1]),
        .line_total(stage_line_total),
        .line_active(stage_line_active),
        .frame_total(stage_frame_total),
        .frame_active(stage_frame_active),
        .step_x(stage_step_x),
        .step_y(stage_step_y),
        .left(stage_left),
        .top(stage_top),
        .width(stage_width),
        .height(stage_height),
        .border({stage_border_rg, stage_border_b}),
        .checking(table_checking),
        .pending(table_pending),
        .refused(table_last_refused),
        .refused_reasons(table_reasons),
        .refused_event(table_refused_event),
        .commit_pulse(table_commit_pulse),
        .commit_entry(table_commit_entry),
        .table_timing(table_timing),
        .table_generations(table_generations),
        .table_heights(table_heights),
        .table_index(table_index),
        .table_geometry(table_geometry),
        .table_committed(table_committed),
        .table_request(table_request),
        .table_acknowledge(table_acknowledge),
        .table_wanted(table_wanted)
    );

    // register file
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            output_enable  <= 1'b1;
            osd_enable     <= 1'b0;
            color_bypass   <= 1'b0;
            force_black    <= 1'b0;
            panel_power    <= 1'b1;
            soft_reset     <= 4'd0;
            error          <= 12'h080;
            irq_enable     <= 12'd0;
            memtest_request <= 1'b0;
            h_total        <= H_TOTAL;
            h_active       <= H_ACTIVE;
            h_sync_start   <= H_SYNC_START;
            h_sync_end     <= H_SYNC_END;
            v_total        <= V_TOTAL;
            v_active       <= V_ACTIVE;
            v_sync_start   <= V_SYNC_START;
            v_sync_end     <= V_SYNC_END;
            rule_threshold <= 10'd48;
            cls_flat       <= 8'd2;
            cls_edge       <= 10'd64;
            cls_mid_max    <= 7'd12;
            cls_texture_max <= 7'd20;
            blend_mode     <= 2'd0;
            osd_x          <= 16'd0;
            osd_y          <= 16'd0;
            osd_cols       <= 16'd0;
            osd_rows       <= 16'd0;
            osd_fg_rg      <= 16'd0;
            osd_fg_b_bg_r  <= 16'd0;
            osd_bg_gb      <= 16'd0;
            osd_bg_enable  <= 1'b0;
            pwr_t1         <= PWR_T1;
            pwr_t2         <= PWR_T2;
            pwr_t3         <= PWR_T3;
            pwr_t4         <= PWR_T4;
            lvds_data_taps <= LVDS_DATA_TAPS;
            lvds_clock_taps <= LVDS_CLOCK_TAPS;
            link_restart   <= 1'b0;
            pattern_select <= 3'd0;
            pattern_fill_rg <= 16'd0;
            pattern_fill_b <= 8'd0;
            capture_fixed  <= 1'b0;
            stage_index    <= 4'd0;
            stage_line_total <= 12'd0;
            stage_line_active <= 12'd0;
            stage_frame_total <= 12'd0;
            stage_frame_active <= 12'd0;
            stage_flags    <= 2'd0;
            stage_step_x   <= 16'd0;
            stage_step_y   <= 16'd0;
            stage_left     <= 12'd0;
            stage_top      <= 12'd0;
            stage_width    <= 12'd0;
            stage_height   <= 12'd0;
            stage_border_rg <= 16'd0;
            stage_border_b <= 8'd0;
            irq_n          <= 1'b1;
        end else begin
            soft_reset <= 4'd0;

            // an event in the cycle of a clearing write still sets its bit
            if (bus_write && bus_addr == 15'h0004)
                error <= (error & ~bus_wdata[11:0]) | events;
            else
                error <= error | events;

            irq_n <= ~|(error & irq_enable);

            if (trim_commit)
                link_restart <= 1'b1;

            if (memtest_finished)
                memtest_request <= 1'b0;
            else if (memtest_write)
                memtest_request <= 1'b1;

            if (copy_write) begin
                case (bus_addr)
                    15'h0002: begin
                        output_enable <= bus_wdata[0];
                        osd_enable    <= bus_wdata[1];
                        color_bypass  <= bus_wdata[2];
                        force_black   <= bus_wdata[3];
                        panel_power   <= bus_wdata[4];
                        soft_reset    <= bus_wdata[11:8];
                    end
                    15'h0005: irq_enable     <= bus_wdata[11:0];
                    15'h0010: h_total        <= bus_wdata;
                    15'h0011: h_active       <= bus_wdata;
                    15'h0012: h_sync_start   <= bus_wdata;
                    15'h0013: h_sync_end     <= bus_wdata;
                    15'h0014: v_total        <= bus_wdata;
                    15'h0015: v_active       <= bus_wdata;
                    15'h0016: v_sync_start   <= bus_wdata;
                    15'h0017: v_sync_end     <= bus_wdata;
                    15'h0018: lvds_data_taps <= bus_wdata[6:0];
                    15'h0019: lvds_clock_taps <= bus_wdata[6:0];
                    15'h001A: pattern_select <= bus_wdata[2:0];
                    15'h001B: pattern_fill_rg <= bus_wdata;
                    15'h001C: pattern_fill_b <= bus_wdata[7:0];
                    15'h0020: rule_threshold <= bus_wdata[9:0];
                    15'h0021: cls_flat       <= bus_wdata[7:0];
                    15'h0022: cls_edge       <= bus_wdata[9:0];
                    15'h0023: cls_mid_max    <= bus_wdata[6:0];
                    15'h0024: blend_mode     <= bus_wdata[1:0];
                    15'h0025: cls_texture_max <= bus_wdata[6:0];
                    15'h0030: osd_x          <= bus_wdata;
                    15'h0031: osd_y          <= bus_wdata;
                    15'h0032: osd_cols       <= bus_wdata;
                    15'h0033: osd_rows       <= bus_wdata;
                    15'h0034: osd_fg_rg      <= bus_wdata;
                    15'h0035: osd_fg_b_bg_r  <= bus_wdata;
                    15'h0036: osd_bg_gb      <= bus_wdata;
                    15'h0037: osd_bg_enable  <= bus_wdata[0];
                    15'h0040: pwr_t1         <= bus_wdata;
                    15'h0041: pwr_t2         <= bus_wdata;
                    15'h0042: pwr_t3         <= bus_wdata;
                    15'h0043: pwr_t4         <= bus_wdata;
                    15'h0050: capture_fixed  <= bus_wdata[0];
                    15'h0090: stage_index    <= bus_wdata[3:0];
                    15'h0091: stage_line_total <= bus_wdata[11:0];
                    15'h0092: stage_line_active <= bus_wdata[11:0];
                    15'h0093: stage_frame_total <= bus_wdata[11:0];
                    15'h0094: stage_frame_active <= bus_wdata[11:0];
                    15'h0095: stage_flags    <= bus_wdata[1:0];
                    15'h0096: stage_step_x   <= bus_wdata;
                    15'h0097: stage_step_y   <= bus_wdata;
                    15'h0098: stage_left     <= bus_wdata[11:0];
                    15'h0099: stage_top      <= bus_wdata[11:0];
                    15'h009A: stage_width    <= bus_wdata[11:0];
                    15'h009B: stage_height   <= bus_wdata[11:0];
                    15'h009C: stage_border_rg <= bus_wdata;
                    15'h009D: stage_border_b <= bus_wdata[7:0];
                    default: ;
                endcase
            end
        end
    end

    // A register read answers three cycles after its request, because the
    // sources sit all over the die. The SPI slave asks for each word at least
    // 8.5 SCK periods (97 cycles at 6.5 MHz) before it shifts the word out, so
    // the two added cycles are not seen at the pins.
    integer i;

    // read stage 1, one-hot entry selects
    localparam [31:0] ROW_LENGTHS = {4'd12, 4'd12, 4'd6, 4'd4, 4'd8, 4'd6, 4'd13, 4'd15};

    reg        decode_valid = 1'b0;
    reg        decode_refused = 1'b0;
    reg        decode_mapped = 1'b0;
    reg [15:0] select_system = 16'd0;
    reg [15:0] select_table = 16'd0;
    reg [12:0] select_panel = 13'd0;
    reg [5:0]  select_core = 6'd0;
    reg [7:0]  select_osd = 8'd0;
    reg [3:0]  select_power = 4'd0;
    reg [5:0]  select_capture = 6'd0;
    reg [11:0] select_taps = 12'd0;
    reg [11:0] select_windows = 12'd0;
    reg [6:0]  select_marks = 7'd0;
    reg [10:0] select_memtest = 11'd0;

    always @(posedge clk) begin
        decode_mapped <= (bus_addr[14:7] == 8'd0 && bus_addr[3:0] < ROW_LENGTHS[4 * bus_addr[6:4] +: 4])
                         || in_capture_fail || bus_addr == 15'h0080 || in_memtest_report ||
                         bus_addr == 15'h000F || bus_addr[14:4] == 11'h009;
        select_marks[0] <= bus_addr == 15'h0056;
        for (i = 1; i < 7; i = i + 1)
            select_marks[i] <= bus_addr == 15'h0057 + i[14:0];
        for (i = 0; i < 11; i = i + 1)
            select_memtest[i] <= bus_addr == 15'h0080 + i[14:0];
        for (i = 0; i < 16; i = i + 1) begin
            select_system[i] <= bus_addr == 15'h0000 + i[14:0];
            select_table[i]  <= bus_addr == 15'h0090 + i[14:0];
        end
        for (i = 0; i < 13; i = i + 1)
            select_panel[i] <= bus_addr == 15'h0010 + i[14:0];
        for (i = 0; i < 6; i = i + 1)
            select_core[i] <= bus_addr == 15'h0020 + i[14:0];
        for (i = 0; i < 8; i = i + 1)
            select_osd[i] <= bus_addr == 15'h0030 + i[14:0];
        for (i = 0; i < 4; i = i + 1)
            select_power[i] <= bus_addr == 15'h0040 + i[14:0];
        for (i = 0; i < 6; i = i + 1)
            select_capture[i] <= bus_addr == 15'h0050 + i[14:0];
        for (i = 0; i < 12; i = i + 1) begin
            select_taps[i]    <= bus_addr == 15'h0060 + i[14:0];
            select_windows[i] <= bus_addr == 15'h0070 + i[14:0];
        end
    end

    // read stage 2, one word per group of sources
    function [15:0] pick;
        input [15:0]  select;
        input [255:0] values;
        integer k;
        begin
            pick = 16'd0;
            for (k = 0; k < 16; k = k + 1)
                pick = pick | ({16{select[k]}} & values[16 * k +: 16]);
        end
    endfunction

    wire [191:0] taps_values;
    wire [191:0] windows_values;

    genvar lane;
    generate
        for (lane = 0; lane < 12; lane = lane + 1) begin : capture_lanes
            assign taps_values[16 * lane +: 16]    = {9'd0, capture_taps[7 * lane +: 7]};
            assign windows_values[16 * lane +: 16] = {8'd0, capture_windows[8 * lane +: 8]};
        end
    endgenerate

    reg        group_valid = 1'b0;
    reg        mapped = 1'b0;
    reg [15:0] system_word = 16'd0;
    reg [15:0] status_word = 16'd0;
    reg [15:0] timing_word = 16'd0;
    reg [15:0] power_word = 16'd0;
    reg [15:0] pattern_word = 16'd0;
    reg [15:0] core_word = 16'd0;
    reg [15:0] osd_word = 16'd0;
    reg [15:0] capture_word = 16'd0;
    reg [15:0] taps_word = 16'd0;
    reg [15:0] windows_word = 16'd0;
    reg [15:0] memtest_word = 16'd0;
    reg [15:0] marks_word = 16'd0;
    reg [15:0] table_word = 16'd0;

    // STATUS keeps the two-bit code of the built-in modes
    wire [1:0] builtin_mode = (unsupported || mode[4:2] != 3'd0) ? 2'd0 : mode[1:0];

    // the running bit only while the request is pending, so not after a reset
    wire memtest_running = memtest_status[2] && memtest_request;

    always @(posedge clk) begin
        mapped <= decode_mapped;
        system_word <= pick({3'd0, select_system[12], 6'd0, select_system[5:4], 1'b0, select_system[2:0]},
                            {48'd0,
                             {13'd0, trim_pending, power_pending, timing_pending},
                             96'd0,
                             {4'd0, irq_enable},
                             {4'd0, error},
                             16'd0,
                             {11'd0, panel_power, force_black, color_bypass, osd_enable, output_enable},
                             16'h0103,
                             16'h5CA1});
        status_word <= pick({select_system[15:13], 1'b0, select_system[11:6], 2'd0, select_system[3], 3'd0},
                            {{11'd0, unsupported ? 5'd0 : mode},
                             {4'd0, frame_total},
                             {4'd0, line_active},
                             16'd0,
                             core_rst ? 16'd0 : {6'd0, queue_free},
                             {4'd0, frame_lines},
                             {4'd0, line_clocks},
                             frames_repeated,
                             frames_dropped,
                             frames_in,
                             32'd0,
                             {memtest_running, unsupported, write_buffer, latest_buffer, read_buffer, capture_trained, panel_on,
                              mem_ready, pll_locked, read_valid, builtin_mode, locked && !unsupported},
                             48'd0});
        timing_word <= pick({8'd0, select_panel[7:0]},
                            {128'd0,
                             v_sync_end, v_sync_start, v_active, v_total,
                             h_sync_end, h_sync_start, h_active, h_total});
        power_word <= pick({10'd0, select_power, select_panel[9:8]},
                           {160'd0,
                            pwr_t4, pwr_t3, pwr_t2, pwr_t1,
                            {9'd0, lvds_clock_taps},
                            {9'd0, lvds_data_taps}});
        pattern_word <= pick({13'd0, select_panel[12:10]},
                             {208'd0, {8'd0, pattern_fill_b}, pattern_fill_rg, {13'd0, pattern_select}});
        core_word <= pick({10'd0, select_core},
                          {160'd0,
                           {9'd0, cls_texture_max},
                           {14'd0, blend_mode},
                           {9'd0, cls_mid_max},
                           {6'd0, cls_edge},
                           {8'd0, cls_flat},
                           {6'd0, rule_threshold}});
        osd_word <= pick({8'd0, select_osd},
                         {128'd0,
                          {15'd0, osd_bg_enable},
                          osd_bg_gb, osd_fg_b_bg_r, osd_fg_rg, osd_rows, osd_cols, osd_y, osd_x});
        capture_word <= pick({10'd0, select_capture},
                             {160'd0,
                              capture_counts[63:48], capture_counts[47:32],
                              capture_counts[31:16], capture_counts[15:0],
                              capture_status,
                              {15'd0, capture_fixed}});
        taps_word <= pick({4'd0, select_taps}, {64'd0, taps_values});
        windows_word <= pick({4'd0, select_windows}, {64'd0, windows_values});
        memtest_word <= pick({2'd0, select_memtest, select_marks[6:4]},
                             {32'd0,
                              {memtest_fail_column[9], 6'd0, memtest_fail_column[8:0]},
                              {1'd0, memtest_fail_row},
                              {1'd0, memtest_address},
                              memtest_dq,
                              {12'd0, memtest_status[3], memtest_running, memtest_status[1:0]},
                              {15'd0, memtest_request},
                              capture_bit_fail[95:48]});
        marks_word <= pick({9'd0, select_marks[3:0], 3'd0},
                           {144'd0, capture_bit_fail[47:0], {4'd0, capture_lane_fail}, 48'd0});
        table_word <= pick(select_table,
                           {{10'd0, table_reasons},
                            {14'd0, table_last_refused, table_pending},
                            {8'd0, stage_border_b},
                            stage_border_rg,
                            {4'd0, stage_height},
                            {4'd0, stage_width},
                            {4'd0, stage_top},
                            {4'd0, stage_left},
                            stage_step_y,
                            stage_step_x,
                            {14'd0, stage_flags},
                            {4'd0, stage_frame_active},
                            {4'd0, stage_frame_total},
                            {4'd0, stage_line_active},
                            {4'd0, stage_line_total},
                            {12'd0, stage_index}});
    end

    // read stage 3, the group choice is an OR because one select at most is set
    wire [15:0] register_value = system_word | status_word | timing_word | power_word | pattern_word |
                                 core_word | osd_word | capture_word | taps_word | windows_word | memtest_word | marks_word |
                                 table_word;

    // A memory read finds the core in reset either when it arrives or while
    // the core works on it. The read then returns 0 and is marked refused.
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            bus_rdata      <= 16'd0;
            bus_rvalid     <= 1'b0;
            bus_rrefused   <= 1'b0;
            decode_valid   <= 1'b0;
            decode_refused <= 1'b0;
            group_valid    <= 1'b0;
            memory_pending <= 1'b0;
            mem_wr         <= 1'b0;
            mem_rd         <= 1'b0;
        end else begin
            bus_rvalid   <= 1'b0;
            bus_rrefused <= 1'b0;
            mem_wr       <= bus_write && in_memory && memory_free;
            mem_rd       <= bus_read && in_memory && !core_rst;
            decode_valid <= bus_read && !in_memory;
            decode_refused <= bus_read && in_memory && core_rst;
            group_valid  <= decode_valid;

            if (group_valid) begin
                bus_rvalid   <= 1'b1;
                bus_rdata    <= mapped ? register_value : 16'd0;
                bus_rrefused <= !mapped;
            end else if (decode_refused) begin
                bus_rvalid   <= 1'b1;
                bus_rdata    <= 16'd0;
                bus_rrefused <= 1'b1;
            end else if (memory_pending && core_rst) begin
                bus_rvalid   <= 1'b1;
                bus_rdata    <= 16'd0;
                bus_rrefused <= 1'b1;
            end else if (memory_pending && mem_rvalid) begin
                bus_rvalid <= 1'b1;
                bus_rdata  <= mem_rdata;
            end

            if (bus_read && in_memory && !core_rst)
                memory_pending <= 1'b1;
            else if (mem_rvalid || core_rst)
                memory_pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (bus_write || bus_read) begin
            mem_addr  <= bus_addr;
            mem_wdata <= bus_wdata;
        end
    end

endmodule
