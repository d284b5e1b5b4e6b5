# CI time after release 1.2

The release run of 8aebcec took 1,256 s of targets in CI against an aim of
1,200 s. The planted faults were the longest lane (1,256 s) and the
top-level cases the next (952 s). This record finds where the planted-fault
lane spends its time and what changed, with every row caught by the same
check as before.

## Where the time went

`make mutants` ran alone at the parent commit bd3de7e and its logs in
`build/mutants` were read row by row. Every one of the 22 runnable rows was
caught by its first cases or first unit testbench, so no row reached the
whole top-level suite. The time of a row went to three places.

| Cause | Rows | Figures at bd3de7e |
|---|---|---|
| With `--fail-fast` a failing case let the cases beside it run to their end, and every case ran to its own end after its first failure | M6, M7, M16, M23, M25, M26 | M16: `power_commit` failed after 125 s, the row ended when `lvds_trim` did, after 450 s. M7: `memtest_stuck0` failed after 76 s, `reset_mem` ran 169 s |
| The mode detector bench failed, and the 18 source timings ran after it all the same | M3, M13, M21, M24 | 69 to 136 s of timings in rows of 305 to 381 s |
| Every row built the top-level testbench from nothing | 14 rows with first cases | 32 to 89 s of build a row, about 380 s of compiler time, of which the testbench's own files, the Verilator runtime and the SDRAM models are the same in every row |

The mode detector rows also started last in table order, so the longest rows
ended the lane. The top-level run did its model self-test (50 s) before the
build and the cases, one after the other.

## Changes

- `tb/run_sim.sh --fail-fast` ends each case at its first failure
  (`tb_top --first-failure-ends`) and stops the cases that are running when
  one fails. The stopped cases are reported as failed, as the cases not
  started already were.
- `tb/unit/source/run.sh --fail-fast` runs no source timing after a mode
  detector failure. The planted faults of `mode_detect.v` use it.
- The rows of `mode_detect.v` start first. The verdicts keep table order.
- The mode detector bench may run 900 s before its time-out ends it,
  instead of 300 s (see below).
- Every Verilator build of a planted-fault run goes through one object cache
  (`tb/objcache.py` as Verilator's `OBJCACHE` prefix), which reuses an object
  only for the same compiler, options and preprocessed source. The cache
  starts empty in every run. For this to hit, `tb/run_sim.sh` names the
  Verilog sources relative to the tree, so that copies of the tree generate
  the same C++.
- `tb/run_sim.sh` runs the model self-test beside the build and the cases
  and counts it at the end.

A missed fault still runs every check of the list, because nothing fails
and nothing is stopped. A caught fault is caught by the same check as
before, which the table below shows row by row.

## Results

Both runs were made in this worktree with `time nice make mutants`, one at a
time, on a machine shared with other work. The load average was 16 to 22
during the first run and 25 to 35 during the second, so the wall times are
not comparable. The compiler and simulator time is.

| Figure | bd3de7e | after |
|---|---|---|
| wall | 832 s | 1,214 s |
| user + system time | 8,355 s | 4,471 s |
| rows caught | 22 of 22 | 22 of 22, each by the same check |
| object cache | none | 684 of 909 compiles reused |

`time nice make sim` ran in the same way, all 79 cases and the model
self-test passing in both runs. The self-test now runs beside the build and
the cases. In the second run the testbench objects were up to date from an
earlier build, so its build took no time, and the figure that carries over
to a clean checkout is the self-test's 50 s taken off the serial start.

| Figure | bd3de7e | after |
|---|---|---|
| wall | 1,322 s | 1,268 s |
| before the first case | 105 s (self-test 50 s, model frames 2 s, build 51 s) | 7 s (self-test beside, build up to date) |
| cases | 1,217 s | 1,261 s |
| user + system time | 7,865 s | 7,699 s, without a build |

Under the higher load the stopping shows in the rows themselves: M7 took
156 s against 251 s, M16 372 s against 494 s, M23 154 s against 258 s and M26
135 s against 164 s, while rows without a change to their run (M15, M19,
M20) took 1.6 to 3.7 times longer than at bd3de7e. In M16 `power_commit`
failed first and stopped `lvds_trim` and `panel_timing_commit`; in M7
`memtest_stuck0` ended at its first failure and stopped the other two.

Under that load the mode detector bench of M3 and of M21 ran into its 300 s
time-out (exit 124), against 146 s and 154 s at bd3de7e, before it printed a
result, so those two rows were caught by the time-out rather than by a failed
check. The limit only ends a hang, and it is now 900 s. Run again with
`MUTANTS_WORK=build/mutants_rerun python3 scripts/mutants.py run --only M3
M21` (383 s of wall), the bench ran 241 s and 233 s and printed 25 and 38
FAIL lines, so both rows are caught by their checks again.

## Release 1.3 on an idle machine

A clean clone of the release commit 0e32b46 ran `.ci/run` with an empty
HOME at 14:09 to 14:31 UTC on an otherwise idle machine of 15 cores (no
other run of the project beside it): 9 targets passed, 0 failed, in 1,290 s
of wall time with the package step.

| Lane | Targets and seconds |
|---|---|
| first | lint 9, xcheck-build 0, pins 0, model-test 42, unit 1,130, synth 96, pack 9 (1,286 s) |
| second | sim 1,035 (103 cases and the selftest; cases 1,001 s) |
| third | mutants 1,160 (37 of 37 rows caught, 0 not plantable) |

The unit testbenches are now the longest lane, 274 s longer than at c0f4a3c
(856 s, with seven full-length runs beside it). The source group inside
them (mode detector 246 s, the 20 source timings 264 s, the 29 table cases
388 s) builds the source input with the DELAYG model, whose 51 delayed
inputs made the timing bench about 3.5 times slower in a single run. The
run is 90 s over the aim of 20 minutes (README, known issue 13).

## Release 1.3.2 on an idle machine

A clean clone of 51fa140, whose tests are those of release 1.3.2, ran
`.ci/run` with an empty HOME from 15:47 to 16:12 UTC on 2026-12-25 on an
otherwise idle machine of 15 cores: 9 targets passed, 0 failed, in 1,496 s
of wall time with the package step.

| Lane | Targets and seconds |
|---|---|
| first | lint 9, xcheck-build 1, pins 0, model-test 52, unit 1,311, synth 111, pack 9 |
| second | sim 1,194 (107 cases and the selftest; cases 1,153 s) |
| third | mutants 1,365 (37 of 37 rows caught) |

Against 1.3.1 (a935c8c, 1,454 s) the top-level lane has one case more
(`mode3_slow_clock_change`) and the unit lane the rate bench of the source
watchdog. The run is 296 s over the aim of 20 minutes (README, known
issue 13).
