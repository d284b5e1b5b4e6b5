module memory_test (
    input  wire         clk,
    input  wire         rst,

    input  wire         start,
    input  wire         training_failed,
    output reg          finished = 1'b0,

    // one access at a time, carried to the training port by the trainer
    output reg          access_valid = 1'b0,
    output reg          access_write = 1'b0,
    output reg  [1:0]   access_bank = 2'd0,
    output reg  [12:0]  access_row = 13'd0,
    output reg  [8:0]   access_column = 9'd0,
    output reg  [95:0]  access_word = 96'd0,
    input  wire         access_done,
    input  wire [95:0]  read_window,

    // report, kept through resets until the next test starts
    output reg  [3:0]   report_status = 4'd0,
    output reg  [95:0]  report_dq = 96'd0,
    output reg  [14:0]  report_address = 15'd0,
    output reg  [14:0]  report_fail_row = 15'd0,
    output reg  [9:0]   report_fail_column = 10'd0,
    output reg          report_update = 1'b0
);

    // steps of the test
    localparam [2:0] STEP_DATA  = 3'd0;
    localparam [2:0] STEP_BASE  = 3'd1;
    localparam [2:0] STEP_WALK  = 3'd2;
    localparam [2:0] STEP_CHECK = 3'd3;

    // states
    localparam [2:0] S_IDLE    = 3'd0;
    localparam [2:0] S_PREPARE = 3'd1;
    localparam [2:0] S_ACCESS  = 3'd2;
    localparam [2:0] S_DIFFER  = 3'd3;
    localparam [2:0] S_ANY     = 3'd4;
    localparam [2:0] S_RECORD  = 3'd5;
    localparam [2:0] S_ADVANCE = 3'd6;
    localparam [2:0] S_FINISH  = 3'd7;

    reg [2:0]  state = S_IDLE;
    reg [2:0]  step = STEP_DATA;
    reg [5:0]  index = 6'd0;
    reg [1:0]  part = 2'd0;

    reg [95:0] read_word = 96'd0;
    reg [95:0] difference = 96'd0;
    reg        differs = 1'b0;
    reg        recorded = 1'b0;
    reg        index_last = 1'b0;
    reg        part_last = 1'b0;
    reg        step_last = 1'b0;
    reg [14:0] pin_bit = 15'd0;

    // Walking bits as shift registers, so that no access field needs an
    // adder or a barrel shift: walk is the bit of the data bus test, and
    // hot has bit i-1 set for address i of the address test, laid out as
    // {bank, row, column}.
    reg [15:0] walk = 16'd1;
    reg [23:0] hot = 24'd1;

    reg [15:0] data_word;

    always @(*)
        case (index[5:4])
            2'd0: data_word = walk;
            2'd1: data_word = ~walk;
            default: begin
                case (index[1:0])
                    2'd0: data_word = 16'h0000;
                    2'd1: data_word = 16'hFFFF;
                    2'd2: data_word = 16'h5555;
                    default: data_word = 16'hAAAA;
                endcase
            end
        endcase

    // the access of a step: data test write then read at the base; address
    // test writes W(i) at i, reads the base, writes W(0) at the base; the
    // last step reads every single-bit address. W(i) is {i, ~i} in bytes.
    wire        base_access = step == STEP_DATA || step == STEP_BASE || (step == STEP_WALK && part != 2'd0);
    wire [5:0]  word_number = (step == STEP_WALK && part != 2'd0) ? 6'd0 : index;
    wire [15:0] step_word = (step == STEP_DATA) ? data_word : {2'b00, word_number, 2'b11, ~word_number};
    wire [23:0] step_address = base_access ? 24'd0 : hot;
    wire        step_write = (step == STEP_DATA) ? part == 2'd0 : step != STEP_CHECK && part != 2'd1;

    // The reset stops the test but keeps the report, like the trainer's.
    always @(posedge clk) begin
        finished      <= 1'b0;
        report_update <= 1'b0;

        // The index, part and step change only in S_IDLE and S_ADVANCE, and
        // S_ADVANCE comes at least five cycles after either, so these flags
        // settle in time.
        index_last <= (step == STEP_DATA) ? index == 6'd35 : index == 6'd24;
        part_last  <= (step == STEP_WALK) ? part == 2'd2 : part == 2'd1;
        step_last  <= step == STEP_BASE || (part_last && index_last);

        case (state)
            S_IDLE: begin
                if (start) begin
                    step               <= STEP_DATA;
                    index              <= 6'd0;
                    part               <= 2'd0;
                    walk               <= 16'd1;
                    hot                <= 24'd1;
                    recorded           <= 1'b0;
                    report_status      <= {training_failed, 3'b100};
                    report_dq          <= 96'd0;
                    report_address     <= 15'd0;
                    report_fail_row    <= 15'd0;
                    report_fail_column <= 10'd0;
                    report_update      <= 1'b1;
                    state              <= S_PREPARE;
                end
            end

            S_PREPARE: begin
                access_valid  <= 1'b1;
                access_write  <= step_write;
                access_bank   <= step_address[23:22];
                access_row    <= step_address[21:9];
                access_column <= step_address[8:0];
                access_word   <= {6{step_word}};
                pin_bit       <= {hot[23:22], hot[21:9] | {4'd0, hot[8:0]}};
                state         <= S_ACCESS;
            end

            S_ACCESS: begin
                if (access_done) begin
                    access_valid <= 1'b0;
                    read_word    <= read_window;
                    state        <= access_write ? S_ADVANCE : S_DIFFER;
                end
            end

            // in the address test only bits that passed the data test count
            S_DIFFER: begin
                difference <= (read_word ^ access_word) & ((step == STEP_DATA) ? {96{1'b1}} : ~report_dq);
                state      <= S_ANY;
            end

            S_ANY: begin
                differs <= difference != 96'd0;
                state   <= S_RECORD;
            end

            S_RECORD: begin
                if (differs) begin
                    if (step == STEP_DATA)
                        report_dq <= report_dq | difference;
                    else
                        report_address <= report_address | pin_bit;
                    if (!recorded) begin
                        recorded           <= 1'b1;
                        report_fail_row    <= {access_bank, access_row};
                        report_fail_column <= {1'b1, access_column};
                    end
                end
                state <= S_ADVANCE;
            end

            S_ADVANCE: begin
                state <= S_PREPARE;
                if (step_last && step != STEP_CHECK)
                    step <= step + 3'd1;
                case (step)
                    STEP_DATA: begin
                        part <= part + 2'd1;
                        if (part_last) begin
                            part  <= 2'd0;
                            walk  <= {walk[14:0], walk[15]};
                            index <= index + 6'd1;
                            if (index_last)
                                index <= 6'd0;
                        end
                    end
                    STEP_BASE: begin
                        index <= 6'd1;
                    end
                    STEP_WALK: begin
                        part <= part + 2'd1;
                        if (part_last) begin
                            part  <= 2'd0;
                            hot   <= {hot[22:0], 1'b0};
                            index <= index + 6'd1;
                            if (index_last) begin
                                hot   <= 24'd1;
                                index <= 6'd1;
                            end
                        end
                    end
                    default: begin
                        hot   <= {hot[22:0], 1'b0};
                        index <= index + 6'd1;
                        if (index_last)
                            state <= S_FINISH;
                    end
                endcase
            end

            default: begin
                report_status <= {report_status[3], 1'b0, report_dq == 96'd0 && report_address == 15'd0, 1'b1};
                access_word   <= 96'd0;
                report_update <= 1'b1;
                finished      <= 1'b1;
                state         <= S_IDLE;
            end
        endcase

        if (rst) begin
            state         <= S_IDLE;
            access_valid  <= 1'b0;
            access_word   <= 96'd0;
            finished      <= 1'b0;
            report_update <= 1'b0;
        end
    end

endmodule
