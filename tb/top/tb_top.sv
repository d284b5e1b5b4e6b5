`include "probes.vh"

// read capture controls inside the frame store
`ifndef PROBE_TAP_LOAD_N
`define PROBE_TAP_LOAD_N   dut.memory.pins.capture.tap_load_n
`define PROBE_TAP_MOVE     dut.memory.pins.capture.tap_move
`define PROBE_PHASE_STEP   dut.clocks.system_pll.PHASESTEP
`define PROBE_CAPTURE_PLL  dut.clocks.system_pll
`define PROBE_LANE_DELAY(index) dut.memory.pins.capture.data[index].delay
`endif

// the sdram figures default to the worse of the -6A and -7E grades
module tb_top #(
    parameter CI = 1,
    parameter real SDRAM_T_RCD = 18.0,
    parameter real SDRAM_T_RP = 18.0,
    parameter real SDRAM_T_RAS = 42.0,
    parameter real SDRAM_T_RRD = 14.0,
    parameter real SDRAM_CLOCK_DELAY = 0.5,
    parameter real SDRAM_COMMAND_DELAY = 0.7,
    parameter real SDRAM_DATA_DELAY = 0.7
) (
    input  wire        osc_sys,
    input  wire        osc_panel,
    input  wire        reset_n,

    input  wire        src_clk,
    input  wire        src_de,
    input  wire        src_hs,
    input  wire        src_vs,
    input  wire [47:0] src_data,

    input  wire        spi_sck,
    input  wire        spi_mosi,
    input  wire        spi_cs_n,
    output wire        spi_miso,
    output wire        irq_n,

    input  wire [15:0] lvds_flip,
    output wire [15:0] lvds_data,
    output wire [3:0]  lvds_clk,
    output wire        panel_vdd_en,
    output wire        panel_bl_en,

    input  wire        sdram_reinit_arm,
    input  int         sdram_round_trip_ps,
    input  int         sdram_drift_ps_per_ms,
    input  int         sdram_drift_limit_ps,
    input  wire [11:0] sdram_narrow_lanes,
    input  int         sdram_narrow_eye_ps,
    input  wire        fault_stuck_enable,
    input  wire [6:0]  fault_stuck_bit,
    input  wire        fault_stuck_value,
    input  wire        fault_short_enable,
    input  wire [6:0]  fault_short_bit,
    input  wire        fault_open_enable,
    input  wire [2:0]  fault_open_device,
    input  wire [3:0]  fault_open_pin,
    input  wire        fault_absent_enable,
    input  wire [2:0]  fault_absent_device,
    output int         sdram_round_trip_max_ps,
    output int         capture_phase_model,
    output int         capture_pll_errors,
    output int         capture_in_flight_errors,
    output wire [31:0] capture_taps_low,
    output wire [31:0] capture_taps_middle,
    output wire [31:0] capture_taps_high,
    output int         sdram_errors,
    output bit [31:0]  sdram_fired,
    output int         start_errors,
    output int         link_starts,

    input  wire        pll_ul_unlock,
    input  wire        pll_urc_unlock,
    input  wire        core_reset_hold,
    input  wire        mem_reset_hold,
    input  wire        power_commit_hold,
    input  wire        table_commit_repeat,
    output wire        probe_host_write,
    output wire        probe_host_read,

    output wire        probe_core_clk,
    output wire        probe_src_rst,
    output wire        probe_core_rst,
    output wire        probe_mem_rst,
    output wire        probe_pnl_rst,
    output wire        probe_src_loss_reset,
    output wire        probe_underflow,
    output wire        probe_output_frame_start,
    output wire        probe_core_frame_begin,
    output wire        probe_frame_complete,
    output wire [1:0]  probe_write_buffer,
    output wire [1:0]  probe_read_buffer,
    output wire        probe_read_valid,
    output wire        probe_src_lost,
    output wire        probe_mem_ready,
    output wire        probe_panel_locked,
    output wire        probe_link_rst,
    output wire        probe_link_eclk,
    output wire        probe_data_en,
    output int         capture_snapshots,
    output bit [15:0]  snapshot_status,
    output bit [63:0]  snapshot_counts,
    output bit [83:0]  snapshot_taps,
    output bit [95:0]  snapshot_windows,

    input  wire        stats_toggle,
    output wire        probe_geometry_full,
    output longint     stats_mem_cycles,
    output longint     stats_bus_words,
    output int         stats_bus_peak,
    output int         stats_write_peak,
    output int         stats_output_low,
    output int         stats_input_overflows,
    output int         stats_write_overflows,
    output int         read_requests,
    output int         read_short_requests,
    output int         read_word_errors
);

    wire [1:0]  sdram_clk;
    wire        sdram_cke;
    wire        sdram_cs_n;
    wire        sdram_ras_n;
    wire        sdram_cas_n;
    wire        sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [12:0] sdram_a;
    wire [11:0] sdram_dqm;
    wire [95:0] sdram_dq;
    wire [15:0] lvds_pins;

`ifdef TB_NETLIST
    scaler_top dut (
`else
    scaler_top #(
        .CI(CI)
    ) dut (
`endif
        .osc_sys(osc_sys),
        .osc_panel(osc_panel),
        .reset_n(reset_n),
        .src_clk(src_clk),
        .src_de(src_de),
        .src_hs(src_hs),
        .src_vs(src_vs),
        .src_data(src_data),
        .sdram_clk(sdram_clk),
        .sdram_cke(sdram_cke),
        .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n),
        .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba),
        .sdram_a(sdram_a),
        .sdram_dqm(sdram_dqm),
        .sdram_dq(sdram_dq),
        .lvds_data(lvds_pins),
        .lvds_clk(lvds_clk),
        .panel_vdd_en(panel_vdd_en),
        .panel_bl_en(panel_bl_en),
        .spi_sck(spi_sck),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso),
        .spi_cs_n(spi_cs_n),
        .irq_n(irq_n)
    );

    // a flipped bit on the way to the receiver, for the negative test
    assign lvds_data = lvds_pins ^ lvds_flip;

    // six x16 devices, the first three on sdram_clk[0] and the rest on sdram_clk[1]
    int        device_errors [6];
    bit [31:0] device_fired [6];
    int        device_round_trip [6];

    // read round trip of each device against sdram_round_trip_ps, when that
    // is not 0 (board delays alone otherwise)
    localparam int ROUND_TRIP_SPREAD_PS [6] = '{0, 350, -250, 600, -500, 150};

    genvar device;
    generate
        for (device = 0; device < 6; device = device + 1) begin : sdram
            sdram_x16 #(
                .NAME($sformatf("sdram%0d", device)),
                .REPORT_COMMANDS(device == 0),
                .T_RCD(SDRAM_T_RCD),
                .T_RP(SDRAM_T_RP),
                .T_RAS(SDRAM_T_RAS),
                .T_RRD(SDRAM_T_RRD),
                .CLOCK_DELAY(SDRAM_CLOCK_DELAY),
                .COMMAND_DELAY(SDRAM_COMMAND_DELAY),
                .DATA_DELAY(SDRAM_DATA_DELAY)
            ) chip (
                .clk(sdram_clk[device / 3]),
                .cke(sdram_cke),
                .cs_n(sdram_cs_n),
                .ras_n(sdram_ras_n),
                .cas_n(sdram_cas_n),
                .we_n(sdram_we_n),
                .ba(sdram_ba),
                .a(sdram_a),
                .dqm(sdram_dqm[2*device +: 2]),
                .dq(sdram_dq[16*device +: 16]),
                .reinit_arm(sdram_reinit_arm),
                .round_trip_ps(sdram_round_trip_ps == 0 ? 0 : sdram_round_trip_ps + ROUND_TRIP_SPREAD_PS[device]),
                .drift_ps_per_ms(sdram_drift_ps_per_ms),
                .drift_limit_ps(sdram_drift_limit_ps),
                .narrow_lane(sdram_narrow_lanes[2*device] ? 0 : sdram_narrow_lanes[2*device+1] ? 1 : -1),
                .narrow_eye_ps(sdram_narrow_eye_ps),
                .stuck_bits((fault_stuck_enable && fault_stuck_bit[6:4] == device) ? 16'd1 << fault_stuck_bit[3:0] : 16'd0),
                .stuck_value(fault_stuck_value),
                .short_bits((fault_short_enable && fault_short_bit[6:4] == device) ? 16'd1 << fault_short_bit[3:0] : 16'd0),
                .open_pins((fault_open_enable && fault_open_device == device) ? 15'd1 << fault_open_pin : 15'd0),
                .absent(fault_absent_enable && fault_absent_device == device),
                .round_trip_now_ps(device_round_trip[device]),
                .errors(device_errors[device]),
                .fired(device_fired[device])
            );
        end
    endgenerate

    always_comb begin
        sdram_errors = 0;
        sdram_fired = 32'd0;
        for (int index = 0; index < 6; index++) begin
            sdram_errors += device_errors[index];
            sdram_fired |= device_fired[index];
        end
    end

    always_comb begin
        sdram_round_trip_max_ps = device_round_trip[0];
        for (int index = 1; index < 6; index++)
            if (device_round_trip[index] > sdram_round_trip_max_ps)
                sdram_round_trip_max_ps = device_round_trip[index];
    end

    // Read capture settings must not change while read data is in flight:
    // from a READ at the SDRAM pins until its last beat has left the pins
    // (launched nine clocks after the READ, valid until one clock later plus
    // the round trip, tOH and half the bit spread), has passed the longest
    // tap setting and has been retimed, for which two mem_clk cycles are
    // allowed. A tap LOADN or MOVE edge of any lane or a PHASESTEP edge
    // inside that span is counted.
`ifdef TB_NETLIST
    assign capture_phase_model = 0;
    assign capture_pll_errors = 0;
    assign capture_in_flight_errors = 0;
    assign capture_taps_low = 0;
    assign capture_taps_middle = 0;
    assign capture_taps_high = 0;
    assign capture_snapshots = 0;
    assign snapshot_status = 0;
    assign snapshot_counts = 0;
    assign snapshot_taps = 0;
    assign snapshot_windows = 0;
`else
    localparam real READ_SPAN_NS = 10.0 * 8.0 + 2.7 + 0.2 + 3.175 + 2.0 * 8.0;

    realtime read_in_flight_until = -1.0;
    realtime read_in_flight_since = -1.0;
    int      in_flight_errors = 0;

    always @(posedge sdram_clk[0])
        if (!sdram_cs_n && sdram_ras_n && !sdram_cas_n && sdram_we_n) begin
            if ($realtime > read_in_flight_until)
                read_in_flight_since = $realtime;
            read_in_flight_until = $realtime + READ_SPAN_NS + real'(sdram_round_trip_max_ps) * 1.0e-3;
        end

    task automatic setting_changed(input string what);
        if ($realtime >= read_in_flight_since && $realtime <= read_in_flight_until) begin
            in_flight_errors++;
            if (in_flight_errors <= 10)
                $display("capture error at %0.3f ns: %s changed with read data in flight (reads since %0.3f ns, until %0.3f ns)",
                         $realtime, what, read_in_flight_since, read_in_flight_until);
        end
    endtask

    always @(`PROBE_TAP_LOAD_N)
        setting_changed("a tap LOADN");
    always @(`PROBE_TAP_MOVE)
        setting_changed("a tap MOVE");
    always @(`PROBE_PHASE_STEP)
        setting_changed("PHASESTEP");

    assign capture_phase_model = ((`PROBE_CAPTURE_PLL.dynamic_phase[2] % 48) + 48) % 48;
    assign capture_pll_errors = `PROBE_CAPTURE_PLL.phase_errors;
    assign capture_in_flight_errors = in_flight_errors;

    // tap setting of each lane, from its first delay cell
    wire [7:0] lane_taps [12];
    genvar lane;
    for (lane = 0; lane < 12; lane = lane + 1) begin : lane_delay
        assign lane_taps[lane] = 8'(`PROBE_LANE_DELAY(8 * lane).taps);
    end
    assign capture_taps_low = {lane_taps[3], lane_taps[2], lane_taps[1], lane_taps[0]};
    assign capture_taps_middle = {lane_taps[7], lane_taps[6], lane_taps[5], lane_taps[4]};
    assign capture_taps_high = {lane_taps[11], lane_taps[10], lane_taps[9], lane_taps[8]};

    // trainer values at each snapshot pulse, which sets them in the same cycle
    int snapshot_count = 0;
    always @(posedge `PROBE_MEM_CLK)
        if (`PROBE_CAPTURE_TRAINER.report_update) begin
            snapshot_count   <= snapshot_count + 1;
            snapshot_status  <= `PROBE_CAPTURE_STATUS;
            snapshot_counts  <= {`PROBE_CAPTURE_TRAINER.tracks, `PROBE_CAPTURE_TRAINER.phase_moves,
                                 `PROBE_CAPTURE_TRAINER.moves, `PROBE_CAPTURE_TRAINER.trainings};
            snapshot_taps    <= `PROBE_CAPTURE_TRAINER.report_taps;
            snapshot_windows <= `PROBE_CAPTURE_TRAINER.report_windows;
        end
    assign capture_snapshots = snapshot_count;
`endif

    // serializer start: the twenty ODDR71B and the divider share link_rst,
    // and it must fall while the edge clock gate is closed, so that every
    // serializer takes its first word from the same edge clock edge
`ifdef TB_NETLIST
    assign start_errors = 0;
    assign link_starts = 0;
`else
    int start_faults = 0;
    int start_count = 0;
    always @(negedge dut.clocks.link_rst) begin
        start_count++;
        if (!dut.clocks.edge_gate.stop_sync[3]) begin
            start_faults++;
            $display("serializer start: link_rst fell while the edge clock ran");
        end
    end
    assign start_errors = start_faults;
    assign link_starts = start_count;
`endif

    // PLL loss of lock and soft reset requests of the core and mem domains
    // held for as long as core_reset_hold or mem_reset_hold is high, all
    // forced by name
`ifdef TB_NETLIST
    assign probe_host_write = 1'b0;
    assign probe_host_read = 1'b0;
`else
    always @(pll_ul_unlock)
        dut.clocks.panel_pll.force_unlock = pll_ul_unlock;
    always @(pll_urc_unlock)
        dut.clocks.system_pll.force_unlock = pll_urc_unlock;
    always @(core_reset_hold or mem_reset_hold)
        if (core_reset_hold && mem_reset_hold)
            force dut.soft_reset = 4'b0110;
        else if (core_reset_hold)
            force dut.soft_reset = 4'b0010;
        else if (mem_reset_hold)
            force dut.soft_reset = 4'b0100;
        else
            release dut.soft_reset;
    // testbench hold of a power commit: the sequencer does not see the
    // request while power_commit_hold is high, so COMMIT bit 1 stays pending
    always @(power_commit_hold)
        if (power_commit_hold)
            force dut.panel.power.commit.request_sync.stable = 1'b0;
        else
            release dut.panel.power.commit.request_sync.stable;
    // A second write of TABLE_COMMIT bit 0 two core_clk cycles after the
    // host's own, inside the check. No SPI transaction within the interface's
    // limits can place one there, so it is forced at the register file.
    always @(posedge table_commit_repeat) begin
        @(posedge `PROBE_CORE_CLK iff (dut.host.bus_write && dut.host.bus_addr == 15'h009E));
        @(posedge `PROBE_CORE_CLK);
        #0.1;
        force dut.host.bus_write = 1'b1;
        force dut.host.bus_addr = 15'h009E;
        force dut.host.bus_wdata = 16'h0001;
        @(posedge `PROBE_CORE_CLK);
        #0.1;
        release dut.host.bus_write;
        release dut.host.bus_addr;
        release dut.host.bus_wdata;
    end
    // a word or command taken by the spi port, refused or not
    assign probe_host_write = dut.host.bus_write;
    assign probe_host_read = dut.host.bus_read;
`endif

    // observed inside the design; a synthesized netlist keeps none of them
`ifdef TB_NETLIST
    assign probe_core_clk = 1'b0;
    assign probe_src_rst = 1'b0;
    assign probe_core_rst = 1'b0;
    assign probe_mem_rst = 1'b0;
    assign probe_pnl_rst = 1'b0;
    assign probe_src_loss_reset = 1'b0;
    assign probe_underflow = 1'b0;
    assign probe_output_frame_start = 1'b0;
    assign probe_core_frame_begin = 1'b0;
    assign probe_frame_complete = 1'b0;
    assign probe_write_buffer = 2'd0;
    assign probe_read_buffer = 2'd0;
    assign probe_read_valid = 1'b0;
    assign probe_src_lost = 1'b0;
    assign probe_mem_ready = 1'b1;
    assign probe_panel_locked = 1'b0;
    assign probe_link_rst = 1'b0;
    assign probe_link_eclk = 1'b0;
    assign probe_data_en = 1'b0;
`else
    assign probe_core_clk = `PROBE_CORE_CLK;
    assign probe_src_rst = `PROBE_SRC_RST;
    assign probe_core_rst = `PROBE_CORE_RST;
    assign probe_mem_rst = `PROBE_MEM_RST;
    assign probe_pnl_rst = `PROBE_PNL_RST;
    assign probe_src_loss_reset = `PROBE_SRC_LOSS_RESET;
    assign probe_underflow = `PROBE_UNDERFLOW;
    assign probe_output_frame_start = `PROBE_OUTPUT_FRAME_START;
    assign probe_core_frame_begin = `PROBE_CORE_FRAME_BEGIN;
    assign probe_frame_complete = `PROBE_FRAME_COMPLETE;
    assign probe_write_buffer = `PROBE_WRITE_BUFFER;
    assign probe_read_buffer = `PROBE_READ_BUFFER;
    assign probe_read_valid = `PROBE_READ_VALID;
    assign probe_src_lost = `PROBE_SRC_LOST;
    assign probe_mem_ready = `PROBE_MEM_READY;
    assign probe_panel_locked = `PROBE_PANEL_LOCK;
    assign probe_link_rst = `PROBE_LINK_RST;
    assign probe_link_eclk = `PROBE_LINK_ECLK;
    assign probe_data_en = `PROBE_DATA_EN;
`endif

    assign probe_geometry_full = (CI == 0);

    // Read words at the core boundary. A line request of n words must
    // deliver exactly n words to the core, in request order with its tag,
    // the last one flagged. A word beyond them lies past the end of the
    // line. Closing the read port or a core reset drops the requests in
    // flight, and their words never reach the core.
`ifdef TB_NETLIST
    assign read_requests = 0;
    assign read_short_requests = 0;
    assign read_word_errors = 0;
`else
    int       request_words [$];
    bit [3:0] request_tags [$];
    int       words_delivered = 0;
    bit       line_ended = 1'b0;
    bit [3:0] ended_tag = 4'd0;
    int       ended_words = 0;
    int       request_count = 0;
    int       short_count = 0;
    int       word_errors = 0;

    task automatic read_word_error(input string what);
        word_errors++;
        if (word_errors <= 10)
            $display("read port error at %0.3f ns: %s", $realtime, what);
    endtask

    always @(posedge `PROBE_CORE_CLK) begin
        if (`PROBE_CORE_RST || !dut.memory.read_open) begin
            request_words.delete();
            request_tags.delete();
            words_delivered = 0;
            line_ended = 1'b0;
        end else begin
            if (dut.rd_data_valid && dut.rd_data_ready) begin
                if (request_words.size() != 0 && dut.rd_data_tag == request_tags[0]) begin
                    words_delivered++;
                    if (dut.rd_data_last != (words_delivered == request_words[0]))
                        read_word_error($sformatf("word %0d of the %0d-word line with tag %0d has last %0d",
                                                  words_delivered, request_words[0], request_tags[0], dut.rd_data_last));
                    if (words_delivered == request_words[0]) begin
                        line_ended = 1'b1;
                        ended_tag = request_tags[0];
                        ended_words = request_words[0];
                        void'(request_words.pop_front());
                        void'(request_tags.pop_front());
                        words_delivered = 0;
                    end
                end else if (line_ended && dut.rd_data_tag == ended_tag) begin
                    read_word_error($sformatf("word past the end of the %0d-word line with tag %0d", ended_words, ended_tag));
                end else begin
                    read_word_error($sformatf("word with tag %0d, which no line request in flight has", dut.rd_data_tag));
                end
            end
            if (dut.rd_req_valid && dut.rd_req_ready && dut.rd_req_words != 10'd0) begin
                request_words.push_back(dut.rd_req_words[9] ? 512 : int'(dut.rd_req_words));
                request_tags.push_back(dut.rd_req_tag);
                request_count++;
                if (dut.rd_req_words[2:0] != 3'd0)
                    short_count++;
            end
        end
    end

    assign read_requests = request_count;
    assign read_short_requests = short_count;
    assign read_word_errors = word_errors;
`endif

    // Frame-store and output figures since the last change of stats_toggle:
    // bus words from READ and WRITE commands at the pins (eight each), the
    // busiest window of one output line, the write FIFO peak and the lowest
    // output FIFO level in an active panel cycle. The last line is left out,
    // because the FIFOs drain there while the core starts the next frame.
    localparam int LINE_WINDOW = CI ? 167 : 1417;
    localparam int LAST_LINE = CI ? 71 : 1439;
`ifdef TB_NETLIST
    assign stats_mem_cycles = 0;
    assign stats_bus_words = 0;
    assign stats_bus_peak = 0;
    assign stats_write_peak = 0;
    assign stats_output_low = 0;
    assign stats_input_overflows = 0;
    assign stats_write_overflows = 0;
`else
    longint mem_cycles = 0;
    longint bus_words = 0;
    int     bus_peak = 0;
    int     window_sum = 0;
    bit     window_commands [LINE_WINDOW];
    int     window_index = 0;
    bit     mem_seen = 1'b0;
    int     write_peak = 0;
    bit     core_seen = 1'b0;
    int     output_low = 1 << 20;
    bit     pnl_seen = 1'b0;
    int     input_overflows = 0;
    int     write_overflows = 0;

    wire    data_command = !sdram_cs_n && sdram_ras_n && !sdram_cas_n;

    always @(posedge `PROBE_MEM_CLK) begin
        if (stats_toggle != mem_seen) begin
            mem_seen <= stats_toggle;
            mem_cycles <= 0;
            bus_words <= 0;
            bus_peak <= 0;
        end else begin
            mem_cycles <= mem_cycles + 1;
            if (data_command)
                bus_words <= bus_words + 8;
            if (window_sum + (data_command ? 8 : 0) > bus_peak)
                bus_peak <= window_sum + (data_command ? 8 : 0);
        end
        window_sum <= window_sum + (data_command ? 8 : 0) - (window_commands[window_index] ? 8 : 0);
        window_commands[window_index] <= data_command;
        window_index <= window_index == LINE_WINDOW - 1 ? 0 : window_index + 1;
    end

    always @(posedge `PROBE_CORE_CLK) begin
        if (stats_toggle != core_seen) begin
            core_seen <= stats_toggle;
            write_peak <= 0;
        end else if (int'(`PROBE_WRITE_LEVEL) > write_peak) begin
            write_peak <= int'(`PROBE_WRITE_LEVEL);
        end
        if (`PROBE_WRITE_OVERFLOW)
            write_overflows <= write_overflows + 1;
    end

    always @(posedge `PROBE_PNL_CLK) begin
        if (stats_toggle != pnl_seen) begin
            pnl_seen <= stats_toggle;
            output_low <= 1 << 20;
        end else if (`PROBE_PANEL_ACTIVE && int'(`PROBE_PANEL_LINE) < LAST_LINE && int'(`PROBE_OUTPUT_LEVEL) < output_low) begin
            output_low <= int'(`PROBE_OUTPUT_LEVEL);
        end
    end

    always @(posedge src_clk)
        if (`PROBE_INPUT_OVERFLOW)
            input_overflows <= input_overflows + 1;

    assign stats_mem_cycles = mem_cycles;
    assign stats_bus_words = bus_words;
    assign stats_bus_peak = bus_peak;
    assign stats_write_peak = write_peak;
    assign stats_output_low = output_low;
    assign stats_input_overflows = input_overflows;
    assign stats_write_overflows = write_overflows;
`endif

endmodule
