#include "sim.h"

namespace {

using namespace tb;

// STATUS bit 0 (locked) and bits 2:1 (mode) against the mode expected
void check_status(Sim& sim, int mode, const std::string& when) {
    uint16_t status = sim.spi_read(REG_STATUS, 1)[0];
    int locked = status & 1;
    int found = (status >> 1) & 3;
    sim.note("STATUS 0x" + Sim::hex(status) + " " + when);
    if (locked != (mode != 0) || found != mode)
        sim.fail("STATUS " + when + ": locked " + std::to_string(locked) + ", mode " + std::to_string(found) +
                 ", expected " + (mode ? "locked, mode " + std::to_string(mode) : std::string("not locked, mode 0")));
}

bool require_mode3_model(Sim& sim) {
    if (sim.model_of_mode.count(3))
        return true;
    sim.fail("no model output for mode 3");
    return false;
}

int frames_shown_of_mode(Sim& sim, int mode, Time after) {
    int count = 0;
    int previous = -2;
    for (const auto& entry : sim.shown) {
        if (entry.first > after && entry.second >= 0 && entry.second != previous &&
            sim.source.frames[entry.second].mode == mode)
            count++;
        previous = entry.second;
    }
    return count;
}

Time frame_period(int timing) {
    const ModeTiming& row = mode_timing(timing);
    return Time(double(row.total_clocks) * row.total_lines / row.clock_hz * FS_PER_S);
}

// The source starts once the frame store is trained, at a random line, so
// that the first lock is timed from the first stable VS like a relock. A
// relock follows one active line that is 3 clocks short (timing leaves the
// mode).
void case_lock_relock(Sim& sim) {
    drift_clocks(sim);
    if (!require_mode3_model(sim))
        return;
    std::uniform_int_distribution<int> line(0, mode_timing(3).total_lines - 1);
    sim.source.start_line = line(sim.random);
    sim.source_start = 1200 * FS_PER_US + random_within(sim, frame_period(3));
    bool ready_checked = false;
    sim.on_step_hook = [&] {
        if (ready_checked || !sim.top->src_clk)
            return;
        ready_checked = true;
        if (!sim.top->probe_mem_ready || sim.rx.words_decoded == 0)
            sim.fail("the frame store or the link was not ready when the source started; start it later");
    };
    if (!sim.start(3, -70, 30))
        return;
    sim.on_step_hook = nullptr;

    Time stable_vs = sim.source.first_clean_vs_after_interruption;
    Time first_shown = NEVER;
    for (const auto& entry : sim.shown)
        if (entry.second >= 0) {
            first_shown = entry.first;
            break;
        }
    if (stable_vs == NEVER || first_shown == NEVER) {
        sim.fail("first lock: no stable VS or no frame shown");
        return;
    }
    double frames = double(first_shown - stable_vs) / double(sim.source_frame());
    sim.note("source started at " + Sim::format_us(sim.source_start) + ", line " + std::to_string(sim.source.start_line) +
             "; first lock: first new pixel " + Sim::format_us(first_shown - stable_vs) + " after the first stable VS (" +
             std::to_string(frames) + " source frames, limit 3)");
    if (frames > 3.0)
        sim.fail("first lock took " + std::to_string(frames) + " source frames, limit 3");
    check_status(sim, 3, "after the first lock");

    if (!sim.wait_new_frames(2, "steady display"))
        return;
    sim.source.plant_line_fault(SourceModel::LineFault::short_de, sim.source.timing->active_lines / 2, 3);
    if (!sim.run_until([&] { return sim.source.fault_at != NEVER; }, 3 * sim.source_frame(), "the short line"))
        return;
    Time fault_at = sim.source.fault_at;
    sim.run_for(6 * sim.source_frame());
    check_status(sim, 3, "after the relock");
    sim.finish_checks();
    check_loss_sequence(sim, fault_at, "short DE line");
    sim.check_error_register(0);
}

// A change while the panel is at output line 400 of 1440, so the frame on
// the panel is finished from the old mode's store at its own geometry.
void case_mode_change(Sim& sim, int from, int to) {
    drift_clocks(sim);
    if (!require_mode3_model(sim))
        return;
    if (!sim.start(from, -80, 30))
        return;
    if (!sim.wait_new_frames(3, "steady display"))
        return;
    sim.run_for(random_within(sim, sim.source_frame()));
    int line = panel_geometry().height * 400 / 1440;
    if (!sim.run_until([&] { return sim.rx.lines_in_frame() == line + 1; }, 2 * sim.panel_frame(), "output line 400"))
        return;
    Time changed_at = sim.now;
    sim.source.switch_mode(to);
    sim.run_for(7 * sim.source_frame());
    check_status(sim, to, "after the change");
    sim.finish_checks();
    check_loss_sequence(sim, changed_at, "mode change");

    int during = -2;
    for (const auto& entry : sim.shown)
        if (entry.first < changed_at)
            during = entry.second;
    if (during < 0 || sim.source.frames[during].mode != from)
        sim.fail("the panel frame at the change was not a compared frame of mode " + std::to_string(from));
    else
        sim.note("panel frame at the change: source frame " + std::to_string(sim.source.frames[during].id) + " of mode " +
                 std::to_string(from) + ", bit-exact");
    int shown = frames_shown_of_mode(sim, to, changed_at);
    sim.note(std::to_string(shown) + " frames of mode " + std::to_string(to) + " shown after the change");
    if (shown < 3)
        sim.fail("only " + std::to_string(shown) + " frames of mode " + std::to_string(to) + " shown after the change");
    sim.check_error_register(0);
}

// CVT reduced blanking is mode 3: 62 clocks per line, inside the line window,
// and 84 lines. The source runs 5% slow, so that a line lasts 100 core_clk
// cycles, above the mode-3 line limit of 96 source clocks. A limit counted in
// core_clk would then declare a loss on every line.
void case_cvt_reduced(Sim& sim) {
    drift_clocks(sim);
    if (!sim.start(TIMING_CVT_REDUCED, -50000, 50))
        return;
    check_status(sim, 3, "with CVT reduced blanking");
    sim.run_for(24 * sim.panel_frame());
    sim.finish_checks();
    sim.check_error_register(0);
    sim.check_counters();
    if (sim.frames_new < 16)
        sim.fail("only " + std::to_string(sim.frames_new) + " new frames shown in 24 panel frames");
}

// CVT normal blanking matches no mode: from mode 3 the panel goes black, the
// link keeps running, STATUS shows no mode, and nothing is written until the
// source returns to mode 3.
void case_cvt_normal(Sim& sim) {
    drift_clocks(sim);
    if (!sim.start(3, 40, 30))
        return;
    if (!sim.wait_new_frames(2, "steady display"))
        return;
    sim.run_for(random_within(sim, sim.source_frame()));
    Time changed_at = sim.now;
    int received_before = sim.frames_received;
    sim.source.switch_mode(TIMING_CVT_NORMAL);
    sim.run_for(3 * sim.panel_frame());
    check_status(sim, 0, "with CVT normal blanking");
    sim.run_for(5 * sim.panel_frame());
    Time returned_at = sim.now;
    int received = sim.frames_received - received_before;
    sim.source.switch_mode(3);
    sim.run_for(5 * sim.source_frame());
    check_status(sim, 3, "after the return to mode 3");
    sim.finish_checks();
    check_loss_sequence(sim, changed_at, "CVT normal blanking");

    sim.note(std::to_string(received) + " panel frames received in " + Sim::format_us(returned_at - changed_at) +
             " of CVT normal blanking");
    if (received < 7)
        sim.fail("the link delivered only " + std::to_string(received) + " panel frames in 8 panel frame times");
    for (const auto& frame : sim.source.frames)
        if (frame.first_pixel > changed_at && frame.first_pixel < returned_at && (frame.completed || frame.shown))
            sim.fail("source frame " + std::to_string(frame.id) + " of CVT normal blanking was " +
                     (frame.shown ? "shown" : "completed"));
    Time first_black = NEVER;
    for (const auto& entry : sim.shown) {
        if (entry.first > changed_at && entry.second < 0 && first_black == NEVER)
            first_black = entry.first;
        if (first_black != NEVER && entry.first > first_black && entry.first < returned_at && entry.second >= 0)
            sim.fail("a frame other than black was shown during CVT normal blanking");
    }
    sim.check_error_register(0);
}

RegisterCase lock_relock("mode3_lock_relock", case_lock_relock);
RegisterCase change_1_3("mode_change_1_to_3", [](Sim& sim) { case_mode_change(sim, 1, 3); });
RegisterCase change_3_2("mode_change_3_to_2", [](Sim& sim) { case_mode_change(sim, 3, 2); });
RegisterCase change_2_3("mode_change_2_to_3", [](Sim& sim) { case_mode_change(sim, 2, 3); });
RegisterCase cvt_reduced("mode3_cvt_reduced", case_cvt_reduced);
RegisterCase cvt_normal("mode3_cvt_normal", case_cvt_normal);

}  // namespace
