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
    parameter CAPTURE_FALLING = 1,
    parameter READ_RETURN_CYCLES = 4,
    parameter GRANT_BURSTS = 8,
    parameter WRITE_URGENT = 256
) (
    input  wire         core_clk,
    input  wire         core_rst,
    input  wire         mem_clk,
    input  wire         mem_rst,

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
    wire mem_discard;
    wire controller_ready;
    wire controller_idle;

    flush_handshake handshake (
        .core_clk(core_clk), .core_rst(core_rst), .core_open(core_open),
        .mem_clk(mem_clk), .mem_rst(mem_rst), .mem_ready(controller_ready), .mem_idle(controller_idle),
        .mem_open(mem_open), .mem_discard(mem_discard));

    assign mem_ready = core_open;

    // write path
    wire        unused_data_full;
    wire        unused_data_empty;
    wire        unused_desc_full;
    wire [7:0]  unused_desc_level;
    wire        data_push;
    wire [96:0] data_entry;
    wire [9:0]  data_level_core;
    wire [96:0] write_entry;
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
        .clk(core_clk), .rst(core_rst), .open(core_open),
        .wr_valid(wr_valid), .wr_frame_start(wr_frame_start), .wr_line_start(wr_line_start),
        .wr_data(wr_data), .wr_frame_end(wr_frame_end), .write_buffer(write_buffer),
        .data_push(data_push), .data_entry(data_entry), .data_level(data_level_core),
        .desc_push(desc_push), .desc_entry(desc_entry_core), .desc_level(desc_level_core),
        .ack_seen(frame_ack_core), .wr_frame_acked(wr_frame_acked), .wr_overflow(wr_overflow));

    async_fifo #(.WIDTH(97), .ADDR_BITS(9)) write_data_fifo (
        .wr_clk(core_clk), .wr_rst(!core_open), .wr_en(data_push), .wr_data(data_entry),
        .wr_full(unused_data_full), .wr_level(data_level_core),
        .rd_clk(mem_clk), .rd_rst(mem_discard), .rd_en(write_pop), .rd_data(write_entry),
        .rd_empty(unused_data_empty), .rd_level(write_level));

    async_fifo #(.WIDTH(24), .ADDR_BITS(7)) write_desc_fifo (
        .wr_clk(core_clk), .wr_rst(!core_open), .wr_en(desc_push), .wr_data(desc_entry_core),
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

    read_port reader (
        .clk(core_clk), .rst(core_rst), .open(core_open),
        .rd_req_valid(rd_req_valid), .rd_req_ready(rd_req_ready), .rd_req_buffer(rd_req_buffer),
        .rd_req_line(rd_req_line), .rd_req_words(rd_req_words), .rd_req_tag(rd_req_tag),
        .rd_data_valid(rd_data_valid), .rd_data_ready(rd_data_ready), .rd_data(rd_data),
        .rd_data_tag(rd_data_tag), .rd_data_last(rd_data_last),
        .request_push(request_push), .request_entry(request_entry_core), .request_full(request_full),
        .data_pop(read_pop), .data_entry(read_entry_core), .data_empty(read_empty));

    async_fifo #(.WIDTH(27), .ADDR_BITS(4)) request_fifo (
        .wr_clk(core_clk), .wr_rst(!core_open), .wr_en(request_push), .wr_data(request_entry_core),
        .wr_full(request_full), .wr_level(unused_request_level),
        .rd_clk(mem_clk), .rd_rst(mem_discard), .rd_en(request_pop), .rd_data(request_entry),
        .rd_empty(request_empty), .rd_level(unused_request_left));

    async_fifo #(.WIDTH(102), .ADDR_BITS(9)) read_data_fifo (
        .wr_clk(mem_clk), .wr_rst(!mem_open), .wr_en(read_push), .wr_data(read_entry),
        .wr_full(unused_read_full), .wr_level(unused_read_level),
        .rd_clk(core_clk), .rd_rst(!core_open), .rd_en(read_pop), .rd_data(read_entry_core),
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
    wire        dq_drive;
    wire [95:0] dq_in;

    sdram_ctrl #(
        .CLOCK_PS(CLOCK_PS), .T_RCD_PS(T_RCD_PS), .T_RP_PS(T_RP_PS), .T_RAS_PS(T_RAS_PS),
        .T_RC_PS(T_RC_PS), .T_RFC_PS(T_RFC_PS), .T_RRD_PS(T_RRD_PS), .T_WR_CYCLES(T_WR_CYCLES),
        .T_MRD_CYCLES(T_MRD_CYCLES), .REFRESH_PS(REFRESH_PS), .POWERUP_PS(POWERUP_PS),
        .CAS_LATENCY(CAS_LATENCY), .TURNAROUND_CYCLES(TURNAROUND_CYCLES),
        .READ_RETURN_CYCLES(READ_RETURN_CYCLES), .GRANT_BURSTS(GRANT_BURSTS), .WRITE_URGENT(WRITE_URGENT)
    ) controller (
        .clk(mem_clk), .rst(mem_rst), .open(mem_open), .ready(controller_ready), .idle(controller_idle),
        .write_entry(write_entry), .write_level(write_level), .write_pop(write_pop),
        .desc_entry(desc_entry), .desc_empty(desc_empty), .desc_pop(desc_pop),
        .request_entry(request_entry), .request_empty(request_empty), .request_pop(request_pop),
        .read_push(read_push), .read_entry(read_entry), .frame_ack(frame_ack_mem),
        .cke(cke), .cs_n(cs_n), .ras_n(ras_n), .cas_n(cas_n), .we_n(we_n), .ba(ba), .addr(addr),
        .dqm(dqm), .dq_out(dq_out), .dq_drive(dq_drive), .dq_in(dq_in));

    sdram_io #(.CLOCK_INVERT(CLOCK_INVERT), .CAPTURE_FALLING(CAPTURE_FALLING)) pins (
        .clk(mem_clk),
        .cke(cke), .cs_n(cs_n), .ras_n(ras_n), .cas_n(cas_n), .we_n(we_n), .ba(ba), .addr(addr),
        .dqm(dqm), .dq_out(dq_out), .dq_drive(dq_drive), .dq_in(dq_in),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_addr(sdram_addr),
        .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq));

endmodule
