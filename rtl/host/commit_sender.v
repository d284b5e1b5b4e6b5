module commit_sender #(
    parameter WIDTH = 16,
    parameter [WIDTH-1:0] INIT = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             rst,

    input  wire [WIDTH-1:0] copy,
    input  wire             commit,
    output reg              pending = 1'b1,

    output reg  [WIDTH-1:0] committed = INIT,
    output reg              request = 1'b0,
    input  wire             acknowledge,
    input  wire             wanted
);

    wire acknowledge_sync;
    wire wanted_sync;

    sync_bits #(
        .WIDTH(2)
    ) handshake_sync (
        .clk(clk),
        .in({acknowledge, wanted}),
        .out({acknowledge_sync, wanted_sync})
    );

    // pending is set by the host reset too, which commits the default copy
    reg fresh = 1'b1;
    reg loaded = 1'b0;
    reg carry = 1'b0;
    reg answered = 1'b0;

    // A commit is delivered when its handshake has ended and the receiver no
    // longer asks for a set. wanted changes with the acknowledge, so it has
    // settled by then. A commit taken only at the start after a receiver
    // reset leaves wanted high and is sent again.
    wire idle = !request && !acknowledge_sync;
    wire delivered = answered && idle && carry && !wanted_sync;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            pending <= 1'b1;
            fresh   <= 1'b1;
        end else begin
            fresh <= 1'b0;
            if (commit)
                pending <= 1'b1;
            else if (delivered)
                pending <= 1'b0;
        end
    end

    // Four-phase handshake. The committed set changes only while both request
    // and acknowledge are low, so it is stable whenever the receiver samples
    // it. The handshake is not reset: a transfer under way at a host reset
    // completes, and the reset only makes the next one carry the defaults.
    always @(posedge clk) begin
        if (request && acknowledge_sync) begin
            request  <= 1'b0;
            answered <= 1'b1;
            if (carry)
                loaded <= 1'b0;
        end else if (answered) begin
            if (idle)
                answered <= 1'b0;
        end else if (idle && pending && !loaded) begin
            committed <= copy;
            loaded    <= 1'b1;
        end else if (idle && pending) begin
            request <= 1'b1;
            carry   <= 1'b1;
        end else if (idle && wanted_sync) begin
            request <= 1'b1;
            carry   <= 1'b0;
        end

        if (fresh) begin
            loaded <= 1'b0;
            carry  <= 1'b0;
        end
    end

endmodule
