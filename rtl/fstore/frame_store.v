module frame_store #(
    parameter CLOCK_PS = 8000,
    parameter T_RCD_PS = 18000,
    parameter T_RP_PS = 18000,
    parameter T_RAS_PS = 42000,
    parameter T_RC_PS = 60000,
    parameter T_RFC_PS = 66000,
    parameter T_RRD_PS = 14000,
    parameter T_WR_CYCLES = 2,
    parameter T_MRD_CYCLES = 2,
    parameter REFRESH_PS = 7812500,
    parameter POWERUP_PS = 200000000,
    parameter CAS_LATENCY = 3,
    parameter TURNAROUND_CYCLES = 1,
    parameter CLOCK_INVERT = 1,
    parameter GRANT_BURSTS = 8,
    parameter STEP_SETTLE = 64,
    parameter TRACK_QUIET = 63
) (
    input  wire         core_clk,
    input  wire         core_rst,
    input  wire         mem_clk,
    input  wire         mem_rst,
    input  wire         capture_clk,

    // source stream
    input  wire         wr_valid,
    input  wire         wr_frame_start,
    input  wire         wr_line_start,
    input  wire [47:0]  wr_data,
    input  wire         wr_frame_end,
    input  wire [1:0]   write_buffer,
    output wire         wr_frame_acked,
    output wire         wr_overflow,

    // line reads
    input  wire         rd_req_valid,
    output wire         rd_req_ready,
    input  wire [1:0]   rd_req_buffer,
    input  wire [10:0]  rd_req_line,
    input  wire [9:0]   rd_req_words,
    input  wire [3:0]   rd_req_tag,
    output wire         rd_data_valid,
    input  wire         rd_data_ready,
    output wire [95:0]  rd_data,
    output wire [3:0]   rd_data_tag,
    output wire         rd_data_last,

    output wire         mem_ready,

    // read capture: PLL phase step, host status in core_clk
    output wire         capture_phase_step,
    output wire         capture_phase_direction,
    input  wire         capture_fixed,
    input  wire         track_arm,
    output wire [15:0]  capture_status,
    output wire [63:0]  capture_counts,
    output wire [83:0]  capture_taps,
    output wire [95:0]  capture_windows,
    output wire         capture_trained,
    output wire         capture_failed,
    output wire [11:0]  capture_lane_fail,
    output wire [95:0]  capture_bit_fail,

    // memory test: request level and report in core_clk
    input  wire         memtest_request,
    output wire         memtest_finished,
    output wire [3:0]   memtest_status,
    output wire [95:0]  memtest_dq,
    output wire [14:0]  memtest_address,
    output wire [14:0]  memtest_fail_row,
    output wire [9:0]   memtest_fail_column,

    // SDRAM pins
    output wire [1:0]   sdram_clk,
    output wire         sdram_cke,
    output wire         sdram_cs_n,
    output wire         sdram_ras_n,
    output wire         sdram_cas_n,
    output wire         sdram_we_n,
    output wire [1:0]   sdram_ba,
    output wire [12:0]  sdram_addr,
    output wire [11:0]  sdram_dqm,
    inout  wire [95:0]  sdram_dq
);

    wire core_open;
    wire mem_open;
    wire mem_open_next;
    wire mem_discard;
    wire controller_ready;
    wire controller_idle;
    wire initialized;
    wire trained;
    wire test_close;

    assign controller_ready = initialized && trained;

    // The controller, the trainer and the memory test leave reset one cycle
    // after mem_rst falls, through a register placed among them. mem_rst
    // comes from across the die and reaches their enables through logic.
    // The handshake keeps every port closed until the controller is ready,
    // so nothing is offered to them in that cycle.
    /* verilator lint_off SYNCASYNCNET */
    reg control_rst = 1'b1;
    /* verilator lint_on SYNCASYNCNET */
    always @(posedge mem_clk or posedge mem_rst)
        if (mem_rst)
            control_rst <= 1'b1;
        else
            control_rst <= 1'b0;

    flush_handshake handshake (
        .core_clk(core_clk), .core_rst(core_rst), .core_open(core_open),
        .mem_clk(mem_clk), .mem_rst(mem_rst), .mem_ready(controller_ready), .mem_idle(controller_idle),
        .mem_close(test_close),
        .mem_open(mem_open), .mem_open_next(mem_open_next), .mem_discard(mem_discard));

    // The core side takes the open flag one cycle later, from a copy for
    // each port and one for mem_ready, so that each is placed beside its
    // users. The copies are register primitives, which synthesis keeps apart,
    // and every core-side user sees the same cycle.
    wire write_open;
    wire read_open;

    FD1S3DX #(.GSR("DISABLED")) write_open_copy (.D(core_open), .CK(core_clk), .CD(core_rst), .Q(write_open));
    FD1S3DX #(.GSR("DISABLED")) read_open_copy (.D(core_open), .CK(core_clk), .CD(core_rst), .Q(read_open));
    FD1S3DX #(.GSR("DISABLED")) ready_copy (.D(core_open), .CK(core_clk), .CD(core_rst), .Q(mem_ready));

    // write path
    wire        unused_data_full;
    wire        unused_data_empty;
    wire        unused_desc_full;
    wire [7:0]  unused_desc_level;
    wire        data_push;
    wire [95:0] data_entry;
    wire [9:0]  data_level_core;
    wire [95:0] write_entry;
    wire [9:0]  write_level;
    wire        write_pop;
    wire        desc_push;
    wire [23:0] desc_entry_core;
    wire [7:0]  desc_level_core;
    wire [23:0] desc_entry;
    wire        desc_empty;
    wire        desc_pop;
    wire        frame_ack_mem;
    wire        frame_ack_core;

    write_port writer (
        .clk(core_clk), .rst(core_rst), .open(write_open),
        .wr_valid(wr_valid), .wr_frame_start(wr_frame_start), .wr_line_start(wr_line_start),
        .wr_data(wr_data), .wr_frame_end(wr_frame_end), .write_buffer(write_buffer),
        .data_push(data_push), .data_entry(data_entry), .data_level(data_level_core),
        .desc_push(desc_push), .desc_entry(desc_entry_core), .desc_level(desc_level_core),
        .ack_seen(frame_ack_core), .wr_frame_acked(wr_frame_acked), .wr_overflow(wr_overflow));

    async_fifo #(.WIDTH(96), .ADDR_BITS(9)) write_data_fifo (
        .wr_clk(core_clk), .wr_rst(!write_open), .wr_en(data_push), .wr_data(data_entry),
        .wr_full(unused_data_full), .wr_level(data_level_core),
        .rd_clk(mem_clk), .rd_rst(mem_discard), .rd_en(write_pop), .rd_data(write_entry),
        .rd_empty(unused_data_empty), .rd_level(write_level));

    async_fifo #(.WIDTH(24), .ADDR_BITS(7)) write_desc_fifo (
        .wr_clk(core_clk), .wr_rst(!write_open), .wr_en(desc_push), .wr_data(desc_entry_core),
        .wr_full(unused_desc_full), .wr_level(desc_level_core),
        .rd_clk(mem_clk), .rd_rst(mem_discard), .rd_en(desc_pop), .rd_data(desc_entry),
        .rd_empty(desc_empty), .rd_level(unused_desc_level));

    pulse_sync frame_ack_sync (
        .src_clk(mem_clk), .src_pulse(frame_ack_mem), .dst_clk(core_clk), .dst_pulse(frame_ack_core));

    // read path
    wire [4:0]   unused_request_level;
    wire [4:0]   unused_request_left;
    wire         unused_read_full;
    wire [9:0]   unused_read_level;
    wire [9:0]   unused_read_left;
    wire         request_push;
    wire [26:0]  request_entry_core;
    wire         request_full;
    wire [26:0]  request_entry;
    wire         request_empty;
    wire         request_pop;
    wire         read_push;
    wire [101:0] read_entry;
    wire [101:0] read_entry_core;
    wire         read_empty;
    wire         read_pop;
    wire         line_pending;

    read_port reader (
        .clk(core_clk), .rst(core_rst), .open(read_open),
        .rd_req_valid(rd_req_valid), .rd_req_ready(rd_req_ready), .rd_req_buffer(rd_req_buffer),
        .rd_req_line(rd_req_line), .rd_req_words(rd_req_words), .rd_req_tag(rd_req_tag),
        .rd_data_valid(rd_data_valid), .rd_data_ready(rd_data_ready), .rd_data(rd_data),
        .rd_data_tag(rd_data_tag), .rd_data_last(rd_data_last),
        .request_push(request_push), .request_entry(request_entry_core), .request_full(request_full),
        .data_pop(read_pop), .data_entry(read_entry_core), .data_empty(read_empty),
        .line_pending(line_pending));

    async_fifo #(.WIDTH(27), .ADDR_BITS(4)) request_fifo (
        .wr_clk(core_clk), .wr_rst(!read_open), .wr_en(request_push), .wr_data(request_entry_core),
        .wr_full(request_full), .wr_level(unused_request_level),
        .rd_clk(mem_clk), .rd_rst(mem_discard), .rd_en(request_pop), .rd_data(request_entry),
        .rd_empty(request_empty), .rd_level(unused_request_left));

    async_fifo #(.WIDTH(102), .ADDR_BITS(9)) read_data_fifo (
        .wr_clk(mem_clk), .wr_rst(!mem_open), .wr_en(read_push), .wr_data(read_entry),
        .wr_full(unused_read_full), .wr_level(unused_read_level),
        .rd_clk(core_clk), .rd_rst(!read_open), .rd_en(read_pop), .rd_data(read_entry_core),
        .rd_empty(read_empty), .rd_level(unused_read_left));

    // SDRAM
    wire        cke;
    wire        cs_n;
    wire        ras_n;
    wire        cas_n;
    wire        we_n;
    wire [1:0]  ba;
    wire [12:0] addr;
    wire [11:0] dqm;
    wire [95:0] dq_out;
    wire [11:0] dq_release;
    wire [95:0] dq_in;
    wire        train_valid;
    wire        train_write;
    wire [1:0]  train_bank;
    wire [12:0] train_row;
    wire [8:0]  train_column;
    wire        testing;
    wire [95:0] test_word;
    wire        train_taken;
    wire        train_read_issued;
    wire        train_write_issued;
    wire        hold_reads;
    wire        reads_drained;
    wire        reads_waiting;
    wire [3:0]  read_latency;
    wire [11:0] tap_load_n;
    wire [11:0] tap_move;
    wire [11:0] tap_direction;
    wire        align_toggle;

    sdram_ctrl #(
        .CLOCK_PS(CLOCK_PS), .T_RCD_PS(T_RCD_PS), .T_RP_PS(T_RP_PS), .T_RAS_PS(T_RAS_PS),
        .T_RC_PS(T_RC_PS), .T_RFC_PS(T_RFC_PS), .T_RRD_PS(T_RRD_PS), .T_WR_CYCLES(T_WR_CYCLES),
        .T_MRD_CYCLES(T_MRD_CYCLES), .REFRESH_PS(REFRESH_PS), .POWERUP_PS(POWERUP_PS),
        .CAS_LATENCY(CAS_LATENCY), .TURNAROUND_CYCLES(TURNAROUND_CYCLES),
        .GRANT_BURSTS(GRANT_BURSTS)
    ) controller (
        .clk(mem_clk), .rst(control_rst), .open(mem_open), .open_next(mem_open_next), .ready(initialized), .idle(controller_idle),
        .train_valid(train_valid), .train_write(train_write), .train_bank(train_bank), .train_row(train_row),
        .train_column(train_column), .test_mode(testing), .test_word(test_word),
        .train_taken(train_taken), .train_read_issued(train_read_issued),
        .train_write_issued(train_write_issued), .hold_reads(hold_reads),
        .reads_drained(reads_drained), .reads_waiting(reads_waiting), .read_latency(read_latency),
        .write_entry(write_entry), .write_level(write_level), .write_pop(write_pop),
        .desc_entry(desc_entry), .desc_empty(desc_empty), .desc_pop(desc_pop),
        .request_entry(request_entry), .request_empty(request_empty), .request_pop(request_pop),
        .read_push(read_push), .read_entry(read_entry), .frame_ack(frame_ack_mem),
        .cke(cke), .cs_n(cs_n), .ras_n(ras_n), .cas_n(cas_n), .we_n(we_n), .ba(ba), .addr(addr),
        .dqm(dqm), .dq_out(dq_out), .dq_release(dq_release), .dq_in(dq_in));

    sdram_io #(.CLOCK_INVERT(CLOCK_INVERT)) pins (
        .clk(mem_clk), .capture_clk(capture_clk),
        .tap_load_n(tap_load_n), .tap_move(tap_move), .tap_direction(tap_direction), .align_toggle(align_toggle),
        .cke(cke), .cs_n(cs_n), .ras_n(ras_n), .cas_n(cas_n), .we_n(we_n), .ba(ba), .addr(addr),
        .dqm(dqm), .dq_out(dq_out), .dq_release(dq_release), .dq_in(dq_in),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_addr(sdram_addr),
        .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq));

    // read capture training and tracking
    wire        fixed_mem;
    wire        track_request;
    wire        training;
    wire        fixed_mode;
    wire [5:0]  report_phase;
    wire [83:0] report_taps;
    wire [95:0] report_windows;
    wire [15:0] trainings;
    wire [15:0] moves;
    wire [15:0] phase_moves;
    wire [15:0] tracks;
    wire        report_update;
    wire        failed;
    wire [11:0] report_lane_fail;
    wire [95:0] report_bit_fail;

    // memory test request: taken while no test has ended for it
    wire        request_mem;
    wire        test_wanted;
    wire        test_start;
    wire        test_end;
    wire        test_after_failure;
    wire        access_valid;
    wire        access_write;
    wire [1:0]  access_bank;
    wire [12:0] access_row;
    wire [8:0]  access_column;
    wire        access_done;
    wire [95:0] read_window;
    reg         test_ended = 1'b0;

    sync_bits request_sync (.clk(mem_clk), .in(memtest_request), .out(request_mem));

    always @(posedge mem_clk or posedge control_rst)
        if (control_rst)
            test_ended <= 1'b0;
        else if (test_end)
            test_ended <= 1'b1;
        else if (!request_mem)
            test_ended <= 1'b0;

    assign test_wanted = request_mem && !test_ended;

    sync_bits fixed_sync (.clk(mem_clk), .in(capture_fixed), .out(fixed_mem));

    capture_train #(.STEP_SETTLE(STEP_SETTLE)) trainer (
        .clk(mem_clk), .rst(control_rst), .initialized(initialized), .fixed_request(fixed_mem),
        .track_request(track_request), .test_wanted(test_wanted), .controller_idle(controller_idle),
        .train_valid(train_valid), .train_write(train_write), .train_bank(train_bank), .train_row(train_row),
        .train_column(train_column), .train_taken(train_taken), .train_read_issued(train_read_issued),
        .train_write_issued(train_write_issued), .hold_reads(hold_reads),
        .reads_drained(reads_drained), .reads_waiting(reads_waiting), .dq_in(dq_in),
        .tap_load_n(tap_load_n), .tap_move(tap_move), .tap_direction(tap_direction),
        .align_toggle(align_toggle), .phase_step(capture_phase_step), .phase_direction(capture_phase_direction),
        .read_latency(read_latency),
        .trained(trained), .training(training), .fixed_mode(fixed_mode), .report_phase(report_phase),
        .report_taps(report_taps), .report_windows(report_windows), .trainings(trainings), .moves(moves),
        .phase_moves(phase_moves), .tracks(tracks), .report_lane_fail(report_lane_fail),
        .report_bit_fail(report_bit_fail), .report_update(report_update), .failed(failed),
        .testing(testing), .test_close(test_close), .test_start(test_start),
        .test_after_failure(test_after_failure), .access_valid(access_valid), .access_write(access_write),
        .access_bank(access_bank), .access_row(access_row), .access_column(access_column),
        .access_done(access_done), .read_window(read_window), .test_end(test_end));

    wire [3:0]  test_status;
    wire [95:0] test_dq;
    wire [14:0] test_address;
    wire [14:0] test_fail_row;
    wire [9:0]  test_fail_column;
    wire        test_update;

    memory_test tester (
        .clk(mem_clk), .rst(control_rst), .start(test_start), .training_failed(test_after_failure),
        .finished(test_end), .access_valid(access_valid), .access_write(access_write),
        .access_bank(access_bank), .access_row(access_row), .access_column(access_column),
        .access_word(test_word), .access_done(access_done), .read_window(read_window),
        .report_status(test_status), .report_dq(test_dq), .report_address(test_address),
        .report_fail_row(test_fail_row), .report_fail_column(test_fail_column),
        .report_update(test_update));

    capture_report #(.WIDTH(140)) test_report (
        .mem_clk(mem_clk), .update(test_update),
        .value({test_fail_column, test_fail_row, test_address, test_dq, test_status}),
        .core_clk(core_clk),
        .core_value({memtest_fail_column, memtest_fail_row, memtest_address, memtest_dq, memtest_status}));

    // the end snapshot is the one whose done bit is set
    reg test_done_seen = 1'b0;

    always @(posedge core_clk)
        test_done_seen <= memtest_status[0];

    assign memtest_finished = memtest_status[0] && !test_done_seen;

    // tracking is armed once per output frame and asked for once the read
    // port has had no line pending for TRACK_QUIET cycles, which after the
    // first lines of a frame are fetched is the panel's vertical blank
    reg       track_armed = 1'b0;
    reg [5:0] quiet = 6'd0;
    reg       track_pulse = 1'b0;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            track_armed <= 1'b0;
            quiet       <= 6'd0;
            track_pulse <= 1'b0;
        end else begin
            track_pulse <= 1'b0;
            if (rd_req_valid || line_pending || !read_open)
                quiet <= 6'd0;
            else if (quiet != TRACK_QUIET[5:0])
                quiet <= quiet + 6'd1;
            if (track_arm && read_open)
                track_armed <= 1'b1;
            else if (track_armed && quiet == TRACK_QUIET[5:0]) begin
                track_armed <= 1'b0;
                track_pulse <= 1'b1;
            end
            if (!read_open)
                track_armed <= 1'b0;
        end
    end

    pulse_sync track_sync (
        .src_clk(core_clk), .src_pulse(track_pulse), .dst_clk(mem_clk), .dst_pulse(track_request));

    pulse_sync failed_sync (
        .src_clk(mem_clk), .src_pulse(failed), .dst_clk(core_clk), .dst_pulse(capture_failed));

    // host view, one consistent snapshot per run
    wire [15:0] status_mem = {2'b00, report_phase, read_latency, 1'b0, fixed_mode, training, trained};
    wire [15:0] report_status;
    wire        trained_core;

    capture_report #(.WIDTH(368)) report (
        .mem_clk(mem_clk), .update(report_update),
        .value({report_bit_fail, report_lane_fail, report_windows, report_taps, tracks, phase_moves, moves,
                trainings, status_mem}),
        .core_clk(core_clk),
        .core_value({capture_bit_fail, capture_lane_fail, capture_windows, capture_taps, capture_counts,
                     report_status}));

    // The snapshot keeps its trained bit through a mem_clk reset, so the
    // host sees trained only while the trainer's own flag, cleared by that
    // reset, says so as well.
    sync_bits trained_sync (.clk(core_clk), .in(trained), .out(trained_core));

    assign capture_status = {report_status[15:1], report_status[0] && trained_core};
    assign capture_trained = capture_status[0];

endmodule
