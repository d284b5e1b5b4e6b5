`include "probes.vh"

// the sdram figures default to the worse of the -6A and -7E grades
module tb_top #(
    parameter real SDRAM_T_RCD = 18.0,
    parameter real SDRAM_T_RP = 18.0,
    parameter real SDRAM_T_RAS = 42.0,
    parameter real SDRAM_T_RRD = 14.0,
    parameter real SDRAM_CLOCK_DELAY = 0.5,
    parameter real SDRAM_COMMAND_DELAY = 0.7,
    parameter real SDRAM_DATA_DELAY = 0.7
) (
    input  wire        osc_sys,
    input  wire        osc_panel,
    input  wire        reset_n,

    input  wire        src_clk,
    input  wire        src_de,
    input  wire        src_hs,
    input  wire        src_vs,
    input  wire [47:0] src_data,

    input  wire        spi_sck,
    input  wire        spi_mosi,
    input  wire        spi_cs_n,
    output wire        spi_miso,
    output wire        irq_n,

    input  wire [15:0] lvds_flip,
    output wire [15:0] lvds_data,
    output wire [3:0]  lvds_clk,
    output wire        panel_vdd_en,
    output wire        panel_bl_en,

    input  wire        sdram_reinit_arm,
    output int         sdram_errors,
    output bit [31:0]  sdram_fired,
    output int         start_errors,

    output wire        probe_core_clk,
    output wire        probe_src_rst,
    output wire        probe_core_rst,
    output wire        probe_mem_rst,
    output wire        probe_pnl_rst,
    output wire        probe_src_loss_reset,
    output wire        probe_underflow,
    output wire        probe_output_frame_start,
    output wire        probe_frame_complete,
    output wire [1:0]  probe_write_buffer,
    output wire [1:0]  probe_read_buffer,
    output wire        probe_read_valid,
    output wire        probe_src_lost
);

    wire [1:0]  sdram_clk;
    wire        sdram_cke;
    wire        sdram_cs_n;
    wire        sdram_ras_n;
    wire        sdram_cas_n;
    wire        sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [12:0] sdram_a;
    wire [11:0] sdram_dqm;
    wire [95:0] sdram_dq;
    wire [15:0] lvds_pins;

`ifdef TB_NETLIST
    scaler_top dut (
`else
    scaler_top #(
        .CI(1)
    ) dut (
`endif
        .osc_sys(osc_sys),
        .osc_panel(osc_panel),
        .reset_n(reset_n),
        .src_clk(src_clk),
        .src_de(src_de),
        .src_hs(src_hs),
        .src_vs(src_vs),
        .src_data(src_data),
        .sdram_clk(sdram_clk),
        .sdram_cke(sdram_cke),
        .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n),
        .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba),
        .sdram_a(sdram_a),
        .sdram_dqm(sdram_dqm),
        .sdram_dq(sdram_dq),
        .lvds_data(lvds_pins),
        .lvds_clk(lvds_clk),
        .panel_vdd_en(panel_vdd_en),
        .panel_bl_en(panel_bl_en),
        .spi_sck(spi_sck),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso),
        .spi_cs_n(spi_cs_n),
        .irq_n(irq_n)
    );

    // a flipped bit on the way to the receiver, for the negative test
    assign lvds_data = lvds_pins ^ lvds_flip;

    // six x16 devices, the first three on sdram_clk[0] and the rest on sdram_clk[1]
    int        device_errors [6];
    bit [31:0] device_fired [6];

    genvar device;
    generate
        for (device = 0; device < 6; device = device + 1) begin : sdram
            sdram_x16 #(
                .NAME($sformatf("sdram%0d", device)),
                .REPORT_COMMANDS(device == 0),
                .T_RCD(SDRAM_T_RCD),
                .T_RP(SDRAM_T_RP),
                .T_RAS(SDRAM_T_RAS),
                .T_RRD(SDRAM_T_RRD),
                .CLOCK_DELAY(SDRAM_CLOCK_DELAY),
                .COMMAND_DELAY(SDRAM_COMMAND_DELAY),
                .DATA_DELAY(SDRAM_DATA_DELAY)
            ) chip (
                .clk(sdram_clk[device / 3]),
                .cke(sdram_cke),
                .cs_n(sdram_cs_n),
                .ras_n(sdram_ras_n),
                .cas_n(sdram_cas_n),
                .we_n(sdram_we_n),
                .ba(sdram_ba),
                .a(sdram_a),
                .dqm(sdram_dqm[2*device +: 2]),
                .dq(sdram_dq[16*device +: 16]),
                .reinit_arm(sdram_reinit_arm),
                .errors(device_errors[device]),
                .fired(device_fired[device])
            );
        end
    endgenerate

    always_comb begin
        sdram_errors = 0;
        sdram_fired = 32'd0;
        for (int index = 0; index < 6; index++) begin
            sdram_errors += device_errors[index];
            sdram_fired |= device_fired[index];
        end
    end

    // serializer start: the twenty ODDR71B and the divider share link_rst,
    // and it must fall while the edge clock gate is closed, so that every
    // serializer takes its first word from the same edge clock edge
`ifdef TB_NETLIST
    assign start_errors = 0;
`else
    int start_faults = 0;
    always @(negedge dut.clocks.link_rst)
        if (!dut.clocks.edge_gate.stop_sync[3]) begin
            start_faults++;
            $display("serializer start: link_rst fell while the edge clock ran");
        end
    assign start_errors = start_faults;
`endif

    // observed inside the design; a synthesized netlist keeps none of them
`ifdef TB_NETLIST
    assign probe_core_clk = 1'b0;
    assign probe_src_rst = 1'b0;
    assign probe_core_rst = 1'b0;
    assign probe_mem_rst = 1'b0;
    assign probe_pnl_rst = 1'b0;
    assign probe_src_loss_reset = 1'b0;
    assign probe_underflow = 1'b0;
    assign probe_output_frame_start = 1'b0;
    assign probe_frame_complete = 1'b0;
    assign probe_write_buffer = 2'd0;
    assign probe_read_buffer = 2'd0;
    assign probe_read_valid = 1'b0;
    assign probe_src_lost = 1'b0;
`else
    assign probe_core_clk = `PROBE_CORE_CLK;
    assign probe_src_rst = `PROBE_SRC_RST;
    assign probe_core_rst = `PROBE_CORE_RST;
    assign probe_mem_rst = `PROBE_MEM_RST;
    assign probe_pnl_rst = `PROBE_PNL_RST;
    assign probe_src_loss_reset = `PROBE_SRC_LOSS_RESET;
    assign probe_underflow = `PROBE_UNDERFLOW;
    assign probe_output_frame_start = `PROBE_OUTPUT_FRAME_START;
    assign probe_frame_complete = `PROBE_FRAME_COMPLETE;
    assign probe_write_buffer = `PROBE_WRITE_BUFFER;
    assign probe_read_buffer = `PROBE_READ_BUFFER;
    assign probe_read_valid = `PROBE_READ_VALID;
    assign probe_src_lost = `PROBE_SRC_LOST;
`endif

endmodule
