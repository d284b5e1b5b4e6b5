# Out-of-context timing of the pixel lanes

Each lane was placed and routed alone on the LFE5U-85F, speed grade 7, with a
100 MHz target, which is the 75 MHz `core_clk` with one third of margin. Two
seeds ran side by side. Both lanes meet the target on both seeds.

```
flow/ooc.sh rule_lane 100 1 build/lanes/rule_s1 rtl/lanes/rule_lane.v rtl/lanes/color_distance.v rtl/lanes/lane_delay.v
flow/ooc.sh rule_lane 100 2 build/lanes/rule_s2 rtl/lanes/rule_lane.v rtl/lanes/color_distance.v rtl/lanes/lane_delay.v
flow/ooc.sh interp_lane 100 1 build/lanes/interp_s1 rtl/lanes/interp_lane.v rtl/lanes/lane_delay.v
flow/ooc.sh interp_lane 100 2 build/lanes/interp_s2 rtl/lanes/interp_lane.v rtl/lanes/lane_delay.v
```

The script runs yosys 0.69 `synth_ecp5 -nowidelut` and nextpnr-ecp5 0.11.1
with `--out-of-context --placer static`, without `--timing-allow-fail`.

## Results

| Lane | LATENCY | LUT4 (TRELLIS_COMB) | FF | MULT18X18D | Fmax seed 1 | Fmax seed 2 |
|---|---|---|---|---|---|---|
| `rule_lane` | 8 | 3,172 | 1,828 | 0 | 176.03 MHz | 175.81 MHz |
| `interp_lane` | 9 | 1,720 | 1,700 | 12 | 153.66 MHz | 144.38 MHz |

The LUT figure is the nextpnr TRELLIS_COMB count, which includes both halves
of every carry cell. Yosys reports 1,190 LUT4 and 700 CCU2C for the rule lane
and 660 LUT4 and 389 CCU2C for the interpolator lane. The FF figures are for
the default one-bit tag.

```
rule_lane seed 1
Info:           TRELLIS_FF:    1828/  83640     2%
Info:         TRELLIS_COMB:    3172/  83640     3%
Info: Max frequency for clock 'clk': 176.03 MHz (PASS at 100.00 MHz)
Info:   clk-to-q  0.46  0.46 Source back_23_34.negative_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  5.68 Source back_23_34.distance_TRELLIS_FF_Q_9.DI

interp_lane seed 2
Info:           MULT18X18D:      12/    156     7%
Info: Max frequency for clock 'clk': 144.38 MHz (PASS at 100.00 MHz)
Info:   clk-to-q  0.46  0.46 Source weights_TRELLIS_FF_Q_24.Q
Info:      setup  0.00  6.93 Source channels[1].products_TRELLIS_FF_Q_39.M
Info: 3.96 ns logic, 2.97 ns routing
```

The rule lane is limited by the second stage of a color distance and by the
corner-cut blend, both about 5.7 ns. The interpolator lane is limited by the
multipliers, which are used without their internal registers (3.5 ns inside
the MULT18X18D plus about 1.7 ns of routing from the weight register to the
DSP column).

## Changes between runs

The first rule lane took each channel difference with two subtractors and a
select. Its critical path was the slope phase, two chained compares on `u`
and `v` in one stage. The distance now keeps each channel difference in ones'
complement with its sign bit and adds the missing ones back inside the
distance sum, and the slope phase is split over two stages.

The first interpolator lane had eleven stages. The first two levels of the
gradient sums now share a stage, and the direction compare drives the weight
select in the same stage.

| Lane | Version | LUT4 | FF | Fmax seed 1 | Fmax seed 2 |
|---|---|---|---|---|---|
| `rule_lane` | two subtractors per channel | 3,635 | 1,754 | 171.97 MHz | 161.71 MHz |
| `rule_lane` | ones' complement distance | 3,175 | 1,820 | 163.13 MHz | 167.42 MHz |
| `rule_lane` | slope phase over two stages | 3,172 | 1,828 | 176.03 MHz | 175.81 MHz |
| `interp_lane` | 11 stages | 1,701 | 2,000 | 147.58 MHz | 150.90 MHz |
| `interp_lane` | 9 stages | 1,720 | 1,700 | 153.66 MHz | 144.38 MHz |

## Not covered

These figures are for each lane alone. The four lanes of each kind, the
shared window and the tile-map fan-out were not placed together, so the
in-context Fmax is unknown. Out-of-context runs do not time the paths from
the lane input ports, which start in the caller. Both lanes register every
input, so the caller's path ends at the lane's first register. Seeds 3 and 4
were not run.
