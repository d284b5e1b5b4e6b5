module commit_receiver #(
    parameter WIDTH = 16,
    parameter [WIDTH-1:0] INIT = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             rst,

    input  wire [WIDTH-1:0] committed,
    input  wire             request,
    output reg              acknowledge = 1'b0,
    output reg              wanted = 1'b1,

    // The unit takes a waiting set in a cycle with ready high, and every set
    // taken is acknowledged. wanted stays high after a reset until a set is
    // taken with confirm high too, so the sender sends a commit once more
    // when it was taken only at the start after the reset.
    input  wire             ready,
    input  wire             confirm,
    // the acknowledge follows done, at the apply or any cycle after it
    input  wire             done,
    output reg  [WIDTH-1:0] set = INIT,
    output wire             apply
);

    wire request_stable;

    sync_bits request_sync (
        .clk(clk),
        .in(request),
        .out(request_stable)
    );

    // The committed set is sampled only while the request is up, when the
    // sender holds it stable. The sampling register feeds only the set in
    // use, so the crossing check finds it as the first stage of a bus.
    reg captured = 1'b0;
    reg finishing = 1'b0;
    wire take = request_stable && !acknowledge && !captured && !finishing;

    generate
        if (1) begin : capture
            (* ASYNC_REG = "TRUE" *) reg [WIDTH-1:0] meta = INIT;

            always @(posedge clk)
                if (take)
                    meta <= committed;

            always @(posedge clk)
                if (apply)
                    set <= meta;
        end
    endgenerate

    assign apply = captured && ready;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            captured  <= 1'b0;
            finishing <= 1'b0;
            wanted    <= 1'b1;
        end else begin
            if (take)
                captured <= 1'b1;
            else if (apply)
                captured <= 1'b0;

            if (done)
                finishing <= 1'b0;
            else if (apply)
                finishing <= 1'b1;

            if (apply && confirm)
                wanted <= 1'b0;
        end
    end

    // The acknowledge is not reset. It falls only after the request has, so
    // the sender never sees the transfer end while the request may still be
    // seen here, and never changes the set under a sample.
    always @(posedge clk) begin
        if (done)
            acknowledge <= 1'b1;
        else if (!request_stable)
            acknowledge <= 1'b0;
    end

endmodule
