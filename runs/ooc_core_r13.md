# Out-of-context timing of the run-time scaling core

The core of release 1.3 computes every position from the step at run time: a
per-lane group generator, a two-stage lane select over any offset and mirror,
the window and border, and the geometry read from the timing table. It was
placed and routed alone on the LFE5U-85F, speed grade 7, at the 100 MHz target
of release 1.2, with the same yosys and nextpnr commands, niced, on two seeds.

```
flow/ooc.sh scaler_core 100 SEED OUT rtl/core/*.v rtl/lanes/*.v rtl/common/ram_sdp.v
flow/ooc.sh rule_lane_selected 100 1 OUT flow/ooc_lanes.v rtl/lanes/lane_window.v rtl/lanes/rule_lane.v rtl/lanes/interp_lane.v rtl/lanes/color_distance.v rtl/lanes/lane_delay.v
flow/ooc.sh interp_lane_selected 100 1 OUT (same files)
```

## Results

| Unit | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D | Fmax seed 1 | Fmax seed 2 |
|---|---|---|---|---|---|---|
| `scaler_core`, release 1.2 | | | | | 114.5 MHz | 102.4 MHz |
| `scaler_core`, run-time scaling | 32,905 | 24,867 | 80 | 65 | 103.06 MHz | 109.47 MHz |
| `rule_lane` behind `lane_window`, lane 3, release 1.2 | 3,826 | 2,232 | 0 | 0 | 184.03 MHz | |
| `rule_lane` behind `lane_window`, lane 3 | 4,880 | 2,697 | 0 | 0 | 176.87 MHz | not run |
| `interp_lane` behind `lane_window`, lane 3, release 1.2 | 2,395 | 2,177 | 0 | 12 | 152.60 MHz | |
| `interp_lane` behind `lane_window`, lane 3 | 3,446 | 2,642 | 0 | 12 | 155.91 MHz | not run |

The core meets 100 MHz on both seeds. Its worst paths lie in logic that did not
change: the host write queue's read pointer into its RAM enable on seed 1 and
the row slot select from the current source row on seed 2.

    seed 1  clk-to-q  0.46  0.46 Source queue.read_pointer_TRELLIS_FF_Q_7.Q
            setup     0.30  9.70 Source queue.entries.storage.0.0.CEB
            1.80 ns logic, 7.91 ns routing
    seed 2  clk-to-q  0.46  0.46 Source current_y_TRELLIS_FF_Q.Q
            setup     0.00  9.14 Source row_slots_TRELLIS_FF_Q_5.DI
            2.50 ns logic, 6.63 ns routing

Both lanes stay limited where they were, the rule lane by a color distance
(5.65 ns) and the interpolator by its multipliers (6.41 ns). The lane 3 select
grows from 678 to 1,732 LUT4 in synthesis, because each of its 20 shifted
columns per row is a four-way select of 24 bits, followed by the two-way
mirror.

## Changes between runs

The first run, at the commit that introduced the run-time path, reached 87.97
MHz on seed 1. Its worst path computed the slot of the last source line,
`(lines - 1) mod 6`, in one stage of the geometry peek, which synthesis built
as a divider (4.27 ns logic, 7.09 ns routing over eleven levels). The slot is
now taken three stages after the frame start from the residues mod 2 and
mod 3, the latter from a table over the sum of the base-4 digits, and checked
against `mod 6` for every line count from 1 to 2047. The same run mapped one
multiplier for the group generator's constant 3S, which is now a shift and an
add (66 to 65 MULT18X18D).

| Version | Fmax seed 1 | Worst path |
|---|---|---|
| last line slot in the peek | 87.97 MHz | `peek_source_lines` to `next_last_slot` |
| slot over three stages | 103.06 MHz | host queue read pointer |

## Not covered

Seeds 3 and 4 were not run, nor seed 2 of the lanes. The core was timed with
the tile-map store's ports widened to 16 bits and its release 1.2 blocks (16
per map); the 18-block maps of release 1.3 were not in this netlist.
