# Place and route of the release 1.2 function (7572121)

The merged design of 7572121 (RTL of b5e0cea) was synthesized with
`flow/synth.sh` and placed and routed on the four seeds of the release rule
with `flow/pnr.sh` (production LPF, `src_clk` at 82.5 MHz), four seeds side by
side on an otherwise idle machine. Hold, crossings, serializer inputs and DQ
routes ran on every seed with the scripts of `make full`. This is not a
release run: it was made from a worktree, not from a clean clone with
`make full`.

    bash flow/synth.sh build/synth 0 $(find rtl -name '*.v' | sort)
    bash flow/pnr.sh build/synth/scaler_top.json constraints/scaler.lpf SEED build/pnr12/seedSEED
    python3 flow/pnr_summary.py build/pnr12/seed{1,2,3,4}

| Clock (MHz) | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 75 | 86.3 | 91.6 | 86.2 | 75.1 |
| `mem_clk` | 125 | 124.9 FAIL | 134.3 | 133.8 | 121.4 FAIL |
| `src_clk` | 82.5 | 92.6 | 92.9 | 91.8 | 90.0 |
| `pnl_clk` | 60 | 117.6 | 109.8 | 120.2 | 114.4 |
| `capture_clk` | 125 | 218.9 | 217.2 | 246.1 | 212.1 |
| minutes | | 11.2 | 9.8 | 9.3 | 9.4 |

Seeds 2 and 3 meet every clock; seeds 1 and 4 miss `mem_clk`, so the
committed seed misses and the release rule is not met. Release 1.1 met
`mem_clk` at 128.1 MHz on seed 1.

Seed 1 misses by 0.01 ns on the write data path into `dq_out`
(`sdram_ctrl.v` lines 744 to 775): from the controller's edge copy of its
state through four LUTs to a DQ output register, 1.29 ns of logic and
6.72 ns of routing, with a 2.78 ns route from (108,55) to (91,30). The memory
test's word enters that pattern term, so the test added logic to a path that
now limits `mem_clk`, against the rule of the architecture. Seed 4 misses on
the controller's idle flag into the write port's line start
(`memory.writer.wr_line_start`), the path family of release 1.1's seed 4.
`core_clk` on seed 4 passes by 0.1 MHz.

| Check, every seed | Result |
|---|---|
| hold from the routed SDF | 53,308 register pairs, 0 violations, worst +0.394 / +0.228 / +0.228 / +0.228 ns |
| crossings (`flow/crossings.py`) | PASS on every seed: 54 structures with 532 first stages, 0 unsynchronized, worst routed delay 5.03 / 5.20 / 4.58 / 5.62 ns |
| ODDR71B parallel inputs | PASS, worst arrival 5.51 / 6.03 / 5.30 / 5.45 ns against 15.67 ns |
| DQ routes | PASS, worst lane spread 0.441 ns on every seed |

Utilization (`flow/unit_utilisation.py`): 42,000 LUT4 equivalents and 97
DP16KD and 65 MULT18X18D for the whole design (39,772 at release 1.1), of
which `frame_store` 9,714 (8,061 at release 1.0), `src_input` 1,042,
`panel_out` 2,230 and `host_port` 1,244; packed, 47,232 TRELLIS_COMB and
36,599 TRELLIS_FF.

Not done here: the register stages on the seed-4 paths, taking the memory
test word out of the `dq_out` path, and a run of `make full`.
