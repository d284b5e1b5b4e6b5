# Panel oscillator stop

A stopped `osc_panel` is the usual cause of a PLL_UL loss of lock. Up to
6ff86ac, `clock_reset` took that lock only into the `osc_panel` domain
(`panel_lock_sync` and the link start sequencer), and the power sequencer
followed `link_running`. With the oscillator stopped, nothing saw the loss,
so the backlight stayed on and the link ran on from the unlocked VCO until
the oscillator returned. Since 54ac8af the lock is also taken into `osc_sys`,
which stops the edge clock, holds the serializers in reset and starts the
power-down (Scaler specification, section Resets).

Two top-level cases hold `osc_panel` low for 20 us with the panel powered
and the link running. `power_osc_panel_stop` first commits power delays of
2, 5, 8 and 3 ticks, so that T3 and T4 (10.24 and 3.84 us) end inside the
stop, and follows the relock, the link start, the power-up and two
bit-exact frames. `power_osc_panel_stop_defaults` keeps the default delays,
so the relock and the link start fall in T3, and it ends at backlight on.
Both require the backlight off within six `osc_sys` cycles of LOCK's fall,
`link_rst` high and no edge on `link_eclk` or on the LVDS pins from 0.2 us
after that until the oscillator returns, the data enable off T3 after the
backlight and VDD off T4 later. After the return they check the order VDD,
data, backlight with T1 and T2, and that VDD rises again no earlier than
the release of the serializers.

The testbench EHXPLLL model took the first reference edge after a gap as one
PFD period, so after a 20 us stop its outputs stood still for about 12 ms.
It now takes an edge more than three PFD periods after the last one as the
start of a new reference. The outputs go on from the next edge at the new
period, in phase with the reference, and LOCK returns after LOCK_CYCLES
edges as after a reset (2.13 us for PLL_UL). The clocks selftest checks
this after a 20 us stop and fails on the previous model (0 CLKOP edges in
the 10 us after the return). With a continuous reference the model is
unchanged. All 102 CI-geometry cases of 6ff86ac gave the same log lines
with both models apart from the wall time, and so did the four-state run
and the three netlist smoke cases on one netlist.

## Results

The cases were run with `bash tb/run_sim.sh` on the RTL of 6ff86ac (through
`TB_RTL`) and after 54ac8af was merged.

| Case | RTL of 6ff86ac | After 54ac8af | Simulated | Wall |
|---|---|---|---|---|
| `power_osc_panel_stop` | fails | passes | 1,484 us | 81 to 98 s |
| `power_osc_panel_stop_defaults` | fails | passes | 1,407 us | 93 s |

On the RTL of 6ff86ac both cases fail with these lines (quick delays):

    backlight still on when osc_panel returned, 19.895 us after the loss of lock
    link_rst low for the whole osc_panel stop, so the serializers were never held in reset
    link_eclk ran until 931.034 us, 19.893 us after the loss of lock (limit 0.440 us), with osc_panel stopped until 931.035 us
    LVDS pairs toggled until 931.034 us, 19.893 us after the loss of lock (limit 0.440 us), with osc_panel stopped until 931.035 us
    data enable off at 941.490 us, after osc_panel returned
    VDD off at 945.370 us, after osc_panel returned

After 54ac8af the figures of `power_osc_panel_stop` are these.

| Event | Time |
|---|---|
| LOCK falls after the stop | 0.139 us |
| backlight off after LOCK falls (limit 0.24 us) | 0.136 us |
| `link_rst` high, last `link_eclk` edge, last pin change, after LOCK falls | 0.096, 0.112, 0.097 us |
| backlight off to data enable off (T3, 8 ticks) | 10.280 us |
| data enable off to VDD off (T4, 3 ticks) | 3.880 us |
| relock after the return | 2.133 us |
| serializers released after the relock | 3.233 us |
| VDD on after the release | 0.388 us |
| VDD on to data on at the pins (T1, 2 ticks) | 2.684 us |
| data on to backlight on (T2, 5 ticks) | 6.356 us |

With the default delays the backlight is off 0.138 us after LOCK falls, T3
and T4 measure 257.317 and 14.120 us, and VDD stays off for one `osc_sys`
cycle (0.040 us), because the link start ended 246 us before. From the
relock to the end of T3 the link sends frames again, since the data enable
is still on.

After the merge the cases `power_pll_ul_loss`, `power_pll_urc_loss`,
`power_commit`, `power_commit_pending`, `commit_pending`, `lvds_trim`,
`panel_reset_commit`, `panel_timing_commit`, `link_relock_alignment`,
`pattern_trim`, `pattern_link_swap`, the reset cases of modes 1 and 3,
`core_reset_mid_write`, `host_core_reset_access`, `host_writes_across_reset`
and the two memory test reset cases all pass, as before.

The stop is run only with the oscillator held low and for 20 us. A stop
short enough for the model to miss it (under three to seven PFD periods)
and a return at another frequency are not run, and the production geometry
runs neither case.
