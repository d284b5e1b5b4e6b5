module color_lut (
    input  wire        clk,

    // four pixels in, four pixels two cycles later
    input  wire [95:0] pixels,
    output reg  [95:0] mapped,

    // committed host writes, only while no line is drawn
    input  wire        write_enable,
    input  wire [1:0]  write_channel,
    input  wire [7:0]  write_index,
    input  wire [7:0]  write_data,

    // host reads, one cycle
    input  wire [1:0]  read_channel,
    input  wire [7:0]  read_index,
    output reg  [7:0]  read_data = 8'd0
);

    // every table has two copies, one per lane pair, and a write goes to both
    wire [95:0] table_data;

    genvar channel, pair;
    generate
        for (channel = 0; channel < 3; channel = channel + 1) begin : channels
            for (pair = 0; pair < 2; pair = pair + 1) begin : pairs
                // port A reads are unused while it writes
                (* no_rw_check *)
                reg [7:0] table_storage [0:255];
                reg [7:0] first = 8'd0;
                reg [7:0] second = 8'd0;

                integer index;
                initial
                    for (index = 0; index < 256; index = index + 1)
                        table_storage[index] = index[7:0];

                // port A looks up the even lane of the pair or takes a write
                wire        writing = write_enable && write_channel == channel;
                wire [7:0]  port_a = writing ? write_index : pixels[48*pair + 8*(2-channel) +: 8];

                always @(posedge clk) begin
                    if (writing)
                        table_storage[port_a] <= write_data;
                    first <= table_storage[port_a];
                end

                always @(posedge clk)
                    second <= table_storage[pixels[48*pair + 24 + 8*(2-channel) +: 8]];

                assign table_data[48*pair + 8*(2-channel) +: 8] = first;
                assign table_data[48*pair + 24 + 8*(2-channel) +: 8] = second;
            end
        end
    endgenerate

    // a register next to the blocks keeps their slow output off the pixel select
    always @(posedge clk)
        mapped <= table_data;

    // host copy of the three tables, written with them
    reg [7:0] host_storage [0:1023];

    integer entry;
    initial
        for (entry = 0; entry < 1024; entry = entry + 1)
            host_storage[entry] = entry[7:0];

    always @(posedge clk)
        if (write_enable)
            host_storage[{write_channel, write_index}] <= write_data;

    always @(posedge clk)
        read_data <= host_storage[{read_channel, read_index}];

endmodule
