module classifier_tb #(
    parameter MAX_WIDTH = 96
);
    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = ~clk;

    reg        pix_valid = 1'b0;
    reg        pix_frame_start = 1'b0;
    reg        pix_line_start = 1'b0;
    reg [47:0] pix_data = 48'd0;
    reg        frame_end = 1'b0;
    reg [7:0]  cls_flat = 8'd2;
    reg [9:0]  cls_edge = 10'd64;
    reg [6:0]  cls_mid_max = 7'd12;
    reg [6:0]  cls_texture_max = 7'd20;
    wire        map_we;
    wire [15:0] map_addr;
    wire [8:0]  map_data;
    wire        map_done;

    tile_classifier #(.MAX_WIDTH(MAX_WIDTH)) dut (
        .clk(clk), .rst(rst),
        .pix_valid(pix_valid), .pix_frame_start(pix_frame_start), .pix_line_start(pix_line_start),
        .pix_data(pix_data), .frame_end(frame_end),
        .cls_flat(cls_flat), .cls_edge(cls_edge), .cls_mid_max(cls_mid_max), .cls_texture_max(cls_texture_max),
        .map_we(map_we), .map_addr(map_addr), .map_data(map_data), .map_done(map_done)
    );

    integer in_file, out_file, kind, gaps, status;
    reg [47:0] value;
    reg [1023:0] in_name, out_name;

    initial begin
        if (!$value$plusargs("in=%s", in_name) || !$value$plusargs("out=%s", out_name)) begin
            $display("usage: +in=FILE +out=FILE [+gaps=PERCENT]");
            $fatal(1);
        end
        if (!$value$plusargs("gaps=%d", gaps))
            gaps = 0;
        in_file = $fopen(in_name, "r");
        out_file = $fopen(out_name, "w");
        if (in_file == 0 || out_file == 0)
            $fatal(1, "cannot open the stimulus or result file");
        repeat (4) @(negedge clk);
        rst = 1'b0;
        @(negedge clk);
        // kinds: 0 pair, 1 first pair of a line, 2 first pair of a frame, 3 frame end, 4 registers, 5 idle cycles
        while (1) begin
            status = $fscanf(in_file, "%d %h\n", kind, value);
            if (status != 2)
                break;
            if (kind == 3) begin
                while (($urandom % 100) < gaps)
                    @(negedge clk);
                frame_end = 1'b1;
                @(negedge clk);
                frame_end = 1'b0;
            end else if (kind == 5) begin
                repeat (int'(value[15:0])) @(negedge clk);
            end else if (kind == 4) begin
                {cls_texture_max, cls_mid_max, cls_edge, cls_flat} = value[31:0];
            end else begin
                while (($urandom % 100) < gaps)
                    @(negedge clk);
                pix_valid = 1'b1;
                pix_frame_start = (kind == 2);
                pix_line_start = (kind != 0);
                pix_data = value;
                @(negedge clk);
                pix_valid = 1'b0;
                pix_frame_start = 1'b0;
                pix_line_start = 1'b0;
            end
        end
        repeat (200) @(negedge clk);
        $fclose(out_file);
        $finish;
    end

    always @(posedge clk) begin
        if (map_we)
            $fwrite(out_file, "%0d %03x\n", map_addr, map_data);
        if (map_done)
            $fwrite(out_file, "done\n");
    end
endmodule
