module table_tb #(
    parameter CI = 0,
    parameter SEED = 1
);

    localparam int MIN_WIDTH = CI ? 32 : 640;
    localparam int MAX_WIDTH = CI ? 96 : 1920;
    localparam int MIN_HEIGHT = CI ? 24 : 480;
    localparam int MAX_HEIGHT = CI ? 60 : 1200;
    localparam int PANEL_WIDTH = CI ? 128 : 2560;
    localparam int PANEL_HEIGHT = CI ? 72 : 1440;
    localparam int RANDOM_COMMITS = 3000;

    localparam [15:0] REG_STATUS = 16'h0003;
    localparam [15:0] REG_ERROR = 16'h0004;
    localparam [15:0] REG_IRQ_ENABLE = 16'h0005;
    localparam [15:0] REG_SOURCE_MODE = 16'h000F;
    localparam [15:0] REG_TABLE_INDEX = 16'h0090;
    localparam [15:0] REG_TABLE_FLAGS = 16'h0095;
    localparam [15:0] REG_TABLE_COMMIT = 16'h009E;
    localparam [15:0] REG_TABLE_REFUSED = 16'h009F;
    localparam int ERROR_REFUSED = 1 << 6;
    localparam int ERROR_TABLE = 1 << 11;

    // core_clk at 75 MHz, src_clk slower so that commits meet transfers
    reg clk = 1'b0;
    reg src_clk = 1'b0;
    initial forever #6.667 clk = ~clk;
    initial forever #151.3 src_clk = ~src_clk;

    reg         rst = 1'b1;
    reg         src_rst = 1'b1;
    reg         bus_write = 1'b0;
    reg         bus_read = 1'b0;
    reg  [14:0] bus_addr = 15'd0;
    reg  [15:0] bus_wdata = 16'd0;
    wire [15:0] bus_rdata;
    wire        bus_rvalid;
    wire        bus_rrefused;
    wire        irq_n;

    reg         locked = 1'b0;
    reg  [4:0]  mode = 5'd0;
    reg         unsupported = 1'b0;

    wire [863:0] table_committed;
    wire         table_request;
    wire         table_acknowledge;
    wire         table_wanted;
    wire [863:0] table_timing;
    wire [63:0]  table_generations;
    wire [175:0] table_heights;
    reg  [3:0]   table_index = 4'd0;
    wire [129:0] table_geometry;
    wire         table_commit_pulse;
    wire [3:0]   table_commit_entry;

    registers #(
        .MIN_WIDTH(MIN_WIDTH),
        .MAX_WIDTH(MAX_WIDTH),
        .MIN_HEIGHT(MIN_HEIGHT),
        .MAX_HEIGHT(MAX_HEIGHT),
        .PANEL_WIDTH(PANEL_WIDTH),
        .PANEL_HEIGHT(PANEL_HEIGHT)
    ) dut (
        .clk(clk),
        .rst(rst),
        .core_rst(1'b0),
        .bus_write(bus_write),
        .bus_read(bus_read),
        .bus_addr(bus_addr),
        .bus_wdata(bus_wdata),
        .bus_rdata(bus_rdata),
        .bus_rvalid(bus_rvalid),
        .bus_rrefused(bus_rrefused),
        .read_refused(1'b0),
        .timing_acknowledge(1'b0),
        .timing_wanted(1'b0),
        .power_acknowledge(1'b0),
        .power_wanted(1'b0),
        .trim_acknowledge(1'b0),
        .trim_wanted(1'b0),
        .panel_powered(1'b0),
        .table_committed(table_committed),
        .table_request(table_request),
        .table_acknowledge(table_acknowledge),
        .table_wanted(table_wanted),
        .table_timing(table_timing),
        .table_generations(table_generations),
        .table_heights(table_heights),
        .table_index(table_index),
        .table_geometry(table_geometry),
        .table_commit_pulse(table_commit_pulse),
        .table_commit_entry(table_commit_entry),
        .locked(locked),
        .mode(mode),
        .unsupported(unsupported),
        .queue_free(10'd512),
        .irq_n(irq_n),
        .mem_rdata(16'd0),
        .mem_rvalid(1'b0)
    );

    // the source side of the crossing
    reg          done_src = 1'b0;
    wire         apply_src;
    wire [863:0] received;
    int          applies = 0;

    commit_receiver #(
        .WIDTH(864)
    ) receiver (
        .clk(src_clk),
        .rst(src_rst),
        .committed(table_committed),
        .request(table_request),
        .acknowledge(table_acknowledge),
        .wanted(table_wanted),
        .ready(1'b1),
        .confirm(1'b1),
        .done(done_src),
        .set(received),
        .apply(apply_src)
    );

    always @(posedge src_clk) begin
        done_src <= apply_src;
        if (apply_src)
            applies <= applies + 1;
    end

    // reference table
    typedef struct {
        int index, enable, pairs;
        int line_total, line_active, frame_total, frame_active;
        int step_x, step_y, left, top, width, height, border_rg, border_b;
    } entry_t;

    reg [53:0]  model_timing [16];
    reg [125:0] model_geometry [16];

    int pulses = 0;
    int pulse_entry = -1;

    always @(posedge clk)
        if (table_commit_pulse) begin
            pulses <= pulses + 1;
            pulse_entry <= table_commit_entry;
        end

    // cycles from the commit write to its outcome, for the first write of each check
    localparam int CHECK_CYCLES = 16;
    bit awaiting = 1'b0;
    int waited = 0;
    int latency = 0;
    int outcomes = 0;

    always @(posedge clk) begin
        if (awaiting)
            waited <= waited + 1;
        if (table_commit_pulse || dut.table_refused_event) begin
            awaiting <= 1'b0;
            latency <= waited;
            outcomes <= outcomes + 1;
        end else if (bus_write && bus_addr == 15'h009E && bus_wdata[0] && !awaiting) begin
            awaiting <= 1'b1;
            waited <= 1;
        end
    end

    int passed = 0;
    int failed = 0;
    int reason_seen [6];
    int refused_count = 0;
    int accepted_count = 0;

    task automatic check(input bit ok, input string what);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 40)
                $display("FAIL %s", what);
        end
    endtask

    function automatic int source_width(entry_t e);
        return e.pairs ? 2 * e.line_active : e.line_active;
    endfunction

    function automatic [10:0] width11(input int width);
        return width[10:0];
    endfunction

    // the rules in plain integers, products signed
    function automatic bit [5:0] reference_reasons(entry_t e);
        bit [5:0] r;
        longint ws = source_width(e);
        longint hs = e.frame_active;
        r[0] = e.step_x == 0 || e.step_y == 0;
        r[1] = e.width == 0 || e.height == 0 || e.left % 4 != 0 || e.width % 4 != 0 ||
               e.left + e.width > PANEL_WIDTH || e.top + e.height > PANEL_HEIGHT;
        r[2] = e.line_active == 0 || e.frame_active == 0 || e.line_active >= e.line_total ||
               e.frame_active >= e.frame_total;
        r[3] = ws % 2 != 0 || ws < MIN_WIDTH || ws > MAX_WIDTH || hs < MIN_HEIGHT || hs > MAX_HEIGHT;
        r[4] = longint'(e.step_x) * (2 * longint'(e.width) - 1) > ws * 131072;
        r[5] = longint'(e.step_y) * (2 * longint'(e.height) - 1) > hs * 131072;
        return r;
    endfunction

    function automatic bit [863:0] model_table();
        bit [863:0] packed_table;
        for (int e = 0; e < 16; e++)
            packed_table[54 * e +: 54] = model_timing[e];
        return packed_table;
    endfunction

    // bus access, one word every few cycles
    task automatic write_word(input [15:0] address, input [15:0] data);
        @(posedge clk);
        bus_write <= 1'b1;
        bus_addr  <= address[14:0];
        bus_wdata <= data;
        @(posedge clk);
        bus_write <= 1'b0;
        repeat (2) @(posedge clk);
    endtask

    task automatic read_word(input [15:0] address, output [15:0] data, output bit refused);
        @(posedge clk);
        bus_read <= 1'b1;
        bus_addr <= address[14:0];
        @(posedge clk);
        bus_read <= 1'b0;
        while (!bus_rvalid)
            @(posedge clk);
        data = bus_rdata;
        refused = bus_rrefused;
    endtask

    task automatic expect_read(input [15:0] address, input int want, input string what);
        logic [15:0] data;
        bit refused;
        read_word(address, data, refused);
        check(data == want[15:0] && !refused,
              $sformatf("%s: 0x%04h reads 0x%04h (refused %0d), expected 0x%04h", what, address, data, refused, want[15:0]));
    endtask

    task automatic clear_errors();
        write_word(REG_ERROR, 16'hFFFF);
    endtask

    task automatic stage(input entry_t e);
        write_word(16'h0090, e.index[15:0]);
        write_word(16'h0091, e.line_total[15:0]);
        write_word(16'h0092, e.line_active[15:0]);
        write_word(16'h0093, e.frame_total[15:0]);
        write_word(16'h0094, e.frame_active[15:0]);
        write_word(16'h0095, {e.pairs[0], e.enable[0]});
        write_word(16'h0096, e.step_x[15:0]);
        write_word(16'h0097, e.step_y[15:0]);
        write_word(16'h0098, e.left[15:0]);
        write_word(16'h0099, e.top[15:0]);
        write_word(16'h009A, e.width[15:0]);
        write_word(16'h009B, e.height[15:0]);
        write_word(16'h009C, e.border_rg[15:0]);
        write_word(16'h009D, e.border_b[15:0]);
    endtask

    // staged values as stored, bits beyond each register dropped
    function automatic entry_t stored(entry_t e);
        entry_t s = e;
        s.index = e.index & 15;
        s.line_total = e.line_total & 12'hFFF;
        s.line_active = e.line_active & 12'hFFF;
        s.frame_total = e.frame_total & 12'hFFF;
        s.frame_active = e.frame_active & 12'hFFF;
        s.enable = e.enable & 1;
        s.pairs = e.pairs & 1;
        s.step_x = e.step_x & 16'hFFFF;
        s.step_y = e.step_y & 16'hFFFF;
        s.left = e.left & 12'hFFF;
        s.top = e.top & 12'hFFF;
        s.width = e.width & 12'hFFF;
        s.height = e.height & 12'hFFF;
        s.border_rg = e.border_rg & 16'hFFFF;
        s.border_b = e.border_b & 8'hFF;
        return s;
    endfunction

    task automatic check_geometry(input int index, input string what);
        @(posedge clk);
        table_index <= index[3:0];
        @(posedge clk);
        @(negedge clk);
        check(table_geometry == {model_timing[index][53:50], model_geometry[index]},
              $sformatf("%s: geometry of entry %0d is %h, expected %h", what, index, table_geometry,
                        {model_timing[index][53:50], model_geometry[index]}));
    endtask

    task automatic check_table(input string what);
        bit [863:0] want = model_table();
        check(table_timing == want, $sformatf("%s: table_timing differs from the reference", what));
        for (int e = 0; e < 16; e++) begin
            check(table_generations[4 * e +: 4] == want[54 * e + 50 +: 4],
                  $sformatf("%s: generation %0d", what, e));
            check(table_heights[11 * e +: 11] == want[54 * e +: 11], $sformatf("%s: height %0d", what, e));
        end
    endtask

    // stage, commit, check the outcome against the reference
    task automatic commit_entry(input entry_t raw, input string what);
        entry_t e = stored(raw);
        bit [5:0] want = reference_reasons(e);
        bit refuse = e.enable && want != 0;
        logic [15:0] data;
        logic [15:0] error;
        bit dummy;

        clear_errors();
        stage(raw);
        pulses = 0;
        pulse_entry = -1;
        outcomes = 0;
        write_word(REG_TABLE_COMMIT, 16'h0001);
        repeat (36) @(posedge clk);
        check(outcomes == 1 && latency == CHECK_CYCLES,
              $sformatf("%s: %0d outcomes, the last %0d cycles after the write", what, outcomes, latency));

        if (refuse) begin
            refused_count++;
            for (int bit_index = 0; bit_index < 6; bit_index++)
                if (want[bit_index])
                    reason_seen[bit_index]++;
        end else begin
            accepted_count++;
            model_timing[e.index][53:50] = model_timing[e.index][53:50] + 4'd1;
            if (e.enable) begin
                model_timing[e.index][49:0] = {1'b1, e.pairs[0], e.line_total[11:0], e.line_active[11:0],
                                               e.frame_total[11:0], e.frame_active[11:0]};
                model_geometry[e.index] = {e.frame_active[10:0], width11(source_width(e)), e.border_rg[15:0],
                                           e.border_b[7:0], e.height[11:0], e.width[11:0], e.top[11:0],
                                           e.left[11:0], e.step_y[15:0], e.step_x[15:0]};
            end else begin
                model_timing[e.index][49:0] = 50'd0;
                model_geometry[e.index] = 126'd0;
            end
        end

        read_word(REG_TABLE_REFUSED, data, dummy);
        check(data == (refuse ? {10'd0, want} : 16'd0),
              $sformatf("%s: TABLE_REFUSED 0x%04h, expected 0x%04h (entry %0d lt %0d la %0d ft %0d fa %0d p %0d sx %0d sy %0d l %0d t %0d w %0d h %0d)",
                        what, data, refuse ? want : 6'd0, e.index, e.line_total, e.line_active, e.frame_total,
                        e.frame_active, e.pairs, e.step_x, e.step_y, e.left, e.top, e.width, e.height));
        read_word(REG_TABLE_COMMIT, data, dummy);
        check(data[1] == refuse && data[15:2] == 0, $sformatf("%s: TABLE_COMMIT 0x%04h", what, data));
        read_word(REG_ERROR, error, dummy);
        check(error[11] == refuse && error[6] == 0, $sformatf("%s: ERROR 0x%04h", what, error));
        check(pulses == (refuse ? 0 : 1) && (refuse || pulse_entry == e.index),
              $sformatf("%s: %0d commit pulses for entry %0d", what, pulses, pulse_entry));
        check_table(what);
        check_geometry(e.index, what);
    endtask

    task automatic wait_delivered(input string what);
        logic [15:0] data;
        bit dummy;
        int polls = 0;
        do begin
            read_word(REG_TABLE_COMMIT, data, dummy);
            polls++;
        end while (data[0] && polls < 2000);
        check(!data[0], $sformatf("%s: TABLE_COMMIT bit 0 still set", what));
        check(received == table_timing, $sformatf("%s: the source side holds another table", what));
    endtask

    // a valid entry, then perhaps one or two fields moved to an edge
    function automatic entry_t valid_entry();
        entry_t e;
        int ws, limit;
        e.index = $urandom_range(0, 15);
        e.enable = 1;
        e.pairs = $urandom_range(0, 1);
        ws = 2 * $urandom_range(MIN_WIDTH / 2, MAX_WIDTH / 2);
        e.line_active = e.pairs ? ws / 2 : ws;
        e.line_total = e.line_active + $urandom_range(1, 300);
        e.frame_active = $urandom_range(MIN_HEIGHT, MAX_HEIGHT);
        e.frame_total = e.frame_active + $urandom_range(1, 100);
        e.width = 4 * $urandom_range(1, PANEL_WIDTH / 4);
        e.left = 4 * $urandom_range(0, (PANEL_WIDTH - e.width) / 4);
        e.height = $urandom_range(1, PANEL_HEIGHT);
        e.top = $urandom_range(0, PANEL_HEIGHT - e.height);
        limit = int'((longint'(ws) * 131072) / (2 * e.width - 1));
        if (limit > 65535)
            limit = 65535;
        e.step_x = $urandom_range(0, 3) == 0 ? $urandom_range(1, limit) : limit - $urandom_range(0, 1);
        limit = int'((longint'(e.frame_active) * 131072) / (2 * e.height - 1));
        if (limit > 65535)
            limit = 65535;
        e.step_y = $urandom_range(0, 3) == 0 ? $urandom_range(1, limit) : limit - $urandom_range(0, 1);
        if (e.step_x < 1)
            e.step_x = 1;
        if (e.step_y < 1)
            e.step_y = 1;
        e.border_rg = $urandom_range(0, 65535);
        e.border_b = $urandom_range(0, 65535);
        return e;
    endfunction

    function automatic int edge_value(int low, int high);
        case ($urandom_range(0, 5))
            0: return low - 1;
            1: return low;
            2: return high;
            3: return high + 1;
            4: return 0;
            default: return $urandom_range(0, 65535);
        endcase
    endfunction

    function automatic entry_t random_entry();
        entry_t e = valid_entry();
        int changes = $urandom_range(0, 2);
        for (int change = 0; change < changes; change++)
            case ($urandom_range(0, 13))
                0: e.step_x = $urandom_range(0, 1) ? 0 : e.step_x + $urandom_range(1, 3);
                1: e.step_y = $urandom_range(0, 1) ? 0 : e.step_y + $urandom_range(1, 3);
                2: e.left = edge_value(0, PANEL_WIDTH - e.width) + $urandom_range(0, 3);
                3: e.top = edge_value(0, PANEL_HEIGHT - e.height);
                4: e.width = edge_value(4, PANEL_WIDTH - e.left) + $urandom_range(0, 3);
                5: e.height = edge_value(1, PANEL_HEIGHT - e.top);
                6: e.line_total = edge_value(e.line_active, e.line_active + 1);
                7: e.frame_total = edge_value(e.frame_active, e.frame_active + 1);
                8: e.line_active = e.pairs ? edge_value(MIN_WIDTH / 2, MAX_WIDTH / 2) : edge_value(MIN_WIDTH, MAX_WIDTH);
                9: e.frame_active = edge_value(MIN_HEIGHT, MAX_HEIGHT);
                10: e.pairs = 1 - e.pairs;
                11: e.enable = 0;
                12: e.index = $urandom_range(0, 65535);
                default: begin
                    e.line_active = $urandom_range(0, 65535);
                    e.width = $urandom_range(0, 65535);
                end
            endcase
        return e;
    endfunction

    // directed entries: one accepted, then each reason
    entry_t base;

    task automatic directed();
        entry_t e;
        int ws;

        // 1280x1024 in pairs, a centred window of the panel height
        base.index = 3;
        base.enable = 1;
        base.pairs = 1;
        base.line_active = CI ? 32 : 640;
        base.line_total = CI ? 40 : 844;
        base.frame_active = CI ? 48 : 1024;
        base.frame_total = CI ? 50 : 1066;
        base.height = PANEL_HEIGHT;
        base.width = CI ? 96 : 1800;
        base.left = (PANEL_WIDTH - base.width) / 2;
        base.top = 0;
        base.step_x = int'((longint'(2 * base.line_active) * 65536) / base.width);
        base.step_y = int'((longint'(base.frame_active) * 65536) / base.height);
        base.border_rg = 16'h1234;
        base.border_b = 8'h56;
        check(reference_reasons(base) == 0, "the base entry is valid in the reference");
        commit_entry(base, "accepted base entry");
        wait_delivered("base entry");

        e = base; e.step_x = 0; commit_entry(e, "step_x zero");
        e = base; e.step_y = 0; commit_entry(e, "step_y zero");
        e = base; e.width = 0; commit_entry(e, "width zero");
        e = base; e.height = 0; e.top = 0; commit_entry(e, "height zero");
        e = base; e.left = base.left + 2; e.width = base.width - 4; commit_entry(e, "left misaligned");
        e = base; e.width = base.width - 2; commit_entry(e, "width misaligned");
        e = base; e.left = PANEL_WIDTH - base.width + 4; commit_entry(e, "window beyond the right edge");
        e = base; e.top = 1; commit_entry(e, "window beyond the bottom");
        e = base; e.line_total = base.line_active; commit_entry(e, "line active equal to total");
        e = base; e.frame_total = base.frame_active - 1; commit_entry(e, "frame active above total");
        e = base; e.line_active = 0; commit_entry(e, "line active zero");
        e = base; e.frame_active = 0; commit_entry(e, "frame active zero");
        e = base; e.pairs = 0; e.line_active = 2 * base.line_active + 1; e.line_total = 2 * base.line_total;
        commit_entry(e, "odd source width");
        e = base; e.line_active = MIN_WIDTH / 2 - 1; e.step_x = 1; commit_entry(e, "source width below the range");
        e = base; e.line_active = MAX_WIDTH / 2 + 1; e.line_total = MAX_WIDTH; commit_entry(e, "source width above the range");
        e = base; e.frame_active = MIN_HEIGHT - 1; e.step_y = 1; commit_entry(e, "source height below the range");
        e = base; e.frame_active = MAX_HEIGHT + 1; e.frame_total = MAX_HEIGHT + 10; commit_entry(e, "source height above the range");

        // the last position at and beyond its limit
        ws = 2 * base.line_active;
        e = base; e.step_x = int'((longint'(ws) * 131072) / (2 * e.width - 1));
        check(reference_reasons(e) == 0, "step_x at its limit is valid in the reference");
        commit_entry(e, "step_x at its limit");
        e.step_x = e.step_x + 1; commit_entry(e, "step_x one above its limit");
        e = base; e.step_y = int'((longint'(e.frame_active) * 131072) / (2 * e.height - 1));
        commit_entry(e, "step_y at its limit");
        e.step_y = e.step_y + 1; commit_entry(e, "step_y one above its limit");

        // range edges that pass
        e = base; e.pairs = 0; e.line_active = MIN_WIDTH; e.line_total = MIN_WIDTH + 1;
        e.frame_active = MAX_HEIGHT; e.frame_total = MAX_HEIGHT + 1; e.step_x = 1; e.step_y = 1;
        e.left = 0; e.width = PANEL_WIDTH; e.index = 15;
        commit_entry(e, "smallest width, largest height, whole panel");
        e = base; e.line_active = MAX_WIDTH / 2; e.line_total = MAX_WIDTH / 2 + 1;
        e.frame_active = MIN_HEIGHT; e.step_y = 1; e.index = 0;
        commit_entry(e, "largest width, smallest height");

        // every reason at once, and the same fields removing the entry
        e.index = 3; e.enable = 1; e.step_x = 0; e.step_y = 0; e.width = 2; e.height = 0; e.line_active = 0;
        e.frame_active = MAX_HEIGHT + 1; e.frame_total = 0; e.left = 1;
        commit_entry(e, "everything wrong");
        e.step_x = 65535; e.step_y = 65535; e.width = PANEL_WIDTH; e.height = PANEL_HEIGHT; e.left = 0;
        e.line_active = MIN_WIDTH / 2; e.frame_active = MIN_HEIGHT; e.frame_total = 4095;
        commit_entry(e, "beyond the source in both directions");
        e.enable = 0; e.step_x = 0; e.width = 2; e.left = 1;
        commit_entry(e, "removal with every field wrong");
        wait_delivered("after the removal");

        // generation wraps after sixteen commits
        e = base; e.index = 9;
        for (int count = 0; count < 17; count++) begin
            e.border_b = count;
            commit_entry(e, $sformatf("commit %0d of entry 9", count));
        end
        check(table_generations[36 +: 4] == 4'd1, "generation of entry 9 after 17 commits");
    endtask

    // a commit or staging write while the check runs is refused
    task automatic during_check();
        logic [15:0] data;
        logic [15:0] error;
        bit dummy;
        entry_t e = base;
        e.index = 5;
        e.border_rg = 16'hBEEF;
        clear_errors();
        stage(e);
        outcomes = 0;
        @(posedge clk);
        bus_write <= 1'b1;
        bus_addr  <= 15'h009E;
        bus_wdata <= 16'h0001;
        @(posedge clk);
        bus_addr  <= 15'h0098;
        bus_wdata <= 16'h0002;
        @(posedge clk);
        bus_addr  <= 15'h009E;
        bus_wdata <= 16'h0001;
        @(posedge clk);
        bus_write <= 1'b0;
        repeat (40) @(posedge clk);
        check(outcomes == 1 && latency == CHECK_CYCLES,
              $sformatf("commits during a check: %0d outcomes, the last %0d cycles after the first write", outcomes, latency));
        read_word(REG_ERROR, error, dummy);
        check(error[6] && !error[11], $sformatf("writes during a check: ERROR 0x%04h", error));
        read_word(16'h0098, data, dummy);
        check(data == e.left[15:0], $sformatf("TABLE_LEFT written during a check reads 0x%04h", data));
        model_timing[5][53:50] = model_timing[5][53:50] + 4'd1;
        model_timing[5][49:0] = {1'b1, e.pairs[0], e.line_total[11:0], e.line_active[11:0], e.frame_total[11:0],
                                 e.frame_active[11:0]};
        model_geometry[5] = {e.frame_active[10:0], width11(source_width(e)), e.border_rg[15:0], e.border_b[7:0],
                             e.height[11:0], e.width[11:0], e.top[11:0], e.left[11:0], e.step_y[15:0], e.step_x[15:0]};
        check_table("one commit of three writes during a check");
        check_geometry(5, "commit during a check");
        wait_delivered("commit during a check");
    endtask

    // register map items of the release
    task automatic registers_map();
        logic [15:0] data;
        bit refused;
        entry_t e;

        expect_read(16'h0001, 16'h0103, "VERSION");
        for (int code = 0; code < 20; code++) begin
            mode = code[4:0];
            locked = 1'b1;
            unsupported = 1'b0;
            repeat (2) @(posedge clk);
            expect_read(REG_SOURCE_MODE, code, $sformatf("SOURCE_MODE for code %0d", code));
            read_word(REG_STATUS, data, refused);
            check(data[2:0] == {code < 4 ? code[1:0] : 2'd0, 1'b1},
                  $sformatf("STATUS bits 2:0 0x%0h for code %0d", data[2:0], code));
            unsupported = 1'b1;
            repeat (2) @(posedge clk);
            expect_read(REG_SOURCE_MODE, 0, $sformatf("SOURCE_MODE for code %0d while unsupported", code));
            read_word(REG_STATUS, data, refused);
            check(data[2:0] == 3'd0, $sformatf("STATUS bits 2:0 while unsupported, code %0d", code));
        end
        mode = 5'd0;
        locked = 1'b0;
        unsupported = 1'b0;

        // read-only registers take no write and set no error
        clear_errors();
        write_word(REG_SOURCE_MODE, 16'hFFFF);
        write_word(REG_TABLE_REFUSED, 16'hFFFF);
        expect_read(REG_SOURCE_MODE, 0, "SOURCE_MODE after a write");
        expect_read(REG_TABLE_REFUSED, 0, "TABLE_REFUSED after a write");
        expect_read(REG_ERROR, 0, "ERROR after writes to read-only registers");

        // staging registers read back their bits only
        e.index = 16'hFFFF; e.line_total = 16'hFFFF; e.line_active = 16'hFFFF; e.frame_total = 16'hFFFF;
        e.frame_active = 16'hFFFF; e.enable = 1; e.pairs = 1; e.step_x = 16'hFFFF; e.step_y = 16'hFFFE;
        e.left = 16'hFFFF; e.top = 16'hFFFF; e.width = 16'hFFFF; e.height = 16'hFFFF; e.border_rg = 16'hFFFF;
        e.border_b = 16'hFFFF;
        stage(e);
        write_word(REG_TABLE_FLAGS, 16'hFFFF);
        expect_read(16'h0090, 16'h000F, "TABLE_INDEX");
        for (int address = 16'h0091; address <= 16'h0094; address++)
            expect_read(address, 16'h0FFF, "timing staging");
        expect_read(16'h0095, 16'h0003, "TABLE_FLAGS");
        expect_read(16'h0096, 16'hFFFF, "TABLE_STEP_X");
        expect_read(16'h0097, 16'hFFFE, "TABLE_STEP_Y");
        for (int address = 16'h0098; address <= 16'h009B; address++)
            expect_read(address, 16'h0FFF, "window staging");
        expect_read(16'h009C, 16'hFFFF, "TABLE_BORDER_RG");
        expect_read(16'h009D, 16'h00FF, "TABLE_BORDER_B");
        expect_read(REG_ERROR, 0, "ERROR after staging writes");

        // the interrupt of a refused commit
        write_word(REG_IRQ_ENABLE, 16'hFFFF);
        expect_read(REG_IRQ_ENABLE, 16'h0FFF, "IRQ_ENABLE");
        write_word(REG_IRQ_ENABLE, ERROR_TABLE);
        write_word(REG_TABLE_COMMIT, 16'h0001);
        repeat (30) @(posedge clk);
        check(!irq_n, "a refused commit with IRQ_ENABLE bit 11 leaves IRQ_N high");
        write_word(REG_ERROR, ERROR_TABLE);
        repeat (2) @(posedge clk);
        check(irq_n, "IRQ_N low after ERROR bit 11 was cleared");
        write_word(REG_IRQ_ENABLE, 0);
        expect_read(REG_TABLE_REFUSED, reference_reasons(stored(e)), "TABLE_REFUSED of an all-ones entry");
        check(table_timing == model_table(), "an all-ones entry changed the table");
    endtask

    // host reset empties the table and sends it, src reset asks for it again
    task automatic resets();
        entry_t e;
        int applies_before;
        e = base;
        e.index = 7;
        commit_entry(e, "entry before a host reset");
        repeat ($urandom_range(0, 60)) @(posedge clk);
        rst <= 1'b1;
        repeat (3) @(posedge clk);
        rst <= 1'b0;
        expect_read(REG_TABLE_COMMIT, 1, "TABLE_COMMIT just after a host reset");
        for (int entry = 0; entry < 16; entry++) begin
            model_timing[entry] = 54'd0;
            model_geometry[entry] = 126'd0;
        end
        @(posedge clk);
        check_table("after a host reset");
        for (int entry = 0; entry < 16; entry++)
            check_geometry(entry, "after a host reset");
        for (int address = 16'h0090; address <= 16'h009F; address++)
            if (address != REG_TABLE_COMMIT)
                expect_read(address, 0, "after a host reset");
        wait_delivered("empty table after a host reset");
        check(received == 864'd0, "the source side kept a table after the host reset");

        e.index = 2;
        commit_entry(e, "entry before a source reset");
        wait_delivered("before a source reset");
        applies_before = applies;
        @(posedge src_clk);
        src_rst <= 1'b1;
        repeat (3) @(posedge src_clk);
        src_rst <= 1'b0;
        repeat (400) @(posedge clk);
        check(applies > applies_before, "no set applied after the source reset");
        check(received == table_timing, "the source side holds another table after its reset");
    endtask

    // random entries with commits closer than a transfer
    task automatic random_commits();
        for (int count = 0; count < RANDOM_COMMITS; count++)
            commit_entry(random_entry(), $sformatf("random commit %0d", count));
        wait_delivered("random commits");
    endtask

    string geometry_name = CI ? "ci" : "production";

    initial begin
        void'($urandom(SEED + 7 * CI));
        for (int entry = 0; entry < 16; entry++) begin
            model_timing[entry] = 54'd0;
            model_geometry[entry] = 126'd0;
        end
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        repeat (3) @(posedge src_clk);
        src_rst <= 1'b0;
        repeat (4) @(posedge clk);

        check_table("after reset");
        wait_delivered("empty table after reset");
        registers_map();
        directed();
        during_check();
        resets();
        random_commits();

        $display("%s: %0d accepted, %0d refused commits; reasons 0-5 refused %0d %0d %0d %0d %0d %0d times; %0d sets applied",
                 geometry_name, accepted_count, refused_count, reason_seen[0], reason_seen[1],
                 reason_seen[2], reason_seen[3], reason_seen[4], reason_seen[5], applies);
        for (int bit_index = 0; bit_index < 6; bit_index++)
            check(reason_seen[bit_index] > 0, $sformatf("no commit refused for reason %0d", bit_index));
        $display("%0d passed, %0d failed", passed, failed);
        if (failed == 0 && passed > 0)
            $display("PASS table %s", geometry_name);
        else
            $display("FAIL table %s", geometry_name);
        $finish;
    end

    initial begin
        #400ms;
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
