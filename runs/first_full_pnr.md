# First full place and route

Commit 178dacc, production geometry (`CI=0`), `flow/synth.sh` then
`flow/pnr.sh` on seeds 1 to 4 (`nextpnr-ecp5 --85k --package CABGA554
--speed 7 --placer static`, production LPF, no `--timing-allow-fail`). Every
seed placed and routed, and nextpnr exited with status 1 on each because
core_clk and mem_clk missed their targets. No bitstream was packed from it.

## Utilization

| Resource | Used | Device | Plan (requirements) |
|---|---|---|---|
| TRELLIS_COMB | 33,509 | 83,640 | 53,000 LUT4 |
| TRELLIS_FF | 26,804 | 83,640 | |
| DP16KD | 97 | 208 | 124 |
| MULT18X18D | 65 | 156 | 100 |
| TRELLIS_IO | 212 | 365 | 232 pins (212 ports, 20 of them pairs) |
| EHXPLLL | 2 | 4 | 2 |

Per unit, from the Yosys statistics of the same synthesis (LUT4 equivalent
counts a CCU2C as two LUT4):

| Unit | Estimate LUT4 | LUT4 equivalent | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| scaler_core (window buffers, 4+4 lanes, tile-map store, blend weights, blender, OSD, color) | 39,500 | 24,779 | 22,304 | 80 | 65 |
| tile_classifier | 5,000 | 791 | 650 | 4 | 0 |
| frame_store and buffer_manager | 4,000 | 1,511 | 1,949 | 7 | 0 |
| src_input | 1,500 | 495 | 595 | 2 | 0 |
| panel_out | 1,500 | 988 | 1,322 | 4 | 0 |
| host_port | 1,500 | 591 | 526 | 0 | 0 |
| clock_reset | | 46 | 46 | 0 | 0 |
| whole design | 53,000 | 29,202 | 27,392 | 97 | 65 |

The four rule lanes take about 3,200 LUT4 each out of context, against the
5,500 per lane of the estimate. Nothing was padded to reach the estimates.

## Clocks

| Clock | Target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 75.00 | 67.5 FAIL | 75.9 | 74.2 FAIL | 75.5 |
| mem_clk | 125.00 | 109.8 FAIL | 115.1 FAIL | 108.8 FAIL | 116.2 FAIL |
| pnl_clk | 60.00 | 73.3 | 73.8 | 81.5 | 72.0 |
| src_clk | 74.25 | 171.3 | 143.0 | 162.0 | 153.2 |
| osc_panel | 30.00 | 275.2 | 312.5 | 276.5 | 297.7 |

link_eclk has no register-to-register path of its own (it only clocks the
ODDR71B), so nextpnr reports no figure for it. Hold time is not analysed by
nextpnr-ecp5 and was not checked. Each seed took 9.5 to 13.5 minutes.

## Worst paths and their cause

mem_clk, every seed: the write FIFO RAM output (4.85 ns clock to output
without the output register) routed 3.8 to 4.3 ns to the SDRAM data
registers at the die edge.

    clk-to-q  4.85  4.85 Source memory.write_data_fifo.storage.0.0.DOA11
    4.85 ns logic, 3.83 ns routing

core_clk, seeds 1 and 3: the read FIFO RAM output (5.05 ns) through the
read port's tag and epoch check into the window-buffer write enable, 13.8 ns
in all.

    clk-to-q  5.05  5.05 Source memory.read_data_fifo.storage.0.2.DOB11
    7.27 ns logic, 7.55 ns routing

core_clk, seeds 2 and 4: the latched frame mode fans out across the die into
the per-lane tile position arithmetic and its carry chain, 13.2 ns with 10.4
ns of routing.

    routing  3.20  3.66 Net core.frame_mode2 (45,21) -> (113,21)
    routing  5.97  9.83 Net core.phase_u[13] (113,21) -> (43,65)

An earlier trial of the same design before the FIFO reset change showed
mem_clk at 93 MHz, limited by mem_rst reaching the FIFO read pointer adder
and RAM address in one cycle.

## Fix that followed

The FIFO in rtl/common now applies its reset effect one cycle late and reads
its RAM into a two-entry fabric output buffer, so neither the RAM output nor
the caller's read enable lies on a path into the RAM address (commit after
178dacc, recorded in the next run). The frame-mode fan-out in scaler_core
needs a registered copy per lane pair.

## Placement

The placement picture of this run (seed 1, three pixels per tile,
colored by unit) showed the lanes filling most of the upper and left part of
the die, the window buffers in the middle and the frame store at the upper
right next to the SDRAM banks. `runs/placement.png` now shows the run of
c1e26f0 (see `runs/timing_closure.md`).
