module sdram_selftest;

    localparam real PERIOD = 8.0;
    localparam real T_REFI = 7812.5;

    reg        clk = 1'b0;
    reg        cke = 1'b0;
    reg        cs_n = 1'b1;
    reg        ras_n = 1'b1;
    reg        cas_n = 1'b1;
    reg        we_n = 1'b1;
    reg [1:0]  ba = 2'd0;
    reg [12:0] a = 13'd0;
    reg [1:0]  dqm = 2'b11;
    reg [15:0] dq_out = 16'd0;
    reg        dq_drive = 1'b0;
    reg        reinit_arm = 1'b0;
    wire [15:0] dq;
    int        errors;
    bit [31:0] fired;

    assign dq = dq_drive ? dq_out : 16'bz;

    always #(PERIOD / 2.0) clk = ~clk;

    // tRC is raised above tRAS + tRP so that it can fail alone, and the row
    // interval is scaled to 16 rows so that it can fail in a short run
    sdram_x16 #(
        .NAME("selftest"),
        .T_RC(80.0),
        .T_RAS_MAX(20000.0),
        .T_INIT(1000.0),
        .ROWS(16),
        .T_REF(16.16 * T_REFI)
    ) device (
        .clk(clk),
        .cke(cke),
        .cs_n(cs_n),
        .ras_n(ras_n),
        .cas_n(cas_n),
        .we_n(we_n),
        .ba(ba),
        .a(a),
        .dqm(dqm),
        .dq(dq),
        .reinit_arm(reinit_arm),
        .errors(errors),
        .fired(fired)
    );

    // Every task starts and ends at a falling edge, so that commands change
    // half a period from either clock edge and back-to-back calls fill
    // consecutive clocks.
    task automatic command(input [2:0] strobes, input [1:0] bank, input [12:0] address);
        cs_n = 1'b0;
        {ras_n, cas_n, we_n} = strobes;
        ba = bank;
        a = address;
        @(negedge clk);
        cs_n = 1'b1;
        {ras_n, cas_n, we_n} = 3'b111;
    endtask

    task automatic idle(input int clocks);
        repeat (clocks) @(negedge clk);
    endtask

    task automatic activate(input [1:0] bank, input [12:0] row);
        command(3'b011, bank, row);
    endtask

    task automatic precharge(input [1:0] bank);
        command(3'b010, bank, 13'd0);
    endtask

    task automatic precharge_all();
        command(3'b010, 2'd0, 13'h0400);
    endtask

    task automatic refresh();
        command(3'b001, 2'd0, 13'd0);
    endtask

    task automatic load_mode(input [12:0] value);
        command(3'b000, 2'd0, value);
    endtask

    task automatic read(input [1:0] bank, input [8:0] column);
        command(3'b101, bank, {4'd0, column});
    endtask

    // a write burst, data from the command edge on, one beat per clock
    task automatic write_burst(input [1:0] bank, input [8:0] column, input [15:0] seed, input [1:0] mask_beat3);
        cs_n = 1'b0;
        {ras_n, cas_n, we_n} = 3'b100;
        ba = bank;
        a = {4'd0, column};
        dq_drive = 1'b1;
        for (int beat = 0; beat < 8; beat++) begin
            dq_out = seed + 16'(beat * 16'h1111);
            dqm = (beat == 3) ? mask_beat3 : 2'b00;
            @(negedge clk);
            cs_n = 1'b1;
            {ras_n, cas_n, we_n} = 3'b111;
        end
        dq_drive = 1'b0;
        dqm = 2'b11;
    endtask

    task automatic initialize();
        cke = 1'b1;
        idle(130);
        precharge_all();
        idle(3);
        refresh();
        idle(9);
        refresh();
        idle(9);
        load_mode(13'h0033);
        idle(2);
    endtask

    // read one burst with DQM low and compare the beats at the capture edges
    int mismatches = 0;

    task automatic read_and_check(input [1:0] bank, input [8:0] column, input [15:0] seed, input [1:0] mask_beat3);
        dqm = 2'b00;
        read(bank, column);
        @(posedge clk);
        @(posedge clk);
        for (int beat = 0; beat < 8; beat++) begin
            reg [15:0] expected;
            @(posedge clk);
            #0.1;
            expected = seed + 16'(beat * 16'h1111);
            if (beat == 3 && mask_beat3[0])
                expected[7:0] = 8'hAD ^ 8'(column + beat);
            if (beat == 3 && mask_beat3[1])
                expected[15:8] = 8'hDE;
            if (dq !== expected) begin
                mismatches++;
                $display("read beat %0d: 0x%04x, expected 0x%04x", beat, dq, expected);
            end
        end
        dqm = 2'b11;
    endtask

    string test_case;

    initial begin
        @(negedge clk);
        if (!$value$plusargs("case=%s", test_case))
            test_case = "legal";

        case (test_case)
            "legal": begin
                initialize();
                activate(2'd1, 13'd77);
                idle(2);
                write_burst(2'd1, 9'd16, 16'h1234, 2'b01);
                idle(2);
                read_and_check(2'd1, 9'd16, 16'h1234, 2'b01);
                idle(4);
                precharge(2'd1);
                idle(3);
                for (int count = 0; count < 40; count++) begin
                    refresh();
                    idle(int'(T_REFI / PERIOD) - 4);
                end
            end
            "init_wait": begin
                cke = 1'b1;
                idle(20);
                refresh();
            end
            "init_sequence": begin
                cke = 1'b1;
                idle(130);
                load_mode(13'h0033);
                idle(2);
                activate(2'd0, 13'd1);
            end
            "tRCD": begin
                initialize();
                activate(2'd0, 13'd5);
                read(2'd0, 9'd0);
            end
            "tRP": begin
                initialize();
                activate(2'd0, 13'd5);
                idle(8);
                precharge(2'd0);
                activate(2'd0, 13'd6);
            end
            "tRAS": begin
                initialize();
                activate(2'd0, 13'd5);
                idle(2);
                precharge(2'd0);
            end
            "tRAS_max": begin
                initialize();
                activate(2'd0, 13'd5);
                idle(int'(3.0 * T_REFI / PERIOD));
            end
            "tRC": begin
                initialize();
                activate(2'd0, 13'd5);
                idle(5);
                precharge(2'd0);
                idle(2);
                activate(2'd0, 13'd6);
            end
            "tWR": begin
                initialize();
                activate(2'd0, 13'd5);
                idle(3);
                write_burst(2'd0, 9'd0, 16'h0100, 2'b00);
                precharge(2'd0);
            end
            "tRRD": begin
                initialize();
                activate(2'd0, 13'd5);
                activate(2'd1, 13'd5);
            end
            "tMRD": begin
                cke = 1'b1;
                idle(130);
                precharge_all();
                idle(3);
                refresh();
                idle(9);
                refresh();
                idle(9);
                load_mode(13'h0033);
                activate(2'd0, 13'd5);
            end
            "tRFC": begin
                initialize();
                refresh();
                idle(1);
                activate(2'd0, 13'd5);
            end
            "cas_latency": begin
                cke = 1'b1;
                idle(130);
                precharge_all();
                idle(3);
                refresh();
                idle(9);
                refresh();
                idle(9);
                load_mode(13'h0023);
                idle(2);
                activate(2'd0, 13'd5);
            end
            "refresh_average": begin
                initialize();
                activate(2'd0, 13'd5);
                idle(6);
                precharge(2'd0);
                idle(int'(10.0 * T_REFI / PERIOD));
            end
            "refresh_row": begin
                initialize();
                activate(2'd0, 13'd5);
                idle(6);
                precharge(2'd0);
                idle(3);
                for (int count = 0; count < 20; count++) begin
                    refresh();
                    idle(int'(1.02 * T_REFI / PERIOD) - 2);
                end
            end
            "bank_state": begin
                initialize();
                read(2'd2, 9'd0);
            end
            "contention": begin
                initialize();
                activate(2'd0, 13'd5);
                idle(2);
                dqm = 2'b00;
                read(2'd0, 9'd0);
                idle(3);
                write_burst(2'd0, 9'd8, 16'h0200, 2'b00);
            end
            "command_setup_hold": begin
                initialize();
                @(posedge clk);
                #0.3;
                cs_n = 1'b0;
                {ras_n, cas_n, we_n} = 3'b011;
                @(negedge clk);
                cs_n = 1'b1;
                {ras_n, cas_n, we_n} = 3'b111;
            end
            "data_setup_hold": begin
                initialize();
                activate(2'd0, 13'd5);
                idle(2);
                cs_n = 1'b0;
                {ras_n, cas_n, we_n} = 3'b100;
                a = 13'd0;
                dq_drive = 1'b1;
                dqm = 2'b00;
                @(posedge clk);
                #(PERIOD - 0.5);
                dq_out = 16'hBEEF;
                @(negedge clk);
                cs_n = 1'b1;
                {ras_n, cas_n, we_n} = 3'b111;
                idle(8);
                dq_drive = 1'b0;
            end
            "illegal": begin
                initialize();
                cke = 1'b0;
                idle(2);
                cke = 1'b1;
            end
            default: begin
                $display("unknown case %s", test_case);
                $finish;
            end
        endcase

        idle(20);
        $display("case %s: fired %08x errors %0d mismatches %0d", test_case, fired, errors, mismatches);
        $finish;
    end

endmodule
