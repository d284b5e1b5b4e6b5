#include "sim.h"

namespace {

using namespace tb;

// oscillator offsets of a few hundred ppm with slow drift
void full_clocks(Sim& sim) {
    sim.osc_sys.offset_ppm = 150;
    sim.osc_sys.drift_ppm = 50;
    sim.osc_sys.drift_period_s = 23e-3;
    sim.osc_panel.offset_ppm = -250;
    sim.osc_panel.drift_ppm = 50;
    sim.osc_panel.drift_period_s = 41e-3;
}

double source_ppm(int timing) {
    switch (timing) {
    case 1: return 300;
    case 3: return 250;
    case TIMING_CVT_REDUCED: return -150;
    default: return -200;
    }
}

const char* mode_name(int mode) { return mode == 1 ? "1080p" : mode == 2 ? "720p" : "1600x900"; }

bool full_start(Sim& sim, int mode) {
    full_clocks(sim);
    if (!sim.start(mode, source_ppm(mode), 50))
        return false;
    sim.source.clock.drift_period_s = 31e-3;
    return true;
}

// The capture status block is read over SPI half a panel frame after every
// output frame start, and the taps and windows after every training and at
// the end, while the case makes no SPI access of its own. Once trained,
// every output frame outside a reset window must hold a tracking run.
constexpr int REG_CAPTURE_STATUS = 0x0051;
constexpr int REG_CAPTURE_TAP0 = 0x0060;
constexpr int REG_CAPTURE_WINDOW0 = 0x0070;
constexpr int LANES = 12;

class CaptureLog {
public:
    explicit CaptureLog(Sim& sim) : sim(sim) { sim.on_step_hook = [this] { step(); }; }

    ~CaptureLog() { sim.on_step_hook = nullptr; }

    struct Reading {
        int frame = 0;
        Time start = 0;
        Time at = 0;
        std::vector<uint16_t> status;

        bool trained() const { return status[0] & 1; }
        int phase() const { return status[0] >> 8; }
        int latency() const { return (status[0] >> 4) & 0xF; }
    };

    Sim& sim;
    std::vector<Reading> readings;
    bool stopped = false;
    int frames = 0;
    int last_start = 0;
    Time last_start_at = 0;
    Time read_at = NEVER;
    size_t first = 0;
    bool pending = false;
    bool settings_pending = false;
    bool settings_wanted = false;
    uint16_t settings_trainings = 0xFFFF;
    std::vector<uint16_t> taps;
    std::vector<uint16_t> windows;
    Reading reading;

    void step() {
        int start = sim.top->probe_output_frame_start;
        if (start && !last_start) {
            frames++;
            last_start_at = sim.now;
            if (!stopped)
                read_at = sim.now + sim.panel_frame() / 2;
        }
        last_start = start;
        if ((pending || settings_pending) && sim.spi.finished.size() > first && !sim.spi.busy())
            collect();
        if (pending || settings_pending || sim.spi.busy() || sim.top->probe_core_rst)
            return;
        first = sim.spi.finished.size();
        if (settings_wanted) {
            settings_wanted = false;
            settings_pending = true;
            sim.spi.read(REG_CAPTURE_TAP0, LANES);
            sim.spi.read(REG_CAPTURE_WINDOW0, LANES);
            sim.spi.kick(sim.now);
        } else if (!stopped && read_at <= sim.now) {
            read_at = NEVER;
            reading = Reading();
            reading.frame = frames;
            reading.start = last_start_at;
            pending = true;
            sim.spi.read(REG_CAPTURE_STATUS, 5);
            sim.spi.kick(sim.now);
        }
    }

    void collect() {
        const auto& done = sim.spi.finished;
        if (settings_pending) {
            taps = done[first].result;
            windows = done[first + 1].result;
            settings_pending = false;
            sim.note("capture taps " + list(taps) + "; windows " + list(windows));
            if (sim.options.progress)
                std::fprintf(stderr, "%s: capture taps %s; windows %s\n", sim.options.case_name.c_str(), list(taps).c_str(),
                             list(windows).c_str());
            return;
        }
        pending = false;
        reading.at = sim.now;
        reading.status = done[first].result;
        print(reading);
        readings.push_back(reading);
        if (reading.trained() && reading.status[1] != settings_trainings) {
            settings_trainings = reading.status[1];
            settings_wanted = true;
        }
    }

    static std::string list(const std::vector<uint16_t>& values) {
        std::string text;
        for (uint16_t value : values)
            text += (text.empty() ? "" : " ") + std::to_string(value);
        return text;
    }

    void print(const Reading& now) {
        const Reading* before = readings.empty() ? nullptr : &readings.back();
        auto delta = [&](int word) {
            return before ? "+" + std::to_string(uint16_t(now.status[word] - before->status[word])) : std::string("first");
        };
        char text[256];
        std::snprintf(text, sizeof text,
                      "capture in output frame %d (%s): CAPTURE_STATUS 0x%04x, phase %d, latency %d, trainings %u (%s), "
                      "tracks %u (%s), moves %u (%s), phase moves %u (%s)",
                      now.frame, Sim::format_us(now.at).c_str(), now.status[0], now.phase(), now.latency(), now.status[1],
                      delta(1).c_str(), now.status[4], delta(4).c_str(), now.status[2], delta(2).c_str(), now.status[3],
                      delta(3).c_str());
        sim.note(text);
        // the long runs show their progress on stderr, also when cut short
        if (sim.options.progress)
            std::fprintf(stderr, "%s: %s\n", sim.options.case_name.c_str(), text);
    }

    // stops the reads before the case's own SPI accesses, then judges
    void finish() {
        stopped = true;
        read_at = NEVER;
        if (!sim.run_until([&] { return !pending && !settings_pending && !settings_wanted; }, 2000 * FS_PER_US,
                           "the last capture register reads"))
            return;
        std::vector<uint16_t> trained_taps = taps, trained_windows = windows;
        settings_wanted = true;
        sim.run_until([&] { return !settings_wanted && !settings_pending; }, 2000 * FS_PER_US, "the capture taps at the end");

        int judged = 0, least = 1 << 20;
        const Reading* trained = nullptr;
        for (size_t index = 1; index < readings.size(); index++) {
            const Reading& before = readings[index - 1];
            const Reading& now = readings[index];
            if (!trained && before.trained())
                trained = &before;
            if (!before.trained() || !now.trained() || now.status[1] != before.status[1] ||
                sim.in_window(sim.disturbed, before.at, now.at))
                continue;
            int runs = uint16_t(now.status[4] - before.status[4]);
            int spanned = now.frame - before.frame;
            judged += spanned;
            least = std::min(least, runs / std::max(spanned, 1));
            if (runs < spanned)
                sim.fail(std::to_string(runs) + " capture tracking runs in the " + std::to_string(spanned) +
                         " output frames from " + Sim::format_us(before.start) + " to " + Sim::format_us(now.start) +
                         ", CAPTURE_TRACKS " + std::to_string(before.status[4]) + " then " + std::to_string(now.status[4]));
        }
        if (!trained) {
            sim.fail("CAPTURE_STATUS never read trained in " + std::to_string(readings.size()) + " readings");
            return;
        }
        const Reading& last = readings.back();
        char text[320];
        std::snprintf(text, sizeof text,
                      "capture: trained at phase %d, read latency %d, trainings %u; at the end phase %d, tracks %u, moves %u, "
                      "phase moves %u; %d output frames judged, at least %d tracking runs in each",
                      trained->phase(), trained->latency(), trained->status[1], last.phase(), last.status[4], last.status[2],
                      last.status[3], judged, judged ? least : 0);
        sim.note(text);
        sim.note("capture taps at training " + list(trained_taps) + "; windows " + list(trained_windows) + "; taps at the end " +
                 list(taps));
        if (judged == 0)
            sim.fail("no output frame with a trained capture at both ends to judge tracking on");
    }
};

void full_end(Sim& sim, CaptureLog& log) {
    log.finish();
    sim.finish_checks();
    sim.check_error_register(0);
    sim.check_counters();
}

// hook for settings that a case makes before the source starts
using Setup = std::function<void(Sim&)>;

void full_steady(Sim& sim, int mode, const Setup& setup = nullptr, int frames = 10) {
    if (setup)
        setup(sim);
    CaptureLog log(sim);
    if (!full_start(sim, mode))
        return;
    int target = sim.frames_compared + frames;
    if (!sim.run_until([&] { return sim.frames_compared >= target; }, Time(frames + 4) * sim.panel_frame(),
                       std::to_string(frames) + " output frames"))
        return;
    full_end(sim, log);
}

// A source a few percent fast drops a frame and one a few percent slow
// repeats one. The first offset is the one whose event comes sooner from the
// measured phase of completions against output frame starts, and the other
// follows at once, because after a drop the completion sits just after an
// output frame start, where a slower source repeats.
void full_drop_repeat(Sim& sim, int mode) {
    const double offset = 40000;
    CaptureLog log(sim);
    if (!full_start(sim, mode))
        return;
    // the 2.1 frame limit is for 60 Hz sources, so latency is reported here
    sim.latency_limit_off = true;
    Time last_start = 0, last_completion = 0, gap = NEVER;
    sim.on_core_cycle_hook = [&] {
        if (sim.top->probe_frame_complete)
            last_completion = sim.now;
        if (sim.top->probe_output_frame_start) {
            if (last_completion > last_start)
                gap = sim.now - last_completion;
            last_start = sim.now;
        }
    };
    if (!sim.run_until([&] { return gap != NEVER; }, 3 * sim.panel_frame(), "a completion between output frame starts"))
        return;
    bool fast_first = sim.panel_frame() - gap < gap;
    sim.note("completion " + Sim::format_us(gap) + " before an output frame start, so the source runs " +
             (fast_first ? "fast" : "slow") + " first");

    for (int pass = 0; pass < 2; pass++) {
        bool fast = fast_first == (pass == 0);
        long long before = fast ? sim.shadow_dropped : sim.shadow_repeated;
        sim.source.clock.offset_ppm = fast ? offset : -offset;
        Time from = sim.now;
        if (!sim.run_until([&] { return (fast ? sim.shadow_dropped : sim.shadow_repeated) > before; }, 16 * sim.panel_frame(),
                           fast ? "a drop with the source 4% fast" : "a repeat with the source 4% slow"))
            return;
        sim.note(std::string(fast ? "drop" : "repeat") + " " + Sim::format_us(sim.now - from) + " after the source went " +
                 (fast ? "4% fast" : "4% slow"));
    }
    sim.source.clock.offset_ppm = source_ppm(mode);
    sim.run_for(3 * sim.panel_frame());
    full_end(sim, log);
    if (sim.shadow_dropped == 0 || sim.shadow_repeated == 0)
        sim.fail("the run needs a drop and a repeat");
}

// The loss is caused in the cycle of an output frame start, so its detection
// misses that start and black waits a whole panel frame (worst phase).
enum class Loss { clock, syncs };

void full_loss(Sim& sim, int mode, Loss loss) {
    CaptureLog log(sim);
    if (!full_start(sim, mode))
        return;
    if (!sim.wait_new_frames(2, "steady display"))
        return;
    bool started = false;
    sim.on_core_cycle_hook = [&] { started |= bool(sim.top->probe_output_frame_start); };
    if (!sim.run_until([&] { return started; }, 2 * sim.panel_frame(), "an output frame start"))
        return;
    Time lost_at = sim.now;
    if (loss == Loss::clock)
        sim.source.stop_clock(sim.now);
    else
        sim.source.stop_syncs(sim.now);
    sim.run_for(5 * sim.panel_frame() / 2);
    std::uniform_int_distribution<int> line(0, sim.source.timing->total_lines - 1);
    if (loss == Loss::clock)
        sim.source.start_clock(sim.now + 1000, line(sim.random));
    else
        sim.source.start_syncs(sim.now, line(sim.random));
    sim.run_for(4 * sim.source_frame());
    log.finish();
    sim.finish_checks();
    check_loss_sequence(sim, lost_at, loss == Loss::clock ? "clock stopped" : "syncs stopped");
    sim.check_error_register(0);
}

// a mode change while the panel is at output line 400; the frame on the
// panel finishes at its own geometry and is compared like any other
void full_mode_change(Sim& sim, int from, int to) {
    CaptureLog log(sim);
    if (!full_start(sim, from))
        return;
    if (!sim.wait_new_frames(2, "steady display"))
        return;
    int line = panel_geometry().height * 400 / 1440;
    if (!sim.run_until([&] { return sim.rx.lines_in_frame() == line + 1; }, 2 * sim.panel_frame(), "output line 400"))
        return;
    Time changed_at = sim.now;
    int received = sim.frames_received;
    sim.source.switch_mode(to);
    sim.run_for(7 * sim.source_frame());
    log.finish();
    sim.finish_checks();
    check_loss_sequence(sim, changed_at, "mode change");

    int during = -2;
    for (const auto& entry : sim.shown)
        if (entry.first < changed_at)
            during = entry.second;
    if (during < 0 || sim.frames_received <= received || sim.source.frames[during].mode != from)
        sim.fail(std::string("the panel frame at the change was not a compared ") + mode_name(from) + " frame");
    else
        sim.note("panel frame at the change: source frame " + std::to_string(sim.source.frames[during].id) + " at " +
                 mode_name(from) + " geometry, bit-exact");
    bool new_shown = false;
    for (const auto& entry : sim.shown)
        if (entry.second >= 0 && sim.source.frames[entry.second].mode == to)
            new_shown = true;
    if (!new_shown)
        sim.fail(std::string("no ") + mode_name(to) + " frame shown after the change");
    sim.check_error_register(0);
}

// A host beside the capture reads: STATUS and ERROR read together every poll
// interval and whenever IRQ_N is low, the ERROR bits read written back to
// clear them, and the measurement registers read once on request. Each
// transaction is queued only while the port is idle, as the capture reads
// are, so the two never interleave. The first reading only notes what ERROR
// held before the count.
constexpr int REG_IRQ_ENABLE = 0x0005;
constexpr int REG_LINE_CLOCKS = 0x0009;
constexpr int ERROR_SOURCE_LOST = 3;
constexpr int ERROR_DISCARDED = 5;
constexpr int ERROR_UNSUPPORTED = 9;
constexpr int STATUS_UNSUPPORTED = 14;

class HostPoll : public ErrorEvents {
public:
    explicit HostPoll(Sim& sim) : ErrorEvents(sim) {
        previous = sim.on_step_hook;
        sim.on_step_hook = [this] {
            if (previous)
                previous();
            step();
        };
        enable_pending = true;
    }

    ~HostPoll() { sim.on_step_hook = previous; }

    struct Reading {
        Time at;
        uint16_t status;
    };

    Time interval = 50 * FS_PER_US;
    bool counting = false;
    std::vector<Reading> statuses;
    std::vector<uint16_t> measured;
    bool measure_wanted = false;

    void measure() {
        measured.clear();
        measure_wanted = true;
    }

    bool measurement_ready() const { return !measure_wanted && pending != Pending::measure && !measured.empty(); }

    // lets the last transaction end, then queues nothing more
    void finish() {
        stopped = true;
        sim.run_until([&] { return pending == Pending::none && clear_value == 0; }, 200 * FS_PER_US, "the last host poll");
    }

    void expect(const std::map<int, int>& wanted) {
        ErrorEvents::expect(wanted, "; " + std::to_string(statuses.size()) + " STATUS and ERROR readings");
    }

private:
    enum class Pending { none, enable, status_error, clear, measure };
    std::function<void()> previous;
    Pending pending = Pending::none;
    bool enable_pending = false;
    bool stopped = false;
    uint16_t clear_value = 0;
    size_t first = 0;
    Time next_poll = 0;

    void step() {
        if (pending != Pending::none) {
            if (sim.spi.finished.size() <= first)
                return;
            collect(sim.spi.finished[first]);
        }
        if (sim.spi.busy())
            return;
        first = sim.spi.finished.size();
        if (clear_value) {
            sim.spi.write(REG_ERROR, {clear_value});
            clear_value = 0;
            pending = Pending::clear;
        } else if (stopped) {
            return;
        } else if (enable_pending) {
            enable_pending = false;
            sim.spi.write(REG_IRQ_ENABLE, {uint16_t((1 << ERROR_BITS) - 1)});
            pending = Pending::enable;
        } else if (measure_wanted) {
            measure_wanted = false;
            sim.spi.read(REG_LINE_CLOCKS, 6);
            pending = Pending::measure;
        } else if (!sim.top->irq_n || sim.now >= next_poll) {
            next_poll = sim.now + interval;
            sim.spi.read(REG_STATUS, 2);
            pending = Pending::status_error;
        } else {
            return;
        }
        sim.spi.kick(sim.now);
    }

    void collect(const SpiMaster::Transaction& done) {
        Pending what = pending;
        pending = Pending::none;
        if (what == Pending::measure) {
            measured = done.result;
            return;
        }
        if (what != Pending::status_error)
            return;
        uint16_t status = done.result[0], error = done.result[1];
        statuses.push_back({sim.now, status});
        clear_value = error;
        if (!counting) {
            counting = true;
            sim.note("ERROR 0x" + Sim::hex(error) + " before the count");
            return;
        }
        record(error);
    }
};

Time frame_period(int timing) {
    const ModeTiming& row = mode_timing(timing);
    return Time(double(row.total_clocks) * row.total_lines / row.clock_hz * FS_PER_S);
}

// the measurement registers against a timing: LINE_CLOCKS, FRAME_LINES, then LINE_ACTIVE and FRAME_TOTAL after two others
void check_measured(Sim& sim, const std::vector<uint16_t>& words, const ModeTiming& timing, const std::string& when) {
    if (words.size() < 6) {
        sim.fail("measurement registers not read " + when);
        return;
    }
    struct Entry {
        const char* name;
        int value;
        int want;
    };
    Entry entries[4] = {{"LINE_CLOCKS", words[0], timing.total_clocks},
                        {"LINE_ACTIVE", words[4], timing.active_clocks},
                        {"FRAME_TOTAL", words[5], timing.total_lines},
                        {"FRAME_LINES", words[1], timing.active_lines}};
    std::string text;
    for (const Entry& entry : entries) {
        text += std::string(text.empty() ? "" : ", ") + entry.name + " " + std::to_string(entry.value);
        if (entry.value != entry.want)
            sim.fail(std::string(entry.name) + " " + std::to_string(entry.value) + " " + when + ", expected " +
                     std::to_string(entry.want));
    }
    sim.note(text + " " + when);
}

// An unsupported PC timing from power-up for four source frames, then a
// supported mode: one unsupported event between the third and the fourth VS,
// no loss and no discard, STATUS and the measurements as specified, nothing
// of the unsupported source shown, and the relock measured as after a loss.
// The source clock starts at line 0 once the link runs.
void full_unsupported(Sim& sim, int timing, int supported, bool never_locked, const std::string& what) {
    full_clocks(sim);
    CaptureLog log(sim);
    sim.source.images.clear();
    sim.source.stamps.clear();
    for (const auto& entry : sim.model_of_mode) {
        sim.source.images[entry.first] = entry.second->sources;
        if (entry.second->stamp.frames)
            sim.source.stamps[entry.first] = &entry.second->stamp;
    }
    if (!sim.model_of_mode.count(mode_timing(supported).mode)) {
        sim.fail("no model output for mode " + std::to_string(mode_timing(supported).mode));
        return;
    }
    sim.source.start_line = 0;
    sim.source.setup(timing, mode_timing(timing).clock_hz, source_ppm(supported), 50, 31e-3);
    sim.source.clock.stop();
    sim.top->src_de = 0;
    sim.top->src_hs = 0;
    sim.top->src_vs = 0;
    sim.top->src_data = 0;
    sim.top->eval();
    if (!sim.run_until([&] { return sim.rx.words_decoded > 100; }, 40000 * FS_PER_US, "the panel link to start"))
        return;
    sim.rx.clock_required = true;
    HostPoll poll(sim);
    if (!sim.run_until([&] { return poll.counting; }, 500 * FS_PER_US, "the first ERROR read"))
        return;
    sim.source.start_clock(sim.now + 1000, 0);
    Time started = sim.source.resumed_at;

    auto vs_after = [&](Time from) {
        std::vector<Time> found;
        for (Time at : sim.source.vs_times)
            if (at >= from)
                found.push_back(at);
        return found;
    };
    if (!sim.run_until([&] { return vs_after(started).size() >= 4; }, 5 * frame_period(timing), "four frames of " + what))
        return;
    poll.measure();
    if (!sim.run_until([&] { return poll.measurement_ready(); }, 500 * FS_PER_US, "the measurement registers"))
        return;
    check_measured(sim, poll.measured, mode_timing(timing), "after four frames of " + what);

    Time changed_at = sim.now;
    int first_new = int(sim.source.frames.size());
    sim.source.switch_mode(supported);
    if (!sim.run_until([&] { return int(sim.source.frames.size()) > first_new; }, 2 * frame_period(supported),
                       "the first frame after the change"))
        return;
    // it holds every active line of the new timing, so the design may complete it
    sim.source.frames[first_new].after_clean_vs = true;
    sim.run_for(6 * frame_period(supported));
    poll.measure();
    if (!sim.run_until([&] { return poll.measurement_ready(); }, 500 * FS_PER_US, "the measurement registers"))
        return;
    check_measured(sim, poll.measured, mode_timing(supported), "after the change");
    poll.finish();
    full_end(sim, log);
    check_loss_sequence(sim, changed_at, what + " to " + mode_name(mode_timing(supported).mode));

    // the unsupported event after the third VS and before the fourth
    std::vector<Time> vs = vs_after(started);
    const auto& unsupported = poll.events[ERROR_UNSUPPORTED];
    if (!unsupported.empty()) {
        Time at = unsupported[0];
        sim.note(what + ": unsupported event read " + Sim::format_us(at - vs[2]) + " after the third VS, " +
                 std::to_string(vs.size() - vs_after(changed_at).size()) + " VS sent before the change");
        if (at < vs[2] || at > vs[3])
            sim.fail(what + ": unsupported event read at " + Sim::format_us(at) + ", expected between the third VS (" +
                     Sim::format_us(vs[2]) + ") and the fourth (" + Sim::format_us(vs[3]) + ")");
    }

    // STATUS over the unsupported source and at the end
    int readings = 0;
    for (const auto& reading : poll.statuses) {
        if (reading.at >= changed_at)
            continue;
        readings++;
        bool after_event = !unsupported.empty() && reading.at > unsupported[0];
        if (after_event && (!(reading.status >> STATUS_UNSUPPORTED & 1) || (reading.status & 7)))
            sim.fail("STATUS 0x" + Sim::hex(reading.status) + " at " + Sim::format_us(reading.at) + " with " + what +
                     " after its unsupported event, expected bit 14 set and bits 2:0 clear");
        if (never_locked && (reading.status & 7))
            sim.fail("STATUS 0x" + Sim::hex(reading.status) + " at " + Sim::format_us(reading.at) + " with " + what +
                     ": locked or a mode, which it never matches");
    }
    uint16_t last = poll.statuses.empty() ? 0xFFFF : poll.statuses.back().status;
    int mode = mode_timing(supported).mode;
    sim.note(std::to_string(readings) + " STATUS readings with " + what + "; STATUS 0x" + Sim::hex(last) + " at the end");
    if ((last >> STATUS_UNSUPPORTED & 1) || (last & 7) != (mode << 1 | 1))
        sim.fail("STATUS 0x" + Sim::hex(last) + " at the end, expected locked in mode " + std::to_string(mode) +
                 " and bit 14 clear");

    for (const auto& frame : sim.source.frames)
        if (frame.first_pixel >= started && frame.first_pixel < changed_at && (frame.completed || frame.shown))
            sim.fail("source frame " + std::to_string(frame.id) + " of " + what + " was " +
                     (frame.shown ? "shown" : "completed"));
    int shown_new = 0;
    for (const auto& frame : sim.source.frames)
        shown_new += frame.first_pixel >= changed_at && frame.shown;
    sim.note(std::to_string(shown_new) + " source frames of " + mode_name(mode) + " shown bit-exact after the change");
    if (shown_new < 2)
        sim.fail("fewer than two " + std::string(mode_name(mode)) + " source frames shown after the change");
    poll.expect({{ERROR_UNSUPPORTED, 1}});
}

RegisterFullCase steady_1080("full_m1_steady", [](Sim& sim) { full_steady(sim, 1); });
RegisterFullCase steady_720("full_m2_steady", [](Sim& sim) { full_steady(sim, 2); });
RegisterFullCase drop_repeat_1080("full_m1_drop_repeat", [](Sim& sim) { full_drop_repeat(sim, 1); });
RegisterFullCase drop_repeat_720("full_m2_drop_repeat", [](Sim& sim) { full_drop_repeat(sim, 2); });
RegisterFullCase clock_1080("full_m1_loss_clock", [](Sim& sim) { full_loss(sim, 1, Loss::clock); });
RegisterFullCase syncs_1080("full_m1_loss_syncs", [](Sim& sim) { full_loss(sim, 1, Loss::syncs); });
RegisterFullCase clock_720("full_m2_loss_clock", [](Sim& sim) { full_loss(sim, 2, Loss::clock); });
RegisterFullCase syncs_720("full_m2_loss_syncs", [](Sim& sim) { full_loss(sim, 2, Loss::syncs); });
RegisterFullCase mode_change("full_mode_change", [](Sim& sim) { full_mode_change(sim, 1, 2); });

// the 1600x900 mode, its reduced-blanking variant for four output frames,
// and the changes into and out of it at output line 400
RegisterFullCase steady_900("full_m3_steady", [](Sim& sim) { full_steady(sim, 3); });
RegisterFullCase drop_repeat_900("full_m3_drop_repeat", [](Sim& sim) { full_drop_repeat(sim, 3); });
RegisterFullCase clock_900("full_m3_loss_clock", [](Sim& sim) { full_loss(sim, 3, Loss::clock); });
RegisterFullCase syncs_900("full_m3_loss_syncs", [](Sim& sim) { full_loss(sim, 3, Loss::syncs); });
RegisterFullCase change_1_3("full_mode_change_1_to_3", [](Sim& sim) { full_mode_change(sim, 1, 3); });
RegisterFullCase change_3_2("full_mode_change_3_to_2", [](Sim& sim) { full_mode_change(sim, 3, 2); });
RegisterFullCase cvt_reduced("full_m3_cvt_reduced", [](Sim& sim) { full_steady(sim, TIMING_CVT_REDUCED, nullptr, 4); });

// read round trips at the ends of the range of the capture cases, two
// output frames each, because the delayed DQ inputs simulate at 7 to 22 us
// per second
RegisterFullCase fast_round_trip("full_m1_sdram_fast", [](Sim& sim) {
    full_steady(sim, 1, [](Sim& setup) { setup.top->sdram_round_trip_ps = 4000; }, 2);
});
RegisterFullCase slow_round_trip("full_m1_sdram_slow", [](Sim& sim) {
    full_steady(sim, 1, [](Sim& setup) { setup.top->sdram_round_trip_ps = 8000; }, 2);
});

// PC timings that no mode supports: 1366x768 as pairs, whose blanking lines
// fall in the mode 3 window, and 1600x1200 with reduced blanking, which
// matches mode 3's lines with more active lines than its frame limit
RegisterFullCase unsupported_1366("full_unsupported_1366", [](Sim& sim) {
    full_unsupported(sim, TIMING_DMT_1366X768, 1, true, "1366x768");
});
RegisterFullCase unsupported_1600x1200("full_unsupported_1600x1200", [](Sim& sim) {
    full_unsupported(sim, TIMING_CVT_1600X1200_REDUCED, 3, false, "1600x1200 reduced blanking");
});

// Table entries at production geometry: the timings as the receiver sends
// them (pairs except 720p50), and the entries that the host reference fits
// to the panel, keeping the aspect (tests/cases/entries/full_table.json,
// model outputs t_NAME). CVT reduced blanking: front porch 48, sync 32
// pixels, 3 lines and a sync of 6 lines at 16:10; DMT and CEA as published.
struct FullEntry {
    const char* name;
    ModeTiming row;
};

constexpr int T_1920X1200 = TIMING_TABLE + 20;
constexpr int T_1280X1024 = TIMING_TABLE + 21;
constexpr int T_1366X768 = TIMING_TABLE + 22;
constexpr int T_1600X1200 = TIMING_TABLE + 23;
constexpr int T_720P50 = TIMING_TABLE + 24;
constexpr int T_1440X900 = TIMING_TABLE + 25;

const FullEntry FULL_ENTRIES[] = {
    {"1920x1200_rb", {T_1920X1200, 1040, 960, 1235, 1200, 984, 1000, 1203, 1209, 2, 1920, 77.0e6}},
    {"1280x1024", {T_1280X1024, 844, 640, 1066, 1024, 664, 720, 1025, 1028, 2, 1280, 54.0e6}},
    {"1366x768", {T_1366X768, 896, 683, 798, 768, 718, 789, 771, 774, 2, 1366, 42.75e6}},
    {"1600x1200_rb", {T_1600X1200, 880, 800, 1235, 1200, 824, 840, 1203, 1207, 2, 1600, 65.125e6}},
    {"720p50", {T_720P50, 1980, 1280, 750, 720, 1720, 1760, 725, 730, 1, 1280, 74.25e6}},
    {"1440x900_rb", {T_1440X900, 800, 720, 926, 900, 744, 760, 903, 909, 2, 1440, 44.375e6}},
};

bool full_entries(Sim& sim, std::initializer_list<int> timings) {
    for (int timing : timings) {
        const FullEntry* found = nullptr;
        for (const auto& entry : FULL_ENTRIES)
            if (entry.row.mode == timing)
                found = &entry;
        std::string name = std::string("t_") + found->name;
        auto set = sim.named_models.find(name);
        if (set == sim.named_models.end()) {
            sim.fail("no model output " + name);
            return false;
        }
        table_timings()[timing] = found->row;
        if (!sim.add_table_mode(timing, set->second, found->row.clock_hz))
            return false;
    }
    return true;
}

// the entries are committed once the host port answers, before the source clock starts
bool full_table_start(Sim& sim, int timing, double offset_ppm, std::initializer_list<int> loads) {
    full_clocks(sim);
    sim.source.clock.stop();
    sim.top->src_de = 0;
    sim.top->src_hs = 0;
    sim.top->src_vs = 0;
    sim.top->src_data = 0;
    Time limit = sim.now + 5000 * FS_PER_US;
    while (sim.spi_read(REG_ID, 1)[0] != 0x5CA1) {
        if (sim.now > limit) {
            sim.fail("the host port never answered with its ID");
            return false;
        }
        sim.run_for(20 * FS_PER_US);
    }
    for (int mode : loads)
        if (!sim.load_table_mode(mode))
            return false;
    sim.note("entries committed at " + Sim::format_us(sim.now));
    sim.source.start_line = 0;
    sim.source_start = sim.now + 1000;
    if (!sim.start(timing, offset_ppm, 50))
        return false;
    sim.source.clock.drift_period_s = 31e-3;
    return true;
}

// the busiest output line and the write FIFO high-water mark against the
// specification's figures for 1920x1200 with reduced blanking
void report_bus(Sim& sim, bool against_specification) {
    double line_cycles = panel_geometry().line_clocks / PNL_HZ * 125e6;
    int bus_peak = 0, write_peak = 0;
    for (size_t index = 3; index < sim.figures.size(); index++) {
        bus_peak = std::max(bus_peak, sim.figures[index].bus_peak);
        write_peak = std::max(write_peak, sim.figures[index].write_peak);
    }
    char text[256];
    std::snprintf(text, sizeof text, "busiest output line %d of %.0f mem_clk cycles busy, write FIFO high-water %d of 512%s",
                  bus_peak, line_cycles, write_peak,
                  against_specification ? " (specification: 1020 of 1417, about 173)" : "");
    sim.note(text);
    if (sim.top->stats_input_overflows || sim.top->stats_write_overflows)
        sim.fail(std::to_string(sim.top->stats_input_overflows) + " input FIFO and " +
                 std::to_string(sim.top->stats_write_overflows) + " write FIFO overflows");
}

void full_table_steady(Sim& sim, int timing, double offset_ppm, int frames) {
    if (!full_entries(sim, {timing}))
        return;
    CaptureLog log(sim);
    if (!full_table_start(sim, timing, offset_ppm, {timing}))
        return;
    int target = sim.frames_new + frames;
    if (!sim.run_until([&] { return sim.frames_new >= target; }, Time(2 * frames + 4) * sim.source_frame(),
                       std::to_string(frames) + " new source frames"))
        return;
    full_end(sim, log);
    uint16_t source_mode = sim.spi_read(REG_SOURCE_MODE, 1)[0];
    sim.note("SOURCE_MODE " + std::to_string(source_mode));
    if (source_mode != sim.code_of(timing))
        sim.fail("SOURCE_MODE " + std::to_string(source_mode) + ", expected " + std::to_string(sim.code_of(timing)));
    report_bus(sim, timing == T_1920X1200);
}

// a switch at output line 400 into a listed timing, relock measured from its first stable VS
void full_table_switch(Sim& sim, int from, int to, std::initializer_list<int> entries) {
    if (!full_entries(sim, entries))
        return;
    CaptureLog log(sim);
    if (!full_table_start(sim, from, 200, entries))
        return;
    if (!sim.wait_new_frames(2, "steady display"))
        return;
    int line = panel_geometry().height * 400 / 1440;
    if (!sim.run_until([&] { return sim.rx.lines_in_frame() == line + 1; }, 2 * sim.panel_frame(), "output line 400"))
        return;
    Time changed_at = sim.now;
    sim.source.switch_mode(to);
    sim.run_for(6 * Time(double(sim.source_frame_of(to))));
    log.finish();
    sim.finish_checks();
    check_loss_sequence(sim, changed_at, "switch");
    int shown = 0;
    for (const auto& frame : sim.source.frames)
        shown += frame.mode == to && frame.shown;
    sim.note(std::to_string(shown) + " source frames of the new timing shown bit-exact");
    if (shown < 3)
        sim.fail("fewer than three source frames of the new timing shown");
    sim.check_error_register(0);
    uint16_t source_mode = sim.spi_read(REG_SOURCE_MODE, 1)[0];
    if (source_mode != sim.code_of(to))
        sim.fail("SOURCE_MODE " + std::to_string(source_mode) + " after the switch, expected " + std::to_string(sim.code_of(to)));
    report_bus(sim, false);
}

RegisterFullCase table_1920x1200("full_table_1920x1200_rb", [](Sim& sim) { full_table_steady(sim, T_1920X1200, 150, 5); });
RegisterFullCase table_1280x1024("full_table_1280x1024", [](Sim& sim) { full_table_steady(sim, T_1280X1024, -200, 5); });
RegisterFullCase table_1366x768("full_table_1366x768", [](Sim& sim) { full_table_steady(sim, T_1366X768, 250, 5); });
RegisterFullCase table_1600x1200("full_table_1600x1200_rb", [](Sim& sim) { full_table_steady(sim, T_1600X1200, -150, 5); });
RegisterFullCase table_720p50("full_table_720p50", [](Sim& sim) { full_table_steady(sim, T_720P50, 100, 5); });
RegisterFullCase switch_1080p_1280x1024("full_switch_1080p_1280x1024",
                                        [](Sim& sim) { full_table_switch(sim, 1, T_1280X1024, {T_1280X1024}); });
RegisterFullCase switch_1280x1024_1440x900("full_switch_1280x1024_1440x900", [](Sim& sim) {
    full_table_switch(sim, T_1280X1024, T_1440X900, {T_1280X1024, T_1440X900});
});

}  // namespace
