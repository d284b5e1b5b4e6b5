module src_input #(
    parameter MODE1_TOTAL_CLOCKS = 1100,
    parameter MODE1_ACTIVE_CLOCKS = 960,
    parameter MODE1_TOTAL_LINES = 1125,
    parameter MODE1_ACTIVE_LINES = 1080,
    parameter MODE2_TOTAL_CLOCKS = 1650,
    parameter MODE2_ACTIVE_CLOCKS = 1280,
    parameter MODE2_TOTAL_LINES = 750,
    parameter MODE2_ACTIVE_LINES = 720,
    parameter MODE3_TOTAL_CLOCKS = 900,
    parameter MODE3_ACTIVE_CLOCKS = 800,
    parameter MODE3_TOTAL_LINES = 1000,
    parameter MODE3_ACTIVE_LINES = 900,
    parameter LINE_WINDOW = 32,
    parameter LINE_MARGIN = 32,
    parameter FRAME_MARGIN = 4,
    parameter CLOCK_TIMEOUT = 32,
    parameter RELEASE_CYCLES = 256,
    parameter RATE_WINDOW = 8192,
    parameter IOB_REGISTERS = 1,
    parameter INPUT_DELAY_TAPS = 26,
    parameter END_WAIT = 15
) (
    input  wire        src_clk,
    input  wire        src_rst,
    input  wire        src_de,
    input  wire        src_hs,
    input  wire        src_vs,
    input  wire [47:0] src_data,

    // timing table from the host port
    input  wire [863:0] table_committed,
    input  wire        table_request,
    output wire        table_acknowledge,
    output wire        table_wanted,

    input  wire        core_clk,
    input  wire        core_rst,
    output reg         pix_valid = 1'b0,
    output reg         pix_frame_start = 1'b0,
    output reg         pix_line_start = 1'b0,
    output reg  [47:0] pix_data = 48'd0,
    output reg         frame_end = 1'b0,
    output reg  [10:0] frame_lines = 11'd0,
    output reg         frame_dropped = 1'b0,
    output reg  [4:0]  frame_code = 5'd0,
    output reg  [3:0]  frame_generation = 4'd0,
    output wire [4:0]  mode,
    output wire [4:0]  shown_mode,
    output wire        src_lost,
    output wire        src_hold,
    output wire        src_loss_reset,
    output wire        loss_event,
    output wire        mode_change,
    output wire        unsupported,
    output wire        unsupported_event,
    output reg  [11:0] line_clocks = 12'd0,
    output reg  [11:0] line_active = 12'd0,
    output reg  [11:0] frame_total = 12'd0,
    output reg  [11:0] frame_active = 12'd0,
    output wire        fifo_overflow
);

    localparam [1:0] KIND_PAIR = 2'd0;
    localparam [1:0] KIND_LINE = 2'd1;
    localparam [1:0] KIND_FRAME = 2'd2;
    localparam [1:0] KIND_END = 2'd3;

    // pin registers and their input delay, packed into IOLOGIC. The delay
    // centres the receiver's window at 82.5 MHz (Timing budgets).
    wire        de_pin;
    wire        hs_pin;
    wire        vs_pin;
    wire [47:0] data_pin;

    pin_register #(.WIDTH(51), .IOB(IOB_REGISTERS), .DELAY_TAPS(INPUT_DELAY_TAPS)) pins (
        .clk(src_clk),
        .d({src_de, src_hs, src_vs, src_data}),
        .q({de_pin, hs_pin, vs_pin, data_pin})
    );

    // sync decode
    reg        hs_held = 1'b0;
    reg        vs_held = 1'b0;
    reg        de_measure = 1'b0;
    reg        line_start = 1'b0;
    reg        frame_start = 1'b0;
    reg        active_start = 1'b0;
    reg [47:0] data_measure = 48'd0;

    always @(posedge src_clk) begin
        hs_held      <= hs_pin;
        vs_held      <= vs_pin;
        de_measure   <= de_pin;
        line_start   <= hs_pin && !hs_held;
        frame_start  <= vs_pin && !vs_held;
        active_start <= de_pin && !de_measure;
        data_measure <= data_pin;
    end

    // The table is taken in any cycle. A new table restarts the matching of
    // the candidates it changes, and ends a lock whose entry it changes.
    wire [863:0] table_set;
    wire         table_apply;

    commit_receiver #(
        .WIDTH(864)
    ) table_commit (
        .clk(src_clk),
        .rst(src_rst),
        .committed(table_committed),
        .request(table_request),
        .acknowledge(table_acknowledge),
        .wanted(table_wanted),
        .ready(1'b1),
        .confirm(1'b1),
        .done(table_apply),
        .set(table_set),
        .apply(table_apply)
    );

    wire [4:0]  unused_code;
    wire [4:0]  src_mode;
    wire        src_proven;
    wire        src_fault;
    wire        src_drop;
    wire        src_unsupported;
    wire        src_late_open;
    wire        src_open;
    wire        src_pairs;
    wire [4:0]  end_code;
    wire [3:0]  end_generation;
    wire        end_drop;
    wire [47:0] measured;
    wire        measured_toggle;

    mode_detect #(
        .MODE1_TOTAL_CLOCKS(MODE1_TOTAL_CLOCKS),
        .MODE1_ACTIVE_CLOCKS(MODE1_ACTIVE_CLOCKS),
        .MODE1_TOTAL_LINES(MODE1_TOTAL_LINES),
        .MODE1_ACTIVE_LINES(MODE1_ACTIVE_LINES),
        .MODE2_TOTAL_CLOCKS(MODE2_TOTAL_CLOCKS),
        .MODE2_ACTIVE_CLOCKS(MODE2_ACTIVE_CLOCKS),
        .MODE2_TOTAL_LINES(MODE2_TOTAL_LINES),
        .MODE2_ACTIVE_LINES(MODE2_ACTIVE_LINES),
        .MODE3_TOTAL_CLOCKS(MODE3_TOTAL_CLOCKS),
        .MODE3_ACTIVE_CLOCKS(MODE3_ACTIVE_CLOCKS),
        .MODE3_TOTAL_LINES(MODE3_TOTAL_LINES),
        .MODE3_ACTIVE_LINES(MODE3_ACTIVE_LINES),
        .LINE_WINDOW(LINE_WINDOW),
        .LINE_MARGIN(LINE_MARGIN),
        .FRAME_MARGIN(FRAME_MARGIN)
    ) detect (
        .clk(src_clk),
        .rst(src_rst),
        .de(de_measure),
        .line_start(line_start),
        .frame_start(frame_start),
        .active_start(active_start),
        .table_set(table_set),
        .code(unused_code),
        .mode(src_mode),
        .proven(src_proven),
        .fault(src_fault),
        .frame_drop(src_drop),
        .unsupported(src_unsupported),
        .late_open(src_late_open),
        .open(src_open),
        .pairs(src_pairs),
        .end_code(end_code),
        .end_generation(end_generation),
        .end_drop(end_drop),
        .measured(measured),
        .measured_toggle(measured_toggle)
    );

    // The writer sees each sync edge two cycles after the detector, which
    // decides a frame one cycle after its VS. A candidate found on the line
    // that ends at the VS edge already opens the next frame, and a drop in
    // the cycle after the VS edge marks the frame that ended.
    reg        de_delay = 1'b0;
    reg        frame_delay = 1'b0;
    reg        active_delay = 1'b0;
    reg [47:0] data_delay = 48'd0;
    reg        de_write = 1'b0;
    reg        frame_write = 1'b0;
    reg        active_write = 1'b0;
    reg [47:0] data_write = 48'd0;

    always @(posedge src_clk) begin
        de_delay     <= de_measure;
        frame_delay  <= frame_start;
        active_delay <= active_start;
        data_delay   <= data_measure;
        de_write     <= de_delay;
        frame_write  <= frame_delay;
        active_write <= active_delay;
        data_write   <= data_delay;
    end

    // pairing and markers
    reg        frame_open = 1'b0;
    reg        frame_pairs = 1'b0;
    reg        frame_pending = 1'b0;
    reg        frame_written = 1'b0;
    reg        line_pending = 1'b0;
    reg        odd_phase = 1'b0;
    reg [23:0] even_pixel = 24'd0;
    reg [10:0] lines_written = 11'd0;

    reg        fifo_write = 1'b0;
    reg [52:0] fifo_entry = 53'd0;
    reg        overflow_pulse = 1'b0;
    wire       fifo_full;

    // single pixels are paired here
    wire pair_ready = frame_open && de_write && (frame_pairs || odd_phase);
    wire first_of_line = line_pending || active_write;
    wire [47:0] pair = frame_pairs ? data_write : {data_write[23:0], even_pixel};

    always @(posedge src_clk or posedge src_rst) begin
        if (src_rst) begin
            frame_open     <= 1'b0;
            frame_pairs    <= 1'b0;
            frame_pending  <= 1'b0;
            frame_written  <= 1'b0;
            line_pending   <= 1'b0;
            odd_phase      <= 1'b0;
            lines_written  <= 11'd0;
            fifo_write     <= 1'b0;
            fifo_entry     <= 53'd0;
            overflow_pulse <= 1'b0;
        end else begin
            fifo_write     <= 1'b0;
            overflow_pulse <= fifo_write && fifo_full;

            if (frame_open && !frame_pairs && de_write)
                odd_phase <= !odd_phase;
            else
                odd_phase <= 1'b0;

            if (frame_write) begin
                if (frame_open && frame_written) begin
                    fifo_write <= 1'b1;
                    fifo_entry <= {KIND_END, end_code, end_generation, end_drop, 30'd0, lines_written};
                end
                frame_open    <= src_open;
                frame_pairs   <= src_pairs;
                frame_pending <= 1'b1;
                frame_written <= 1'b0;
                line_pending  <= 1'b0;
                lines_written <= 11'd0;
            end else if (src_late_open && !frame_open) begin
                frame_open    <= 1'b1;
                frame_pairs   <= src_pairs;
                frame_pending <= 1'b1;
                frame_written <= 1'b0;
                line_pending  <= 1'b0;
                lines_written <= 11'd0;
            end else if (src_drop && frame_open) begin
                if (frame_written) begin
                    fifo_write <= 1'b1;
                    fifo_entry <= {KIND_END, 5'd0, 4'd0, 1'b1, 30'd0, lines_written};
                end
                frame_open <= 1'b0;
            end else if (pair_ready) begin
                fifo_write    <= 1'b1;
                fifo_entry    <= {frame_pending ? KIND_FRAME : first_of_line ? KIND_LINE : KIND_PAIR,
                                  3'd0, pair};
                frame_pending <= 1'b0;
                frame_written <= 1'b1;
                line_pending  <= 1'b0;
                if (first_of_line)
                    lines_written <= lines_written + 1'b1;
            end else if (active_write) begin
                line_pending <= 1'b1;
            end

            // a proven lock that leaves its mode is cut short by the loss
            if (src_fault)
                frame_open <= 1'b0;
        end
    end

    always @(posedge src_clk)
        if (de_write && !odd_phase)
            even_pixel <= data_write[23:0];

    // activity for the watchdog, never reset
    reg [2:0] alive_count = 3'd0;
    always @(posedge src_clk)
        alive_count <= alive_count + 1'b1;

    // input FIFO
    wire [52:0] head;
    wire        empty;
    wire [9:0]  unused_wr_level;
    wire [9:0]  unused_rd_level;
    wire        end_waits;

    async_fifo #(.WIDTH(53), .ADDR_BITS(9)) fifo (
        .wr_clk(src_clk),
        .wr_rst(src_rst),
        .wr_en(fifo_write),
        .wr_data(fifo_entry),
        .wr_full(fifo_full),
        .wr_level(unused_wr_level),
        .rd_clk(core_clk),
        .rd_rst(core_rst),
        .rd_en(!end_waits),
        .rd_data(head),
        .rd_empty(empty),
        .rd_level(unused_rd_level)
    );

    pulse_sync overflow_sync (
        .src_clk(src_clk),
        .src_pulse(overflow_pulse),
        .dst_clk(core_clk),
        .dst_pulse(fifo_overflow)
    );

    wire clock_stopped;

    src_watchdog #(
        .CLOCK_TIMEOUT(CLOCK_TIMEOUT),
        .RELEASE_CYCLES(RELEASE_CYCLES),
        .RATE_WINDOW(RATE_WINDOW)
    ) watchdog (
        .clk(core_clk),
        .rst(core_rst),
        .src_alive(alive_count[2]),
        .src_mode(src_mode),
        .src_proven(src_proven),
        .src_fault(src_fault),
        .src_unsupported(src_unsupported),
        .mode(mode),
        .shown_mode(shown_mode),
        .src_lost(src_lost),
        .src_hold(src_hold),
        .src_loss_reset(src_loss_reset),
        .loss_event(loss_event),
        .mode_change(mode_change),
        .clock_stopped(clock_stopped),
        .unsupported(unsupported),
        .unsupported_event(unsupported_event)
    );

    // one register stage after the FIFO head keeps its empty flag local
    reg        entry_valid = 1'b0;
    reg [52:0] entry = 53'd0;
    reg [3:0]  end_wait_count = 4'd0;

    wire [1:0] kind = entry[52:51];
    wire [4:0] entry_code = entry[50:46];
    wire [3:0] entry_generation = entry[45:42];
    wire       entry_dropped = entry[41];

    // A frame end whose code the watchdog has not yet locked waits up to
    // END_WAIT cycles for it, because the lock of the first frame of a
    // listed timing is taken at that frame's end and crosses more slowly than
    // the FIFO.
    assign end_waits = entry_valid && kind == KIND_END && !entry_dropped && entry_code != 5'd0 &&
                       entry_code != mode && end_wait_count != END_WAIT;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            entry_valid    <= 1'b0;
            end_wait_count <= 4'd0;
        end else begin
            if (!end_waits)
                entry_valid <= !empty;
            end_wait_count <= end_waits ? end_wait_count + 1'b1 : 4'd0;
        end
    end

    always @(posedge core_clk)
        if (!end_waits)
            entry <= head;

    // Input is dropped from a loss, a clock stop or a reset up to the first
    // frame marker after the hold.
    reg        discard = 1'b1;
    wire       accept = entry_valid && !end_waits && !src_hold && (!discard || kind == KIND_FRAME);

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            discard         <= 1'b1;
            pix_valid       <= 1'b0;
            pix_frame_start <= 1'b0;
            pix_line_start  <= 1'b0;
            frame_end       <= 1'b0;
            frame_lines     <= 11'd0;
            frame_dropped   <= 1'b0;
            frame_code      <= 5'd0;
            frame_generation <= 4'd0;
        end else begin
            if (src_hold)
                discard <= 1'b1;
            else if (accept)
                discard <= 1'b0;

            pix_valid       <= accept && kind != KIND_END;
            pix_frame_start <= accept && kind == KIND_FRAME;
            pix_line_start  <= accept && (kind == KIND_FRAME || kind == KIND_LINE);
            frame_end       <= accept && kind == KIND_END;
            if (accept && kind == KIND_END) begin
                frame_lines      <= entry[10:0];
                frame_dropped    <= entry_dropped;
                frame_code       <= entry_code;
                frame_generation <= entry_generation;
            end
        end
    end

    always @(posedge core_clk)
        pix_data <= entry[47:0];

    // measurements, held stable in src_clk for at least 16 cycles
    wire measured_toggle_sync;
    reg  measured_toggle_seen = 1'b0;

    sync_bits toggle_sync (.clk(core_clk), .in(measured_toggle), .out(measured_toggle_sync));

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            measured_toggle_seen <= 1'b0;
            line_clocks          <= 12'd0;
            line_active          <= 12'd0;
            frame_total          <= 12'd0;
            frame_active         <= 12'd0;
        end else begin
            measured_toggle_seen <= measured_toggle_sync;
            if (clock_stopped)
                {line_clocks, line_active, frame_total, frame_active} <= 48'd0;
            else if (measured_toggle_sync != measured_toggle_seen)
                {line_clocks, line_active, frame_total, frame_active} <= measured;
        end
    end

endmodule
