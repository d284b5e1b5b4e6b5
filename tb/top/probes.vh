// hierarchical names inside scaler_top that the testbench observes
`define PROBE_CORE_CLK            dut.clocks.core_clk
`define PROBE_SRC_RST             dut.clocks.src_rst
`define PROBE_CORE_RST            dut.clocks.core_rst
`define PROBE_MEM_RST             dut.clocks.mem_rst
`define PROBE_PNL_RST             dut.clocks.pnl_rst
`define PROBE_SRC_LOSS_RESET      dut.clocks.src_loss_reset
`define PROBE_UNDERFLOW           dut.panel.underflow
`define PROBE_OUTPUT_FRAME_START  dut.buffers.output_frame_start
`define PROBE_FRAME_COMPLETE      dut.buffers.complete
`define PROBE_WRITE_BUFFER        dut.buffers.write_buffer
`define PROBE_READ_BUFFER         dut.buffers.read_buffer
`define PROBE_READ_VALID          dut.buffers.read_valid
`define PROBE_SRC_LOST            dut.buffers.src_lost
