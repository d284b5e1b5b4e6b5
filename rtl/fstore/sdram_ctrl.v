module sdram_ctrl #(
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
    parameter LATENCY_LIMIT = 16,
    parameter GRANT_BURSTS = 8
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         open,
    input  wire         open_next,
    output reg          ready = 1'b0,
    output wire         idle,

    // training port: one burst, taken between runs, of the pattern or, in
    // test mode, of test_word in the first beat with the others masked.
    // test_word is 0 outside a test.
    input  wire         train_valid,
    input  wire         train_write,
    input  wire [1:0]   train_bank,
    input  wire [12:0]  train_row,
    input  wire [8:0]   train_column,
    input  wire         test_mode,
    input  wire [95:0]  test_word,
    output reg          train_taken = 1'b0,
    output reg          train_read_issued = 1'b0,
    output reg          train_write_issued = 1'b0,
    input  wire         hold_reads,
    output reg          reads_drained = 1'b0,
    output reg          reads_waiting = 1'b0,
    input  wire [3:0]   read_latency,

    input  wire [95:0]  write_entry,
    input  wire [9:0]   write_level,
    output wire         write_pop,
    input  wire [23:0]  desc_entry,
    input  wire         desc_empty,
    output wire         desc_pop,
    input  wire [26:0]  request_entry,
    input  wire         request_empty,
    output wire         request_pop,
    output reg          read_push = 1'b0,
    output reg  [101:0] read_entry = 102'd0,
    output reg          frame_ack = 1'b0,

    output reg          cke = 1'b0,
    output reg          cs_n = 1'b1,
    output reg          ras_n = 1'b1,
    output reg          cas_n = 1'b1,
    output reg          we_n = 1'b1,
    output reg  [1:0]   ba = 2'd0,
    output reg  [12:0]  addr = 13'd0,
    output reg  [11:0]  dqm = 12'hfff,
    output reg  [95:0]  dq_out = 96'd0,
    output wire [11:0]  dq_release,
    input  wire [95:0]  dq_in
);

    // cycle counts, rounded up
    localparam RCD = (T_RCD_PS + CLOCK_PS - 1) / CLOCK_PS;
    localparam RP  = (T_RP_PS + CLOCK_PS - 1) / CLOCK_PS;
    localparam RAS = (T_RAS_PS + CLOCK_PS - 1) / CLOCK_PS;
    localparam RC  = (T_RC_PS + CLOCK_PS - 1) / CLOCK_PS;
    localparam RFC = (T_RFC_PS + CLOCK_PS - 1) / CLOCK_PS;
    localparam RRD = (T_RRD_PS + CLOCK_PS - 1) / CLOCK_PS;
    localparam POWERUP = (POWERUP_PS + CLOCK_PS - 1) / CLOCK_PS;
    localparam REFRESH_INTERVAL = REFRESH_PS / CLOCK_PS;
    localparam BL = 8;

    // cycles that a command blocks the next one, counted after its own cycle
    localparam [5:0] WAIT_RCD      = RCD[5:0] - 6'd1;
    localparam [5:0] WAIT_RP       = RP[5:0] - 6'd1;
    localparam [5:0] WAIT_RAS      = RAS[5:0] - 6'd1;
    localparam [5:0] WAIT_RC       = RC[5:0] - 6'd1;
    localparam [5:0] WAIT_RFC      = RFC[5:0] - 6'd1;
    localparam [5:0] WAIT_RRD      = RRD[5:0] - 6'd1;
    localparam [5:0] WAIT_BURST    = BL[5:0] - 6'd1;
    localparam [5:0] WRITE_TO_PRE  = BL[5:0] + T_WR_CYCLES[5:0] - 6'd2;
    localparam [5:0] READ_TO_WRITE = CAS_LATENCY[5:0] + BL[5:0] + TURNAROUND_CYCLES[5:0] - 6'd1;

    // read_latency counts from the cycle in which a read burst issues to the
    // cycle in which dq_in holds its first word, as found by training
    localparam RETURN_DELAY = LATENCY_LIMIT;

    localparam [2:0] CMD_NOP       = 3'b111;

    // burst length 8, sequential, programmed write bursts
    localparam [12:0] MODE_WORD = {3'b000, 1'b0, 2'b00, CAS_LATENCY[2:0], 1'b0, 3'b011};

    localparam INIT_BITS = $clog2(POWERUP + 1);
    localparam REFRESH_BITS = $clog2(REFRESH_INTERVAL + 1);

    // initialization
    reg [2:0] init_step = 3'd0;
    reg [INIT_BITS-1:0] init_timer = POWERUP[INIT_BITS-1:0];
    wire [INIT_BITS-1:0] init_next;
    reg init_zero = 1'b0;

    // refresh
    reg [REFRESH_BITS-1:0] refresh_timer = REFRESH_INTERVAL[REFRESH_BITS-1:0];
    reg [2:0] refresh_due = 3'd0;

    // bank state
    reg [3:0]  bank_open = 4'd0;
    reg [12:0] bank_row [0:3];
    wire [3:0] unused_rcd_done;
    wire [3:0] unused_rp_done;
    wire [3:0] unused_ras_done;
    wire [3:0] unused_rc_done;
    wire [3:0] unused_burst_done;
    wire [3:0] rcd_ending;
    wire [3:0] rp_ending;
    wire [3:0] ras_ending;
    wire [3:0] rc_ending;
    wire [3:0] burst_ending;
    wire unused_rrd_done;
    wire unused_rfc_done;
    wire read_done;
    wire write_done;
    wire rrd_ending;
    wire rfc_ending;
    wire unused_read_ending;
    wire unused_write_ending;

    // next operation
    reg        head_valid = 1'b0;
    reg        head_refresh = 1'b0;
    reg        head_write = 1'b0;
    reg        head_train = 1'b0;
    reg [1:0]  head_bank = 2'd0;
    reg [12:0] head_row = 13'd0;
    reg [8:0]  head_column = 9'd0;
    reg [3:0]  head_count = 4'd0;
    reg [3:0]  head_tag = 4'd0;
    reg        head_epoch = 1'b0;
    reg        head_last = 1'b0;
    reg        head_known = 1'b0;
    reg        head_ready = 1'b0;
    reg        head_open = 1'b0;
    reg        head_hit = 1'b0;
    reg [3:0]  row_match = 4'd0;
    reg [3:0]  train_row_match = 4'd0;
    reg [3:0]  desc_row_match = 4'd0;
    reg [3:0]  request_row_match = 4'd0;
    reg        head_activate_ready = 1'b0;
    reg        head_precharge_ready = 1'b0;
    reg        head_access_ready = 1'b0;
    reg        head_issued = 1'b0;
    reg        stock_ok = 1'b0;

    // choice of the next operation
    reg        chosen = 1'b0;
    reg        chosen_marker = 1'b0;
    reg        chosen_refresh = 1'b0;
    reg        chosen_write = 1'b0;
    reg        chosen_read = 1'b0;
    reg        chosen_train = 1'b0;
    reg        chosen_continues = 1'b0;
    reg        chosen_pop = 1'b0;

    // current grant
    reg        write_room = 1'b0;
    reg        read_room = 1'b0;
    reg [3:0]  grant_bursts = 4'd0;
    reg [1:0]  grant_bank = 2'd0;

    // current read request
    reg        request_active = 1'b0;
    reg        request_new = 1'b0;
    reg [1:0]  request_bank = 2'd0;
    reg [12:0] request_row = 13'd0;
    reg [8:0]  request_column = 9'd0;
    reg [9:0]  request_left = 10'd0;
    reg        request_short = 1'b0;
    reg [3:0]  request_tag = 4'd0;
    reg        request_epoch = 1'b0;

    // write beats and write FIFO stock
    reg        write_start = 1'b0;
    reg        write_start_train = 1'b0;
    reg [3:0]  write_start_count = 4'd0;
    reg        write_active = 1'b0;
    reg        train_writing = 1'b0;
    reg [2:0]  write_beat = 3'd0;
    reg [3:0]  write_count = 4'd0;
    reg [3:0]  pops_pending = 4'd0;
    reg [9:0]  stock = 10'd0;
    reg [3:0]  ack_holdoff = 4'd0;
    reg [7:0]  ack_wait = 8'd0;

    // read return: count, tag, epoch, last per stage
    reg [RETURN_DELAY-1:0] return_valid = {RETURN_DELAY{1'b0}};
    reg [10*RETURN_DELAY-1:0] return_tokens = {(10*RETURN_DELAY){1'b0}};
    reg        return_active = 1'b0;
    reg [2:0]  return_beat = 3'd0;
    reg [3:0]  return_count = 4'd0;
    reg [3:0]  return_end = 4'd0;
    reg [3:0]  return_tag = 4'd0;
    reg        return_epoch = 1'b0;
    reg        return_last = 1'b0;

    // first fabric stage of the command
    reg        command_cs_n = 1'b1;
    reg [2:0]  command = CMD_NOP;
    reg [1:0]  command_bank = 2'd0;
    reg [12:0] command_addr = 13'd0;

    // second fabric stage, as late as the write beats
    reg        staged_cs_n = 1'b1;
    reg [2:0]  staged_command = CMD_NOP;
    reg [1:0]  staged_bank = 2'd0;
    reg [12:0] staged_addr = 13'd0;

    integer b;

    initial
        for (b = 0; b < 4; b = b + 1)
            bank_row[b] = 13'd0;

    // The FIFO heads come straight from block RAM outputs, so the fields
    // that the choice reads are registered first. A pop hides the head for a
    // cycle, until the registers hold the next entry.
    reg        request_seen = 1'b0;

    // inputs of the choice, registered from their values of the next cycle
    reg        write_ready = 1'b0;
    reg        marker_ready = 1'b0;
    reg        read_ready = 1'b0;
    reg        write_continues = 1'b0;
    reg        read_continues = 1'b0;

    // descriptor and request fields
    wire        desc_marker = desc_entry[23];
    wire [3:0]  desc_count  = desc_entry[22:19];
    wire [1:0]  desc_bank   = desc_entry[7:6];
    wire [12:0] desc_row    = {2'b00, desc_entry[18:17], desc_entry[16:8]};
    wire [8:0]  desc_column = {desc_entry[5:0], 3'b000};

    // issue conditions for the head
    // The bank state of a new head is looked up in its second cycle, and the
    // timers of its bank are kept as flags one cycle ahead. A command for the
    // head blocks them for the next cycle, which costs a cycle only where a
    // wait is zero. The block is a register of its own, so that the issue
    // logic does not reach the timer flags.
    wire head_activate_ok = head_activate_ready && !head_issued;
    wire head_precharge_ok = head_precharge_ready && !head_issued;
    wire head_access_ok = head_access_ready && !head_issued;

    // training bursts also run while the ports are closed
    wire burst_head = head_ready;
    wire head_go = open || head_train;
    wire bus_free = head_write ? (write_done && (stock_ok || head_train)) : read_done;
    wire issue_burst = burst_head && head_go && head_hit && head_access_ok && bus_free;
    wire issue_precharge = burst_head && head_go && head_open && !head_hit && head_precharge_ok;
    wire issue_activate = burst_head && head_go && !head_open && head_activate_ok;
    wire head_issue = issue_burst || issue_precharge || issue_activate;

    wire refresh_head = ready && head_valid && head_refresh;
    reg refresh_close_ready = 1'b0;
    reg refresh_ready = 1'b0;
    wire refresh_close_ok = refresh_close_ready && !head_issued;
    wire refresh_ok = refresh_ready && !head_issued;
    wire issue_precharge_all = refresh_head && bank_open != 4'd0 && refresh_close_ok;
    wire issue_refresh = refresh_head && bank_open == 4'd0 && refresh_ok;

    wire init_command = !ready && init_zero;

    // reload for the step after each wait
    wire [INIT_BITS-1:0] init_reload =
        (init_step == 3'd0) ? RP[INIT_BITS-1:0] - 1'b1 :
        (init_step == 3'd1 || init_step == 3'd2) ? RFC[INIT_BITS-1:0] - 1'b1 :
        (init_step == 3'd3) ? T_MRD_CYCLES[INIT_BITS-1:0] - 1'b1 : {INIT_BITS{1'b0}};
    assign init_next = (init_timer != {INIT_BITS{1'b0}}) ? init_timer - 1'b1 : init_reload;

    // choice of the next operation

    // The next operation is chosen in one cycle and taken in the next, when
    // nothing that the choice read can have changed.
    // Priority: marker, refresh, training burst, write, read, with a grant
    // that continues ahead of the refresh and the training burst. The terms
    // are written out flat, so that no pick waits for the one above it.
    // Each pick is written out from the registered inputs, and so is their
    // sum, so that none reaches the choice registers through another.
    wire choosing = ready && !head_valid && !chosen;
    wire continues = write_continues || read_continues;
    reg  refresh_wanted = 1'b0;
    wire train_wanted = train_valid && !train_taken;
    wire requests_only = !refresh_wanted && !train_wanted;
    wire pick_marker = choosing && marker_ready;
    wire pick_refresh = choosing && !marker_ready && !continues && refresh_wanted;
    wire pick_train = choosing && !marker_ready && !continues && !refresh_wanted && train_wanted;
    wire pick_write = choosing && !marker_ready
                      && (write_continues || (!read_continues && requests_only && write_ready && !read_ready));
    wire pick_read = choosing && !marker_ready && !write_continues && read_ready && (read_continues || requests_only);
    wire pick_any = choosing && (marker_ready || write_continues || read_ready
                                 || (!read_continues && (refresh_wanted || train_wanted || write_ready)));

    wire take_marker = chosen && chosen_marker && open;
    wire choose_refresh = chosen && chosen_refresh;
    wire choose_write = chosen && chosen_write && open;
    wire choose_read = chosen && chosen_read && open;
    wire choose_train = chosen && chosen_train;

    wire [1:0]  next_bank = chosen_train ? train_bank : chosen_write ? desc_bank : request_bank;
    wire [12:0] next_row  = chosen_train ? train_row : chosen_write ? desc_row : request_row;

    assign desc_pop = chosen_pop && open;
    assign request_pop = open && !request_active && request_seen;

    // State of the next cycle, in the order of the updates below. The grant
    // rooms only matter in a choosing cycle, which follows a choosing cycle
    // only when it picked nothing and cleared them.
    wire request_active_next = !open ? 1'b0 : request_pop ? 1'b1
                             : (choose_read && request_short) ? 1'b0 : request_active;
    wire request_new_next = request_pop ? 1'b1 : choose_read ? 1'b0 : request_new;
    wire grant_room_after = chosen_continues ? grant_bursts + 4'd1 != GRANT_BURSTS[3:0]
                                             : GRANT_BURSTS[3:0] != 4'd1;
    wire write_room_next = choose_write ? grant_room_after
                         : (choosing || choose_read || choose_refresh || choose_train) ? 1'b0 : write_room;
    wire read_room_next = choose_read ? grant_room_after
                        : (choosing || choose_write || choose_refresh || choose_train) ? 1'b0 : read_room;
    wire desc_write_next = !desc_empty && !desc_pop && !desc_marker;
    // Descriptors of one line are adjacent, and the next line is in another
    // bank. A write choice pops the head and a read choice clears the write
    // room, so only the bank of the grant under way needs comparing.
    wire same_bank_next = desc_bank == grant_bank;
    // hold_reads is a cycle late here, which the trainer's hold wait covers
    wire read_waiting_next = request_active_next && !hold_reads;

    wire [3:0] request_burst = request_short ? request_left[3:0] : 4'd8;

    // training pattern, a constant word per beat
    wire [95:0] pattern_words [0:7];

    genvar beat;
    generate
        for (beat = 0; beat < 8; beat = beat + 1) begin : pattern
            capture_pattern word_of (.beat(beat[2:0]), .word(pattern_words[beat]));
        end
    endgenerate

    // write data leaves the FIFO two cycles after its command issues
    reg beat_valid = 1'b0;
    assign write_pop = beat_valid;
    wire [3:0] stock_low = {1'b0, stock[2:0]};

    wire       return_out_valid = return_valid[0];
    wire [9:0] return_out = return_tokens[9:0];

    // a read burst enters the return line from a register a cycle later
    reg        read_issued = 1'b0;
    reg [9:0]  issued_token = 10'd0;
    reg [RETURN_DELAY-1:0] return_entry = {RETURN_DELAY{1'b0}};

    assign idle = !(head_valid && !head_refresh) && !request_active && !write_start && !write_active && !read_issued
                  && return_valid == {RETURN_DELAY{1'b0}} && !return_active;

    // timers
    wire [3:0] bank_activated = {4{issue_activate}} & (4'd1 << head_bank);
    wire [3:0] bank_precharged = {4{issue_precharge_all}} | ({4{issue_precharge}} & (4'd1 << head_bank));
    wire [3:0] bank_burst = {4{issue_burst}} & (4'd1 << head_bank);
    wire       burst_is_read = issue_burst && !head_write && !head_train;
    wire       burst_is_write = issue_burst && head_write;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : bank_timers
            sdram_wait rcd (.clk(clk), .rst(rst), .start(bank_activated[g]), .cycles(WAIT_RCD),
                            .done(unused_rcd_done[g]), .ending(rcd_ending[g]));
            sdram_wait rp  (.clk(clk), .rst(rst), .start(bank_precharged[g]), .cycles(WAIT_RP),
                            .done(unused_rp_done[g]), .ending(rp_ending[g]));
            sdram_wait ras (.clk(clk), .rst(rst), .start(bank_activated[g]), .cycles(WAIT_RAS),
                            .done(unused_ras_done[g]), .ending(ras_ending[g]));
            sdram_wait rc  (.clk(clk), .rst(rst), .start(bank_activated[g]), .cycles(WAIT_RC),
                            .done(unused_rc_done[g]), .ending(rc_ending[g]));
            sdram_wait burst (.clk(clk), .rst(rst), .start(bank_burst[g]),
                              .cycles(head_write ? WRITE_TO_PRE : WAIT_BURST),
                              .done(unused_burst_done[g]), .ending(burst_ending[g]));
        end
    endgenerate

    sdram_wait rrd (.clk(clk), .rst(rst), .start(issue_activate), .cycles(WAIT_RRD),
                    .done(unused_rrd_done), .ending(rrd_ending));
    sdram_wait rfc (.clk(clk), .rst(rst), .start(issue_refresh), .cycles(WAIT_RFC),
                    .done(unused_rfc_done), .ending(rfc_ending));
    sdram_wait read_bus (.clk(clk), .rst(rst), .start(issue_burst), .cycles(WAIT_BURST),
                         .done(read_done), .ending(unused_read_ending));
    sdram_wait write_bus (.clk(clk), .rst(rst), .start(issue_burst),
                          .cycles(head_write ? WAIT_BURST : READ_TO_WRITE),
                          .done(write_done), .ending(unused_write_ending));

    // initialization and refresh timing
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            init_step     <= 3'd0;
            init_timer    <= POWERUP[INIT_BITS-1:0];
            init_zero     <= 1'b0;
            ready         <= 1'b0;
            refresh_timer <= REFRESH_INTERVAL[REFRESH_BITS-1:0];
            refresh_due   <= 3'd0;
            refresh_wanted <= 1'b0;
        end else begin
            if (!ready) begin
                init_timer <= init_next;
                init_zero  <= init_timer == {{(INIT_BITS-1){1'b0}}, 1'b1}
                              || (init_timer == {INIT_BITS{1'b0}} && init_reload == {INIT_BITS{1'b0}});
                if (init_zero) begin
                    init_step <= init_step + 3'd1;
                    if (init_step == 3'd4)
                        ready <= 1'b1;
                end
            end else begin
                if (refresh_timer == {REFRESH_BITS{1'b0}})
                    refresh_timer <= REFRESH_INTERVAL[REFRESH_BITS-1:0] - 1'b1;
                else
                    refresh_timer <= refresh_timer - 1'b1;
                case ({refresh_timer == {REFRESH_BITS{1'b0}}, issue_refresh})
                    2'b10: begin
                        refresh_due    <= (refresh_due == 3'd7) ? 3'd7 : refresh_due + 3'd1;
                        refresh_wanted <= 1'b1;
                    end
                    2'b01: begin
                        refresh_due    <= refresh_due - 3'd1;
                        refresh_wanted <= refresh_due != 3'd1;
                    end
                    default: ;
                endcase
            end
        end
    end

    // commands
    // At most one command issues in a cycle, so the fields are an OR of
    // one-hot terms rather than a chain of priorities.
    wire init_precharge = init_command && init_step == 3'd0;
    wire init_refresh = init_command && (init_step == 3'd1 || init_step == 3'd2);
    wire init_mode = init_command && init_step == 3'd3;
    wire precharges_all = init_precharge || issue_precharge_all;
    wire refreshes = init_refresh || issue_refresh;
    wire head_command = issue_activate || issue_precharge || issue_burst;

    // active-low command bits, each set by the commands that pull it low
    wire ras_low = precharges_all || refreshes || init_mode || issue_activate || issue_precharge;
    wire cas_low = refreshes || init_mode || issue_burst;
    wire we_low = precharges_all || init_mode || issue_precharge || (issue_burst && head_write);

    wire [12:0] next_addr = ({13{precharges_all}} & 13'h0400)
                          | ({13{init_mode}} & MODE_WORD)
                          | ({13{issue_activate}} & head_row)
                          | ({13{issue_burst}} & {4'b0000, head_column});

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            command_cs_n   <= 1'b1;
            command        <= CMD_NOP;
            staged_cs_n    <= 1'b1;
            staged_command <= CMD_NOP;
            bank_open      <= 4'd0;
        end else begin
            command_cs_n   <= 1'b0;
            command        <= {!ras_low, !cas_low, !we_low};
            command_bank   <= {2{head_command}} & head_bank;
            command_addr   <= next_addr;
            staged_cs_n    <= command_cs_n;
            staged_command <= command;
            staged_bank    <= command_bank;
            staged_addr    <= command_addr;
            bank_open    <= (bank_open | bank_activated) & ~bank_precharged;
            if (issue_activate)
                bank_row[head_bank] <= head_row;
        end
    end

    // next operation and read requests
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            head_valid     <= 1'b0;
            head_ready     <= 1'b0;
            chosen         <= 1'b0;
            chosen_pop     <= 1'b0;
            write_ready      <= 1'b0;
            marker_ready     <= 1'b0;
            read_ready       <= 1'b0;
            write_continues  <= 1'b0;
            read_continues   <= 1'b0;
            request_seen   <= 1'b0;
            write_room     <= 1'b0;
            read_room      <= 1'b0;
            request_active <= 1'b0;
            frame_ack      <= 1'b0;
            ack_holdoff    <= 4'd0;
            ack_wait       <= 8'd0;
            train_taken    <= 1'b0;
            train_read_issued <= 1'b0;
            train_write_issued <= 1'b0;
            reads_drained  <= 1'b0;
            reads_waiting  <= 1'b0;
        end else begin
            reads_drained <= !(head_valid && !head_refresh && !head_write && !head_train)
                             && !(chosen && chosen_read) && !read_issued
                             && return_valid == {RETURN_DELAY{1'b0}} && !return_active;
            reads_waiting <= request_active || request_seen;

            ack_holdoff <= (ack_holdoff == 4'd0) ? 4'd0 : ack_holdoff - 4'd1;

            // A marker can be taken two cycles after the frame's last burst,
            // whose beats then still take up to ten cycles to the pins, so
            // the acknowledge waits eight cycles before it crosses.
            ack_wait  <= {ack_wait[6:0], take_marker};
            frame_ack <= ack_wait[7];

            write_ready     <= open_next && desc_write_next;
            marker_ready    <= open_next && !desc_empty && !desc_pop && desc_marker
                               && !take_marker && ack_holdoff <= 4'd1;
            read_ready      <= open_next && read_waiting_next;
            write_continues <= open_next && write_room_next && desc_write_next && same_bank_next;
            read_continues  <= open_next && read_room_next && read_waiting_next && !request_new_next;
            request_seen     <= !request_empty && !request_pop;

            if (issue_refresh || issue_burst || (head_valid && !head_refresh && !head_go)) begin
                head_valid <= 1'b0;
                head_ready <= 1'b0;
            end
            if (head_valid && !head_known) begin
                head_known <= 1'b1;
                head_ready <= !head_refresh && head_go;
                head_open  <= bank_open[head_bank];
                head_hit   <= bank_open[head_bank] && row_match[head_bank];
            end
            head_issued          <= head_issue;
            refresh_close_ready  <= &(~bank_open | (ras_ending & burst_ending));
            refresh_ready        <= !issue_precharge_all && &rp_ending && &rc_ending && rfc_ending;
            head_activate_ready  <= rp_ending[head_bank] && rc_ending[head_bank] && rrd_ending && rfc_ending;
            head_precharge_ready <= ras_ending[head_bank] && burst_ending[head_bank];
            head_access_ready    <= rcd_ending[head_bank];
            if (issue_activate) begin
                head_open <= 1'b1;
                head_hit  <= 1'b1;
            end
            if (issue_precharge) begin
                head_open <= 1'b0;
                head_hit  <= 1'b0;
            end

            if (take_marker)
                ack_holdoff <= 4'd8;

            if (choose_refresh) begin
                head_valid   <= 1'b1;
                head_refresh <= 1'b1;
                write_room   <= 1'b0;
                read_room    <= 1'b0;
            end
            // No command issues between the choice and the lookup, so the
            // rows are compared at the choice. The compares are registered
            // a cycle before it: no activate, descriptor pop or request pop
            // can take place in the cycle that picks an operation.
            for (b = 0; b < 4; b = b + 1) begin
                train_row_match[b]   <= bank_row[b] == train_row;
                desc_row_match[b]    <= bank_row[b] == desc_row;
                request_row_match[b] <= bank_row[b] == request_row;
            end
            row_match <= chosen_train ? train_row_match : chosen_write ? desc_row_match : request_row_match;

            if (choose_write || choose_read) begin
                head_valid   <= 1'b1;
                head_refresh <= 1'b0;
                head_train   <= 1'b0;
                head_write   <= choose_write;
                head_bank    <= next_bank;
                head_row     <= next_row;
                head_known   <= 1'b0;
                grant_bank   <= next_bank;
                grant_bursts <= chosen_continues ? grant_bursts + 4'd1 : 4'd1;
                write_room   <= choose_write && grant_room_after;
                read_room    <= choose_read && grant_room_after;
            end
            if (choose_train) begin
                head_valid   <= 1'b1;
                head_refresh <= 1'b0;
                head_train   <= 1'b1;
                head_write   <= train_write;
                head_bank    <= next_bank;
                head_row     <= next_row;
                head_known   <= 1'b0;
                head_column  <= train_column;
                head_count   <= 4'd8;
                write_room   <= 1'b0;
                read_room    <= 1'b0;
            end
            if (choose_write) begin
                head_column <= desc_column;
                head_count  <= desc_count;
            end
            if (choose_read) begin
                head_column <= request_column;
                head_count  <= request_burst;
                head_tag    <= request_tag;
                head_epoch  <= request_epoch;
                head_last   <= request_short;
            end
            chosen           <= pick_any;
            chosen_marker    <= pick_marker;
            chosen_refresh   <= pick_refresh;
            chosen_write     <= pick_write;
            chosen_read      <= pick_read;
            chosen_train     <= pick_train;
            train_taken      <= pick_train;
            train_read_issued <= issue_burst && !head_write && head_train;
            train_write_issued <= issue_burst && head_write && head_train;
            chosen_continues <= write_continues || read_continues;
            chosen_pop       <= pick_marker || pick_write;
            if (choosing && !pick_any) begin
                write_room <= 1'b0;
                read_room  <= 1'b0;
            end

            if (choose_read) begin
                request_new    <= 1'b0;
                request_column <= request_column + 9'd8;
                request_left   <= request_left - 10'd8;
                request_short  <= request_left <= 10'd16;
                if (request_short)
                    request_active <= 1'b0;
            end
            if (request_pop) begin
                request_active <= 1'b1;
                request_new    <= 1'b1;
                request_epoch  <= request_entry[26];
                request_tag    <= request_entry[25:22];
                request_left   <= {1'b0, request_entry[21:13]} + 10'd1;
                request_short  <= request_entry[21:16] == 6'd0;
                request_bank   <= request_entry[1:0];
                request_row    <= {2'b00, request_entry[12:11], request_entry[10:2]};
                request_column <= 9'd0;
            end
            if (!open)
                request_active <= 1'b0;
        end
    end

    // write beats and write FIFO stock
    // A write burst is registered before its beats start, so that the choice
    // of the next operation does not reach the beat registers, whose loads
    // sit at the data pins. The command waits in a second fabric stage to
    // stay aligned with its data.
    wire       write_active_next = write_start || (write_active && write_beat != 3'd7);
    wire       train_writing_next = write_start ? write_start_train : train_writing;
    wire [2:0] write_beat_next = write_start ? 3'd0 : write_active ? write_beat + 3'd1 : write_beat;

    // whether the beat of the next cycle carries a word
    wire       beat_valid_next = (write_start && !write_start_train)
                                 || (write_active && !train_writing && write_beat != 3'd7
                                     && {1'b0, write_beat} + 4'd1 < write_count);

    always @(posedge clk)
        {write_start_train, write_start_count} <= {head_train, head_count};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            write_start   <= 1'b0;
            write_active  <= 1'b0;
            train_writing <= 1'b0;
            write_beat    <= 3'd0;
            beat_valid    <= 1'b0;
            pops_pending  <= 4'd0;
            stock_ok      <= 1'b0;
        end else begin
            write_start   <= burst_is_write;
            write_active  <= write_active_next;
            train_writing <= train_writing_next;
            write_beat    <= write_beat_next;
            if (write_start)
                write_count <= write_start_count;

            beat_valid <= beat_valid_next;

            // Words present beyond those of the burst under way, two cycles
            // old. A burst's words count as claimed from the cycle after it
            // issues, and the next burst issues at least eight cycles later,
            // so the count never includes words already claimed.
            if (write_start && !write_start_train)
                pops_pending <= write_start_count;
            else if (beat_valid)
                pops_pending <= pops_pending - 4'd1;
            stock        <= write_level - {6'd0, pops_pending};
            stock_ok     <= stock[9:3] != 7'd0 || stock_low >= head_count;
        end
    end

    // beat state per die edge for the data and mask outputs, bytes 0 to 5
    // on the top edge and 6 to 11 on the right. The copies are register
    // primitives, which synthesis does not merge.
    wire       train_mask_next = test_mode && write_beat_next != 3'd0;
    wire [5:0] beat_state_next = {train_mask_next, write_active_next, train_writing_next, write_beat_next};
    wire [5:0] edge_state [0:1];
    wire [1:0] edge_release;
    wire       top_word;
    wire       top_ready;

    genvar side;
    genvar state_bit;
    generate
        for (side = 0; side < 2; side = side + 1) begin : edge_copy
            for (state_bit = 0; state_bit < 6; state_bit = state_bit + 1) begin : state
                FD1S3DX #(.GSR("DISABLED")) copy (
                    .D(beat_state_next[state_bit]), .CK(clk), .CD(rst), .Q(edge_state[side][state_bit]));
            end
            FD1S3BX #(.GSR("DISABLED")) release_state (
                .D(!write_active_next), .CK(clk), .PD(rst), .Q(edge_release[side]));
        end
    endgenerate

    // The top edge's masks take their word and ready flags from copies of
    // their own too, because lane 0 lies a whole die width from the
    // controller and its mask stage had only the route in the cycle.
    FD1S3DX #(.GSR("DISABLED")) top_word_copy (
        .D(beat_valid_next && open_next), .CK(clk), .CD(rst), .Q(top_word));
    FD1S3DX #(.GSR("DISABLED")) top_ready_copy (
        .D(ready || (init_zero && init_step == 3'd4)), .CK(clk), .CD(rst), .Q(top_ready));

    // Output release per byte lane, each copy placed on the way to its own
    // pins, which are spread over three die edges. It is active high, so
    // the stage at the pins takes it without a LUT. The copies take the
    // release from their edge's copy of write_active rather than from the
    // controller, because one hop from the controller to the far end of the
    // top edge is a whole die width of routing. They take no reset, as the
    // pin stages after them take none, and follow the preset edge copy a
    // cycle later, so mem_rst does not have to reach the far pins in a cycle.
    genvar lane;
    generate
        for (lane = 0; lane < 12; lane = lane + 1) begin : release_copy
            FD1S3AY #(.GSR("DISABLED")) copy (.D(edge_release[lane / 6]), .CK(clk), .Q(dq_release[lane]));
        end
    endgenerate

    wire       top_mask     = edge_state[0][5];
    wire       top_active   = edge_state[0][4];
    wire       top_train    = edge_state[0][3];
    wire       right_mask   = edge_state[1][5];
    wire       right_active = edge_state[1][4];
    wire       right_train  = edge_state[1][3];

    // The first beat of the pattern is all zeros, so a test word enters the
    // pattern term by an XOR. The term is registered for the next beat, so
    // the data stage at the pins selects between two registers. It is looked
    // up from the beat registers in tables of this beat and the one after,
    // not from the next-beat sum, because write_start sits at the controller
    // a die edge away. test_word is held for the whole access, and the other
    // beats of a test write are masked.
    wire [95:0] pattern_after [0:7];
    reg  [95:0] pattern_term = 96'd0;

    generate
        for (beat = 0; beat < 8; beat = beat + 1) begin : pattern_ahead
            assign pattern_after[beat] = pattern_words[(beat + 1) % 8];
        end
    endgenerate

    always @(posedge clk)
        if (write_start)
            pattern_term <= test_word;
        else
            pattern_term <= (write_active ? pattern_after[write_beat] : pattern_words[write_beat]) ^ test_word;

    wire [47:0] top_pattern = pattern_term[47:0];
    wire [47:0] right_pattern = pattern_term[95:48];

    // third fabric stage: command with its write data
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            cke      <= 1'b0;
            cs_n     <= 1'b1;
            ras_n    <= 1'b1;
            cas_n    <= 1'b1;
            we_n     <= 1'b1;
            dqm      <= 12'hfff;
        end else begin
            cke      <= 1'b1;
            cs_n     <= staged_cs_n;
            {ras_n, cas_n, we_n} <= staged_command;

            if (top_active && top_train)
                dqm[5:0] <= {6{top_mask}};
            else if (top_active)
                dqm[5:0] <= top_word ? 6'h00 : 6'h3f;
            else
                dqm[5:0] <= top_ready ? 6'h00 : 6'h3f;

            if (right_active && right_train)
                dqm[11:6] <= {6{right_mask}};
            else if (right_active)
                dqm[11:6] <= (beat_valid && open) ? 6'h00 : 6'h3f;
            else
                dqm[11:6] <= ready ? 6'h00 : 6'h3f;
        end
    end

    // Address, bank and write data carry no reset. Held in the reset block
    // they took mem_rst as a clock enable, a whole-die route to the I/O
    // registers, and while cs_n is high and dqm is set their values are
    // never used.
    always @(posedge clk) begin
        ba            <= staged_bank;
        addr          <= staged_addr;
        dq_out[47:0]  <= top_train ? top_pattern : write_entry[47:0];
        dq_out[95:48] <= right_train ? right_pattern : write_entry[95:48];
    end

    // read return
    // A token enters the delay line a cycle after its burst, at the stage
    // that leaves it read_latency cycles after the burst. Bursts are eight
    // cycles apart and the latency changes only while no read is in flight,
    // so no two tokens meet, and the stage decode can be registered.
    integer stage;

    always @(posedge clk) begin
        issued_token <= {head_count, head_tag, head_epoch, head_last};
        for (stage = 0; stage < RETURN_DELAY; stage = stage + 1)
            return_entry[stage] <= {28'd0, read_latency} == stage + 2;
        for (stage = 0; stage < RETURN_DELAY - 1; stage = stage + 1)
            return_tokens[10*stage +: 10] <= (read_issued && return_entry[stage])
                                           ? issued_token
                                           : return_tokens[10*(stage+1) +: 10];
        return_tokens[10*(RETURN_DELAY-1) +: 10] <= issued_token;
        if (return_out_valid) begin
            return_beat  <= 3'd1;
            return_count <= return_out[9:6];
            return_end   <= return_out[9:6] - 4'd1;
            return_tag   <= return_out[5:2];
            return_epoch <= return_out[1];
            return_last  <= return_out[0];
            read_entry   <= {return_out[1], return_out[0] && return_out[9:6] == 4'd1, return_out[5:2], dq_in};
        end else begin
            return_beat  <= return_beat + 3'd1;
            read_entry   <= {return_epoch, return_last && {1'b0, return_beat} == return_end, return_tag, dq_in};
        end
    end

    integer valid_stage;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            read_issued   <= 1'b0;
            return_valid  <= {RETURN_DELAY{1'b0}};
            return_active <= 1'b0;
            read_push     <= 1'b0;
        end else begin
            read_issued <= burst_is_read;
            for (valid_stage = 0; valid_stage < RETURN_DELAY - 1; valid_stage = valid_stage + 1)
                return_valid[valid_stage] <= (read_issued && return_entry[valid_stage])
                                             || return_valid[valid_stage+1];
            return_valid[RETURN_DELAY-1] <= 1'b0;
            if (return_out_valid)
                return_active <= 1'b1;
            else if (return_beat == 3'd7)
                return_active <= 1'b0;
            read_push <= open && (return_out_valid || (return_active && {1'b0, return_beat} < return_count));
        end
    end

endmodule
