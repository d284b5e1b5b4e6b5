# Early place and route of the LVDS transmitter

This run settles how `link_eclk` and `pnl_clk` reach both side banks before
the rest of the design exists. The design under test is `clock_reset` and
`panel_out` (output FIFOs, panel timing, panel power and the twenty ODDR71B)
under a small wrapper whose only other logic is a `core_clk` pattern source
that writes 640 x 1440 link words per frame with a start-of-frame marker. The
wrapper ports are `osc_sys`, `osc_panel`, `reset_n`, `lvds_data[15:0]`,
`lvds_clk[3:0]`, `panel_vdd_en` and `panel_bl_en`, placed by the lines of
`constraints/scaler.lpf` for those ports plus its SYSCONFIG and FREQUENCY
lines (`src_clk` and `mem_clk` left out, since the wrapper has neither).

Tools: yosys 0.69 `synth_ecp5`, nextpnr-ecp5 0.11.1, ecppack.

```
yosys -p "read_verilog <common, clock_reset, panel files, wrapper>; synth_ecp5 -top lvds_early_top -json lvds_early_top.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json lvds_early_top.json --lpf lvds_subset.lpf \
    --seed N --report report_N.json --textcfg lvds_N.config -l pnr_N.log
ecppack --input lvds_1.config --bit lvds_1.bit
```

No `--timing-allow-fail` and no `--lpf-allow-unconstrained` was used.

## Results

Seeds 1 to 4 all route and meet every constrained clock. Fmax in MHz:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 75 | 109.61 | 108.59 | 113.33 | 113.64 |
| `pnl_clk` | 60 | 80.28 | 79.11 | 78.76 | 82.73 |
| `osc_panel` | 30 | 221.34 | 208.59 | 229.41 | 242.78 |

`link_eclk` has no fabric register, so nextpnr reports no Fmax for it. It
derives 210 MHz for both bank edge clocks and checks nothing on them.

Resources (seed 1): 946 LUT4, 552 FF, 4 DP16KD (columns 8 to 40), 20 IOLOGIC, 2 EHXPLLL,
1 ECLKBRIDGECS, 1 ECLKSYNCB, 2 TRELLIS_ECLKBUF, 1 CLKDIVF, 3 DCCA. The LUT
count includes the pattern source.

## Clock routing found

```
Info: Promoted 'link_eclk' to bank 7 ECLK1.
Info: Promoted 'link_eclk' to bank 2 ECLK1.
Info:     Derived frequency constraint of 210.0 MHz for net link_eclk$eclk2_1
Info:     Derived frequency constraint of 210.0 MHz for net link_eclk$eclk7_1
Info:     promoting clock net pnl_clk to global network
```

The placed cells and routed wires, read back with a post-route script:

| Signal | Route |
|---|---|
| `osc_panel` | N6 (PCLKT7_0) to `G_JPCLKT70`, DCC `LDCC2`, primary network to PLL_UL and the start sequencer |
| `osc_sys` | N21 (PCLKT2_0) straight to the reference input of PLL_UR (`REFCLK1`), no primary network |
| PLL_UL CLKOP | `G_JULCPLL0CLKOP` to `X0/Y46/JECLKI1`, CLK0 of `ECLKBRIDGECS1` (left) |
| `link_eclk` | `BRGECLKSYNC1` (the bridge ECLKSYNCB, with STOP) to `G_JLECLK1`, `G_JBRGECLK1`, then `JECLK1` of bank 7 (`X0/Y46/ECLKBUF1`) and of bank 2 (`X126/Y46/ECLKBUF1`) |
| ODDR71B | ECLKA or ECLKC of each IOLOGIC from `BNK_ECLK1` of its bank |
| `pnl_clk` | `CLKDIV1` on the right (`X126/Y46`), fed by bank 2 ECLK1, through `RDCC1` to the primary network and the SCLK of all 20 IOLOGIC |

One ECLKSYNCB gates the edge clock of both banks, and one CLKDIVF makes
`pnl_clk`, so the start sequence stops and restarts every serializer and the
divider together. A second divider on the left was not needed. In the
configuration, `PIOA.BASE_TYPE OUTPUT_LVDS` is set on the 16 A pads,
`PIOC.BASE_TYPE OUTPUT_LVDS25E` on the four C pads, `BANK.VCCIO 2V5` on banks
7 and 2 and `CLKDIV_R1.DIV 3.5`. ecppack packed the seed 1 configuration.

## Problems and fixes

The first run stopped in the packer:

```
ERROR: Unable to route edge clock source '$PACKER_GND_NET' to pin 'clocks.bridge.CLK1' using dedicated routing.
```

CLK1 of the bridge was tied low, and an edge clock input has no route from a
constant. CLK1 now takes the PLL output too, with SEL held at 0.

The second run routed but missed timing:

```
ERROR: Max frequency for clock                 '$glbnet$pnl_clk': 46.52 MHz (FAIL at 60.00 MHz)
ERROR: Max frequency for clock                '$glbnet$core_clk': 70.60 MHz (FAIL at 75.00 MHz)
```

The serializers sit at columns 0 and 126, and the placer spread the four
output FIFOs between them. The read decision combined the four empty flags,
so one path ran from the pointer synchronizer of FIFO 3 (near column 90)
through its Gray decode, across the die to the shared decision logic at
column 9 and back to every FIFO address (3.72 ns in one net). The write side did the same with the four full flags and `out_ready`.
Both decisions now come from registers: `available` is set when every FIFO
holds at least two entries and `room` when every FIFO has at least two free
places, each from the levels of the cycle before, which keeps one entry of
margin for the transfer made in the same cycle. The cost is that a FIFO with a
single entry counts as empty.

| Run | `core_clk` | `pnl_clk` |
|---|---|---|
| combinational empty and full | 70.60 (fail) | 46.52 (fail) |
| registered `available` and `room` | 109.61 | 80.28 |

The critical `pnl_clk` path is now the head of FIFO 0 (the marker bit, 5.05 ns
EBR clock to output) through the pop decision to the read address of FIFO 3,
12.46 ns against 16.67 ns. The critical `core_clk` path is the Gray decode in
a FIFO into `room`, 9.13 ns against 13.33 ns. Both figures are seed 1.

An earlier LPF set `DRIVE=8` on the 2.5 V panel enables and nextpnr warned
`Trellis limitation: DRIVE can only be set on 3V3 IO pins`. The LPF no longer
sets it there, and the pin check now rejects DRIVE on a 2.5 V pin.

## Cross-domain paths

```
Info: Max delay posedge $glbnet$osc_panel$TRELLIS_IO_IN -> posedge $glbnet$pnl_clk : 7.36 ns
Info: Max delay posedge $glbnet$osc_panel$TRELLIS_IO_IN -> <async>                 : 7.40 ns
Info: Max delay posedge $glbnet$core_clk                -> posedge $glbnet$pnl_clk : 1.56 ns
Info: Max delay posedge $glbnet$pnl_clk                 -> posedge $glbnet$core_clk: 1.34 ns
```

The `osc_panel` paths are `link_rst` into the ODDR71B, the CLKDIVF and the
power reset synchronizer. The release happens while the edge clock is
stopped, so they carry no timing requirement beyond the eight oscillator
cycles (267 ns) of each step. The `core_clk` and `pnl_clk` paths end in
synchronizer first stages.

## Whole pin plan

A second wrapper, `pin_top`, has every port of `scaler_top` and was routed
with the complete `constraints/scaler.lpf`, unchanged. It holds `clock_reset`
and `panel_out` as above, registers every source input and every SDRAM pin in
its IOLOGIC, drives the SDRAM outputs from a scrambled shift register in
`mem_clk` and folds the inputs into `spi_miso` and `irq_n`. It checks that
nextpnr accepts each LOCATE, IO_TYPE and SYSCONFIG, including the bank 8
configuration pins as user I/O, and that every pin register packs.

```
Info: 	          TRELLIS_IO:     212/    365    58%
Info: 	             IOLOGIC:     115/    224    51%
Info: 	            SIOLOGIC:      86/    141    60%
Info: Max frequency for clock                 '$glbnet$mem_clk': 159.03 MHz (PASS at 125.00 MHz)
```

| Clock | Target | Seed 1 |
|---|---|---|
| `src_clk` | 74.25 | 177.68 |
| `core_clk` | 75 | 140.21 |
| `mem_clk` | 125 | 159.03 |
| `pnl_clk` | 60 | 82.36 |
| `osc_panel` | 30 | 249.13 |

The run finished with no warning, and ecppack packed the result. Two earlier
versions of the wrapper failed in ways that matter for the frame store. A pin
register whose input equalled that of another register (the next stage of
the shift register) was merged with it by yosys, and nextpnr then stopped with
`Failed to pack flipflop ... with 'syn_useioff' set into IOLOGIC`, because the
merged register drove more than one pin. A single XOR of all 96 DQ inputs
made a 10.28 ns `mem_clk` path against 8 ns, with 3.59 ns in one net from the
top edge to the right edge, so the read data of the two edges needs a register
stage near each edge before it meets. The numbers above are for the wrapper and say nothing of the
SDRAM interface budget.

## Not checked

- Hold time: nextpnr-ecp5 0.11 prints no hold analysis for this design, so
  hold is unchecked here.
- The edge clock paths: the skew between the bank 7 and bank 2 edge clocks
  through the bridge, the SCLK to ECLK transfer inside each ODDR71B and the
  clock pair against the data pairs at the pins are not modelled by nextpnr.
  They belong to the LVDS output budget, with the LVDS25E figures marked
  assumed. The clock pairs pass through DELAYG cells (0 taps today) for the
  trim that the budget will set.
- The word order of ODDR71B (D0 sent first) is an assumption that no run
  here can confirm. The behavioural models and the receiver model share it.
- Only this subset was routed. Placement pressure from the full design on
  the two side banks and the DP16KD columns near them is still open.
