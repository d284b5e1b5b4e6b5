module flush_handshake #(
    parameter ACK_DELAY = 5
) (
    input  wire core_clk,
    input  wire core_rst,
    output reg  core_open = 1'b0,

    input  wire mem_clk,
    input  wire mem_rst,
    input  wire mem_ready,
    input  wire mem_idle,
    input  wire mem_close,
    output reg  mem_open = 1'b0,
    output wire mem_open_next,
    output wire mem_discard
);

    // Each side holds a request from its own reset until the other side
    // acknowledges, so a reset of any length is seen. Both ends stay closed
    // while any request or acknowledge is up.

    reg core_request = 1'b1;
    reg [ACK_DELAY-1:0] core_ack_delay = {ACK_DELAY{1'b0}};
    reg mem_request = 1'b1;
    reg mem_ack = 1'b0;
    reg [ACK_DELAY-1:0] mem_idle_count = {ACK_DELAY{1'b0}};

    wire core_ack = core_ack_delay[ACK_DELAY-1];
    wire mem_request_seen;
    wire mem_ack_seen;
    wire core_request_seen;
    wire core_ack_seen;

    sync_bits #(.WIDTH(2), .INIT(2'b01)) to_core (
        .clk(core_clk), .in({mem_ack, mem_request}), .out({mem_ack_seen, mem_request_seen}));
    sync_bits #(.WIDTH(2), .INIT(2'b01)) to_mem (
        .clk(mem_clk), .in({core_ack, core_request}), .out({core_ack_seen, core_request_seen}));

    // core side
    // The open flags are registered, so each side closes one cycle after it
    // sees a request, and the core ports a cycle later still, through their
    // copies of core_open. The acknowledge rises ACK_DELAY cycles after the
    // request is seen, two cycles after the final write pointers, so they
    // reach the memory side before it.
    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            core_request   <= 1'b1;
            core_ack_delay <= {ACK_DELAY{1'b0}};
            core_open      <= 1'b0;
        end else begin
            if (mem_ack_seen)
                core_request <= 1'b0;
            core_ack_delay <= mem_request_seen ? {core_ack_delay[ACK_DELAY-2:0], 1'b1} : {ACK_DELAY{1'b0}};
            core_open      <= !core_request && !core_ack && !mem_request_seen && !mem_ack_seen;
        end
    end

    // memory side
    // the request is held through SDRAM initialization, so the core side
    // reopens only once the memory is usable; mem_close raises it again for
    // a memory test
    always @(posedge mem_clk or posedge mem_rst) begin
        if (mem_rst) begin
            mem_request    <= 1'b1;
            mem_ack        <= 1'b0;
            mem_idle_count <= {ACK_DELAY{1'b0}};
            mem_open       <= 1'b0;
        end else begin
            mem_open <= mem_open_next;
            if (mem_close)
                mem_request <= 1'b1;
            else if (core_ack_seen && mem_ready)
                mem_request <= 1'b0;

            mem_idle_count <= (core_request_seen && mem_idle) ? {mem_idle_count[ACK_DELAY-2:0], 1'b1} : {ACK_DELAY{1'b0}};
            if (!core_request_seen)
                mem_ack <= 1'b0;
            else if (mem_idle_count[ACK_DELAY-1])
                mem_ack <= 1'b1;
        end
    end

    assign mem_discard = mem_rst || mem_request || core_request_seen;
    assign mem_open_next = !mem_request && !mem_ack && !core_request_seen && !core_ack_seen;

endmodule
