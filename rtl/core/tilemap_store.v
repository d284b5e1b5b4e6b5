module tilemap_store (
    input  wire        clk,

    input  wire [1:0]  write_buffer,
    input  wire        map_we,
    input  wire [15:0] map_addr,
    input  wire [8:0]  map_data,

    input  wire [1:0]  read_buffer,
    input  wire [15:0] upper_addr,
    input  wire [15:0] lower_addr,
    output reg  [8:0]  upper_entry,
    output reg  [8:0]  lower_entry
);

    // classifier writes, registered once
    reg        write_enable = 1'b0;
    reg [1:0]  write_map = 2'd0;
    reg [15:0] write_addr = 16'd0;
    reg [8:0]  write_data = 9'd0;

    always @(posedge clk) begin
        write_enable <= map_we && (write_buffer != 2'd3);
        write_map    <= write_buffer;
        write_addr   <= map_addr;
        write_data   <= map_data;
    end

    // block select follows the read data by two and three cycles
    reg [4:0] upper_block_1 = 5'd0;
    reg [4:0] lower_block_1 = 5'd0;
    reg [4:0] upper_block = 5'd0;
    reg [4:0] lower_block = 5'd0;
    reg [1:0] read_map_1 = 2'd0;
    reg [1:0] read_map = 2'd0;
    reg [3:0] upper_select = 4'd0;
    reg [3:0] lower_select = 4'd0;

    // five groups a map, so the group of the displayed map is one of fifteen
    wire [1:0] entry_map = (read_map == 2'd3) ? 2'd0 : read_map;
    wire [3:0] entry_base = {entry_map, 2'b00} + {2'b00, entry_map};

    always @(posedge clk) begin
        upper_block_1 <= upper_addr[15:11];
        lower_block_1 <= lower_addr[15:11];
        upper_block   <= upper_block_1;
        lower_block   <= lower_block_1;
        read_map_1    <= read_buffer;
        read_map      <= read_map_1;
        upper_select  <= entry_base + {1'b0, upper_block[4:2]};
        lower_select  <= entry_base + {1'b0, lower_block[4:2]};
    end

    // first level of the output select, four blocks each, next to the blocks
    reg [8:0] group_upper [0:14];
    reg [8:0] group_lower [0:14];

    genvar map, block;
    generate
        for (map = 0; map < 3; map = map + 1) begin : maps
            // port A writes while this map is the write map and reads the upper row otherwise
            wire        writing = write_enable && (write_map == map);
            wire [10:0] port_a_addr = writing ? write_addr[10:0] : upper_addr[10:0];

            wire [8:0] block_upper [0:17];
            wire [8:0] block_lower [0:17];

            for (block = 0; block < 18; block = block + 1) begin : blocks
                // port A reads are unused while it writes
                (* no_rw_check *)
                reg [8:0] storage [0:2047];
                reg [8:0] port_a_data;
                reg [8:0] port_b_data;

                always @(posedge clk) begin
                    if (writing && write_addr[15:11] == block)
                        storage[port_a_addr] <= write_data;
                    port_a_data <= storage[port_a_addr];
                end

                always @(posedge clk)
                    port_b_data <= storage[lower_addr[10:0]];

                // a fabric register next to the block keeps its slow output off the group select
                reg [8:0] port_a_hold;
                reg [8:0] port_b_hold;

                always @(posedge clk) begin
                    port_a_hold <= port_a_data;
                    port_b_hold <= port_b_data;
                end

                assign block_upper[block] = port_a_hold;
                assign block_lower[block] = port_b_hold;
            end

            for (block = 0; block < 4; block = block + 1) begin : groups
                localparam [2:0] GROUP = block;

                always @(posedge clk) begin
                    group_upper[5*map + block] <= block_upper[{GROUP, upper_block[1:0]}];
                    group_lower[5*map + block] <= block_lower[{GROUP, lower_block[1:0]}];
                end
            end

            // blocks 16 and 17 hold the entries from 32,768
            always @(posedge clk) begin
                group_upper[5*map + 4] <= block_upper[{4'b1000, upper_block[0]}];
                group_lower[5*map + 4] <= block_lower[{4'b1000, lower_block[0]}];
            end
        end
    endgenerate

    // second level, group of the displayed map
    always @(posedge clk) begin
        upper_entry <= group_upper[upper_select];
        lower_entry <= group_lower[lower_select];
    end

endmodule
