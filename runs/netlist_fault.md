# Planted faults in the synthesized netlist

The netlist smoke test had been seen to fail only on a missing RTL folder,
which shows that it can fail but not that it looks at the netlist.
`tb/run_netlist.sh --fault NAME` now plants one fault in a copy of the
synthesized netlist, builds the netlist testbench from that copy and runs
`netlist_smoke`. It passes only when the case runs and fails. A failure to
plant, to build or to run counts as a miss. The two faults are fixed edits
of a named cell, so a later release can run them again:

| Fault | Cell | Planted change |
|---|---|---|
| `data` | `panel.transmitter.data_pair[0].serializer` (ODDR71B) | `.D0(\panel.data_words [1])` becomes `.D0(~\panel.data_words [1])`, one inverted bit of link 0 |
| `stuck` | `buffers.read_valid_TRELLIS_FF_Q` (TRELLIS_FF) | `.DI(\buffers.read_valid_LUT4_A_Z [2])` becomes `.DI(1'h0)`, `read_valid` held at 0 |

The clean netlist came from `flow/synth.sh` at the CI geometry from the RTL
of 3f42a4b, which the later commits of this record leave unchanged, and
both faults were planted in copies of that file:

    bash tb/run_netlist.sh
    TB_NETLIST_FILE=build/tb/netlist/synth/scaler_top_netlist.v bash tb/run_netlist.sh --fault data
    TB_NETLIST_FILE=build/tb/netlist/synth/scaler_top_netlist.v bash tb/run_netlist.sh --fault stuck

| Netlist | Result | Panel frames | Wall of the case |
|---|---|---|---|
| clean | PASS netlist smoke | 8 compared, 4 black, 4 new source frames | 85 s |
| `data` | case fails, fault caught | 11 compared, none black or expected | 118 s |
| `stuck` | case fails, fault caught | 11 compared, all black | 122 s |

Lines of the two failing cases:

    planted in \panel.transmitter.data_pair[0].serializer: .D0(\panel.data_words [1]) became .D0(~\panel.data_words [1])
    case netlist_smoke: FAIL
      FAIL at 219.483 us: panel frame 0 is neither black nor any expected frame
      FAIL at 1291.007 us: timed out waiting for the first source frame on the panel
    PASS planted netlist fault data caught by the smoke case

    planted in \buffers.read_valid_TRELLIS_FF_Q: .DI(\buffers.read_valid_LUT4_A_Z [2]) became .DI(1'h0)
    case netlist_smoke: FAIL
      11 panel frames received, 11 compared (11 black, 0 new source frames), ...
      FAIL at 1291.007 us: timed out waiting for the first source frame on the panel
    PASS planted netlist fault stuck caught by the smoke case

Up to 92c5a3d the smoke case compared each panel frame with black and with
every expected frame of the model, without the internal events that the RTL
build uses, so it caught a fault that changes the picture or stops it, and a
fault that only changes which frame is shown passed it. The faults
are not part of `make test` or `make full`, and the cell names are those of
the current synthesis, so a renamed cell makes the run fail with `the fault
could not be planted` rather than pass.

## Frame numbers

Since 3e66cb2 the netlist run numbers its source frames as the RTL cases do
(`--stamps 256`), and the smoke case names the frame shown from the number
that each panel frame carries. A frame that is not black must equal the
model frame of that number bit for bit. Its source frame must have ended
before the panel frame, no later source frame may have completed before the
earliest output frame start, the numbers never run backwards, and the
first-pixel latency is held to 2.1 source frames. Without the internal
events these times are bounds. An output frame starts at most 26 panel lines
(34.67 us at the CI geometry) before its first pixel, which is the 512 link
words of the output FIFOs, the 8 blanking lines and 2 lines of margin, and a
frame completes at most two source lines after its VS. The RTL cases print
what they measure. Over the 55 cases at 3e66cb2 the start came at most 32.80
us before the first pixel with the default panel timing and 34.57 us in the
three cases that commit another timing (`panel_timing_commit`,
`commit_pending`, `panel_reset_commit`), and a frame completed at most 0.76
us after its VS (`mode3_cvt_reduced`).

The netlist was synthesized by `bash tb/run_netlist.sh` from the RTL of
92c5a3d, and both planted faults ran on copies of it. The fourth row is a
bad input for the new check: a copy of the RTL whose buffer manager takes
the latest frame only at every other output frame start, synthesized with
`TB_RTL`. It shows every second frame twice, always a whole numbered frame
in order. The testbench of 92c5a3d, before the number check, ran on the same
netlist for comparison (`git archive 92c5a3d`, run with `TB_NETLIST_FILE`).

    bash tb/run_netlist.sh
    TB_NETLIST_FILE=clean_netlist.v bash tb/run_netlist.sh --fault data
    TB_NETLIST_FILE=clean_netlist.v bash tb/run_netlist.sh --fault stuck
    TB_RTL=stale/rtl bash tb/run_netlist.sh

| Netlist | `netlist_smoke` (mode 1) | `netlist_smoke_m3` (mode 3) | Result |
|---|---|---|---|
| clean | PASS, 8 compared, 4 black, 4 numbers checked, 100 s | PASS, 8 compared, 4 black, 4 numbers checked, 103 s | PASS netlist smoke, modes 1 and 3 |
| `data` | FAIL, 11 compared, none black or numbered, 146 s | FAIL, the same, 173 s | fault caught by both cases |
| `stuck` | FAIL, 11 compared, all black, 140 s | FAIL, the same, 167 s | fault caught by both cases |
| latest taken at every other start | FAIL, 7 numbers checked, 3 frames shown late, 144 s | FAIL, the same, 145 s | 0 passed, 2 failed |
| the same, testbench of 92c5a3d | PASS, 11 compared, 4 black, 4 new source frames, 137 s | PASS, the same, 131 s | PASS netlist smoke, modes 1 and 3 |

The case walls are from runs beside other simulations. Lines of the failing
cases:

    planted in \panel.transmitter.data_pair[0].serializer: .D0(\panel.data_words [1]) became .D0(~\panel.data_words [1])
      FAIL at 221.824 us: panel frame 0 is neither black nor a numbered source frame
    PASS planted netlist fault data caught by both smoke cases

    planted in \buffers.read_valid_TRELLIS_FF_Q: .DI(\buffers.read_valid_LUT4_A_Z [2]) became .DI(1'h0)
      FAIL at 1293.935 us: timed out waiting for the first source frame on the panel
    PASS planted netlist fault stuck caught by both smoke cases

    case netlist_smoke: FAIL
      FAIL at 755.115 us: panel frame 5 shows source frame 3, but source frame 4 had completed before the output frame started
      FAIL at 968.483 us: panel frame 7 shows source frame 5, but source frame 6 had completed before the output frame started
      FAIL at 1181.759 us: panel frame 9 shows source frame 7, but source frame 8 had completed before the output frame started

A frame shown late by less than the margin of these bounds, or a fault that
changes only the timing of a frame, still passes. Each smoke case runs four
new frames without drift.

## Table entry

Release 1.3 adds a third smoke case, `netlist_smoke_table`. With no source
clock running it stages entry 15 over SPI (code 19, single pixels, 80 of 90
clocks and 48 of 96 lines, window 112 x 68 at (8, 2), border 0x28a0dc) and
commits it. A source of that timing then runs through the netlist, and every
panel frame is judged by the frame-number check above against the model
frames of the entry, which `tb/run_netlist.sh` makes from
`tests/cases/entries/netlist_table.json`. The case also reads the registers
that the Scaler interface gives for a table lock: TABLE_COMMIT 0x0001 and
TABLE_REFUSED 0 before the source clock starts, and once the entry is shown
STATUS bit 0 set with bits 2:1 and 14 clear, SOURCE_MODE 19, TABLE_COMMIT 0
and ERROR with bit 7 alone. The window top of 2 lines keeps the take at the
output frame start. A lower window draws border lines before a later take,
and such a frame is neither black nor a whole numbered frame, so the check
without internal events could not name it.

The first entry tried had 50 active lines in 60. Every frame was black or
its numbered model frame, but the first pixel of each came 2.180 source
frames after it:

    FAIL at 755.142 us: latency of source frame 3 is 2.180251 source frames at its first pixel and 2.192136 at its last, limit 2.1

This comes from the proportions of the CI geometry, not from the netlist. An
output frame starts up to 26 panel lines before its first pixel, a third of
a CI panel frame against 0.02 of a production one, so a completion just
after an output frame start puts the first pixel at the active share of the
source frame plus about 1.33 frames. For 50 of 60 lines that is 2.18, which
this run met. The entry now has 48 active lines in 96, close to the CI modes
(54 of 110, 36 of 73 and 45 of 90), for a worst case near 1.9. The limit
stays at 2.1. By the same arithmetic the CI entries of the RTL table cases
with 48 active lines in 60 (`centred_border`, `step_above`) would pass 2.1 at
their first pixel near the worst phase, and they pass at the phases that
they run.

The netlist was synthesized by `tb/run_netlist.sh` from the RTL of 885dad9,
which cb4dc6f leaves unchanged, and the three runs of cb4dc6f took it with
`TB_NETLIST_FILE`. The testbench builds used one compile job each beside a
coverage run, which is most of the run's wall time.

    TB_NETLIST_FILE=build/tb/netlist/synth/scaler_top_netlist.v TB_BUILD_JOBS=1 bash tb/run_netlist.sh
    TB_NETLIST_FILE=build/tb/netlist/synth/scaler_top_netlist.v TB_BUILD_JOBS=1 bash tb/run_netlist.sh --fault data
    TB_NETLIST_FILE=build/tb/netlist/synth/scaler_top_netlist.v TB_BUILD_JOBS=1 bash tb/run_netlist.sh --fault stuck

| Netlist | `netlist_smoke` | `netlist_smoke_m3` | `netlist_smoke_table` | Result | Wall of the run |
|---|---|---|---|---|---|
| clean | PASS, 8 compared, 4 black, 4 numbers checked, 128 s | PASS, the same, 124 s | PASS, the same, latency 1.180 source frames, 133 s | PASS netlist smoke, modes 1 and 3 and a table entry | 1,306 s |
| `data` | FAIL, 11 compared, none black or numbered, 170 s | FAIL, the same, 177 s | FAIL, 12 compared, none black or numbered, 200 s | fault caught by all three cases | 1,088 s |
| `stuck` | FAIL, 11 compared, all black, 174 s | FAIL, the same, 169 s | FAIL, 12 compared, all black, 192 s | fault caught by all three cases | 1,113 s |

In this netlist the stuck site reads `.DI(\buffers.read_valid_LUT4_B_Z [2])`,
which the fault replaced with `.DI(1'h0)` as before. Every faulty case ends
with the same line, in the table case 0.2 ms later because its source starts
after the commit:

    FAIL at 1293.935 us: timed out waiting for the first source frame on the panel
    FAIL at 1493.005 us: timed out waiting for the first source frame on the panel

The table case checks one entry, committed once before the source starts.
A commit while the entry is shown, a window below the prefetch lines and a
pair source of an entry are left to the RTL cases.
