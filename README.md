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
| `tb/` | Verilator top-level testbench, SDRAM and panel receiver models, unit tests |
| `model/` | bit-exact Python and NumPy model and the frame generator |
| `formal/` | Murphi models of the buffer exchange and the line-fetch pipeline |
| `constraints/` | production LPF |
| `flow/` | synthesis, place and route and report scripts |
| `scripts/` | pin and flow checkers, planted-fault runner, test driver |
| `doc/` | specification, interface, microarchitecture, pins, clocks, budgets, review |
| `runs/` | records of the runs that decided something |
| `tests/cases/` | scene descriptions and seeds written for this project |

## Build and test

The test command, which CI runs on a clean checkout:

    make test

It runs, in order, Verilator lint with `-Wall`, the pin and flow checks, the
model tests, the lane unit tests, the top-level testbench at the CI geometry,
Yosys `synth_ecp5` of the whole production design, `nextpnr-ecp5 --pack-only`
with the production constraints, and the planted-fault check. It needs yosys,
nextpnr-ecp5, ecppack, Verilator, Icarus Verilog and Python 3 with NumPy and
pytest (`.ci/run` installs the Python packages).

Other targets:

| Target | Runs |
|---|---|
| `make model` | the Murphi models (needs Debian's `rumur`), outside CI |
| `make full` | every full-size run: synthesis, place and route on four seeds, timing and utilization reports, the placement picture, the bitstream and the full-length simulations |

`build/` holds every generated file and is not committed.

## Status

Work in progress. This section lists what is met and what is open, with the
commit that produced each figure.

## Known issues

None recorded yet.
