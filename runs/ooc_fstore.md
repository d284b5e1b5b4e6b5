# Out-of-context timing of the frame store

The frame store (`frame_store` with the SDRAM controller, the read capture
trainer, the pins and the crossing FIFOs) was placed and routed alone with
`flow/ooc_fstore.sh` (yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5
0.11.1 `--out-of-context --placer static --threads 1`, LFE5U-85F, speed
grade 7, CABGA554, no `--timing-allow-fail`). The targets are a third above
the device clocks: `mem_clk` and `capture_clk` 167 MHz, `core_clk` 100 MHz,
set per clock by a pre-pack script. Seeds 1 and 2 ran side by side. The
figures before are of the first trained-capture frame store, before the
register stages, and those after are of the frame store of the commit that
adds this record, apart from the pattern generator, whose multiply was
replaced by shifts and adds in that commit (no timed path changes).

```
flow/ooc_fstore.sh 1 build/fstiming/final_s1
flow/ooc_fstore.sh 2 build/fstiming/final_s2
```

DELAYF, ODDRX1F, BB and OFS1P3JX need constrained pins, so the script copies
the sources into its output folder and replaces them there by fabric
stand-ins, and drops the I/O register attributes. The stand-ins keep their
control inputs in the timed logic: the DELAYF stand-in folds LOADN, MOVE and
DIRECTION into its output and the BB stand-in folds I and T into its
input, so the tap controls and the write data and release registers are
not removed. The script fails if a primitive is left in the copy. A copy of
the script that skipped the BB substitution stopped with "ooc_fstore: an I/O
primitive is left in the copy". Paths from and to the ports are not timed out
of context, which leaves out every reset input and the source and line-read
ports.

The first run of the frame store on a private copy (102.2 MHz on seed 1)
used one 167 MHz target for every clock and a DELAYF stand-in that left the
tap controls unconnected, so its figure is not comparable with those below.

## Results

| Clock (MHz) | Target | before s1 | before s2 | after s1 | after s2 |
|---|---|---|---|---|---|
| `mem_clk` | 167 | 91.98 FAIL | 93.47 FAIL | 118.22 FAIL | 123.41 FAIL |
| `core_clk` | 100 | 112.56 | 110.88 | 121.08 | 112.96 |
| `capture_clk` | 167 | 475.96 | 381.24 | 436.30 | 479.62 |

| Resource | before | after |
|---|---|---|
| TRELLIS_COMB | 7,469 | 6,681 |
| TRELLIS_FF | 5,226 | 5,847 |
| DP16KD | 7 | 7 |

`mem_clk` does not meet 167 MHz on either seed. After the changes, the worst
path of both seeds lies in the crossing FIFO of rtl/common, which the frame
store instantiates four times:

    seed 1  clk-to-q  0.46  0.46 Source request_fifo.discard_step_TRELLIS_FF_Q.Q
            logic     0.21  4.28 Source request_fifo.rd_bin_next_LUT4_Z.F
            logic     0.38  6.07 Source request_fifo.discard_step_CCU2C_B0_COUT_CCU2C_CIN_S1_CCU2C_S1$CCU2_COMB0.F
            setup     0.00  8.46 Source request_fifo.discard_step_TRELLIS_FF_Q.DI
            2.91 ns logic, 5.55 ns routing
    seed 2  clk-to-q  0.46  0.46 Source request_fifo.rd_flush_TRELLIS_FF_Q.Q
            logic     0.21  2.97 Source write_desc_fifo.rd_bin_next_LUT4_Z_7_D_LUT4_C_Z_..._LUT4_Z
            setup     0.00  8.10 Source write_desc_fifo.ram_ready_TRELLIS_FF_Q.DI
            2.54 ns logic, 5.56 ns routing

The read side of that FIFO steps its discard count through a subtraction
from the next read pointer, and compares the converted Gray write pointer
with the next read pointer for `ram_ready`, each about ten LUT levels. Its
block RAM output also reaches the output buffer through a LUT (5.05 ns clock
to output), which alone limits that path to about 147 MHz.

To see the frame store's own logic behind the FIFO, the same flow was run on
a build copy of the FIFO with those paths cut (Gray conversion dropped,
discard count approximated, one more register after the RAM). That copy is
not a working FIFO and was used for timing only. Before the last change (the
clamp of the tap centre) it gave 137.10 MHz on seed 1, limited by the
controller's choice of the next operation, and 150.69 MHz on seed 2, limited
by the tap centre clamp:

    seed 1  clk-to-q  0.46  0.46 Source controller.ready_TRELLIS_FF_Q.Q
            logic     0.21  7.17 Source controller.pick_read_LUT4_C.F
            setup     0.00  7.29 Source controller.pick_read_LUT4_C_Z_TRELLIS_FF_DI.DI
            2.12 ns logic, 9 LUT levels
    seed 2  clk-to-q  0.46  0.46 Source trainer.lane_best_start[5]_TRELLIS_FF_Q.Q
            setup     0.00  6.64 Source trainer.tap_center[5]_TRELLIS_FF_Q_2.DI

## Causes and stages added

Every stage keeps the order and value of every decision. Where a decision
now reads a register instead of logic, the register is loaded from the value
that the logic would have in the cycle of use, or from inputs that settle at
least two cycles before the state that uses it.

| Step | Worst path (from, to) | mem_clk s1 / s2 (MHz) |
|---|---|---|
| before | fixed-mode lane count, `fixed_scan` and `candidate_pass` to `chosen_candidate` | 91.98 / 93.47 |
| trainer: fixed count, chosen latency, tap sweep compares, sweep map, probes, tap targets, move count precomputed | phase scan, `run_length` to `best_length` | 94.44 / 103.84 |
| trainer: phase scan at one position per two cycles, centre walk flags; controller: grant room, init compare, registered read issue, row compare at the choice, urgent level removed; core side: `mem_ready` copies | tracking decision, `pass_low` and state to the `target` enables | 114.77 / 111.14 |
| trainer: one-hot states, lost-lane flag; controller: flat pick terms | `request_fifo` discard count, `write_data_fifo` ready compare (rtl/common) | 102.44 / 115.00 |
| trainer: decide, follow and sweep targets as registers, registered `hold_reads`, three-cycle fixed pick, unconditional `tap_move` load, tap centre sum; controller: choice inputs registered from their next-cycle values (`open_next` from the handshake) | `request_fifo` discard count, `write_desc_fifo` ready compare (rtl/common) | 118.22 / 123.41 |

The fixed-mode pick counted the lanes of the candidate selected by
`fixed_scan` and compared the count in one cycle:

    seed 1  clk-to-q  0.46  0.46 Source trainer.fixed_scan_TRELLIS_FF_Q_1.Q
            setup     0.36 10.87 Source trainer.chosen_candidate_TRELLIS_FF_Q_1.LSR
            3.31 ns logic, 7.56 ns routing, 12 LUT levels

It now shifts the candidates past a registered count and compares in a later
cycle. The tap sweep reads a registered copy of the lanes that pass at the
chosen latency, gathered beside the candidates, and registered run and best
compares. The phase sweep shifts each candidate's map instead of writing one
bit addressed by the step.

The phase scan compared the run with the best run and updated both in one
cycle:

    seed 1  clk-to-q  0.46  0.46 Source trainer.run_length_TRELLIS_FF_Q.Q
            3.16 ns logic, 13 LUT levels to trainer.best_candidate CE

It now takes one sample position per two cycles, with the compares registered
in the first, which adds 288 cycles (2.3 us) to every training. The first
training of the nominal case of the capture unit testbench took 143.4 us,
against 141.2 us before.

The tap targets were a wide select by a six-bit state with the decisions in
front:

    seed 1  clk-to-q  0.46  0.46 Source trainer.pass_low_TRELLIS_FF_Q.Q
            setup     0.00  8.71 Source trainer.target[1]_TRELLIS_FF_Q_5.CE
            2.12 ns logic, 6.59 ns routing

The state register is one-hot, and every target source (probe sides, the
one-tap decision, the phase follow, the next sweep tap) is a register. The
trainer waits six cycles instead of four after holding reads back, because
the hold now reaches the controller's choice two cycles after a tracking run
starts.

In the controller the choice of the next operation is the remaining limit of
its own logic. Its inputs (write, marker and read ready, the continuation of
a grant) are now registers loaded with their values of the next cycle, and a
read burst enters the return delay line from a register one cycle after it
issues, with `idle` and `reads_drained` covering that cycle. yosys still maps
the five picks to nine LUT levels.

## Write-urgent level

The level that let writes take the bus from an active line read at 256 words
is removed. No read request is accepted without room in the 512-word read
data FIFO for all its words, so a second 480-word line waits until the core
has taken 448 words of the first. At one word per `core_clk` cycle that is
5.97 us after the first word, while the controller reads the line in about
4.1 us, so line reads at 1080p never run back to back and writes wait at most
one line read. In `tb/unit/fstore/run.sh --quick` the longest wait of a
queued write group was 511 `mem_clk` cycles before the changes and is 512
after, and the write FIFO high-water is 159 of 512 words in both runs. The
level was never reached before the removal (0 cycles above 256 words).

## Checks

| Check | Result |
|---|---|
| `make lint` (CI=0 and CI=1) | pass |
| `tb/unit/fstore/run.sh --quick` | 9 passed, 0 failed |
| `tb/unit/capture/run.sh` (7 cases, three at a time) | 7 passed, 0 failed, cases 656 s, 11.5 min with the build |
| top-level testbench, mode1_drift reset_mem collision capture_nominal capture_drift | 5 passed, 0 failed, cases 541 s |
| synthesis of the production design (`flow/synth.sh`, CI=0) and `--pack-only` with the production LPF | exit 0, counts below |

The top-level cases give the same frame, latency, completion and write FIFO
figures as before the changes (write FIFO high-water 39 to 46 of 512 words).
The capture unit cases find the same phase and latency in every case. Only
the drift case differs, with 854 tap moves against 858, because the tracking
probes start two cycles later.

The production design was synthesized and packed with the frame store before
and after the changes, the rest of the working tree being the same. The I/O
registers pack as before:

| Pack count | before | after |
|---|---|---|
| TRELLIS_COMB | 45,572 | 44,909 |
| TRELLIS_FF | 32,267 | 32,887 |
| IOLOGIC | 115 | 115 |
| SIOLOGIC | 90 | 90 |
| TRELLIS_IO | 212 | 212 |
| DP16KD | 97 | 97 |

## Not covered

`mem_clk` misses 167 MHz out of context on both seeds, and the limit is the
crossing FIFO of rtl/common, which was not changed. The frame store was not
placed and routed in the whole design with these changes, so the in-context
figures of the paths named in the timing closure record (write FIFO output
enable across the die, `mem_ready` into the write port) are not known. The
write FIFO enable was not given a copy per die edge, because the enable and
its output buffer are inside that FIFO. Seeds 3 and 4 were not run.

The pack of the production design also reported 257 MULT18X18D, more than
the 156 of the device. The pattern generator, instantiated 16 times without
flattening, multiplied a lane index by 109 and each instance took 12
multipliers. The multiply was replaced by shifts and adds with the same
result (checked for every lane and beat), and the design synthesizes to 65
multipliers again.

## Crossing FIFO read side

With the stages above in place, the read side of the crossing FIFO
(`async_fifo`, rtl/common) limited `mem_clk` on both seeds. It was retimed
so that each of its decisions reads registers or an equality compare between
registers. Its ports and the flush rules are unchanged.

- `ram_ready` compares the registered Gray read pointer and its registered
  successor with the synchronized Gray write pointer. The Gray-to-binary
  conversion is out of the path, and writes are seen in the same cycle as
  before.
- A flush loads `discard_target` with the converted write pointer in each
  of its cycles. `discard_step` is registered from equality compares of the
  read pointer and its successor with that pointer or with the target,
  selected by `rd_flush` and `discard_step`. The discard count with its
  subtraction and zero compare is removed.
- The block RAM output is registered in fabric (`fetched`, no logic in
  between) ahead of the two-entry output buffer. The RAM is read while the
  buffer and `fetched` hold fewer than three entries, decided by a register
  (`room`), so a reader enabled in every cycle still takes one word per
  cycle. The FIFO now holds its depth plus three entries, and a word written
  into an empty FIFO reaches `rd_data` one read cycle later than before.
- `rd_level` is the difference of two registers, the converted write
  pointer one cycle old and a count of the words taken. It reads zero during
  a flush and for one cycle after it.

`rd_level` is read by the SDRAM controller (write data stock, from
`write_data_fifo`) and by `panel_out` (`available`, four output FIFOs). Both
register it and then pop the counted words in the next cycles, and the
controller subtracts its own pending pops, so neither tolerates a level
that is a cycle stale in its reads: it would count a word popped in that
cycle. The level is therefore not registered whole. Only its view of writes
is a cycle older, which keeps the rule that a word counted in one cycle is at
`rd_data` in the next, with the same margin as before.

Before and after were run on the same copy of the frame store sources,
differing only in the FIFO. Those sources have changed since the table
above, so the before figures differ from it. The script as committed stops in
packing, because the forwarded SDRAM clocks now pass through DELAYG, which it
does not replace ("DELAYG 'pins.forward[1].clock_delay' must be connected
directly to top level input or output"). These runs used the script with
DELAYG added to its stand-ins (output equal to input).

| Clock (MHz) | Target | before s1 | before s2 | after s1 | after s2 |
|---|---|---|---|---|---|
| `mem_clk` | 167 | 126.28 FAIL | 123.92 FAIL | 136.71 FAIL | 139.30 FAIL |
| `core_clk` | 100 | 112.76 | 111.28 | 112.99 | 115.27 |
| `capture_clk` | 167 | 467.29 | 428.27 | 401.12 | 434.78 |

| Resource | before | after |
|---|---|---|
| TRELLIS_COMB | 6,717 | 6,694 |
| TRELLIS_FF | 5,876 | 6,196 |
| DP16KD | 7 | 7 |

Of the 320 flip-flops added, 250 are `fetched` in the four FIFOs (97, 24, 27
and 102 bits). The worst `mem_clk` paths before were in the FIFO:

    seed 1  clk-to-q  0.46  0.46 Source request_fifo.rd_flush_TRELLIS_FF_Q.Q
            setup     0.00  7.92 Source request_fifo.discard_step_TRELLIS_FF_Q.DI
            2.87 ns logic, 5.04 ns routing
    seed 2  clk-to-q  0.46  0.46 Source write_data_fifo.wr_to_rd.stable_TRELLIS_FF_Q_9.Q
            setup     0.00  8.07 Source write_data_fifo.ram_ready_TRELLIS_FF_Q.DI
            2.33 ns logic, 5.74 ns routing

After the change they are in the trainer's state logic:

    seed 1  clk-to-q  0.46  0.46 Source trainer.sweep_tap_TRELLIS_FF_Q_6.Q
            setup     0.36  7.32 Source trainer.return_state_TRELLIS_FF_Q_7.LSR
            2.59 ns logic, 4.73 ns routing
    seed 2  clk-to-q  0.46  0.46 Source trainer.state_TRELLIS_FF_Q_18.Q
            setup     0.36  7.18 Source trainer.state_TRELLIS_FF_Q.LSR
            2.06 ns logic, 5.11 ns routing

An earlier version of the change, which counted the words taken through an
adder with the read enable as its carry input, gave 145.71 and 132.71 MHz on
the same seeds, limited by the controller's choice (seed 1, `pick_read` to
`request_new_next`, 6.86 ns) and by the trainer (seed 2). Neither worst path
lies in the FIFO in either version, so the difference is placement.

The FIFO was also placed and routed alone (the same yosys and nextpnr
settings, `rd_clk` and `wr_clk` at 250 MHz, seed 1):

| FIFO | `rd_clk` before | `rd_clk` after | worst read path after |
|---|---|---|---|
| 102 x 512 | 140.00 | 166.67 | DP16KD clock to output 5.05 ns, routing 0.95 ns to `fetched` |
| 27 x 16 | 179.18 | 235.02 | `discard_step` to `room`, 4 LUT levels, 4.26 ns |

The block RAM clock-to-output time leaves 0.94 ns of routing to `fetched`
at 167 MHz. yosys maps the RAM without the output register of the DP16KD,
so removing that limit needs an instantiated block RAM with its output
register.

### Checks

| Check | Result |
|---|---|
| `make lint` (CI=0 and CI=1 settings) | pass |
| `tb/unit/cdc/run.sh`, seeds 1 and 7 | 152 passed, 0 failed each |
| `tb/unit/fstore/run.sh --quick` | 9 passed, 0 failed, before and after |
| top-level cases mode2_drift, reset_core, reset_mem, loss_sync_stop, capture_nominal, collision | 6 passed, 0 failed, before and after |

The CDC unit testbench expects the new capacity and has two new checks: a
reader enabled in every cycle is never refused while entries wait (from full,
and against a faster writer at full rate), and a word counted by `rd_level`
is at `rd_data` in the next cycle. Writes during a flush were already checked
("rd_rst flush keeps exactly the newer entries", with a writer at full rate
during a 40-cycle reset). Each check was seen to fail on a copy of the FIFO
with a planted fault:

| Planted fault | Checks that failed |
|---|---|
| `room` cleared whenever both the buffer and `fetched` hold a word | one read per cycle (6 benches), no other |
| `discard_target` loaded only in the first cycle of a flush | keeps exactly the newer entries, order and contents, drain and others (40 over the six benches) |
| `rd_level` from the current converted write pointer | `rd_level` counts only entries at hand (6), no other |
| `rd_level` not held at zero in the cycle after a flush | `rd_level` counts only entries at hand (6), no other |
| the FIFO before the change | capacity only (it holds its depth plus two) |

The top-level cases give the same frames and the same latency before and
after (for example 183.186 us, 1.811 source frames, in mode2_drift, and
175.224 us in reset_core). The largest completion delay after VS went from
0.326 to 0.336 us. The write FIFO high-water went from 38 to 46 words to 45 in
four cases, and from 14 to 13 in mode2_drift and collision. In the frame store unit testbench
the longest wait of a write group stays 514 cycles, the high-water mark goes
from 160 to 159 words, the read latency to the last word of a later row from
6.96 to 7.07 us, and the smallest deadline slack from 4.36 to 4.25 us.

`mem_clk` still misses 167 MHz out of context, now limited by the trainer.
Seeds 3 and 4, the capture unit testbench, the other top-level cases and
place and route of the whole design were not run with this change.

## Controller and trainer logic

With the registered full flag of the crossing FIFO, the worst `mem_clk`
paths of the frame store were its own logic again. Both seeds were run side
by side with `flow/ooc_fstore.sh` after every change, and the critical path
of each run decided the next change.

    seed 1  clk-to-q  0.46  0.46 Source controller.head_access_ok ... (stock_ok)
            setup     0.00  7.54 Source controller.refresh_close_ok_TRELLIS_FF_Q.DI
            1.92 ns logic, 5.63 ns routing, 8 LUT levels
    seed 2  clk-to-q  0.46  0.46 Source trainer.since_issue_TRELLIS_FF_Q_4.Q
            setup     0.36  6.98 Source trainer.chosen_pass_TRELLIS_FF_Q_8.LSR
            2.06 ns logic, 4.92 ns routing

Every change keeps the cycle and the value of every decision. A register
that replaces logic is loaded with the value that the logic has in the cycle
of use, either from the next-cycle values of its inputs or from inputs that
cannot change in the cycle before. The frame-store unit testbench prints the
same figures before and after, line for line (write FIFO high-water 159 of
512 words, longest write wait 514 cycles, smallest deadline slack 4.25 us,
every SDRAM minimum). The only difference outside normal operation is that a
trainer state register with no bit set now restarts training one cycle later.

| Step | Change | Worst path after it (from, to) | `mem_clk` s1 / s2 (MHz) |
|---|---|---|---|
| before | | see above | 132.57 / 143.25 |
| 1 | `sdram_wait` registers `ending` as it does `done`. The block of the timer flags after a head command is a register of its own (`head_issued`), so the issue logic no longer reaches them. The trainer counts the cycles after a training read in a one-hot shift register, and the check at the chosen latency is registered a cycle ahead. | controller `ready` to the choice, trainer `sweep_tap` to `return_state` LSR | 147.75 / 147.69 |
| 2 | Trainer: registered end flags of the sweeps, the hold wait, the last read and the phase steps, a free-running window check, the tap centre clamp split into two flags beside the centre sum, lane counts in groups of four. Controller: row compares at the choice split per source, `stock` registered as a difference, the last-beat compare of a read return from a register. | trainer `tap` to `none_moving`, `phase` to `steps_left` | 148.63 / 139.37 |
| 3 | The steps to the fixed phase are registered, the move check is four group flags. | controller `ready` to the choice registers, 7 LUT levels | 140.00 / 147.56 |
| 4 | Each pick and their sum are written from the registered inputs, and `refresh_wanted` is a register beside `refresh_due`. | trainer `state` to `state` LSR, `read_data_fifo.full` | 143.72 / 146.93 |
| 5 | Every trainer state names its successor, itself too, so that a state bit depends only on the transitions into it. | controller `row_match`, 8 LUT levels; `write_data_fifo` read address | 151.06 / 154.61 |
| 6 | The row compares of the three sources are registered a cycle before the choice. | trainer `tap` to `any_near_high`; `return_state` CE | 157.48 / 145.43 |
| 7 | `return_state` holds one bit, set by a call and cleared by its return, so no call clears the bits of the others. The near-end flags of the lanes are kept with the taps. | `write_data_fifo` DP16KD output to `fetched` (5.05 ns clock to output); trainer near flags through two carry chains | 153.94 / 153.59 |
| 8 | The near flags of a tap one lower and one higher are registered ahead of the tap move. | controller `open` to the bank timers through a carry chain | 133.58 / 154.92 |
| 9 | `sdram_wait` flags from bit tests instead of compares. | `write_data_fifo` and `write_desc_fifo` `discard_step`, 7 LUT levels (rtl/common) | 144.72 / 158.40 |

The runs use the script as committed. The two seeds differ by up to 21 MHz
at one netlist, and a seed can lose up to 20 MHz at a step that removes the
path it reported (seed 1 at step 8, whose new worst path is a bank timer that
the step did not touch), so a step is judged by the paths it removes, not by
its figure. After step 9 neither worst path lies in the controller or the
trainer:

    seed 1  clk-to-q  0.46  0.46 Source write_data_fifo.rd_bin_TRELLIS_FF_Q_5.Q
            setup     0.00  6.91 Source write_data_fifo.discard_step_TRELLIS_FF_Q.DI
            1.92 ns logic, 7 LUT levels
    seed 2  clk-to-q  0.46  0.46 Source write_desc_fifo.wr_bin_at_rd_TRELLIS_FF_Q_2.Q
            setup     0.00  6.31 Source write_desc_fifo.discard_step_TRELLIS_FF_Q.DI
            1.92 ns logic, 7 LUT levels

| Resource | before | after |
|---|---|---|
| TRELLIS_COMB | 6,767 | 6,982 |
| TRELLIS_FF | 6,231 | 6,389 |
| DP16KD | 7 | 7 |

`core_clk` stays at 114.00 / 113.91 MHz (112.47 / 114.18 before) and
`capture_clk` above 400 MHz.

The synthesized netlist explains the levels. ABC maps every clock of the
frame store in one run against the delay of its deepest path (4.8 ns in its
own report, the read port's request check in `core_clk` with two carry
chains), and relaxes every shorter cone towards that delay to save area, so a
wide AND or OR of registers becomes a chain of up to seven LUTs. The changes
above therefore cut the number of inputs of each `mem_clk` cone rather than
its written depth.

### Result

`mem_clk` misses 167 MHz out of context after these three groups of changes
(timer and issue flags, the choice and its inputs, the trainer's state
register and its calls). The best pair at one netlist is 153.94 / 153.59 MHz
(step 7), and the committed logic gives 144.72 / 158.40 MHz. The remaining
worst paths are in the crossing FIFO of rtl/common, which was not changed:
the read-side `discard_step` compare, the full flag of `read_data_fifo` (the
pushed Gray pointer is selected before its compare, 6 LUT levels) and the
DP16KD output of `write_data_fifo`, which leaves 0.94 ns of routing to
`fetched` at 167 MHz.

### Checks

| Check | Result |
|---|---|
| `make lint` | pass |
| `tb/unit/fstore/run.sh --quick` | 9 passed, 0 failed, every figure identical to the run before the changes |
| top-level cases capture_nominal, capture_fast, capture_slow, capture_between, capture_drift, capture_dead_lane, capture_fixed_fast, capture_snapshot, reset_mem, mode1_drift, collision, power_pll_urc_loss | 12 passed, 0 failed, every printed figure identical to the run before the changes (phases, latencies, taps, windows, the 308 tap moves and one phase move of capture_drift, latencies, high-water marks) |
| planted faults M7 and M12 | anchor lines found once each, unchanged |

The planted faults were not run. `tb/unit/fstore/run.sh --full` was started
and stopped unfinished after 5 minutes. The capture unit testbench, the other
top-level cases, seeds 3 and 4, and place and route of the whole design were
not run with these changes.

### Full flag compared in parallel (f137be1)

The full flag of the crossing FIFO then compared both possible next write
pointers with the full pattern and chose by the push, so the push no longer
precedes a compare (9b2af6e, crossing unit testbench 152 checks passed).
With the changes above, `flow/ooc_fstore.sh` on seeds 1 and 2 side by side
gave `mem_clk` 151.08 and 153.02 MHz, `core_clk` 103.58 and 119.39 MHz and
`capture_clk` above 350 MHz. The worst paths were the trainer state register
on seed 1 (6 LUT levels, 4.55 ns of routing) and the read-side flush compare
of `write_data_fifo` on seed 2 (7 levels, 4.62 ns of routing). The frame
store misses 167 MHz after three attempts, and the README lists it.

## Memory test and training choice (release 1.2)

The memory test (`memory_test`), the extended training port and the lane and
bit marks of the trainer were timed with `flow/ooc_fstore.sh` on seeds 1 and
2, run side by side, after each change. The first column is the frame store
of ee63bb6 (release 1.1) in the same session, which gives the recorded
152.70 / 151.72 MHz again.

| Step | Worst `mem_clk` path (from, to) | `mem_clk` s1 / s2 (MHz) |
|---|---|---|
| ee63bb6 | as recorded above | 152.70 / 151.72 |
| test and marks as first written | `memory_test` index through shifts and subtractions (carry chains) into `access_word` | 119.46 / 120.19 |
| walking bits and addresses from shift registers | trainer `lane_best` to `window_short`, 6 LUT levels; trainer `state` to `target` CE | 139.68 / 146.33 |
| `window_short` from per-lane flags | `memory_test` last-index compare into `step`; controller `write_beat_next` through the pattern mux into the per-edge training word registers | 147.02 / 150.63 |
| test word by an XOR into the pattern term, last index registered | trainer `anything_marked` (108-input OR), 6 LUT levels; trainer `return_state` CE | 150.90 / 143.23 |
| mark flags per lane first | `write_desc_fifo` `discard_step` to `ram_ready` (rtl/common); trainer `moving_groups` to `return_state` CE | 144.95 / 153.78 |

The last row is the RTL of 5ca13e9. Its worst paths
are the crossing FIFO's flush logic, which the change does not touch, and
the trainer's `return_state` enable, whose callers are those of release 1.1:

    seed 1  clk-to-q  0.46  0.46 Source write_desc_fifo.discard_step_TRELLIS_FF_Q.Q
            setup     0.00  6.90 Source write_desc_fifo.ram_ready_TRELLIS_FF_Q.DI
            1.71 ns logic, 5.19 ns routing
    seed 2  clk-to-q  0.46  0.46 Source trainer.moving_groups_TRELLIS_FF_Q_3.Q
            setup     0.00  6.50 Source trainer.return_state_TRELLIS_FF_Q_1.CE
            1.29 ns logic, 5.21 ns routing

| Resource | ee63bb6 | with the test |
|---|---|---|
| TRELLIS_COMB | 6,995 | 8,133 |
| TRELLIS_FF | 6,393 | 7,907 |
| DP16KD | 7 | 7 |

The 1,138 cells of logic and 1,514 flip-flops added are mostly the per-bit
compare and marks of the trainer (96 bits each of match, seen, ignore and
marked), the test's 96-bit word, read word and difference, and the two
snapshots (108 more bits of the capture report, 140 of the test report, each
held and sampled). `core_clk` stays above 100 MHz (119.1 / 118.1 on the last
row). The write data output still selects between the write FIFO word and one
pattern term, the read capture ring and the crossing FIFOs are unchanged, and
the write FIFO read enable (`beat_valid`) gains no load.

Not run: seeds 3 and 4, and the frame store in the whole design placed and
routed.

## DP16KD output registers (release 1.2)

The fourth attempt at 167 MHz on `mem_clk` used the output registers of the
block RAMs in the crossing FIFO and registered its remaining compares, and
then took on the next worst path of each run. Both seeds were run side by
side with `flow/ooc_fstore.sh` as committed, after each step. The before row
is the frame store of 356d209, which reaches less than the 144.95 / 153.78
MHz of 5ca13e9 recorded above, with the trainer state register as the worst
path of both seeds.

yosys 0.69 maps a registered read to DP16KD without its output register (its
block RAM library has no option for it), so `async_fifo` instantiates the
blocks: 36-bit simple dual port, `REGMODE_A` and `REGMODE_B` set to
`OUTREG`, and the address and output registers enabled in every cycle. The
synthesized netlist of the frame store holds seven DP16KD, all from this
instance and all with `OUTREG`. The output register takes the place of the
fabric `fetched` register, which goes, and the output buffer grows from two
entries to three, so a word reaches `rd_data` in as many read cycles as
before. FIFOs of 16 entries or fewer keep distributed RAM with the same
stages in fabric.

| Step | Commit | Change | Worst `mem_clk` path, seed 1 / seed 2 | `mem_clk` s1 / s2 (MHz) |
|---|---|---|---|---|
| before | 356d209 | | trainer `state` to `state` LSR, 6 LUT levels, on both | 137.87 / 143.86 |
| 1 | 12ee9fb | block RAM output registers in place of `fetched` | `report.pending` to `report.pending` LSR, 2 levels, 5.32 ns routing / trainer `state` to `state` LSR | 152.51 / 145.01 |
| 2 | 5b760e6 | read-side compares (flush step, `ram_ready`) and write-side full compares registered, selected by the last advance or push | trainer `state` to `state` LSR on both | 144.63 / 150.94 |
| 3 | b1c69e3 | trainer state register loads zero when no bit is set, so no bit needs an enable; `capture_report` acknowledge compare registered | controller `write_start` to `pattern_term`, 6 levels / `memory_test` `state` to `step` LSR, 7 levels | 143.06 / 154.08 |
| 4 | 001e09e | pattern term from a registered beat; memory test step from registered end flags | controller idle logic to trainer `idle_count` LSR / trainer `state` to `state` LSR | 144.13 / 147.95 |
| 5 | d1c69c7 | trainer idle wait counts a registered copy of the controller's idle flag | `request_fifo.rd_flush` to `write_data_fifo` RAM address / the same flush through `rd_empty` and the controller's pop into `slot1` | 140.41 / 147.62 |
| 6 | 33cec88 | FIFO `room` and `rd_empty` registered with the flush folded in | trainer `some_bit_lost` to `bit_ignore` LSR, 3 levels / trainer `state` to `scan_compare` LSR, 5 levels | 142.21 / 143.47 |

`mem_clk` misses 167 MHz on both seeds. The last row's worst paths are
routing, not logic:

    seed 1  clk-to-q  0.46  0.46 Source trainer.some_bit_lost_TRELLIS_FF_Q.Q
            routing   1.99  4.24 Net trainer.second_taps_LUT4_D_Z[2] (65,56) -> (42,61)
            setup     0.36  7.03 Source trainer.bit_ignore_TRELLIS_FF_Q_7.LSR
            1.44 ns logic, 5.59 ns routing
    seed 2  clk-to-q  0.46  0.46 Source trainer.state_TRELLIS_FF_Q_44.Q
            setup     0.36  6.97 Source trainer.scan_compare_TRELLIS_FF_Q.LSR
            1.86 ns logic, 5.11 ns routing

Each step removed the path it was aimed at, and no crossing FIFO path is
worst after step 6. The figures move by up to 14 MHz from step to step on
paths that the step did not touch, so they show placement as much as logic.
Seed 2 ends 0.39 MHz below its figure before, and seed 1 4.34 MHz above it.
The best pair at one netlist is 152.51 / 145.01 MHz (step 1). Out of context
the paths at the end are 3 to 5 LUT levels with 5 ns or more of routing,
against 6.0 ns for the whole period, so 167 MHz needs the trainer and
controller logic placed closer rather than more register stages.

In step 5 the worst path on both seeds started at one `rd_flush` register,
which synthesis shares between the three FIFOs read in `mem_clk` because
they take the same `rd_rst`. The register then drives the read side of all
three across the die.

The block RAM change keeps every figure of `tb/unit/fstore/run.sh --quick`
line for line (write FIFO high-water 160 of 512 words, longest write wait
515 cycles, smallest deadline slack 4.32 us), at 356d209 and at 12ee9fb and
001e09e. Registering the full compares (step 2) makes `wr_level` and
`wr_full` see a read one write cycle later, which only delays free space. It
is written into the specification (Crossing FIFOs) with the callers' use of
both. Every other change keeps the value and cycle of its decisions, apart
from the capture and memory test reports and the test's idle wait, which see
an acknowledge or the idle flag one `mem_clk` cycle later.

| Resource | 356d209 | 33cec88 |
|---|---|---|
| TRELLIS_COMB | 8,147 | 8,477 |
| TRELLIS_FF | 7,965 | 8,163 |
| DP16KD | 7 | 7 |

`core_clk` stays between 105.05 and 123.23 MHz against 100 on every run,
and `capture_clk` above 418 MHz.

### Checks

| Check | Result |
|---|---|
| `tb/unit/cdc/run.sh` | 153 passed, 0 failed, at 12ee9fb, 5b760e6 (seeds 1 and 7) and 33cec88 |
| `tb/unit/fstore/run.sh --quick` | 9 passed, 0 failed, at 12ee9fb and 001e09e |
| `make lint` | pass at 33cec88 |
| top-level cases memtest_pass, memtest_stuck0, memtest_reset_mem, memtest_reset_core, capture_snapshot, reset_src, reset_core, reset_mem, reset_pnl, reset_watchdog, core_reset_mid_write, mode1_drift, mode3_drift, loss_sync_stop, mode3_lock_relock | 15 passed, 0 failed, at d1c69c7 |

The planted faults M10 and M11 follow the rewritten load condition of
`capture_report` and were not run. Seeds 3 and 4, the capture unit testbench,
`tb/unit/fstore/run.sh --full`, the netlist smoke test and place and route
of the whole design were not run with these changes. The output register of
the DOA half in the 36-bit mode is set by `REGMODE_A` as well, and both
halves run in every cycle, so the result does not depend on which port's
settings the block applies there. This was read from the nextpnr timing
model and the project's block RAM model, not checked on a device.
