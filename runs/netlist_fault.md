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

The smoke case compares each panel frame with black and with every expected
frame of the model, without the internal events that the RTL build uses,
so it catches a fault that changes the picture or stops it. A fault that
only changes which frame is shown, or its timing, would pass it. The faults
are not part of `make test` or `make full`, and the cell names are those of
the current synthesis, so a renamed cell makes the run fail with `the fault
could not be planted` rather than pass.
