# tattler-scaler

Production FPGA image of a text-aware monitor scaler on an LFE5U-85F (speed
grade 7, CABGA554). It takes 1080p60 and 720p60 sources from a video receiver,
stores every frame with its tile map in a triple-buffered 96-bit SDR SDRAM frame
store, and scales the newest complete frame to a 2560x1440 panel on four 7:1
LVDS links. A tile classifier marks each 8x8 source tile as line art or natural
image. Line art goes through a rule network and everything else through a
directional interpolator, and the two are blended per pixel from the tile map.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | the design in Verilog, top level `rtl/top/scaler_top.v` |
| `tb/top/` | Verilator top-level testbench with SDRAM and panel receiver models (`tb/models/`) |
| `tb/unit/` | unit testbenches of the lanes, the frame store and the clock-domain crossings |
| `model/` | bit-exact Python and NumPy model and the frame generator |
| `formal/` | Murphi models of the buffer exchange and the line-fetch pipeline |
| `constraints/` | production LPF |
| `flow/` | synthesis, place and route and report scripts |
| `scripts/` | pin and flow checks, planted-fault runner, test driver |
| `doc/` | specification, interface, microarchitecture, pin plan, clocks, budgets, design review |
| `runs/` | records of the runs that decided something |
| `tests/` | model tests, scene descriptions and seeds (`tests/cases/`), planted-fault table |

## Build and test

The test command, which CI runs on a clean checkout:

    make test

It runs, in order and each as its own make target: Verilator lint with
`-Wall` of both geometries (`lint`), the pin check against the Trellis
database (`pins`), the model tests (`model-test`), the lane, frame-store and
crossing unit testbenches (`unit`), the top-level testbench at the CI
geometry (`sim`), Yosys `synth_ecp5` of the production design (`synth`),
`nextpnr-ecp5 --pack-only` with the production constraints (`pack`) and the
planted-fault check (`mutants`). It ends with a line `N passed, N failed`
over those targets and fails if any target fails. It needs yosys,
nextpnr-ecp5, ecppack, Verilator, Icarus Verilog and Python 3 with NumPy and
pytest; `.ci/run` installs the Python packages.

| Target | Runs |
|---|---|
| `make model` | the Murphi models, outside CI (needs Debian's `rumur`) |
| `make full` | the full-size runs: synthesis, place and route on four seeds, timing and utilization reports, the placement picture, the bitstream, and the top-level testbench (CI geometry, see known issues) |
| `bash tb/run_sim.sh --coverage` | line coverage of the top-level testbench, fails under 90% |
| `bash tb/run_xcheck.sh` | four-state Icarus run after reset |
| `bash tb/run_netlist.sh` | smoke test of the synthesized netlist |

`build/` holds every generated file and is not committed.

## Status

Figures below name the commit that produced them. Everything in this
section was run on this machine with the installed tools; nothing was run on
hardware.

| Item | Result | Commit |
|---|---|---|
| RTL of every unit at production width and geometry | written, no stubs; the OSD plane and output color tables are in the data path | c1e26f0 |
| Verilator lint `-Wall`, both geometries | clean, with `-Wno-PROCASSINIT` (power-up register values are intended) and a waiver for reset nets used both ways in `scaler_top` | 6ba6164 |
| Pin plan | 232 of 259 pins, 16 LVDS data pairs on A pads of banks 2 and 7, 4 emulated clock pairs on C pads; `scripts/check_pins.py` passes and fails on a planted data pair on a C pad | eb17839 |
| Classifier against generated ground truth | 97.13% of scored tiles at 1080p (179,594 of 184,909), 97.06% at 720p (77,940 of 80,300), 99.4% and 100% on the CI scenes; bar 95% (`python3 -m model.classifier_bar`) | 886e421 |
| Lanes against the model | 770,513 vector checks, 0 mismatches (`tb/unit/lanes/run.sh`) | c9f2918 |
| Top-level testbench, CI geometry, both modes | 14 cases pass bit-exact against the model frame chosen by the buffer rule, with drifting unrelated clocks, source loss by clock, by syncs and by VS alone, mode change, each domain reset alone, the coincident completion and frame start, OSD and color writes, and a flipped bit that must fail; every case also checks the serializer start sequence | 859c45b |
| Latency | at most 1.811 source frames in the CI cases, limit 2.1 | 859c45b |
| Source loss | black 95 to 120 us after the loss (limit 213 us, two CI panel frames), relock 1.36 to 2.13 stable source frames (limit 3) | 859c45b |
| Frame store at 1080p line length (`tb/unit/fstore/run.sh --full`) | passes; write FIFO high-water 160 of 512 words, smallest read deadline slack 4.22 us, 1,036,800 words per frame, bus 49.8% busy over a frame and 92.7% over the busiest output line | 859c45b |
| Crossing primitives (`tb/unit/cdc/run.sh`) | 140 checks pass on seeds 1 and 7, including a synchronizer model that samples a changing bit at random | 859c45b |
| Murphi models (`make model`) | buffer exchange 223,304 states and line fetch 5,219,088 states, no error; each fault variant gives its counterexample | 373b91d |
| Planted faults (`tests/mutants.tsv`) | 4 of 4 caught (one in the constraints) | feea14b |
| Synthesis and pack | 34,615 TRELLIS_COMB, 27,798 TRELLIS_FF, 97 DP16KD, 65 MULT18X18D, 212 TRELLIS_IO | 859c45b |
| Place and route, four seeds | only seed 3 meets every analysed clock; seed 1 (committed) misses mem_clk at 102.7 MHz, seeds 2 and 4 miss core_clk at 73.2 and 73.7 MHz (`runs/timing_closure.md`). Not met | 859c45b |
| Place and route before the FIFO flush fix | seeds 1, 2 and 3 met every analysed clock, seed 4 missed mem_clk at 124.2 MHz | c1e26f0 |
| Clock crossings in the routed design (`flow/crossings.py`) | 370 synchronizer first stages in 29 structures, no unsynchronized path, every routed delay within its bound; at c1e26f0 worst 4.10 ns against 8.0 ns and Gray pointers at most 1.56 ns (`runs/crossing_delays.md`); passes on seeds 1 and 3 of 859c45b | 859c45b |
| Bitstream | `ecppack --compress` of seed 3 packs (1,087,199 bytes); no bitstream is committed | 859c45b |
| Line coverage of the top-level testbench | 94.2% over 14 cases (target 90%, `bash tb/run_sim.sh --coverage`) | 859c45b |
| Smoke test of the synthesized netlist (`bash tb/run_netlist.sh`) | passes: four new source frames shown, error register clear | 297a96c |
| Four-state Icarus run after reset | no unknown value on 57 control outputs and MISO from PLL lock to 64 us (`bash tb/run_xcheck.sh`) | 859c45b |

The unit estimates of the requirements sum to 53,000 LUT4, 124 EBR and 100
multipliers. The measured design uses about 29,900 LUT4 equivalents, 97 EBR
and 65 multipliers (per unit in `runs/first_full_pnr.md`); the lanes came
out smaller than estimated, and nothing was padded.

## Known issues

Each item is open, with its reason.

1. Hold time is not analysed. nextpnr-ecp5 reports setup only, and no other
   timer was run on the routed design.
2. The routed delays of the clock-domain crossings were checked on seeds 1
   and 3 of 859c45b and seed 1 of c1e26f0; seeds 2 and 4 were not checked.
3. The SDRAM read capture budget does not close with the assumed data-sheet
   figures (0.2 ns window against 2.0 ns needed, Timing budgets, section Read
   capture). No fixed capture phase closes it; capture training or a
   returned clock is needed, or a smaller real clock-to-pad spread.
4. The LVDS clock-to-data skew budget misses by 0.16 ns with the assumed
   LVDS25E figures, and the trim cells on the clock pairs are set to zero.
5. The SDRAM address and command setup margin is 0.2 ns where a device's
   address pins and clock leave on different die edges.
6. Timing is not closed at 859c45b: only seed 3 of four meets every
   analysed clock. The worst paths are routing across the die (the write
   FIFO output enable towards SDRAM data registers on two edges, mem_ready
   into the write port, the SPI MISO logic placed far from its pin); the
   register stages that would fix them are not made.
7. The netlist smoke test runs the synthesized netlist for one case only and
   checks that new frames appear, not their pixels bit for bit, and it is
   not part of `make test` (7 minutes). The block RAM model's self-test did
   not catch the two model faults that the smoke test exposed.
8. No full-length run at production geometry exists. The top-level testbench
   runs the CI geometry only, and `make full` calls it in that form.
   The 1080p60 and 720p60 rates into 1440p60, the SDRAM efficiency and the
   write FIFO high-water mark at full size are shown only by the frame-store
   testbench at 1080p line length.
9. The drift cases use source offsets of plus and minus 5%, far beyond a
   real source, so that drops and repeats occur within 30 frames.
10. Frames from a core, mem or pnl reset until two panel frames after its
    release are counted, not compared.
11. The source in the testbench cycles through six images, so a slip of
    exactly six frames would pass.
12. The classifier scores 83.6% on the HMI scene (shaded tanks, pipes and
    gradient buttons), which it calls natural image; the bar is met over all
    scenes.
13. The write-urgent level of the SDRAM arbiter is never reached at 1080p60:
    the read port accepts a line only with room for it in the read FIFO, so
    reads never hold the bus long enough. Disabling the level was not caught
    by the frame-store testbench.
14. A soft reset of the mem domain repeats the 200 us power-up wait.
15. Panel timing registers written in one SPI transaction can take effect in
    different panel frames, and the registers reach `pnl_clk` by two equal
    synchronized samples, which assumes a routed skew under one period.
16. If PLL_UL loses lock, `panel_vdd_en` drops without the power-down
    sequence.
17. The ODDR71B bit order (D0 sent first) is taken from the primitive's
    documentation as understood here; nothing on the bench confirmed it.
18. The host memory port drops a write when its queue is full or during a
    core soft reset, with no error bit, and a read after a queued write can
    return the old value for up to one output line.
19. The four-state Icarus run covers 64 us after PLL lock with the SDRAM data
    bus pulled down, before any SDRAM traffic.
20. The shared register window of scaler_core holds four source rows, not
    the five of the architecture: the vertical mirror is folded into the
    per-line row select, so each lane still reads its 5x5 window through the
    mirrored 4x4 block that the rules use. The output is the same.
