# Routed delays of the clock crossings

`flow/crossings.py` checks a routed design for three things. Every clock
crossing must be listed in `flow/crossings.txt`, which follows the crossing
table of Clocks and resets, section Crossings. Every crossing must end at a
synchronizer first stage, at the asynchronous input of a `reset_sync` or at
a documented exception. The routed delay of every bounded crossing must lie
within its bound. The script exits with 1 on a violation, an unsynchronized
or unlisted crossing, a listed crossing that is missing, or a design without
crossings. It exits with 2 on an input it cannot use.

## Run

The synthesized production netlist of c1e26f0 was routed once more with
seed 1 and the LPF of the same commit:

    git show c1e26f0:constraints/scaler.lpf > build/crossings/scaler.lpf
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
        --json build/pr/c1e26f0/synth/scaler_top.json --lpf build/crossings/scaler.lpf \
        --seed 1 --placer static --report build/crossings/R.json --detailed-timing-report \
        --write build/crossings/routed.json
    flow/crossings.py build/crossings/routed.json build/crossings/R.json

nextpnr exited with 0 after 12.7 minutes with routing complete. Its Fmax
figures equal those of seed 1 in `runs/timing_closure.md` (core_clk 88.36,
mem_clk 130.62, pnl_clk 107.50, src_clk 163.51, osc_panel 256.08 MHz). The
check ran in 5 s and passed:

    38657 clocked inputs, 29 synchronized or bounded structures with 370 first stages,
    20 asynchronous reset inputs, 2 first stages without a launching clock, 34 waived,
    0 unsynchronized, 0 fabric inputs fed from pins not checked
    PASS

## Method

The fan-in of every clocked input of the routed netlist is traced through
LUTs, carry chains, distributed RAM, multipliers and the RAM write slices
back to registers, block RAM outputs, distributed RAM contents, pins and PLL
lock outputs. An input whose fan-in holds a clock other than its own is a
crossing. First stages are the registers that drive a net named `meta`
(`sync_bits`), grouped by instance. Each first stage must feed exactly one
second stage in its own clock.

The routed delay is the arrival time that nextpnr reports at the
destination input in `detailed_net_timings` (the larger value of its pair).
It contains the clock-to-output time of the launching element plus logic and
routing, and no clock network delay. nextpnr names the launch clock once per
net, so an input reached from several clocks gets the worst of its
arrivals. This affects only the reset table below. The clock model of the
script was compared with nextpnr at every input. The capture clock agreed at
all 38,657 clocked inputs, and the launch clock at every input reached from
one clock.

## Bound rule

| Structure | Bound |
|---|---|
| Gray pointer, multi-bit bus, distributed RAM read of a FIFO | one capture period minus the setup time of the first-stage input |
| single-bit level or toggle, independent levels | one capture period |
| asynchronous reset assertion | none, listed |

The setup time is taken from the setup segments of the same report (0 ns for
the M and DI inputs of TRELLIS_FF in the nextpnr ECP5 model). The bound
applied is the smaller of this rule and the bound in Clocks and resets, so the
document's two periods for single-bit crossings are not used.

## Results

| Structure | Instances | Launch to capture | First stages | Worst ns | Worst instance | Largest skew ns | Bound ns |
|---|---|---|---|---|---|---|---|
| Gray pointer | write data, descriptor and request FIFO write pointers, read data FIFO read pointer | core_clk to mem_clk | 33 | 1.502 | memory.write_data_fifo.wr_to_rd | 0.600 | 8.00 |
| Gray pointer | their opposite pointers | mem_clk to core_clk | 33 | 1.299 | memory.read_data_fifo.wr_to_rd | 0.241 | 13.30 |
| Gray pointer | output FIFO write pointers, four | core_clk to pnl_clk | 40 | 1.562 | panel.output_fifo[1].fifo.wr_to_rd | 0.504 | 16.60 |
| Gray pointer | output FIFO read pointers, four | pnl_clk to core_clk | 40 | 1.304 | panel.output_fifo[2].fifo.rd_to_wr | 0.419 | 13.30 |
| Gray pointer | input FIFO write pointer | src_clk to core_clk | 10 | 1.092 | source.fifo.wr_to_rd | 0.207 | 13.30 |
| Gray pointer | input FIFO read pointer | core_clk to src_clk | 10 | 1.312 | source.fifo.rd_to_wr | 0.415 | 13.40 |
| static bus | panel.settings_sync | core_clk to pnl_clk | 162 | 1.731 | panel.settings_sync | 0.846 | 16.00 |
| FIFO storage | memory.request_fifo distributed RAM into `head` | core_clk to mem_clk | 27 | 4.102 | memory.request_fifo | 0.311 | 8.00 |
| levels | source.watchdog.sync | src_clk to core_clk | 5 | 1.166 | source.watchdog.sync | 0.269 | 13.33 |
| levels | memory.handshake.to_mem | core_clk to mem_clk | 2 | 1.063 | memory.handshake.to_mem | 0.001 | 8.00 |
| levels | memory.handshake.to_core, panel.panel_on_sync, clocks.lock_sync (link_running) | mem_clk, pnl_clk, osc_panel to core_clk | 4 | 1.109 | memory.handshake.to_core | 0.033 | 13.33 |
| toggle | frame_ack_sync, underflow_sync, overflow_sync, toggle_sync | mem_clk, pnl_clk, src_clk to core_clk | 4 | 1.063 | memory.frame_ack_sync.sync | | 13.33 |

Every first stage is driven directly by a register, with no logic between.
The storage path of the request FIFO is the slowest crossing because it
starts with the clock-to-output time of the distributed RAM. It uses half of
its bound, and every other crossing less than a fifth of its own.

Two first stages have no launching clock and are not bounded, because
nextpnr does not time paths from a PLL LOCK output:

| First stage | Capture | Source |
|---|---|---|
| clocks.lock_sync.meta (bit 0) | core_clk | PLL_UR LOCK |
| clocks.panel_lock_sync.meta | osc_panel | PLL_UL LOCK |

The asynchronous inputs of the six `reset_sync` instances are listed with
their sources. The five in `clocks` are also set from RESET_N and PLL_UR
lock.

| Reset synchronizer | Capture | Sources in another clock | Worst arrival ns |
|---|---|---|---|
| clocks.src_reset | src_clk | soft_request[0].hold, source.watchdog.src_loss_reset (core_clk) | 6.195 |
| clocks.mem_reset | mem_clk | soft_request[2].hold (core_clk) | 6.664 |
| clocks.pnl_reset | pnl_clk | soft_request[3].hold (core_clk), link_running (osc_panel) | 6.010 |
| panel.power_reset | pnl_clk | serializer_reset, that is `link_rst` (osc_panel) | 1.771 |
| clocks.core_reset, clocks.host_reset | core_clk | none | 6.126 |

## Waived paths

| Destination | Source | Inputs | Worst arrival ns | Clocks and resets, Crossings |
|---|---|---|---|---|
| source.line_clocks, core_clk, enabled by the synchronized toggle | source.detect.line_clocks, src_clk | 12 | 1.314 | src_clk to core_clk, measured line clocks (`src_input.toggle_sync`) |
| LSR of the 20 ODDRX71 IOLOGIC, timed against pnl_clk | clocks.serializer_reset (`link_rst`), osc_panel | 20 | 6.901 | osc_panel to link_eclk, STOP and `link_rst` |
| RST of the CLKDIVF, not checked against a clock by nextpnr | clocks.serializer_reset, osc_panel | 1 | 7.152 | as above |
| STOP of the ECLKSYNCB, not checked against a clock by nextpnr | clocks.stop, osc_panel | 1 | 2.739 | as above |

No unsynchronized crossing was found.

## Check on bad inputs

| Input | Result | Exit |
|---|---|---|
| `--bound memory.write_data_fifo.wr_to_rd=1.2` | four bits above the bound, largest 1.502 ns | 1 |
| copy of R.json with 8 ns added to the arrival at `memory.write_data_fifo.wr_to_rd.meta[3]` | 8.902 ns above 8.000 ns | 1 |
| copy of routed.json with `host.file.irq_n` (core_clk) wired to the M input of `panel.timing.vsync_start[9]` (pnl_clk) | unsynchronized crossing, and a launch clock that differs from the report | 1 |
| `flow/crossings.txt` without the measured line clocks waiver | 12 unsynchronized crossings | 1 |
| `flow/crossings.txt` without `panel.settings_sync` | crossing not listed | 1 |
| report written without `--detailed-timing-report` | no detailed net timing | 2 |

## Changes to Clocks and resets after this run

The crossing table was brought in line with what this run found: a row for
the distributed RAM of the request FIFO (`frame_store.request_fifo`, 27 x
16, written in core_clk and read without a register into a mem_clk register,
4.10 ns), no bound for the PLL lock paths (nextpnr reports no arrival from a
PLL LOCK output), and one receiving period for single-bit crossings, which
the script applied already. The document names instances by module
(`src_input.fifo`, `frame_store`, `panel_out`, `clock_reset`), the routed
netlist by the hierarchy of `scaler_top` (`source.fifo`, `memory`, `panel`,
`clocks`); `flow/crossings.txt` gives both.

## Not checked

- Hold and minimum delay, which the nextpnr ECP5 flow does not analyse.
- The crossing inside the DP16KD block RAMs of the EBR FIFOs, which has no
  fabric path.
- Inputs from pins and outputs to pins, including the SPI pins and the
  source bus. These are not register-to-register crossings.
- The Gray property of the pointers and the qualification of the waived
  line clock bus, which are properties of the RTL.
- Mean time between failures of the synchronizers.
- Seeds other than 1. The check reads only the report and netlist it is given.
- Recognition depends on the net name `meta` and, for waivers, on the yosys
  register names (`*_TRELLIS_FF_Q*`). A rename makes the check fail with a
  listed crossing that is missing, not pass.

`flow/pnr.sh` does not write the detailed timing data yet. Adding
`--detailed-timing-report` after `--report "$out/report.json"` makes every
routed run usable by the check, and makes the report about 13 MB instead of
40 kB.
