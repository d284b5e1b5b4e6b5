module output_buffer #(
    parameter WIDTH = 98,
    parameter ADDR_BITS = 9
) (
    input  wire             clk,
    input  wire             rst,

    input  wire             push,
    input  wire [WIDTH-1:0] push_data,

    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data
);

    reg [ADDR_BITS:0] write_pointer = {(ADDR_BITS+1){1'b0}};
    reg [ADDR_BITS:0] read_pointer = {(ADDR_BITS+1){1'b0}};

    wire [WIDTH-1:0] ram_data;
    wire             stored = (write_pointer != read_pointer);

    // head queue of two entries behind the registered read
    reg [WIDTH-1:0] head_0;
    reg [WIDTH-1:0] head_1;
    reg [1:0]       head_count = 2'd0;
    reg             in_flight = 1'b0;

    wire       pop = (head_count != 2'd0) && out_ready && !rst;
    wire [1:0] after_pop = head_count - {1'b0, pop};
    wire       fetch = stored && (after_pop + {1'b0, in_flight} < 2'd2);

    ram_sdp #(.WIDTH(WIDTH), .ADDR_BITS(ADDR_BITS)) entries (
        .wr_clk  (clk),
        .wr_en   (push),
        .wr_addr (write_pointer[ADDR_BITS-1:0]),
        .wr_data (push_data),
        .rd_clk  (clk),
        .rd_en   (fetch),
        .rd_addr (read_pointer[ADDR_BITS-1:0]),
        .rd_data (ram_data)
    );

    always @(posedge clk) begin
        if (push)
            write_pointer <= write_pointer + 1'b1;
        if (fetch)
            read_pointer <= read_pointer + 1'b1;

        if (pop)
            head_0 <= head_1;
        if (in_flight) begin
            if (after_pop == 2'd0)
                head_0 <= ram_data;
            else
                head_1 <= ram_data;
        end

        head_count <= after_pop + {1'b0, in_flight};
        in_flight  <= fetch;

        if (rst) begin
            write_pointer <= {(ADDR_BITS+1){1'b0}};
            read_pointer  <= {(ADDR_BITS+1){1'b0}};
            head_count    <= 2'd0;
            in_flight     <= 1'b0;
        end
    end

    assign out_valid = (head_count != 2'd0) && !rst;
    assign out_data = head_0;

endmodule
