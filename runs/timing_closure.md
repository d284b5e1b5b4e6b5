# Timing closure of the FIFO paths

The first full place and route (178dacc, `runs/first_full_pnr.md`) missed
core_clk and mem_clk on every seed. All four worst paths ran through the
crossing FIFO of rtl/common: its RAM output (about 5 ns clock to output)
fed the caller's logic directly, the caller's read enable reached the RAM
address through the pointer adder, and the read-side reset and empty compare
sat on the same path. Three changes followed, each routed with
`flow/pnr_at.sh` (synthesis of the commit in isolation, then
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static`, production
LPF, no `--timing-allow-fail`).

| Commit | Change |
|---|---|
| b8e9042 | reset effect registered inside the FIFO |
| 027fa9f | RAM read into a two-entry fabric output buffer |
| c1e26f0 | pointer increment and RAM-not-empty compare registered |

## Results

| Clock (MHz) | Target | 178dacc seeds 1-4 | 027fa9f seeds 1-2 | c1e26f0 seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|---|
| core_clk | 75.00 | 67.5 / 75.9 / 74.2 / 75.5 | 82.0 / 82.4 | 88.4 | 84.9 | 78.7 | 90.0 |
| mem_clk | 125.00 | 109.8 / 115.1 / 108.8 / 116.2 | 115.9 / 112.2 | 130.6 | 138.9 | 139.1 | 124.2 FAIL |
| pnl_clk | 60.00 | 73.3 / 73.8 / 81.5 / 72.0 | 109.9 / 94.5 | 107.5 | 110.1 | 105.9 | 95.5 |
| src_clk | 74.25 | 171.3 / 143.0 / 162.0 / 153.2 | 175.1 / 130.0 | 163.5 | 155.0 | 172.0 | 160.2 |
| osc_panel | 30.00 | 275.2 / 312.5 / 276.5 / 297.7 | 262.9 / 295.5 | 256.1 | 265.4 | 274.0 | 264.4 |
| nextpnr exit status | | 1 on all | 1 on both | 0 | 0 | 0 | 1 |

At c1e26f0 the committed seed (1) and seeds 2 and 3 meet every clock that
nextpnr analyses. Seed 4 misses mem_clk by 0.8 MHz. Routing took 11.6 to
14.5 minutes per seed with four seeds side by side. Utilization: 34,161
TRELLIS_COMB, 27,706 TRELLIS_FF, 97 DP16KD, 65 MULT18X18D, 212 TRELLIS_IO.

Remaining worst paths at c1e26f0 are dominated by routing:

    seed 1 core_clk  host.spi.cs_n_stable -> ...        1.39 ns logic, 9.93 ns routing
    seed 1 mem_clk   memory.controller.read_entry -> ... 0.66 ns logic, 7.00 ns routing
    seed 4 mem_clk   memory.write_data_fifo.count -> ... 1.08 ns logic, 6.96 ns routing
    seed 4 core_clk  core.maps...storage DOB7 -> ...     5.67 ns logic, 5.44 ns routing

The seed 4 mem_clk path is the FIFO's output-buffer count fanning out to
the select of 97 data bits. The core_clk paths on seed 4 still start at a
tile-map RAM output without a fabric register.

## Not checked

nextpnr-ecp5 does not analyse hold time, so no hold figure exists for any
run. link_eclk has no register-to-register path in the fabric and is not
reported. The routed delays of the clock-domain crossings were not
extracted.

`runs/placement.png` shows seed 1 of c1e26f0, three pixels per tile,
colored by unit (legend in the order of the units' names: lanes magenta,
window buffers dark red, frame store olive, classifier green).

## After the flush change (859c45b)

The CDC testbench then found that a flush moved the Gray read pointer by
several bits in one cycle, and the FIFO was changed to step its read pointer
one entry per cycle (f009530). That change put a pointer compare on the RAM
address path, and 373b91d missed mem_clk on every seed (117.4, 122.7, 110.4,
112.5 MHz). 859c45b steps on a registered flag and count instead:

| Clock (MHz) | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 75.00 | 75.8 | 73.2 FAIL | 76.4 | 73.7 FAIL |
| mem_clk | 125.00 | 102.7 FAIL | 126.0 | 128.0 | 127.5 |
| pnl_clk | 60.00 | 96.6 | 97.9 | 105.7 | 100.9 |
| src_clk | 74.25 | 179.6 | 154.5 | 175.7 | 156.5 |
| osc_panel | 30.00 | 279.5 | 245.2 | 263.4 | 266.3 |
| nextpnr exit status | | 1 | 1 | 0 | 1 |

Only seed 3 meets every analysed clock, so the release rule (the committed
seed and at least one other) is not met at 859c45b. The worst paths are
placement, not logic depth:

    seed 1 mem_clk   write_data_fifo.count -> rd_en -> slot0 CE     1.29 ns logic, 8.44 ns routing
    seed 2 core_clk  handshake.core_open (mem_ready) -> writer LSR  1.86 ns logic, 11.81 ns routing
    seed 4 core_clk  host.spi.cs_n_stable -> miso_pin_d -> IOLOGIC  1.39 ns logic, 12.17 ns routing

The write FIFO's 97-bit output buffer is pulled towards the SDRAM data
registers on the top and right edges, so its load enable crosses the die.
mem_ready fans out from the flush handshake at the upper right to the write
port. The SPI logic was placed at the top while MISO leaves at the lower
left. Each needs a local register stage (a copy of the enable per die edge,
a registered copy of mem_ready in the write port, a fabric stage before the
MISO output register, which lowers the SCK limit by one core_clk period).
None of these was made or routed. Seed 3 packs into a bitstream and its
crossings pass `flow/crossings.py`, as do those of seed 1.

## After the trained capture and the register stages (fb24da9)

The register stages of the core (07645c5), the MISO fabric stage and the
registered QUEUE_FREE (a973657) and the trained read capture with its
register stages (d81f568) were routed together with `flow/pnr_at.sh
fb24da9 1 2`, seeds 1 and 2 side by side. The design now holds 42,877
TRELLIS_COMB and 32,887 TRELLIS_FF.

| Clock (MHz) | Target | seed 1 | seed 2 |
|---|---|---|---|
| core_clk | 75.00 | 95.3 | 90.8 |
| mem_clk | 125.00 | 125.3 | 116.6 FAIL |
| capture_clk | 125.00 | 184.0 | 152.7 |
| pnl_clk | 60.00 | 108.8 | 94.5 |
| src_clk | 74.25 | 148.4 | 145.0 |
| osc_sys | 25.00 | 124.8 | 149.5 |
| osc_panel | 30.00 | 295.0 | 234.3 |
| nextpnr exit status | | 0 | 1 |
| routing minutes | | 16.5 | 14.9 |

core_clk gained 20 MHz on both seeds, and the MISO and mem_ready paths are
gone from the reports. Seed 1 meets every analysed clock with 0.3 MHz to
spare on mem_clk, and seed 2 misses mem_clk. Both worst mem_clk paths are
the controller's choice of the next operation, four LUT levels with most of
the delay in routing:

    seed 1  controller.read_done -> issue_burst -> head_write -> train_writing CE   1.29 ns logic, 6.69 ns routing
    seed 2  controller.read_done -> issue_burst -> head_write -> write_pop CE       1.29 ns logic, 7.28 ns routing

The choice logic needs another register stage, and out of context the frame
store is held at 118 to 123 MHz by the read side of the crossing FIFO
(`runs/ooc_fstore.md`). Seeds 3 and 4 were not run. `flow/crossings.py`
passes on both seeds, with the 96 DQ capture registers accepted as pad
loopbacks. `runs/placement.png` now shows seed 1 of fb24da9 (lanes magenta,
window buffers dark red, frame store olive, classifier green).

## Closure round for the release

Every step below was routed on all four seeds with `flow/pnr_at.sh REV 1 2 3
4` (synthesis of the commit in isolation, `nextpnr-ecp5 --85k --package
CABGA554 --speed 7 --placer static`, production LPF, no allow-fail option),
four seeds side by side, 11 to 17.5 minutes each. Figures are nextpnr's
routed maximum frequencies in MHz against 125 MHz for `mem_clk` and 75 MHz
for `core_clk`.

| Step | Commit | mem_clk seeds 1-4 | core_clk seeds 1-4 | Seeds meeting every clock |
|---|---|---|---|---|
| DQ capture registers placed next to their pins | 25be522 | 121.6 / 118.8 / 123.0 / 119.9 | 82.3 / 77.3 / 81.3 / 80.1 | none |
| crossing FIFO read side retimed, write burst start registered in the controller | 837f3f6 | 144.8 / 114.9 / 111.8 / 134.9 | 90.1 / 87.1 / 84.5 / 76.2 | 1, 4 |
| every SDRAM output stage placed next to its pins (netlist of 837f3f6, seeds 2 and 3 only) | 837f3f6 | - / 101.5 / 112.4 / - | - / 90.6 / 88.3 / - | none of the two |
| output release copied per byte lane through an inverter | 8c5a362 | nextpnr assertion in placement refinement on every seed | | none |
| release copies active high, no LUT before the stage at the pins | 722b75a | 128.9 / 126.2 / 120.7 / 132.6 | 97.4 / 83.0 / 92.1 / 89.3 | 1, 2, 4 |
| pattern word of the next beat registered | b3cb27f | 132.9 / 118.6 / 116.7 / 125.9 | 94.2 / 77.3 / 76.7 / 93.5 | 1, 4 |

At 25be522 the worst `mem_clk` paths were the crossing FIFO's discard count
(a subtraction from the next read pointer and a compare with zero, seeds 1,
3 and 4) and the controller's burst choice driving the write beats (seed 2):

    seed 1  write_data_fifo.rd_flush -> ... -> discard_step DI       2.65 ns logic, 5.58 ns routing
    seed 2  controller.read_done -> issue_burst -> ... -> command DI  1.29 ns logic, 7.13 ns routing

Both were removed at 837f3f6 (`runs/ooc_fstore.md`, section Crossing FIFO
read side, and the registered write burst start in `sdram_ctrl`). Seeds 2
and 3 then failed on a single route each, from the last fabric stage of a DQ
output to its I/O register, which the placer had left near the controller:

    seed 2  pins.data[6].out_near -> pins.data[6].buffer$IOL TXDATA0   0.56 ns logic, 8.14 ns routing
    seed 3  pins.data[9].out_near -> pins.data[9].buffer$IOL TXDATA0   0.56 ns logic, 8.39 ns routing

`flow/place_near_pins.py` now puts every register that feeds or is fed by
the SDRAM I/O logic on the nearest free slice flip-flop, 96 capture and 140
output registers, at most three tiles from their pins. With the stages
fixed, the one output enable register that fed the release stage of all
twelve byte lanes became the limit (8.5 ns to lane 0 on seed 2), so each
lane got its own copy. The first form of the copies put an inverter in
front of the release stage. nextpnr packs such a LUT with its register, and
a fixed place for the register alone made placement stop on an assertion
(`slot == nullptr`, arch.h:585) on all four seeds. The copies are now active
high, and the script stops with a message when a register that it places
takes its data through a LUT (seen on the netlist of 8c5a362).

At 722b75a seed 3 missed on the training pattern decode into the write data
register, four LUT levels with one hop of 4.15 ns:

    seed 3  controller.edge_copy[0].state[2] -> ... -> dq_out DI    1.29 ns logic, 6.99 ns routing

b3cb27f registered the pattern word of the next beat, so that the data
select was one LUT after its register. The 96 new registers followed the
data registers to both die edges, with the decode of the next beat in front
of them, and seeds 2 and 3 missed by more:

    seed 2  controller.write_start -> write_beat_next -> ... -> beat_pattern DI   1.29 ns logic, 7.14 ns routing
    seed 3  controller.write_start -> write_active_next -> ... -> beat_pattern DI 1.29 ns logic, 7.27 ns routing

The change was taken back (b5c8207), so the release has the RTL of 722b75a.
Seed 3 misses `mem_clk` by 4.3 MHz there, on a path of the controller's own
logic, after three attempts of this round that each moved the limit
(crossing FIFO and burst choice, output stage placement, release copies).
The rule of the committed seed and at least one other is met with three of
four seeds.

The first release run (`make full` on a clean clone of 97000e2, RTL of
722b75a) gave the figures of 722b75a, and its logs showed on every seed:

    ERROR: post-placement validity check failed for Bel 'X4/Y2/SLICEA.K0' (no cell)

nextpnr exited 0 on seeds 1, 2 and 4 all the same. The script had kept one
control set per slice, but nextpnr allows one clock and set/reset per tile,
and 44 tiles held a capture register (`capture_clk`) beside an output
register (`mem_clk`). Every such tile held a placed register, and the placer
mixed clocks in no other tile. The script now keeps one control set per
tile, and `flow/pnr_summary.py` fails a seed whose log reports a validity
error (seen on the logs of 722b75a, exit 2). The release was run again
from 23ab3af, whose RTL is that of 722b75a.


## The 1600x900 mode and the follow-ups of release 1.0

Seed 3 of the release missed `mem_clk` on the write side of the read data
FIFO: the full compare, four LUT levels after the synchronized read
pointer, reached the write enable of a block RAM placed across the die.
The full flag is now a register, loaded from the Gray pointers that the
write pointer and the synchronized read pointer hold after the same edge
(a distance of the FIFO depth inverts the two top Gray bits), so it equals
the old compare in every cycle and only `wr_en` and one gate lie between it
and the RAM. Gray to binary is computed per bit as a reduction instead of a
ten-deep chain. The crossing unit testbench passes unchanged (152 checks).
On the release RTL with this change alone (1682310) seed 3 still missed
`mem_clk`, at 123.0 MHz, on the next hop:

    seed 3  controller.write_active_next -> release_copy[1].copy.M   0.67 ns logic, 7.47 ns routing (6.50 ns one net)

The twelve DQ release copies sit at their pins on two die edges, and the
hop from the controller to the far end of the top edge was one die width.
They now take the release from their edge's registered copy of
`write_active`, which has the same value in every cycle (08b3768). With
that and the controller and trainer restructuring of `runs/ooc_fstore.md`,
the release RTL met every clock on seed 3 (`mem_clk` 130.0 MHz, `core_clk`
90.8 MHz).

The whole design was routed on four seeds three times during the merges of
this round, with the production LPF, `--placer static` and the SDRAM pin
registers placed first. Each row is synthesized from the named commit.

| Commit | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| 6dfdff7 (mode 3, LVDS trim, FIFO and controller changes) | met | `mem_clk` 122.2 | `core_clk` 73.3 | met |
| 75916bd (with the reset fixes) | met | `core_clk` 70.4 | met | met |
| e805d5f (power-up after link start) | met | met | met | met |
| ebfbbeb, merged as 730e35d (register read in three stages) | met | met | met | met |

At e805d5f `mem_clk` reaches 129.8, 136.4, 136.5 and 135.2 MHz and
`core_clk` 81.3, 80.4, 80.8 and 87.7 MHz on seeds 1 to 4. Hold (0
violations, worst +0.228 ns over 48,916 pairs), the crossing check (51
structures, 0 unsynchronized), the ODDR71B parallel inputs (worst 6.66 ns
against 15.67 ns) and the DQ routes (lane spread 0.441 ns) pass on every
seed, no seed logs a placement validity error, and seed 1 packs into a
bitstream. The `core_clk` misses of the two earlier rows were in the host
register read and the SDRAM controller's issue logic:

    6dfdff7 seed 2  memory.handshake.mem_open -> controller.issue_activate -> bank_row CE   1.29 ns logic, 6.89 ns routing
    6dfdff7 seed 3  host.spi.bus_addr -> register read select -> host.file.bus_rdata       2.12 ns logic, 11.52 ns routing
    75916bd seed 2  host.spi.bus_addr -> register read select -> host.file.bus_rdata       1.92 ns logic, 12.30 ns routing

e805d5f met these paths by placement alone. The host register read was
then pipelined in three stages (registered one-hot decode, a registered
word per group of registers, and the choice of the group), so no path into
`bus_rdata` has more than three LUT levels, and a register read takes three
`core_clk` cycles instead of one, about 97 cycles before the SPI slave
takes the word. Out of context the host port went from 110.2 / 107.4 to
130.4 / 133.1 MHz at 100 MHz. With it, the four seeds reach `core_clk`
90.1, 83.2, 86.7 and 85.3 MHz and `mem_clk` 127.3, 127.2, 128.3 and 133.3
MHz; hold (0 violations over 49,110 pairs, worst +0.228 ns), crossings
(worst routed delay 5.13 ns), the ODDR71B inputs (worst 7.93 ns) and the DQ
routes (0.441 ns) pass on every seed, and seed 1 packs. The SDRAM issue
logic path of 6dfdff7 was not changed, and `mem_clk` keeps 2% of margin at
worst. These runs are not the release run: release 1.1
needs `make full` from a clean clone of one commit.

## Closing release 1.2 on four seeds

The merged release 1.2 function (b5e0cea) met every clock on seeds 2 and 3
only (`runs/pnr_release12_function.md`). Each step below was synthesized
with `flow/synth.sh` and placed and routed on the four seeds side by side
with `flow/pnr.sh`, and hold, crossings, serializer inputs and DQ routes ran
on every seed with the scripts of `make full`; all of those passed on every
seed of every step. The worst `mem_clk` path of each failing seed decided
the next change.

| Commit | Change | `mem_clk` s1 / s2 / s3 / s4 (MHz) | `core_clk` s1 / s2 / s3 / s4 |
|---|---|---|---|
| b5e0cea | release 1.2 function | 124.9 / 134.3 / 133.8 / 121.4 | 86.3 / 91.6 / 86.2 / 75.1 |
| 356d209 | training pattern term registered from the next beat | 133.2 / 133.4 / 123.4 / 120.5 | 88.8 / 87.4 / 89.6 / 85.9 |
| aecf86d | pattern term looked up from the beat registers; pixel bus stage | 129.4 / 119.5 / 134.8 / 132.3 | 83.1 / 84.2 / 95.7 / 97.0 |
| b4122e7 | DQ release copies without reset | 117.9 / 126.2 / 127.7 / 125.8 | 91.1 / 89.4 / 94.1 / 93.5 |
| 32f952d | mode detector compares registered (`src_clk` 107.0 to 120.0) | 132.6 / 123.4 / 137.3 / 132.2 | 100.8 / 93.3 / 89.8 / 85.3 |
| f3da917 | top-edge DQM flags from copies; crossing FIFOs on DP16KD output registers | 135.0 / 132.3 / 113.7 / 125.0 | 93.5 / 89.6 / 82.6 / 89.3 |
| 85448a5 | `rd_rst` only through `rd_flush` | 126.9 / 120.9 / 116.2 / 130.4 | 86.8 / 87.5 / 86.5 / 86.8 |
| bb2dedc | output stages pulled 0.35 towards the centroid of the output sites | 138.8 / 143.5 / 135.8 / 142.1 | 85.5 / 83.4 / 89.7 / 88.3 |

The failing paths, from the reports:

    356d209 s3/s4  controller write_start (108,20) -> next-beat sum, 4 LUTs -> pattern_term   1.29 ns logic, 6.81-7.01 ns routing
    356d209 s4     core: source pix_frame_start (27,56) -> writer line start and group logic    4.29 ns first hop (85.9 MHz, met)
    aecf86d s2     mem_rst (26,12) -> preset of DQ release copy 9 (114,77)                      7.55 ns routing
    b4122e7 s1     write_data_fifo block RAM DOB, 5.05 ns clock to output -> fetched            3.44 ns routing
    32f952d s2     controller dqm[0] (107,59) -> lane 0 mask stage (8,2)                        7.64 ns routing, no logic
    f3da917 s3     mem_rst -> mem_discard -> write_data_fifo room                               1.08 ns logic, 7.71 ns routing
    f3da917 s4     controller dqm[0] (106,55) -> lane 0 mask stage (8,2)                        7.54 ns routing (125.0 MHz, met)
    85448a5 s3     controller dq_out[0] (109,60) -> lane 0 data stage (3,2)                     8.15 ns routing, no logic

The block RAM output path is the one that the fourth out-of-context attempt
removed (`runs/ooc_fstore.md`), and its first version put `rd_rst` back into
the FIFO's read flags, which 85448a5 took out again. The top-edge DQM copies
did not move `dqm[0]`: the register stayed beside the controller, whose
other inputs pull it, and the far lanes' output registers, placed next to
their pins, were left a whole die width of routing in one cycle. Placing the
output stages part of the way towards the controller
(`flow/place_near_pins.py`, Floorplan, section Placement constraints) split
that route, and all four seeds met every clock, `mem_clk` with 0.64 ns of
slack at worst (135.8 MHz on seed 3, 8.6% above 125 MHz). The place and
route step took 15.7 to 16.5 minutes per seed beside a test run. These runs
are not the release run, which `runs/release_1.2.md` records.

## Closing release 1.3 on four seeds

The release 1.3 function (RTL of c0f4a3c, main at 885dad9) met `core_clk`
on seed 4 only, with the buffer manager's frame-end lookup of the table
heights and generations on the worst path of seeds 1 to 3, and `mem_clk`
missed on seed 2. Each step below was synthesized with `flow/synth.sh` and
placed and routed side by side with `flow/pnr.sh` (static placer), one to
four seeds, and the worst path of every failing seed decided the next
change. These runs are not the release run, which `runs/release_1.3.md`
records.

| Commit | Change | `mem_clk` s1 / s2 / s3 / s4 (MHz) | `core_clk` s1 / s2 / s3 / s4 |
|---|---|---|---|
| 885dad9 | release 1.3 function | 127.4 / 114.6 / 128.4 / 146.8 | 73.7 / 70.9 / 68.3 / 79.9 |
| df90562 | frame identity checks registered a cycle before the staged frame end | 128.0 / 123.4 / - / - | 78.3 / 75.5 / - / - |
| a219384 | address, bank and write data out of the controller's reset block; FIFO take without `rd_flush`; write port input stage | 133.1 / 132.9 / 124.5 / 125.5 | 83.3 / 74.1 / 87.7 / 84.0 |
| c84eb48 | as a219384, output stages pulled 0.46 instead of 0.35 | 133.2 / 127.7 / 128.1 / 133.5 | 68.5 / 78.5 / 85.9 / 82.6 |
| 438ba79 | descriptor output stage; local reset of controller, trainer and memory test; 26 taps of source input delay | 140.6 / 137.8 / 131.8 / 147.8 | 89.0 / 86.0 / 61.4 / 91.4 |
| 6210799 | data word and held pair from the staged bus alone | 140.1 / 138.1 / 130.4 / 137.8 | 86.7 / 88.5 / 93.0 / 89.8 |

The failing paths, from the reports:

    885dad9 s1-s3  frame_code or table_heights -> lookup, compare -> end_good -> complete -> buffer_mode CE    2.75-2.96 ns logic, 10.8-11.7 ns routing, 14 levels
    885dad9 s2     write_data_fifo rd_flush (102,17) -> take -> count -> slot1                               1.29 ns logic, 7.43 ns routing
    df90562 s1/s2  store pixel stage (39,64) -> write port line start and group logic -> desc_entry           4.28 ns first hop (75.5 MHz on s2)
    df90562 s2     mem_rst (17,13) -> dq_out[55] CE, right edge (117,73)                                      7.64 ns routing, no logic
    a219384 s2     write port input stage (39,66) -> group logic (81,28) -> desc_entry CE LUT (34,26) -> back  2.70 and 2.69 ns hops to the descriptor FIFO's side
    a219384 s3/s4  mem_rst (18,28) -> head_known LSR / trainer elapsed LSR (121,18)                          5.50-5.56 ns routing, two LUTs
    c84eb48 s1     write port group logic (116,35) -> LUT by the data FIFO (80,64) -> back (118,35)           3.45 and 3.65 ns hops
    438ba79 s3     the same round trip through the pair enable of the held pair (112,31) -> (82,69) -> (115,30)  3.49 and 3.96 ns hops

Registers in a block with an asynchronous reset that the reset branch does
not assign hold their value through the reset, so synthesis gives them the
reset as a clock enable. `mem_rst`, whose synchronizer the placer puts near
the middle of its loads, then reached the right-edge DQ registers and the
controller's flags through logic. The address, bank and write data now sit
in a block without reset, and the controller, trainer and memory test take
`mem_rst` through one register placed among them (Clocks and resets). The
write port had the same shape of problem twice: its group logic sits by the
descriptor FIFO's control and its data registers by the data FIFO's block
RAM, often 40 tiles apart, and every signal that both used was placed on
one side and routed to the other and back. The descriptor output stage and
the data word and held pair formed from the staged bus alone remove those
round trips. The input stage of the write port was placed near the source
copy of the pixel stage on every seed (3.5 to 4.7 ns first hop), so the
two stages split the route from the source side but do not bring it to the
port.

`flow/output_stage_routes.py` reads the routed delays into and out of the
140 SDRAM output stages. At the pull of 0.35 (885dad9), the worst route
into a stage was 5.20 to 6.25 ns and out to the pins 3.20 to 3.27 ns, an
even pull of 0.44 to 0.48 by the script's linear model. At 0.46 (c84eb48)
they were 4.96 to 5.58 ns and 3.43 to 3.55 ns. Neither route is on a
failing path at either pull, so the pull is kept at 0.46, the mean of the
derived values, and the script reports it on every seed of `make full`.
