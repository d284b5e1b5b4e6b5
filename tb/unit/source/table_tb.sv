module table_tb;

    typedef struct {
        string name;
        int    total, active, lines, active_lines;
        int    hs_start, hs_end, vs_start, vs_end;
        real   clock_mhz;
        bit    pairs;
    } timing_t;

    localparam int DMT_1280X1024 = 0;
    localparam int CVT_RB_1920X1200 = 1;
    localparam int CVT_RB_1680X1050 = 2;
    localparam int CVT_1680X1050 = 3;
    localparam int CVT_RB_1440X900 = 4;
    localparam int CVT_1440X900 = 5;
    localparam int DMT_1366X768 = 6;
    localparam int DMT_1360X768 = 7;
    localparam int DMT_1280X960 = 8;
    localparam int CVT_RB_1280X800 = 9;
    localparam int DMT_1024X768 = 10;
    localparam int DMT_800X600 = 11;
    localparam int CVT_RB_1600X1200 = 12;
    localparam int DMT_1600X1200 = 13;
    localparam int CEA_720P50 = 14;
    localparam int CEA_1080P50 = 15;
    localparam int CEA_1080P60 = 16;
    localparam int CEA_720P60 = 17;
    localparam int DMT_RB_1600X900 = 18;
    localparam int CVT_RB_1600X900 = 19;
    localparam int CVT_1600X900 = 20;
    localparam int CVT_RB_1920X1080 = 21;

    // VESA DMT, CVT and CEA-861 figures in src_clk clocks. Pixel clocks above
    // 82.5 MHz arrive as pairs (half the pixel counts), the others as one
    // pixel per clock as the receiver is set for them.
    function automatic timing_t timing_of(input int id);
        timing_t t;
        t.pairs = 1'b1;
        case (id)
            DMT_1280X1024: begin t.name = "1280x1024 at 60 Hz (DMT, 108 MHz, pairs)";
                t.total = 844; t.active = 640; t.lines = 1066; t.active_lines = 1024;
                t.hs_start = 664; t.hs_end = 720; t.vs_start = 1025; t.vs_end = 1028; t.clock_mhz = 54.0; end
            CVT_RB_1920X1200: begin t.name = "1920x1200 at 60 Hz (CVT reduced blanking, 154 MHz, pairs)";
                t.total = 1040; t.active = 960; t.lines = 1235; t.active_lines = 1200;
                t.hs_start = 984; t.hs_end = 1000; t.vs_start = 1203; t.vs_end = 1209; t.clock_mhz = 77.0; end
            CVT_RB_1680X1050: begin t.name = "1680x1050 at 60 Hz (CVT reduced blanking, 119 MHz, pairs)";
                t.total = 920; t.active = 840; t.lines = 1080; t.active_lines = 1050;
                t.hs_start = 864; t.hs_end = 880; t.vs_start = 1053; t.vs_end = 1059; t.clock_mhz = 59.5; end
            CVT_1680X1050: begin t.name = "1680x1050 at 60 Hz (CVT, 146.25 MHz, pairs)";
                t.total = 1120; t.active = 840; t.lines = 1089; t.active_lines = 1050;
                t.hs_start = 892; t.hs_end = 980; t.vs_start = 1053; t.vs_end = 1059; t.clock_mhz = 73.125; end
            CVT_RB_1440X900: begin t.name = "1440x900 at 60 Hz (CVT reduced blanking, 88.75 MHz, pairs)";
                t.total = 800; t.active = 720; t.lines = 926; t.active_lines = 900;
                t.hs_start = 744; t.hs_end = 760; t.vs_start = 903; t.vs_end = 909; t.clock_mhz = 44.375; end
            CVT_1440X900: begin t.name = "1440x900 at 60 Hz (CVT, 106.5 MHz, pairs)";
                t.total = 952; t.active = 720; t.lines = 934; t.active_lines = 900;
                t.hs_start = 760; t.hs_end = 836; t.vs_start = 903; t.vs_end = 909; t.clock_mhz = 53.25; end
            DMT_1366X768: begin t.name = "1366x768 at 60 Hz (DMT, 85.5 MHz, pairs)";
                t.total = 896; t.active = 683; t.lines = 798; t.active_lines = 768;
                t.hs_start = 718; t.hs_end = 789; t.vs_start = 771; t.vs_end = 774; t.clock_mhz = 42.75; end
            DMT_1360X768: begin t.name = "1360x768 at 60 Hz (DMT, 85.5 MHz, pairs)";
                t.total = 896; t.active = 680; t.lines = 795; t.active_lines = 768;
                t.hs_start = 712; t.hs_end = 768; t.vs_start = 771; t.vs_end = 777; t.clock_mhz = 42.75; end
            DMT_1280X960: begin t.name = "1280x960 at 60 Hz (DMT, 108 MHz, pairs)";
                t.total = 900; t.active = 640; t.lines = 1000; t.active_lines = 960;
                t.hs_start = 688; t.hs_end = 744; t.vs_start = 961; t.vs_end = 964; t.clock_mhz = 54.0; end
            CVT_RB_1280X800: begin t.name = "1280x800 at 60 Hz (CVT reduced blanking, 71 MHz, single)";
                t.total = 1440; t.active = 1280; t.lines = 823; t.active_lines = 800;
                t.hs_start = 1328; t.hs_end = 1360; t.vs_start = 803; t.vs_end = 809; t.clock_mhz = 71.0;
                t.pairs = 1'b0; end
            DMT_1024X768: begin t.name = "1024x768 at 60 Hz (DMT, 65 MHz, single)";
                t.total = 1344; t.active = 1024; t.lines = 806; t.active_lines = 768;
                t.hs_start = 1048; t.hs_end = 1184; t.vs_start = 771; t.vs_end = 777; t.clock_mhz = 65.0;
                t.pairs = 1'b0; end
            DMT_800X600: begin t.name = "800x600 at 60 Hz (DMT, 40 MHz, single)";
                t.total = 1056; t.active = 800; t.lines = 628; t.active_lines = 600;
                t.hs_start = 840; t.hs_end = 968; t.vs_start = 601; t.vs_end = 605; t.clock_mhz = 40.0;
                t.pairs = 1'b0; end
            CVT_RB_1600X1200: begin t.name = "1600x1200 at 60 Hz (CVT reduced blanking, 130.25 MHz, pairs)";
                t.total = 880; t.active = 800; t.lines = 1235; t.active_lines = 1200;
                t.hs_start = 824; t.hs_end = 840; t.vs_start = 1203; t.vs_end = 1207; t.clock_mhz = 65.125; end
            DMT_1600X1200: begin t.name = "1600x1200 at 60 Hz (DMT, 162 MHz, pairs)";
                t.total = 1080; t.active = 800; t.lines = 1250; t.active_lines = 1200;
                t.hs_start = 832; t.hs_end = 928; t.vs_start = 1201; t.vs_end = 1204; t.clock_mhz = 81.0; end
            CEA_720P50: begin t.name = "1280x720 at 50 Hz (CEA, 74.25 MHz, single)";
                t.total = 1980; t.active = 1280; t.lines = 750; t.active_lines = 720;
                t.hs_start = 1720; t.hs_end = 1760; t.vs_start = 725; t.vs_end = 730; t.clock_mhz = 74.25;
                t.pairs = 1'b0; end
            CEA_1080P50: begin t.name = "1920x1080 at 50 Hz (CEA, 148.5 MHz, pairs)";
                t.total = 1320; t.active = 960; t.lines = 1125; t.active_lines = 1080;
                t.hs_start = 1224; t.hs_end = 1246; t.vs_start = 1084; t.vs_end = 1089; t.clock_mhz = 74.25; end
            CEA_1080P60: begin t.name = "1920x1080 at 60 Hz (CEA, 148.5 MHz, pairs)";
                t.total = 1100; t.active = 960; t.lines = 1125; t.active_lines = 1080;
                t.hs_start = 1004; t.hs_end = 1026; t.vs_start = 1084; t.vs_end = 1089; t.clock_mhz = 74.25; end
            CEA_720P60: begin t.name = "1280x720 at 60 Hz (CEA, 74.25 MHz, single)";
                t.total = 1650; t.active = 1280; t.lines = 750; t.active_lines = 720;
                t.hs_start = 1390; t.hs_end = 1430; t.vs_start = 725; t.vs_end = 730; t.clock_mhz = 74.25;
                t.pairs = 1'b0; end
            DMT_RB_1600X900: begin t.name = "1600x900 at 60 Hz (DMT reduced blanking, 108 MHz, pairs)";
                t.total = 900; t.active = 800; t.lines = 1000; t.active_lines = 900;
                t.hs_start = 812; t.hs_end = 852; t.vs_start = 901; t.vs_end = 904; t.clock_mhz = 54.0; end
            CVT_RB_1600X900: begin t.name = "1600x900 at 60 Hz (CVT reduced blanking, 97.75 MHz, pairs)";
                t.total = 880; t.active = 800; t.lines = 926; t.active_lines = 900;
                t.hs_start = 824; t.hs_end = 840; t.vs_start = 903; t.vs_end = 908; t.clock_mhz = 48.875; end
            CVT_1600X900: begin t.name = "1600x900 at 60 Hz (CVT, 118.25 MHz, pairs)";
                t.total = 1056; t.active = 800; t.lines = 934; t.active_lines = 900;
                t.hs_start = 844; t.hs_end = 928; t.vs_start = 903; t.vs_end = 908; t.clock_mhz = 59.125; end
            default: begin t.name = "1920x1080 at 60 Hz (CVT reduced blanking, 138.5 MHz, pairs)";
                t.total = 1040; t.active = 960; t.lines = 1111; t.active_lines = 1080;
                t.hs_start = 984; t.hs_end = 1000; t.vs_start = 1083; t.vs_end = 1088; t.clock_mhz = 69.25; end
        endcase
        return t;
    endfunction

    // built-in modes at production parameters
    function automatic timing_t builtin_of(input int code);
        timing_t t;
        t = timing_of(code == 1 ? CEA_1080P60 : code == 2 ? CEA_720P60 : DMT_RB_1600X900);
        return t;
    endfunction

    localparam int LINE_WINDOW = 32;
    localparam int LINE_MARGIN = 32;
    localparam int FRAME_MARGIN = 4;

    // tables: the main one holds timing e in entry e
    localparam int MAIN_TABLE = 0;
    localparam int PAIRS_FIRST = 1;
    localparam int SINGLE_FIRST = 2;
    localparam int DUPLICATE = 3;

    int entry_timing [16];
    bit entry_enable [16];
    int entry_generation [16];

    task automatic fill_table(input int variant);
        for (int e = 0; e < 16; e++) begin
            entry_timing[e] = e;
            entry_enable[e] = 1'b1;
            entry_generation[e] = (3 * e + 1) % 16;
        end
        case (variant)
            PAIRS_FIRST: entry_timing[5] = CVT_1600X900;
            SINGLE_FIRST: entry_timing[13] = CVT_1600X900;
            DUPLICATE: entry_timing[15] = CEA_1080P60;
            default: ;
        endcase
    endtask

    function automatic [863:0] packed_table();
        reg [863:0] set;
        timing_t t;
        set = 864'd0;
        for (int e = 0; e < 16; e++) begin
            t = timing_of(entry_timing[e]);
            set[54 * e +: 54] = {entry_generation[e][3:0], entry_enable[e], t.pairs,
                                 t.total[11:0], t.active[11:0], t.lines[11:0], t.active_lines[11:0]};
        end
        return set;
    endfunction

    // Outcome by the matching rules: candidates by the line total (entries
    // exact, built-in modes within the window), packing of the first in
    // table order, active clocks, the largest frame limit, then the first
    // whose active lines equal the count.
    function automatic int derive(input timing_t source, output string why);
        int      codes [$];
        int      kept [$];
        int      limit;
        timing_t t;
        bit      packing;
        for (int e = 0; e < 16; e++) begin
            t = timing_of(entry_timing[e]);
            if (entry_enable[e] && t.total == source.total)
                codes.push_back(4 + e);
        end
        for (int k = 1; k <= 3; k++) begin
            t = builtin_of(k);
            if (source.total >= t.total - LINE_WINDOW && source.total <= t.total + LINE_WINDOW)
                codes.push_back(k);
        end
        if (codes.size() == 0) begin
            why = "no candidate";
            return 0;
        end
        t = code_timing(codes[0]);
        packing = t.pairs;
        foreach (codes[i]) begin
            t = code_timing(codes[i]);
            if (t.pairs == packing && t.active == source.active)
                kept.push_back(codes[i]);
        end
        why = $sformatf("candidates %p", codes);
        if (kept.size() == 0) begin
            why = {why, ", every one dropped by packing or active clocks"};
            return 0;
        end
        limit = 0;
        foreach (kept[i]) begin
            t = code_timing(kept[i]);
            if (t.lines + FRAME_MARGIN > limit)
                limit = t.lines + FRAME_MARGIN;
        end
        if (source.lines > limit) begin
            why = $sformatf("%s, kept %p, frame limit %0d lines overrun", why, kept, limit);
            return 0;
        end
        foreach (kept[i]) begin
            t = code_timing(kept[i]);
            if (t.active_lines == source.active_lines) begin
                why = $sformatf("%s, kept %p, decided %0d by %0d active lines", why, kept, kept[i], source.active_lines);
                return kept[i];
            end
        end
        why = $sformatf("%s, kept %p, no active line count of %0d", why, kept, source.active_lines);
        return 0;
    endfunction

    function automatic timing_t code_timing(input int code);
        return code >= 4 ? timing_of(entry_timing[code - 4]) : builtin_of(code);
    endfunction

    // cases: table, source, outcome typed from the standards and the rules
    localparam int STEADY = 0;
    localparam int RECOMMIT = 1;
    localparam int SWITCH = 2;
    localparam int CASES = 29;

    int    variant, source_id, typed_code, scenario;
    string title;
    string plan;

    task automatic load_case(input int index);
        scenario = STEADY;
        variant = MAIN_TABLE;
        if (index < 16) begin
            source_id = index;
            typed_code = 4 + index;
        end else begin
            case (index)
                16: begin source_id = CEA_1080P60; typed_code = 1; end
                17: begin source_id = CEA_720P60; typed_code = 2; end
                18: begin source_id = DMT_RB_1600X900; typed_code = 3; end
                19: begin source_id = CVT_RB_1600X900; typed_code = 3; end
                20: begin source_id = CVT_1600X900; typed_code = 0; end
                21: begin source_id = CVT_RB_1920X1080; typed_code = 0; end
                22: begin variant = PAIRS_FIRST; source_id = CVT_1600X900; typed_code = 9; end
                23: begin variant = PAIRS_FIRST; source_id = DMT_800X600; typed_code = 0; end
                24: begin variant = SINGLE_FIRST; source_id = DMT_800X600; typed_code = 15; end
                25: begin variant = SINGLE_FIRST; source_id = CVT_1600X900; typed_code = 0; end
                26: begin variant = DUPLICATE; source_id = CEA_1080P60; typed_code = 19; end
                27: begin scenario = RECOMMIT; source_id = DMT_1280X1024; typed_code = 4; end
                default: begin scenario = SWITCH; source_id = DMT_1280X1024; typed_code = 4; end
            endcase
        end
        case (variant)
            PAIRS_FIRST: title = "table with 1600x900 CVT pairs in entry 5, before 800x600 single in entry 11";
            SINGLE_FIRST: title = "table with 1600x900 CVT pairs in entry 13, after 800x600 single in entry 11";
            DUPLICATE: title = "table with 1080p60 in entry 15";
            default: title = "main table";
        endcase
    endtask

    // clocks and resets
    real half_period = 10.0;
    reg  src_clk = 1'b0;
    reg  core_clk = 1'b0;
    reg  running = 1'b0;
    reg  bench_reset = 1'b1;
    reg  core_rst = 1'b1;
    wire src_rst;
    wire src_loss_reset;

    always #6.667 core_clk = ~core_clk;
    always begin
        #(half_period);
        src_clk = running ? ~src_clk : 1'b0;
    end

    reset_sync src_reset (.clk(src_clk), .async_rst(bench_reset || src_loss_reset), .rst(src_rst));

    realtime releases [$];
    always @(negedge src_rst)
        releases.push_back($realtime);

    // pins, driven at the falling edge for the rising edge that takes them
    timing_t   now;
    timing_t   next_timing;
    bit        switch_pending = 1'b0;
    realtime   switched_at = 0;
    bit        source_on = 1'b0;
    reg        src_de = 1'b0;
    reg        src_hs = 1'b0;
    reg        src_vs = 1'b0;
    reg [47:0] src_data = 48'd0;
    int        column = 0;
    int        line = 0;
    realtime   vs_times [$];

    function automatic [23:0] pixel(input int y, input int x);
        return {y[11:0], x[11:0]};
    endfunction

    always @(negedge src_clk) begin
        bit vs_now;
        if (!source_on) begin
            src_hs <= 1'b0;
            src_vs <= 1'b0;
            src_de <= 1'b0;
            src_data <= 48'd0;
        end else begin
            src_hs <= column >= now.hs_start && column < now.hs_end;
            vs_now = (line > now.vs_start || (line == now.vs_start && column >= now.hs_start)) &&
                     (line < now.vs_end || (line == now.vs_end && column < now.hs_start));
            if (vs_now && !src_vs)
                vs_times.push_back($realtime);
            src_vs <= vs_now;
            src_de <= line < now.active_lines && column < now.active;
            if (!(line < now.active_lines && column < now.active))
                src_data <= {48{1'b1}};
            else if (now.pairs)
                src_data <= {pixel(line, 2 * column + 1), pixel(line, 2 * column)};
            // the upper lanes of a single pixel carry another value, so a
            // wrong packing shows in the pixel compare
            else
                src_data <= {pixel(line, column) ^ 24'h5a5a5a, pixel(line, column)};
            column = column + 1;
            if (column == now.total) begin
                column = 0;
                if (line == now.lines - 1) begin
                    line = 0;
                    if (switch_pending) begin
                        now = next_timing;
                        half_period = 500.0 / now.clock_mhz;
                        switch_pending = 1'b0;
                        switched_at = $realtime;
                    end
                end else begin
                    line = line + 1;
                end
            end
        end
    end

    // host side, a four-phase sender like commit_sender
    reg [863:0] table_copy = 864'd0;
    reg [863:0] table_committed = 864'd0;
    reg         table_request = 1'b0;
    wire        table_acknowledge;
    wire        table_wanted;
    reg  [1:0]  acknowledge_sync = 2'b00;
    reg  [1:0]  wanted_sync = 2'b00;
    int         commits_asked = 0;
    int         commits_delivered = 0;
    int         resends = 0;
    int         transfers = 0;

    always @(posedge core_clk) begin
        acknowledge_sync <= {acknowledge_sync[0], table_acknowledge};
        wanted_sync <= {wanted_sync[0], table_wanted};
    end

    initial begin : sender
        int taking;
        bit carry;
        forever begin
            @(posedge core_clk);
            if (!core_rst && (commits_asked != commits_delivered || wanted_sync[1]) &&
                !table_request && !acknowledge_sync[1]) begin
                carry = commits_asked != commits_delivered;
                taking = commits_asked;
                if (carry)
                    table_committed <= table_copy;
                @(posedge core_clk);
                table_request <= 1'b1;
                do @(posedge core_clk); while (!acknowledge_sync[1]);
                table_request <= 1'b0;
                do @(posedge core_clk); while (acknowledge_sync[1]);
                transfers++;
                if (carry && !wanted_sync[1])
                    commits_delivered = taking;
                else if (!carry)
                    resends++;
            end
        end
    end

    task automatic commit_table();
        table_copy = packed_table();
        commits_asked++;
        while (commits_delivered != commits_asked)
            @(posedge core_clk);
    endtask

    wire        pix_valid, pix_frame_start, pix_line_start;
    wire [47:0] pix_data;
    wire        frame_end;
    wire [10:0] frame_lines;
    wire        frame_dropped;
    wire [4:0]  frame_code;
    wire [3:0]  frame_generation;
    wire [4:0]  mode;
    wire [4:0]  shown_mode;
    wire        src_lost, src_hold, unsupported, unsupported_event;
    wire        loss_event, mode_change, fifo_overflow;
    wire [11:0] line_clocks, line_active, frame_total, frame_active;

    src_input #(
        .MODE1_TOTAL_CLOCKS(1100), .MODE1_ACTIVE_CLOCKS(960), .MODE1_TOTAL_LINES(1125), .MODE1_ACTIVE_LINES(1080),
        .MODE2_TOTAL_CLOCKS(1650), .MODE2_ACTIVE_CLOCKS(1280), .MODE2_TOTAL_LINES(750), .MODE2_ACTIVE_LINES(720),
        .MODE3_TOTAL_CLOCKS(900), .MODE3_ACTIVE_CLOCKS(800), .MODE3_TOTAL_LINES(1000), .MODE3_ACTIVE_LINES(900),
        .LINE_WINDOW(LINE_WINDOW), .LINE_MARGIN(LINE_MARGIN), .FRAME_MARGIN(FRAME_MARGIN),
        .CLOCK_TIMEOUT(32), .RELEASE_CYCLES(256)
    ) source (
        .src_clk(src_clk),
        .src_rst(src_rst),
        .src_de(src_de),
        .src_hs(src_hs),
        .src_vs(src_vs),
        .src_data(src_data),
        .core_clk(core_clk),
        .core_rst(core_rst),
        .table_committed(table_committed),
        .table_request(table_request),
        .table_acknowledge(table_acknowledge),
        .table_wanted(table_wanted),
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
        .unsupported(unsupported),
        .unsupported_event(unsupported_event),
        .loss_event(loss_event),
        .mode_change(mode_change),
        .line_clocks(line_clocks),
        .line_active(line_active),
        .frame_total(frame_total),
        .frame_active(frame_active),
        .fifo_overflow(fifo_overflow)
    );

    // core side record
    typedef struct {
        realtime at;
        int      code;
        int      generation;
        int      lines;
        bit      dropped;
        int      lock;
        int      pairs;
        int      lines_seen;
        int      narrowest;
        int      widest;
        int      errors;
        string   first_error;
    } frame_t;

    typedef struct {
        realtime at;
        int      value;
    } change_t;

    frame_t  frames [$];
    change_t locks [$];
    realtime loss_times [$];
    realtime unsupported_times [$];
    realtime unsupported_rises [$];
    realtime mode_change_times [$];
    realtime hold_rises [$];
    int      overflows = 0;

    int      lock_seen = 0;
    bit      unsupported_seen = 1'b0;
    bit      hold_seen = 1'b1;
    int      frame_line = 0;
    int      line_pairs = 0;
    frame_t  building;

    function automatic frame_t empty_frame();
        frame_t f;
        f.at = 0;
        f.code = 0;
        f.generation = 0;
        f.lines = 0;
        f.dropped = 1'b0;
        f.lock = 0;
        f.pairs = 0;
        f.lines_seen = 0;
        f.narrowest = 0;
        f.widest = 0;
        f.errors = 0;
        f.first_error = "";
        return f;
    endfunction

    task automatic close_line();
        if (building.lines_seen == 0 || line_pairs < building.narrowest)
            building.narrowest = line_pairs;
        if (line_pairs > building.widest)
            building.widest = line_pairs;
        building.lines_seen++;
    endtask

    always @(posedge core_clk) begin
        if (!core_rst) begin
            if (pix_valid) begin
                if (pix_frame_start) begin
                    building = empty_frame();
                    frame_line = 0;
                    line_pairs = 0;
                end else if (pix_line_start) begin
                    close_line();
                    frame_line++;
                    line_pairs = 0;
                end
                if (pix_data !== {pixel(frame_line, 2 * line_pairs + 1), pixel(frame_line, 2 * line_pairs)}) begin
                    if (building.errors == 0)
                        building.first_error = $sformatf("line %0d pair %0d: %h, expected %h", frame_line, line_pairs,
                            pix_data, {pixel(frame_line, 2 * line_pairs + 1), pixel(frame_line, 2 * line_pairs)});
                    building.errors++;
                end
                line_pairs++;
                building.pairs++;
            end
            if (frame_end) begin
                if (line_pairs != 0)
                    close_line();
                building.at = $realtime;
                building.code = frame_code;
                building.generation = frame_generation;
                building.lines = frame_lines;
                building.dropped = frame_dropped;
                building.lock = mode;
                frames.push_back(building);
                building = empty_frame();
                line_pairs = 0;
            end

            if (shown_mode != lock_seen)
                locks.push_back('{$realtime, shown_mode});
            lock_seen = shown_mode;
            if (unsupported && !unsupported_seen)
                unsupported_rises.push_back($realtime);
            unsupported_seen = unsupported;
            if (unsupported_event)
                unsupported_times.push_back($realtime);
            if (loss_event)
                loss_times.push_back($realtime);
            if (mode_change)
                mode_change_times.push_back($realtime);
            if (src_hold && !hold_seen)
                hold_rises.push_back($realtime);
            hold_seen = src_hold;
            overflows += fifo_overflow;
        end
    end

    // checks
    int index;
    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string what, input string detail = "");
        if (condition) begin
            passed++;
            $display("ok   %s%s", what, detail == "" ? "" : {" (", detail, ")"});
        end else begin
            failed++;
            $display("FAIL table %0d %s: %s", index, what, detail);
        end
    endtask

    function automatic int count_in(input realtime times [$], input realtime start_at, input realtime end_at);
        int n = 0;
        foreach (times[i])
            if (times[i] > start_at && times[i] <= end_at)
                n++;
        return n;
    endfunction

    function automatic string describe(input frame_t f);
        return $sformatf("%.3f ms code %0d generation %0d lines %0d dropped %0d lock %0d pairs %0d",
                         f.at / 1e6, f.code, f.generation, f.lines, f.dropped, f.lock, f.pairs);
    endfunction

    function automatic real line_ns(input timing_t t);
        return t.total * 1000.0 / t.clock_mhz;
    endfunction

    function automatic real frame_ns(input timing_t t);
        return t.lines * line_ns(t);
    endfunction

    function automatic int vs_after(input realtime at);
        foreach (vs_times[i])
            if (vs_times[i] > at)
                return i;
        return -1;
    endfunction

    task automatic wait_vs(input int count);
        while (vs_times.size() < count)
            @(posedge src_clk);
    endtask

    task automatic wait_lines(input int count);
        repeat (count * now.total) @(posedge src_clk);
    endtask

    task automatic wait_release(input realtime after, output realtime at);
        at = 0;
        while (at == 0) begin
            foreach (releases[i])
                if (releases[i] > after && at == 0)
                    at = releases[i];
            if (at == 0)
                @(posedge src_clk);
        end
    endtask

    // The first VS that follows at least three whole lines after a release
    // is the first one that can open a frame under a candidate.
    task automatic wait_stable_vs(input realtime release_time, input timing_t t, output int first_vs);
        first_vs = vs_after(release_time + 3 * line_ns(t));
        while (first_vs < 0) begin
            @(posedge src_clk);
            first_vs = vs_after(release_time + 3 * line_ns(t));
        end
    endtask

    task automatic wait_first_vs(input realtime release_time, output int first_vs);
        first_vs = vs_after(release_time);
        while (first_vs < 0) begin
            @(posedge src_clk);
            first_vs = vs_after(release_time);
        end
    endtask

    // Frames shown between two times: every frame end completed with the
    // code, generation and size of its entry, and the lock on it.
    task automatic check_shown(input string phase, input int code, input timing_t t,
                               input realtime start_at, input realtime end_at, input int expected_frames);
        int completed = 0, dropped = 0, wrong_code = 0, wrong_lines = 0, wrong_generation = 0;
        int unlocked = 0, wrong_pairs = 0, wrong_widths = 0, errors = 0;
        string first_wrong = "", first_error = "";
        foreach (frames[i]) begin
            frame_t f = frames[i];
            if (f.at <= start_at || f.at > end_at)
                continue;
            if (f.dropped) begin
                dropped++;
                if (first_wrong == "") first_wrong = describe(f);
                continue;
            end
            completed++;
            if (f.code != code) wrong_code++;
            if (f.lines != t.active_lines) wrong_lines++;
            if (code >= 4 && f.generation != entry_generation[code - 4]) wrong_generation++;
            if (f.lock != f.code) unlocked++;
            if (f.pairs != t.active_lines * (t.pairs ? t.active : t.active / 2)) wrong_pairs++;
            if (f.lines_seen != t.active_lines || f.narrowest != f.widest ||
                f.widest != (t.pairs ? t.active : t.active / 2)) wrong_widths++;
            if (f.errors != 0 && first_error == "") first_error = f.first_error;
            errors += f.errors;
            if ((f.code != code || f.lines != t.active_lines || f.lock != f.code ||
                 (code >= 4 && f.generation != entry_generation[code - 4])) && first_wrong == "")
                first_wrong = describe(f);
        end
        check(completed == expected_frames && dropped == 0, {phase, ": frames completed"},
              $sformatf("%0d completed, %0d dropped, expected %0d completed; first odd %s",
                        completed, dropped, expected_frames, first_wrong));
        check(wrong_code == 0, {phase, ": frame code"},
              $sformatf("%0d frames not code %0d, first odd %s", wrong_code, code, first_wrong));
        check(wrong_lines == 0, {phase, ": frame lines"},
              $sformatf("%0d frames not %0d lines", wrong_lines, t.active_lines));
        if (code >= 4)
            check(wrong_generation == 0, {phase, ": frame generation"},
                  $sformatf("%0d frames not generation %0d, first odd %s",
                            wrong_generation, entry_generation[code - 4], first_wrong));
        check(unlocked == 0, {phase, ": lock at each frame end"},
              $sformatf("%0d completed frames ended with mode different from their code", unlocked));
        check(wrong_pairs == 0, {phase, ": pairs per frame"},
              $sformatf("%0d frames without %0d pairs", wrong_pairs, t.active_lines * (t.pairs ? t.active : t.active / 2)));
        check(wrong_widths == 0, {phase, ": line widths"},
              $sformatf("%0d frames with a line count or width other than %0d lines of %0d pairs",
                        wrong_widths, t.active_lines, t.pairs ? t.active : t.active / 2));
        check(errors == 0, {phase, ": pixel data"},
              $sformatf("%0d pairs differ, first %s", errors, first_error));
    endtask

    // the first frame end after the first stable VS completes at the next VS
    task automatic check_relock(input string phase, input int code, input timing_t t, input int first_vs);
        frame_t  first_frame;
        bit      taken = 1'b0;
        realtime after = vs_times[first_vs] - line_ns(t);
        realtime lock_at = 0;
        foreach (frames[i])
            if (frames[i].at > after && !taken) begin
                first_frame = frames[i];
                taken = 1'b1;
            end
        foreach (locks[i])
            if (locks[i].at > after && locks[i].value == code && lock_at == 0)
                lock_at = locks[i].at;
        check(taken && !first_frame.dropped && first_frame.code == code && first_frame.at > vs_times[first_vs + 1] &&
              first_frame.at < vs_times[first_vs + 1] + 2 * line_ns(t),
              {phase, ": first frame completes at the second stable VS"},
              taken ? $sformatf("first frame end %s, second stable VS at %.3f ms",
                                describe(first_frame), vs_times[first_vs + 1] / 1e6)
                    : "no frame end");
        check(lock_at != 0 && lock_at <= vs_times[first_vs] + 3 * frame_ns(t),
              {phase, ": lock within three frames of the first stable VS"},
              $sformatf("lock %0d at %.3f ms, first stable VS at %.3f ms, limit %.3f ms", code,
                        lock_at / 1e6, vs_times[first_vs] / 1e6, (vs_times[first_vs] + 3 * frame_ns(t)) / 1e6));
    endtask

    task automatic check_locks(input string phase, input realtime start_at, input realtime end_at,
                               input int allowed_a, input int allowed_b, input int last);
        int    other = 0;
        int    value = 0;
        string seen = "";
        foreach (locks[i]) begin
            if (locks[i].at <= start_at)
                value = locks[i].value;
            if (locks[i].at > start_at && locks[i].at <= end_at) begin
                seen = {seen, $sformatf(" %0d", locks[i].value)};
                if (locks[i].value != 0 && locks[i].value != allowed_a && locks[i].value != allowed_b)
                    other++;
                value = locks[i].value;
            end
        end
        check(other == 0 && value == last, {phase, ": lock only to decided codes"},
              $sformatf("lock changed to%s, %0d changes to a code no frame decided, %0d at the end, expected %0d", seen, other, value, last));
    endtask

    task automatic check_measured(input timing_t t);
        check(line_clocks == t.total && line_active == t.active && frame_total == t.lines &&
              frame_active == t.active_lines, "measurements",
              $sformatf("LINE_CLOCKS %0d LINE_ACTIVE %0d FRAME_TOTAL %0d FRAME_LINES %0d, expected %0d %0d %0d %0d",
                        line_clocks, line_active, frame_total, frame_active,
                        t.total, t.active, t.lines, t.active_lines));
    endtask

    task automatic check_unsupported(input string phase, input realtime start_at, input realtime end_at, input int first_vs);
        int rises = count_in(unsupported_rises, start_at, end_at);
        int events = count_in(unsupported_times, start_at, end_at);
        check(rises == 1 && events == 1 && unsupported, {phase, ": unsupported once"},
              $sformatf("%0d rises, %0d events, level %0d at the end", rises, events, unsupported));
        if (rises >= 1) begin
            realtime rise = 0;
            foreach (unsupported_rises[i])
                if (unsupported_rises[i] > start_at && rise == 0)
                    rise = unsupported_rises[i];
            check(rise > vs_times[first_vs + 2] && rise < vs_times[first_vs + 3], {phase, ": unsupported at the third VS"},
                  $sformatf("rose at %.3f ms, third VS at %.3f ms, fourth at %.3f ms",
                            rise / 1e6, vs_times[first_vs + 2] / 1e6, vs_times[first_vs + 3] / 1e6));
        end
    endtask

    function automatic int completed_in(input realtime start_at, input realtime end_at);
        int n = 0;
        foreach (frames[i])
            if (frames[i].at > start_at && frames[i].at <= end_at && !frames[i].dropped)
                n++;
        return n;
    endfunction

    task automatic start_source();
        repeat (4) @(posedge core_clk);
        bench_reset = 1'b0;
        core_rst = 1'b0;
        running = 1'b1;
        commit_table();
        check(commits_delivered == commits_asked, "table loaded",
              $sformatf("%0d transfers, %0d resends before the source starts", transfers, resends));
        @(negedge src_clk);
        column = 0;
        line = 0;
        source_on = 1'b1;
    endtask

    // steady source
    task automatic run_steady();
        timing_t t = now;
        string   why;
        int      derived;
        realtime end_at;
        derived = derive(t, why);
        $display("source %s, %s", t.name, why);
        check(derived == typed_code, "derived outcome", $sformatf("rules give %0d, typed %0d", derived, typed_code));
        start_source();
        wait_vs(5);
        wait_lines(20);
        end_at = $realtime;
        check_measured(t);
        check(loss_times.size() == 0, "no loss event", $sformatf("%0d loss events", loss_times.size()));
        check(mode_change_times.size() == 0, "no mode change event", $sformatf("%0d events", mode_change_times.size()));
        check(overflows == 0, "no input FIFO overflow", $sformatf("%0d overflows", overflows));
        check(hold_rises.size() == 0, "no src_hold after its first release", $sformatf("%0d rises", hold_rises.size()));
        if (typed_code != 0) begin
            check(unsupported_rises.size() == 0 && unsupported_times.size() == 0, "not unsupported",
                  $sformatf("%0d rises, %0d events", unsupported_rises.size(), unsupported_times.size()));
            check_locks("steady", 0, end_at, typed_code, typed_code, typed_code);
            check(locks.size() == 1, "lock held once taken",
                  $sformatf("%0d lock changes", locks.size()));
            check_relock("steady", typed_code, t, 0);
            check_shown("steady", typed_code, t, 0, end_at, 4);
            check(!src_lost, "src_lost low at the end");
        end else begin
            check_unsupported("steady", 0, end_at, 0);
            check(completed_in(0, end_at) == 0, "no completed frame",
                  $sformatf("%0d completed frames", completed_in(0, end_at)));
            check_locks("steady", 0, end_at, 0, 0, 0);
        end
    endtask

    // commits of another entry, of the locked entry, then its removal
    task automatic run_recommit();
        timing_t t = now;
        string   why;
        int      derived;
        realtime other_at, other_done, locked_at, locked_done, removed_at, removed_done, release_time, end_at;
        int      stable;
        derived = derive(t, why);
        $display("source %s, %s", t.name, why);
        check(derived == typed_code, "derived outcome", $sformatf("rules give %0d, typed %0d", derived, typed_code));
        start_source();
        wait_vs(4);
        wait_lines(2);
        check_relock("start", typed_code, t, 0);
        check_shown("start", typed_code, t, 0, $realtime, 3);

        // another entry
        wait_lines(300);
        other_at = $realtime;
        entry_generation[9] = (entry_generation[9] + 1) % 16;
        commit_table();
        other_done = $realtime;
        wait_vs(6);
        wait_lines(300);
        locked_at = $realtime;
        check(count_in(loss_times, other_at, locked_at) == 0 && count_in(hold_rises, other_at, locked_at) == 0,
              "other entry: no loss", $sformatf("%0d loss events", count_in(loss_times, other_at, locked_at)));
        check_shown("other entry", typed_code, t, other_at, locked_at, 2);
        check_locks("other entry", other_at, locked_at, typed_code, typed_code, typed_code);

        // the locked entry, same timing and a new generation
        entry_generation[0] = (entry_generation[0] + 1) % 16;
        commit_table();
        locked_done = $realtime;
        wait_release(locked_at, release_time);
        wait_stable_vs(release_time, t, stable);
        wait_vs(stable + 3);
        wait_lines(300);
        removed_at = $realtime;
        check(count_in(loss_times, locked_at, removed_at) == 1, "locked entry: one loss",
              $sformatf("%0d loss events", count_in(loss_times, locked_at, removed_at)));
        check(count_in(loss_times, locked_at, locked_done + 2 * line_ns(t)) == 1, "locked entry: loss at the commit",
              $sformatf("commit delivered at %.3f ms", locked_done / 1e6));
        check(count_in(mode_change_times, locked_at, removed_at) == 0, "locked entry: no mode change event");
        check_relock("locked entry", typed_code, t, stable);
        check_shown("locked entry", typed_code, t, vs_times[stable + 1] - line_ns(t), removed_at, 2);
        check(completed_in(locked_at, vs_times[stable + 1] - line_ns(t)) == 0,
              "locked entry: no frame completes between the commit and the relock");
        check_locks("locked entry", locked_at, removed_at, typed_code, typed_code, typed_code);

        // the locked entry removed
        entry_enable[0] = 1'b0;
        entry_generation[0] = (entry_generation[0] + 1) % 16;
        commit_table();
        removed_done = $realtime;
        wait_release(removed_at, release_time);
        wait_first_vs(release_time, stable);
        wait_vs(stable + 4);
        wait_lines(20);
        end_at = $realtime;
        check(count_in(loss_times, removed_at, end_at) == 1, "removed entry: one loss",
              $sformatf("%0d loss events", count_in(loss_times, removed_at, end_at)));
        check(count_in(loss_times, removed_at, removed_done + 2 * line_ns(t)) == 1, "removed entry: loss at the commit",
              $sformatf("commit delivered at %.3f ms", removed_done / 1e6));
        check_unsupported("removed entry", removed_at, end_at, stable);
        check(completed_in(removed_at, end_at) == 0, "removed entry: no completed frame",
              $sformatf("%0d completed frames", completed_in(removed_at, end_at)));
        check_locks("removed entry", removed_at, end_at, 0, 0, 0);
        check(count_in(unsupported_times, 0, removed_at) == 0, "unsupported only after the removal");
        check(overflows == 0, "no input FIFO overflow", $sformatf("%0d overflows", overflows));
        check_measured(t);
    endtask

    // a switch between two listed timings without a clock stop
    task automatic run_switch();
        timing_t first = now;
        timing_t second = timing_of(CVT_RB_1440X900);
        string   why;
        int      derived;
        int      second_code;
        realtime release_time, end_at;
        int      stable;
        derived = derive(first, why);
        $display("source %s, %s", first.name, why);
        check(derived == typed_code, "derived outcome", $sformatf("rules give %0d, typed %0d", derived, typed_code));
        second_code = derive(second, why);
        $display("then %s, %s", second.name, why);
        check(second_code == 8, "derived outcome after the switch", $sformatf("rules give %0d, typed 8", second_code));
        start_source();
        wait_vs(4);
        check_relock("first", typed_code, first, 0);
        next_timing = second;
        switch_pending = 1'b1;
        while (switch_pending)
            @(posedge src_clk);
        check_shown("first", typed_code, first, 0, switched_at, 3);
        wait_release(switched_at, release_time);
        wait_stable_vs(release_time, second, stable);
        wait_vs(stable + 4);
        wait_lines(20);
        end_at = $realtime;
        check(loss_times.size() == 1 && count_in(loss_times, switched_at, switched_at + 3 * line_ns(second)) == 1,
              "switch: one loss within three lines",
              $sformatf("%0d loss events, switch at %.3f ms", loss_times.size(), switched_at / 1e6));
        check(mode_change_times.size() == 1 && count_in(mode_change_times, switched_at, end_at) == 1,
              "switch: one mode change event", $sformatf("%0d events", mode_change_times.size()));
        check_relock("second", second_code, second, stable);
        check_shown("second", second_code, second, vs_times[stable + 1] - line_ns(second), end_at, 3);
        check(completed_in(switched_at, vs_times[stable + 1] - line_ns(second)) == 0,
              "switch: no frame completes between the switch and the relock");
        check_locks("switch", 0, end_at, typed_code, second_code, second_code);
        check(unsupported_times.size() == 0, "switch: never unsupported");
        check(overflows == 0, "no input FIFO overflow", $sformatf("%0d overflows", overflows));
        check_measured(second);
    endtask

    initial begin
        if (!$value$plusargs("case=%d", index) || index < 0 || index >= CASES) begin
            $display("FAIL table case missing or outside 0 to %0d", CASES - 1);
            $finish;
        end
        load_case(index);
        fill_table(variant);
        now = timing_of(source_id);
        half_period = 500.0 / now.clock_mhz;
        if (scenario == RECOMMIT)
            plan = "commits of another entry, of the locked entry and its removal";
        else if (scenario == SWITCH)
            plan = "switch to 1440x900 reduced blanking";
        else
            plan = "steady source";
        $display("table %0d: %s, %s", index, title, plan);
        case (scenario)
            RECOMMIT: run_recommit();
            SWITCH: run_switch();
            default: run_steady();
        endcase
        $display("table %0d: %0d frame ends, %0d loss events, %0d unsupported events, %0d transfers, %0d resends",
                 index, frames.size(), loss_times.size(), unsupported_times.size(), transfers, resends);
        $display("table %0d checks: %0d passed, %0d failed", index, passed, failed);
        if (failed == 0 && passed > 0)
            $display("PASS table %0d %s: %s", index, now.name, title);
        else
            $display("FAIL table %0d %s: %s", index, now.name, title);
        $finish;
    end

    // a case that stalls fails
    initial begin
        #(600ms);
        $display("FAIL table %0d timed out at %.3f ms", index, $realtime / 1e6);
        $finish;
    end

endmodule
