#include "sim.h"

namespace {

using namespace tb;

constexpr int REG_LINE_CLOCKS = 0x0009;
constexpr int REG_FRAME_LINES = 0x000A;
constexpr int REG_LINE_ACTIVE = 0x000D;
constexpr int REG_FRAME_TOTAL = 0x000E;

constexpr int ERROR_SOURCE_LOST = 3;
constexpr int ERROR_DISCARDED = 5;
constexpr int ERROR_UNSUPPORTED = 9;
constexpr int STATUS_UNSUPPORTED = 14;

void check_status(Sim& sim, bool unsupported, int mode, const std::string& when) {
    uint16_t status = sim.spi_read(REG_STATUS, 1)[0];
    int flag = status >> STATUS_UNSUPPORTED & 1;
    int locked = status & 1;
    int found = (status >> 1) & 3;
    sim.note("STATUS 0x" + Sim::hex(status) + " " + when);
    if (flag != int(unsupported) || locked != int(mode != 0) || found != mode)
        sim.fail("STATUS " + when + ": unsupported " + std::to_string(flag) + ", locked " + std::to_string(locked) +
                 ", mode " + std::to_string(found) + "; expected unsupported " + std::to_string(int(unsupported)) +
                 ", locked " + std::to_string(int(mode != 0)) + ", mode " + std::to_string(mode));
}

// the measured source against the timing sent, or all zero
void check_measurements(Sim& sim, const ModeTiming* timing, const std::string& when) {
    struct Entry {
        const char* name;
        int address;
        int want;
    };
    Entry entries[4] = {{"LINE_CLOCKS", REG_LINE_CLOCKS, timing ? timing->total_clocks : 0},
                        {"LINE_ACTIVE", REG_LINE_ACTIVE, timing ? timing->active_clocks : 0},
                        {"FRAME_TOTAL", REG_FRAME_TOTAL, timing ? timing->total_lines : 0},
                        {"FRAME_LINES", REG_FRAME_LINES, timing ? timing->active_lines : 0}};
    std::string text;
    for (const Entry& entry : entries) {
        uint16_t value = sim.spi_read(entry.address, 1)[0];
        text += std::string(text.empty() ? "" : ", ") + entry.name + " " + std::to_string(value);
        if (value != entry.want)
            sim.fail(std::string(entry.name) + " " + std::to_string(value) + " " + when + ", expected " +
                     std::to_string(entry.want));
    }
    sim.note(text + " " + when);
}

Time frame_period(int timing) {
    const ModeTiming& row = mode_timing(timing);
    return Time(double(row.total_clocks) * row.total_lines / row.clock_hz * FS_PER_S);
}

// The link comes up first and the source clock starts later, at line 0, as
// when a cable is plugged in after power-up. The startup settling window stays
// open while nothing completes, so the unsupported frames are never required.
bool start_late(Sim& sim, int timing, Time delay) {
    sim.source.images.clear();
    sim.source.stamps.clear();
    for (const auto& entry : sim.model_of_mode) {
        sim.source.images[entry.first] = entry.second->sources;
        if (entry.second->stamp.frames)
            sim.source.stamps[entry.first] = &entry.second->stamp;
    }
    if (!sim.model_of_mode.count(mode_timing(timing).mode)) {
        sim.fail("no model output for mode " + std::to_string(mode_timing(timing).mode));
        return false;
    }
    sim.source.start_line = 0;
    sim.source.setup(timing, mode_timing(timing).clock_hz, 60, 30, 0.9e-3);
    sim.source.clock.stop();
    sim.top->src_de = 0;
    sim.top->src_hs = 0;
    sim.top->src_vs = 0;
    sim.top->src_data = 0;
    sim.top->eval();
    if (bool(sim.top->probe_geometry_full) != panel_geometry().full) {
        sim.fail("the testbench was built for the other geometry");
        return false;
    }
    if (!sim.run_until([&] { return sim.rx.words_decoded > 100; }, 400 * FS_PER_US, "the panel link to start"))
        return false;
    sim.rx.clock_required = true;
    sim.run_for(delay);
    sim.source.start_clock(sim.now + 1000, 0);
    return true;
}

// VS times of the source from a given time on
std::vector<Time> vs_after(Sim& sim, Time from) {
    std::vector<Time> found;
    for (Time at : sim.source.vs_times)
        if (at >= from)
            found.push_back(at);
    return found;
}

// Two failed frame intervals after the first VS set the unsupported state, so
// its event follows the third VS and comes before the fourth.
void check_event_time(Sim& sim, const ErrorLog& log, int index, Time source_from, const std::string& what) {
    if (int(log.events[ERROR_UNSUPPORTED].size()) <= index)
        return;
    Time at = log.events[ERROR_UNSUPPORTED][index];
    std::vector<Time> vs = vs_after(sim, source_from);
    if (vs.size() < 4) {
        sim.fail(what + ": fewer than four VS sent");
        return;
    }
    sim.note(what + ": unsupported event read " + Sim::format_us(at - vs[2]) + " after the third VS");
    if (at < vs[2] || at > vs[3])
        sim.fail(what + ": unsupported event read at " + Sim::format_us(at) + ", expected between the third VS (" +
                 Sim::format_us(vs[2]) + ") and the fourth (" + Sim::format_us(vs[3]) + ")");
}

void check_nothing_completed(Sim& sim, Time from, Time to, const std::string& what) {
    for (const auto& frame : sim.source.frames)
        if (frame.first_pixel >= from && frame.first_pixel < to && (frame.completed || frame.shown))
            sim.fail("source frame " + std::to_string(frame.id) + " of " + what + " was " +
                     (frame.shown ? "shown" : "completed"));
}

// STATUS once a frame, with the unsupported bit required from the source's own event on
void run_frames(Sim& sim, ErrorLog& log, int frames, Time period, bool never_locked, const std::string& what) {
    size_t events_before = log.events[ERROR_UNSUPPORTED].size();
    for (int frame = 0; frame < frames; frame++) {
        log.run_for(period);
        uint16_t status = sim.spi_read(REG_STATUS, 1)[0];
        bool event_seen = log.events[ERROR_UNSUPPORTED].size() > events_before;
        if (event_seen && (!(status >> STATUS_UNSUPPORTED & 1) || (status & 7)))
            sim.fail("STATUS 0x" + Sim::hex(status) + " with " + what + " after its unsupported event, expected bit 14 set, "
                     "bits 2:0 clear");
        if (never_locked && (status & 7))
            sim.fail("STATUS 0x" + Sim::hex(status) + " with " + what + ": locked or a mode, which it never matches");
    }
}

// A PC timing that no mode supports, from power-up: one unsupported event,
// no loss, nothing shown, the measured timing readable.
void case_unsupported(Sim& sim, int timing, bool never_locked, const std::string& what) {
    drift_clocks(sim);
    if (!start_late(sim, timing, 20 * FS_PER_US))
        return;
    ErrorLog log(sim);
    log.enable();
    Time started = sim.source.resumed_at;
    Time period = frame_period(timing);
    run_frames(sim, log, 8, period, never_locked, what);
    check_status(sim, true, 0, "after 8 frames of " + what);
    check_measurements(sim, &mode_timing(timing), "after 8 frames of " + what);
    sim.finish_checks();
    check_event_time(sim, log, 0, started, what);
    check_nothing_completed(sim, started, NEVER, what);
    log.expect({{ERROR_UNSUPPORTED, 1}});
    sim.note(std::to_string(vs_after(sim, started).size()) + " VS of " + what + " sent");
}

// An unsupported source stops its clock, and another of the same line total
// follows: the stop clears the state and the measurements and counts as a
// change, so the second source raises its own event.
void case_unsupported_clock_stop(Sim& sim) {
    drift_clocks(sim);
    if (!start_late(sim, TIMING_DMT_1366X768, 20 * FS_PER_US))
        return;
    ErrorLog log(sim);
    log.enable();
    Time started = sim.source.resumed_at;
    Time period = frame_period(TIMING_DMT_1366X768);
    run_frames(sim, log, 6, period, true, "1366x768");
    check_status(sim, true, 0, "with 1366x768");
    check_measurements(sim, &mode_timing(TIMING_DMT_1366X768), "with 1366x768");
    check_event_time(sim, log, 0, started, "1366x768");

    Time stopped_at = sim.now;
    sim.source.stop_clock(sim.now);
    log.run_for(20 * FS_PER_US);
    check_status(sim, false, 0, "20 us after the clock stopped");
    check_measurements(sim, nullptr, "20 us after the clock stopped");
    log.run_for(2 * sim.panel_frame());
    check_status(sim, false, 0, "with the clock stopped");
    check_measurements(sim, nullptr, "with the clock stopped");
    Time stop_end = sim.now;

    // same line total, other active clocks and lines per frame
    sim.source.timing = &mode_timing(TIMING_DMT_1360X768);
    sim.source.clock.nominal_hz = sim.source.timing->clock_hz;
    sim.source.start_clock(sim.now + 1000, 0);
    Time restarted = sim.source.resumed_at;
    run_frames(sim, log, 7, frame_period(TIMING_DMT_1360X768), true, "1360x768");
    check_status(sim, true, 0, "with 1360x768");
    check_measurements(sim, &mode_timing(TIMING_DMT_1360X768), "with 1360x768");
    sim.finish_checks();
    check_event_time(sim, log, 1, restarted, "1360x768 after the stop");
    if (log.count(ERROR_UNSUPPORTED, stopped_at, stop_end))
        sim.fail("an unsupported event while the clock was stopped");
    check_nothing_completed(sim, started, NEVER, "either source");
    log.expect({{ERROR_UNSUPPORTED, 2}});
}

// A shown source changes to an unsupported one and back: one loss, then one
// unsupported event, and a relock within three stable source frames. Up to
// the loss, the frame cut by it and a frame ended with a wrong line count
// under the proven lock may each raise ERROR bit 5.
void case_supported_unsupported(Sim& sim, int supported, int unsupported, int discards_allowed, const std::string& what) {
    drift_clocks(sim);
    if (!sim.start(supported, -40, 30))
        return;
    if (!sim.wait_new_frames(3, "steady display"))
        return;
    ErrorLog log(sim);
    log.enable();
    check_status(sim, false, mode_timing(supported).mode, "before the change");
    sim.run_for(random_within(sim, sim.source_frame()));

    Time changed_at = sim.now;
    sim.source.switch_mode(unsupported);
    run_frames(sim, log, 7, frame_period(unsupported), false, what);
    check_status(sim, true, 0, "with " + what);
    check_measurements(sim, &mode_timing(unsupported), "with " + what);
    Time returned_at = sim.now;
    int losses = log.count(ERROR_SOURCE_LOST, changed_at);
    int events = log.count(ERROR_UNSUPPORTED, changed_at);
    if (losses == 1 && events == 1 && log.events[ERROR_UNSUPPORTED][0] < log.events[ERROR_SOURCE_LOST][0])
        sim.fail("the unsupported event came before the loss");

    // The frame that the source model begins at the switch holds every active
    // line of the new timing, so the design may complete it.
    int first_new = int(sim.source.frames.size());
    sim.source.switch_mode(supported);
    if (!sim.run_until([&] { return int(sim.source.frames.size()) > first_new; }, 2 * frame_period(supported),
                       "the first frame after the return"))
        return;
    sim.source.frames[first_new].after_clean_vs = true;
    log.run_for(6 * frame_period(supported));
    check_status(sim, false, mode_timing(supported).mode, "after the return");
    check_measurements(sim, &mode_timing(supported), "after the return");
    sim.finish_checks();
    check_loss_sequence(sim, changed_at, what);
    check_nothing_completed(sim, changed_at, returned_at, what);

    // a frame cut by the loss may be discarded with bit 5, nothing after it
    Time loss_read = log.events[ERROR_SOURCE_LOST].empty() ? changed_at : log.events[ERROR_SOURCE_LOST][0];
    int discards = log.count(ERROR_DISCARDED, loss_read + 1);
    if (discards)
        sim.fail(std::to_string(discards) + " ERROR bit 5 events after the loss, expected none");
    std::map<int, int> wanted = {{ERROR_SOURCE_LOST, 1}, {ERROR_UNSUPPORTED, 1}};
    int early = log.count(ERROR_DISCARDED, 0, loss_read);
    if (early)
        wanted[ERROR_DISCARDED] = early;
    log.expect(wanted);
    if (early > discards_allowed)
        sim.fail(std::to_string(early) + " ERROR bit 5 events up to the loss, expected at most " +
                 std::to_string(discards_allowed));
}

RegisterCase blanking_in_window("unsupported_blanking_in_window",
                                [](Sim& sim) { case_unsupported(sim, TIMING_DMT_1366X768, true, "1366x768"); });
RegisterCase active_over_limit("unsupported_active_over_limit", [](Sim& sim) {
    case_unsupported(sim, TIMING_CVT_1600X1200_REDUCED, false, "1600x1200 reduced blanking");
});
RegisterCase clock_stop("unsupported_clock_stop", case_unsupported_clock_stop);
RegisterCase mode3_and_back("unsupported_from_mode3", [](Sim& sim) {
    case_supported_unsupported(sim, 3, TIMING_DMT_1366X768, 1, "mode 3 to 1366x768 and back");
});
RegisterCase same_total_and_back("unsupported_same_total", [](Sim& sim) {
    case_supported_unsupported(sim, TIMING_CVT_REDUCED, TIMING_CVT_1600X1200_REDUCED, 2,
                               "1600x900 reduced blanking to 1600x1200 reduced blanking and back");
});

}  // namespace
