/* verilator lint_off UNUSEDPARAM */
module EHXPLLL #(
    parameter integer CLKI_DIV = 1,
    parameter integer CLKFB_DIV = 1,
    parameter integer CLKOP_DIV = 8,
    parameter integer CLKOS_DIV = 8,
    parameter integer CLKOS2_DIV = 8,
    parameter integer CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter integer CLKOP_CPHASE = 0,
    parameter integer CLKOS_CPHASE = 0,
    parameter integer CLKOS2_CPHASE = 0,
    parameter integer CLKOS3_CPHASE = 0,
    parameter integer CLKOP_FPHASE = 0,
    parameter integer CLKOS_FPHASE = 0,
    parameter integer CLKOS2_FPHASE = 0,
    parameter integer CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter CLKOP_TRIM_POL = "RISING",
    parameter integer CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING",
    parameter integer CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter integer PLL_LOCK_MODE = 0,
    parameter integer PLL_LOCK_DELAY = 200,
    parameter STDBY_ENABLE = "DISABLED",
    parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED",
    parameter integer LOCK_CYCLES = 64
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output reg  CLKOP = 1'b0,
    output reg  CLKOS = 1'b0,
    output reg  CLKOS2 = 1'b0,
    output reg  CLKOS3 = 1'b0,
    output reg  LOCK = 1'b0,
    output reg  INTLOCK = 1'b0,
    output wire REFCLK,
    output wire CLKINTFB
);

    /* verilator lint_on UNUSEDPARAM */
    /* verilator lint_off WIDTHEXPAND */
    /* verilator lint_off ZERODLY */

    // The VCO is locked to the reference in frequency and phase: every
    // PFD edge fixes the VCO tick count, and the edges in between follow
    // the last measured PFD period, so oscillator drift reaches the outputs.
    // Time is counted in eighths of a VCO period (the FPHASE step).

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused_inputs = &{CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
                           PLLWAKESYNC, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3, 1'b0};
    /* verilator lint_on UNUSEDSIGNAL */

    localparam integer FEEDBACK_DIV =
        (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : CLKOP_DIV;
    localparam integer FEEDBACK_PHASE =
        (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? 8 * CLKOS_CPHASE + CLKOS_FPHASE :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? 8 * CLKOS2_CPHASE + CLKOS2_FPHASE :
        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? 8 * CLKOS3_CPHASE + CLKOS3_FPHASE :
                                                                 8 * CLKOP_CPHASE + CLKOP_FPHASE;
    localparam integer TICKS_PER_PFD = 8 * CLKFB_DIV * FEEDBACK_DIV;

    assign REFCLK = CLKI;
    assign CLKINTFB = CLKOP;

    // Loss of lock forced by the testbench (tb_top writes it by name): LOCK
    // drops and the outputs stop at once, cutting a high phase short, and
    // lock is gained again from the reference as after a reset.
    reg  force_unlock = 1'b0;
    wire held = (PLLRST_ENA == "ENABLED" && RST) || (STDBY_ENABLE == "ENABLED" && STDBY) || force_unlock;

    real    anchor_time = 0.0;
    real    tick_time = 0.0;
    real    last_pfd = -1.0;
    longint anchor_tick = 0;
    longint vco_tick = 0;
    integer input_edges = 0;
    integer stable_edges = 0;
    reg     running = 1'b0;
    reg     reference_lost = 1'b0;
    reg     restarting = 1'b0;

    // reference edges
    always begin
        @(posedge CLKI or posedge held);
        if (held) begin
            running = 1'b0;
            LOCK = 1'b0;
            INTLOCK = 1'b0;
            stable_edges = 0;
            last_pfd = -1.0;
            input_edges = 0;
            reference_lost = 1'b0;
            restarting = 1'b0;
        end else begin
            input_edges = input_edges + 1;
            if (input_edges >= CLKI_DIV) begin
                input_edges = 0;
                if (reference_lost || (last_pfd >= 0.0 && tick_time > 0.0 &&
                                       $realtime - last_pfd > 3.0 * tick_time * TICKS_PER_PFD)) begin
                    // first edge after a gap: no period to measure yet
                    reference_lost = 1'b0;
                    restarting = 1'b1;
                    stable_edges = 0;
                end else if (last_pfd >= 0.0) begin
                    if (tick_time > 0.0 &&
                        ($realtime - last_pfd) > 0.99 * tick_time * TICKS_PER_PFD &&
                        ($realtime - last_pfd) < 1.01 * tick_time * TICKS_PER_PFD) begin
                        if (stable_edges < LOCK_CYCLES)
                            stable_edges = stable_edges + 1;
                    end else begin
                        stable_edges = 0;
                    end
                    // After a gap the outputs go on from the tick count that
                    // the VCO has reached, rounded up to the next feedback
                    // edge, so they keep their phase to the reference and none
                    // waits out the gap.
                    if (restarting) begin
                        restarting = 1'b0;
                        vco_tick = anchor_tick + longint'(($realtime - anchor_time) / tick_time);
                        anchor_tick = ((vco_tick + TICKS_PER_PFD - 1) / TICKS_PER_PFD) * TICKS_PER_PFD;
                    end else begin
                        anchor_tick = anchor_tick + TICKS_PER_PFD;
                    end
                    tick_time = ($realtime - last_pfd) / TICKS_PER_PFD;
                    anchor_time = $realtime;
                    running = 1'b1;
                end
                last_pfd = $realtime;
                LOCK = stable_edges >= LOCK_CYCLES;
                INTLOCK = LOCK;
            end
        end
    end

    // Reference loss: the VCO runs on at its last frequency. On the reference's
    // return the outputs restart from its new period and lock is gained after
    // LOCK_CYCLES edges, as after a reset.
    always begin
        wait (running && tick_time > 0.0);
        #(4.0 * tick_time * TICKS_PER_PFD);
        if ($realtime - last_pfd > 3.0 * tick_time * TICKS_PER_PFD) begin
            LOCK = 1'b0;
            INTLOCK = 1'b0;
            stable_edges = 0;
            input_edges = 0;
            reference_lost = 1'b1;
            restarting = 1'b0;
        end
    end

    // Dynamic phase: PHASESEL 00 CLKOS, 01 CLKOS2, 10 CLKOS3, 11 CLKOP. Each
    // PHASESTEP pulse moves the selected output by one tick, later for
    // PHASEDIR 0 and earlier for 1, taken at the falling edge. The pulse must
    // be high and then low for PHASE_PULSE_TICKS each, with PHASEDIR and
    // PHASESEL steady while it is high. Step, edge and widths are assumed.
    // An output's edge already scheduled keeps its time, so a step shows
    // from the following edge. phase_errors counts every broken rule.
    localparam integer PHASE_PULSE_TICKS = 32;

    /* verilator lint_off BLKSEQ */

    integer  dynamic_phase [4];
    integer  phase_steps = 0;
    integer  phase_errors = 0;
    realtime phase_step_rose = -1.0e9;
    realtime phase_step_fell = -1.0e9;
    reg [2:0] phase_control = 3'd0;

    // a PLL reset restarts every output at its static phase
    always @(posedge held)
        for (int output_index = 0; output_index < 4; output_index++)
            dynamic_phase[output_index] = 0;

    initial
        for (int output_index = 0; output_index < 4; output_index++)
            dynamic_phase[output_index] = 0;

    function automatic integer selected_output(input [1:0] select);
        selected_output = select == 2'b00 ? 1 : select == 2'b01 ? 2 : select == 2'b10 ? 3 : 0;
    endfunction

    task automatic phase_error(input string text);
        phase_errors = phase_errors + 1;
        if (phase_errors <= 10)
            $display("pll error at %0.3f ns: %s", $realtime, text);
    endtask

    always @(posedge PHASESTEP) begin
        if (DPHASE_SOURCE == "ENABLED") begin
            if (tick_time > 0.0 && $realtime - phase_step_fell < PHASE_PULSE_TICKS * tick_time)
                phase_error($sformatf("PHASESTEP low for %0.3f ns between steps (%0.3f needed)",
                            $realtime - phase_step_fell, PHASE_PULSE_TICKS * tick_time));
            phase_step_rose = $realtime;
            phase_control = {PHASESEL1, PHASESEL0, PHASEDIR};
        end
    end

    always @(PHASEDIR or PHASESEL1 or PHASESEL0)
        if (DPHASE_SOURCE == "ENABLED" && PHASESTEP)
            phase_error("PHASEDIR or PHASESEL changed while PHASESTEP was high");

    always @(negedge PHASESTEP) begin
        if (DPHASE_SOURCE == "ENABLED") begin
            phase_step_fell = $realtime;
            if (tick_time <= 0.0 || !LOCK)
                phase_error("PHASESTEP pulse while the PLL is not locked");
            else if ($realtime - phase_step_rose < PHASE_PULSE_TICKS * tick_time)
                phase_error($sformatf("PHASESTEP high for %0.3f ns (%0.3f needed)",
                            $realtime - phase_step_rose, PHASE_PULSE_TICKS * tick_time));
            else begin
                dynamic_phase[selected_output(phase_control[2:1])] =
                    dynamic_phase[selected_output(phase_control[2:1])] + (phase_control[0] ? -1 : 1);
                phase_steps = phase_steps + 1;
            end
        end
    end

    always @(posedge PHASELOADREG)
        if (DPHASE_SOURCE == "ENABLED")
            phase_error("PHASELOADREG is not modelled");

    /* verilator lint_on BLKSEQ */

    // next edge of an output: its edges sit at phase + k * 4 * divider ticks
    function automatic longint next_edge(input integer divider, input integer phase, input longint after);
        longint half;
        longint offset;
        longint position;
        longint count;
        begin
            half = 4 * divider;
            offset = phase - FEEDBACK_PHASE;
            position = anchor_tick + longint'(($realtime - anchor_time) / tick_time);
            count = (position - offset) / half;
            while (offset + count * half <= position || count <= after)
                count = count + 1;
            while (offset + (count - 1) * half > position && count - 1 > after)
                count = count - 1;
            next_edge = count;
        end
    endfunction

    function automatic real edge_delay(input integer divider, input integer phase, input longint count);
        real when;
        begin
            when = anchor_time + real'(phase - FEEDBACK_PHASE + count * 4 * divider - anchor_tick) * tick_time;
            edge_delay = (when > $realtime + 1.0e-6) ? when - $realtime : 1.0e-6;
        end
    endfunction

    generate
        if (CLKOP_ENABLE == "ENABLED") begin : clkop_output
            longint edge_count = -1;
            always begin
                if (!running || held) begin
                    CLKOP = 1'b0;
                    wait (running && !held);
                end else begin
                    edge_count = next_edge(CLKOP_DIV, 8 * CLKOP_CPHASE + CLKOP_FPHASE + dynamic_phase[0], edge_count);
                    #(edge_delay(CLKOP_DIV, 8 * CLKOP_CPHASE + CLKOP_FPHASE + dynamic_phase[0], edge_count));
                    if (running && !held)
                        CLKOP = (edge_count % 2) == 0;
                end
            end
        end
    endgenerate

    generate
        if (CLKOS_ENABLE == "ENABLED") begin : clkos_output
            longint edge_count = -1;
            always begin
                if (!running || held) begin
                    CLKOS = 1'b0;
                    wait (running && !held);
                end else begin
                    edge_count = next_edge(CLKOS_DIV, 8 * CLKOS_CPHASE + CLKOS_FPHASE + dynamic_phase[1], edge_count);
                    #(edge_delay(CLKOS_DIV, 8 * CLKOS_CPHASE + CLKOS_FPHASE + dynamic_phase[1], edge_count));
                    if (running && !held)
                        CLKOS = (edge_count % 2) == 0;
                end
            end
        end
    endgenerate

    generate
        if (CLKOS2_ENABLE == "ENABLED") begin : clkos2_output
            longint edge_count = -1;
            always begin
                if (!running || held) begin
                    CLKOS2 = 1'b0;
                    wait (running && !held);
                end else begin
                    edge_count = next_edge(CLKOS2_DIV, 8 * CLKOS2_CPHASE + CLKOS2_FPHASE + dynamic_phase[2], edge_count);
                    #(edge_delay(CLKOS2_DIV, 8 * CLKOS2_CPHASE + CLKOS2_FPHASE + dynamic_phase[2], edge_count));
                    if (running && !held)
                        CLKOS2 = (edge_count % 2) == 0;
                end
            end
        end
    endgenerate

    generate
        if (CLKOS3_ENABLE == "ENABLED") begin : clkos3_output
            longint edge_count = -1;
            always begin
                if (!running || held) begin
                    CLKOS3 = 1'b0;
                    wait (running && !held);
                end else begin
                    edge_count = next_edge(CLKOS3_DIV, 8 * CLKOS3_CPHASE + CLKOS3_FPHASE + dynamic_phase[3], edge_count);
                    #(edge_delay(CLKOS3_DIV, 8 * CLKOS3_CPHASE + CLKOS3_FPHASE + dynamic_phase[3], edge_count));
                    if (running && !held)
                        CLKOS3 = (edge_count % 2) == 0;
                end
            end
        end
    endgenerate

    /* verilator lint_on ZERODLY */
    /* verilator lint_on WIDTHEXPAND */

endmodule
