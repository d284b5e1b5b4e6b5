module capture_report #(
    parameter WIDTH = 8
) (
    input  wire             mem_clk,
    input  wire             update,
    input  wire [WIDTH-1:0] value,

    input  wire             core_clk,
    output reg  [WIDTH-1:0] core_value = {WIDTH{1'b0}}
);

    // The memory side copies the value into held and toggles request, and
    // holds it until the core side has taken it and toggled ack back. An
    // update meanwhile waits and sends the newest value.
    reg request = 1'b0;
    reg pending = 1'b0;
    reg [WIDTH-1:0] held = {WIDTH{1'b0}};
    reg ack = 1'b0;
    wire ack_seen;
    wire request_seen;

    sync_bits ack_sync (.clk(mem_clk), .in(ack), .out(ack_seen));
    sync_bits request_sync (.clk(core_clk), .in(request), .out(request_seen));

    // The acknowledge compare is registered, so an acknowledge is seen one
    // cycle later, and the wide load enable is a single gate.
    reg  acked = 1'b1;
    wire load = (update || pending) && acked;

    always @(posedge mem_clk) begin
        acked <= request == ack_seen && !load;
        if (update)
            pending <= 1'b1;
        if (load) begin
            held    <= value;
            request <= !request;
            pending <= 1'b0;
        end
    end

    always @(posedge core_clk)
        if (request_seen != ack) begin
            core_value <= held;
            ack        <= request_seen;
        end

endmodule
