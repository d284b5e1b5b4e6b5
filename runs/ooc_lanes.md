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

## Lanes with the mode-3 block select

Mode 3 (step 10) gives each lane a column offset and a mirror that alternate
with the parity of the group, so the per-lane block select left the window
buffer for `lane_window`, which wires to each block column only the window
columns that the lane meets in modes 1 to 3. Lane 0 now has a two-way select
on three block columns, lane 1 a two-way select on all four as before, and
lanes 2 and 3 a three-way select on three block columns and a two-way select
on the fourth. Each lane kind was timed behind the select of lane 3, the
widest, with `flow/ooc_lanes.v` at 100 MHz, seeds 1 and 2 side by side, on
commit 067bed3. The lanes alone were run again from the same tree for
comparison and gave the figures of release 1.0.

```
flow/ooc.sh rule_lane_selected 100 1 OUT flow/ooc_lanes.v rtl/lanes/lane_window.v rtl/lanes/rule_lane.v rtl/lanes/interp_lane.v rtl/lanes/color_distance.v rtl/lanes/lane_delay.v
flow/ooc.sh interp_lane_selected 100 1 OUT (same files)
flow/ooc.sh scaler_core 100 1 OUT rtl/core/*.v rtl/lanes/*.v rtl/common/ram_sdp.v
```

`lane_window` alone (LANE 3) was run with the same yosys and nextpnr
commands after `chparam -set LANE 3 lane_window`, because `flow/ooc.sh` sets
no parameter.

| Unit | LUT4 (TRELLIS_COMB) | FF | MULT18X18D | Fmax seed 1 | Fmax seed 2 |
|---|---|---|---|---|---|
| `rule_lane`, release 1.0 | 3,172 | 1,828 | 0 | 176.03 MHz | 175.81 MHz |
| `rule_lane` behind `lane_window` | 3,826 | 2,232 | 0 | 184.03 MHz | 180.57 MHz |
| `interp_lane`, release 1.0 | 1,732 | 1,774 | 12 | 136.48 MHz | 150.72 MHz |
| `interp_lane` behind `lane_window` | 2,395 | 2,177 | 12 | 152.60 MHz | 156.76 MHz |
| `lane_window` alone, lane 3 | 678 | 412 | 0 | 379.08 MHz | 389.11 MHz |
| `scaler_core`, release 1.0 | 27,507 | 21,097 | 65 | 104.69 MHz | 113.47 MHz |
| `scaler_core` with mode 3 | 29,517 | 21,889 | 65 | 102.48 MHz | 109.54 MHz |

The select is on none of the worst paths. The lanes behind it are limited
where they were before, the rule lane by a color distance and the
interpolator by its multipliers, and the differences in Fmax come from
placement. The worst path of `lane_window` alone runs from a pick register
through two LUTs to the block register (0.88 ns logic, 1.69 ns routing).
The whole core misses nothing at 100 MHz. Its worst paths are a blender
multiplier on seed 1 (3.96 ns logic, 5.80 ns routing) and the sequencer
state into the window buffer's receive reset on seed 2:

    seed 2  clk-to-q  0.46  0.46 Source state_TRELLIS_FF_Q_3.Q
            routing   3.94  6.39 Net abandoned_LUT4_C_Z[3] (112,21) -> (89,65)
            setup     0.36  9.13 Source windows.pad_pending_TRELLIS_FF_Q.LSR
            1.65 ns logic, 7.48 ns routing

## Growth of the core for mode 3

Yosys `synth_ecp5 -nowidelut -noflatten` of `scaler_core` at the production
geometry, counted by `flow/unit_utilisation.py scaler_core` (LUT4
equivalents, a CCU2C counted as two), release 1.0 RTL against 067bed3:

| Unit | LUT4 before | LUT4 after | FF before | FF after | EBR | MULT |
|---|---|---|---|---|---|---|
| `window_buffer` (block select inside before) | 5,659 | 4,912 | 4,683 | 3,327 | 18 | 0 |
| `lane_window`, lanes 0 to 3 | | 290, 387, 677, 677 | | 396, 400, 412, 412 | 0 | 0 |
| `lane_groups` | | 14 | | 13 | 0 | 0 |
| `scaler_core` own logic | 945 | 971 | 1,024 | 1,335 | 0 | 0 |
| `scaler_core` in all | 24,959 | 26,283 | 23,917 | 24,505 | 80 | 65 |

The core grows by 1,324 LUT4 (5.3%) and by no EBR or multiplier. The group
generator, the frame geometry of the third mode and the phase pipeline take
40 of them. The block select takes 1,284, because every lane's mirror
alternates at step 10 as well as the offsets of lanes 1 and 2, so lanes 0, 2
and 3 need wider selects than the two-way select of lanes 1 and 2 alone.
A search over every window start per mode and group parity found no
arrangement with fewer select inputs. The select growth is above a tenth of
the window buffer and interpolator (11,459 LUT4), although it is well under a
tenth of the core. No phase-indexed table changed, because the lanes, the
blend weights and the row setup compute from `u`, `v` and the step.

## Not covered

Only lane 3's select was timed in front of the lanes. Seeds 3 and 4 were not
run. The in-context timing of the whole design with mode 3 was not run.
