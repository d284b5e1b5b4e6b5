// the sdram figures default to the worse of the -6A and -7E grades
module fstore_tb #(
    parameter real SDRAM_T_RCD = 18.0,
    parameter real SDRAM_T_RP = 18.0,
    parameter real SDRAM_T_RAS = 42.0
);

    localparam real PI = 3.14159265358979;

    localparam int LINE_CLOCKS = 1100;
    localparam int FRONT_PORCH_LINES = 4;
    localparam int FIRST_ROWS = 6;
    localparam int STEP = 12;

    // panel line of 680 link clocks at 60 MHz, and its frame of 1470 lines
    localparam real OUTPUT_LINE_NS = 680.0 / 0.060;
    localparam real OUTPUT_FRAME_NS = 1470.0 * 680.0 / 0.060;

    localparam int WRITE_FIFO_DEPTH = 512;
    localparam int WRITE_URGENT_LEVEL = 256;
    localparam int PEAK_WINDOW = 1417;

    // case settings
    string case_name = "quick";
    string figures_path = "";
    int    seed = 1;
    int    stall_percent = 3;
    real   lead_ns = 25000.0;
    int    frames_wanted = 2;
    int    geometry_active [3];
    int    geometry_pairs [3];
    int    geometry_total [3];
    int    trigger_frame = 1;
    int    trigger_line = 3;
    real   second_start_after = 212300.0;
    real   time_limit_ns = 2.0e6;

    // clocks, each with an offset and a slow drift
    reg core_clk = 1'b0;
    reg mem_clk = 1'b0;
    reg src_clk = 1'b0;
    reg core_rst = 1'b1;
    reg mem_rst = 1'b1;

    function automatic real half_period(input real mhz, input real offset_ppm, input real drift_ppm, input real drift_ns);
        real ppm;
        ppm = offset_ppm + drift_ppm * $sin(2.0 * PI * $realtime / drift_ns);
        return 500.0 / (mhz * (1.0 + 1.0e-6 * ppm));
    endfunction

    initial forever #(half_period(75.0, 20.0, 30.0, 1.3e6)) core_clk = ~core_clk;
    initial forever #(half_period(125.0, -15.0, 25.0, 0.9e6)) mem_clk = ~mem_clk;
    initial forever #(half_period(74.25, 10.0, 20.0, 1.7e6)) src_clk = ~src_clk;

    // device under test
    reg         wr_valid = 1'b0;
    reg         wr_frame_start = 1'b0;
    reg         wr_line_start = 1'b0;
    reg  [47:0] wr_data = 48'd0;
    reg         wr_frame_end = 1'b0;
    reg  [1:0]  write_buffer = 2'd0;
    wire        wr_frame_acked;
    wire        wr_overflow;
    reg         rd_req_valid = 1'b0;
    wire        rd_req_ready;
    reg  [1:0]  rd_req_buffer = 2'd0;
    reg  [10:0] rd_req_line = 11'd0;
    reg  [9:0]  rd_req_words = 10'd0;
    reg  [3:0]  rd_req_tag = 4'd0;
    wire        rd_data_valid;
    reg         rd_data_ready = 1'b0;
    wire [95:0] rd_data;
    wire [3:0]  rd_data_tag;
    wire        rd_data_last;
    wire        mem_ready;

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

    frame_store dut (
        .core_clk(core_clk), .core_rst(core_rst), .mem_clk(mem_clk), .mem_rst(mem_rst),
        .capture_clk(mem_clk), .capture_phase_step(), .capture_phase_direction(),
        .capture_fixed(1'b0), .track_arm(1'b0), .capture_status(), .capture_counts(),
        .capture_taps(), .capture_windows(), .capture_trained(), .capture_failed(),
        .capture_lane_fail(), .capture_bit_fail(), .memtest_request(1'b0), .memtest_finished(),
        .memtest_status(), .memtest_dq(), .memtest_address(), .memtest_fail_row(), .memtest_fail_column(),
        .wr_valid(wr_valid), .wr_frame_start(wr_frame_start), .wr_line_start(wr_line_start),
        .wr_data(wr_data), .wr_frame_end(wr_frame_end), .write_buffer(write_buffer),
        .wr_frame_acked(wr_frame_acked), .wr_overflow(wr_overflow),
        .rd_req_valid(rd_req_valid), .rd_req_ready(rd_req_ready), .rd_req_buffer(rd_req_buffer),
        .rd_req_line(rd_req_line), .rd_req_words(rd_req_words), .rd_req_tag(rd_req_tag),
        .rd_data_valid(rd_data_valid), .rd_data_ready(rd_data_ready), .rd_data(rd_data),
        .rd_data_tag(rd_data_tag), .rd_data_last(rd_data_last),
        .mem_ready(mem_ready),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba), .sdram_addr(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq));

    // six x16 devices, the first three on sdram_clk[0]
    int        device_errors [6];
    bit [31:0] device_fired [6];

    genvar device;
    generate
        for (device = 0; device < 6; device = device + 1) begin : sdram
            sdram_x16 #(
                .NAME($sformatf("sdram%0d", device)),
                .REPORT_COMMANDS(device == 0),
                .T_RCD(SDRAM_T_RCD),
                .T_RP(SDRAM_T_RP),
                .T_RAS(SDRAM_T_RAS)
            ) chip (
                .clk(sdram_clk[device / 3]),
                .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
                .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a),
                .dqm(sdram_dqm[2*device +: 2]),
                .dq(sdram_dq[16*device +: 16]),
                .reinit_arm(1'b0),
                .stuck_bits(16'd0), .stuck_value(1'b0), .short_bits(16'd0), .open_pins(15'd0), .absent(1'b0),
                .errors(device_errors[device]),
                .fired(device_fired[device])
            );
        end
    endgenerate

    // stored lane of one device, or -1 where nothing was written
    function automatic int stored_lane(input int which, input bit [23:0] address);
        case (which)
            0: return sdram[0].chip.memory.exists(address) ? int'(sdram[0].chip.memory[address]) : -1;
            1: return sdram[1].chip.memory.exists(address) ? int'(sdram[1].chip.memory[address]) : -1;
            2: return sdram[2].chip.memory.exists(address) ? int'(sdram[2].chip.memory[address]) : -1;
            3: return sdram[3].chip.memory.exists(address) ? int'(sdram[3].chip.memory[address]) : -1;
            4: return sdram[4].chip.memory.exists(address) ? int'(sdram[4].chip.memory[address]) : -1;
            default: return sdram[5].chip.memory.exists(address) ? int'(sdram[5].chip.memory[address]) : -1;
        endcase
    endfunction

    function automatic int stored_count(input int which);
        case (which)
            0: return sdram[0].chip.memory.num();
            1: return sdram[1].chip.memory.num();
            2: return sdram[2].chip.memory.num();
            3: return sdram[3].chip.memory.num();
            4: return sdram[4].chip.memory.num();
            default: return sdram[5].chip.memory.num();
        endcase
    endfunction

    // data
    function automatic bit [47:0] pair_value(input int frame, input int line, input int pair);
        bit [31:0] hash;
        hash = 32'h9E3779B9 ^ (32'(frame) * 32'd2246822519) ^ (32'(line) * 32'd3266489917) ^ (32'(pair) * 32'd668265263);
        hash = hash ^ (hash >> 15);
        hash = hash * 32'd2654435761;
        hash = hash ^ (hash >> 13);
        return {4'(frame), 11'(line), 10'(pair), hash[22:0]};
    endfunction

    // the upper half of a line's last word repeats its last pixel when the line has 2 mod 4 pixels
    function automatic bit [95:0] word_value(input int frame, input int line, input int word);
        bit [47:0] lower;
        lower = pair_value(frame, line, 2 * word);
        if (2 * word + 1 < line_pairs(frame))
            return {pair_value(frame, line, 2 * word + 1), lower};
        return {lower[47:24], lower[47:24], lower};
    endfunction

    function automatic bit [23:0] sdram_address(input int buffer, input int line, input int word);
        return {2'(line), 2'b00, 2'(buffer), 9'(line >> 2), 9'(word)};
    endfunction

    // the model's fill for a location never written
    function automatic bit [95:0] unwritten_value(input int buffer, input int line, input int word);
        bit [23:0] address;
        bit [15:0] lane;
        address = sdram_address(buffer, line, word);
        lane = 16'hDEAD ^ address[15:0];
        return {6{lane}};
    endfunction

    // nearest source row of output line y, (pos + 8) >> 4 with pos = step y + step / 2 - 8,
    // and the first output line whose window holds row r
    function automatic int nearest_row(input int y);
        return (STEP * y + STEP / 2) >>> 4;
    endfunction

    int first_need [2048];

    initial begin
        int y;
        y = 0;
        for (int row = 0; row < 2048; row++) begin
            while (nearest_row(y) + 2 < row)
                y++;
            first_need[row] = y;
        end
    end

    // results
    int    printed = 0;
    int    check_errors [string];
    bit    check_ran [string];

    task automatic fail(input string check, input string message);
        check_errors[check] = check_errors.exists(check) ? check_errors[check] + 1 : 1;
        if (printed < 40)
            $display("error at %0.3f us: %s: %s", $realtime / 1000.0, check, message);
        printed++;
    endtask

    // source timing in src_clk, handed to core_clk through a queue as the input FIFO does
    typedef struct packed {
        bit [1:0]  kind;
        bit [3:0]  frame;
        bit [10:0] line;
        bit [9:0]  pair;
    } source_entry_t;

    localparam bit [1:0] KIND_PAIR = 2'd0;
    localparam bit [1:0] KIND_LINE = 2'd1;
    localparam bit [1:0] KIND_FRAME = 2'd2;
    localparam bit [1:0] KIND_END = 2'd3;

    source_entry_t source_queue [$];
    bit source_running = 1'b0;
    bit source_stopped = 1'b0;
    bit reads_finished = 1'b0;
    int source_frame = 0;
    int source_line = 0;
    int source_clock = 0;
    int frames_ended = 0;
    int lines_started [int];
    int queue_peak = 0;

    function automatic int geometry_index(input int frame);
        return frame < 2 ? frame : 2;
    endfunction

    // a buffer never written is read with the last geometry
    function automatic int line_pairs(input int frame);
        return geometry_pairs[frame < 0 ? 2 : geometry_index(frame)];
    endfunction

    function automatic int line_words(input int frame);
        return (line_pairs(frame) + 1) / 2;
    endfunction

    always @(posedge src_clk) begin
        if (source_running) begin
            int active;
            int total;
            active = geometry_active[geometry_index(source_frame)];
            total = geometry_total[geometry_index(source_frame)];
            if (source_line < active && source_clock < line_pairs(source_frame)) begin
                source_entry_t entry;
                entry.kind = source_clock != 0 ? KIND_PAIR : source_line == 0 ? KIND_FRAME : KIND_LINE;
                entry.frame = 4'(source_frame);
                entry.line = 11'(source_line);
                entry.pair = 10'(source_clock);
                source_queue.push_back(entry);
                if (source_clock == line_pairs(source_frame) - 1)
                    lines_started[source_frame] = source_line + 1;
            end
            if (source_line == active + FRONT_PORCH_LINES && source_clock == 0) begin
                source_entry_t entry;
                entry.kind = KIND_END;
                entry.frame = 4'(source_frame);
                entry.line = 11'(source_line);
                entry.pair = 10'd0;
                source_queue.push_back(entry);
            end

            source_clock++;
            if (source_clock == LINE_CLOCKS) begin
                source_clock = 0;
                source_line++;
                if (source_line == total) begin
                    source_line = 0;
                    source_frame++;
                end
                // stop at a line end once the reads are done and the wanted frames are in
                if (reads_finished && source_frame >= frames_wanted) begin
                    source_running = 1'b0;
                    source_stopped = 1'b1;
                end
            end
        end
    end

    // SDRAM command bus, sampled half a cycle after its launch
    longint mem_cycles = 0;
    longint bus_words = 0;
    longint bus_read_words = 0;
    longint bus_write_words = 0;
    longint activates = 0;
    longint refreshes = 0;
    longint same_bank_switches = 0;
    longint turnarounds = 0;
    longint refresh_gap_max = 0;
    longint last_refresh = -1;
    bit     counting = 1'b0;
    int     write_beats_left = 0;
    int     read_beats_left = 0;
    int     bank_direction [4] = '{-1, -1, -1, -1};
    bit     bank_reopened [4];
    int     bus_direction = -1;
    longint act_cycle [4] = '{-1000, -1000, -1000, -1000};
    longint pre_cycle [4] = '{-1000, -1000, -1000, -1000};
    longint write_end_cycle [4] = '{-1000, -1000, -1000, -1000};
    bit     bank_open [4];
    longint ref_cycle = -1000;
    int     spacing [string];
    int     mode_latency = -1;
    bit     window_words [PEAK_WINDOW];
    int     window_sum = 0;
    int     window_peak = 0;
    real    window_peak_time = 0.0;

    task automatic spaced(input string name, input longint cycles);
        if (!spacing.exists(name) || cycles < longint'(spacing[name]))
            spacing[name] = int'(cycles);
    endtask

    always @(negedge mem_clk) begin
        bit moved;
        int bank;
        mem_cycles++;
        moved = 1'b0;
        bank = int'(sdram_ba);

        if (write_beats_left != 0) begin
            if (sdram_dqm != 12'hfff) begin
                bus_words++;
                bus_write_words++;
                moved = 1'b1;
            end
            write_beats_left--;
        end
        if (read_beats_left != 0) begin
            moved = 1'b1;
            read_beats_left--;
        end

        if (sdram_cke && !sdram_cs_n) begin
            case ({sdram_ras_n, sdram_cas_n, sdram_we_n})
                3'b011: begin
                    activates++;
                    bank_reopened[bank] = 1'b1;
                    if (counting) begin
                        spaced("PRE to ACT, same bank (tRP)", mem_cycles - pre_cycle[bank]);
                        spaced("ACT to ACT, same bank (tRC)", mem_cycles - act_cycle[bank]);
                        spaced("REF to ACT (tRFC)", mem_cycles - ref_cycle);
                    end
                    act_cycle[bank] = mem_cycles;
                    bank_open[bank] = 1'b1;
                end
                3'b010: begin
                    for (int index = 0; index < 4; index++) begin
                        if (bank_open[index] && (sdram_a[10] || index == bank)) begin
                            if (counting) begin
                                spaced("ACT to PRE (tRAS)", mem_cycles - act_cycle[index]);
                                spaced("last write beat to PRE (tWR)", mem_cycles - write_end_cycle[index]);
                            end
                            pre_cycle[index] = mem_cycles;
                            bank_open[index] = 1'b0;
                        end
                    end
                end
                3'b000: mode_latency = int'(sdram_a[6:4]);
                3'b101, 3'b100: begin
                    int direction;
                    direction = sdram_we_n ? 0 : 1;
                    if (counting)
                        spaced("ACT to READ or WRITE (tRCD)", mem_cycles - act_cycle[bank]);
                    if (direction == 1)
                        write_end_cycle[bank] = mem_cycles + 7;
                    if (bank_reopened[bank] && bank_direction[bank] >= 0 && bank_direction[bank] != direction)
                        same_bank_switches++;
                    if (bus_direction >= 0 && bus_direction != direction)
                        turnarounds++;
                    bank_reopened[bank] = 1'b0;
                    bank_direction[bank] = direction;
                    bus_direction = direction;
                    write_beats_left = 0;
                    read_beats_left = 0;
                    if (direction == 0) begin
                        bus_words += 8;
                        bus_read_words += 8;
                        read_beats_left = 7;
                        moved = 1'b1;
                    end else begin
                        write_beats_left = 7;
                        if (sdram_dqm != 12'hfff) begin
                            bus_words++;
                            bus_write_words++;
                            moved = 1'b1;
                        end
                    end
                end
                3'b001: begin
                    if (counting)
                        for (int index = 0; index < 4; index++)
                            spaced("PRE to REF (tRP)", mem_cycles - pre_cycle[index]);
                    ref_cycle = mem_cycles;
                    if (counting) begin
                        refreshes++;
                        if (last_refresh >= 0 && mem_cycles - last_refresh > refresh_gap_max)
                            refresh_gap_max = mem_cycles - last_refresh;
                        last_refresh = mem_cycles;
                    end
                end
                default: ;
            endcase
        end

        // busy cycles over one output line
        window_sum -= window_words[mem_cycles % PEAK_WINDOW] ? 1 : 0;
        window_words[mem_cycles % PEAK_WINDOW] = moved;
        if (moved)
            window_sum++;
        if (counting && window_sum > window_peak) begin
            window_peak = window_sum;
            window_peak_time = $realtime;
        end
    end

    // figures over a source frame and over each output frame start
    typedef struct {
        longint cycles;
        longint words;
        longint read_words;
        longint write_words;
        longint refreshes;
        longint switches;
    } counters_t;

    counters_t frame_counters [int];

    function automatic counters_t counters_now();
        counters_t now;
        now.cycles = mem_cycles;
        now.words = bus_words;
        now.read_words = bus_read_words;
        now.write_words = bus_write_words;
        now.refreshes = refreshes;
        now.switches = same_bank_switches;
        return now;
    endfunction

    task automatic snapshot_frame(input int frame);
        frame_counters[frame] = counters_now();
    endtask

    // buffer rule, applied by the testbench in place of the buffer manager
    int latest = -1;
    int read_buffer = 2;
    int buffer_frame [3] = '{-1, -1, -1};
    int frame_buffer [int];
    int writing_frame = -1;
    int acks = 0;
    bit ended_frames [int];
    bit acked_frames [int];

    // every word of a frame must be in the SDRAM when its acknowledge arrives
    task automatic check_frame_stored(input int frame);
        int missing;
        int first_line;
        int first_word;
        missing = 0;
        for (int line = 0; line < lines_started[frame]; line++)
            for (int word = 0; word < line_words(frame); word++) begin
                bit [95:0] expected;
                bit [23:0] address;
                expected = word_value(frame, line, word);
                address = sdram_address(frame_buffer[frame], line, word);
                for (int lane = 0; lane < 6; lane++)
                    if (stored_lane(lane, address) != int'(expected[16*lane +: 16])) begin
                        if (missing == 0) begin
                            first_line = line;
                            first_word = word;
                        end
                        missing++;
                    end
            end
        if (missing != 0)
            fail("write_ack", $sformatf("frame %0d acknowledged with %0d lanes not yet stored, the first at line %0d word %0d",
                 frame, missing, first_line, first_word));
    endtask

    // write stream in core_clk
    bit  start_output_frame = 1'b0;

    always @(posedge core_clk) begin
        wr_valid <= 1'b0;
        wr_frame_start <= 1'b0;
        wr_line_start <= 1'b0;
        wr_frame_end <= 1'b0;
        if (source_queue.size() > queue_peak)
            queue_peak = source_queue.size();
        if (source_queue.size() != 0) begin
            source_entry_t entry;
            entry = source_queue.pop_front();
            if (entry.kind == KIND_END) begin
                wr_frame_end <= 1'b1;
                frames_ended++;
                ended_frames[int'(entry.frame)] = 1'b1;
            end else begin
                wr_valid <= 1'b1;
                wr_frame_start <= entry.kind == KIND_FRAME;
                wr_line_start <= entry.kind == KIND_LINE;
                wr_data <= pair_value(int'(entry.frame), int'(entry.line), int'(entry.pair));
                if (entry.kind == KIND_FRAME) begin
                    writing_frame = int'(entry.frame);
                    frame_buffer[writing_frame] = int'(write_buffer);
                    if (int'(write_buffer) == read_buffer)
                        fail("write_ack", $sformatf("frame %0d written into buffer %0d on display", writing_frame, read_buffer));
                    snapshot_frame(writing_frame);
                end
                // the first output frame starts in the cycle of a line start
                if (entry.kind != KIND_PAIR && int'(entry.frame) == trigger_frame && int'(entry.line) == trigger_line) begin
                    start_output_frame = 1'b1;
                end
            end
        end

        if (wr_frame_acked) begin
            acks++;
            if (writing_frame < 0 || acked_frames.exists(writing_frame) || !ended_frames.exists(writing_frame))
                fail("write_ack", $sformatf("acknowledge with frame %0d not ended or acknowledged before", writing_frame));
            else begin
                acked_frames[writing_frame] = 1'b1;
                check_frame_stored(writing_frame);
                latest = frame_buffer[writing_frame];
                buffer_frame[latest] = writing_frame;
                write_buffer <= 2'(3 - latest - read_buffer);
            end
        end
    end

    // line requests and read words
    typedef struct {
        int  buffer;
        int  line;
        int  tag;
        int  output_frame;
        int  source_frame;
        bit  first_rows;
        real wanted;
        real deadline;
        int  words;
        int  line_words;
    } request_t;

    request_t waiting [$];
    request_t outstanding [$];
    int  next_tag = 0;

    int  output_frames = 0;
    int  output_frames_wanted = 2;
    bit  output_active = 1'b0;
    real output_start = 0.0;
    int  output_buffer = 0;
    int  output_source_frame = -1;
    int  output_lines = 0;
    int  output_y = 0;
    int  next_row = 0;
    real second_start = -1.0;

    // figures
    int  lines_read = 0;
    int  lines_requested = 0;
    int  words_read = 0;
    real max_first_latency [2] = '{0.0, 0.0};
    real max_last_latency [2] = '{0.0, 0.0};
    real min_slack = 1.0e30;
    int  min_slack_line = -1;
    real burst_done [int];

    // A row is due when the first output line whose window holds it starts. Output line y
    // starts lead_ns plus y panel lines after the output frame start, so a row requested
    // at the start of a line has one line period, and the first three rows have the lead.
    task automatic queue_request(input int row, input bit first_rows);
        request_t request;
        request.buffer = output_buffer;
        request.line = row;
        request.tag = next_tag;
        request.output_frame = output_frames - 1;
        request.source_frame = output_source_frame;
        request.first_rows = first_rows;
        request.wanted = $realtime;
        request.deadline = output_start + lead_ns + real'(first_need[row]) * OUTPUT_LINE_NS;
        request.words = 0;
        request.line_words = line_words(output_source_frame);
        next_tag = (next_tag + 1) % 16;
        lines_requested++;
        waiting.push_back(request);
    endtask

    function automatic bit [95:0] expected_word(input request_t request, input int word);
        if (request.source_frame < 0)
            return unwritten_value(request.buffer, request.line, word);
        return word_value(request.source_frame, request.line, word);
    endfunction

    always @(posedge core_clk) begin
        // handshakes of the previous cycle
        if (rd_req_valid && rd_req_ready) begin
            outstanding.push_back(waiting.pop_front());
        end

        if (rd_data_valid && rd_data_ready) begin
            if (outstanding.size() == 0) begin
                fail("read_lines", $sformatf("word with tag %0d and no request outstanding", rd_data_tag));
            end else begin
                request_t request;
                bit [95:0] expected;
                request = outstanding[0];
                expected = expected_word(request, request.words);
                if (int'(rd_data_tag) != request.tag)
                    fail("read_lines", $sformatf("buffer %0d line %0d word %0d: tag %0d, expected %0d",
                         request.buffer, request.line, request.words, rd_data_tag, request.tag));
                if (rd_data !== expected)
                    fail("read_lines", $sformatf("buffer %0d line %0d word %0d: read %h, expected %h",
                         request.buffer, request.line, request.words, rd_data, expected));
                if (rd_data_last != (request.words == request.line_words - 1))
                    fail("read_lines", $sformatf("buffer %0d line %0d word %0d: last flag %0d",
                         request.buffer, request.line, request.words, rd_data_last));
                if (request.words == 0) begin
                    if ($realtime - request.wanted > max_first_latency[request.first_rows])
                        max_first_latency[request.first_rows] = $realtime - request.wanted;
                end
                request.words++;
                words_read++;
                if (request.words == request.line_words) begin
                    real slack;
                    lines_read++;
                    if ($realtime - request.wanted > max_last_latency[request.first_rows])
                        max_last_latency[request.first_rows] = $realtime - request.wanted;
                    slack = request.deadline - $realtime;
                    if (slack < min_slack) begin
                        min_slack = slack;
                        min_slack_line = request.line;
                    end
                    if (slack < 0.0) begin
                        fail("read_deadline", $sformatf("output frame %0d line %0d complete %0.3f us after its deadline",
                             request.output_frame, request.line, -slack / 1000.0));
                    end
                    if (request.first_rows)
                        burst_done[request.output_frame] = $realtime - output_start;
                    void'(outstanding.pop_front());
                end else begin
                    outstanding[0] = request;
                end
            end
        end

        // output frame starts
        if (start_output_frame || (second_start > 0.0 && $realtime >= second_start && output_frames < output_frames_wanted)) begin
            if (output_active || outstanding.size() != 0 || waiting.size() != 0)
                fail("read_lines", "output frame start with the previous frame's lines unfinished");
            if (start_output_frame)
                second_start = $realtime + second_start_after;
            start_output_frame = 1'b0;
            if (latest >= 0 && latest != read_buffer)
                read_buffer = latest;
            output_buffer = read_buffer;
            output_source_frame = buffer_frame[read_buffer];
            output_lines = output_source_frame < 0 ? geometry_active[2] : geometry_active[geometry_index(output_source_frame)];
            output_start = $realtime;
            output_active = 1'b1;
            output_frames++;
            output_y = 0;
            next_row = 0;
            $display("output frame %0d starts at %0.3f us, source frame %0d line %0d clock %0d, buffer %0d (frame %0d)",
                     output_frames - 1, $realtime / 1000.0, source_frame, source_line, source_clock, output_buffer, output_source_frame);
            while (next_row < FIRST_ROWS && next_row < output_lines) begin
                queue_request(next_row, 1'b1);
                next_row++;
            end
        end

        // one row a line after the first, as the window advances
        if (output_active && $realtime >= output_start + lead_ns + real'(output_y) * OUTPUT_LINE_NS) begin
            int target;
            target = nearest_row(output_y) + 3;
            if (target > output_lines - 1)
                target = output_lines - 1;
            while (next_row <= target) begin
                queue_request(next_row, 1'b0);
                next_row++;
            end
            output_y++;
        end
        if (output_active && next_row == output_lines && waiting.size() == 0 && outstanding.size() == 0) begin
            output_active = 1'b0;
            if (output_frames == output_frames_wanted)
                reads_finished = 1'b1;
        end

        // request and drain
        rd_req_valid <= waiting.size() != 0;
        if (waiting.size() != 0) begin
            rd_req_buffer <= 2'(waiting[0].buffer);
            rd_req_line <= 11'(waiting[0].line);
            rd_req_words <= 10'(waiting[0].line_words);
            rd_req_tag <= 4'(waiting[0].tag);
        end
        rd_data_ready <= ($urandom % 100) >= stall_percent;
    end

    // write FIFO watch
    int  fifo_peak_core = 0;
    int  fifo_peak_mem = 0;
    real fifo_peak_time = 0.0;

    always @(posedge core_clk) begin
        if (int'(dut.write_data_fifo.wr_level) > fifo_peak_core) begin
            fifo_peak_core = int'(dut.write_data_fifo.wr_level);
            fifo_peak_time = $realtime;
        end
        if (dut.write_data_fifo.wr_en && dut.write_data_fifo.wr_full)
            fail("write_overflow", "word pushed into the full write data FIFO");
        if (dut.write_desc_fifo.wr_en && dut.write_desc_fifo.wr_full)
            fail("write_overflow", "descriptor pushed into the full descriptor FIFO");
        if (dut.request_fifo.wr_en && dut.request_fifo.wr_full)
            fail("read_lines", "request pushed into the full request FIFO");
        if (wr_overflow)
            fail("write_overflow", $sformatf("wr_overflow with the write data FIFO at %0d words", dut.write_data_fifo.wr_level));
    end

    // longest wait of a queued write group for a WRITE on the pins, and
    // cycles above the controller's urgent level
    int     write_wait = 0;
    int     write_wait_max = 0;
    real    write_wait_time = 0.0;
    longint urgent_cycles = 0;

    always @(negedge mem_clk) begin
        if ((sdram_cke && !sdram_cs_n && {sdram_ras_n, sdram_cas_n, sdram_we_n} == 3'b100)
                || dut.write_desc_fifo.rd_empty)
            write_wait = 0;
        else
            write_wait++;
        if (write_wait > write_wait_max) begin
            write_wait_max = write_wait;
            write_wait_time = $realtime;
        end
        if (int'(dut.write_data_fifo.rd_level) > WRITE_URGENT_LEVEL)
            urgent_cycles++;
    end

    always @(posedge mem_clk) begin
        if (int'(dut.write_data_fifo.rd_level) > fifo_peak_mem)
            fifo_peak_mem = int'(dut.write_data_fifo.rd_level);
        if (dut.read_data_fifo.wr_en && dut.read_data_fifo.wr_full)
            fail("read_lines", "word pushed into the full read data FIFO");
    end

    // figures
    task automatic figure(input int file, input string name, input string value);
        $display("  %-44s %s", name, value);
        if (file != 0)
            $fdisplay(file, "%-44s %s", name, value);
    endtask

    task automatic report_figures();
        int file;
        counters_t start;
        counters_t finish;
        int frame;
        string span;
        file = 0;
        if (figures_path != "")
            file = $fopen(figures_path, "w");
        if (figures_path != "" && file == 0)
            fail("figures", $sformatf("cannot write %s", figures_path));

        // one whole source frame if there is one, else the whole run after the first frame start
        frame = frame_counters.exists(2) ? 1 : 0;
        start = frame_counters[frame];
        if (frame_counters.exists(frame + 1) && geometry_total[geometry_index(frame)] >= 1125) begin
            finish = frame_counters[frame + 1];
            span = $sformatf("source frame %0d", frame);
        end else begin
            finish = counters_now();
            span = "run after the first source frame start";
        end

        $display("figures (%s)", case_name);
        if (file != 0)
            $fdisplay(file, "case %s", case_name);
        figure(file, "efficiency window", span);
        figure(file, "window length", $sformatf("%0d mem_clk cycles", finish.cycles - start.cycles));
        figure(file, "SDRAM efficiency (words / clocks)", $sformatf("%0.1f%% (%0d read + %0d written)",
               100.0 * real'(finish.words - start.words) / real'(finish.cycles - start.cycles),
               finish.read_words - start.read_words, finish.write_words - start.write_words));
        figure(file, "peak efficiency over one output line", $sformatf("%0.1f%% (%0d of %0d cycles, ending at %0.3f us)",
               100.0 * real'(window_peak) / real'(PEAK_WINDOW), window_peak, PEAK_WINDOW, window_peak_time / 1000.0));
        figure(file, "write FIFO high-water mark, core side", $sformatf("%0d of %0d words at %0.3f us",
               fifo_peak_core, WRITE_FIFO_DEPTH, fifo_peak_time / 1000.0));
        figure(file, "write FIFO high-water mark, memory side", $sformatf("%0d of %0d words", fifo_peak_mem, WRITE_FIFO_DEPTH));
        figure(file, "longest wait of a queued write group", $sformatf("%0d mem_clk cycles, ending at %0.3f us",
               write_wait_max, write_wait_time / 1000.0));
        figure(file, "cycles above the write-urgent level", $sformatf("%0d", urgent_cycles));
        figure(file, "read latency to first word, max", $sformatf("%0.2f us frame-start rows, %0.2f us later rows",
               max_first_latency[1] / 1000.0, max_first_latency[0] / 1000.0));
        figure(file, "read latency to last word, max", $sformatf("%0.2f us frame-start rows, %0.2f us later rows",
               max_last_latency[1] / 1000.0, max_last_latency[0] / 1000.0));
        foreach (burst_done[index])
            figure(file, $sformatf("frame-start rows done, output frame %0d", index),
                   $sformatf("%0.2f us after the start", burst_done[index] / 1000.0));
        figure(file, "smallest deadline slack", min_slack_line < 0 ? "no line read" :
               $sformatf("%0.2f us (row %0d)", min_slack / 1000.0, min_slack_line));
        figure(file, "same-bank read/write switches", $sformatf("%0d in the window, %0d in the run",
               finish.switches - start.switches, same_bank_switches));
        figure(file, "bus read/write turnarounds, run", $sformatf("%0d", turnarounds));
        figure(file, "refreshes", $sformatf("%0d in the window, %0d in the run, longest gap %0d cycles",
               finish.refreshes - start.refreshes, refreshes, refresh_gap_max));
        figure(file, "mode register CAS latency", $sformatf("%0d", mode_latency));
        foreach (spacing[name])
            figure(file, $sformatf("min %s", name), $sformatf("%0d cycles", spacing[name]));
        figure(file, "lines read", $sformatf("%0d (%0d words)", lines_read, words_read));
        figure(file, "source frames ended, acknowledged", $sformatf("%0d, %0d", frames_ended, acks));
        figure(file, "input queue peak", $sformatf("%0d pairs", queue_peak));
        if (file != 0)
            $fclose(file);
    endtask

    // contents of the SDRAM against every word written
    int checked_words = 0;

    task automatic check_contents();
        int expected_entries;
        int mismatches;
        int owner [int];
        int written_words [int];

        // the last frame written into each line of each buffer, and the most
        // words that any frame wrote there
        foreach (frame_buffer[frame])
            for (int line = 0; line < (lines_started.exists(frame) ? lines_started[frame] : 0); line++) begin
                int key;
                key = frame_buffer[frame] * 2048 + line;
                owner[key] = frame;
                if (!written_words.exists(key) || written_words[key] < line_words(frame))
                    written_words[key] = line_words(frame);
            end

        expected_entries = 0;
        mismatches = 0;
        foreach (owner[key]) begin
            int buffer;
            int line;
            int frame;
            buffer = key / 2048;
            line = key % 2048;
            frame = owner[key];
            expected_entries += written_words[key] - line_words(frame);
            for (int word = 0; word < line_words(frame); word++) begin
                bit [23:0] address;
                bit [95:0] expected;
                address = sdram_address(buffer, line, word);
                expected = word_value(frame, line, word);
                expected_entries++;
                for (int lane = 0; lane < 6; lane++) begin
                    int stored;
                    stored = stored_lane(lane, address);
                    if (stored != int'(expected[16*lane +: 16])) begin
                        mismatches++;
                        if (mismatches <= 10)
                            fail("write_contents", $sformatf("frame %0d buffer %0d line %0d word %0d device %0d: stored %0s, written %04h",
                                 frame, buffer, line, word, lane,
                                 stored < 0 ? "nothing" : $sformatf("%04h", stored), expected[16*lane +: 16]));
                    end
                end
                checked_words++;
            end
        end
        if (mismatches > 10)
            fail("write_contents", $sformatf("%0d lane mismatches in all", mismatches));
        // the read capture pattern: buffer 3, lines 0 to 3 (one row per bank), words 0 to 7
        for (int lane = 0; lane < 6; lane++) begin
            int pattern_missing;
            pattern_missing = 0;
            for (int line = 0; line < 4; line++)
                for (int word = 0; word < 8; word++)
                    if (stored_lane(lane, sdram_address(3, line, word)) < 0)
                        pattern_missing++;
            if (pattern_missing != 0)
                fail("write_contents", $sformatf("device %0d lacks %0d words of the training pattern", lane, pattern_missing));
            if (stored_count(lane) != expected_entries + 32)
                fail("write_contents", $sformatf("device %0d holds %0d locations, %0d frame words and 32 pattern words were written",
                     lane, stored_count(lane), expected_entries));
        end
    endtask

    // sequence
    initial begin
        int errors_total;
        bit [31:0] fired;
        string names [$];

        names = '{"mem_ready", "time_limit", "write_overflow", "write_ack", "write_contents",
                  "read_lines", "read_deadline", "sdram_timing", "figures"};

        void'($value$plusargs("case=%s", case_name));
        void'($value$plusargs("figures=%s", figures_path));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("stall=%d", stall_percent));
        void'($urandom(seed));

        if (case_name == "full") begin
            geometry_active = '{1080, 1080, 1080};
            geometry_pairs = '{960, 960, 960};
            geometry_total = '{1125, 1125, 1125};
            frames_wanted = 2;
            trigger_frame = 0;
            trigger_line = 100;
            second_start_after = OUTPUT_FRAME_NS;
            time_limit_ns = 40.0e6;
        end else if (case_name == "quick") begin
            geometry_active = '{12, 32, 12};
            geometry_pairs = '{683, 960, 683};
            geometry_total = '{20, 40, 20};
            frames_wanted = 2;
            trigger_frame = 1;
            trigger_line = 3;
            second_start_after = 212300.0;
            time_limit_ns = 2.0e6;
        end else begin
            $display("unknown case %s", case_name);
            $finish;
        end

        // resets, then SDRAM initialization
        #100.0;
        @(posedge mem_clk) mem_rst <= 1'b0;
        @(posedge core_clk) core_rst <= 1'b0;
        fork
            begin
                wait (mem_ready);
            end
            begin
                #400000.0;
            end
        join_any
        if (!mem_ready) begin
            fail("mem_ready", "mem_ready not high 400 us after reset");
        end else begin
            $display("mem_ready at %0.3f us", $realtime / 1000.0);
            #2000.0;
            counting = 1'b1;
            @(posedge src_clk) source_running = 1'b1;
            fork
                wait (source_stopped);
                begin
                    #(time_limit_ns);
                    fail("time_limit", $sformatf("run not finished after %0.1f ms", time_limit_ns / 1.0e6));
                end
            join_any
            // let the write FIFO drain
            #50000.0;
            if (dut.write_data_fifo.rd_level != 0)
                fail("write_contents", $sformatf("write data FIFO still holds %0d words", dut.write_data_fifo.rd_level));
            if (acks != frames_ended)
                fail("write_ack", $sformatf("%0d frames ended, %0d acknowledged", frames_ended, acks));
            if (output_frames != output_frames_wanted || output_active)
                fail("read_lines", $sformatf("%0d of %0d output frames finished", output_frames - (output_active ? 1 : 0), output_frames_wanted));
            check_contents();
            if (checked_words == 0)
                fail("write_contents", "no word was written");
            foreach (outstanding[index])
                fail("read_deadline", $sformatf("output frame %0d line %0d never complete, due at %0.3f us",
                     outstanding[index].output_frame, outstanding[index].line, outstanding[index].deadline / 1000.0));
            foreach (waiting[index])
                fail("read_deadline", $sformatf("output frame %0d line %0d never taken, due at %0.3f us",
                     waiting[index].output_frame, waiting[index].line, waiting[index].deadline / 1000.0));
            if (lines_read == 0 || lines_read != lines_requested)
                fail("read_lines", $sformatf("%0d lines requested, %0d read", lines_requested, lines_read));
            if (activates == 0)
                fail("sdram_timing", "no command seen on the SDRAM bus");
            foreach (names[index])
                check_ran[names[index]] = 1'b1;
        end

        errors_total = 0;
        fired = 32'd0;
        for (int lane = 0; lane < 6; lane++) begin
            errors_total += device_errors[lane];
            fired |= device_fired[lane];
        end
        if (errors_total != 0)
            fail("sdram_timing", $sformatf("%0d model errors, checks fired %08h", errors_total, fired));

        report_figures();

        foreach (names[index]) begin
            if (check_errors.exists(names[index]))
                $display("FAIL %s (%0d reports)", names[index], check_errors[names[index]]);
            else if (!check_ran.exists(names[index]))
                $display("FAIL %s (not run)", names[index]);
            else
                $display("PASS %s", names[index]);
        end
        $display("checked %0d stored words, %0d read lines", checked_words, lines_read);
        $finish;
    end

endmodule
