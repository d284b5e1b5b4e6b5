module scaler_core #(
    parameter PANEL_WIDTH  = 2560,
    parameter PANEL_HEIGHT = 1440,
    parameter MODE1_WIDTH  = 1920,
    parameter MODE1_HEIGHT = 1080,
    parameter MODE1_STEP   = 12,
    parameter MODE2_WIDTH  = 1280,
    parameter MODE2_HEIGHT = 720,
    parameter MODE2_STEP   = 8,
    parameter MODE3_WIDTH  = 1600,
    parameter MODE3_HEIGHT = 900,
    parameter MODE3_STEP   = 10,
    parameter LANE_LATENCY = 11,
    parameter FILL_TIMEOUT = 16383
) (
    input  wire        clk,
    input  wire        rst,

    // buffer manager
    output wire        output_frame_start,
    input  wire [1:0]  read_buffer,
    input  wire        read_valid,
    input  wire [1:0]  read_mode,

    // tile maps
    input  wire [1:0]  write_buffer,
    input  wire        map_we,
    input  wire [14:0] map_addr,
    input  wire [8:0]  map_data,

    // frame store read port
    output wire        rd_req_valid,
    input  wire        rd_req_ready,
    output wire [1:0]  rd_req_buffer,
    output wire [10:0] rd_req_line,
    output wire [9:0]  rd_req_words,
    output wire [3:0]  rd_req_tag,
    input  wire        rd_data_valid,
    output wire        rd_data_ready,
    input  wire [95:0] rd_data,
    input  wire [3:0]  rd_data_tag,
    input  wire        rd_data_last,

    // output FIFOs
    output wire        out_valid,
    input  wire        out_ready,
    output wire [95:0] out_pixels,
    output wire        out_sof,
    input  wire        output_restart,

    // host memory port
    input  wire        mem_wr,
    input  wire        mem_rd,
    input  wire [14:0] mem_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0] mem_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [15:0] mem_rdata = 16'd0,
    output wire        mem_rvalid,
    output wire        mem_write_dropped,
    output wire [9:0]  mem_queue_free,

    // registers
    input  wire [9:0]  rule_threshold,
    input  wire [1:0]  blend_mode,
    input  wire        osd_enable,
    input  wire        color_bypass,
    input  wire        force_black,
    input  wire [15:0] osd_x,
    input  wire [15:0] osd_y,
    input  wire [15:0] osd_cols,
    input  wire [15:0] osd_rows,
    input  wire [15:0] osd_fg_rg,
    input  wire [15:0] osd_fg_b_bg_r,
    input  wire [15:0] osd_bg_gb,
    input  wire        osd_bg_enable
);

    localparam integer GROUPS = PANEL_WIDTH / 4;

    localparam integer MODE1_WORDS        = MODE1_WIDTH / 4;
    localparam integer MODE1_TILE_COLUMNS = MODE1_WIDTH / 8;
    localparam integer MODE1_TILE_ROWS    = (MODE1_HEIGHT + 7) / 8;
    localparam integer MODE1_LAST_SLOT    = (MODE1_HEIGHT - 1) % 6;
    localparam integer MODE2_WORDS        = MODE2_WIDTH / 4;
    localparam integer MODE2_TILE_COLUMNS = MODE2_WIDTH / 8;
    localparam integer MODE2_TILE_ROWS    = (MODE2_HEIGHT + 7) / 8;
    localparam integer MODE2_LAST_SLOT    = (MODE2_HEIGHT - 1) % 6;
    localparam integer MODE3_WORDS        = MODE3_WIDTH / 4;
    localparam integer MODE3_TILE_COLUMNS = MODE3_WIDTH / 8;
    localparam integer MODE3_TILE_ROWS    = (MODE3_HEIGHT + 7) / 8;
    localparam integer MODE3_LAST_SLOT    = (MODE3_HEIGHT - 1) % 6;

    // an odd step, or a line that does not fit a line buffer with its two edge words, must not
    // elaborate
    generate
        if (MODE1_STEP % 2 != 0 || MODE2_STEP % 2 != 0 || MODE3_STEP % 2 != 0 ||
            MODE1_STEP > 16 || MODE2_STEP > 16 || MODE3_STEP > 16 ||
            MODE1_WIDTH % 8 != 0 || MODE2_WIDTH % 8 != 0 || MODE3_WIDTH % 8 != 0 ||
            MODE1_WIDTH > 2040 || MODE2_WIDTH > 2040 || MODE3_WIDTH > 2040 ||
            PANEL_WIDTH % 4 != 0) begin : geometry_check
            scaler_core_geometry_unsupported geometry_unsupported ();
        end
    endgenerate

    // sized copies of the geometry
    /* verilator lint_off WIDTHTRUNC */
    localparam [4:0]  STEP_1        = MODE1_STEP;
    localparam [4:0]  STEP_2        = MODE2_STEP;
    localparam [4:0]  STEP_3        = MODE3_STEP;
    localparam [10:0] LINES_1       = MODE1_HEIGHT;
    localparam [10:0] LINES_2       = MODE2_HEIGHT;
    localparam [10:0] LINES_3       = MODE3_HEIGHT;
    localparam [9:0]  WORDS_1       = MODE1_WORDS;
    localparam [9:0]  WORDS_2       = MODE2_WORDS;
    localparam [9:0]  WORDS_3       = MODE3_WORDS;
    localparam [7:0]  TILE_COLUMNS_1 = MODE1_TILE_COLUMNS;
    localparam [7:0]  TILE_COLUMNS_2 = MODE2_TILE_COLUMNS;
    localparam [7:0]  TILE_COLUMNS_3 = MODE3_TILE_COLUMNS;
    localparam [7:0]  TILE_ROWS_1   = MODE1_TILE_ROWS;
    localparam [7:0]  TILE_ROWS_2   = MODE2_TILE_ROWS;
    localparam [7:0]  TILE_ROWS_3   = MODE3_TILE_ROWS;
    localparam [2:0]  LAST_SLOT_1   = MODE1_LAST_SLOT;
    localparam [2:0]  LAST_SLOT_2   = MODE2_LAST_SLOT;
    localparam [2:0]  LAST_SLOT_3   = MODE3_LAST_SLOT;
    localparam [9:0]  LAST_GROUP    = GROUPS - 1;
    localparam [10:0] LAST_LINE     = PANEL_HEIGHT - 1;
    localparam [13:0] FILL_LIMIT    = FILL_TIMEOUT;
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

    // frame, latched two cycles after output_frame_start
    reg       frame_show = 1'b0;
    reg [1:0] frame_mode = 2'd0;
    reg [1:0] frame_buffer = 2'd0;
    reg       abandoned = 1'b0;

    wire line_show = frame_show && !abandoned;
    wire frame_latch = (state == STATE_LATCH) && (phase_count == 2'd1);

    // geometry of the frame's mode, latched with it, mode 1 where none is shown
    reg [4:0]  step = STEP_1;
    reg [10:0] source_lines = LINES_1;
    reg [9:0]  source_words = WORDS_1;
    reg [7:0]  tile_columns = TILE_COLUMNS_1;
    reg [7:0]  tile_rows = TILE_ROWS_1;
    reg [2:0]  last_slot = LAST_SLOT_1;

    always @(posedge clk)
        if (frame_latch)
            case (read_mode)
                2'd2: begin
                    step         <= STEP_2;
                    source_lines <= LINES_2;
                    source_words <= WORDS_2;
                    tile_columns <= TILE_COLUMNS_2;
                    tile_rows    <= TILE_ROWS_2;
                    last_slot    <= LAST_SLOT_2;
                end
                2'd3: begin
                    step         <= STEP_3;
                    source_lines <= LINES_3;
                    source_words <= WORDS_3;
                    tile_columns <= TILE_COLUMNS_3;
                    tile_rows    <= TILE_ROWS_3;
                    last_slot    <= LAST_SLOT_3;
                end
                default: begin
                    step         <= STEP_1;
                    source_lines <= LINES_1;
                    source_words <= WORDS_1;
                    tile_columns <= TILE_COLUMNS_1;
                    tile_rows    <= TILE_ROWS_1;
                    last_slot    <= LAST_SLOT_1;
                end
            endcase

    // The group issue takes its own copies of the mode and geometry, because a single register
    // driving every load missed core_clk. Synthesis must keep them apart. They follow the frame
    // registers by a cycle, long before the first group of the frame issues.
    reg [1:0] issue_mode = 2'd0;
    reg [4:0] issue_step = STEP_1;
    reg [7:0] issue_tile_columns = TILE_COLUMNS_1;

    (* keep *)
    always @(posedge clk) begin
        issue_mode         <= frame_mode;
        issue_step         <= step;
        issue_tile_columns <= tile_columns;
    end

    // line position
    reg [10:0] line_y = 11'd0;
    reg [16:0] position_y = 17'd0;

    wire frame_init = (state == STATE_LATCH) && (phase_count == 2'd2);

    // line setup, a chain of registers that settles within the setup state
    /* verilator lint_off UNUSEDSIGNAL */
    wire [16:0] position_y8 = position_y + 17'd8;
    wire [16:0] next_position_y8 = position_y + {12'd0, step} + 17'd8;
    wire [16:0] tile_position_y = position_y - 17'd56;
    /* verilator lint_on UNUSEDSIGNAL */

    reg [10:0] nearest_y = 11'd0;
    reg [10:0] next_nearest_y = 11'd0;
    reg        mirror_y = 1'b0;
    reg [3:0]  phase_v = 4'd0;
    reg [3:0]  frac_y = 4'd0;
    reg [9:0]  tile_y = 10'd0;

    always @(posedge clk) begin
        nearest_y <= position_y8[14:4];
        next_nearest_y <= next_position_y8[14:4];
        mirror_y  <= !position_y8[3];
        phase_v   <= position_y8[3] ? {1'b0, position_y8[2:0]} : 4'd8 - {1'b0, position_y8[2:0]};
        frac_y    <= tile_position_y[6:3];
        tile_y    <= tile_position_y[16:7];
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
    reg [14:0] upper_base = 15'd0;
    reg [14:0] lower_base = 15'd0;

    always @(posedge clk) begin
        if (frame_init) begin
            current_y     <= 11'd0;
            current_slot  <= 3'd0;
            current_upper <= 8'd0;
            current_lower <= 8'd0;
            upper_base    <= 15'd0;
            lower_base    <= 15'd0;
        end else if (state == STATE_SETUP && phase_count == 2'd2) begin
            if (nearest_y != current_y) begin
                current_y    <= current_y + 1'b1;
                current_slot <= (current_slot == 3'd5) ? 3'd0 : current_slot + 1'b1;
            end
            if (upper_row != current_upper) begin
                current_upper <= current_upper + 1'b1;
                upper_base    <= upper_base + {7'd0, tile_columns};
            end
            if (lower_row != current_lower) begin
                current_lower <= current_lower + 1'b1;
                lower_base    <= lower_base + {7'd0, tile_columns};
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
        .fetch_enable  (line_show),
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
    reg [8:0]  word_next = 9'd0;
    reg [1:0]  offset_next = 2'd0;
    reg        word_shift_next = 1'b0;
    reg [9:0]  tile_next = 10'd0;
    reg [6:0]  tile_frac_next = 7'd0;
    reg        tile_shift_next = 1'b0;

    reg        issue_valid = 1'b0;
    reg        issue_first = 1'b0;
    reg        issue_last = 1'b0;
    reg        issue_word_read = 1'b0;
    reg [8:0]  issue_word_address = 9'd0;
    reg [1:0]  issue_offset = 2'd0;
    reg        issue_tile_read = 1'b0;
    reg [14:0] issue_upper_address = 15'd0;
    reg [14:0] issue_lower_address = 15'd0;
    reg [3:0]  issue_pick = 4'd0;
    reg [15:0] issue_frac_x = 16'd0;
    reg [11:0] issue_x = 12'd0;

    wire issue_group = (state == STATE_ISSUE) && !outstanding[9];
    wire priming = (state == STATE_PRIME);

    wire [7:0] tile_column = tile_next[9] ? 8'd0 :
                             (tile_next[7:0] > issue_tile_columns - 8'd1) ? issue_tile_columns - 8'd1 :
                             tile_next[7:0];

    // window shift, lane offsets, mirrors and phases of the group being issued
    wire [2:0]  group_shift;
    wire [7:0]  group_offsets;
    wire [3:0]  group_mirrors;
    wire [15:0] group_phases;

    lane_groups #(
        .MODE1_STEP (MODE1_STEP),
        .MODE2_STEP (MODE2_STEP),
        .MODE3_STEP (MODE3_STEP)
    ) groups (
        .clk          (clk),
        .mode         (issue_mode),
        .start        (state == STATE_WAIT),
        .advance      (issue_group),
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

    wire [2:0] offset_sum = {1'b0, offset_next} + group_shift;
    wire [7:0] tile_sum = {1'b0, tile_frac_next} + {1'b0, issue_step, 2'b00};

    always @(posedge clk) begin
        issue_valid     <= issue_group;
        issue_first     <= issue_group && (group == 10'd0) && (line_y == 11'd0);
        issue_last      <= issue_group && (group == LAST_GROUP);
        issue_word_read <= priming || (issue_group && word_shift_next);
        issue_tile_read <= priming || (issue_group && tile_shift_next);
        issue_word_address  <= word_next;
        issue_offset        <= offset_next;
        issue_upper_address <= upper_base + {7'd0, tile_column};
        issue_lower_address <= lower_base + {7'd0, tile_column};
        issue_x             <= {group, 2'b00};
    end

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lane_tiles
            localparam [7:0] OFFSET_1 = MODE1_STEP * lane;
            localparam [7:0] OFFSET_2 = MODE2_STEP * lane;
            localparam [7:0] OFFSET_3 = MODE3_STEP * lane;

            wire [7:0] lane_offset = (issue_mode == 2'd2) ? OFFSET_2 : (issue_mode == 2'd3) ? OFFSET_3 : OFFSET_1;

            /* verilator lint_off UNUSEDSIGNAL */
            wire [7:0] lane_frac = {1'b0, tile_frac_next} + lane_offset;
            /* verilator lint_on UNUSEDSIGNAL */

            always @(posedge clk) begin
                issue_pick[lane]           <= lane_frac[7];
                issue_frac_x[4*lane +: 4]  <= lane_frac[6:3];
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (state == STATE_WAIT) begin
            // group 0 starts at source column -2 and tile column -1
            group           <= 10'd0;
            word_next       <= 9'd0;
            offset_next     <= 2'd2;
            word_shift_next <= 1'b1;
            tile_next       <= 10'h3ff;
            tile_frac_next  <= {3'b000, issue_step[4:1]} + 7'd64;
            tile_shift_next <= 1'b1;
        end else if (priming) begin
            word_next <= word_next + 1'b1;
            tile_next <= tile_next + 1'b1;
        end else if (issue_group) begin
            group           <= group + 1'b1;
            word_next       <= word_next + {8'd0, word_shift_next};
            offset_next     <= offset_sum[1:0];
            word_shift_next <= offset_sum[2];
            tile_next       <= tile_next + {9'd0, tile_shift_next};
            tile_frac_next  <= tile_sum[6:0];
            tile_shift_next <= tile_sum[7];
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

            STATE_FRAME: begin
                frame_pulse <= 1'b1;
                phase_count <= 2'd0;
                state <= STATE_LATCH;
            end

            STATE_LATCH: begin
                if (phase_count == 2'd1) begin
                    frame_show   <= read_valid && !force_black && (read_mode != 2'd0);
                    frame_mode   <= read_mode;
                    frame_buffer <= read_buffer;
                    abandoned    <= 1'b0;
                end
                if (phase_count == 2'd2) begin
                    line_y     <= 11'd0;
                    position_y <= {12'd0, step[4:1]} - 17'd8;
                    state      <= STATE_COMMIT;
                end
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
                if (!line_show || rows_filled >= need_rows) begin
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
                        position_y <= position_y + {12'd0, step};
                        state      <= STATE_COMMIT;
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
            wait_count         <= 14'd0;
        end
    end

    // window read four stages after issue, so that the blocks meet the tile weights
    reg       window_read_1 = 1'b0, window_read_2 = 1'b0, window_read_3 = 1'b0;
    reg [8:0] window_address_1 = 9'd0, window_address_2 = 9'd0, window_address_3 = 9'd0;
    reg [1:0] window_offset_1 = 2'd0, window_offset_2 = 2'd0, window_offset_3 = 2'd0;

    always @(posedge clk) begin
        window_read_1    <= issue_word_read;
        window_address_1 <= issue_word_address;
        window_offset_1  <= issue_offset;
        window_read_2    <= window_read_1;
        window_address_2 <= window_address_1;
        window_offset_2  <= window_offset_1;
        window_read_3    <= window_read_2;
        window_address_3 <= window_address_2;
        window_offset_3  <= window_offset_2;
        window_read      <= window_read_3;
        window_address   <= window_address_3;
        window_offset    <= window_offset_3;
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
    reg [24:0] osd_pipe = 25'd0;

    always @(posedge clk) begin
        valid_pipe <= {valid_pipe[8:0], issue_valid};
        first_pipe <= {first_pipe[8:0], issue_first};
        last_pipe  <= {last_pipe[8:0], issue_last};
        osd_pipe   <= {osd_pipe[19:0], osd_inside, osd_on};
        if (rst)
            valid_pipe <= 10'd0;
    end

    localparam SIDE_WIDTH = 1 + 1 + 1 + 4 + 32;

    wire [SIDE_WIDTH-1:0] side_in = {first_pipe[9], last_pipe[9], osd_pipe[24:20], lane_weights};
    wire [SIDE_WIDTH-1:0] side_out;
    wire [95:0] rule_pixels;
    wire [95:0] interp_pixels;
    wire        lanes_valid;

    // lane selects reach lane_window a cycle ahead of the window rows, and the phases reach the
    // lanes with their blocks
    reg [95:0]  select_pipe = 96'd0;
    reg [159:0] phase_pipe = 160'd0;

    always @(posedge clk) begin
        select_pipe <= {select_pipe[83:0], issue_select};
        phase_pipe  <= {phase_pipe[143:0], issue_phases};
    end

    wire [11:0] lane_select = select_pipe[95:84];
    wire [15:0] phase_u = phase_pipe[159:144];

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
            /* verilator lint_off UNUSEDSIGNAL */
            wire rule_valid;
            wire rule_tag;
            /* verilator lint_on UNUSEDSIGNAL */

            wire [383:0] lane_block;

            lane_window #(
                .LANE       (lane),
                .MODE1_STEP (MODE1_STEP),
                .MODE2_STEP (MODE2_STEP),
                .MODE3_STEP (MODE3_STEP)
            ) block_select (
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
    reg [23:0] blend_on = 24'd0;

    always @(posedge clk) begin
        blend_valid  <= {blend_valid[4:0], lanes_valid};
        blend_first  <= {blend_first[4:0], side_out[38]};
        blend_last   <= {blend_last[4:0], side_out[37]};
        blend_inside <= {blend_inside[4:0], side_out[36]};
        blend_on     <= {blend_on[19:0], side_out[35:32]};
        if (rst)
            blend_valid <= 6'd0;
    end

    // output color, two stages
    wire [95:0] mapped;
    wire [7:0]  lut_read_data;
    reg  [95:0] blended_1 = 96'd0;
    reg  [95:0] blended_2 = 96'd0;

    color_lut tables (
        .clk           (clk),
        .pixels        (blended),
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
        blended_1 <= blended;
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
