module window_buffer (
    input  wire          clk,
    input  wire          rst,

    // frame and line control
    input  wire          frame_start,
    input  wire [1:0]    frame_buffer,
    input  wire [9:0]    frame_words,
    input  wire [10:0]   frame_lines,
    input  wire          fetch_enable,
    input  wire [10:0]   fetch_limit,
    output wire [10:0]   rows_filled,

    // line requests
    output wire          rd_req_valid,
    input  wire          rd_req_ready,
    output reg  [1:0]    rd_req_buffer = 2'd0,
    output reg  [10:0]   rd_req_line = 11'd0,
    output reg  [9:0]    rd_req_words = 10'd0,
    output reg  [3:0]    rd_req_tag = 4'd0,

    // line words
    input  wire          rd_data_valid,
    output wire          rd_data_ready,
    input  wire [95:0]   rd_data,
    input  wire [3:0]    rd_data_tag,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire          rd_data_last,
    /* verilator lint_on UNUSEDSIGNAL */

    // window read, five cycles ahead of the window rows
    input  wire          word_read,
    input  wire [8:0]    word_address,
    input  wire [1:0]    word_offset,
    input  wire [11:0]   row_slots,
    output wire [767:0]  window_rows
);

    // The read handshake is refused by a register that the reset sets
    // asynchronously and that clears one cycle after the reset ends. The read
    // port lies across the die, so the reset net must reach it through no gate.
    reg handshake_held = 1'b1;

    (* keep *)
    always @(posedge clk or posedge rst)
        if (rst)
            handshake_held <= 1'b1;
        else
            handshake_held <= 1'b0;

    // requests
    reg        request_valid = 1'b0;
    reg [3:0]  tag_counter = 4'd0;
    reg [10:0] next_row = 11'd0;

    wire request_new = fetch_enable && !frame_start && (next_row < frame_lines) && (next_row <= fetch_limit);

    assign rd_req_valid = request_valid && !handshake_held;

    always @(posedge clk) begin
        if (rd_req_valid && rd_req_ready)
            request_valid <= 1'b0;

        if (request_new && !request_valid) begin
            request_valid <= 1'b1;
            rd_req_buffer <= frame_buffer;
            rd_req_line   <= next_row;
            rd_req_words  <= frame_words;
            rd_req_tag    <= tag_counter;
            tag_counter   <= tag_counter + 1'b1;
            next_row      <= next_row + 1'b1;
        end

        // a request still waiting at a frame start keeps its tag and is received as stale
        if (frame_start)
            next_row <= 11'd0;

        if (rst)
            request_valid <= 1'b0;
    end

    // received rows, with the tag and row checks kept in registers
    reg [10:0] rx_row = 11'd0;
    reg [10:0] rows_done = 11'd0;
    reg [9:0]  rx_word = 10'd0;
    reg [2:0]  rx_slot = 3'd0;
    reg [3:0]  expected_tag = 4'd0;
    reg [3:0]  rows_ahead = 4'd0;
    reg        first_word = 1'b1;
    reg        last_word = 1'b0;
    reg        pad_pending = 1'b0;
    reg        pad_last = 1'b0;
    reg [23:0] pad_pixel = 24'd0;

    assign rd_data_ready = !handshake_held && !pad_pending;
    assign rows_filled = rows_done;

    wire take = rd_data_valid && rd_data_ready && (rows_ahead != 4'd0) && (rd_data_tag == expected_tag);
    wire row_done = pad_pending && pad_last;
    wire request_made = request_new && !request_valid;

    always @(posedge clk) begin
        if (pad_pending) begin
            pad_pending <= 1'b0;
            if (pad_last) begin
                rx_row       <= rx_row + 1'b1;
                rx_slot      <= (rx_slot == 3'd5) ? 3'd0 : rx_slot + 1'b1;
                expected_tag <= expected_tag + 1'b1;
            end
        end else if (take) begin
            pad_pending <= first_word || last_word;
            rx_word     <= last_word ? 10'd0 : rx_word + 1'b1;
            first_word  <= last_word;
            last_word   <= (rx_word + 10'd2 == frame_words);
        end

        // The edge pixel is sampled from every offered word, taken or not, so that take does not
        // enable these registers beside the line buffers. A pad only follows a taken word.
        if (!pad_pending) begin
            pad_last  <= last_word;
            pad_pixel <= last_word ? rd_data[95:72] : rd_data[23:0];
        end

        rows_ahead <= rows_ahead + {3'd0, request_made} - {3'd0, row_done};
        rows_done  <= rx_row;

        if (frame_start || rst) begin
            rx_row       <= 11'd0;
            rows_done    <= 11'd0;
            rx_word      <= 10'd0;
            rx_slot      <= 3'd0;
            expected_tag <= tag_counter;
            rows_ahead   <= 4'd0;
            first_word   <= 1'b1;
            last_word    <= (frame_words == 10'd1);
            pad_pending  <= 1'b0;
        end
    end

    // edge words repeat the edge pixel, so the window never clamps columns
    reg        write_enable = 1'b0;
    reg [2:0]  write_slot = 3'd0;
    reg [8:0]  write_address = 9'd0;
    reg [95:0] write_data = 96'd0;

    always @(posedge clk) begin
        write_enable  <= take || pad_pending;
        write_slot    <= rx_slot;
        write_address <= pad_pending ? (pad_last ? frame_words[8:0] + 9'd1 : 9'd0) : rx_word[8:0] + 9'd1;
        write_data    <= pad_pending ? {4{pad_pixel}} : rd_data;
    end

    // six line buffers
    wire [95:0] slot_data [0:5];

    genvar slot;
    generate
        for (slot = 0; slot < 6; slot = slot + 1) begin : slots
            reg [95:0] storage [0:511];
            reg [95:0] read_data;

            always @(posedge clk)
                if (write_enable && write_slot == slot)
                    storage[write_address] <= write_data;

            reg [95:0] read_hold;

            // a register next to each block keeps the block's slow output off the row select
            always @(posedge clk) begin
                read_data <= storage[word_address];
                read_hold <= read_data;
            end

            assign slot_data[slot] = read_hold;
        end
    endgenerate

    // control delays
    reg       read_1 = 1'b0, read_2 = 1'b0, read_3 = 1'b0;
    reg [1:0] offset_1 = 2'd0, offset_2 = 2'd0, offset_3 = 2'd0, offset_4 = 2'd0;

    always @(posedge clk) begin
        read_1   <= word_read;
        read_2   <= read_1;
        read_3   <= read_2;
        offset_1 <= word_offset;
        offset_2 <= offset_1;
        offset_3 <= offset_2;
        offset_4 <= offset_3;
    end

    // rows of the canonical window, three words each
    reg [95:0]  row_word [0:3];
    reg [287:0] row_words [0:3];
    reg [191:0] window [0:3];

    genvar row;
    generate
        for (row = 0; row < 4; row = row + 1) begin : rows
            always @(posedge clk) begin
                row_word[row] <= slot_data[row_slots[3*row +: 3]];

                if (read_3)
                    row_words[row] <= {row_word[row], row_words[row][287:96]};

                case (offset_4)
                    2'd0: window[row] <= row_words[row][191:0];
                    2'd1: window[row] <= row_words[row][215:24];
                    2'd2: window[row] <= row_words[row][239:48];
                    default: window[row] <= row_words[row][263:72];
                endcase
            end
        end
    endgenerate

    assign window_rows = {window[3], window[2], window[1], window[0]};

endmodule
