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
| `make full` | every full-size result, about three and a quarter hours (12,130 s in the run of release 1.3.2, with a CI run beside it for 74 minutes): synthesis and utilization per unit, place and route on four seeds with the SDRAM pin registers placed first (`flow/place_near_pins.py`), setup timing, hold from the routed SDF, the clock crossings, the ODDR71B parallel inputs, the DQ capture routes, the routes of the SDRAM output stages and the source pins' input delay taps on every seed, the placement picture, floorplan tables and bitstream of seed 1, the out-of-context units (`scaler_core`, `tile_classifier`, the rule lane and the interpolator behind the block select of lane 3, `host_port`, the frame store, `panel_out` and `src_input`, seeds 1 and 2, each clock a third above its frequency), line coverage, the netlist smoke test in modes 1 and 3 and in a table entry loaded over SPI, and both planted netlist faults, the four-state run, the twenty-eight full-length production-geometry runs (all three modes, the unsupported sources, the test patterns, the memory test, five listed timings and two switches to listed timings) and the two SDRAM round trips (`flow/full_runs.sh`) and the frame store at 1080p line length; wall times and the exit of each stage in `build/full/stages.tsv` |
| `bash tb/unit/capture/run.sh` | the read capture path alone at four round trips, a drift, a narrow lane and the fixed setting (about 12 minutes) |
| `bash tb/run_sim.sh --coverage` | line coverage of the top-level testbench, fails under 90% |
| `bash tb/run_xcheck.sh` | four-state Icarus run through SDRAM initialization, training and the first tracking run (about 4 minutes); `--build-only` compiles the bench, as `make xcheck-build` does in CI |
| `bash tb/run_netlist.sh` | smoke test of the synthesized netlist in modes 1 and 3 and in table entry 15 loaded over SPI (`tests/cases/entries/netlist_table.json`); `--fault data` or `--fault stuck` plants a fault in a copy of the netlist and passes only if all three smoke cases fail on it (`runs/netlist_fault.md`) |
| `bash flow/hold_probe/run.sh` | the hold analysis of nextpnr-ecp5 on three small designs |

`build/` holds every generated file and is not committed.

## Status

Release 1.3.3 is commit 1cb4c36 (`runs/release_1.3.3.md`): release 1.3.2
with one repair and no new function. Under a proven lock the mode detector
ends the lock at a blanking line after the frame's first active line while
the frame has fewer active lines than the lock's, so a change to a timing
of the lock's line with fewer active lines is a loss at the end of its
first line without DE where the lock has an active line, and no longer at
its frame end or frame limit. A change whose clock lies within a sixteenth
of the lock's, which the rate check does not see, is thus found at the end
of the first line that differs from the lock and turns the panel black
within two panel frames of that line. VERSION still reads 0x0103. `make
full` ran on a clean clone of 1cb4c36 with an empty build folder and an
empty HOME in 9,198 s. A stop signal sent to every testbench process on the
machine ended its full-length simulations 1,317 s into the run, so those
ran again in the same clone with the commands and options of
`flow/full.sh`. Every figure below is of that run and that rerun unless
named; the commits after 1cb4c36 change testbenches, documents and run
records only. It is one new run, not an ECO, so the tree holds no ECO script
or patch. Everything was run with the installed tools; nothing was run on
hardware.

| Item | Release 1.3.3 (1cb4c36, make full) | Met |
|---|---|---|
| Setup, four seeds, production LPF, no allow-fail | every clock on every seed: `core_clk` 85.6 / 90.3 / 92.8 / 87.8 MHz (75), `mem_clk` 131.6 / 140.4 / 146.2 / 134.2 (125), `src_clk` 93.3 to 102.9 (82.5), `pnl_clk` 108.5 to 116.0 (60), `capture_clk` 202.9 to 234.8 (125) | yes |
| Hold, crossings, serializer inputs, DQ routes, every seed | hold 0 violations in 67,956 pairs (worst +0.228 ns); 58 crossing structures, 0 unsynchronized, worst routed 5.09 to 5.71 ns, Gray pointers bounded by the shorter period (at most 1.63 ns) and a planted 9.0 ns pointer route refused; ODDR71B inputs at most 6.94 of 15.67 ns; DQ lane spread 0.441 ns | yes |
| I/O budgets (Timing budgets) | SDRAM and SPI close; the receiver input closes at 82.5 MHz with 26 taps of input delay (0.19 / 0.21 ns, assumed figures, known issue 26); LVDS skew with the trim misses by 0.065 ns (known issue 4) | LVDS skew no |
| Out of context, seeds 1 and 2, a third above each clock | lanes, classifier, host port and `panel_out` met; `src_input` 106.06 / 106.72 MHz on `src_clk` against 110.01 (120.74 / 117.36 at 1.3.2), `scaler_core` 100.55 / 89.81 MHz against 100 and the frame store 119.56 / 117.67 on `mem_clk` against 167 (known issues 2 and 33) | three units no |
| Utilization | 50,226 LUT4 equivalents against 53,000; 56,260 COMB and 45,208 FF packed; 103 DP16KD, 65 MULT18X18D | yes |
| Black within two panel frames of a change of the source (Lost source) | `table_fewer_lines_pairs` and `_single` (a listed timing changes at a frame start to 26 active lines of the same line on a clock 2.4% and 2.3% away): loss 0.08 / 0.07 us after the HS that ends the first line without DE, first black pixel 137.5 / 139.4 us (1.29 / 1.31 panel frames) after that line and 230.1 / 231.4 us (2.16 / 2.17) after the change, which no line shows before (244.1 / 246.1 us after the line at e156f45); `mode3_slow_clock_change`: first black pixel 71.1 us (0.67 panel frames) after a change of the clock; derived in production 17.04 ms after the first line that differs and 17.22 ms after a clock change of more than a sixteenth (Scaler specification, Loss to black; known issue 41) | yes, counted from the first line that differs when the clock stays within a sixteenth |
| Line coverage, every case | 98.5% over 107 cases, all passing (target 90%); the three cases added after 1cb4c36 (`table_fewer_lines_pairs`, `_single` and the new checks of `line_missing`) ran in CI, not in the coverage run | yes |
| Netlist smoke test and planted netlist faults | passes in mode 1, mode 3 and table entry 15; the data and the stuck fault each fail all three cases | yes |
| Four-state run, frame store at 1080p line length | 0 unknown in 115,080 samples of 153 control outputs and MISO; frame store 9 of 9 | yes |
| Full-length runs at production geometry | 28 of 28 plain runs passing and bit-exact, from the rerun after the stop signal, with a summary line for line that of release 1.3.2: latency at most 2.008 source frames outside the 4%-off drop and repeat runs, black within 17.01 ms of a loss, relock 1.746 to 1.826 source frames, no underflow or FIFO overflow, write FIFO at most 162 of 512; both SDRAM round trips pass in the rerun (phase 22 / 46, read latency 13, latency 0.987 / 1.007 source frames) | yes |
| Bitstream | packs from seed 1 | yes |
| CI, clean clone of 17460a6 (the last commit that changes a test), empty HOME | 9 targets passed, 0 failed; 109 cases and the selftest passed; 37 of 37 planted faults caught; 1,710 s with the package step, beside the release run on the same machine, so the idle time was not measured (1,496 s at 1.3.2; known issue 13) | time no |

Release 1.3.3 is commit 1cb4c36, release 1.3.2 0044077, release 1.3.1
a935c8c, release 1.3 0e32b46, release 1.2 8aebcec, release 1.1 b824d77 and
release 1.0 23ab3af. The figures of each release run, and those of the
separate runs made before it, are in `runs/release_1.3.3.md`,
`runs/release_1.3.2.md`, `runs/release_1.3.1.md`, `runs/release_1.3.md`,
`runs/release_1.2.md`, `runs/release_1.1.md` and `runs/release_1.0.md`.

## Known issues

Each item is open, with its reason.

1. In the release run of 1.3.3 every clock is met on all four seeds. The
   narrowest margins are `mem_clk` on seed 1 (131.6 MHz, 0.40 ns of slack,
   7.04 ns of routing from the trainer's tap load into the LOADN of a DQ
   delay cell) and `core_clk` on seed 1 (85.6 MHz, 14.1%, 10.24 ns of
   routing from the core's index code into the reset of the host's table
   geometry). The three block RAMs of
   the write data FIFO are placed near (112, 58) by
   `flow/place_near_pins.py`, a point taken from where the controller's read
   side settled on the seeds of e17c206, not derived; on seed 3 of e17c206
   the placer had put one of them across the die and `mem_clk` missed
   (122.5 MHz). The output stages of the SDRAM pins are pulled 0.46 of the
   way towards the centroid of the output sites, the mean of the pulls that
   even the worst routes into and out of the stages on the four trial seeds
   at 0.35 (`flow/output_stage_routes.py`); at 0.46 the script's linear
   model asks for about 0.51 to 0.55 in the release run, which was not run,
   and neither route is on a worst path (`runs/timing_closure.md`). The
   write port's input stage was placed near the source copy of the pixel
   stage on the trial seeds (first route 3.5 to 4.7 ns). At 0.46 the routes
   into the stages are still the longer ones (4.58 to 5.75 ns against 3.46
   to 3.68 ns in the release run). Out of context the host port's worst
   path is the register write decode (7 LUT levels into the clock enables
   of the written registers), which the rule that a word is written in the
   cycle of its 16th bit keeps in one cycle (115.3 MHz on seed 2 against
   100).
2. Out of context the frame store reaches 119.56 and 117.67 MHz on
   `mem_clk` in the release runs of 1.3.3 and 1.3.2, as in those of 0e32b46
   and a935c8c, against its 167 MHz target
   (153.8 / 148.9 at release 1.2), after four attempts in earlier releases:
   the register stages of release 1.0, the crossing FIFO's full flag
   registered from Gray compares, the controller and trainer logic
   restructured with registered end flags and picks, and in release 1.2 the
   crossing FIFOs on the DP16KD output registers with their flush and full
   compares registered and four more paths cut (`runs/ooc_fstore.md`). The
   worst path of the release run is the trainer's one-hot state through
   its hold and tap-load logic into the state registers' set and reset (8
   LUT levels, 2.27 ns logic, 6.1 ns routing against 6.0 ns). The same
   flow at 9eac889, whose frame store differs only in the write port's data
   word and held pair, gave 157.36 MHz on seed 1, so the drop is the placer's spread of
   that path; the target needs placement work or a rewrite of the
   trainer's and controller's choice logic. The mode 3 block select also
   grows the window and interpolator unit by 11%, more than the tenth that
   the requirements expected for mode 3, because every lane's mirror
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
    only about 7.5 us per wall second at production geometry (11,093 and
    11,143 s in the release run of 0e32b46). The other full-length runs use the
    DELAYF and DELAYG models without delay, so the source inputs' 26 taps
    are simulated only at the CI geometry. Only one scene (desktop_office) runs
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
    `make test`. `.ci/run` of a clean clone of 17460a6 with an empty HOME
    took 1,710 s with the package step while the release run of 1cb4c36
    ran on the same machine; it was not repeated on an idle machine. The
    planted faults were the longest lane (1,706 s), then the unit
    testbenches (1,521 s) and the top-level cases (1,219 s, 109 cases).
    The last idle figure is 1,496 s at 51fa140 (release 1.3.2), 296 s over
    the aim of 20 minutes (1,454 s at 1.3.1, 1,290 s at 1.3,
    `runs/ci_time.md`). Release 1.3.3 adds two top-level cases of about
    105 s each and mode detector bench cases that lengthen its production
    part from 234 to about 380 s, so the idle time is expected to grow. The
    unit testbenches are slow because the source group builds the source
    input with the DELAYG model of the input delay, which made the source
    timing bench about 3.5 times slower; the testbenches were not given
    the delay-free model of the full-length runs, since they are the ones
    that see the delay cells simulated. The landing CI of the previous
    stop (e156f45, release 1.3.2) took 1,476 s.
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
    test names the frame shown from its number in mode 1, mode 3 and table
    entry 15, and all three cases fail on an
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
    CVT reduced-blanking timing (926 lines) the frame limit, which uses the
    DMT total of 1000, would find a stopped VS only after 79 lines; the
    first active line after the missing VS finds it after 24 lines
    (0.43 ms), a figure derived from the timing and not run, since no case
    stops the VS of that timing. ERROR bit 5 is raised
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
    cell names in the routed design of seed 1 of 1cb4c36, not the output
    of a committed script, and so are the positions of the write port, the
    lane rows, the tile-map band and the two groups of the host port that
    it quotes.
26. The receiver input budget closes at 82.5 MHz with 0.19 ns of setup
    and 0.21 ns of hold margin through a DELAYG of 26 taps before each of
    the 51 source input registers, but only with the receiver's, the
    board's and the device's figures assumed (Timing budgets,
    `runs/receiver_budget_1.3.md`). Up to 885dad9 the registers ran at 0
    taps, because nextpnr-ecp5 writes the zero-hold delay mode as a tap
    count only when a DELAYG asks for it and leaves a bare I/O register at
    0, so the budget's zero-hold figure was never applied: by the assumed
    figures that left -0.57 ns of hold at every source clock, the
    supported modes included, in releases 1.0 to 1.2. nextpnr does not
    time the pin-to-register path, so the margins rest on the assumed
    figures F3, F7, R1 to R3 and B4 alone; `flow/src_pin_routes.py` checks
    the 26 taps in the routed configuration of every seed. The tap count
    is written both in `src_input` and in the check's line of
    `flow/full.sh`. The DELAYG model slows the source input in simulation,
    so the full-length runs without a round trip build it without delay,
    as they do the DELAYF model.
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
30. The full-length runs ran at the release commit 1cb4c36 in the release
    run. Under a lock only the drop and repeat runs (4%), the mode changes
    and the two switches change the source clock, and the last two change
    its lines too, so no full-length run isolates the rate check with its
    production window of 8192 cycles; it is judged at the CI geometry and in
    the rate bench. No full-length run changes a lock to fewer active lines
    of its own line either, so the blanking-line rule is run at the CI
    geometry (`table_fewer_lines_*`, `line_missing`) and in both geometries
    of the mode detector bench, not at production size through the whole
    design. Only one board fault (DQ 37 stuck at 0) runs at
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
    store, and the write port's input stage by one more on its way into the
    frame store, 13.3 and 26.7 ns on the latency figures.
33. Two more units miss their out-of-context targets, with the full design
    meeting its clocks on every seed. `scaler_core` reaches 100.55 MHz on
    seed 1 and 89.81 on seed 2 against 100 in the release runs of 0e32b46,
    a935c8c, 0044077 and 1cb4c36 (103.06 / 109.47 before the 18-block tile
    maps, `runs/ooc_core_r13.md`): on seed 2 the core's `frame_init` crosses
    the die (4.44 ns) into the window buffer's request and its word count
    enable. `src_input` reaches 106.06 and 106.72 MHz on `src_clk` against
    110.01 in the release run of 1cb4c36 (120.74 / 117.36 at 0044077,
    109.96 / 109.57 at 0e32b46), while the full design gives `src_clk` 93.3
    to 102.9 MHz against 82.5. Its worst path on seed 1 runs from the mode
    detector's candidate set through the state and line-drop logic back
    into the candidate set (9.43 ns, 2.33 ns of logic in 11 LUT levels and
    7.10 ns of routing), which the new blanking-line term joins through
    the decision to leave the lock. A copy that took the term off the state
    logic, as a register one cycle later, reached only 99.85 and 93.09 MHz
    on the same flow, through the same candidate loop, so the term's own
    depth is not what limits the unit. The loop is the detector's candidate
    logic of release 1.3, whose margin moves with mapping and placement; a
    restructured candidate update, which was not written, is what the
    target needs. The controller, trainer and memory test leave reset one
    `mem_clk` cycle after `mem_rst` (Clocks and resets), which the top-level
    reset cases cover but no case isolates. The netlist smoke test's table
    case shows one entry, committed before the source starts, with its
    window top at line 2; a commit while an entry is shown, a lower window
    and a pair-source entry run as RTL cases only, because the netlist
    check cannot judge frames with border lines above a later take.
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
    check are refused with ERROR bit 6.
37. The busiest output line reported by the full-length runs is the most
    data words (eight per READ or WRITE command) in any 1417-cycle window,
    without turnaround, bank or refresh cycles, and it falls in the
    six-line window prefetch at the output frame start, where lines are
    read as fast as the 512-word read FIFO frees room: two back to back
    below 377 words per line, all six below 182 (Scaler specification,
    section Table mode bandwidth and depths; `runs/bus_worst_line_1.3.md`).
    A prefetch during source blanking gives 976 words (1920x1200 RB) and 1048 to 1072 (1280x1024, 1366x768, 1600x1200) in the release run; with the source
    active the write backlog fills the bus almost completely (1272 for 720p50, 1312 and 1360 after the switches, with write FIFO peaks of 86 to 161 of 512).
    The testbench still labels that word count as cycles busy. The write
    FIFO peak at the range corner (six back-to-back lines of about 180 words
    at 82.5 M pairs/s) is derived as about 396 of 512 but not measured: no
    case covers a narrow source at a high pair rate or places the prefetch
    in the source's active lines on purpose, and the derivation is
    arithmetic (`scripts/bus_prefetch.py`), not a run of the RTL.
38. The model reads an integer step below 16 as sixteenths (the release 1.2
    steps), and a step error of one unit in 65536 does not show in the
    release 1.2 frame digests, because only whole sixteenths reach the
    output over 2560 pixels. Two testbench probes read internal names
    (`dut.core.frame_begin` and the register file's bus), and the case of a
    second TABLE_COMMIT write inside the check forces it onto that bus,
    since no SPI transaction within the interface's limits can reach it.
39. At the CI geometry an output frame starts about a third of a panel
    frame before its first pixel, against 0.02 at production, so a source
    whose active lines fill most of its frame comes near the 2.1 latency
    limit in the worst phase: a netlist entry with 50 of 60 active lines
    reached 2.180 source frames at its first pixel and was replaced by one
    of 48 of 96 (`runs/netlist_fault.md`). The RTL table cases
    `centred_border` and `step_above` use 48 of 60 lines and pass at the
    phases they run; by the same arithmetic a worse phase would exceed 2.1
    at the CI geometry only.
40. The stuck netlist fault finds its site by the `read_valid` flip-flop's
    name; the name of the LUT in front of it changes between synthesis runs
    (`read_valid_LUT4_A_Z` to `read_valid_LUT4_B_Z`), so the planting
    depends on yosys keeping that register's name. The Timing budgets
    document uses the ids F8 to F11 twice, for the LVDS figures and again
    in the read capture table, so the receiver's new figure is F12.
41. A change of the source to a timing whose lines agree with the proven
    lock (the same line total and active clocks) and whose clock lies
    within a sixteenth of the lock's can be found only at its first line
    that differs from the lock, because every line before it is a line of
    the locked raster (Scaler specification, section Loss to black). Black
    follows that line within 17.04 ms in production (derived) and within
    1.31 panel frames at the CI geometry (`table_fewer_lines_*`). Counted
    from the change itself, black comes later than two panel frames when
    that line starts more than about 16.3 ms after the change, which only a
    lock of a lower frame rate than the panel's gives: 34.82 ms (2.09 panel
    frames, derived) for 1920x1080 at 24 Hz changing at a frame start to
    480 active lines of its line and clock, and 2.16 / 2.17 panel frames in
    `table_fewer_lines_pairs` and `_single`, whose locks run at 0.40 of the
    panel rate. The requirement is met in that sense only, counted from the
    first line that shows the change. A clock change of more than a
    sixteenth is found by the rate check within two windows of 109 us. The
    rate check takes its reference from the lock's windows before its
    proof, so a clock change inside the frame that proves the lock moves
    the reference with it. The wait for the next output frame start (up to
    one panel frame) is unchanged. A missing DE line in one frame is a loss
    at the end of that line, with black and a relock (`line_missing`: loss
    0.06 us after its HS, black 44.7 us after the line, relock 2.15 source
    frames from the next VS). The frame that starts at the VS after a loss
    found at a frame end, or after one found at a blanking line when that
    VS comes before a set has formed again, is opened late (Scaler
    specification, section Relock); a soft reset or a clock stop that ends
    in the vertical blanking still loses the frame under way.
42. The panel oscillator stop is run only at the CI geometry, for 20 us,
    held low and returning at 30 MHz (`power_osc_panel_stop` and
    `power_osc_panel_stop_defaults`, `runs/osc_panel_stop.md`); a stop
    held high, a stop shorter than the three reference periods after which
    the testbench PLL model drops its lock, and a return at another
    frequency are not run. With the default power delays the relock and
    the link start end inside T3, and the link then sends frames with the
    backlight off until the data enable falls at the end of T3; the
    specification does not say whether it should, and the case only logs
    it. `mode_detect.reopen` has no reset, so after a loss found at a
    frame end a source that stops and restarts in its front porch can have
    a frame opened there, which the next VS drops. `mode_detect.short_seen`
    sets `reopen` at a VS in whose cycle a set is being formed, although
    that frame opens normally; `reopen` then waits for the frame's first
    DE, and a set dropped and formed again before that DE would open the
    frame late again, as after a loss found at a frame end. No case drives
    that sequence.
43. The Scaler interface quotes two testbench figures as limits of the
    design: the longest wait of a CHAR, FONT or LUT write at the CI
    geometry (11.9 us) and the panel clock offsets at which the CI
    geometry underflows (section Panel timing). The production figure of
    about 24 us from the take to the first pixel in the output FIFOs is
    derived, not simulated.
