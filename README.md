# tattler-scaler

Production FPGA image of a text-aware monitor scaler on an LFE5U-85F (speed
grade 7, CABGA554). It takes 1080p60, 720p60 and 1600x900 at 60 Hz (VESA DMT
reduced blanking, and the CVT reduced-blanking variant) from a video receiver,
stores every frame with its tile map in a triple-buffered 96-bit SDR SDRAM frame
store, and scales the newest complete frame to a 2560x1440 panel on four 7:1
LVDS links. A tile classifier marks each 8x8 source tile as line art or natural
image. Line art goes through a rule network and everything else through a
directional interpolator, and the two are blended per pixel from the tile map.
The host can load a table of 16 further source timings, each shown in its
own window of the panel with a border color, and a source of a timing in no
entry is measured and reported once to the host as unsupported. For board
bring-up the image draws test patterns on the panel without a source and
runs a host-started test of the SDRAM bus that reports its faults pin by pin
(Scaler interface, section Bring-up procedure).

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | the design in Verilog, top level `rtl/top/scaler_top.v` |
| `tb/top/` | Verilator top-level testbench with SDRAM and panel receiver models (`tb/models/`) |
| `tb/unit/` | unit testbenches of the lanes, the core, the buffer manager, the tile maps, the frame store, the clock-domain crossings, the classifier, the mode detector and the host port |
| `model/` | bit-exact Python and NumPy model and the frame generator |
| `formal/` | Murphi models of the buffer exchange, the line-fetch pipeline and the panel timing commit |
| `constraints/` | production LPF |
| `flow/` | synthesis, place and route and report scripts |
| `scripts/` | pin and flow checks, planted-fault runner, test driver |
| `doc/` | specification, interface, microarchitecture, pin plan, clocks, budgets, design review |
| `runs/` | records of the runs that decided something |
| `tests/` | model tests, scene descriptions and seeds (`tests/cases/`), planted-fault table |

## Build and test

The test command, which CI runs on a clean checkout:

    make test

It runs each of the following as its own make target, in three lanes side
by side (the top-level testbench alone, the planted faults alone at a lower
priority, and the rest in order): Verilator lint with
`-Wall` of both geometries (`lint`), the Icarus Verilog build of the
four-state bench, which is not run (`xcheck-build`), the pin check against the Trellis
database (`pins`), the model tests (`model-test`), the lane, frame-store,
crossing, classifier, mode detector, core, buffer manager, tile map and host port unit testbenches, in two groups side by side (`unit`), the top-level testbench at
the CI geometry (`sim`), Yosys `synth_ecp5` of the production design
(`synth`), `nextpnr-ecp5 --pack-only` with the production constraints
(`pack`) and the planted-fault check (`mutants`). It ends with a line
`N passed, N failed` over those targets and fails if any target fails. It
needs yosys, nextpnr-ecp5, ecppack, Verilator, Icarus Verilog and Python 3
with NumPy and pytest; `.ci/run` installs the Python packages.

| Target | Runs |
|---|---|
| `make model` | the Murphi models, outside CI (needs Debian's `rumur`) |
| `make full` | every full-size result, about two hours: synthesis and utilization per unit, place and route on four seeds with the SDRAM pin registers placed first (`flow/place_near_pins.py`), setup timing, hold from the routed SDF, the clock crossings, the ODDR71B parallel inputs and the DQ capture routes on every seed, the placement picture, floorplan tables and bitstream of seed 1, the out-of-context units (`scaler_core`, `tile_classifier`, the rule lane and the interpolator behind the block select of lane 3, `host_port`, the frame store, `panel_out` and `src_input`, seeds 1 and 2, each clock a third above its frequency), line coverage, the netlist smoke test in modes 1 and 3 and in a table entry loaded over SPI, and both planted netlist faults, the four-state run, the twenty-eight full-length production-geometry runs (all three modes, the unsupported sources, the test patterns, the memory test, five listed timings and two switches to listed timings) and the two SDRAM round trips (`flow/full_runs.sh`) and the frame store at 1080p line length; wall times and the exit of each stage in `build/full/stages.tsv` |
| `bash tb/unit/capture/run.sh` | the read capture path alone at four round trips, a drift, a narrow lane and the fixed setting (about 12 minutes) |
| `bash tb/run_sim.sh --coverage` | line coverage of the top-level testbench, fails under 90% |
| `bash tb/run_xcheck.sh` | four-state Icarus run through SDRAM initialization, training and the first tracking run (about 4 minutes); `--build-only` compiles the bench, as `make xcheck-build` does in CI |
| `bash tb/run_netlist.sh` | smoke test of the synthesized netlist in modes 1 and 3 and in table entry 15 loaded over SPI (`tests/cases/entries/netlist_table.json`); `--fault data` or `--fault stuck` plants a fault in a copy of the netlist and passes only if all three smoke cases fail on it (`runs/netlist_fault.md`) |
| `bash flow/hold_probe/run.sh` | the hold analysis of nextpnr-ecp5 on three small designs |

`build/` holds every generated file and is not committed.

## Status

The main line holds the function of release 1.3, source modes set by the
host, at commit c0f4a3c (8f10956 after it shares the testbench's ERROR
event log between the table and unsupported-source cases, which pass again,
and changes no RTL). The host loads and commits a table of 16 source
timings (registers 0x0090 to 0x009F, SOURCE_MODE 0x000F, ERROR bit 11,
VERSION 0x0103; Scaler interface, section Source timing table), a source
that matches an entry is decided at its frame end beside the three built-in
modes, and every mode is scaled through one run-time path (positions in
1/65536 of a pixel, any step below one, an output window with a border
color, the buffer taken eight lines before the window). The built-in modes
give the output of release 1.2 bit for bit. Release 1.3 has not had its
closure or its release run: the place and route below is a trial on two
seeds of an earlier integration commit and misses `core_clk`, and hold,
crossings, coverage, the netlist smoke test and the four-state run of
`make full` have not been run on this RTL. Everything was run with the
installed tools; nothing was run on hardware.

| Item | Result | Commit |
|---|---|---|
| CI (`.ci/run`, clean clone, empty HOME) | 9 targets passed, 0 failed, in 1,626 s of targets (27 min 10 s with the package step) with seven full-length runs beside it on the machine: 103 top-level cases and the selftest, 37 of 37 runnable planted faults caught (longest lane), cases 1,276 s, unit testbenches 856 s; not timed on an idle machine (known issue 13) | c0f4a3c |
| Model (`make model-test`, 268 tests) | the release 1.2 frames of every scene and built-in mode (72 frames, source, map, output and both paths) recomputed and compared by SHA-256 with those of the model of 8aebcec (`scripts/release12_frames.py`): all equal; positions checked against exact fractions, the interpolator, rule cuts and blend weights at all sixteen phases, partial tile columns, window and border; the host reference (`model/table.py`) accepts 17 listed timings in both fits and refuses a 75 Hz source, an 85 MHz clock, a 2048-pixel line and a downscale | 4200b8b |
| Top-level cases at the CI geometry | 103 of 103 pass: the 79 of release 1.2 unchanged, the selftest and 23 table cases (`runs/table_cases.md`), among them a centred window with border, a top border (first pixel 1.215 source frames after the source's, 2.216 with a take at the frame start), a step of 0.8, a width of 90, a 50 Hz source, entries sharing mode 3's totals or its line, two packings on one total, switches between listed timings and from mode 1 (relock within three stable frames), a commit of the locked entry (one ERROR bit 3, relock 1.41 source frames) and of other entries (no ERROR bit), each refusal reason and STATUS and SOURCE_MODE | c0f4a3c |
| Unit testbenches (`make unit`) | lanes 2,613,713 checks (the built-in steps and seven others, every offset, delta and shift); core 10 cases pixel-exact against the model (windows, borders, take line, shift 4, width 2 mod 4, stale generations); buffer manager 8 cases; classifier 6 runs with partial tile columns, 1366x768 and 1920x1200; tile maps every one of 36,864 entries of each map; frame store 9 quick checks with 683-pair lines; host port 119,059 checks at both ranges; mode detector 413 + 413 + 22 checks, 20 source timings and the table bench of 29 cases (599 checks: the listed timings, the collisions with mode 3, generations, a commit of the locked entry, a switch) | c0f4a3c |
| Full-length runs at production geometry (`runs/full_length.md`) | 4 of 7 table runs ended, all passing bit-exact with 6 new source frames each, no underflow or FIFO overflow: 1920x1200 reduced blanking (latency 1.015 / 1.022 source frames, busiest line 976 of 1417 `mem_clk` cycles and write FIFO 162 of 512 against the specification's 1020 and 173), 1280x1024, 1366x768 and 1600x1200 reduced blanking (busiest lines 1048 to 1072 cycles); 720p50 and both switches had not ended, without a failure up to 142 to 149 ms simulated | afe0c66 |
| Utilization (`flow/unit_utilisation.py`) | 50,046 LUT4 equivalents against the estimated 53,000 (43,685 at release 1.2): `scaler_core` 29,238, frame store 11,133, `src_input` 3,343 (estimate 1,500), `panel_out` 2,486, `host_port` 2,100 (estimate 1,500), `tile_classifier` 1,262; packed 56,057 TRELLIS_COMB and 45,043 TRELLIS_FF, 103 DP16KD (97 at release 1.2), 65 MULT18X18D | 5a803ff |
| Out of context, seeds 1 and 2 | `scaler_core` 103.06 / 109.47 MHz against 100 (`runs/ooc_core_r13.md`); rule lane and interpolator behind the lane 3 select 176.87 and 155.91 (seed 1); `tile_classifier` 104.30 / 103.20 and `tilemap_store` 159.59 / 161.52 (`runs/classifier_map_write_1.3.md`); `src_input` 122.58 / 120.16 on `src_clk` against 110 and 127.53 / 152.37 on `core_clk`; `host_port` 126.25 / 115.30 against 100; frame store 146.80 / 153.56 on `mem_clk` against 167, not met (known issue 2) | 3f42cad, 56c641d, 6a77dd0, aacb89a |
| Place and route trial, seeds 1 and 2, production LPF | `core_clk` 72.47 and 74.17 MHz against 75, not met (the buffer manager's frame-end check reads the entry's height and generation through 14 LUT levels into the buffer descriptors); `mem_clk` 126.74 and 125.69, `src_clk` 112.20 and 105.60, `pnl_clk` 107.03 and 117.47, `capture_clk` 242.25 and 197.08 MHz | RTL of 71f7e6a |

Release 1.2 is commit 8aebcec. `make full` ran on a clean clone of it with
an empty build folder and an empty HOME in 9,131 s, every stage passing but the frame store out of context (`runs/release_1.2.md`);
the commits after it change documents and run records only. A clean clone of
8aebcec with an empty HOME ran `.ci/run` on an otherwise idle machine before
the release run: 8 targets passed, 0 failed, in 1,256 s of targets (1,260 s
with the package step), the 79 top-level cases and the model self-test
passing and 22 of 22 runnable planted faults caught. Everything was run with
the installed tools; nothing was run on hardware.

| Item | Result (release run of 8aebcec) |
|---|---|
| Place and route, four seeds | every seed meets every clock: `mem_clk` 134.1, 145.4, 141.9 and 140.9 MHz (slack 0.54 ns at worst), `core_clk` 88.1, 84.3, 88.0 and 78.2 MHz, `src_clk` at least 104.5 MHz against 82.5, `pnl_clk` at least 107.0, `capture_clk` at least 209.0 |
| Hold, crossings, serializer inputs, DQ routes, every seed | hold 0 violations over 54,142 register pairs, worst +0.228 ns; crossings pass (54 structures, 532 first stages, 0 unsynchronized, worst 6.03 ns); ODDR71B inputs at most 6.02 ns against 15.67; DQ lane spread 0.441 ns; bitstream packs from seed 1 |
| Utilization | 48,956 TRELLIS_COMB, 37,257 TRELLIS_FF, 97 DP16KD, 65 MULT18X18D; 43,685 LUT4 equivalents against the estimated 53,000 (39,772 at release 1.1) |
| Out of context, seeds 1 and 2 | `scaler_core` 114.5 / 102.4, `tile_classifier` 103.7 / 103.7, rule lane 184.0 / 180.6, interpolator 152.6 / 156.8, `host_port` 119.9 / 113.7 MHz against 100; `panel_out` 130.7 / 122.1 MHz on `pnl_clk` against 80; `src_input` 115.5 / 115.7 MHz on `src_clk` against 110; frame store 153.8 / 148.9 MHz on `mem_clk` against 167, not met after four attempts (known issue 2) |
| Constraints | `git diff b824d77 8aebcec -- constraints/` changes only the source clock, 74.25 to 82.5 MHz; every pin site and bank of release 1.0 stands |
| Timing budgets (Timing budgets) | SDRAM address and command and write data close as at release 1.1 (output registers in the I/O cells); read capture closes with the routed lane spread of 0.441 ns; the receiver input closes at 74.25, 54 and 48.875 MHz and misses setup by 0.47 ns at 82.5 MHz with assumed receiver figures (known issue 26); LVDS skew with the trim misses by 0.065 ns (known issue 4); SPI closes |
| Full-length runs | 21 of 21 plain runs pass bit-exact with every frame number checked: the sixteen of release 1.1 again (latency at most 2.008 source frames with 60 Hz sources, 2.004 for the reduced-blanking 1600x900 source; black 17.01 ms after a loss, relock 1.751 to 1.818 stable source frames), 1366x768 then 1080p and 1600x1200 reduced blanking then 1600x900 (one ERROR bit 9 event each and no other bit, relock 1.713 and 0.776), every pattern bit-exact at 2560x1440 with the trim words right on all 20 pairs, the memory test passing on a good board and reporting DQ 37 stuck at 0; the fast and slow SDRAM round trips pass with trained capture (phase 22 and 46, read latency 13) |
| CI-geometry checks | line coverage 97.8% over 79 cases (all pass); netlist smoke test passes in modes 1 and 3 and both planted netlist faults fail both cases; four-state run 0 unknown to 418.8 us; frame store at 1080p line length 9 checks pass |

Release 1.2 adds to release 1.1 the sources of another size, the panel test
patterns, the SDRAM memory test with the training choice, VERSION 0x0102
and the bring-up procedure (Scaler interface, section Bring-up procedure).
Its closure added a register stage on the pixel bus into the frame store
and the buffer manager, put the crossing FIFOs on the DP16KD output
registers, registered the mode detector's compares and several controller
and trainer terms, and placed the SDRAM output stages part of the way
towards the controller (`runs/timing_closure.md`, section Closing release
1.2 on four seeds). The table below holds the figures of the separate runs
made before the release run, each with its commit.

| Item | Result | Commit |
|---|---|---|
| Sources of another size | mode detector with search, candidate and lock states: a blanking line in a mode window makes a candidate, the first two active lines that match exactly lock it, the candidate's code travels with its frame, a loss only for a lock that has completed a frame, an unsupported state (STATUS bit 14, ERROR bit 9 once per change of the source) and the measurements LINE_CLOCKS, LINE_ACTIVE, FRAME_TOTAL and FRAME_LINES; watchdog lock after four equal samples; mode windows checked at elaboration (fails yosys, Verilator and Icarus on overlapping parameters); `src_clk` constrained at 82.5 MHz | 4ff034a, 3a6b1e8 |
| Mode detector unit testbench at production parameters (`tb/unit/source`) | 18 timings as the receiver sends them pass (the three modes, both 1600x900 variants and CVT normal blanking, 1080p30 as pairs shown as mode 1; 1366x768, 1360x768, 1280x960, 1280x1024, 1440x900 and 1680x1050 with both blankings, 1600x1200 DMT and reduced blanking, 1920x1080 CVT reduced blanking and 800x600 each unsupported with exactly one event between the third and fourth VS); fails on a planted one-frame unsupported rule | 10243e7 |
| Unsupported sources at the CI geometry | `unsupported_blanking_in_window`, `unsupported_active_over_limit` (one ERROR bit 9 event, no bit 3 or 5, STATUS and the four measurements read over SPI), `unsupported_clock_stop` (two events, measurements 0 while stopped), `unsupported_from_mode3` (one loss, one unsupported event, relock 1.70 source frames) and `unsupported_same_total` (relock 2.09, was 3.09 before 3a6b1e8) pass; all five fail on the RTL of release 1.1 | a0f916d |
| Panel test patterns | generator after the output FIFOs on `pnl_clk` (fill, bars, ramp, trim, link identification, border and grid), selection and fill in the committed panel set, model `model/patterns.py` (30 model tests). Six cases pass: every pattern bit-exact with no source and the core and mem domains held in reset, changes checked frame by frame, trim words on all 20 pairs (6,912 active words each), six receivers with two links swapped each fail the identification check, on and off with a source running without underflow, no OSD or color table on a pattern | 722ba7a, 82b61aa |
| SDRAM memory test | data bus test (36 words) and address test (24 single-bit addresses) through the training port, 23.5 to 24.1 us at 125 MHz plus a training of 140.6 us; training chooses from the lanes and bits that pass and marks the rest (CAPTURE_LANE_FAIL, CAPTURE_BIT_FAIL). Twelve cases pass: a fault-free test across an output frame start with tracking disarmed, DQ 37 stuck at 0 and at 1, DQ 55 and 56 shorted, A12, A2 and BA1 open at one device, device 1 absent, each reported exactly; a `mem_clk` and a `core_clk` reset in mid-test with an access in the first cycle after each; a second request refused; a request during training | ced9735, 983f20a |
| Frame store out of context with the memory test | 144.95 / 153.78 MHz on `mem_clk` (seeds 1 and 2) against 167, and 152.70 / 151.72 for release 1.1 with the same script in the same session; the worst paths are the crossing FIFO's flush logic (seed 1) and the trainer's state enable (seed 2), not the new logic (`runs/ooc_fstore.md`) | 149bacc |
| Panel output and source input out of context (`runs/ooc_units.md`) | `src_input` 123.95 / 114.60 MHz on `src_clk` against 110 after the mode detector's compares were registered (84.32 / 92.26 before), 154.20 / 144.68 on `core_clk` against 100; `panel_out` 122.20 / 123.29 MHz on `pnl_clk` against 80, 154.87 / 156.59 on `core_clk`, 144.28 / 142.05 on `osc_sys` against 33.33 (seeds 1 and 2) | c7912ab |
| Frame store out of context, fourth attempt | 142.21 / 143.47 MHz on `mem_clk` (seeds 1 and 2) against 167, from 137.87 / 143.86 at 356d209; the crossing FIFO block RAMs use the DP16KD output registers and its flush and full compares are registered, and the worst paths are now trainer resets with 5 ns or more of routing; best pair 152.51 / 145.01 at 12ee9fb (`runs/ooc_fstore.md`) | 33cec88 |
| Place and route of the merged design, four seeds (`runs/pnr_release12_function.md`) | seeds 2 and 3 meet every clock; seed 1 misses `mem_clk` at 124.9 MHz (the memory test word in the `dq_out` path) and seed 4 at 121.4 MHz, so the committed seed missed; closed for the release in `runs/timing_closure.md`. `core_clk` 86.3, 91.6, 86.2, 75.1 and `src_clk` 92.6, 92.9, 91.8, 90.0 MHz against 82.5. Hold 0 violations over 53,308 pairs, crossings pass (54 structures), ODDR71B inputs at most 6.03 ns, DQ spread 0.441 ns on every seed; 42,000 LUT4 equivalents | RTL of b5e0cea |
| Place and route, one seed each (not the merged design) | sources branch: `src_clk` 96.4 MHz against 82.5 on seed 1; patterns branch: `pnl_clk` 114.8, `core_clk` 95.5, `mem_clk` 143.7 MHz on seed 1, crossings pass (51 structures), ODDR71B inputs at most 6.25 ns | 4ff034a, 8cb124e |
| Utilization growth (LUT4 equivalents, `flow/unit_utilisation.py`) | `src_input` 747 to 1,036, `panel_out` 1,627 to 2,224, frame store about 1,140 logic cells and 1,510 flip-flops more; packed whole design 46,177 TRELLIS_COMB and 36,201 TRELLIS_FF on the memory test branch | 4ff034a, 8829c17, ced9735 |
| Full-length runs at production geometry (`runs/full_length.md`) | 11 of 11 pass: 1366x768 as pairs then 1080p and 1600x1200 reduced blanking then 1600x900 (one ERROR bit 9 event, every other bit 0, relock 1.713 and 0.776 source frames, frames bit-exact after), every pattern bit-exact in one 2560x1440 frame with the trim words on all 20 pairs, the memory test passing on a good board with 10 new frames bit-exact after it and reporting DQ 37 stuck at 0 exactly, and the six loss runs of the three modes (black 17.01 ms, relock 1.751 to 1.818 source frames, within 0.001 of release 1.1) | RTL of 3a3d2c4 |
| Left from release 1.1 | `link_trim` takes its set through `commit_receiver`; the netlist smoke test checks the frame number of every panel frame in modes 1 and 3, and both planted netlist faults fail both cases again; every case checks that no read word past a line's end reaches the core (0 of 35,765 line requests) | 6499638 |
| Planted faults | rows M20 to M26 drawn in the watchdog lock, the candidate lock, buffer rule 1 with the dropped flag, the pattern generator, the unsupported total change, the training choice and the memory test compare; all seven caught (`scripts/mutants.py run --only`; M22 by `unsupported_same_total`, now its first case) | fab451a, 361b321 |

The rest of this section is the record of release 1.1.

Release 1.1 is commit b824d77. `make full` ran on a clean clone of it with an
empty build folder and an empty HOME in 7,363 s (`runs/release_1.1.md`); the
commits after it change documents and run records only. Everything was run
with the installed tools; nothing was run on hardware.

| Item | Result (release run of b824d77) |
|---|---|
| Place and route, four seeds | seeds 1, 2 and 3 meet every clock (`core_clk` 91.4, 89.5, 83.5 MHz, `mem_clk` 128.1, 132.2, 130.3 MHz); seed 4 misses `core_clk` at 68.1 and `mem_clk` at 112.2 MHz (known issue 1). The committed seed and two others meet the rule |
| Hold, crossings, serializer inputs, DQ routes, every seed | hold 0 violations over 49,118 register pairs, worst +0.228 ns; crossings pass (51 structures, 0 unsynchronized, worst 5.66 ns); ODDR71B inputs at most 7.33 ns against 15.67; DQ lane spread 0.441 ns; bitstream packs from seed 1 |
| Utilization | 44,947 TRELLIS_COMB, 34,636 TRELLIS_FF, 97 DP16KD, 65 MULT18X18D; 39,772 LUT4 equivalents against the estimated 53,000 |
| Out of context | `scaler_core` 114.5 / 102.4, `tile_classifier` 103.7 / 103.7, rule lane behind the block select 184.0 / 180.6, interpolator 152.6 / 156.8, `host_port` 132.3 / 145.4 MHz against 100; frame store 152.7 / 151.7 MHz on `mem_clk` against 167, not met (known issue 2) |
| Full-length runs | 16 of 16 plain runs of all three modes and both SDRAM round trips pass bit-exact; latency at most 2.008 source frames with 60 Hz sources (2.004 for the reduced-blanking 1600x900 source), black 17.0 ms after a loss, relock at most 1.826 stable source frames, no underflow or overflow |
| CI-geometry checks | line coverage 97.5% over 55 cases (all pass); netlist smoke test passes in modes 1 and 3; four-state run 0 unknown to 418.8 us; frame store at 1080p line length 9 checks pass (slack 4.22 us) |
| Constraints | `git diff 23ab3af b824d77 -- constraints/` is empty; every pin site and bank of release 1.0 stands |
| Design change in this release | the source watchdog takes a mode only after three equal synchronized samples, since the mode-3 code changes two bits at once (c73e8ef); `tb/unit/cdc` drives it through skewed synchronizers, 4,800 locks, and fails on the first-sample lock |

The table below holds the figures of the separate runs made before the
release run, each with its commit.

| Item | Result | Commit |
|---|---|---|
| Mode 3 in the RTL | mode detector with line totals matched within 32 clocks (CI 3), so the CVT reduced-blanking timing locks as mode 3 and CVT normal blanking matches no mode; pairs as at 1080p; classifier at 200 tiles per row with the 4-line last row; frame store at 400 words a line; lane group generator (`lane_groups`) and a per-lane block select (`lane_window`) in front of the rule network and the interpolator; no new pins or LPF sites | e805d5f |
| Growth of the changed units against release 1.0 (LUT4 equivalents, `flow/unit_utilisation.py`) | `scaler_core` 24,963 to 26,317 (+1,354, of which 1,284 the block select and 40 the group generator and mode-3 geometry), `src_input` 652 to 748, `tile_classifier` 1,216 to 1,227, `buffer_manager` 100 to 104; no EBR or multiplier added. The block select is 11% of the window and interpolator unit, more than the tenth that the requirements expected (known issue 2) | e805d5f |
| Whole design | 44,948 TRELLIS_COMB, 34,632 TRELLIS_FF, 97 DP16KD, 65 MULT18X18D, 212 TRELLIS_IO; 39,773 LUT4 equivalents against the estimated 53,000 | 730e35d |
| Place and route, four seeds | every clock met on all four seeds: `mem_clk` 127.3, 127.2, 128.3 and 133.3 MHz, `core_clk` 90.1, 83.2, 86.7 and 85.3 MHz, `capture_clk` at least 214.3, `pnl_clk` at least 83.4 MHz. The crossing FIFO's full flag is registered from Gray compares, the controller and trainer logic were restructured, the DQ release copies take their edge's copy (which removed release 1.0's seed-3 path) and the host register read is pipelined (`runs/timing_closure.md`). e805d5f, before the register read change, also met every clock on all four seeds (`core_clk` 80.4 MHz at worst) | RTL of 730e35d |
| Hold, crossings, serializer inputs and DQ routes, every seed | hold 0 violations over 49,110 register pairs, worst +0.228 ns; crossings pass with 51 structures and 501 first stages, none unsynchronized, worst routed delay 5.13 ns, Gray bits at most 1.63 ns; ODDR71B parallel inputs at most 7.93 ns against 15.67 ns; DQ lane spread 0.441 ns (limit 0.5); bitstream packs from seed 1 | RTL of 730e35d |
| Out-of-context units | lanes behind the block select at 100 MHz: rule lane 184.0 / 180.6 MHz, interpolator 152.6 / 156.8 MHz, `scaler_core` 102.5 / 109.5 MHz (8630c19, `runs/ooc_lanes.md`); frame store 151.1 / 153.0 MHz on `mem_clk` against 167 MHz, not met (f137be1, `runs/ooc_fstore.md`) | as named |
| Top-level testbench, CI geometry | 55 cases and the model self-test pass bit-exact (also at 730e35d in its CI run), among them 14 mode-3 cases (drift, lock and relock, loss by clock, syncs and VS, the three mode changes, both CVT timings, each domain reset), the exact reset-frame compare of every panel frame around a reset, `core_reset_mid_write`, `loss_with_latest_pending`, `link_relock_alignment`, `commit_pending`, `power_commit_pending` and `lvds_trim`; slowest case `capture_drift` 402 s on a loaded machine | adb1eb6 |
| Unit testbenches (`make unit`) | lanes 1,323,473 checks (552,960 through `lane_groups` and `lane_window` at steps 12, 8 and 10, both group parities, every odd phase), classifier 8 runs against the model including 1600x900 and 80x45, mode detector 476 checks at both geometries, frame store 9, crossings 152; 0 failures | adb1eb6 |
| Model tests (`make model-test`) | 122 passed, 51 of them for mode 3 (group generator, edges, row pattern, 4-line last tile row) | adb1eb6 |
| Classifier at 1600x900 | 99.92% of scored tiles over the scenes and 99.88% over the held-out seeds, every scene at 99.15% or more, every scored tile of the 4-line last row agreeing (`runs/classifier_bar.md`) | bebf6ac |
| Timing budgets (Timing budgets) | receiver input derived again at 54 and 48.875 MHz: setup and hold margins 2.7 / 1.2 ns and 3.7 / 1.2 ns with the receiver's figures assumed; LVDS skew with the settable trim misses by 0.065 ns (0.015 ns with a non-varying tap), against 0.32 ns at release 1.0 (`runs/lvds_trim.md`) | e805d5f |
| Murphi models (`make model`) | 15 passed, 0 failed; the panel timing commit model follows the new acknowledge rule (8,647 states) and its new fault variant `deliver_at_start` gives a counterexample | e805d5f |
| Full-length runs at production geometry | 16 of 16 pass bit-exact with every frame number checked: the nine plain runs of release 1.0 again and seven of mode 3 (ten or more output frames steady, a drop and a repeat, loss by clock and by syncs at the worst panel phase, the changes 1080p to 1600x900 and 1600x900 to 720p at output line 400, the CVT reduced-blanking timing). Mode 3: latency at most 1.044 source frames (2.004 in the reduced-blanking variant, whose source runs slower than the panel), bus 33.1% busy over a frame and 92.0% over the busiest line, write FIFO peak 104 of 512, black 17.0 ms after a loss, relock 1.82 stable source frames, a tracking run in every output frame; no underflow or overflow in any run (`runs/full_length.md`) | 75916bd |
| Line coverage, netlist smoke test, four-state run | line coverage 97.5% over 55 cases of all three modes, all passing (target 90%; 97.3% at 0e3a1b5 before the register read change); the smoke test passes on the synthesized netlist (8 panel frames compared, 4 of them new source frames, in mode 1 only) and fails on the planted inverted LVDS data bit (`tb/run_netlist.sh --fault data`; both planted faults at 875d1be, `runs/netlist_fault.md`); the four-state run shows 0 unknown on 153 control outputs and MISO to 418.8 us, through SDRAM initialization, training and the first tracking run | 783e174 (RTL of 730e35d) |
| Frame store at 1080p line length (`tb/unit/fstore/run.sh --full`) | 9 checks pass; bus 49.8% busy over a source frame and 92.6% over the busiest output line, write FIFO high-water 160 of 512 words, longest write wait 516 `mem_clk` cycles, smallest read deadline slack 4.22 us, the same as release 1.0 | 783e174 (RTL of 730e35d) |
| CI (`.ci/run` on a clean clone with an empty HOME) | 8 targets passed, 0 failed, in 970 s with four place and route seeds beside it (977 s at adb1eb6 with sixteen full-length runs); planted faults 15 of 15 runnable rows caught (M13 to M19 drawn this round in the mode detector, the lane group generator, the lane select and the trim loader; M1 deleted and M14, M17 and M18 equivalent, listed and not run). On an idle machine a clean clone of 2a05ffd ran in 403 s | 730e35d |

The rest of this section is the record of release 1.0.

Release 1.0 is commit 23ab3af. Its figures come from `make full` on a clean
clone of that commit with an empty build folder (`runs/release_1.0.md`),
and the RTL is that of 722b75a. Later commits change documents, run records
and test time guards, and baf8119 moves a per-tile test in
`flow/place_near_pins.py` out of its inner loop without changing which
flip-flops it picks (not routed again). Everything was run on this machine with the
installed tools; nothing was run on hardware.

| Item | Result | Commit |
|---|---|---|
| RTL of every unit at production width and geometry | written, no stubs: trained SDRAM read capture, refused host accesses with QUEUE_FREE and the reset-seen bit, panel and power timing committed as sets by handshake, power sequencer on the oscillator domain with per-PLL resets, classifier texture count, forwarded SDRAM clocks delayed by 36 taps, retimed crossing FIFO read side, registered write burst start and output release per byte lane in the SDRAM controller | 23ab3af |
| Verilator lint `-Wall`, both geometries | clean, with `-Wno-PROCASSINIT` (power-up register values are intended) and a waiver for reset nets used both ways in `scaler_top` | 23ab3af |
| Pin plan | 232 of 259 pins, 16 LVDS data pairs on A pads of banks 2 and 7, 4 emulated clock pairs on C pads; `scripts/check_pins.py` passes and fails on a planted data pair on a C pad (Pin and bank plan) | 23ab3af |
| Classifier against generated ground truth | 99.91% of scored tiles at 1080p (184,747 of 184,909) and 99.92% at 720p (80,232 of 80,300); held-out set of twelve seeds 99.82% and 99.91%; every scene above 95% alone, the lowest the held-out HMI scene 3616 at 98.71% (`runs/classifier_bar.md`) | 999c92a |
| Classifier RTL and lanes against the model | every map entry equal on nine scenes at both CI sizes, 18 synthetic frames and two scenes at full size; lanes 770,513 vector checks, 0 mismatches (both in `make unit`) | 5c96bb7 |
| Top-level testbench, CI geometry | 35 cases and the model self-test, bit-exact against the model frame chosen by the buffer rule, every frame's number checked against that choice, frames around each reset compared with what the panel must show; 36 of 36 pass. A clean clone with an empty HOME ran `.ci/run` with `make full` running beside it: 8 targets passed, 0 failed, in 35 min on the loaded machine | 5c96bb7 |
| Read capture cases | fast, nominal, slow and between-edge round trips bit-exact after training (read latency 13, 14 at the slowest), a drift carried past the tap range with a phase step and no wrong pixel, a dead lane giving ERROR bit 8, a fixed setting that fails, and the capture registers read over SPI against every snapshot (`capture_snapshot`) | 5c96bb7 |
| Place and route, four seeds | seeds 1, 2 and 4 meet every clock (mem_clk 129.2, 128.3 and 130.6 MHz; core_clk 94.7, 80.2 and 83.9 MHz); seed 3 misses mem_clk at 117.7 MHz. The committed seed and two others meet the rule | 23ab3af |
| Hold (`flow/hold_check.py` on the routed SDF) | 0 violations on every seed, worst slack +0.228 ns, over 47,681 register pairs of one clock source each | 23ab3af |
| Clock crossings in the routed design (`flow/crossings.py`) | every seed passes: 44 structures with 479 first stages, none unsynchronized, worst routed delay 5.72 ns against 8.0 ns, Gray pointer bits at most 1.65 ns | 23ab3af |
| `link_eclk` and the ODDR71B parallel inputs | the edge clock path is hard-wired and aligned by the link start sequence; the 124 parallel inputs arrive at most 6.60 ns after `pnl_clk` against 15.67 ns with an assumed 1.0 ns setup | 23ab3af |
| DQ capture routes | every capture register two tiles from its pin; lane spread at most 0.441 ns on every seed (limit 0.5 ns) | 23ab3af |
| Out-of-context units | `scaler_core` 104.7 and 113.5 MHz and `tile_classifier` 106.2 and 106.3 MHz against 100 MHz; the frame store 144.0 and 140.3 MHz on `mem_clk` against 167 MHz, not met | 23ab3af |
| Synthesis and pack | 42,936 TRELLIS_COMB, 33,590 TRELLIS_FF, 97 DP16KD, 65 MULT18X18D, 212 TRELLIS_IO; 37,520 LUT4 equivalents against the estimated 53,000 | 23ab3af |
| Bitstream | packs from seed 1 (`ecppack --compress`) | 23ab3af |
| Full-length runs at production geometry | 11 of 11 pass bit-exact with every frame number checked: each mode ten or more output frames, a drop and a repeat at each mode matching the buffer rule, loss by clock and by syncs at both modes (black 17.0 ms after the loss, limit 33.3; relock 1.75 to 1.76 stable source frames, limit 3), the mode change at output line 400, and the fast and slow SDRAM round trips with trained capture for four panel frames each. Latency at most 2.008 source frames with 60 Hz sources, no underflow or overflow, write FIFO high-water 161 of 512 words, bus 49.8% busy over a 1080p frame and 93.7% over the busiest line (`runs/release_1.0.md`) | 23ab3af |
| Frame store at 1080p line length (`tb/unit/fstore/run.sh --full`) | 9 checks pass; bus 49.8% busy over a source frame and 92.6% over the busiest output line, write FIFO high-water 160 of 512 words, longest write wait 516 `mem_clk` cycles, smallest read deadline slack 4.22 us | 23ab3af |
| Line coverage of the top-level testbench | 97.6% of RTL lines over 35 cases (target 90%), all passing | 23ab3af |
| Smoke test of the synthesized netlist | passes: 8 panel frames compared, 4 of them new source frames | 23ab3af |
| Four-state Icarus run | 0 unknown on 153 control outputs and MISO from 1 us after PLL lock to 416.6 us, through SDRAM initialization, read capture training and the first tracking run | 23ab3af |
| Murphi models (`make model`) | 14 passed, 0 failed: buffer exchange 223,304 states, line fetch 5,325,728 states, panel timing commit 7,178 states, no error; every fault variant gives its counterexample | 5c96bb7 |
| Planted faults (`tests/mutants.tsv`) | 11 of 11 runnable rows caught in the clean-clone CI run, one of them (M4) in the constraints; rows M9 to M12 were drawn this round in the commit sender, the capture report and the read capture ring, and M10 and M11 are caught by `capture_snapshot`, added for them; M1 stays listed as not run, because the fixed capture edge it changed was deleted | 5c96bb7 |
| Timing budgets (Timing budgets) | SDRAM address and command close with at least 0.92 ns, write data with 0.22 ns of hold on byte 11, read capture with 0.24 ns each side between tracking runs using the routed lane spread; receiver input and SPI (SCK at most 6.5 MHz) close; the LVDS skew budget misses by 0.32 ns | 23ab3af |

The unit estimates of the requirements sum to 53,000 LUT4, 124 EBR and 100
multipliers. The measured design uses 37,520 LUT4 equivalents, 97 EBR and
65 multipliers. The frame store (8,061) is above its estimate of 4,000,
because the read capture trainer compares every lane at every candidate
latency, and the lanes are below theirs. Nothing was padded.

## Known issues

Each item is open, with its reason.

1. In the release run of 8aebcec every clock is met on all four seeds.
   The narrowest margins are `core_clk` on seed 4 (78.2 MHz, 4%), where
   `core_rst` is used as logic in the window buffers' read handshake and
   the path crosses the die into the frame store's read port, and
   `mem_clk` on seed 1 (134.1 MHz, 7.3%), from the read flush register
   of the write data FIFO. The window buffers now refuse the handshake
   from a register that the reset sets, which has not been placed and
   routed on seed 4. The output stage pull of `flow/place_near_pins.py`
   (0.35 of the way towards the centroid of the SDRAM output sites) was
   chosen from one place and route step of four seeds, not derived, and
   moves the
   route of the far lanes from the controller's cycle into the output
   register's (`runs/timing_closure.md`). Out of context the host port's
   worst path is the register write decode (7 LUT levels into the clock
   enables of the written registers), which the rule that a word is
   written in the cycle of its 16th bit keeps in one cycle (113.7 MHz on
   seed 2 against 100).
2. Out of context the frame store reaches 153.8 and 148.9 MHz on `mem_clk`
   in the release run of 8aebcec against its 167 MHz target, after four
   attempts: the register stages of release 1.0 (144.0 / 140.3), the
   crossing FIFO's full flag registered from Gray compares, the controller
   and trainer logic restructured with registered end flags and picks
   (151.1 / 153.0 at release 1.1), and in release 1.2 the crossing FIFOs
   on the DP16KD output registers (instantiated, because yosys does not
   use them) with their flush and full compares registered, and four more
   trainer, controller, memory test and capture report paths cut
   (`runs/ooc_fstore.md`). The worst paths are now the controller's issue
   logic into `head_access_ready`, 1.71 ns of logic with 4.8 to 5.0 ns of
   routing against a 6.0 ns period; more register stages there would
   lengthen the command issue, so the target needs placement work or a
   rewrite of the controller's choice. The mode 3 block select also grows
   the window and interpolator unit by 11%, more than the tenth that the
   requirements expected for mode 3, because every lane's mirror
   alternates with the group, not only the offsets of lanes 1 and 2.
3. Hold is checked from the routed SDF between registers of one clock
   source, with nextpnr's hold figures (0 ns at I/O logic inputs). Paths
   between clock sources (852 pins), the 96 DQ capture registers, whose
   launch nextpnr takes as `mem_clk` and whose DELAYF it gives no delay,
   and the serial side of the ODDR71B are not checked.
4. The LVDS clock-to-data skew budget misses by 0.065 ns with a board trim
   set through LVDS_DATA_TAPS and LVDS_CLOCK_TAPS (best figure 0.015 ns),
   against 0.32 ns with the fixed trim of release 1.0. Its largest term is
   the assumed drift of the emulated clock path over voltage and
   temperature (`runs/lvds_trim.md`). The testbench's receiver model has no
   lag on the emulated clock pairs, so `lvds_trim` measures the trim only
   against the serializer and delay models lined up at zero taps. Loads
   count up from 0 taps, so a restart takes up to 8.6 us.
5. The read capture budget assumes a 1.0 ns window for the fabric capture
   register with the `capture_clk` skew inside a lane, because nextpnr
   models no skew on the primary network. The ODDR71B parallel input setup
   (1.0 ns) is assumed as well. The DQ route check takes a lane as eight
   consecutive DQ numbers.
6. The DELAYF and PLL dynamic phase semantics (MOVE on its falling edge,
   DIRECTION 0 adds delay, PHASEDIR 0 makes the output later, one step per
   PHASESTEP fall of one eighth of the VCO period, pulse widths) are
   assumed; no document in reach confirmed them. The models and the RTL use
   the same assumptions.
7. The trained read latency is 13, and 14 at the slowest round trip of the
   capture unit testbench, against the last candidate of 15, so one cycle
   of headroom is left at the slow end.
8. Tracking moves a lane by one tap per output frame, so it follows a drift
   of up to 25 ps per frame. A full training started by tracking holds read
   runs for about 145 us with the ports open, and the panel underflows for
   that frame. The phase index is not reset by a `mem_clk` reset, which
   assumes the PLL keeps its stepped phase, also through a loss of lock.
9. The host copy of the capture registers has no reset, so after a
   `mem_clk` reset it keeps the last snapshot for about 200 us until the
   next training starts. Only its trained bit (CAPTURE_STATUS bit 0 and
   STATUS bit 7) is gated by the trainer's flag, which the reset clears
   (Scaler specification, section Read capture training).
   `capture_snapshot` now drifts the round trip until tracking moves a
   tap: M10 is caught through the tap registers as well, M11 only through
   the count registers, because the reported taps change only at a
   snapshot.
10. The fast and slow SDRAM round trips run at full size for two output
    frames each, because with the delayed DQ inputs the testbench simulates
    only about 9 to 11 us per wall second at production geometry (8,913
    and 9,063 s in the release run of 8aebcec). The other full-length runs
    use a DELAYF model without delay. Only one scene (desktop_office) runs
    at full size. The drop and repeat runs use source offsets of 4%, and
    their latency is reported, not held to 2.1. The round trips do not
    drift in these runs, so tracking runs in every output frame but moves
    no tap and no phase at full size.
11. At the CI geometry the last-pixel latency reaches 2.26 source frames,
    because the CI source is blank for 56 of its 110 lines against 45 of
    1125 in production; the limit of 2.1 is applied there to the first
    pixel, and to both only at production geometry.
12. After a `pnl_clk` reset or a PLL_UL relock the core abandons its output
    frame and the panel timing waits in its last blanking line, up to 32
    lines, until a start-of-frame entry heads the output FIFOs and each
    holds 256 entries. The threshold is half a FIFO, chosen against the
    lowest level seen in normal running (385 of 512), not derived. No case
    provokes the race that the start-marker mask of the abandoned frame
    guards against. Every panel frame around a reset is now compared with
    exactly what the specification says (`runs/reset_frames.md`), but the
    cut of the frame under way at a core or mem reset is bounded only
    above.
13. The capture unit testbench takes about 12 minutes and is outside
    `make test`. A clean clone of 3ace41d (the design and tests of b824d77)
    with an empty HOME ran `.ci/run` in 688 s, 8 passed and 0 failed, on an
    otherwise idle machine with one documentation job beside it, against an
    aim of 20 minutes. One of adb1eb6 took 977 s with sixteen full-length
    runs beside it, and there the planted faults took the longest lane
    (973 s). With the release 1.2 cases and rows M20 to M26 a clean clone of
    b5e0cea took 1,290 s on an otherwise idle machine, and one of the
    release commit 8aebcec 1,256 s of targets (1,260 s with the package
    step), above the aim of 20 minutes by 56 s: the planted faults take the
    longest lane (1,256 s) and the top-level cases 952 s. After it the
    planted faults stop at the first failure, skip the source timings after
    a mode detector failure and reuse compiled objects, which cut their
    compiler and simulator time from 8,355 s to 4,471 s (`runs/ci_time.md`).
    With the release 1.3 cases (103) and rows M27 to M42 a clean clone of
    c0f4a3c took 1,626 s of targets (27 min 10 s with the package step),
    with seven full-length runs using seven of the 15 cores beside it: the
    planted faults took the longest lane (1,626 s), the cases 1,276 s and
    the unit testbenches, now in two groups side by side, 856 s. The mode
    detector rows take 415 to 721 s each there, mostly the build of the
    detector bench under that load. `.ci/run` has not been timed on an idle
    machine at release 1.3, and the run above is over the 20-minute aim.
14. The SDRAM model has one bus node, so it cannot split the round trip
    between the clock and data paths, and FPGA-side bus contention at
    turnaround is not checked. Verilator 5.046 drops a change that arrives
    within the delay of an intra-assignment delay, so the models use
    separate processes.
15. The CONTROL soft reset holds `core_clk` in reset for 93 ns, shorter than
    one SPI word, so `host_core_reset_access` holds it by a testbench force
    on internal names. QUEUE_FREE is checked exactly only with the panel
    stopped. COMMIT bit 1 clears within about 0.2 us, faster than an SPI
    read, so `power_commit_pending` reads it at 1 only through a testbench
    hold on the request synchronizer of the power commit receiver. The
    specification says nothing of a VS on the line after the frame limit,
    of an overrun with no mode locked, or of how long the mismatch flag
    stays set.
16. After a PLL_UL relock the LVDS pairs showed six transitions at the
    serializer start, after VDD on and 6.8 us before data on (release 1.0).
    Since e805d5f the power-up waits for the end of the link start
    sequence, so they come before VDD on; this was not measured again. A timing
    commit stays pending while PLL_UL is unlocked, so timing writes are
    refused until it relocks. A `pnl_clk` soft reset whose hold is cut by a
    `core_clk` stop lasts until `core_clk` returns. After RESET_N the panel
    is powered only once the system PLL has locked. A PLL_URC loss resets
    the host port, so CONTROL and the panel timing return to their
    defaults after relock; ERROR bit 7 tells the host. While PLL_UL is
    unlocked the core stops writing the output FIFOs at once, so queued
    CHAR, FONT and LUT writes wait until the relock.
17. Radial and diagonal gradients count as texture in the classifier; the
    generator draws none. The remaining misses of the worst scene are the
    smooth top of a noise-free camera window and anti-aliased 2-pixel plot
    curves. A frame start within about four idle cycles of the previous
    frame's last pair would apply the new registers to its last tiles;
    vertical blanking prevents it.
18. A soft reset of the mem domain repeats the 200 us power-up wait.
19. The ODDR71B bit order (D0 sent first) is taken from the primitive's
    documentation as understood here; nothing on the bench confirmed it.
20. The four-state run uses a plain SDRAM stand-in without timing checks,
    its pulled-down DQ bus never floats, checking starts 1 us after PLL
    lock, and it reads internal names of the capture path. The netlist smoke
    test names the frame shown from its number, and both cases fail on an
    inverted LVDS data bit and on a stuck `read_valid` flip-flop planted in
    the netlist, and on a buffer manager copy that shows frames late
    (`runs/netlist_fault.md`). Without internal events it bounds the output
    frame start (26 panel lines before the first pixel at the CI geometry)
    and the completion (two source lines after VS), so a late frame whose
    newer frame completed inside those bounds passes it, as does a fault
    that changes only timing.
21. The shared register window of scaler_core holds four source rows, not
    the five of the architecture: the vertical mirror is folded into the
    per-line row select, so each lane still reads its 5x5 window through the
    mirrored 4x4 block that the rules use. The output is the same.
22. The planted faults run first against cases chosen per file from
    earlier catches; a file without such a list runs the whole list. The
    serializer input check fails if logic is ever put between a register
    and an ODDR71B input, and the per-seed place and route lines of
    `stages.tsv` show exit 0, because `flow/pnr.sh` keeps nextpnr's status
    for the summary table. Rows M14, M17 and M18 were equivalent on the
    lane group tables built at elaboration and left with those tables when
    the run-time generator of release 1.3 replaced them; M32 (a lane
    limit above the lanes that exist) is equivalent and listed. Rows M15,
    M19 and M22 follow their rewritten lines. A row whose first cases and unit
    testbench miss it runs the whole top-level suite before `make unit`,
    so any case that fails on the design would count as a catch. A catch
    is taken at the first failure: the failing case ends there and the
    cases beside it are stopped.
23. The mode detector takes a change of the line total between two lines
    as a change of the source, by exact compare, so a receiver whose line
    totals vary never reaches the unsupported state, and one late-sampled
    HS would count as a new source and raise ERROR bit 9 again. With the
    CVT reduced-blanking timing (926 lines) a stopped VS is seen only after
    79 lines, because the frame limit uses the DMT total of 1000, so black
    follows 18.4 ms after the loss (limit 33.3 ms). ERROR bit 5 is raised
    for a frame cut short only if the watchdog held the lock of its mode
    while it was written, which covers a `src_clk` stop or an SDRAM flush
    during a candidate. The source unit testbench starts every timing at
    line 0 and has no clock stop (the top-level cases have one). The
    top-level cases count ERROR events by reading and clearing the register
    at least every 20 us, so two events of one bit closer than that would
    count as one; every expected event is a frame apart.
24. At the CI geometry a line of the 1600x900 timing lasts 88.9 `core_clk`
    cycles against the line limit of 96, so a limit counted in `core_clk`
    (review T2) shows only in `mode3_cvt_reduced`, whose source runs 5%
    slow. The mode-3 lock case starts its source at about 1.2 ms, after
    training. At the CI geometry burst-8 reads run past the 20-word line of
    mode 3 (5,664 reads of unwritten words in `mode3_drift`); at production
    400 words is a whole number of bursts. The controller puts only the
    requested words of a short last burst into the read data FIFO, and the
    testbench checks in every case that each line request gave the core
    exactly its words, with its tag and the last one flagged, and fails the
    case on a word past a line's end (the 55 cases at 3e66cb2: 35,765
    requests, 6,918 of them ending in a short burst, 0 such words); it is
    seen to fail on a controller copy that pushes every word of a burst (24
    words past a line's end in `mode3_drift`). Only the ci_mixed scene runs
    in mode 3 at the CI geometry.
25. The block-select cell count of the floorplan document is a count of
    cell names in the routed design of the release run, not the output of
    a committed script.
26. The receiver input budget at 82.5 MHz misses setup by 0.47 ns with the
    receiver's figures assumed (Timing budgets); closing it needs about
    0.8 ns less input delay. It closes at 74.25, 54 and 48.875 MHz, the
    clocks of the supported modes.
27. Under the trim pattern every slot of every data pair alternates, the
    DE, HS and VS slots included, so the panel picture is not defined
    while it runs, against the four-pixel columns that the architecture
    describes. A pattern is shown with the core and memory domains held in
    reset only through a testbench hold (`core_reset_hold`,
    `mem_reset_hold`), because the host's soft resets clear themselves
    after four cycles. A pattern ignores CONTROL.output_enable and
    force_black, and after a `pnl_clk` reset or a PLL_UL relock its first
    frame still waits up to 32 lines (known issue 12). A missing link is
    not tested, only swapped ones. The pattern generator adds 597 LUT4
    equivalents to `panel_out`, mostly comparators.
28. An open A0, A1, A4, A5 or A10 also changes the mode register or the
    precharge of its device, so its memory test report is not defined.
    The first failing address is the base address (bank 0, row 0, column 0)
    for every fault the cases plant, so it adds little. The model's shorted
    pair acts only within one device, and with device 0 absent the model
    loses its command timing checks. A test closes the ports, so the panel
    goes black with one output underflow (ERROR bit 0), as after a
    `mem_clk` flush. The request-to-report time has no bound in the
    specification beyond the measured test and training times, because the
    test waits for a training under way. On a board whose SDRAM fails
    training, ERROR bit 8 is set again at every retry (about every 266 us
    with one stuck bit). BA0 and the excluded pins are not planted.
29. `link_trim` was compared with its earlier version by a bounded yosys
    equivalence check over 30 cycles in one clock; the 45-cycle run did
    not finish. The two differ if a request falls before its acknowledge,
    which `commit_sender` never does. The netlist smoke test's start bound
    leaves 0.1 us with a committed panel timing other than the default.
30. The full-length runs of release 1.2 ran at the release commit in the
    release run. Only one board fault (DQ 37 stuck at 0) runs at
    production size, and the same-total change of 3a6b1e8 runs only at the
    CI geometry (`unsupported_same_total`). Only one scene (desktop_office)
    runs at full size.
31. The crossing FIFOs instantiate their block RAMs as 36-bit DP16KD with
    the output register on both ports, and the testbenches simulate them
    with the project's own model (`tb/models/DP16KD.v`); the 36-bit
    arrangement and the output register timing come from the nextpnr
    timing model and that model only, and no vendor tool or device has
    confirmed them. A FIFO's write side sees a read one cycle later than
    before (Scaler specification, section Crossing FIFOs), which only makes its
    level and full flag more conservative.
32. The four-state Icarus run is not part of `make test`, which only
    builds its bench (`xcheck-build`). From the
    measurement registers of 4ff034a until 5dee2c4 it did not build,
    because `src_input` declared `clock_stopped` after its use, which
    Verilator accepts and Icarus does not; the release run builds and runs
    it. The pixel bus stage delays every source event by one `core_clk`
    cycle on its way to the classifier, the buffer manager and the frame
    store, 13.3 ns on the latency figures.
33. Release 1.3 has not been closed. The place and route trial of the RTL
    of 71f7e6a (seeds 1 and 2) misses `core_clk` at 72.47 and 74.17 MHz:
    the buffer manager reads the height and generation of the frame's
    entry from its five-bit code in the cycle of the frame end and
    completes the frame through 14 LUT levels, which wants the lookup
    registered ahead of the frame end. `mem_clk` passes with 1.1% and 0.5%
    margin. The receiver input budget at 82.5 MHz still misses by 0.47 ns
    with assumed figures (known issue 26, review V9). Hold, crossings with
    the table structures listed in `flow/crossings.txt`, line coverage, the
    netlist smoke test with a table entry and the four-state run have not
    been run on the release 1.3 RTL.
34. The source input (3,343 LUT4 equivalents) and the host port (2,100)
    exceed their estimates of 1,500 each: the 864-bit table is held three
    times (the host's committed copy, the receiver's sample and the applied
    set in `src_clk`) and each entry has its own registered compares. The
    whole design stays below the estimated 53,000.
35. The watchdog's lock still follows the first candidate in table order
    from its second exact active line, as in release 1.2, and may move at
    the frame end that decides the code; STATUS bits 0 and 2:1 and
    SOURCE_MODE show a code only once a frame end has proven it, so STATUS
    bit 0 now rises at the end of the first completed frame rather than two
    lines into it. A frame end that is not dropped waits up to 15
    `core_clk` cycles in `src_input` until the watchdog shows its code; no
    testbench shows that wait to be needed, because the FIFO path is slower.
    A changed entry is found by its 4-bit generation only, and generations
    restart at 0 after a host reset.
36. The core reads an entry's geometry once, at the output frame start,
    from the latest buffer's code, and at the take checks only the code and
    generation, so a commit of the entry shown between the frame start and
    the take blacks that frame. Staging writes during the 16-cycle commit
    check are refused with ERROR bit 6. The specification does not say
    whether the frame cut by a loss that a commit causes raises ERROR bit 5;
    the cases accept one such event and saw exactly one.
37. Of the seven full-length table runs, 720p50 and the two switches
    (`full_switch_1080p_1280x1024`, `full_switch_1280x1024_1440x900`) had
    not ended when this was written, at about 17 us simulated per wall
    second with seven side by side, so the relock after a switch to a
    listed timing is measured only at the CI geometry. The busiest output
    line of 1280x1024, 1366x768 and 1600x1200 (1048 to 1072 of 1417
    `mem_clk` cycles) is above the specification's worst case, 1020 for
    1920x1200 with reduced blanking (976 measured); the cause was not
    analysed.
38. The model reads an integer step below 16 as sixteenths (the release 1.2
    steps), and a step error of one unit in 65536 does not show in the
    release 1.2 frame digests, because only whole sixteenths reach the
    output over 2560 pixels. Two testbench probes read internal names
    (`dut.core.frame_begin` and the register file's bus), and the case of a
    second TABLE_COMMIT write inside the check forces it onto that bus,
    since no SPI transaction within the interface's limits can reach it.
