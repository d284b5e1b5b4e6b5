module tilemap_tb;
    localparam int ENTRIES = 36864;
    localparam int LATENCY = 4;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg  [1:0]  write_buffer = 2'd3;
    reg         map_we = 1'b0;
    reg  [15:0] map_addr = 16'd0;
    reg  [8:0]  map_data = 9'd0;
    reg  [1:0]  read_buffer = 2'd0;
    reg  [15:0] upper_addr = 16'd0;
    reg  [15:0] lower_addr = 16'd0;
    wire [8:0]  upper_entry;
    wire [8:0]  lower_entry;

    tilemap_store dut (
        .clk(clk), .write_buffer(write_buffer), .map_we(map_we), .map_addr(map_addr), .map_data(map_data),
        .read_buffer(read_buffer), .upper_addr(upper_addr), .lower_addr(lower_addr),
        .upper_entry(upper_entry), .lower_entry(lower_entry));

    function automatic bit [8:0] value(input int map, input int round, input int addr);
        bit [31:0] hash;
        hash = (32'(addr) * 32'd2654435761) ^ (32'(map) * 32'd40503) ^ (32'(round) * 32'd97);
        return hash[20:12];
    endfunction

    int errors = 0;
    int compared = 0;
    int round_of [3] = '{0, 0, 0};

    // reads in flight: map, both addresses, whether each may be compared
    typedef struct { int map; int upper; int lower; bit checked; bit [8:0] upper_value; bit [8:0] lower_value; } read_t;
    read_t in_flight [$];

    task automatic write_map(input int map, input int round, input int gap_percent);
        // reads compared with the old contents are done before the first write
        busy_map = map;
        repeat (LATENCY + 2) @(posedge clk);
        round_of[map] = round;
        write_buffer <= 2'(map);
        for (int addr = 0; addr < ENTRIES; addr++) begin
            while (($urandom % 100) < gap_percent) begin
                map_we <= 1'b0;
                @(posedge clk);
            end
            map_we <= 1'b1;
            map_addr <= 16'(addr);
            map_data <= value(map, round, addr);
            @(posedge clk);
        end
        map_we <= 1'b0;
        @(posedge clk);
        busy_map = -1;
    endtask

    // A read every cycle, its address driven after one edge and its entries
    // read LATENCY edges later. Reads of the map
    // being written are not compared, because its port A is busy and its
    // contents change.
    bit reads_checked = 1'b0;
    int busy_map = -1;

    always @(posedge clk) begin
        read_t r;
        int map;
        if (in_flight.size() == LATENCY + 1) begin
            r = in_flight.pop_front();
            if (r.checked) begin
                compared += 2;
                if (upper_entry !== r.upper_value || lower_entry !== r.lower_value) begin
                    errors++;
                    if (errors < 10)
                        $display("error: map %0d upper %0d read %03x, expected %03x, lower %0d read %03x, expected %03x",
                                 r.map, r.upper, upper_entry, r.upper_value, r.lower, lower_entry, r.lower_value);
                end
            end
        end
        r.map = $urandom % 4;
        r.upper = $urandom % ENTRIES;
        r.lower = $urandom % ENTRIES;
        map = r.map == 3 ? 0 : r.map;
        r.checked = reads_checked && map != busy_map;
        r.upper_value = value(map, round_of[map], r.upper);
        r.lower_value = value(map, round_of[map], r.lower);
        read_buffer <= 2'(r.map);
        upper_addr <= 16'(r.upper);
        lower_addr <= 16'(r.lower);
        in_flight.push_back(r);
    end

    initial begin
        int seed;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        @(posedge clk);

        // fill the three maps, then a write with no write map
        for (int map = 0; map < 3; map++)
            write_map(map, 1, 10);
        write_buffer <= 2'd3;
        for (int addr = 0; addr < 64; addr++) begin
            map_we <= 1'b1;
            map_addr <= 16'(ENTRIES - 1 - addr);
            map_data <= 9'h1ff;
            @(posedge clk);
        end
        map_we <= 1'b0;

        // reads alone, then each map written again while the others are read
        reads_checked = 1'b1;
        repeat (20000) @(posedge clk);
        for (int map = 0; map < 3; map++)
            write_map(map, 2, 30);
        repeat (20000) @(posedge clk);
        repeat (LATENCY + 2) @(posedge clk);

        if (compared < 100000)
            $display("FAIL tilemap: only %0d entries compared", compared);
        else if (errors != 0)
            $display("FAIL tilemap: %0d of %0d reads differ", errors, compared / 2);
        else
            $display("PASS tilemap: %0d entries of three maps of %0d read back", compared, ENTRIES);
        $finish;
    end
endmodule
