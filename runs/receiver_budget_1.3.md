# Receiver input budget at 82.5 MHz

The receiver budget of release 1.3 (Timing budgets, section Receiver input
at 74.25 and 82.5 MHz) missed setup by 0.47 ns at 82.5 MHz. It took the
source I/O registers to have the zero-hold input delay (F3, 2.0 ns setup and
0.0 ns hold at the pins), with the assumed receiver figures R3 (1.83 / 1.5
ns) and the board mismatch B4 (+-0.3 ns).

Tools: yosys `synth_ecp5` through `flow/synth.sh`, nextpnr-ecp5 0.11.1
through `flow/pnr.sh` (LFE5U-85F, CABGA554, grade 7, `--placer static`).

## What input delay the registers get

The ECP5 I/O logic has one delay line per pad, set by a 7-bit tap count
(`IOLOGICx.DELAY.DEL_VALUE` in the Trellis database, beside `OUTDEL` and
`WAIT_FOR_EDGE`). There is no bit for a delay mode. In the nextpnr-ecp5
packer:

- A DELAYF or DELAYG between an input pad and an I/O register (an IDDR or a
  flip-flop with `syn_useioff`) is folded into that pad's IOLOGIC, and
  `DELAY.DEL_VALUE` is set from the cell's `DEL_MODE` by a fixed table
  (`USER_DEFINED` 0, `SCLK_CENTERED` 39, `SCLK_ALIGNED` 50,
  `SCLK_ZEROHOLD` 59, and others for the edge clocks), then replaced by
  `DEL_VALUE` when that is given as a number.
- An IOLOGIC made for an input flip-flop alone starts from the cell defaults,
  `DELAY.DEL_VALUE` 0 and `DELAY.OUTDEL` disabled, and the flip-flop packing
  sets only the register mode, set/reset, clock and clock enable.
- The timing model gives an IOLOGIC register 0.1 ns setup, 0 ns hold and
  0.5 ns clock to output, ignores its `PADDI` input and gives the pad no
  delay of its own. The pin-to-register path is therefore not timed.

So without a DELAYG the source registers ran at 0 taps, not at the 59 taps
of the zero-hold mode. The routed configuration of seed 1 of a place and route
of 885dad9 (four seeds, same flow, `flow/src_pin_routes.py`) confirms it:

```
51 source pins: pad to register 0.050 to 0.050 ns, clock arrival 0.250 to 0.250 ns, clock skew 0.000 ns
input delay taps in the configuration: 0 on 51 pins
```

Every source IOLOGIC has `FF.INREGMODE FF`, `CLKIMUX CLK` and
`DELAY.DEL_VALUE 0000000`. In the SDF every source pin has 0.050 ns from pad
to `PADDI`, and every source register's clock arrives 0.250 ns after the
clock pad (the route to the global buffer, with the primary network at 0
ns). These routed figures are the same on all 51 pins and carry no skew, so
the budget takes the pad and clock paths from F3.

With N taps the path is 59 - N taps shorter than in F3. Each side takes the
tap of F7 that is worse for it: setup falls by (59 - N) x 20 ps, hold rises
by (59 - N) x 30 ps. At 0 taps the requirement at the pins is 0.82 ns setup
and 1.77 ns hold, so the budget as built was:

| Rate | Setup margin | Hold margin |
|---|---|---|
| 82.5 MHz (R3) | 1.83 - 0.3 - 0.82 = 0.71 ns | 1.5 - 0.3 - 1.77 = -0.57 ns |
| 74.25 MHz (R1) | 1.38 ns | -0.57 ns |
| 54.0 and 48.875 MHz (R2) | 3.88 and 4.88 ns | -0.57 ns |

The hold margin is negative at every rate, including the supported modes. At
the nominal tap (25 ps) it is -0.28 ns.

## Attempt 1: input delay cell (implemented)

A DELAYG with `DEL_MODE "USER_DEFINED"` and N taps in front of each source
register, inside `pin_register` (parameter `DELAY_TAPS`, given by
`INPUT_DELAY_TAPS` of `src_input`). Margins at 82.5 MHz:

    setup = 1.83 - 0.3 - 2.0 + (59 - N) x 0.020
    hold  = 1.5 - 0.3 - 0.0 - (59 - N) x 0.030

| N | Setup 82.5 MHz | Hold | Setup 74.25 MHz |
|---|---|---|---|
| 0 (as built) | 0.71 ns | -0.57 ns | 1.38 ns |
| 24 | 0.23 ns | 0.15 ns | 0.90 ns |
| 25 | 0.21 ns | 0.18 ns | 0.88 ns |
| 26 | 0.19 ns | 0.21 ns | 0.86 ns |
| 27 | 0.17 ns | 0.24 ns | 0.84 ns |
| 59 (zero-hold, old budget) | -0.47 ns | 1.2 ns | 0.2 ns |

26 taps balances the two sides, with 0.19 ns of setup and 0.21 ns of hold
margin at 82.5 MHz. Mode 3 keeps 3.36 and 4.36 ns of setup and the same
0.21 ns of hold. R1, R2, R3, B4, F3 and F7 are assumed.

The SPI inputs keep their I/O registers at 0 taps. SCK, MOSI and CS_N are
sampled by `core_clk` without a timing relation to the host, so their hold
does not matter, and the SPI budget's bound of 2.0 ns setup (F3) is longer
than the 0.82 ns at 0 taps, so it still holds.

`flow/full.sh` now runs `flow/src_pin_routes.py --taps 26` on every seed,
and its out-of-context copy of `pin_register` turns the delay cells off with
the I/O registers, because a DELAYG needs a placed pin.

## Attempt 2: capture phase from a PLL (rejected)

A PLL fed by `src_clk`, with its feedback from the clock tree, could place
the capture clock at any phase. One divider setting keeps the VCO within 400
to 800 MHz (F12, assumed), so it takes at most a 2:1 range of input clock,
and the ECP5 PLL changes only its phase at run time. `src_clk` must be
measured from 10 to 82.5 MHz (8.25:1, Scaler specification, section Timing
table, Range), which needs four settings. A PLL for the upper octave alone
(41.25 to 82.5 MHz) would still leave the lower rates on the direct clock,
whose hold margin (-0.57 ns at 0 taps) does not depend on the rate, so the
delay cells of attempt 1 are needed in any case.

## Attempt 3: capture edge (rejected)

The IOLOGIC can invert its clock (`CLKIMUX INV`), which samples T/2 =
6.06 ns after the rising edge at 82.5 MHz. With R3 and B4 the old data is
held until 1.2 ns after the rising edge and the new data is valid from
12.12 - 1.83 + 0.3 = 10.59 ns. A register at 0 taps needs its data from
6.06 - 0.82 = 5.24 ns to 6.06 + 1.77 = 7.83 ns, so the falling edge misses by
5.35 ns (new data) or 6.63 ns (old data). At 127 taps, the largest setting,
the register needs its data from about 2.0 to 4.7 ns, still after the old
data has gone.

## Results

Commit ec7c977 (RTL), synthesis of the full design and place and route of seed 1:

| Check | Result |
|---|---|
| `make lint`, both geometries | clean |
| source timing bench (`tb/unit/source`, timing_tb, 20 timings, built by hand with the DELAYG model) | 20 passed; 20.6 to 55.8 s each against about 12 s without the delay cells (timing 0: 12.2 s before, 42.5 s after) |
| top-level case `mode2_drift` (`tb/run_sim.sh` build, CI geometry), at ec7c977 and at 885dad9 side by side | passes on both with the same report; 158 s against 138 s (23.9 against 27.2 us simulated per second) |
| netlist smoke test (`tb/run_netlist.sh`, CI geometry netlist of ec7c977 with the DELAYG model) | PASS in modes 1 and 3, 8 panel frames compared in each (4 new source frames) |
| `--pack-only` | 51 `IOLOGIC component source.pins.in_iologic.input_delay.taps[i].delay connected to PIO Bel ...`, IOLOGIC 115 / 224 and SIOLOGIC 90 / 141, as before |
| place and route, seed 1 | `src_clk` 103.8 MHz against 82.5; `core_clk` misses at 71.7 MHz (below), every other clock meets; nextpnr exit 1, 14.7 min |
| `flow/hold_check.py` on the SDF of seed 1 | 67,869 register-to-register hold checks, 0 violations, worst slack 0.228 ns |
| `flow/src_pin_routes.py --taps 26` on seed 1 | PASS: 26 taps (`DELAY.DEL_VALUE 0011010`) on all 51 pins, `FF.INREGMODE FF`, `CLKIMUX CLK`, `OUTDEL DISABLED`; pad to register 0.050 ns and clock arrival 0.250 ns on every pin |
| `flow/src_pin_routes.py --taps 26` on the seed 1 of 885dad9 (no delay cells) | FAIL, 51 pins at 0 taps, as expected |
| out-of-context `src_input` with the copy of `pin_register` that `make full` makes (`flow/ooc.sh`, seed 1) | no delay cell and no I/O register left; `src_clk` 111.4 MHz and `core_clk` 129.1 MHz against 110 and 100 |

Seed 1 of 885dad9, without the delay cells, gives clock by clock:

| Clock (MHz) | Target | 885dad9 seed 1 | ec7c977 seed 1 |
|---|---|---|---|
| src_clk | 82.50 | 94.6 | 103.8 |
| core_clk | 75.00 | 73.7 FAIL | 71.7 FAIL |
| mem_clk | 125.00 | 127.4 | 132.2 |
| pnl_clk | 60.00 | 109.1 | 110.6 |
| capture_clk | 125.00 | 218.3 | 239.5 |

`core_clk` fails on seed 1 with and without the delay cells. Both worst
paths start at `source.frame_code` and end in the frame store's buffer
logic, which the delay cells do not touch. At 885dad9 `core_clk` also fails
on seeds 2 and 3 (70.9 and 68.3 MHz) and meets only on seed 4 (79.9 MHz), so
it is a miss of that build, not of this change.

## Not checked

- Of the top-level testbench only `mode2_drift` and the netlist smoke test
  were run. The other cases, the four-state run and the full-length runs
  were not run with the delay cells. The DELAYG model delays each source input by
  26 x 25 ps, and the source model of the testbench changes its outputs at
  the falling edge, so the sampled values do not change. The model costs
  time: the source timing bench ran about three times slower and
  `mode2_drift` 14 % slower, which the full-length runs would also pay
  unless the model gets an ideal build like DELAYF (`TB_DELAYF_IDEAL`).
- Seeds 2 to 4 and `make full` (which now runs `flow/src_pin_routes.py` on
  every seed) were not run.
- Whether the silicon's zero-hold mode is exactly 59 taps of the same line,
  and the tap delay of an input path, are taken from nextpnr's table and F7.
  The margins of about 0.2 ns rest on the assumed R3, B4, F3 and F7 and are
  to be checked against the chosen receiver's data sheet and the board.
