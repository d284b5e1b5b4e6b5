// timing in ns: every default is an assumed data-sheet figure, the worse of
// the -6A and -7E grades at CL3, with tOH as in the timing budgets
module sdram_x16 #(
    parameter string  NAME = "sdram",
    parameter bit     REPORT_COMMANDS = 1'b1,
    parameter real    T_RCD = 18.0,
    parameter real    T_RP = 18.0,
    parameter real    T_RAS = 42.0,
    parameter real    T_RAS_MAX = 120000.0,
    parameter real    T_RC = 60.0,
    parameter real    T_WR = 15.0,
    parameter real    T_RRD = 14.0,
    parameter real    T_RFC = 66.0,
    parameter integer T_MRD_CK = 2,
    parameter real    T_AC = 5.4,
    parameter real    T_OH = 2.7,
    parameter real    T_LZ = 1.0,
    parameter real    T_HZ = 5.4,
    parameter real    T_IS = 1.5,
    parameter real    T_IH = 0.8,
    parameter real    T_CK_CL2 = 10.0,
    parameter real    T_CK_CL3 = 7.5,
    parameter real    T_INIT = 100000.0,
    parameter integer INIT_REFRESHES = 2,
    parameter real    T_REF = 64.0e6,
    parameter integer ROWS = 8192,
    parameter real    T_REFI = 7812.5,
    parameter integer REFRESH_POSTPONE = 8,
    parameter integer EXPECT_CL = 3,
    parameter integer EXPECT_BL = 8,
    parameter real    CLOCK_DELAY = 0.5,
    parameter real    COMMAND_DELAY = 0.7,
    parameter real    DATA_DELAY = 0.7,
    parameter real    INPUT_SETUP = 2.0,
    parameter real    BIT_SPREAD = 0.4,
    parameter int     SKEW_SEED = 0
) (
    input  wire        clk,
    input  wire        cke,
    input  wire        cs_n,
    input  wire        ras_n,
    input  wire        cas_n,
    input  wire        we_n,
    input  wire [1:0]  ba,
    input  wire [12:0] a,
    input  wire [1:0]  dqm,
    inout  wire [15:0] dq,
    input  wire        reinit_arm,
    input  int         round_trip_ps,
    input  int         drift_ps_per_ms,
    input  int         drift_limit_ps,
    input  int         narrow_lane,
    input  int         narrow_eye_ps,
    // board faults: bits stuck at stuck_value, bit k shorted to k+1 (both
    // read the AND), address pins A0..A12, BA0, BA1 reading 0, no device
    input  bit [15:0]  stuck_bits,
    input  bit         stuck_value,
    input  bit [15:0]  short_bits,
    input  bit [14:0]  open_pins,
    input  bit         absent,
    output int         round_trip_now_ps,
    output int         errors,
    output bit [31:0]  fired
);

    localparam int CHECK_INIT_WAIT = 0;
    localparam int CHECK_INIT_SEQUENCE = 1;
    localparam int CHECK_RCD = 2;
    localparam int CHECK_RP = 3;
    localparam int CHECK_RAS = 4;
    localparam int CHECK_RAS_MAX = 5;
    localparam int CHECK_RC = 6;
    localparam int CHECK_WR = 7;
    localparam int CHECK_RRD = 8;
    localparam int CHECK_MRD = 9;
    localparam int CHECK_RFC = 10;
    localparam int CHECK_CAS_LATENCY = 11;
    localparam int CHECK_REFRESH_AVERAGE = 12;
    localparam int CHECK_REFRESH_ROW = 13;
    localparam int CHECK_BANK_STATE = 14;
    localparam int CHECK_CONTENTION = 15;
    localparam int CHECK_COMMAND_SETUP_HOLD = 16;
    localparam int CHECK_DATA_SETUP_HOLD = 17;
    localparam int CHECK_ILLEGAL = 18;

    localparam int SLOTS = 32;

    // Board delays: commands and write data reach the device late by their
    // delay, and read data reaches the FPGA late by DATA_DELAY. The bus holds
    // a random value wherever the data sheet leaves it undefined (tOH to tAC,
    // and tOH to tHZ after the last beat).
    reg        clk_device = 1'b0;
    reg [19:0] command_device = 20'hFFFFF;
    reg [1:0]  dqm_device = 2'b11;
    reg [15:0] dq_device = 16'd0;

    always @(clk) clk_device <= #(CLOCK_DELAY) clk;
    always @(cke or cs_n or ras_n or cas_n or we_n or ba or a)
        command_device <= #(COMMAND_DELAY) {cke, cs_n, ras_n, cas_n, we_n, ba & ~open_pins[14:13], a & ~open_pins[12:0]};
    always @(dqm) dqm_device <= #(DATA_DELAY) dqm;
    always @(dq) dq_device <= #(DATA_DELAY) dq;

    // Read capture timing, when round_trip_ps is not 0: a beat launched by
    // the clock edge at the FPGA pin at P is valid at the FPGA pins from
    // P + round trip + tAC to the next edge + round trip + tOH, each DQ moved
    // by its own share of BIT_SPREAD. The testbench's input registers sample
    // ideally, so the input setup of the FPGA (F3) is charged here by
    // starting the valid data INPUT_SETUP later. One byte lane can be given
    // a narrower window, or none (narrow_eye_ps 0).
    bit  capture_timing;
    real drift_ns = 0.0;
    realtime drift_updated = 0.0;

    assign capture_timing = round_trip_ps != 0;

    // pin skew groups: the pins of a group share one share of BIT_SPREAD
    localparam int SKEW_GROUPS = 8;

    function automatic bit [15:0] group_pins(input int group);
        for (int pin = 0; pin < 16; pin++)
            group_pins[pin] = (3 * pin + SKEW_SEED) % SKEW_GROUPS == group;
    endfunction

    function automatic real group_skew(input int group);
        return BIT_SPREAD * real'(group) / real'(SKEW_GROUPS - 1) + 1.0e-6;
    endfunction

    reg [15:0] pin_enable = 16'd0;
    reg [15:0] pin_value = 16'd0;

    // A stuck or shorted bit holds on the board net, so the device stores
    // the faulted value and drives it.
    function automatic bit [15:0] on_board(input bit [15:0] value);
        bit [15:0] result;
        result = value;
        for (int index = 0; index < 15; index++)
            if (short_bits[index]) begin
                result[index] = value[index] & value[index+1];
                result[index+1] = value[index] & value[index+1];
            end
        return (result & ~stuck_bits) | ({16{stuck_value}} & stuck_bits);
    endfunction

    wire [15:0] pin_board = on_board(pin_value);

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : pin
            assign dq[bit_index] = (pin_enable[bit_index] && !absent) ? pin_board[bit_index] : 1'bz;
        end
    endgenerate

    // reporting
    int printed = 0;

    // every device runs every check, and only one reports the command checks
    task automatic fail(input int check, input string message);
        if (absent)
            return;
        if (!REPORT_COMMANDS && check != CHECK_DATA_SETUP_HOLD && check != CHECK_CONTENTION)
            return;
        errors++;
        fired[check] = 1'b1;
        if (printed < 20)
            $display("sdram error at %0.3f ns: %s: %s", $realtime, NAME, message);
        printed++;
    endtask

    // setup and hold at the device pins
    realtime last_edge = -1.0e9;
    realtime command_changed = -1.0e9;
    realtime data_changed = -1.0e9;
    bit      last_edge_wrote = 1'b0;
    bit      started = 1'b0;

    always @(command_device) begin
        if (started && $realtime - last_edge < T_IH)
            fail(CHECK_COMMAND_SETUP_HOLD, $sformatf("command or address changed %0.3f ns after the clock (tIH %0.2f)",
                 $realtime - last_edge, T_IH));
        command_changed = $realtime;
    end

    always @(dq_device or dqm_device) begin
        if (started && last_edge_wrote && $realtime - last_edge < T_IH)
            fail(CHECK_DATA_SETUP_HOLD, $sformatf("write data changed %0.3f ns after the clock (tIH %0.2f)",
                 $realtime - last_edge, T_IH));
        data_changed = $realtime;
    end

    // storage: {bank, row, column}, absent entries were never written
    bit [15:0] memory [bit [23:0]];
    int unwritten_reads = 0;

    // bank state
    bit      bank_active [4];
    int      bank_row [4];
    realtime bank_activated [4];
    realtime bank_precharged [4];
    realtime bank_written [4];
    bit      bank_auto_precharge [4];
    realtime bank_auto_precharge_at [4];
    realtime any_activated = -1.0e9;
    realtime refreshed = -1.0e9;
    longint  mode_set_cycle = -100;
    bit      ras_max_reported [4];

    // mode register
    int cas_latency = 3;
    int burst_length = 8;
    bit interleaved = 1'b0;
    bit single_write = 1'b0;
    bit mode_valid = 1'b0;
    bit period_reported = 1'b0;

    // initialization and refresh
    realtime first_edge = -1.0;
    realtime clock_period = 8.0;
    bit      initialized = 1'b0;
    bit      mode_set_since_init_check = 1'b0;
    bit      precharged_all = 1'b0;
    int      refreshes_since_precharge_all = 0;
    bit      reinit_armed = 1'b0;
    bit      reinit_seen = 1'b0;
    realtime refresh_clock_start = 0.0;
    longint  refreshes_counted = 0;
    realtime refresh_times [ROWS];
    longint  refresh_total = 0;
    int      data_losses = 0;
    bit      cke_high_seen = 1'b0;

    // statistics
    longint count_activate = 0;
    longint count_read = 0;
    longint count_write = 0;
    longint count_refresh = 0;
    longint count_precharge = 0;
    longint beats_read = 0;
    longint beats_written = 0;
    longint cycles_after_init = 0;

    // data beats by cycle: a read beat sits at the cycle whose edge starts
    // driving it, a write beat at the cycle whose edge takes it
    bit        read_pending [SLOTS];
    bit [23:0] read_address [SLOTS];
    bit [1:0]  read_masked [SLOTS];
    bit        write_pending [SLOTS];
    bit [23:0] write_address [SLOTS];
    bit        driving = 1'b0;
    bit [1:0]  driving_enabled = 2'b00;
    longint    cycle = 0;

    initial begin
        errors = 0;
        fired = 32'd0;
        for (int bank = 0; bank < 4; bank++) begin
            bank_active[bank] = 1'b0;
            bank_row[bank] = 0;
            bank_activated[bank] = -1.0e9;
            bank_precharged[bank] = -1.0e9;
            bank_written[bank] = -1.0e9;
            bank_auto_precharge[bank] = 1'b0;
            bank_auto_precharge_at[bank] = 0.0;
            ras_max_reported[bank] = 1'b0;
        end
        for (int slot = 0; slot < SLOTS; slot++) begin
            read_pending[slot] = 1'b0;
            write_pending[slot] = 1'b0;
            read_masked[slot] = 2'b00;
            read_address[slot] = 24'd0;
            write_address[slot] = 24'd0;
        end
    end

    always @(posedge reinit_arm) begin
        reinit_armed = 1'b1;
        reinit_seen = 1'b0;
    end

    function automatic int slot_of(input longint at);
        return int'(at % SLOTS);
    endfunction

    function automatic bit [23:0] burst_address(input int bank, input int row, input int column, input int beat);
        int offset;
        int mask;
        mask = burst_length - 1;
        if (interleaved)
            offset = (column & ~mask) | ((column ^ beat) & mask);
        else
            offset = (column & ~mask) | ((column + beat) & mask);
        return {bank[1:0], row[12:0], offset[8:0]};
    endfunction

    task automatic lose_data(input string reason);
        memory.delete();
        data_losses++;
        if (REPORT_COMMANDS && data_losses <= 5)
            $display("sdram note at %0.3f ns: %s: contents dropped (%s)", $realtime, NAME, reason);
    endtask

    task automatic precharge_bank(input int bank, input realtime at);
        if (bank_active[bank]) begin
            if (at - bank_activated[bank] < T_RAS - 1.0e-6)
                fail(CHECK_RAS, $sformatf("bank %0d precharged %0.2f ns after activate (tRAS %0.1f)",
                     bank, at - bank_activated[bank], T_RAS));
            if (at - bank_written[bank] < T_WR - 1.0e-6)
                fail(CHECK_WR, $sformatf("bank %0d precharged %0.2f ns after the last write beat (tWR %0.1f)",
                     bank, at - bank_written[bank], T_WR));
            bank_precharged[bank] = at;
        end
        bank_active[bank] = 1'b0;
        bank_auto_precharge[bank] = 1'b0;
        ras_max_reported[bank] = 1'b0;
    endtask

    task automatic cancel_reads(input longint from_cycle, input int bank);
        for (longint at = from_cycle; at < cycle + SLOTS; at++)
            if (read_pending[slot_of(at)] && (bank < 0 || read_address[slot_of(at)][23:22] == bank[1:0]))
                read_pending[slot_of(at)] = 1'b0;
    endtask

    task automatic cancel_writes(input longint from_cycle, input int bank);
        for (longint at = from_cycle; at < cycle + SLOTS; at++)
            if (write_pending[slot_of(at)] && (bank < 0 || write_address[slot_of(at)][23:22] == bank[1:0]))
                write_pending[slot_of(at)] = 1'b0;
    endtask

    function automatic bit all_idle(input realtime now, output string why);
        for (int bank = 0; bank < 4; bank++) begin
            if (bank_active[bank] || bank_auto_precharge[bank]) begin
                why = $sformatf("bank %0d is open", bank);
                return 1'b0;
            end
        end
        why = "";
        return 1'b1;
    endfunction

    task automatic check_precharge_done(input int bank, input realtime now, input string what);
        if (now - bank_precharged[bank] < T_RP - 1.0e-6)
            fail(CHECK_RP, $sformatf("%s %0.2f ns after precharge of bank %0d (tRP %0.1f)",
                 what, now - bank_precharged[bank], bank, T_RP));
    endtask

    task automatic check_refresh_done(input realtime now, input string what);
        if (now - refreshed < T_RFC - 1.0e-6)
            fail(CHECK_RFC, $sformatf("%s %0.2f ns after auto refresh (tRFC %0.1f)", what, now - refreshed, T_RFC));
    endtask

    task automatic check_mode_done(input string what);
        if (cycle - mode_set_cycle < T_MRD_CK)
            fail(CHECK_MRD, $sformatf("%s %0d clocks after load mode register (tMRD %0d)",
                 what, cycle - mode_set_cycle, T_MRD_CK));
    endtask

    task automatic check_ready_for_access(input realtime now, input string what);
        if (!initialized) begin
            if (first_edge < 0.0 || now - first_edge < T_INIT || !precharged_all ||
                refreshes_since_precharge_all < INIT_REFRESHES || !mode_valid)
                fail(CHECK_INIT_SEQUENCE, $sformatf("%s before the initialization sequence (wait %0.0f ns, precharge all, %0d refreshes, mode register)",
                     what, T_INIT, INIT_REFRESHES));
            initialized = 1'b1;
            refresh_clock_start = now;
            refreshes_counted = 0;
        end else if (mode_set_since_init_check) begin
            if (!precharged_all || refreshes_since_precharge_all < INIT_REFRESHES)
                fail(CHECK_INIT_SEQUENCE, $sformatf("%s after a reinitialization without precharge all and %0d refreshes",
                     what, INIT_REFRESHES));
        end
        mode_set_since_init_check = 1'b0;
        if (reinit_armed && reinit_seen) begin
            reinit_armed = 1'b0;
            reinit_seen = 1'b0;
            refresh_clock_start = now;
            refreshes_counted = 0;
            refresh_total = 0;
        end
    endtask

    function automatic real round_trip_ns();
        return real'(round_trip_ps) * 1.0e-3 + drift_ns;
    endfunction

    task automatic update_drift(input realtime now);
        real limit;
        limit = real'(drift_limit_ps) * 1.0e-3;
        drift_ns += real'(drift_ps_per_ms) * 1.0e-9 * (now - drift_updated);
        if (drift_ns > limit)
            drift_ns = limit;
        if (drift_ns < -limit)
            drift_ns = -limit;
        drift_updated = now;
        round_trip_now_ps = capture_timing ? int'(round_trip_ns() * 1000.0) : int'((CLOCK_DELAY + DATA_DELAY) * 1000.0);
    endtask

    // Pin values at a delay from now, in one process per change, because the
    // intra-assignment delays of Verilator drop a change that follows within
    // the delay. The process walks the skew groups in order of their skew.
    task automatic pins_later(input real delay, input bit [15:0] mask, input bit [15:0] value, input bit enable);
        fork
            automatic real start = delay;
            automatic bit [15:0] bits = mask;
            automatic bit [15:0] level = value;
            automatic bit to_enable = enable;
            begin
                real waited;
                real at;
                bit [15:0] group_bits;
                waited = 0.0;
                for (int group = 0; group < SKEW_GROUPS; group++) begin
                    group_bits = bits & group_pins(group);
                    at = start + group_skew(group);
                    if (group_bits != 16'd0) begin
                        if (at > waited) begin
                            #(at - waited);
                            waited = at;
                        end
                        if (to_enable)
                            pin_enable = (pin_enable & ~group_bits) | (level & group_bits);
                        else
                            pin_value = (pin_value & ~group_bits) | (level & group_bits);
                    end
                end
            end
        join_none
    endtask

    task automatic drive_later(input real delay, input bit [15:0] mask, input bit [15:0] value);
        pins_later(delay, mask, value, 1'b0);
    endtask

    task automatic enable_later(input real delay, input bit [1:0] value);
        pins_later(delay, 16'hFFFF, lane_pins(value), 1'b1);
    endtask

    function automatic bit [15:0] lane_pins(input bit [1:0] lanes);
        return {{8{lanes[1]}}, {8{lanes[0]}}};
    endfunction

    task automatic drive_lane(input int lane, input real delay, input bit [7:0] value);
        drive_later(delay, lane == 0 ? 16'h00FF : 16'hFF00, {value, value});
    endtask

    task automatic read_beat_drive(input int slot, input realtime now);
        bit [15:0] data;
        bit [23:0] address;
        real base;
        real middle;
        real width;
        address = read_address[slot];
        if (memory.exists(address)) begin
            data = memory[address];
        end else begin
            data = 16'hDEAD ^ address[15:0];
            unwritten_reads++;
        end
        if (capture_timing) begin
            // delays from this edge at the device, which is CLOCK_DELAY after the pin
            base = round_trip_ns() - CLOCK_DELAY - BIT_SPREAD / 2.0;
            middle = (T_AC + INPUT_SETUP + clock_period + T_OH) / 2.0;
            drive_later(driving ? base + T_OH : base + T_LZ, 16'hFFFF, 16'($urandom));
            enable_later(driving ? base + T_OH : base + T_LZ, ~read_masked[slot]);
            for (int lane = 0; lane < 2; lane++) begin
                if (lane != narrow_lane) begin
                    drive_lane(lane, base + T_AC + INPUT_SETUP, data[8*lane +: 8]);
                end else if (narrow_eye_ps > 0) begin
                    width = real'(narrow_eye_ps) * 1.0e-3;
                    drive_lane(lane, base + middle - width / 2.0 - BIT_SPREAD / 2.0, data[8*lane +: 8]);
                    drive_lane(lane, base + middle + width / 2.0 + BIT_SPREAD / 2.0, 8'($urandom));
                end
            end
        end else begin
            if (driving) begin
                pin_value <= #(T_OH + DATA_DELAY) 16'($urandom);
                pin_enable <= #(T_OH + DATA_DELAY) lane_pins(~read_masked[slot]);
            end else begin
                pin_value <= #(T_LZ + DATA_DELAY) 16'($urandom);
                pin_enable <= #(T_LZ + DATA_DELAY) lane_pins(~read_masked[slot]);
            end
            pin_value <= #(T_AC + DATA_DELAY) data;
        end
        driving = 1'b1;
        driving_enabled = ~read_masked[slot];
        beats_read++;
        read_pending[slot] = 1'b0;
    endtask

    // an absent device takes no command and drives nothing
    always @(posedge clk_device) if (!absent) begin
        realtime now;
        bit      clock_enable;
        bit      chip_select_n;
        bit      row_strobe_n;
        bit      column_strobe_n;
        bit      write_enable_n;
        int      bank;
        int      column;
        bit      auto_precharge;
        string   why;
        int      slot;
        int      refresh_index;

        now = $realtime;
        cycle++;
        update_drift(now);
        {clock_enable, chip_select_n, row_strobe_n, column_strobe_n, write_enable_n} = command_device[19:15];
        bank = int'(command_device[14:13]);
        column = int'(command_device[8:0]);
        auto_precharge = command_device[10];

        // clock
        if (first_edge < 0.0)
            first_edge = now;
        if (started)
            clock_period = now - last_edge;
        if (started && mode_valid && !period_reported) begin
            if (now - last_edge < (cas_latency == 2 ? T_CK_CL2 : T_CK_CL3) - 1.0e-6) begin
                fail(CHECK_CAS_LATENCY, $sformatf("clock period %0.3f ns below tCK %0.2f at CL%0d",
                     now - last_edge, cas_latency == 2 ? T_CK_CL2 : T_CK_CL3, cas_latency));
                period_reported = 1'b1;
            end
        end

        // setup at this edge
        if (started && now - command_changed < T_IS)
            fail(CHECK_COMMAND_SETUP_HOLD, $sformatf("command or address changed %0.3f ns before the clock (tIS %0.2f)",
                 now - command_changed, T_IS));
        started = 1'b1;
        last_edge = now;

        // automatic precharges that are due
        for (int b = 0; b < 4; b++)
            if (bank_auto_precharge[b] && now >= bank_auto_precharge_at[b] - 1.0e-6)
                precharge_bank(b, bank_auto_precharge_at[b]);

        // row open too long
        for (int b = 0; b < 4; b++)
            if (bank_active[b] && !ras_max_reported[b] && now - bank_activated[b] > T_RAS_MAX) begin
                if (reinit_armed)
                    lose_data($sformatf("bank %0d open beyond tRAS max during reinitialization", b));
                else
                    fail(CHECK_RAS_MAX, $sformatf("bank %0d open for %0.0f ns (tRAS max %0.0f)", b, now - bank_activated[b], T_RAS_MAX));
                ras_max_reported[b] = 1'b1;
            end

        // refresh rate
        if (initialized) begin
            cycles_after_init++;
            if ($floor((now - refresh_clock_start) / T_REFI) - real'(refreshes_counted) > real'(REFRESH_POSTPONE)) begin
                if (reinit_armed)
                    lose_data("refresh stopped during reinitialization");
                else
                    fail(CHECK_REFRESH_AVERAGE, $sformatf("%0d refreshes in %0.0f ns (average interval %0.1f, %0d may be postponed)",
                         refreshes_counted, now - refresh_clock_start, T_REFI, REFRESH_POSTPONE));
                refresh_clock_start = now;
                refreshes_counted = 0;
            end
        end

        // command
        // power-down is not part of the interface, except while the device is reinitialized
        if (!clock_enable) begin
            if (cke_high_seen && !reinit_armed)
                fail(CHECK_ILLEGAL, "CKE low after power-up (power-down and self refresh are not used)");
        end else begin
            cke_high_seen = 1'b1;
        end

        if (clock_enable && !chip_select_n) begin
            case ({row_strobe_n, column_strobe_n, write_enable_n})
                3'b111: begin
                end

                3'b011: begin
                    count_activate++;
                    check_ready_for_access(now, "activate");
                    if (bank_active[bank] || bank_auto_precharge[bank])
                        fail(CHECK_BANK_STATE, $sformatf("activate of open bank %0d", bank));
                    check_precharge_done(bank, now, "activate");
                    if (now - bank_activated[bank] < T_RC - 1.0e-6)
                        fail(CHECK_RC, $sformatf("activate of bank %0d %0.2f ns after its last activate (tRC %0.1f)",
                             bank, now - bank_activated[bank], T_RC));
                    if (now - any_activated < T_RRD - 1.0e-6)
                        fail(CHECK_RRD, $sformatf("activate %0.2f ns after an activate of another bank (tRRD %0.1f)",
                             now - any_activated, T_RRD));
                    check_refresh_done(now, "activate");
                    check_mode_done("activate");
                    bank_active[bank] = 1'b1;
                    bank_row[bank] = int'(command_device[12:0]);
                    bank_activated[bank] = now;
                    any_activated = now;
                    bank_written[bank] = -1.0e9;
                    ras_max_reported[bank] = 1'b0;
                end

                3'b101, 3'b100: begin
                    bit is_write;
                    is_write = !write_enable_n;
                    if (is_write)
                        count_write++;
                    else
                        count_read++;
                    check_mode_done(is_write ? "write" : "read");
                    if (!bank_active[bank] || bank_auto_precharge[bank])
                        fail(CHECK_BANK_STATE, $sformatf("%s to bank %0d, which is not open", is_write ? "write" : "read", bank));
                    else if (now - bank_activated[bank] < T_RCD - 1.0e-6)
                        fail(CHECK_RCD, $sformatf("%s to bank %0d %0.2f ns after activate (tRCD %0.1f)",
                             is_write ? "write" : "read", bank, now - bank_activated[bank], T_RCD));

                    // a new burst ends every burst in flight
                    cancel_writes(cycle, -1);
                    if (is_write) begin
                        if (driving && driving_enabled != 2'b00)
                            fail(CHECK_CONTENTION, "write while the device drives read data (DQM not high two clocks before)");
                        cancel_reads(cycle, -1);
                        for (int beat = 0; beat < (single_write ? 1 : burst_length); beat++) begin
                            write_pending[slot_of(cycle + beat)] = 1'b1;
                            write_address[slot_of(cycle + beat)] = burst_address(bank, bank_row[bank], column, beat);
                        end
                    end else begin
                        cancel_reads(cycle + cas_latency - 1, -1);
                        for (int beat = 0; beat < burst_length; beat++) begin
                            slot = slot_of(cycle + cas_latency - 1 + beat);
                            read_pending[slot] = 1'b1;
                            read_address[slot] = burst_address(bank, bank_row[bank], column, beat);
                            read_masked[slot] = 2'b00;
                        end
                    end

                    if (auto_precharge && bank_active[bank]) begin
                        bank_auto_precharge[bank] = 1'b1;
                        if (is_write)
                            bank_auto_precharge_at[bank] = now + real'(burst_length - 1) * clock_period + T_WR;
                        else
                            bank_auto_precharge_at[bank] = now + real'(burst_length) * clock_period;
                    end
                end

                3'b010: begin
                    count_precharge++;
                    check_mode_done("precharge");
                    if (command_device[10]) begin
                        for (int b = 0; b < 4; b++) begin
                            if (bank_active[b])
                                cancel_reads(cycle + cas_latency - 1, b);
                            cancel_writes(cycle, b);
                            precharge_bank(b, now);
                        end
                        precharged_all = 1'b1;
                        refreshes_since_precharge_all = 0;
                    end else begin
                        if (bank_active[bank]) begin
                            cancel_reads(cycle + cas_latency - 1, bank);
                            cancel_writes(cycle, bank);
                            precharge_bank(bank, now);
                        end
                    end
                end

                3'b001: begin
                    count_refresh++;
                    if (!all_idle(now, why))
                        fail(CHECK_BANK_STATE, $sformatf("auto refresh while %s", why));
                    for (int b = 0; b < 4; b++)
                        check_precharge_done(b, now, "auto refresh");
                    check_refresh_done(now, "auto refresh");
                    check_mode_done("auto refresh");
                    if (!initialized && (first_edge < 0.0 || now - first_edge < T_INIT))
                        fail(CHECK_INIT_WAIT, $sformatf("auto refresh %0.0f ns after the clock started (wait %0.0f)",
                             now - first_edge, T_INIT));
                    refreshed = now;
                    refreshes_since_precharge_all++;
                    refreshes_counted++;
                    refresh_index = int'(refresh_total % ROWS);
                    if (refresh_total >= ROWS && now - refresh_times[refresh_index] > T_REF) begin
                        if (reinit_armed)
                            lose_data("row refresh interval exceeded during reinitialization");
                        else
                            fail(CHECK_REFRESH_ROW, $sformatf("a row was last refreshed %0.0f ns ago (limit %0.0f for %0d rows)",
                                 now - refresh_times[refresh_index], T_REF, ROWS));
                    end
                    refresh_times[refresh_index] = now;
                    refresh_total++;
                end

                3'b000: begin
                    int requested_latency;
                    int requested_length;
                    if (!all_idle(now, why))
                        fail(CHECK_BANK_STATE, $sformatf("load mode register while %s", why));
                    for (int b = 0; b < 4; b++)
                        check_precharge_done(b, now, "load mode register");
                    check_refresh_done(now, "load mode register");
                    check_mode_done("load mode register");
                    if (!initialized && (first_edge < 0.0 || now - first_edge < T_INIT))
                        fail(CHECK_INIT_WAIT, $sformatf("load mode register %0.0f ns after the clock started (wait %0.0f)",
                             now - first_edge, T_INIT));
                    requested_latency = int'(command_device[6:4]);
                    case (command_device[2:0])
                        3'd0: requested_length = 1;
                        3'd1: requested_length = 2;
                        3'd2: requested_length = 4;
                        3'd3: requested_length = 8;
                        default: requested_length = 0;
                    endcase
                    if ((requested_latency != EXPECT_CL || requested_length != EXPECT_BL ||
                                            command_device[12:10] != 3'd0 || command_device[8:7] != 2'd0))
                        fail(CHECK_CAS_LATENCY, $sformatf("mode register 0x%04x: CL %0d, BL %0d (expected CL %0d, BL %0d, reserved bits 0)",
                             command_device[12:0], requested_latency, requested_length, EXPECT_CL, EXPECT_BL));
                    if (requested_latency == 2 || requested_latency == 3)
                        cas_latency = requested_latency;
                    if (requested_length != 0)
                        burst_length = requested_length;
                    interleaved = command_device[3];
                    single_write = command_device[9];
                    mode_valid = 1'b1;
                    period_reported = 1'b0;
                    mode_set_cycle = cycle;
                    if (initialized)
                        mode_set_since_init_check = 1'b1;
                    if (reinit_armed) begin
                        reinit_seen = 1'b1;
                        lose_data("reinitialized");
                    end
                end

                3'b110: begin
                    cancel_reads(cycle + cas_latency - 1, -1);
                    cancel_writes(cycle, -1);
                end

                default: begin
                end
            endcase

            if (!initialized && first_edge >= 0.0 && now - first_edge < T_INIT &&
                {row_strobe_n, column_strobe_n, write_enable_n} != 3'b111 &&
                {row_strobe_n, column_strobe_n, write_enable_n} != 3'b001 &&
                {row_strobe_n, column_strobe_n, write_enable_n} != 3'b000)
                fail(CHECK_INIT_WAIT, $sformatf("command %0b %0.0f ns after the clock started (wait %0.0f)",
                     {row_strobe_n, column_strobe_n, write_enable_n}, now - first_edge, T_INIT));
        end

        // write beat taken at this edge, mask latency zero
        slot = slot_of(cycle);
        last_edge_wrote = write_pending[slot];
        if (write_pending[slot]) begin
            if (now - data_changed < T_IS)
                fail(CHECK_DATA_SETUP_HOLD, $sformatf("write data changed %0.3f ns before the clock (tIS %0.2f)",
                     now - data_changed, T_IS));
            if (!dqm_device[0] || !dqm_device[1]) begin
                bit [15:0] word;
                bit [15:0] taken;
                taken = on_board(dq_device);
                word = memory.exists(write_address[slot]) ? memory[write_address[slot]] : 16'hDEAD ^ write_address[slot][15:0];
                if (!dqm_device[0])
                    word[7:0] = taken[7:0];
                if (!dqm_device[1])
                    word[15:8] = taken[15:8];
                memory[write_address[slot]] = word;
                bank_written[write_address[slot][23:22]] = now;
            end
            beats_written++;
            write_pending[slot] = 1'b0;
        end

        // read mask for the beat driven from the next edge, latency two
        slot = slot_of(cycle + 1);
        if (read_pending[slot])
            read_masked[slot] = dqm_device;

        // read data driven from this edge
        slot = slot_of(cycle);
        if (read_pending[slot]) begin
            read_beat_drive(slot, now);
        end else if (driving && capture_timing) begin
            drive_later(round_trip_ns() - CLOCK_DELAY - BIT_SPREAD / 2.0 + T_OH, 16'hFFFF, 16'($urandom));
            enable_later(round_trip_ns() - CLOCK_DELAY - BIT_SPREAD / 2.0 + T_HZ, 2'b00);
            driving = 1'b0;
            driving_enabled = 2'b00;
        end else if (driving) begin
            pin_value <= #(T_OH + DATA_DELAY) 16'($urandom);
            pin_enable <= #(T_HZ + DATA_DELAY) 16'd0;
            driving = 1'b0;
            driving_enabled = 2'b00;
        end
    end

    final begin
        if (REPORT_COMMANDS)
            $display("sdram %s: %0d activates, %0d reads, %0d writes, %0d refreshes, %0d precharges, %0d beats read, %0d written, %0d cycles after init (%0.1f%% busy), %0d unwritten reads, %0d data losses, %0d errors",
                     NAME, count_activate, count_read, count_write, count_refresh, count_precharge, beats_read, beats_written,
                     cycles_after_init, cycles_after_init > 0 ? 100.0 * real'(beats_read + beats_written) / real'(cycles_after_init) : 0.0,
                     unwritten_reads, data_losses, errors);
    end

endmodule
