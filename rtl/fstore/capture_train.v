module capture_train #(
    parameter LATENCY_FIRST = 10,
    parameter CANDIDATES = 6,
    parameter READS = 2,
    parameter TAP_START = 64,
    parameter TAP_MARGIN = 24,
    parameter TAPS_PER_PHASE = 7,
    parameter PROBE = 16,
    parameter MIN_WINDOW = 32,
    parameter FIXED_PHASE = 24,
    parameter STEP_LEAD = 2,
    parameter STEP_PULSE = 4,
    parameter STEP_SETTLE = 64,
    parameter [12:0] PATTERN_ROW = 13'h0600
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         initialized,
    input  wire         fixed_request,
    input  wire         track_request,
    input  wire         test_wanted,
    input  wire         controller_idle,

    // controller training port
    output reg          train_valid = 1'b0,
    output reg          train_write = 1'b0,
    output reg  [1:0]   train_bank = 2'd0,
    output reg  [12:0]  train_row = PATTERN_ROW,
    output reg  [8:0]   train_column = 9'd0,
    input  wire         train_taken,
    input  wire         train_read_issued,
    input  wire         train_write_issued,
    output reg          hold_reads = 1'b0,
    input  wire         reads_drained,
    input  wire         reads_waiting,
    input  wire [95:0]  dq_in,

    // capture settings
    output reg  [11:0]  tap_load_n = 12'hfff,
    output reg  [11:0]  tap_move = 12'd0,
    output reg  [11:0]  tap_direction = 12'd0,
    output reg          align_toggle = 1'b0,
    output reg          phase_step = 1'b0,
    output reg          phase_direction = 1'b0,
    output reg  [3:0]   read_latency = 4'd0,

    // report, changed only at the start and end of a run
    output reg          trained = 1'b0,
    output reg          training = 1'b0,
    output reg          fixed_mode = 1'b0,
    output reg  [5:0]   report_phase = 6'd0,
    output reg  [83:0]  report_taps = 84'd0,
    output reg  [95:0]  report_windows = 96'd0,
    output reg  [15:0]  trainings = 16'd0,
    output reg  [15:0]  moves = 16'd0,
    output reg  [15:0]  phase_moves = 16'd0,
    output reg  [15:0]  tracks = 16'd0,
    output reg  [11:0]  report_lane_fail = 12'd0,
    output reg  [95:0]  report_bit_fail = 96'd0,
    output reg          report_update = 1'b0,
    output reg          failed = 1'b0,

    // memory test: the trainer closes the ports, waits for the controller
    // to idle, and then carries each access of the test to the port
    output reg          testing = 1'b0,
    output reg          test_close = 1'b0,
    output reg          test_start = 1'b0,
    output reg          test_after_failure = 1'b0,
    input  wire         access_valid,
    input  wire         access_write,
    input  wire [1:0]   access_bank,
    input  wire [12:0]  access_row,
    input  wire [8:0]   access_column,
    output wire         access_done,
    output wire [95:0]  read_window,
    input  wire         test_end
);

    localparam LANES = 12;
    localparam [5:0] FIRST_CHECK = LATENCY_FIRST + 10;
    localparam [5:0] LAST_CHECK = LATENCY_FIRST + 10 + CANDIDATES - 1;

    // states
    localparam S_WAIT_INIT    = 0;
    localparam S_START        = 1;
    localparam S_LOAD         = 2;
    localparam S_ALIGN        = 3;
    localparam S_WRITE        = 4;
    localparam S_WRITE_WAIT   = 5;
    localparam S_FIXED_PHASE  = 6;
    localparam S_FIXED_TEST   = 7;
    localparam S_FIXED_PICK   = 8;
    localparam S_SWEEP_TAPS   = 9;
    localparam S_SWEEP_TEST   = 10;
    localparam S_SWEEP_NEXT   = 11;
    localparam S_SCAN         = 12;
    localparam S_CENTER       = 13;
    localparam S_PHASE_BACK   = 14;
    localparam S_TAPS_ZERO    = 15;
    localparam S_TAP_TEST     = 16;
    localparam S_TAP_NEXT     = 17;
    localparam S_TAP_PICK     = 18;
    localparam S_TAP_SET      = 19;
    localparam S_VERIFY       = 20;
    localparam S_VERIFY_CHECK = 21;
    localparam S_DONE         = 22;
    localparam S_FAIL         = 23;
    localparam S_IDLE         = 24;
    localparam S_HOLD         = 25;
    localparam S_PROBE_CENTER = 26;
    localparam S_PROBE_LOW    = 27;
    localparam S_PROBE_HIGH   = 28;
    localparam S_DECIDE       = 30;
    localparam S_FOLLOW       = 31;
    localparam S_TRACK_DONE   = 32;
    localparam S_HALF         = 33;
    localparam S_LOW_TEST     = 34;
    localparam S_HIGH_TEST    = 35;
    localparam S_FOLLOW_STEP  = 36;
    localparam S_MOVE         = 40;
    localparam S_MOVE_PULSE   = 41;
    localparam S_MOVE_END     = 42;
    localparam S_STEP         = 43;
    localparam S_TEST         = 44;
    localparam S_TEST_ISSUE   = 45;
    localparam S_TEST_RETURN  = 46;
    localparam S_LANE_WAIT    = 47;
    localparam S_LANES        = 48;
    localparam S_BIT_WAIT     = 49;
    localparam S_BITS         = 50;
    localparam S_TEST_CLOSE   = 51;
    localparam S_TEST_IDLE    = 52;
    localparam S_ACCESS_NEXT  = 53;
    localparam S_ACCESS_ISSUE = 54;
    localparam S_ACCESS_READ  = 55;
    localparam S_ACCESS_WRITE = 56;
    localparam S_BIT_SETTLE   = 57;

    // one-hot, STATES wide, indexed by the S_ values
    localparam STATES = 58;
    localparam [STATES-1:0] ONE = {{(STATES-1){1'b0}}, 1'b1};

    reg [STATES-1:0] state = ONE << S_WAIT_INIT;
    // one bit, set by a call and cleared by its return
    reg [STATES-1:0] return_state = {STATES{1'b0}};
    reg              state_none = 1'b0;
    reg        tracking = 1'b0;

    // The phase is not reset with the domain, because the PLL keeps its
    // stepped phase through a mem_clk reset.
    reg [5:0]  phase = 6'd0;

    // a cycle after training and tracking, which the hold wait covers
    always @(posedge clk)
        hold_reads <= training || tracking;

    // lane taps as set in the delay cells, and where they are to go
    reg [6:0]  tap [0:LANES-1];
    reg [6:0]  target [0:LANES-1];
    reg [11:0] moving = 12'd0;

    // phase steps: count, direction, pulse and settle timer
    reg [5:0]  steps_left = 6'd0;
    reg        steps_zero = 1'b1;
    reg        step_later = 1'b0;
    reg [7:0]  step_timer = 8'd0;

    // read test: per candidate latency, lanes that matched on every read
    reg [1:0]  reads_done = 2'd0;
    reg [1:0]  bank_next = 2'd0;
    // cycles since a training read issued, one-hot: bit k is set k cycles
    // after the issue, from 2 to LAST_CHECK
    reg [LAST_CHECK:2] elapsed = {(LAST_CHECK-1){1'b0}};
    reg [LANES*CANDIDATES-1:0] candidate_pass = {(LANES*CANDIDATES){1'b1}};

    // phase sweep map, candidate-major, shifted out for the longest run
    reg [48*CANDIDATES-1:0] sweep_map = {(48*CANDIDATES){1'b0}};
    reg [5:0]  sweep_step = 6'd0;
    reg [2:0]  scan_candidate = 3'd0;
    reg [5:0]  scan_step = 6'd0;
    reg [8:0]  run_length = 9'd0;
    reg [2:0]  run_candidate = 3'd0;
    reg [5:0]  run_step = 6'd0;
    reg [8:0]  best_length = 9'd0;
    reg [2:0]  best_candidate = 3'd0;
    reg [5:0]  best_step = 6'd0;
    reg [8:0]  center_left = 9'd0;
    reg        scan_compare = 1'b1;
    reg        run_zero = 1'b1;
    reg        run_longer = 1'b0;
    reg        last_scan = 1'b0;
    reg        center_zero = 1'b1;
    reg        center_one = 1'b0;
    reg        best_none = 1'b1;
    reg [2:0]  chosen_candidate = 3'd0;

    // tap sweep, per lane
    reg [6:0]  sweep_tap = 7'd0;
    reg [7:0]  lane_run [0:LANES-1];
    reg [6:0]  lane_run_start [0:LANES-1];
    reg [7:0]  lane_best [0:LANES-1];
    reg [6:0]  lane_best_start [0:LANES-1];
    reg        window_short = 1'b0;
    // per lane first, because the tap pick reads the flag three cycles
    // after the last update of lane_best
    reg [11:0] lane_short = 12'd0;

    // tracking probes
    reg [11:0] pass_center = 12'd0;
    reg [11:0] pass_low = 12'd0;
    reg [11:0] pass_high = 12'd0;
    reg        track_pending = 1'b0;
    reg        follow_step = 1'b0;
    reg [2:0]  hold_wait = 3'd0;
    reg        hold_over = 1'b0;

    integer lane;
    integer candidate;

    initial
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            tap[lane] = 7'd0;
            target[lane] = 7'd0;
            lane_run[lane] = 8'd0;
            lane_run_start[lane] = 7'd0;
            lane_best[lane] = 8'd0;
            lane_best_start[lane] = 7'd0;
        end

    // taps at the start of a tracking run
    wire [6:0] base [0:LANES-1];

    genvar each;
    generate
        for (each = 0; each < LANES; each = each + 1) begin : start_taps
            assign base[each] = report_taps[7*each +: 7];
        end
    endgenerate

    // expected words
    wire [95:0] expected [0:7];

    genvar beat;
    generate
        for (beat = 0; beat < 8; beat = beat + 1) begin : pattern
            capture_pattern word_of (.beat(beat[2:0]), .word(expected[beat]));
        end
    endgenerate

    // compare pipeline: the last eight words, then one flag per bit, then
    // one flag per lane over the bits taken into account. lane_match in a
    // cycle holds the result for a latency ten cycles shorter than
    // since_issue, bit_match a cycle earlier.
    reg [95:0] window [0:7];
    reg [95:0] bit_match = 96'd0;
    reg [11:0] lane_match = 12'd0;

    // lanes and bits left out of the choice, and those that passed somewhere
    reg [11:0] lane_ignore = 12'd0;
    reg [95:0] bit_ignore = 96'd0;
    reg [11:0] lane_seen = 12'd0;
    reg [95:0] bit_seen = 96'd0;
    reg [11:0] lane_marked = 12'd0;
    reg [95:0] bit_marked = 96'd0;
    reg        second_phase = 1'b0;
    reg        second_taps = 1'b0;

    wire [95:0] word_equal [0:7];

    genvar word;
    generate
        for (word = 0; word < 8; word = word + 1) begin : equal
            assign word_equal[word] = ~(window[word] ^ expected[7-word]);
        end
    endgenerate

    integer match_word;
    integer match_lane;

    always @(posedge clk) begin
        window[0] <= dq_in;
        for (match_word = 1; match_word < 8; match_word = match_word + 1)
            window[match_word] <= window[match_word-1];
        bit_match <= word_equal[0] & word_equal[1] & word_equal[2] & word_equal[3]
                     & word_equal[4] & word_equal[5] & word_equal[6] & word_equal[7];
        for (match_lane = 0; match_lane < LANES; match_lane = match_lane + 1)
            lane_match[match_lane] <= lane_ignore[match_lane]
                                      || &(bit_match[8*match_lane +: 8] | bit_ignore[8*match_lane +: 8]);
    end

    assign read_window = window[0];

    // Results at the chosen latency, gathered beside candidate_pass so that
    // no latency select lies in front of the decisions that use them.
    reg [11:0] chosen_pass = 12'hfff;
    reg        chosen_due = 1'b0;

    // the check of the chosen latency in the next cycle
    wire [CANDIDATES-1:0] checks_next = elapsed[FIRST_CHECK - 1 +: CANDIDATES];

    always @(posedge clk)
        chosen_due <= !train_read_issued && checks_next[chosen_candidate];

    // bits at the chosen latency, a cycle ahead of the lanes
    reg [95:0] chosen_bits = {96{1'b1}};
    reg        bit_due = 1'b0;
    wire [CANDIDATES-1:0] bit_checks_next = elapsed[FIRST_CHECK - 2 +: CANDIDATES];

    always @(posedge clk)
        bit_due <= !train_read_issued && bit_checks_next[chosen_candidate];

    // first word of a test read in window[0], a cycle after it is in dq_in
    reg word_due = 1'b0;
    reg [LAST_CHECK:2] latency_hot = {(LAST_CHECK-1){1'b0}};
    integer hot;

    always @(posedge clk) begin
        for (hot = 2; hot <= LAST_CHECK; hot = hot + 1)
            latency_hot[hot] <= {28'd0, read_latency} == hot;
        word_due <= !train_read_issued && (elapsed & latency_hot) != {(LAST_CHECK-1){1'b0}};
    end

    // A test write is done once its burst has issued, a cycle after the
    // controller has taken its word for the first beat.
    assign access_done = (state[S_ACCESS_WRITE] && train_write_issued)
                         || (state[S_ACCESS_READ] && word_due);

    // decision flags of the marks, registered two cycles ahead of their use
    reg some_lane_lost = 1'b0;
    reg every_lane_lost = 1'b0;
    reg some_bit_lost = 1'b0;
    reg anything_marked = 1'b0;
    reg [11:0] lane_dead = 12'd0;
    reg [7:0] idle_count = 8'd0;
    // a registered copy, so the controller's idle logic ends at a register
    reg       idle_seen = 1'b0;

    always @(posedge clk)
        idle_seen <= controller_idle;
    integer dead;

    // the wide flags in two steps, per lane first
    reg [11:0] lane_bits_lost = 12'd0;
    reg [11:0] lane_any_marked = 12'd0;

    always @(posedge clk) begin
        some_lane_lost  <= lane_seen != 12'hfff;
        every_lane_lost <= lane_seen == 12'd0;
        some_bit_lost   <= lane_bits_lost != 12'd0;
        anything_marked <= lane_any_marked != 12'd0;
        for (dead = 0; dead < LANES; dead = dead + 1) begin
            lane_dead[dead]       <= &bit_ignore[8*dead +: 8];
            lane_bits_lost[dead]  <= bit_seen[8*dead +: 8] != 8'hff;
            lane_any_marked[dead] <= lane_marked[dead] || bit_marked[8*dead +: 8] != 8'd0;
        end
    end

    wire [5:0] phase_later = (phase == 6'd47) ? 6'd0 : phase + 6'd1;
    wire [5:0] phase_earlier = (phase == 6'd0) ? 6'd47 : phase - 6'd1;

    // shortest way to the fixed phase, registered, because the phase only
    // changes in phase steps long before
    wire [5:0] fixed_ahead = (FIXED_PHASE[5:0] >= phase) ? FIXED_PHASE[5:0] - phase : FIXED_PHASE[5:0] + 6'd48 - phase;
    reg        fixed_later = 1'b0;
    reg [5:0]  fixed_steps = 6'd0;
    reg        fixed_zero = 1'b0;

    always @(posedge clk) begin
        fixed_later <= fixed_ahead <= 6'd24;
        fixed_steps <= (fixed_ahead <= 6'd24) ? fixed_ahead : 6'd48 - fixed_ahead;
        fixed_zero  <= fixed_ahead == 6'd0;
    end

    // Lanes near either end of their range, for the phase follow, kept with
    // the taps. The flags for a tap one lower and one higher are registered
    // ahead, because a tap never moves in the cycle before a tap move.
    reg [11:0] near_low = 12'hfff;
    reg [11:0] near_high = 12'd0;
    reg [11:0] low_after_down = 12'd0;
    reg [11:0] low_after_up = 12'd0;
    reg [11:0] high_after_down = 12'd0;
    reg [11:0] high_after_up = 12'd0;
    integer near_lane;

    always @(posedge clk)
        for (near_lane = 0; near_lane < LANES; near_lane = near_lane + 1) begin
            low_after_down[near_lane]  <= tap[near_lane] - 7'd1 < PROBE[6:0];
            low_after_up[near_lane]    <= tap[near_lane] + 7'd1 < PROBE[6:0];
            high_after_down[near_lane] <= tap[near_lane] - 7'd1 > 7'd127 - PROBE[6:0];
            high_after_up[near_lane]   <= tap[near_lane] + 7'd1 > 7'd127 - PROBE[6:0];
        end

    // Decisions precomputed a cycle ahead. Their inputs are settled at
    // least two cycles before the state that uses them.
    reg        any_near_low = 1'b0;
    reg        any_near_high = 1'b0;
    reg [11:0] lane_longer = 12'd0;
    reg [11:0] lane_run_zero = 12'd0;
    reg [11:0] tap_lower = 12'd0;
    reg [11:0] tap_higher = 12'd0;
    reg [3:0]  move_count = 4'd0;
    reg [2:0]  moved_groups [0:2];
    reg        lane_lost = 1'b0;
    reg        sweep_last = 1'b0;
    reg        sweep_end = 1'b0;
    reg        last_read = 1'b0;
    reg [3:0]  moving_groups = 4'd0;
    reg [11:0] center_low = 12'd0;
    reg [11:0] center_high = 12'd0;
    reg [6:0]  probe_below [0:LANES-1];
    reg [6:0]  probe_above [0:LANES-1];
    reg [7:0]  center_sum [0:LANES-1];
    reg [6:0]  decide_target [0:LANES-1];
    reg [6:0]  follow_target [0:LANES-1];
    reg [6:0]  sweep_next = 7'd1;
    integer ahead;

    initial begin
        for (ahead = 0; ahead < 3; ahead = ahead + 1)
            moved_groups[ahead] = 3'd0;
        for (ahead = 0; ahead < LANES; ahead = ahead + 1) begin
            probe_below[ahead] = 7'd0;
            probe_above[ahead] = 7'd0;
            center_sum[ahead] = 8'd0;
            decide_target[ahead] = 7'd0;
            follow_target[ahead] = 7'd0;
        end
    end

    always @(posedge clk) begin
        any_near_low  <= near_low != 12'd0;
        any_near_high <= near_high != 12'd0;
        for (ahead = 0; ahead < 3; ahead = ahead + 1)
            moved_groups[ahead] <= ones_of_four(pass_low[4*ahead +: 4] ^ pass_high[4*ahead +: 4]);
        move_count    <= {1'b0, moved_groups[0]} + {1'b0, moved_groups[1]} + {1'b0, moved_groups[2]};
        lane_lost     <= (pass_center | pass_low | pass_high) != 12'hfff;
        sweep_next    <= sweep_tap + 7'd1;
        sweep_last    <= sweep_step == 6'd47;
        sweep_end     <= sweep_tap == 7'd127;
        last_read     <= reads_done == READS[1:0] - 2'd1;
        moving_groups <= 4'd0;
        window_short  <= lane_short != 12'd0;
        for (ahead = 0; ahead < LANES; ahead = ahead + 1) begin
            if (tap[ahead] != target[ahead])
                moving_groups[ahead / 3] <= 1'b1;
            lane_short[ahead]  <= lane_best[ahead] < MIN_WINDOW[7:0];
            center_low[ahead]  <= {1'b0, lane_best_start[ahead]} + {1'b0, lane_best[ahead][7:1]} < {1'b0, TAP_MARGIN[6:0]};
            center_high[ahead] <= {1'b0, lane_best_start[ahead]} + {1'b0, lane_best[ahead][7:1]} > 8'd127 - TAP_MARGIN[7:0];
        end
        for (ahead = 0; ahead < LANES; ahead = ahead + 1) begin
            lane_longer[ahead]   <= lane_run[ahead] >= lane_best[ahead];
            lane_run_zero[ahead] <= lane_run[ahead] == 8'd0;
            tap_lower[ahead]     <= pass_low[ahead] && !pass_high[ahead] && tap[ahead] != 7'd0;
            tap_higher[ahead]    <= pass_high[ahead] && !pass_low[ahead] && tap[ahead] != 7'd127;
            probe_below[ahead]   <= (base[ahead] < PROBE[6:0]) ? 7'd0 : base[ahead] - PROBE[6:0];
            probe_above[ahead]   <= (base[ahead] > 7'd127 - PROBE[6:0]) ? 7'd127 : base[ahead] + PROBE[6:0];
            center_sum[ahead]    <= {1'b0, lane_best_start[ahead]} + {1'b0, lane_best[ahead][7:1]};

            // The decisions read their targets from these, two registers
            // after the taps and probe results, when target equals tap.
            if (tap_lower[ahead])
                decide_target[ahead] <= tap[ahead] - 7'd1;
            else if (tap_higher[ahead])
                decide_target[ahead] <= tap[ahead] + 7'd1;
            else
                decide_target[ahead] <= tap[ahead];
            if (any_near_low && !any_near_high)
                follow_target[ahead] <= tap[ahead] + TAPS_PER_PHASE[6:0];
            else if (any_near_high && !any_near_low)
                follow_target[ahead] <= tap[ahead] - TAPS_PER_PHASE[6:0];
            else
                follow_target[ahead] <= tap[ahead];
        end
    end

    function [2:0] ones_of_four(input [3:0] bits);
        ones_of_four = {2'd0, bits[0]} + {2'd0, bits[1]} + {2'd0, bits[2]} + {2'd0, bits[3]};
    endfunction

    // lanes with most matches at each candidate, for the fixed setting. The
    // group counts run every cycle. The candidate at the bottom is settled
    // a cycle before the state that counts it.
    reg [3:0] fixed_best_count = 4'd0;
    reg [3:0] fixed_count = 4'd0;
    reg [2:0] fixed_groups [0:2];
    reg       fixed_better = 1'b0;
    reg [1:0] fixed_step = 2'd0;
    integer group;

    initial
        for (group = 0; group < 3; group = group + 1)
            fixed_groups[group] = 3'd0;

    always @(posedge clk) begin
        fixed_better <= fixed_count > fixed_best_count;
        for (group = 0; group < 3; group = group + 1)
            fixed_groups[group] <= ones_of_four(candidate_pass[4*group +: 4]);
        state_none <= state == {STATES{1'b0}};
    end
    reg [2:0] fixed_scan = 3'd0;

    always @(posedge clk) begin
        if (track_request)
            track_pending <= 1'b1;
        report_update <= 1'b0;
        failed <= 1'b0;
        test_close <= 1'b0;
        test_start <= 1'b0;

        // Every state names its successor, itself too, so that a state bit
        // only depends on the transitions into it.
        (* parallel_case *)
        case (1'b1)
            state[S_WAIT_INIT]: begin
                state <= ONE << S_WAIT_INIT;
                if (initialized)
                    state <= ONE << S_START;
            end

            // a training: reset the taps, align the ring, write the pattern
            state[S_START]: begin
                trained    <= 1'b0;
                training   <= 1'b1;
                tracking   <= 1'b0;
                testing    <= 1'b0;
                test_after_failure <= 1'b0;
                train_row    <= PATTERN_ROW;
                train_column <= 9'd0;
                lane_ignore  <= 12'd0;
                bit_ignore   <= 96'd0;
                lane_seen    <= 12'd0;
                bit_seen     <= 96'd0;
                lane_marked  <= 12'd0;
                bit_marked   <= 96'd0;
                second_phase <= 1'b0;
                second_taps  <= 1'b0;
                fixed_mode <= fixed_request;
                trainings  <= trainings + 16'd1;
                report_update <= 1'b1;
                tap_load_n <= 12'h000;
                step_timer <= 8'd0;
                state      <= ONE << S_LOAD;
            end

            state[S_LOAD]: begin
                state <= ONE << S_LOAD;
                for (lane = 0; lane < LANES; lane = lane + 1) begin
                    tap[lane] <= 7'd0;
                    near_low[lane]  <= 7'd0 < PROBE[6:0];
                    near_high[lane] <= 7'd0 > 7'd127 - PROBE[6:0];
                    target[lane] <= 7'd0;
                end
                step_timer <= step_timer + 8'd1;
                if (step_timer == 8'd3) begin
                    tap_load_n   <= 12'hfff;
                    align_toggle <= !align_toggle;
                    step_timer   <= 8'd0;
                    state        <= ONE << S_ALIGN;
                end
            end

            state[S_ALIGN]: begin
                state <= ONE << S_ALIGN;
                step_timer <= step_timer + 8'd1;
                if (step_timer == 8'd31) begin
                    step_timer <= 8'd0;
                    bank_next <= 2'd0;
                    state     <= ONE << S_WRITE;
                end
            end

            state[S_WRITE]: begin
                train_valid <= 1'b1;
                train_write <= 1'b1;
                train_bank  <= bank_next;
                state       <= ONE << S_WRITE_WAIT;
            end

            state[S_WRITE_WAIT]: begin
                state <= ONE << S_WRITE_WAIT;
                if (train_taken) begin
                    train_valid <= 1'b0;
                    bank_next   <= bank_next + 2'd1;
                    if (bank_next == 2'd3)
                        state <= fixed_mode ? ONE << S_FIXED_PHASE : ONE << S_SWEEP_TAPS;
                    else
                        state <= ONE << S_WRITE;
                end
            end

            // fixed setting: phase FIXED_PHASE, taps 0, the latency that
            // matches most lanes
            state[S_FIXED_PHASE]: begin
                step_later   <= fixed_later;
                steps_left   <= fixed_steps;
                steps_zero   <= fixed_zero;
                return_state[S_FIXED_TEST] <= 1'b1;
                state        <= ONE << S_STEP;
            end

            state[S_FIXED_TEST]: begin
                return_state[S_FIXED_PICK] <= 1'b1;
                fixed_scan   <= 3'd0;
                fixed_step   <= 2'd0;
                fixed_best_count <= 4'd0;
                chosen_candidate <= 3'd0;
                state        <= ONE << S_TEST;
            end

            // three cycles per candidate: count, compare, keep the best
            state[S_FIXED_PICK]: begin
                state <= ONE << S_FIXED_PICK;
                fixed_step <= (fixed_step == 2'd2) ? 2'd0 : fixed_step + 2'd1;
                if (fixed_step == 2'd0) begin
                    candidate_pass <= candidate_pass >> LANES;
                    fixed_count    <= {1'b0, fixed_groups[0]} + {1'b0, fixed_groups[1]} + {1'b0, fixed_groups[2]};
                end
                if (fixed_step == 2'd2) begin
                    if (fixed_better) begin
                        fixed_best_count <= fixed_count;
                        chosen_candidate <= fixed_scan;
                    end
                    fixed_scan <= fixed_scan + 3'd1;
                    if (fixed_scan == CANDIDATES[2:0] - 3'd1)
                        state <= ONE << S_DONE;
                end
            end

            // phase sweep over one period, every candidate latency at once
            state[S_SWEEP_TAPS]: begin
                for (lane = 0; lane < LANES; lane = lane + 1)
                    target[lane] <= TAP_START[6:0];
                sweep_step   <= 6'd0;
                return_state[S_SWEEP_TEST] <= 1'b1;
                state        <= ONE << S_MOVE;
            end

            state[S_SWEEP_TEST]: begin
                return_state[S_SWEEP_NEXT] <= 1'b1;
                state        <= ONE << S_TEST;
            end

            state[S_SWEEP_NEXT]: begin
                for (candidate = 0; candidate < CANDIDATES; candidate = candidate + 1)
                    sweep_map[48*candidate +: 48] <= {&candidate_pass[LANES*candidate +: LANES],
                                                      sweep_map[48*candidate + 1 +: 47]};
                for (lane = 0; lane < LANES; lane = lane + 1)
                    for (candidate = 0; candidate < CANDIDATES; candidate = candidate + 1)
                        if (candidate_pass[LANES*candidate + lane])
                            lane_seen[lane] <= 1'b1;
                sweep_step   <= sweep_step + 6'd1;
                step_later   <= 1'b1;
                steps_left   <= 6'd1;
                steps_zero   <= 1'b0;
                if (sweep_last) begin
                    state <= ONE << S_LANE_WAIT;
                end else begin
                    return_state[S_SWEEP_TEST] <= 1'b1;
                    state <= ONE << S_STEP;
                end
            end

            state[S_LANE_WAIT]: begin
                state <= ONE << S_LANES;
            end

            // Lanes that passed at no position are marked after the first
            // sweep, which runs again without them if any lane is left.
            state[S_LANES]: begin
                if (!second_phase)
                    lane_marked <= ~lane_seen;
                if (!second_phase && some_lane_lost && !every_lane_lost) begin
                    second_phase <= 1'b1;
                    lane_ignore  <= ~lane_seen;
                    sweep_step   <= 6'd0;
                    state        <= ONE << S_SWEEP_TEST;
                end else begin
                    scan_candidate <= 3'd0;
                    scan_step      <= 6'd0;
                    run_length     <= 9'd0;
                    best_length    <= 9'd0;
                    center_left    <= 9'd0;
                    scan_compare   <= 1'b1;
                    state          <= ONE << S_SCAN;
                end
            end

            // Longest passing run in the order of the sample position, one
            // position every two cycles: the compares of the run with the
            // best so far are registered in the first.
            state[S_SCAN]: begin
                state <= ONE << S_SCAN;
                scan_compare <= !scan_compare;
                run_zero     <= run_length == 9'd0;
                run_longer   <= run_length >= best_length;
                last_scan    <= scan_step == 6'd47 && scan_candidate == CANDIDATES[2:0] - 3'd1;
                if (!scan_compare) begin
                    sweep_map <= sweep_map >> 1;
                    if (sweep_map[0]) begin
                        run_length <= run_length + 9'd1;
                        if (run_zero) begin
                            run_candidate <= scan_candidate;
                            run_step      <= scan_step;
                        end
                        if (run_longer) begin
                            best_length    <= run_length + 9'd1;
                            best_candidate <= run_zero ? scan_candidate : run_candidate;
                            best_step      <= run_zero ? scan_step : run_step;
                        end
                    end else begin
                        run_length <= 9'd0;
                    end
                    scan_step <= (scan_step == 6'd47) ? 6'd0 : scan_step + 6'd1;
                    if (scan_step == 6'd47)
                        scan_candidate <= scan_candidate + 3'd1;
                    if (last_scan)
                        state <= ONE << S_HALF;
                end
            end

            state[S_HALF]: begin
                center_left <= best_length >> 1;
                center_zero <= best_length[8:1] == 8'd0;
                center_one  <= best_length[8:1] == 8'd1;
                best_none   <= best_length == 9'd0;
                state       <= ONE << S_CENTER;
            end

            // walk half the run from its start, then step back to that phase
            state[S_CENTER]: begin
                state <= ONE << S_CENTER;
                if (best_none) begin
                    chosen_candidate <= 3'd0;
                    state <= ONE << S_FAIL;
                end else if (!center_zero) begin
                    center_left <= center_left - 9'd1;
                    center_zero <= center_one;
                    center_one  <= center_left == 9'd2;
                    best_step   <= (best_step == 6'd47) ? 6'd0 : best_step + 6'd1;
                    if (best_step == 6'd47)
                        best_candidate <= best_candidate + 3'd1;
                    if (center_one)
                        state <= ONE << S_PHASE_BACK;
                end else begin
                    state <= ONE << S_PHASE_BACK;
                end
            end

            state[S_PHASE_BACK]: begin
                chosen_candidate <= best_candidate;
                step_later       <= 1'b0;
                steps_left       <= 6'd47 - best_step;
                steps_zero       <= best_step == 6'd47;
                state            <= ONE << S_STEP;
                return_state[S_TAPS_ZERO] <= 1'b1;
            end

            // tap sweep at the chosen phase and latency
            state[S_TAPS_ZERO]: begin
                lane_ignore <= 12'd0;
                for (lane = 0; lane < LANES; lane = lane + 1) begin
                    target[lane]          <= 7'd0;
                    lane_run[lane]        <= 8'd0;
                    lane_best[lane]       <= 8'd0;
                    lane_best_start[lane] <= 7'd0;
                end
                sweep_tap    <= 7'd0;
                return_state[S_TAP_TEST] <= 1'b1;
                state        <= ONE << S_MOVE;
            end

            state[S_TAP_TEST]: begin
                return_state[S_TAP_NEXT] <= 1'b1;
                state        <= ONE << S_TEST;
            end

            state[S_TAP_NEXT]: begin
                for (lane = 0; lane < LANES; lane = lane + 1) begin
                    if (chosen_pass[lane]) begin
                        lane_run[lane] <= lane_run[lane] + 8'd1;
                        if (lane_run_zero[lane])
                            lane_run_start[lane] <= sweep_tap;
                        if (lane_longer[lane]) begin
                            lane_best[lane]       <= lane_run[lane] + 8'd1;
                            lane_best_start[lane] <= lane_run_zero[lane] ? sweep_tap : lane_run_start[lane];
                        end
                    end else begin
                        lane_run[lane] <= 8'd0;
                    end
                    target[lane] <= sweep_next;
                end
                bit_seen  <= bit_seen | chosen_bits;
                sweep_tap <= sweep_next;
                if (sweep_end) begin
                    state <= ONE << S_BIT_WAIT;
                end else begin
                    return_state[S_TAP_TEST] <= 1'b1;
                    state <= ONE << S_MOVE;
                end
            end

            state[S_BIT_WAIT]: begin
                state <= ONE << S_BIT_SETTLE;
            end

            state[S_BIT_SETTLE]: begin
                state <= ONE << S_BITS;
            end

            // Bits that matched at no tap are marked after the first sweep,
            // which runs again without them.
            state[S_BITS]: begin
                if (!second_taps && some_bit_lost) begin
                    second_taps <= 1'b1;
                    bit_ignore  <= ~bit_seen;
                    bit_marked  <= ~bit_seen;
                    state       <= ONE << S_TAPS_ZERO;
                end else begin
                    state <= ONE << S_TAP_PICK;
                end
            end

            // middle of each window, kept TAP_MARGIN from the ends
            state[S_TAP_PICK]: begin
                for (lane = 0; lane < LANES; lane = lane + 1)
                    report_windows[8*lane +: 8] <= lane_dead[lane] ? 8'd0 : lane_best[lane];
                state <= ONE << S_TAP_SET;
            end

            state[S_TAP_SET]: begin
                for (lane = 0; lane < LANES; lane = lane + 1)
                    target[lane] <= center_low[lane] ? TAP_MARGIN[6:0]
                                  : center_high[lane] ? 7'd127 - TAP_MARGIN[6:0] : center_sum[lane][6:0];
                if (window_short && !test_wanted) begin
                    state <= ONE << S_FAIL;
                end else begin
                    return_state[S_VERIFY] <= 1'b1;
                    state <= ONE << S_MOVE;
                end
            end

            state[S_VERIFY]: begin
                return_state[S_VERIFY_CHECK] <= 1'b1;
                state        <= ONE << S_TEST;
            end

            state[S_VERIFY_CHECK]: begin
                state <= (chosen_pass == 12'hfff && !window_short && !anything_marked) ? ONE << S_DONE : ONE << S_FAIL;
            end

            // A training that ends while a test is wanted leaves trained
            // low, so the ports stay closed, and hands over to the test.
            state[S_DONE]: begin
                trained       <= !test_wanted;
                training      <= 1'b0;
                tracking      <= 1'b0;
                track_pending <= 1'b0;
                read_latency  <= LATENCY_FIRST[3:0] + {1'b0, chosen_candidate};
                report_phase  <= phase;
                for (lane = 0; lane < LANES; lane = lane + 1)
                    report_taps[7*lane +: 7] <= tap[lane];
                if (fixed_mode)
                    report_windows <= 96'd0;
                report_lane_fail <= lane_marked;
                report_bit_fail  <= bit_marked;
                report_update <= 1'b1;
                state         <= test_wanted ? ONE << S_TEST_CLOSE : ONE << S_IDLE;
            end

            // A failed training retries, unless a test is wanted: then the
            // taps go to their targets and the test runs at that setting.
            state[S_FAIL]: begin
                failed <= 1'b1;
                report_lane_fail <= lane_marked;
                report_bit_fail  <= bit_marked;
                if (test_wanted) begin
                    test_after_failure <= 1'b1;
                    return_state[S_DONE] <= 1'b1;
                    state <= ONE << S_MOVE;
                end else begin
                    state <= ONE << S_START;
                end
            end

            // tracking, once per request, while no read is waiting
            state[S_IDLE]: begin
                state <= ONE << S_IDLE;
                hold_wait <= 3'd0;
                hold_over <= 1'b0;
                if (test_wanted) begin
                    state <= ONE << S_TEST_CLOSE;
                end else if (track_pending && !fixed_mode && !reads_waiting) begin
                    tracking <= 1'b1;
                    state    <= ONE << S_HOLD;
                end
            end

            state[S_HOLD]: begin
                state <= ONE << S_HOLD;
                if (hold_wait != 3'd6)
                    hold_wait <= hold_wait + 3'd1;
                hold_over    <= hold_wait >= 3'd5;
                if (hold_over && reads_drained) begin
                    track_pending <= 1'b0;
                    return_state[S_PROBE_CENTER] <= 1'b1;
                    state         <= ONE << S_TEST;
                end
            end

            state[S_PROBE_CENTER]: begin
                pass_center <= chosen_pass;
                for (lane = 0; lane < LANES; lane = lane + 1)
                    target[lane] <= probe_below[lane];
                return_state[S_LOW_TEST] <= 1'b1;
                state        <= ONE << S_MOVE;
            end

            state[S_LOW_TEST]: begin
                return_state[S_PROBE_LOW] <= 1'b1;
                state        <= ONE << S_TEST;
            end

            state[S_PROBE_LOW]: begin
                pass_low <= chosen_pass;
                for (lane = 0; lane < LANES; lane = lane + 1)
                    target[lane] <= probe_above[lane];
                return_state[S_HIGH_TEST] <= 1'b1;
                state        <= ONE << S_MOVE;
            end

            state[S_HIGH_TEST]: begin
                return_state[S_PROBE_HIGH] <= 1'b1;
                state        <= ONE << S_TEST;
            end

            state[S_PROBE_HIGH]: begin
                pass_high <= chosen_pass;
                for (lane = 0; lane < LANES; lane = lane + 1)
                    target[lane] <= base[lane];
                return_state[S_DECIDE] <= 1'b1;
                state        <= ONE << S_MOVE;
            end

            // one tap towards the side that still passes
            state[S_DECIDE]: begin
                if (lane_lost) begin
                    state <= ONE << S_START;
                end else begin
                    return_state[S_FOLLOW] <= 1'b1;
                    for (lane = 0; lane < LANES; lane = lane + 1)
                        target[lane] <= decide_target[lane];
                    moves <= moves + {12'd0, move_count};
                    state <= ONE << S_MOVE;
                end
            end

            // A lane near an end of its range moves the phase one step, and
            // every lane's taps follow by the same time. Lanes near both ends
            // at once leave the phase where it is.
            state[S_FOLLOW]: begin
                follow_step <= any_near_low != any_near_high;
                step_later  <= any_near_low;
                steps_left  <= 6'd1;
                steps_zero  <= 1'b0;
                for (lane = 0; lane < LANES; lane = lane + 1)
                    target[lane] <= follow_target[lane];
                return_state[S_FOLLOW_STEP] <= 1'b1;
                state        <= ONE << S_MOVE;
            end

            state[S_FOLLOW_STEP]: begin
                if (follow_step)
                    phase_moves <= phase_moves + 16'd1;
                if (follow_step)
                    return_state[S_TRACK_DONE] <= 1'b1;
                state <= follow_step ? ONE << S_STEP : ONE << S_TRACK_DONE;
            end

            state[S_TRACK_DONE]: begin
                tracking     <= 1'b0;
                tracks       <= tracks + 16'd1;
                report_phase <= phase;
                for (lane = 0; lane < LANES; lane = lane + 1)
                    report_taps[7*lane +: 7] <= tap[lane];
                report_update <= 1'b1;
                state         <= ONE << S_IDLE;
            end

            // memory test: close the ports, wait for the controller to idle
            state[S_TEST_CLOSE]: begin
                trained       <= 1'b0;
                testing       <= 1'b1;
                test_close    <= 1'b1;
                track_pending <= 1'b0;
                idle_count    <= 8'd0;
                state         <= ONE << S_TEST_IDLE;
            end

            state[S_TEST_IDLE]: begin
                state      <= ONE << S_TEST_IDLE;
                idle_count <= idle_seen ? idle_count + 8'd1 : 8'd0;
                if (idle_count == 8'd15) begin
                    test_start <= 1'b1;
                    state      <= ONE << S_ACCESS_NEXT;
                end
            end

            // each access of the test through the port, then a full training
            state[S_ACCESS_NEXT]: begin
                state <= ONE << S_ACCESS_NEXT;
                track_pending <= 1'b0;
                if (test_end) begin
                    state <= ONE << S_START;
                end else if (access_valid) begin
                    train_valid  <= 1'b1;
                    train_write  <= access_write;
                    train_bank   <= access_bank;
                    train_row    <= access_row;
                    train_column <= access_column;
                    state        <= ONE << S_ACCESS_ISSUE;
                end
            end

            state[S_ACCESS_ISSUE]: begin
                state <= ONE << S_ACCESS_ISSUE;
                if (train_taken) begin
                    train_valid <= 1'b0;
                    state       <= train_write ? ONE << S_ACCESS_WRITE : ONE << S_ACCESS_READ;
                end
            end

            state[S_ACCESS_WRITE]: begin
                state <= train_write_issued ? ONE << S_ACCESS_NEXT : ONE << S_ACCESS_WRITE;
            end

            state[S_ACCESS_READ]: begin
                state <= word_due ? ONE << S_ACCESS_NEXT : ONE << S_ACCESS_READ;
            end

            // taps one step per three cycles towards their targets; the cell
            // moves on the falling edge of MOVE
            state[S_MOVE]: begin
                for (lane = 0; lane < LANES; lane = lane + 1) begin
                    moving[lane]        <= tap[lane] != target[lane];
                    tap_direction[lane] <= target[lane] < tap[lane];
                end
                state <= ONE << S_MOVE_PULSE;
            end

            // tap_move is zero here, so loading no move changes nothing
            state[S_MOVE_PULSE]: begin
                tap_move <= moving;
                if (moving_groups == 4'd0) begin
                    return_state <= {STATES{1'b0}};
                    state        <= return_state;
                end else begin
                    state <= ONE << S_MOVE_END;
                end
            end

            state[S_MOVE_END]: begin
                tap_move <= 12'd0;
                for (lane = 0; lane < LANES; lane = lane + 1)
                    if (moving[lane]) begin
                        tap[lane]       <= tap_direction[lane] ? tap[lane] - 7'd1 : tap[lane] + 7'd1;
                        near_low[lane]  <= tap_direction[lane] ? low_after_down[lane] : low_after_up[lane];
                        near_high[lane] <= tap_direction[lane] ? high_after_down[lane] : high_after_up[lane];
                    end
                moving <= 12'd0;
                state  <= ONE << S_MOVE;
            end

            // phase steps: direction ahead of the pulse, then the settle time
            state[S_STEP]: begin
                state <= ONE << S_STEP;
                phase_direction <= !step_later;
                step_timer      <= step_timer + 8'd1;
                if (steps_zero) begin
                    step_timer   <= 8'd0;
                    return_state <= {STATES{1'b0}};
                    state        <= return_state;
                end else if (step_timer == STEP_LEAD[7:0]) begin
                    phase_step <= 1'b1;
                end else if (step_timer == STEP_LEAD[7:0] + STEP_PULSE[7:0]) begin
                    phase_step <= 1'b0;
                    phase      <= step_later ? phase_later : phase_earlier;
                end else if (step_timer == STEP_LEAD[7:0] + STEP_PULSE[7:0] + STEP_SETTLE[7:0]) begin
                    step_timer <= 8'd0;
                    steps_left <= steps_left - 6'd1;
                    steps_zero <= steps_left == 6'd1;
                end
            end

            // read tests: READS bursts from successive banks
            state[S_TEST]: begin
                candidate_pass <= {(LANES*CANDIDATES){1'b1}};
                chosen_pass    <= 12'hfff;
                chosen_bits    <= {96{1'b1}};
                reads_done     <= 2'd0;
                state          <= ONE << S_TEST_ISSUE;
            end

            state[S_TEST_ISSUE]: begin
                state <= ONE << S_TEST_ISSUE;
                train_valid <= 1'b1;
                train_write <= 1'b0;
                train_bank  <= bank_next;
                if (train_taken) begin
                    train_valid <= 1'b0;
                    bank_next   <= bank_next + 2'd1;
                    state       <= ONE << S_TEST_RETURN;
                end
            end

            state[S_TEST_RETURN]: begin
                state <= ONE << S_TEST_RETURN;
                for (candidate = 0; candidate < CANDIDATES; candidate = candidate + 1)
                    if (elapsed[FIRST_CHECK + candidate[5:0]])
                        candidate_pass[LANES*candidate +: LANES] <= candidate_pass[LANES*candidate +: LANES] & lane_match;
                if (chosen_due)
                    chosen_pass <= chosen_pass & lane_match;
                if (bit_due)
                    chosen_bits <= chosen_bits & bit_match;
                if (elapsed[LAST_CHECK]) begin
                    reads_done <= reads_done + 2'd1;
                    if (last_read) begin
                        return_state <= {STATES{1'b0}};
                        state        <= return_state;
                    end else begin
                        state <= ONE << S_TEST_ISSUE;
                    end
                end
            end

            // With no bit set the register is loaded with zero, which it
            // holds already. Without a hold here, every bit is an OR of the
            // transitions into it and needs no enable from all the others.
            default: state <= {STATES{1'b0}};
        endcase

        // a state register with no bit set restarts, a cycle late
        if (state_none) begin
            state[S_START] <= 1'b1;
            return_state   <= {STATES{1'b0}};
        end

        // from 2 in the second cycle after the issue
        if (train_read_issued)
            elapsed <= {{(LAST_CHECK-2){1'b0}}, 1'b1};
        else
            elapsed <= {elapsed[LAST_CHECK-1:2], 1'b0};

        if (rst) begin
            state         <= ONE << S_WAIT_INIT;
            return_state  <= {STATES{1'b0}};
            train_valid   <= 1'b0;
            tap_load_n    <= 12'hfff;
            tap_move      <= 12'd0;
            phase_step    <= 1'b0;
            trained       <= 1'b0;
            training      <= 1'b0;
            tracking      <= 1'b0;
            fixed_mode    <= 1'b0;
            track_pending <= 1'b0;
            elapsed       <= {(LAST_CHECK-1){1'b0}};
            trainings     <= 16'd0;
            moves         <= 16'd0;
            phase_moves   <= 16'd0;
            tracks        <= 16'd0;
            report_update <= 1'b0;
            failed        <= 1'b0;
            step_timer    <= 8'd0;
            testing       <= 1'b0;
            test_close    <= 1'b0;
            test_start    <= 1'b0;
            train_row     <= PATTERN_ROW;
            train_column  <= 9'd0;
        end
    end

endmodule
