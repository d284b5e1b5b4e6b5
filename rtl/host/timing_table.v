module timing_table #(
    parameter MIN_WIDTH = 640,
    parameter MAX_WIDTH = 1920,
    parameter MIN_HEIGHT = 480,
    parameter MAX_HEIGHT = 1200,
    parameter PANEL_WIDTH = 2560,
    parameter PANEL_HEIGHT = 1440
) (
    input  wire          clk,
    input  wire          rst,

    // staged entry, held while checking
    input  wire          commit,
    input  wire [3:0]    index,
    input  wire          enable,
    input  wire          pairs,
    input  wire [11:0]   line_total,
    input  wire [11:0]   line_active,
    input  wire [11:0]   frame_total,
    input  wire [11:0]   frame_active,
    input  wire [15:0]   step_x,
    input  wire [15:0]   step_y,
    input  wire [11:0]   left,
    input  wire [11:0]   top,
    input  wire [11:0]   width,
    input  wire [11:0]   height,
    input  wire [23:0]   border,

    output wire          checking,
    output wire          pending,
    output reg           refused = 1'b0,
    output reg  [5:0]    refused_reasons = 6'd0,
    output reg           refused_event = 1'b0,
    output reg           commit_pulse = 1'b0,
    output reg  [3:0]    commit_entry = 4'd0,

    output reg  [863:0]  table_timing = 864'd0,
    output wire [63:0]   table_generations,
    output wire [175:0]  table_heights,
    input  wire [3:0]    table_index,
    output reg  [129:0]  table_geometry = 130'd0,

    output wire [863:0]  table_committed,
    output wire          table_request,
    input  wire          table_acknowledge,
    input  wire          table_wanted
);

    wire       check_done;
    wire [5:0] reasons;

    table_check #(
        .MIN_WIDTH(MIN_WIDTH),
        .MAX_WIDTH(MAX_WIDTH),
        .MIN_HEIGHT(MIN_HEIGHT),
        .MAX_HEIGHT(MAX_HEIGHT),
        .PANEL_WIDTH(PANEL_WIDTH),
        .PANEL_HEIGHT(PANEL_HEIGHT)
    ) check (
        .clk(clk),
        .rst(rst),
        .start(commit),
        .line_total(line_total),
        .line_active(line_active),
        .frame_total(frame_total),
        .frame_active(frame_active),
        .pairs(pairs),
        .step_x(step_x),
        .step_y(step_y),
        .left(left),
        .top(top),
        .width(width),
        .height(height),
        .busy(checking),
        .done(check_done),
        .reasons(reasons)
    );

    // an entry with enable 0 is never refused and clears its fields
    wire accept = check_done && (!enable || reasons == 6'd0);
    wire refuse = check_done && enable && reasons != 6'd0;

    wire [49:0] timing_fields = enable ? {1'b1, pairs, line_total, line_active, frame_total, frame_active} : 50'd0;

    integer entry;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            table_timing    <= 864'd0;
            refused         <= 1'b0;
            refused_reasons <= 6'd0;
            refused_event   <= 1'b0;
            commit_pulse    <= 1'b0;
            commit_entry    <= 4'd0;
        end else begin
            refused_event <= refuse;
            commit_pulse  <= accept;

            if (accept) begin
                commit_entry    <= index;
                refused         <= 1'b0;
                refused_reasons <= 6'd0;
            end else if (refuse) begin
                refused         <= 1'b1;
                refused_reasons <= reasons;
            end

            for (entry = 0; entry < 16; entry = entry + 1)
                if (accept && index == entry[3:0])
                    table_timing[54 * entry +: 54] <= {table_timing[54 * entry + 50 +: 4] + 4'd1, timing_fields};
        end
    end

    genvar e;
    generate
        for (e = 0; e < 16; e = e + 1) begin : entries
            assign table_generations[4 * e +: 4] = table_timing[54 * e + 50 +: 4];
            assign table_heights[11 * e +: 11]   = table_timing[54 * e +: 11];
        end
    endgenerate

    // geometry in distributed RAM, zero for an entry without enable
    wire [10:0] source_width = pairs ? {line_active[9:0], 1'b0} : line_active[10:0];
    wire [15:0] enables;

    generate
        for (e = 0; e < 16; e = e + 1) begin : enable_bits
            assign enables[e] = table_timing[54 * e + 49];
        end
    endgenerate

    reg [125:0] geometry [0:15];

    always @(posedge clk)
        if (accept)
            geometry[index] <= {frame_active[10:0], source_width, border, height, width, top, left, step_y, step_x};

    always @(posedge clk) begin
        table_geometry[129:126] <= table_generations[4 * table_index +: 4];
        if (!enables[table_index])
            table_geometry[125:0] <= 126'd0;
        else
            table_geometry[125:0] <= geometry[table_index];
    end

    // The sender loads its copy only at the start of a transfer, so a table
    // changed during one is committed again once it has been delivered.
    reg  dirty = 1'b0;
    wire sender_pending;
    wire send = dirty && !sender_pending;

    always @(posedge clk or posedge rst) begin
        if (rst)
            dirty <= 1'b0;
        else
            dirty <= accept || (dirty && !send);
    end

    commit_sender #(
        .WIDTH(864),
        .INIT(864'd0)
    ) table_commit_sender (
        .clk(clk),
        .rst(rst),
        .copy(table_timing),
        .commit(send),
        .pending(sender_pending),
        .committed(table_committed),
        .request(table_request),
        .acknowledge(table_acknowledge),
        .wanted(table_wanted)
    );

    assign pending = checking || check_done || dirty || sender_pending;

endmodule
