module pixel_stage (
    input  wire        clk,
    /* verilator lint_off SYNCASYNCNET */
    input  wire        rst,
    /* verilator lint_on SYNCASYNCNET */
    input  wire        pix_valid,
    input  wire        pix_frame_start,
    input  wire        pix_line_start,
    input  wire [47:0] pix_data,
    input  wire        frame_end,
    output wire        staged_valid,
    output wire        staged_frame_start,
    output wire        staged_line_start,
    output wire [47:0] staged_data,
    output wire        staged_frame_end
);

    // Register primitives, which synthesis does not merge, so that each
    // copy of the stage is placed beside its own users.
    wire [3:0] strobes = {pix_valid, pix_frame_start, pix_line_start, frame_end};
    wire [3:0] staged_strobes;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : strobe
            FD1S3DX #(.GSR("DISABLED")) stage (
                .D(strobes[bit_index]), .CK(clk), .CD(rst), .Q(staged_strobes[bit_index]));
        end
        for (bit_index = 0; bit_index < 48; bit_index = bit_index + 1) begin : data
            FD1S3AX #(.GSR("DISABLED")) stage (.D(pix_data[bit_index]), .CK(clk), .Q(staged_data[bit_index]));
        end
    endgenerate

    assign {staged_valid, staged_frame_start, staged_line_start, staged_frame_end} = staged_strobes;

endmodule
