module scaler_core #(
    parameter PANEL_WIDTH    = 2560,
    parameter PANEL_HEIGHT   = 1440,
    parameter MODE1_WIDTH    = 1920,
    parameter MODE1_HEIGHT   = 1080,
    parameter MODE1_STEP     = 49152,
    parameter MODE2_WIDTH    = 1280,
    parameter MODE2_HEIGHT   = 720,
    parameter MODE2_STEP     = 32768,
    parameter MODE3_WIDTH    = 1600,
    parameter MODE3_HEIGHT   = 900,
    parameter MODE3_STEP     = 40960,
    parameter PREFETCH_LINES = 8,
    parameter LANE_LATENCY   = 11,
    parameter FILL_TIMEOUT   = 16383
) (
    input  wire         clk,
    input  wire         rst,

    // buffer manager
    output wire         output_frame_start,
    input  wire [1:0]   read_buffer,
    input  wire         read_valid,
    input  wire [4:0]   read_mode,
    input  wire [3:0]   read_generation,
    input  wire [4:0]   latest_mode,

    // timing table
    output reg  [3:0]   table_index = 4'd0,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [129:0] table_geometry,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [63:0]  table_generations,

    // tile maps
    input  wire [1:0]   write_buffer,
    input  wire         map_we,
    input  wire [15:0]  map_addr,
    input  wire [8:0]   map_data,

    // frame store read port
    output wire         rd_req_valid,
    input  wire         rd_req_ready,
    output wire [1:0]   rd_req_buffer,
    output wire [10:0]  rd_req_line,
    output wire [9:0]   rd_req_words,
    output wire [3:0]   rd_req_tag,
    input  wire         rd_data_valid,
    output wire         rd_data_ready,
    input  wire [95:0]  rd_data,
    input  wire [3:0]   rd_data_tag,
    input  wire         rd_data_last,

    // output FIFOs
    output wire         out_valid,
    input  wire         out_ready,
    output wire [95:0]  out_pixels,
    output wire         out_sof,
    input  wire         output_restart,

    // host memory port
    input  wire         mem_wr,
    input  wire         mem_rd,
    input  wire [14:0]  mem_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  mem_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [15:0]  mem_rdata = 16'd0,
    output wire         mem_rvalid,
    output wire         mem_write_dropped,
    output wire [9:0]   mem_queue_free,

    // registers
    input  wire [9:0]   rule_threshold,
    input  wire [1:0]   blend_mode,
    input  wire         osd_enable,
    input  wire         color_bypass,
    input  wire         force_black,
    input  wire [15:0]  osd_x,
    input  wire [15:0]  osd_y,
    input  wire [15:0]  osd_cols,
    input  wire [15:0]  osd_rows,
    input  wire [15:0]  osd_fg_rg,
    input  wire [15:0]  osd_fg_b_bg_r,
    input  wire [15:0]  osd_bg_gb,
    input  wire         osd_bg_enable
);

    localparam integer GROUPS = PANEL_WIDTH / 4;

    // a step outside (0, 1), or a line that does not fit a line buffer with its two edge words,
    // must not elaborate
    generate
        if (MODE1_STEP <= 0 || MODE2_STEP <= 0 || MODE3_STEP <= 0 ||
            MODE1_STEP > 65535 || MODE2_STEP > 65535 || MODE3_STEP > 65535 ||
            MODE1_WIDTH % 2 != 0 || MODE2_WIDTH % 2 != 0 || MODE3_WIDTH % 2 != 0 ||
            MODE1_WIDTH > 2040 || MODE2_WIDTH > 2040 || MODE3_WIDTH > 2040 ||
            MODE1_HEIGHT > 2047 || MODE2_HEIGHT > 2047 || MODE3_HEIGHT > 2047 ||
            PANEL_WIDTH % 4 != 0 || PANEL_WIDTH > 4092 || PANEL_HEIGHT > 2047 ||
            PREFETCH_LINES < 0 || PREFETCH_LINES > 2047) begin : geometry_check
            scaler_core_geometry_unsupported geometry_unsupported ();
        end
    endgenerate

    // sized copies of the geometry
    /* verilator lint_off WIDTHTRUNC */
    localparam [15:0] STEP_1         = MODE1_STEP;
    localparam [15:0] STEP_2         = MODE2_STEP;
    localparam [15:0] STEP_3         = MODE3_STEP;
    localparam [10:0] WIDTH_1        = MODE1_WIDTH;
    localparam [10:0] WIDTH_2        = MODE2_WIDTH;
    localparam [10:0] WIDTH_3        = MODE3_WIDTH;
    localparam [10:0] LINES_1        = MODE1_HEIGHT;
    localparam [10:0] LINES_2        = MODE2_HEIGHT;
    localparam [10:0] LINES_3        = MODE3_HEIGHT;
    localparam [9:0]  WORDS_1        = (MODE1_WIDTH + 3) / 4;
    localparam [7:0]  TILE_COLUMNS_1 = (MODE1_WIDTH + 7) / 8;
    localparam [7:0]  TILE_ROWS_1    = (MODE1_HEIGHT + 7) / 8;
    localparam [2:0]  LAST_SLOT_1    = (MODE1_HEIGHT - 1) % 6;
    localparam [11:0] PANEL_LINES    = PANEL_HEIGHT;
    localparam [11:0] PREFETCH       = PREFETCH_LINES;
    localparam [9:0]  LAST_GROUP     = GROUPS - 1;
    localparam [10:0] LAST_LINE      = PANEL_HEIGHT - 1;
    localparam [13:0] FILL_LIMIT     = FILL_TIMEOUT;
    /* verilator lint_on WIDTHTRUNC */

    localparam [3:0] STATE_START  = 4'd0;
    localparam [3:0] STATE_FRAME  = 4'd1;
    localparam [3:0] STATE_LATCH  = 4'd2;
    localparam [3:0] STATE_COMMIT = 4'd3;
    localparam [3:0] STATE_SETUP  = 4'd4;
    localparam [3:0] STATE_WAIT   = 4'd5;
    localparam [3:0] STATE_PRIME  = 4'd6;
    localparam [3:0] STATE_ISSUE  = 4'd7;
    localparam [3:0] STATE_DRAIN  = 4'd8;

    reg [3:0] state = STATE_START;
    reg [1:0] phase_count = 2'd0;
    reg       frame_pulse = 1'b0;

    // no port moves a transfer while the core is in reset
    assign output_frame_start = frame_pulse && !rst;

    // output side
    wire [97:0] buffer_data;
    wire        transfer = out_valid && out_ready;
    wire        line_done = transfer && buffer_data[97];

    // A panel restart abandons the output frame under way. Its groups still
    // in the pipeline and the output buffer leave without their start marker,
    // so the panel skips them up to the start of the new frame.
    reg  [10:0] stale = 11'd0;

    assign out_pixels = buffer_data[95:0];
    assign out_sof = buffer_data[96] && stale == 11'd0;

    // registers apply from the line after the one whose last transfer they were sampled with
    reg [9:0]  line_threshold = 10'd48;
    reg [1:0]  line_blend_mode = 2'd0;
    reg        line_osd_enable = 1'b0;
    reg        line_color_bypass = 1'b0;
    reg [15:0] line_osd_x = 16'd0;
    reg [15:0] line_osd_y = 16'd0;
    reg [15:0] line_osd_cols = 16'd0;
    reg [15:0] line_osd_rows = 16'd0;
    reg [23:0] line_osd_fg = 24'd0;
    reg [23:0] line_osd_bg = 24'd0;
    reg        line_osd_bg_enable = 1'b0;

    wire line_boundary = line_done || (state == STATE_START);

    always @(posedge clk)
        if (line_boundary) begin
            line_threshold     <= rule_threshold;
            line_blend_mode    <= blend_mode;
            line_osd_enable    <= osd_enable;
            line_color_bypass  <= color_bypass;
            line_osd_x         <= osd_x;
            line_osd_y         <= osd_y;
            line_osd_cols      <= osd_cols;
            line_osd_rows      <= osd_rows;
            line_osd_fg        <= {osd_fg_rg, osd_fg_b_bg_r[15:8]};
            line_osd_bg        <= {osd_fg_b_bg_r[7:0], osd_bg_gb};
            line_osd_bg_enable <= osd_bg_enable;
        end

    // host writes wait in a queue and are committed between lines
    wire       commit_busy;
    wire       commit_write;
    wire [1:0] commit_target;
    wire [11:0] commit_index;
    wire [7:0] commit_data;

    host_queue queue (
        .clk           (clk),
        .rst           (rst),
        .mem_wr        (mem_wr),
        .mem_addr      (mem_addr),
        .mem_wdata     (mem_wdata[7:0]),
        .write_dropped (mem_write_dropped),
        .free          (mem_queue_free),
        .snapshot      (line_boundary),
        .commit_run    (state == STATE_COMMIT),
        .commit_busy   (commit_busy),
        .commit_write  (commit_write),
        .commit_target (commit_target),
        .commit_index  (commit_index),
        .commit_data   (commit_data)
    );

    // Geometry of the latest buffer's entry, followed every cycle. The table port answers one
    // cycle after its index, and each stage carries the code that its values belong to, so the
    // frame start latches one consistent set.
    reg [4:0] index_code = 5'd0;
    reg [4:0] geometry_code = 5'd0;

    always @(posedge clk) begin
        index_code    <= latest_mode;
        table_index   <= latest_mode[3:0] - 4'd4;
        geometry_code <= index_code;
    end

    wire geometry_listed = geometry_code >= 5'd4 && geometry_code <= 5'd19;

    reg [4:0]  peek_code = 5'd0;
    reg [3:0]  peek_generation = 4'd0;
    reg [15:0] peek_step_x = STEP_1;
    reg [15:0] peek_step_y = STEP_1;
    reg [9:0]  peek_left_group = 10'd0;
    reg [9:0]  peek_width_groups = LAST_GROUP + 10'd1;
    reg [11:0] peek_top = 12'd0;
    reg [11:0] peek_height = PANEL_LINES;
    reg [23:0] peek_border = 24'd0;
    reg [10:0] peek_source_width = WIDTH_1;
    reg [10:0] peek_source_lines = LINES_1;

    always @(posedge clk) begin
        peek_code <= geometry_code;
        if (geometry_listed) begin
            peek_step_x       <= table_geometry[15:0];
            peek_step_y       <= table_geometry[31:16];
            peek_left_group   <= table_geometry[43:34];
            peek_top          <= table_geometry[55:44];
            peek_width_groups <= table_geometry[67:58];
            peek_height       <= table_geometry[79:68];
            peek_border       <= table_geometry[103:80];
            peek_source_width <= table_geometry[114:104];
            peek_source_lines <= table_geometry[125:115];
            peek_generation   <= table_geometry[129:126];
        end else begin
            peek_step_x       <= (geometry_code == 5'd2) ? STEP_2 : (geometry_code == 5'd3) ? STEP_3 : STEP_1;
            peek_step_y       <= (geometry_code == 5'd2) ? STEP_2 : (geometry_code == 5'd3) ? STEP_3 : STEP_1;
            peek_left_group   <= 10'd0;
            peek_top          <= 12'd0;
            peek_width_groups <= LAST_GROUP + 10'd1;
            peek_height       <= PANEL_LINES;
            peek_border       <= 24'd0;
            peek_source_width <= (geometry_code == 5'd2) ? WIDTH_2 : (geometry_code == 5'd3) ? WIDTH_3 : WIDTH_1;
            peek_source_lines <= (geometry_code == 5'd2) ? LINES_2 : (geometry_code == 5'd3) ? LINES_3 : LINES_1;
            peek_generation   <= 4'd0;
        end
    end

    // (lines - 1) mod 6 from its residues mod 2 and mod 3, the latter from base-4 digits
    function [2:0] last_line_slot;
        input [10:0] lines;
        reg [11:0] last;
        reg [4:0]  digits;
        reg [4:0]  third;
        integer digit;
        begin
            last = {1'b0, lines} - 12'd1;
            digits = 5'd0;
            for (digit = 0; digit < 6; digit = digit + 1)
                digits = digits + {3'd0, last[2*digit +: 2]};
            third = digits % 5'd3;
            last_line_slot = (third == 5'd0) ? (last[0] ? 3'd3 : 3'd0) :
                             (third == 5'd1) ? (last[0] ? 3'd1 : 3'd4) :
                                               (last[0] ? 3'd5 : 3'd2);
        end
    endfunction

    reg [4:0]  next_code = 5'd0;
    reg [3:0]  next_generation = 4'd0;
    reg [15:0] next_step_x = STEP_1;
    reg [15:0] next_step_y = STEP_1;
    reg [9:0]  next_left_group = 10'd0;
    reg [10:0] next_right_group = {1'b0, LAST_GROUP} + 11'd1;
    reg [11:0] next_top = 12'd0;
    reg [12:0] next_bottom = {1'b0, PANEL_LINES};
    reg [23:0] next_border = 24'd0;
    reg [10:0] next_lines = LINES_1;
    reg [9:0]  next_words = WORDS_1;
    reg [7:0]  next_tile_columns = TILE_COLUMNS_1;
    reg [7:0]  next_tile_rows = TILE_ROWS_1;
    reg [2:0]  next_last_slot = LAST_SLOT_1;
    reg [11:0] next_take_line = 12'd0;
    reg        next_take_zero = 1'b1;

    /* verilator lint_off WIDTHTRUNC */
    always @(posedge clk) begin
        next_code         <= peek_code;
        next_generation   <= peek_generation;
        next_step_x       <= peek_step_x;
        next_step_y       <= peek_step_y;
        next_left_group   <= peek_left_group;
        next_right_group  <= {1'b0, peek_left_group} + {1'b0, peek_width_groups};
        next_top          <= peek_top;
        next_bottom       <= {1'b0, peek_top} + {1'b0, peek_height};
        next_border       <= peek_border;
        next_lines        <= peek_source_lines;
        next_words        <= ({1'b0, peek_source_width} + 12'd3) >> 2;
        next_tile_columns <= ({1'b0, peek_source_width} + 12'd7) >> 3;
        next_tile_rows    <= ({1'b0, peek_source_lines} + 12'd7) >> 3;
        next_last_slot    <= last_line_slot(peek_source_lines);
        next_take_line    <= (peek_top > PREFETCH) ? peek_top - PREFETCH : 12'd0;
        next_take_zero    <= peek_top <= PREFETCH;
    end
    /* verilator lint_on WIDTHTRUNC */

    // frame, its geometry latched at the frame start and its buffer at the take
    reg [4:0]  frame_code = 5'd0;
    reg [3:0]  frame_generation = 4'd0;
    reg [15:0] step_x = STEP_1;
    reg [15:0] step_y = STEP_1;
    reg [9:0]  left_group = 10'd0;
    reg [10:0] right_group = {1'b0, LAST_GROUP} + 11'd1;
    reg [11:0] window_top = 12'd0;
    reg [12:0] window_bottom = {1'b0, PANEL_LINES};
    reg [23:0] border_color = 24'd0;
    reg [10:0] source_lines = LINES_1;
    reg [9:0]  source_words = WORDS_1;
    reg [7:0]  tile_columns = TILE_COLUMNS_1;
    reg [7:0]  tile_rows = TILE_ROWS_1;
    reg [2:0]  last_slot = LAST_SLOT_1;
    reg [11:0] take_line = 12'd0;

    reg        early_show = 1'b0;
    reg        frame_taken = 1'b0;
    reg        frame_show = 1'b0;
    reg [1:0]  frame_buffer = 2'd0;
    reg        abandoned = 1'b0;
    reg [3:0]  table_generation = 4'd0;

    wire [3:0] frame_entry = frame_code[3:0] - 4'd4;
    wire frame_begin = (state == STATE_FRAME);
    wire frame_init = (state == STATE_LATCH) && (phase_count == 2'd2);

    always @(posedge clk) begin
        if (frame_begin) begin
            frame_code       <= next_code;
            frame_generation <= next_generation;
            step_x           <= next_step_x;
            step_y           <= next_step_y;
            left_group       <= next_left_group;
            right_group      <= next_right_group;
            window_top       <= next_top;
            window_bottom    <= next_bottom;
            border_color     <= next_border;
            source_lines     <= next_lines;
            source_words     <= next_words;
            tile_columns     <= next_tile_columns;
            tile_rows        <= next_tile_rows;
            last_slot        <= next_last_slot;
            take_line        <= next_take_line;
        end

        table_generation <= table_generations[4*frame_entry +: 4];
    end

    // the buffer is shown only under the entry whose top and border were used before the take,
    // and only while that entry still has the generation that the buffer was written with
    wire code_known = frame_code != 5'd0 && frame_code <= 5'd19;
    wire generation_current = frame_code < 5'd4 ||
                              (read_generation == frame_generation && read_generation == table_generation);
    wire take_show = read_valid && !force_black && code_known && read_mode == frame_code && generation_current;

    // lines before the take show the border, and from the take the buffer's frame or black
    wire line_show = (frame_taken ? frame_show : early_show) && !abandoned;
    wire fetching = frame_taken && frame_show && !abandoned;

    // The group issue takes its own copies of the step multiples and tile columns, because a
    // single register driving every load missed core_clk. Synthesis must keep them apart. They
    // follow the frame registers by two cycles, long before the first group of the frame issues.
    reg [17:0] tile_multiple [1:4];
    reg [18:0] tile_origin = 19'd0;
    reg [7:0]  issue_tile_columns = TILE_COLUMNS_1;

    (* keep *)
    always @(posedge clk) begin
        tile_multiple[1]   <= {2'b00, step_x};
        tile_multiple[2]   <= {1'b0, step_x, 1'b0};
        tile_multiple[3]   <= {2'b00, step_x} + {1'b0, step_x, 1'b0};
        tile_multiple[4]   <= {step_x, 2'b00};
        tile_origin        <= {4'b1000, step_x[15:1]};
        issue_tile_columns <= tile_columns;
    end

    // line position, q = S (y - top) + S/2 in 1/65536 from the window's first line to its last
    reg [10:0] line_y = 11'd0;
    reg [26:0] position_y = 27'd0;
    reg        line_window = 1'b0;
    reg        line_advance = 1'b0;
    reg        line_take_next = 1'b0;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [26:0] next_position_y = position_y + (line_advance ? {11'd0, step_y} : 27'd0);
    wire [27:0] tile_position_y = {1'b0, position_y} - 28'd262144;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        line_window    <= {1'b0, line_y} >= window_top && {2'b00, line_y} < window_bottom;
        line_advance   <= {1'b0, line_y} >= window_top && {2'b00, line_y} + 13'd1 < window_bottom;
        line_take_next <= !frame_taken && {1'b0, line_y} + 12'd1 == take_line;
    end

    // line setup, a chain of registers that settles within the setup state
    reg [10:0] nearest_y = 11'd0;
    reg [10:0] next_nearest_y = 11'd0;
    reg        mirror_y = 1'b0;
    reg [3:0]  phase_v = 4'd0;
    reg [3:0]  frac_y = 4'd0;
    reg [9:0]  tile_y = 10'd0;

    always @(posedge clk) begin
        nearest_y      <= position_y[26:16];
        next_nearest_y <= next_position_y[26:16];
        mirror_y       <= !position_y[15];
        phase_v        <= position_y[15] ? {1'b0, position_y[14:12]} : 4'd8 - {1'b0, position_y[14:12]};
        frac_y         <= tile_position_y[18:15];
        tile_y         <= {tile_position_y[27], tile_position_y[27:19]};
    end

    reg [7:0]  upper_row = 8'd0;
    reg [7:0]  lower_row = 8'd0;

    always @(posedge clk) begin
        if (tile_y[9])
            upper_row <= 8'd0;
        else if (tile_y > {2'b00, tile_rows} - 10'd1)
            upper_row <= tile_rows - 8'd1;
        else
            upper_row <= tile_y[7:0];

        if (tile_y[9] && tile_y != 10'h3ff)
            lower_row <= 8'd0;
        else if (tile_y + 10'd1 > {2'b00, tile_rows} - 10'd1)
            lower_row <= tile_rows - 8'd1;
        else
            lower_row <= tile_y[7:0] + 8'd1;
    end

    // row, slot and tile row base follow the line incrementally
    reg [10:0] current_y = 11'd0;
    reg [2:0]  current_slot = 3'd0;
    reg [7:0]  current_upper = 8'd0;
    reg [7:0]  current_lower = 8'd0;
    reg [15:0] upper_base = 16'd0;
    reg [15:0] lower_base = 16'd0;

    always @(posedge clk) begin
        if (frame_begin || frame_init) begin
            current_y     <= 11'd0;
            current_slot  <= 3'd0;
            current_upper <= 8'd0;
            current_lower <= 8'd0;
            upper_base    <= 16'd0;
            lower_base    <= 16'd0;
        end else if (state == STATE_SETUP && phase_count == 2'd2) begin
            if (nearest_y != current_y) begin
                current_y    <= current_y + 1'b1;
                current_slot <= (current_slot == 3'd5) ? 3'd0 : current_slot + 1'b1;
            end
            if (upper_row != current_upper) begin
                current_upper <= current_upper + 1'b1;
                upper_base    <= upper_base + {8'd0, tile_columns};
            end
            if (lower_row != current_lower) begin
                current_lower <= current_lower + 1'b1;
                lower_base    <= lower_base + {8'd0, tile_columns};
            end
        end
    end

    // slots of the four canonical rows, the window mirrored vertically
    function [2:0] row_slot;
        input [10:0] center;
        input [2:0]  center_slot;
        input integer offset;
        input [10:0] lines;
        input [2:0]  bottom_slot;
        integer row;
        integer slot;
        begin
            row = $signed({21'd0, center}) + offset;
            slot = $signed({29'd0, center_slot}) + offset;
            if (slot < 0)
                slot = slot + 6;
            if (slot > 5)
                slot = slot - 6;
            if (row < 0)
                row_slot = 3'd0;
            else if (row >= $signed({21'd0, lines}))
                row_slot = bottom_slot;
            else
                row_slot = slot[2:0];
        end
    endfunction

    reg [11:0] row_slots = 12'd0;
    reg [10:0] need_rows = 11'd0;
    reg [10:0] fetch_limit = 11'd5;

    always @(posedge clk) begin
        row_slots <= mirror_y ?
            {row_slot(current_y, current_slot, -2, source_lines, last_slot),
             row_slot(current_y, current_slot, -1, source_lines, last_slot),
             row_slot(current_y, current_slot,  0, source_lines, last_slot),
             row_slot(current_y, current_slot,  1, source_lines, last_slot)} :
            {row_slot(current_y, current_slot,  2, source_lines, last_slot),
             row_slot(current_y, current_slot,  1, source_lines, last_slot),
             row_slot(current_y, current_slot,  0, source_lines, last_slot),
             row_slot(current_y, current_slot, -1, source_lines, last_slot)};

        need_rows <= (current_y + 11'd3 > source_lines) ? source_lines : current_y + 11'd3;

        // the next line's rows may be fetched once the last window read of this line is done
        if (frame_init)
            fetch_limit <= 11'd5;
        else if (state == STATE_DRAIN && phase_count == 2'd3 && line_y != LAST_LINE)
            fetch_limit <= (next_nearest_y < 11'd2) ? 11'd5 : next_nearest_y + 11'd3;
    end

    // window fill
    wire [10:0] rows_filled;
    wire [767:0] window_rows;

    reg       window_read = 1'b0;
    reg [8:0] window_address = 9'd0;
    reg [1:0] window_offset = 2'd0;

    window_buffer windows (
        .clk           (clk),
        .rst           (rst),
        .frame_start   (frame_init),
        .frame_buffer  (frame_buffer),
        .frame_words   (source_words),
        .frame_lines   (source_lines),
        .fetch_enable  (fetching),
        .fetch_limit   (fetch_limit),
        .rows_filled   (rows_filled),
        .rd_req_valid  (rd_req_valid),
        .rd_req_ready  (rd_req_ready),
        .rd_req_buffer (rd_req_buffer),
        .rd_req_line   (rd_req_line),
        .rd_req_words  (rd_req_words),
        .rd_req_tag    (rd_req_tag),
        .rd_data_valid (rd_data_valid),
        .rd_data_ready (rd_data_ready),
        .rd_data       (rd_data),
        .rd_data_tag   (rd_data_tag),
        .rd_data_last  (rd_data_last),
        .word_read     (window_read),
        .word_address  (window_address),
        .word_offset   (window_offset),
        .row_slots     (row_slots),
        .window_rows   (window_rows)
    );

    // group issue, stage 0
    reg [10:0] outstanding = 11'd0;
    reg [9:0]  group = 10'd0;
    reg        group_inside = 1'b0;
    reg [8:0]  word_next = 9'd0;
    reg [1:0]  offset_next = 2'd0;
    reg        word_shift_next = 1'b0;
    reg [9:0]  tile_next = 10'd0;
    reg [18:0] tile_frac_next = 19'd0;
    reg        tile_shift_next = 1'b0;

    reg        issue_valid = 1'b0;
    reg        issue_first = 1'b0;
    reg        issue_last = 1'b0;
    reg        issue_border = 1'b0;
    reg        issue_word_read = 1'b0;
    reg [8:0]  issue_word_address = 9'd0;
    reg [1:0]  issue_offset = 2'd0;
    reg        issue_tile_read = 1'b0;
    reg [15:0] issue_upper_address = 16'd0;
    reg [15:0] issue_lower_address = 16'd0;
    reg [3:0]  issue_pick = 4'd0;
    reg [15:0] issue_frac_x = 16'd0;
    reg [11:0] issue_x = 12'd0;

    wire issue_group = (state == STATE_ISSUE) && !outstanding[9];
    wire issue_inside = issue_group && group_inside;
    wire priming = (state == STATE_PRIME);

    wire [7:0] tile_column = tile_next[9] ? 8'd0 :
                             (tile_next[7:0] > issue_tile_columns - 8'd1) ? issue_tile_columns - 8'd1 :
                             tile_next[7:0];

    // window shift, lane offsets, mirrors and phases of the window group being issued
    wire [2:0]  group_shift;
    wire [7:0]  group_offsets;
    wire [3:0]  group_mirrors;
    wire [15:0] group_phases;

    lane_groups groups (
        .clk          (clk),
        .step         (step_x),
        .start        (state == STATE_WAIT),
        .advance      (issue_inside),
        .window_shift (group_shift),
        .lane_offsets (group_offsets),
        .lane_mirrors (group_mirrors),
        .lane_phases  (group_phases)
    );

    reg [11:0] issue_select = 12'd0;
    reg [15:0] issue_phases = 16'd0;

    always @(posedge clk) begin
        issue_select <= {group_mirrors, group_offsets};
        issue_phases <= group_phases;
    end

    wire [2:0]  offset_sum = {1'b0, offset_next} + group_shift;
    wire [19:0] tile_sum = {1'b0, tile_frac_next} + {2'b00, tile_multiple[4]};

    always @(posedge clk) begin
        issue_valid     <= issue_group;
        issue_first     <= issue_group && (group == 10'd0) && (line_y == 11'd0);
        issue_last      <= issue_group && (group == LAST_GROUP);
        issue_border    <= !group_inside;
        issue_word_read <= priming || (issue_inside && word_shift_next);
        issue_tile_read <= priming || (issue_inside && tile_shift_next);
        issue_word_address  <= word_next;
        issue_offset        <= offset_next;
        issue_upper_address <= upper_base + {8'd0, tile_column};
        issue_lower_address <= lower_base + {8'd0, tile_column};
        issue_x             <= {group, 2'b00};
    end

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lane_tiles
            /* verilator lint_off UNUSEDSIGNAL */
            wire [19:0] lane_frac;
            /* verilator lint_on UNUSEDSIGNAL */

            if (lane == 0) begin : first
                assign lane_frac = {1'b0, tile_frac_next};
            end else begin : other
                assign lane_frac = {1'b0, tile_frac_next} + {2'b00, tile_multiple[lane]};
            end

            always @(posedge clk) begin
                issue_pick[lane]          <= lane_frac[19];
                issue_frac_x[4*lane +: 4] <= lane_frac[18:15];
            end
        end
    endgenerate

    // the window's first group starts at source column -2 and tile column -1, and border groups
    // leave the column and tile trackers where they are
    wire [10:0] group_following = {1'b0, group} + 11'd1;

    always @(posedge clk) begin
        if (state == STATE_WAIT) begin
            group           <= 10'd0;
            group_inside    <= line_window && left_group == 10'd0 && right_group != 11'd0;
            word_next       <= 9'd0;
            offset_next     <= 2'd2;
            word_shift_next <= 1'b1;
            tile_next       <= 10'h3ff;
            tile_frac_next  <= tile_origin;
            tile_shift_next <= 1'b1;
        end else if (priming) begin
            word_next <= word_next + 1'b1;
            tile_next <= tile_next + 1'b1;
        end else if (issue_group) begin
            group <= group + 1'b1;
            if (group_following == right_group)
                group_inside <= 1'b0;
            else if (group_following == {1'b0, left_group})
                group_inside <= line_window;
            if (group_inside) begin
                word_next       <= word_next + {8'd0, word_shift_next};
                offset_next     <= offset_sum[1:0];
                word_shift_next <= offset_sum[2];
                tile_next       <= tile_next + {9'd0, tile_shift_next};
                tile_frac_next  <= tile_sum[18:0];
                tile_shift_next <= tile_sum[19];
            end
        end
    end

    wire [10:0] outstanding_next = outstanding + {10'd0, issue_group} - {10'd0, transfer};
    wire        abandon = output_restart && !rst && state != STATE_START && state != STATE_FRAME;

    always @(posedge clk) begin
        if (rst)
            outstanding <= 11'd0;
        else
            outstanding <= outstanding_next;
    end

    always @(posedge clk) begin
        if (rst)
            stale <= 11'd0;
        else if (abandon)
            stale <= outstanding_next;
        else if (transfer && stale != 11'd0)
            stale <= stale - 11'd1;
    end

    // sequencer
    reg [13:0] wait_count = 14'd0;

    always @(posedge clk) begin
        frame_pulse <= 1'b0;
        phase_count <= phase_count + 1'b1;

        case (state)
            STATE_START: begin
                state <= STATE_FRAME;
            end

            // a window whose top lies beyond the prefetch takes its buffer at a later line
            STATE_FRAME: begin
                phase_count <= 2'd0;
                early_show  <= !force_black && next_code != 5'd0 && next_code <= 5'd19;
                frame_taken <= 1'b0;
                abandoned   <= 1'b0;
                line_y      <= 11'd0;
                position_y  <= {12'd0, next_step_y[15:1]};
                if (next_take_zero) begin
                    frame_pulse <= 1'b1;
                    state       <= STATE_LATCH;
                end else begin
                    state <= STATE_COMMIT;
                end
            end

            STATE_LATCH: begin
                if (phase_count == 2'd1) begin
                    frame_show   <= take_show;
                    frame_buffer <= read_buffer;
                    frame_taken  <= 1'b1;
                end
                if (phase_count == 2'd2)
                    state <= STATE_COMMIT;
            end

            STATE_COMMIT: begin
                phase_count <= 2'd0;
                if (!commit_busy)
                    state <= STATE_SETUP;
            end

            STATE_SETUP: begin
                if (phase_count == 2'd3)
                    state <= STATE_WAIT;
            end

            STATE_WAIT: begin
                wait_count <= wait_count + 1'b1;
                phase_count <= 2'd0;
                if (!fetching || !line_window || rows_filled >= need_rows) begin
                    wait_count <= 14'd0;
                    state <= STATE_PRIME;
                end else if (wait_count == FILL_LIMIT) begin
                    abandoned <= 1'b1;
                end
            end

            STATE_PRIME: begin
                if (phase_count == 2'd1)
                    state <= STATE_ISSUE;
            end

            STATE_ISSUE: begin
                phase_count <= 2'd0;
                if (issue_group && group == LAST_GROUP)
                    state <= STATE_DRAIN;
            end

            STATE_DRAIN: begin
                if (phase_count == 2'd3)
                    phase_count <= 2'd3;
                if (outstanding == 11'd0 && phase_count == 2'd3) begin
                    if (line_y == LAST_LINE) begin
                        state <= STATE_FRAME;
                    end else begin
                        line_y     <= line_y + 1'b1;
                        position_y <= next_position_y;
                        if (line_take_next) begin
                            frame_pulse <= 1'b1;
                            phase_count <= 2'd0;
                            state       <= STATE_LATCH;
                        end else begin
                            state <= STATE_COMMIT;
                        end
                    end
                end
            end

            default: state <= STATE_START;
        endcase

        if (abandon) begin
            state      <= STATE_FRAME;
            wait_count <= 14'd0;
        end

        if (rst) begin
            state              <= STATE_START;
            frame_pulse        <= 1'b0;
            frame_show         <= 1'b0;
            early_show         <= 1'b0;
            frame_taken        <= 1'b0;
            wait_count         <= 14'd0;
        end
    end

    // window read three stages after issue, so that the blocks meet the tile weights
    reg       window_read_1 = 1'b0, window_read_2 = 1'b0;
    reg [8:0] window_address_1 = 9'd0, window_address_2 = 9'd0;
    reg [1:0] window_offset_1 = 2'd0, window_offset_2 = 2'd0;

    always @(posedge clk) begin
        window_read_1    <= issue_word_read;
        window_address_1 <= issue_word_address;
        window_offset_1  <= issue_offset;
        window_read_2    <= window_read_1;
        window_address_2 <= window_address_1;
        window_offset_2  <= window_offset_1;
        window_read      <= window_read_2;
        window_address   <= window_address_2;
        window_offset    <= window_offset_2;
    end

    // tile map and blend weights
    /* verilator lint_off UNUSEDSIGNAL */
    wire [8:0] upper_entry;
    wire [8:0] lower_entry;
    /* verilator lint_on UNUSEDSIGNAL */

    tilemap_store maps (
        .clk          (clk),
        .write_buffer (write_buffer),
        .map_we       (map_we && !rst),
        .map_addr     (map_addr),
        .map_data     (map_data),
        .read_buffer  (frame_buffer),
        .upper_addr   (issue_upper_address),
        .lower_addr   (issue_lower_address),
        .upper_entry  (upper_entry),
        .lower_entry  (lower_entry)
    );

    // map entries arrive four cycles after their address
    reg [3:0]  tile_read_pipe = 4'd0;
    reg [23:0] pick_pipe = 24'd0;
    reg [95:0] frac_x_pipe = 96'd0;

    always @(posedge clk) begin
        tile_read_pipe <= {tile_read_pipe[2:0], issue_tile_read};
        pick_pipe      <= {pick_pipe[19:0], issue_pick};
        frac_x_pipe    <= {frac_x_pipe[79:0], issue_frac_x};
    end

    wire [31:0] lane_weights;

    blend_weight weights (
        .clk          (clk),
        .column_shift (tile_read_pipe[3]),
        .upper_weight (upper_entry[7:0]),
        .lower_weight (lower_entry[7:0]),
        .frac_y       (frac_y),
        .lane_pick    (pick_pipe[23:20]),
        .lane_frac_x  (frac_x_pipe[95:80]),
        .lane_weight  (lane_weights)
    );

    // osd, five stages, then five more to the lanes
    wire       osd_inside;
    wire [3:0] osd_on;
    wire [7:0] osd_read_data;

    // a host read waits while a committed write uses the memories, so no read meets a write
    reg        read_deferred = 1'b0;
    reg [14:0] deferred_address = 15'd0;

    wire        read_now = (mem_rd || read_deferred) && !commit_write;
    wire [14:0] read_address = read_deferred ? deferred_address : mem_addr;

    wire read_char = (read_address[14:11] == 4'b0010);
    wire read_font = (read_address[14:12] == 3'b010);
    wire read_lut  = (read_address[14:10] == 5'b01100) && (read_address[9:8] != 2'b11);

    osd overlay (
        .clk          (clk),
        .osd_enable   (line_osd_enable),
        .osd_x        (line_osd_x),
        .osd_y        (line_osd_y),
        .osd_cols     (line_osd_cols),
        .osd_rows     (line_osd_rows),
        .line_y       (line_y),
        .group_x      (issue_x),
        .in_window    (osd_inside),
        .glyph_on     (osd_on),
        .write_enable (commit_write && (commit_target == 2'd1 || commit_target == 2'd2)),
        .write_font   (commit_target == 2'd2),
        .write_index  (commit_index),
        .write_data   (commit_data),
        .read_font    (read_font),
        .read_index   (read_address[11:0]),
        .read_data    (osd_read_data)
    );

    // stage 10: lanes
    reg [9:0]  valid_pipe = 10'd0;
    reg [9:0]  first_pipe = 10'd0;
    reg [9:0]  last_pipe = 10'd0;
    reg [9:0]  border_pipe = 10'd0;
    reg [24:0] osd_pipe = 25'd0;

    always @(posedge clk) begin
        valid_pipe <= {valid_pipe[8:0], issue_valid};
        first_pipe <= {first_pipe[8:0], issue_first};
        last_pipe  <= {last_pipe[8:0], issue_last};
        border_pipe <= {border_pipe[8:0], issue_border};
        osd_pipe   <= {osd_pipe[19:0], osd_inside, osd_on};
        if (rst)
            valid_pipe <= 10'd0;
    end

    localparam SIDE_WIDTH = 1 + 1 + 1 + 1 + 4 + 32;

    wire [SIDE_WIDTH-1:0] side_in = {border_pipe[9], first_pipe[9], last_pipe[9], osd_pipe[24:20], lane_weights};
    wire [SIDE_WIDTH-1:0] side_out;
    wire [95:0] rule_pixels;
    wire [95:0] interp_pixels;
    wire        lanes_valid;

    // lane selects reach lane_window a cycle ahead of the window rows, and the phases reach the
    // lanes with their blocks
    reg [83:0]  select_pipe = 84'd0;
    reg [159:0] phase_pipe = 160'd0;

    always @(posedge clk) begin
        select_pipe <= {select_pipe[71:0], issue_select};
        phase_pipe  <= {phase_pipe[143:0], issue_phases};
    end

    wire [11:0] lane_select = select_pipe[83:72];
    wire [15:0] phase_u = phase_pipe[159:144];

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
            /* verilator lint_off UNUSEDSIGNAL */
            wire rule_valid;
            wire rule_tag;
            /* verilator lint_on UNUSEDSIGNAL */

            wire [383:0] lane_block;

            lane_window #(.LANE(lane)) block_select (
                .clk           (clk),
                .select_offset (lane_select[2*lane +: 2]),
                .select_mirror (lane_select[8 + lane]),
                .window        (window_rows),
                .block         (lane_block)
            );

            rule_lane #(.LATENCY(LANE_LATENCY), .TAG_WIDTH(1)) rule (
                .clk          (clk),
                .rst          (rst),
                .in_valid     (valid_pipe[9]),
                .in_block     (lane_block),
                .in_u         (phase_u[4*lane +: 4]),
                .in_v         (phase_v),
                .in_threshold (line_threshold),
                .in_tag       (1'b0),
                .out_valid    (rule_valid),
                .out_pixel    (rule_pixels[24*lane +: 24]),
                .out_tag      (rule_tag)
            );

            if (lane == 0) begin : side
                interp_lane #(.LATENCY(LANE_LATENCY), .TAG_WIDTH(SIDE_WIDTH)) interp (
                    .clk       (clk),
                    .rst       (rst),
                    .in_valid  (valid_pipe[9]),
                    .in_block  (lane_block),
                    .in_u      (phase_u[4*lane +: 4]),
                    .in_v      (phase_v),
                    .in_tag    (side_in),
                    .out_valid (lanes_valid),
                    .out_pixel (interp_pixels[24*lane +: 24]),
                    .out_tag   (side_out)
                );
            end else begin : plain
                /* verilator lint_off UNUSEDSIGNAL */
                wire interp_valid;
                wire interp_tag;
                /* verilator lint_on UNUSEDSIGNAL */

                interp_lane #(.LATENCY(LANE_LATENCY), .TAG_WIDTH(1)) interp (
                    .clk       (clk),
                    .rst       (rst),
                    .in_valid  (valid_pipe[9]),
                    .in_block  (lane_block),
                    .in_u      (phase_u[4*lane +: 4]),
                    .in_v      (phase_v),
                    .in_tag    (1'b0),
                    .out_valid (interp_valid),
                    .out_pixel (interp_pixels[24*lane +: 24]),
                    .out_tag   (interp_tag)
                );
            end
        end
    endgenerate

    // blend, four stages
    wire [95:0] blended;

    blender blend (
        .clk           (clk),
        .rule_pixels   (rule_pixels),
        .interp_pixels (interp_pixels),
        .weights       (side_out[31:0]),
        .blend_mode    (line_blend_mode),
        .blended       (blended)
    );

    reg [5:0]  blend_valid = 6'd0;
    reg [5:0]  blend_first = 6'd0;
    reg [5:0]  blend_last = 6'd0;
    reg [5:0]  blend_inside = 6'd0;
    reg [3:0]  blend_border = 4'd0;
    reg [23:0] blend_on = 24'd0;

    always @(posedge clk) begin
        blend_valid  <= {blend_valid[4:0], lanes_valid};
        blend_first  <= {blend_first[4:0], side_out[38]};
        blend_last   <= {blend_last[4:0], side_out[37]};
        blend_inside <= {blend_inside[4:0], side_out[36]};
        blend_border <= {blend_border[2:0], side_out[39]};
        blend_on     <= {blend_on[19:0], side_out[35:32]};
        if (rst)
            blend_valid <= 6'd0;
    end

    // border groups take the entry's border color ahead of the color tables
    wire [95:0] colored = blend_border[3] ? {4{border_color}} : blended;

    // output color, two stages
    wire [95:0] mapped;
    wire [7:0]  lut_read_data;
    reg  [95:0] blended_1 = 96'd0;
    reg  [95:0] blended_2 = 96'd0;

    color_lut tables (
        .clk           (clk),
        .pixels        (colored),
        .mapped        (mapped),
        .write_enable  (commit_write && commit_target == 2'd3),
        .write_channel (commit_index[9:8]),
        .write_index   (commit_index[7:0]),
        .write_data    (commit_data),
        .read_channel  (read_address[9:8]),
        .read_index    (read_address[7:0]),
        .read_data     (lut_read_data)
    );

    always @(posedge clk) begin
        blended_1 <= colored;
        blended_2 <= blended_1;
    end

    // black frame, then osd
    reg [95:0] final_pixels = 96'd0;
    reg        final_valid = 1'b0;
    reg        final_first = 1'b0;
    reg        final_last = 1'b0;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : overlay_lanes
            wire [23:0] corrected = line_color_bypass ? blended_2[24*lane +: 24] : mapped[24*lane +: 24];
            wire [23:0] shown = line_show ? corrected : 24'd0;

            always @(posedge clk)
                final_pixels[24*lane +: 24] <=
                    (blend_inside[5] && blend_on[20 + lane]) ? line_osd_fg :
                    (blend_inside[5] && line_osd_bg_enable) ? line_osd_bg : shown;
        end
    endgenerate

    always @(posedge clk) begin
        final_valid <= blend_valid[5];
        final_first <= blend_first[5];
        final_last  <= blend_last[5];
        if (rst)
            final_valid <= 1'b0;
    end

    output_buffer #(.WIDTH(98), .ADDR_BITS(9)) buffer (
        .clk       (clk),
        .rst       (rst),
        .push      (final_valid),
        .push_data ({final_last, final_first, final_pixels}),
        .out_valid (out_valid),
        .out_ready (out_ready),
        .out_data  (buffer_data)
    );

    // host reads, two cycles unless deferred
    reg       read_1 = 1'b0;
    reg       read_2 = 1'b0;
    reg [1:0] read_target = 2'd0;

    assign mem_rvalid = read_2 && !rst;

    always @(posedge clk) begin
        if (mem_rd && commit_write) begin
            read_deferred    <= 1'b1;
            deferred_address <= mem_addr;
        end else if (read_now) begin
            read_deferred <= 1'b0;
        end

        read_1      <= read_now;
        read_target <= !read_now ? 2'd0 : read_lut ? 2'd3 : (read_char || read_font) ? 2'd1 : 2'd0;
        read_2      <= read_1;
        mem_rdata   <= (read_target == 2'd3) ? {8'd0, lut_read_data} :
                       (read_target == 2'd1) ? {8'd0, osd_read_data} : 16'd0;
        if (rst) begin
            read_deferred <= 1'b0;
            read_1        <= 1'b0;
            read_2        <= 1'b0;
        end
    end

endmodule
