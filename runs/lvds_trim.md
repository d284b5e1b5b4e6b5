# LVDS skew trim set per board

The LVDS output budget of release 1.0 missed by 0.32 ns (best figure
-0.16 ns). Its largest term is the spread of the emulated clock path
(LVDS25E on C pads) against the true LVDS data pairs, 0.3 to 1.3 ns, which
a trim fixed in the bitstream (DELAYG, 32 taps on the data pairs) can only
centre. The trim is now a dynamic DELAYF on every pair, loaded from the host
registers LVDS_DATA_TAPS (0x0018, reset 32) and LVDS_CLOCK_TAPS (0x0019,
reset 0) by the link start sequence while the edge clock is stopped, and
COMMIT bit 2 runs that sequence again with the panel off.

Tools: yosys 0.69 `synth_ecp5` (`make synth`), nextpnr-ecp5 0.11.1.

## Can DELAYF share the pad with ODDR71B

The question was settled before the RTL was relied on. In the nextpnr-ecp5
packer a DELAYF and a DELAYG take the same path: a delay cell whose input
comes from an IOLOGIC output primitive is folded into that pad's IOLOGIC
with `DELAY.OUTDEL` enabled, and its LOADN, MOVE and DIRECTION become
IOLOGIC inputs. `make pack` of the production design with the DELAYF cells:

```
Info: IOLOGIC component panel.transmitter.data_pair[0].skew_trim connected to PIO Bel X0/Y11/PIOA
Info: IOLOGIC component panel.transmitter.clock_pair[0].skew_trim connected to PIO Bel X0/Y14/PIOC
Info: 	             IOLOGIC:     115/    224    51%
```

All 20 cells are placed this way, the IOLOGIC count is that of release 1.0,
and the log has no warning or error. Place and route of seed 1
(`flow/pnr.sh`) confirms it in the configuration: the 16 A pads carry
`ODDRXN.MODE ODDR71` and the 4 C pads the same on IOLOGICC, all 20 with
`DELAY.OUTDEL ENABLED` and `DEL_VALUE 0`, and in the routed netlist every
LVDS IOLOGIC has LOADN on `delay_load_n`, MOVE on `data_delay_move` or
`clock_delay_move` and DIRECTION on ground. No other output type was
needed. Whether the silicon delays an ODDR71B output through the cell, and
by how much per tap, is assumed, as for the SDRAM clocks.

## Results

| Check | Result |
|---|---|
| `make lint`, both geometries | clean |
| load sequence, an ad hoc testbench of `clock_reset`, the commit sender and `lvds_tx` with the cell models (not kept) | power-up 32 and 0; restart to 40 and 5 acknowledged after 3.6 us; restart to 127 and 127 after 9.5 us; a pair without the restart bit leaves the link running and is loaded at the next PLL_UL relock; a restart requested while PLL_UL is unlocked waits for the relock; no LOADN or MOVE edge outside the stopped edge clock with `link_rst` high |
| `make pack` | 20 DELAYF in the LVDS IOLOGIC, as above |
| place and route | seed 1 misses `mem_clk` by 0.31 ns, seeds 2 and 4 meet every clock (below) |
| four-state run (`tb/run_xcheck.sh`) | pass, 0 unknown on 153 control outputs and MISO |
| netlist smoke test (`tb/run_netlist.sh`) | pass, 9 panel frames compared, 4 new source frames |
| top-level testbench, all 35 cases and the self-test, CI geometry | 35 passed, 1 failed: `capture_snapshot`, whose new checks of STATUS bit 7 and CAPTURE_STATUS bit 0 after a `mem_clk` reset fail until the capture status fix is merged; 1536 s with two jobs |

## Place and route

`flow/pnr.sh` on the production netlist, then `flow/crossings.py` and
`flow/serializer_inputs.py` on the routed design. Fmax in MHz:

| Netlist, seed | `core_clk` | `mem_clk` | `pnl_clk` | `osc_panel` | crossings | serializer inputs |
|---|---|---|---|---|---|---|
| release 1.0, seed 1 | 94.7 | 129.2 | 113.0 | 280.1 | pass | pass |
| first trim netlist, seed 1 | 85.70 | 131.42 | 117.76 | 239.69 | fail, see below | not run |
| final trim netlist, seed 1 | 86.54 | 124.69, fail | 117.07 | 245.16 | pass | pass, slack 9.419 ns |
| final trim netlist, seed 2 | 80.32 | 134.28 | 103.57 | 267.38 | not run | not run |
| final trim netlist, seed 4 | 90.93 | 134.77 | 113.87 | 257.07 | not run | not run |

The crossing check of the first netlist stopped on the tap pair handshake:

```
error: host.file.trim_commit_sender.handshake_sync.meta_TRELLIS_FF_Q_1: synchronizer first stage without a crossing into it
```

The sender's `wanted` input was tied low, and yosys kept its synchronizer
stage with a constant input. `link_trim` now drives `wanted` as the other
receivers do, high from configuration until it has taken a pair. On the
final netlist the check passes with the new rows listed:

```
| bus | clocks.trim.capture | 15 | core_clk | osc_panel | 0 | 1.447 | 0.562 | 33.33 | 16.0 | 16.00 | pass |
| level | clocks.trim.request_sync | 1 | core_clk | osc_panel | 0 | 1.858 | 0.000 | 33.33 | 66.6 | 33.33 | pass |
| level | host.file.trim_commit_sender.handshake_sync | 2 | osc_panel | core_clk | 0 | 1.109 | 0.063 | 13.33 | 26.6 | 13.33 | pass |
| level | panel.panel_vdd_sync | 1 | osc_sys | core_clk | 0 | 1.083 | 0.000 | 13.33 | 26.6 | 13.33 | pass |
49408 clocked inputs, 48 synchronized or bounded structures with 498 first stages, 20 asynchronous reset inputs, 4 first stages without a launching clock, 436 waived, 0 unsynchronized, 0 fabric inputs fed from pins not checked, 96 pad loopbacks
```

The 40 LOADN and MOVE inputs of the LVDS IOLOGIC are waived as changed only
while the edge clock is stopped. The final netlist misses `mem_clk` on seed
1 by 0.31 ns. The path runs from the write data copy of the SDRAM
controller to a DQ output register with one route of 3.86 ns, logic that
the trim does not touch, and the first trim netlist met the clock on the
same seed at 131.42 MHz. Seeds 2 and 4 meet every clock, so the rule of
the committed seed is now missed on seed 1 while two other seeds meet it.
This is the placement spread of known issue 1 and is left open here.

## Budget

| Budget | Clock minus data after trim | Total | Margin |
|---|---|---|---|
| release 1.0, fixed trim of 32 taps | +-0.66 ns | +-1.11 ns | -0.32 ns |
| board trim, worst needed trim of 1.3 ns | +-0.355 ns | +-0.855 ns | -0.065 ns |
| board trim of 0.8 ns (best) | +-0.305 ns | +-0.805 ns | -0.015 ns |

The budget still misses. What remains after a board trim is one tap step,
the drift of the emulated path over voltage and temperature (F8, assumed
+-0.20 ns) and that of the trim itself (F9, assumed 10% of its delay), with
the pair-to-pair terms that one setting per device cannot remove (Timing
budgets, section LVDS output skew).

## Not checked

- Nothing was run on hardware: the tap size, the DELAYF output delay on an
  ODDR71B pad, the MOVE and LOADN pulse widths and F8 to F10 are assumed.
- The top-level testbench has no case that writes the trim registers; that
  case is written from the Scaler interface by another change. The receiver
  model still has no lag on the emulated clock pairs.
- Seed 3 was not routed, the crossing and serializer input checks ran on
  seed 1 only, and hold, the full-length runs and coverage were not
  repeated.
