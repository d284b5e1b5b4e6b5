#include <array>

#include "panel_pins.h"

namespace {

using namespace tb;

constexpr int REG_COMMIT = 0x000C;
constexpr int REG_TIMING = 0x0010;
constexpr int REG_PWR_T1 = 0x0040;
constexpr int COMMIT_TIMING = 1 << 0;
constexpr int COMMIT_POWER = 1 << 1;
constexpr int ERROR_REFUSED = 1 << 6;
constexpr int ERROR_RESET_SEEN = 1 << 7;
constexpr int CONTROL_POWER = 1 << 4;
constexpr int CONTROL_PNL_RESET = 1 << 11;

// H_TOTAL, H_ACTIVE, H_SYNC_START, H_SYNC_END, V_TOTAL, V_ACTIVE, V_SYNC_START, V_SYNC_END
using Timing = std::array<int, 8>;
const char* const TIMING_NAMES[8] = {"H_TOTAL", "H_ACTIVE", "H_SYNC_START", "H_SYNC_END",
                                     "V_TOTAL", "V_ACTIVE", "V_SYNC_START", "V_SYNC_END"};
const Timing DEFAULT_TIMING = {80, 32, 36, 40, 80, 72, 74, 76};
// Every field but the active size differs from the default. The frame keeps
// its length within 0.1% and its last pixel comes earlier, so the buffer
// rule and the latency bound are not moved.
const Timing NEW_TIMING = {78, 32, 35, 39, 82, 72, 75, 78};

// power sequence, PWR_T1 to PWR_T4 after reset
const std::array<int, 4> DEFAULT_POWER = {6, 201, 201, 11};

std::string timing_text(const Timing& timing) {
    std::string text;
    for (int field = 0; field < 8; field++)
        text += std::string(field ? ", " : "") + TIMING_NAMES[field] + " " + std::to_string(timing[field]);
    return text;
}

std::vector<uint16_t> timing_words(const Timing& timing) {
    std::vector<uint16_t> words;
    for (int value : timing)
        words.push_back(uint16_t(value));
    return words;
}

// Geometry of each panel frame from the decoded link words, from the first
// active word of one frame to the first active word of the next, so that
// every line of a measured frame belongs to one frame of the timing unit.
struct MeasuredFrame {
    Time start = 0;
    Time end = 0;
    Timing timing{};
    std::string problem;
};

class GeometryMeter {
public:
    std::vector<MeasuredFrame> frames;
    std::vector<std::pair<Time, Time>> excluded;

    void attach(Sim& sim) {
        sim.rx.on_word = [this](Time at, int de, int vs, int hs) { word(at, de, vs, hs); };
    }

    bool is_excluded(const MeasuredFrame& frame) const {
        for (const auto& span : excluded)
            if (frame.start <= span.second && frame.end >= span.first)
                return true;
        return false;
    }

    void word(Time at, int de, int vs, int hs) {
        if (de && !previous_de && vs_seen) {
            if (open)
                finish(at);
            begin(at);
        }
        if (open) {
            if (de && !previous_de) {
                active_lines++;
                de_rise = position;
                line_active = true;
            }
            if (!de && previous_de)
                set(1, int(position - de_rise));
            if (hs && !previous_hs) {
                if (hs_count > 0)
                    set(0, int(position - hs_rise));
                if (line_active)
                    set(2, int(position - de_rise));
                line_active = false;
                hs_rise = position;
                hs_count++;
            }
            if (!hs && previous_hs && hs_count > 0) {
                int width = int(position - hs_rise);
                if (hs_width < 0)
                    hs_width = width;
                else if (hs_width != width)
                    problem("HS width varies: " + std::to_string(hs_width) + " and " + std::to_string(width));
            }
            if (vs && !previous_vs)
                set(6, hs_count);
            if (!vs && previous_vs)
                set(7, hs_count);
        }
        if (vs && !previous_vs)
            vs_seen = true;
        previous_de = de;
        previous_hs = hs;
        previous_vs = vs;
        position++;
    }

private:
    MeasuredFrame current;
    bool open = false;
    bool vs_seen = false;
    bool line_active = false;
    int previous_de = 0, previous_hs = 0, previous_vs = 0;
    long long position = 0, de_rise = 0, hs_rise = 0;
    int hs_count = 0, active_lines = 0, hs_width = -1;

    void problem(const std::string& text) {
        if (current.problem.empty())
            current.problem = text;
    }

    void set(int field, int value) {
        if (current.timing[field] < 0)
            current.timing[field] = value;
        else if (current.timing[field] != value)
            problem(std::string(TIMING_NAMES[field]) + " varies: " + std::to_string(current.timing[field]) + " and " +
                    std::to_string(value));
    }

    void begin(Time at) {
        current = MeasuredFrame();
        current.timing.fill(-1);
        current.start = at;
        open = true;
        vs_seen = false;
        line_active = false;
        position = 0;
        hs_count = 0;
        active_lines = 0;
        hs_width = -1;
    }

    void finish(Time at) {
        current.end = at;
        current.timing[4] = hs_count;
        current.timing[5] = active_lines;
        if (current.timing[2] >= 0 && hs_width >= 0)
            current.timing[3] = current.timing[2] + hs_width;
        for (int field = 0; field < 8; field++)
            if (current.timing[field] < 0)
                problem(std::string(TIMING_NAMES[field]) + " not seen");
        if (current.problem.empty() && position != (long long)current.timing[0] * current.timing[4])
            problem(std::to_string(position) + " words in the frame, not H_TOTAL x V_TOTAL");
        frames.push_back(current);
    }
};

// Checks that every measured frame has the default or the new timing, the
// default before the change and the new one from the first frame at or
// after change_from. Returns the start of the first new frame.
Time check_timing_sequence(Sim& sim, const GeometryMeter& meter, Time change_from, const std::string& what) {
    int old_frames = 0, new_frames = 0, excluded = 0;
    Time first_new = NEVER;
    for (const auto& frame : meter.frames) {
        if (meter.is_excluded(frame)) {
            excluded++;
            continue;
        }
        std::string at = "panel frame at " + Sim::format_us(frame.start);
        if (!frame.problem.empty()) {
            sim.fail(what + ": " + at + " has no single timing: " + frame.problem);
            continue;
        }
        bool is_old = frame.timing == DEFAULT_TIMING;
        bool is_new = frame.timing == NEW_TIMING;
        if (!is_old && !is_new) {
            sim.fail(what + ": " + at + " has a mixed or unknown timing: " + timing_text(frame.timing));
            continue;
        }
        if (is_new) {
            new_frames++;
            if (first_new == NEVER)
                first_new = frame.start;
            if (frame.start < change_from)
                sim.fail(what + ": " + at + " has the new timing before it may take effect (" + Sim::format_us(change_from) +
                         ")");
        } else {
            old_frames++;
            if (frame.start >= change_from)
                sim.fail(what + ": " + at + " still has the default timing after " + Sim::format_us(change_from));
        }
    }
    sim.note(what + ": " + std::to_string(old_frames) + " frames with the default timing, " + std::to_string(new_frames) +
             " with the new one, " + std::to_string(excluded) + " around a reset not measured");
    if (old_frames < 2 || new_frames < 2)
        sim.fail(what + ": too few measured frames on one side of the change");
    return first_new;
}

// COMMIT reads: 1 from the commit to the first frame with the new timing, 0
// once that frame has started
struct CommitRead {
    Time started = 0;
    Time finished = 0;
    int value = 0;
};

CommitRead read_commit(Sim& sim) {
    CommitRead read;
    read.started = sim.now;
    read.value = sim.spi_read(REG_COMMIT, 1)[0];
    read.finished = sim.now;
    return read;
}

void check_commit_reads(Sim& sim, const std::vector<CommitRead>& reads, Time applied, int bit, const std::string& what) {
    int ones = 0, zeros = 0;
    for (const auto& read : reads) {
        int value = read.value;
        bool pending = value & bit;
        if (read.finished < applied && !pending)
            sim.fail(what + ": COMMIT read 0x" + Sim::hex(value) + " at " + Sim::format_us(read.started) +
                     ", before the set was applied at " + Sim::format_us(applied));
        if (read.started > applied + FS_PER_US && pending)
            sim.fail(what + ": COMMIT still reads 0x" + Sim::hex(value) + " at " + Sim::format_us(read.started) +
                     ", after the set was applied at " + Sim::format_us(applied));
        if (pending)
            ones++;
        else
            zeros++;
    }
    sim.note(what + ": COMMIT read 1 " + std::to_string(ones) + " times and 0 " + std::to_string(zeros) + " times");
    if (!ones || !zeros)
        sim.fail(what + ": COMMIT was not seen both pending and cleared");
}

// waits for the start of the next measured frame
bool wait_frame_start(Sim& sim, const GeometryMeter& meter) {
    size_t count = meter.frames.size();
    return sim.run_until([&] { return meter.frames.size() > count; }, 3 * sim.panel_frame(), "a panel frame start");
}

void case_timing_commit(Sim& sim) {
    if (panel_geometry().full) {
        sim.fail("panel_timing_commit runs at the CI geometry only");
        return;
    }
    GeometryMeter meter;
    meter.attach(sim);
    sim.spi.half_period_fs = 0.5 * FS_PER_S / 6.5e6;
    if (!sim.start(1, 0, 0))
        return;
    if (!sim.wait_new_frames(2, "steady display"))
        return;
    sim.spi_write(REG_ERROR, {0x01FF});

    // the host copy changes nothing, even across frame wraps
    auto copy = timing_words(NEW_TIMING);
    sim.spi_write(REG_TIMING, std::vector<uint16_t>(copy.begin(), copy.begin() + 4));
    sim.run_for(2 * sim.panel_frame());
    sim.spi_write(REG_TIMING + 4, std::vector<uint16_t>(copy.begin() + 4, copy.end()));
    sim.run_for(2 * sim.panel_frame());
    auto readback = sim.spi_read(REG_TIMING, 8);
    if (readback != copy)
        sim.fail("host copy of the timing reads back differently from what was written");
    if (sim.spi_read(REG_COMMIT, 1)[0] & COMMIT_TIMING)
        sim.fail("COMMIT bit 0 set before any commit");

    // commit early in a frame, so the checks below finish before its wrap
    if (!wait_frame_start(sim, meter))
        return;
    sim.spi_write(REG_COMMIT, {COMMIT_TIMING});
    Time committed = sim.now;
    std::vector<CommitRead> reads;
    reads.push_back(read_commit(sim));

    // refused while pending: a copy write and a second commit
    sim.spi_write(REG_ERROR, {ERROR_REFUSED});
    sim.spi_write(REG_TIMING, {90});
    int error = sim.spi_read(REG_ERROR, 1)[0];
    if (!(error & ERROR_REFUSED))
        sim.fail("H_TOTAL write while the commit was pending did not set ERROR bit 6 (ERROR 0x" + Sim::hex(error) + ")");
    sim.spi_write(REG_ERROR, {ERROR_REFUSED});
    sim.spi_write(REG_COMMIT, {COMMIT_TIMING});
    error = sim.spi_read(REG_ERROR, 1)[0];
    if (!(error & ERROR_REFUSED))
        sim.fail("second commit while the first was pending did not set ERROR bit 6 (ERROR 0x" + Sim::hex(error) + ")");
    int h_total = sim.spi_read(REG_TIMING, 1)[0];
    if (h_total != NEW_TIMING[0])
        sim.fail("H_TOTAL reads " + std::to_string(h_total) + " after a refused write, committed " +
                 std::to_string(NEW_TIMING[0]));
    reads.push_back(read_commit(sim));
    Time pending_checks_done = sim.now;

    // poll until cleared, then a few more frames
    Time poll_end = sim.now + 3 * sim.panel_frame();
    while (sim.now < poll_end && sim.failures.size() < 100)
        reads.push_back(read_commit(sim));
    sim.run_for(3 * sim.panel_frame());

    Time first_new = check_timing_sequence(sim, meter, committed, "timing commit");
    if (first_new != NEVER) {
        sim.note("commit written " + Sim::format_us(committed) + ", new timing from the frame at " + Sim::format_us(first_new));
        // the first wrap after the commit, which came early in its frame
        Time next_start = NEVER;
        for (const auto& frame : meter.frames)
            if (frame.start > committed + 2 * FS_PER_US) {
                next_start = frame.start;
                break;
            }
        if (first_new != next_start)
            sim.fail("the new timing started at " + Sim::format_us(first_new) + ", not at the first frame wrap after the commit (" +
                     Sim::format_us(next_start) + ")");
        if (first_new < pending_checks_done)
            sim.fail("the commit was applied before the pending checks ended, so they proved nothing");
        check_commit_reads(sim, reads, first_new, COMMIT_TIMING, "timing commit");
    }
    if (sim.spi_read(REG_TIMING, 8) != copy)
        sim.fail("host copy changed after the commit");
    sim.finish_checks();
    sim.check_error_register(0);
}

// S2: a pnl_clk reset between the commit and the next frame wrap
void case_reset_commit(Sim& sim) {
    if (panel_geometry().full) {
        sim.fail("panel_reset_commit runs at the CI geometry only");
        return;
    }
    GeometryMeter meter;
    meter.attach(sim);
    if (!sim.start(1, 0, 0))
        return;
    if (!sim.wait_new_frames(2, "steady display"))
        return;
    sim.spi_write(REG_ERROR, {0x01FF});
    sim.spi_write(REG_TIMING, timing_words(NEW_TIMING));
    sim.run_for(sim.panel_frame());

    if (!wait_frame_start(sim, meter))
        return;
    sim.spi_write(REG_COMMIT, {COMMIT_TIMING});
    Time committed = sim.now;
    std::vector<CommitRead> reads;
    reads.push_back(read_commit(sim));

    // the reset comes near the middle of the frame, well before its wrap
    sim.run_until([&] { return sim.now >= committed + sim.panel_frame() / 3; }, sim.panel_frame(), "the reset point");
    size_t resets_before = sim.reset_release_times[3].size();
    size_t frames_before = meter.frames.size();
    sim.spi_write(REG_CONTROL, {uint16_t(CONTROL_DEFAULT | CONTROL_PNL_RESET)});
    if (!sim.run_until([&] { return sim.reset_release_times[3].size() > resets_before; }, 50 * FS_PER_US, "the pnl reset release"))
        return;
    Time reset_from = sim.reset_assert_times[3].back();
    Time reset_to = sim.reset_release_times[3].back();
    if (meter.frames.size() != frames_before)
        sim.fail("a frame wrap came between the commit and the pnl reset, so the reset did not meet a pending commit");
    meter.excluded.emplace_back(reset_from - 2 * FS_PER_US, reset_to + 2 * FS_PER_US);
    sim.note("pnl reset from " + Sim::format_us(reset_from) + " to " + Sim::format_us(reset_to) + ", commit written at " +
             Sim::format_us(committed));

    Time poll_end = sim.now + 3 * sim.panel_frame();
    while (sim.now < poll_end && sim.failures.size() < 100)
        reads.push_back(read_commit(sim));
    sim.run_for(3 * sim.panel_frame());

    Time first_new = check_timing_sequence(sim, meter, reset_to, "commit across a pnl reset");
    if (first_new != NEVER) {
        Time next_start = NEVER;
        for (const auto& frame : meter.frames)
            if (frame.start > reset_to) {
                next_start = frame.start;
                break;
            }
        if (first_new != next_start)
            sim.fail("the committed timing started at " + Sim::format_us(first_new) +
                     ", not at the first frame wrap after the reset (" + Sim::format_us(next_start) + ")");
        check_commit_reads(sim, reads, first_new, COMMIT_TIMING, "commit across a pnl reset");
    }
    sim.finish_checks();
    sim.check_error_register(0);
}

// a span of link words that the receiver may not decode, kept open
// explicitly so that a domain reset in it does not close it early
size_t open_outage(Sim& sim, const std::string& reason) {
    Window window;
    window.from = sim.now;
    window.to = sim.now + 1000 * sim.panel_frame();
    window.reason = reason;
    window.link_stops = true;
    sim.disturbed.push_back(window);
    return sim.disturbed.size() - 1;
}

// Power-down by CONTROL.panel_power at t and power-up at the next call
struct PowerCycle {
    Time backlight_off = NEVER, data_off = NEVER, vdd_off = NEVER;
    Time vdd_on = NEVER, data_on = NEVER, backlight_on = NEVER;
};

bool power_down(Sim& sim, PinWatch& pins, PowerCycle& cycle, Time limit, const std::function<void()>& during = nullptr) {
    Time from = sim.now;
    sim.rx.clock_required = false;
    sim.spi_write(REG_CONTROL, {uint16_t(CONTROL_DEFAULT & ~CONTROL_POWER)});
    if (during)
        during();
    if (!sim.run_until([&] { return !sim.top->panel_vdd_en; }, limit, "VDD off"))
        return false;
    sim.run_for(2 * FS_PER_US);
    cycle.backlight_off = PinWatch::edge(pins.backlight, from, 0);
    cycle.vdd_off = PinWatch::edge(pins.vdd, from, 0);
    if (cycle.backlight_off != NEVER)
        cycle.data_off = pins.data_off(cycle.backlight_off);
    return true;
}

bool power_up(Sim& sim, PinWatch& pins, PowerCycle& cycle, Time limit) {
    Time from = sim.now;
    sim.spi_write(REG_CONTROL, {uint16_t(CONTROL_DEFAULT)});
    if (!sim.run_until([&] { return sim.top->panel_bl_en; }, limit, "backlight on"))
        return false;
    cycle.vdd_on = PinWatch::edge(pins.vdd, from, 1);
    cycle.backlight_on = PinWatch::edge(pins.backlight, from, 1);
    if (cycle.vdd_off != NEVER)
        cycle.data_on = pins.data_on(cycle.vdd_off + 2 * FS_PER_US);
    return true;
}

void check_cycle(Sim& sim, const PowerCycle& cycle, const std::array<int, 4>& down, const std::array<int, 4>& up,
                 const std::string& what) {
    check_delay(sim, what + ", backlight off to data off (T3)", cycle.backlight_off, cycle.data_off, down[2]);
    check_delay(sim, what + ", data off to VDD off (T4)", cycle.data_off, cycle.vdd_off, down[3]);
    check_delay(sim, what + ", VDD on to data on (T1)", cycle.vdd_on, cycle.data_on, up[0]);
    check_delay(sim, what + ", data on to backlight on (T2)", cycle.data_on, cycle.backlight_on, up[1]);
}

// the link decodes again and frames compare once the panel is back
bool after_power_up(Sim& sim, size_t window, Time data_on) {
    Time on = data_on == NEVER ? sim.now : data_on;
    sim.run_until([&] { return sim.now > on + 2 * sim.panel_frame(); }, 4 * sim.panel_frame(), "the link to settle");
    sim.rx.clock_required = true;
    sim.disturbed[window].to = sim.now + sim.panel_frame();
    return sim.wait_new_frames(2, "frames after power-up");
}

std::array<int, 4> read_power(Sim& sim) {
    auto words = sim.spi_read(REG_PWR_T1, 4);
    return {words[0], words[1], words[2], words[3]};
}

void case_power_commit(Sim& sim) {
    PinWatch pins;
    pins.attach(sim);
    if (!sim.start(1, 0, 0))
        return;
    if (!sim.wait_new_frames(2, "steady display"))
        return;
    auto reset_values = read_power(sim);
    if (reset_values != DEFAULT_POWER)
        sim.fail("PWR_T1 to PWR_T4 read " + std::to_string(reset_values[0]) + ", " + std::to_string(reset_values[1]) + ", " +
                 std::to_string(reset_values[2]) + ", " + std::to_string(reset_values[3]) + " after reset, expected 6, 201, 201, 11");
    if (!sim.top->panel_vdd_en || !sim.top->panel_bl_en)
        sim.fail("panel not powered after start-up");

    // written but not committed: the first power-down uses the defaults,
    // and a commit during its T3 changes only the delays that follow
    const std::array<int, 4> changed = {12, 30, 40, 20};
    sim.spi_write(REG_PWR_T1, {uint16_t(changed[0]), uint16_t(changed[1]), uint16_t(changed[2]), uint16_t(changed[3])});
    if (read_power(sim) != changed)
        sim.fail("host copy of PWR_T* reads back differently from what was written");
    size_t window = open_outage(sim, "panel power cycle");
    PowerCycle first;
    std::vector<CommitRead> reads;
    Time committed = NEVER;
    Time limit = power_delay(2 * (DEFAULT_POWER[2] + DEFAULT_POWER[3])) + 100 * FS_PER_US;
    bool down = power_down(sim, pins, first, limit, [&] {
        sim.run_until([&] { return !sim.top->panel_bl_en; }, 50 * FS_PER_US, "backlight off");
        sim.run_for(power_delay(DEFAULT_POWER[2] / 4));
        sim.spi_write(REG_COMMIT, {COMMIT_POWER});
        committed = sim.now;
        reads.push_back(read_commit(sim));
    });
    if (!down)
        return;
    if (committed == NEVER || first.data_off == NEVER || committed > first.data_off)
        sim.fail("the power commit did not fall inside T3 of the first power-down");
    for (const auto& read : reads)
        sim.note("COMMIT read 0x" + Sim::hex(read.value) + " " + Sim::format_us(read.finished - committed) +
                 " after the power commit");
    if (sim.spi_read(REG_COMMIT, 1)[0] & COMMIT_POWER)
        sim.fail("COMMIT bit 1 still set after the power-down");
    if (pins.link_active(first.data_off + FS_PER_US, sim.now))
        sim.fail("link active while the panel was off");
    if (!power_up(sim, pins, first, power_delay(2 * (changed[0] + changed[1])) + 100 * FS_PER_US))
        return;
    check_cycle(sim, first, {0, 0, DEFAULT_POWER[2], changed[3]}, {changed[0], changed[1], 0, 0},
                "power cycle with a commit during T3");
    if (!after_power_up(sim, window, first.data_on))
        return;

    // every delay of the next sequence uses the committed set
    window = open_outage(sim, "panel power cycle");
    PowerCycle second;
    if (!power_down(sim, pins, second, power_delay(2 * (changed[2] + changed[3])) + 100 * FS_PER_US))
        return;
    if (!power_up(sim, pins, second, power_delay(2 * (changed[0] + changed[1])) + 100 * FS_PER_US))
        return;
    check_cycle(sim, second, changed, changed, "power cycle after the commit");
    if (!after_power_up(sim, window, second.data_on))
        return;
    sim.finish_checks();
    sim.check_error_register(0);
}

void case_pll_ul_loss(Sim& sim) {
    PinWatch pins;
    pins.attach(sim);
    drift_clocks(sim);
    if (!sim.start(1, 0, 0))
        return;
    if (!sim.wait_new_frames(2, "steady display"))
        return;
    if (!sim.top->panel_vdd_en || !sim.top->panel_bl_en)
        sim.fail("panel not powered before the loss of lock");
    int starts_before = sim.top->link_starts;

    size_t window = open_outage(sim, "PLL_UL unlocked");
    sim.rx.clock_required = false;
    Time lost_at = sim.now;
    sim.top->pll_ul_unlock = 1;
    Time down_time = power_delay(DEFAULT_POWER[2] + DEFAULT_POWER[3]);
    sim.run_for(down_time + down_time / 5 + 20 * FS_PER_US);
    Time relock_at = sim.now;
    sim.top->pll_ul_unlock = 0;

    Time backlight_off = PinWatch::edge(pins.backlight, lost_at, 0);
    Time vdd_off = PinWatch::edge(pins.vdd, lost_at, 0);
    if (backlight_off == NEVER || vdd_off == NEVER) {
        sim.fail("the panel was not powered down after PLL_UL lost lock");
    } else {
        Time limit = power_response();
        sim.note("backlight off " + Sim::format_us(backlight_off - lost_at) + " after the loss of lock");
        if (backlight_off - lost_at > limit)
            sim.fail("backlight off " + Sim::format_us(backlight_off - lost_at) + " after the loss of lock, limit " +
                     Sim::format_us(limit));
        check_delay(sim, "PLL_UL loss, backlight off to VDD off (T3 + T4)", backlight_off, vdd_off,
                    DEFAULT_POWER[2] + DEFAULT_POWER[3], 2);
        if (pins.link_active(backlight_off + FS_PER_US, relock_at))
            sim.fail("link pairs active after the backlight went off with PLL_UL unlocked");
    }

    // relock: the serializers start again, then the power-up sequence
    if (!sim.run_until([&] { return sim.top->link_starts != starts_before; }, 200 * FS_PER_US, "the serializer start after relock"))
        return;
    Time released_at = sim.now;
    if (!sim.run_until([&] { return sim.top->panel_bl_en; }, power_delay(2 * (DEFAULT_POWER[0] + DEFAULT_POWER[1])) + 200 * FS_PER_US,
                       "backlight on after relock"))
        return;
    Time vdd_on = PinWatch::edge(pins.vdd, relock_at, 1);
    Time backlight_on = PinWatch::edge(pins.backlight, relock_at, 1);
    Time data_on = pins.data_on(relock_at);
    sim.note("link activity from the relock to backlight on:" + pins.describe(relock_at, sim.now));
    if (vdd_on != NEVER && data_on != NEVER && data_on < vdd_on)
        sim.fail("link pairs active at " + Sim::format_us(data_on) + " before VDD on at " + Sim::format_us(vdd_on));
    // The power-up waits for the end of the link start sequence, eight
    // osc_panel cycles after the serializers are released, and one more for
    // the edge counted here.
    Time start_end = Time(9 / PANEL_OSC_HZ * FS_PER_S);
    if (vdd_on != NEVER) {
        sim.note("VDD on " + Sim::format_us(vdd_on - relock_at) + " after the force ended" +
                 (vdd_on >= released_at ? ", " + Sim::format_us(vdd_on - released_at) + " after the serializers were released"
                                        : std::string(", before the serializers were released")));
        if (vdd_on < released_at)
            sim.fail("VDD on before the serializers were released after the relock");
        else if (vdd_on - released_at > start_end + power_response())
            sim.fail("VDD on " + Sim::format_us(vdd_on - released_at) + " after the serializers were released, limit " +
                     Sim::format_us(start_end + power_response()) + " (end of the link start and six osc_sys cycles)");
    }
    check_delay(sim, "after relock, VDD on to data on (T1)", vdd_on, data_on, DEFAULT_POWER[0]);
    check_delay(sim, "after relock, data on to backlight on (T2)", data_on, backlight_on, DEFAULT_POWER[1]);
    int starts = sim.top->link_starts - starts_before;
    sim.note(std::to_string(starts) + " serializer starts after the relock");
    if (starts < 1)
        sim.fail("the serializer start sequence did not run after PLL_UL relocked");
    if (!after_power_up(sim, window, data_on))
        return;
    if (!sim.wait_new_frames(2, "bit-exact frames after relock"))
        return;
    sim.finish_checks();
    sim.check_error_register(1);
}

void case_pll_urc_loss(Sim& sim) {
    PinWatch pins;
    pins.attach(sim);
    drift_clocks(sim);
    if (!sim.start(1, 0, 0))
        return;
    if (!sim.wait_new_frames(3, "steady display"))
        return;
    int starts_before = sim.top->link_starts;

    Time lost_at = sim.now;
    Time relock_at = NEVER;
    int black = 0;
    const Image& black_image = sim.expected_for(-1);
    // the output FIFOs hold at most 16 lines when core_clk stops
    sim.on_frame_hook = [&](const LvdsReceiver::Frame& frame) {
        if (frame.vsync < lost_at + 20 * sim.panel_line() || frame.end > relock_at)
            return;
        int x, y;
        if (!frame.well_formed)
            sim.fail("panel frame " + std::to_string(frame.index) + " malformed with PLL_URC unlocked: " + frame.problem);
        else if (sim.differences(frame.image, black_image, x, y))
            sim.fail("panel frame " + std::to_string(frame.index) + " not black with PLL_URC unlocked, first at (" +
                     std::to_string(x) + ", " + std::to_string(y) + ")");
        else
            black++;
    };
    size_t window = open_outage(sim, "PLL_URC unlocked");
    sim.top->sdram_reinit_arm = 1;
    sim.top->pll_urc_unlock = 1;
    sim.run_for(4 * sim.panel_frame() + sim.panel_frame() / 2);
    relock_at = sim.now;
    sim.top->pll_urc_unlock = 0;
    sim.run_for(sim.panel_frame() / 2);
    sim.top->sdram_reinit_arm = 0;
    sim.disturbed[window].to = sim.now;
    sim.note(std::to_string(black) + " black frames while PLL_URC was unlocked");
    // 4.25 frame periods after the FIFOs have run empty hold three whole frames
    if (black < 3)
        sim.fail("only " + std::to_string(black) + " whole black frames reached the receiver in 4.5 frames with PLL_URC unlocked");
    if (PinWatch::edge(pins.vdd, lost_at, 0) != NEVER || PinWatch::edge(pins.backlight, lost_at, 0) != NEVER)
        sim.fail("panel enables dropped with PLL_URC unlocked");
    if (sim.top->link_starts != starts_before)
        sim.fail("the serializers restarted on a PLL_URC loss");

    if (!sim.wait_new_frames(3, "bit-exact frames after relock"))
        return;
    int error = sim.spi_read(REG_ERROR, 1)[0];
    sim.note("ERROR 0x" + Sim::hex(error) + " after the relock");
    if (!(error & ERROR_RESET_SEEN))
        sim.fail("ERROR bit 7 (reset seen) not set after a PLL_URC loss");
    if (PinWatch::edge(pins.vdd, lost_at, 0) != NEVER || PinWatch::edge(pins.backlight, lost_at, 0) != NEVER)
        sim.fail("panel enables dropped after the PLL_URC loss");
    sim.finish_checks();
    sim.check_error_register(1);
}

// PLL_UL lock, the serializer reset and the sequencer's data enable as
// edges, and the edge clock and the LVDS pins by their quiet spans
struct QuietSpans {
    Time last = NEVER;
    std::vector<std::pair<Time, Time>> gaps;

    void seen(Time at) {
        if (last != NEVER && at - last > FS_PER_US)
            gaps.emplace_back(last, at);
        last = at;
    }

    // the last transition at or before t, or t itself while transitions
    // less than 1 us apart run through it
    Time last_at(Time t) const {
        if (last == NEVER || last <= t)
            return last;
        for (const auto& gap : gaps)
            if (gap.first <= t && gap.second > t)
                return gap.first;
        return t;
    }
};

struct LinkWatch {
    std::vector<std::pair<Time, int>> lock, link_reset, data_enable;
    QuietSpans edge_clock, pins;
    int last_lock = -1, last_reset = -1, last_data_enable = -1, last_edge_clock = -1;
    uint16_t last_data = 0;
    uint8_t last_clock = 0;
    bool primed = false;

    void attach(Sim& sim, PinWatch& watch) {
        sim.on_step_hook = [this, &sim, &watch] {
            watch.step(sim);
            step(sim);
        };
    }

    static void track(std::vector<std::pair<Time, int>>& edges, int& last, int level, Time now) {
        if (level != last) {
            if (last >= 0)
                edges.emplace_back(now, level);
            last = level;
        }
    }

    void step(Sim& sim) {
        track(lock, last_lock, sim.top->probe_panel_locked, sim.now);
        track(link_reset, last_reset, sim.top->probe_link_rst, sim.now);
        track(data_enable, last_data_enable, sim.top->probe_data_en, sim.now);
        int edge = sim.top->probe_link_eclk;
        if (last_edge_clock >= 0 && edge != last_edge_clock)
            edge_clock.seen(sim.now);
        last_edge_clock = edge;
        uint16_t data = sim.top->lvds_data;
        uint8_t clock = sim.top->lvds_clk;
        if (primed && (data != last_data || clock != last_clock))
            pins.seen(sim.now);
        last_data = data;
        last_clock = clock;
        primed = true;
    }
};

// power delays short enough that T3 and T4 end inside a 20 us stop
const std::array<int, 4> QUICK_POWER = {2, 5, 8, 3};

// osc_panel held low with the panel powered and the link running. PLL_UL
// loses lock while the clock of the link start sequencer is stopped, so the
// backlight and the link stop must follow from osc_sys alone. With quick
// delays the power-down ends inside the stop, and the case follows the
// link start, the power-up and the frames after the return. With the
// defaults the relock and the link start fall in T3, and the case ends at
// backlight on.
void osc_panel_stop(Sim& sim, bool quick, Time stop_length) {
    if (panel_geometry().full) {
        sim.fail("the osc_panel stop cases run at the CI geometry only");
        return;
    }
    PinWatch pins;
    LinkWatch link;
    link.attach(sim, pins);
    drift_clocks(sim);
    if (!sim.start(1, 0, 0))
        return;
    if (!sim.wait_new_frames(2, "steady display"))
        return;
    std::array<int, 4> delays = DEFAULT_POWER;
    if (quick) {
        delays = QUICK_POWER;
        sim.spi_write(REG_PWR_T1, {uint16_t(delays[0]), uint16_t(delays[1]), uint16_t(delays[2]), uint16_t(delays[3])});
        sim.spi_write(REG_COMMIT, {COMMIT_POWER});
        if (sim.spi_read(REG_COMMIT, 1)[0] & COMMIT_POWER)
            sim.fail("COMMIT bit 1 still set before the stop");
        if (read_power(sim) != delays)
            sim.fail("PWR_T1 to PWR_T4 do not read back the committed set");
    }
    if (!sim.top->panel_vdd_en || !sim.top->panel_bl_en)
        sim.fail("panel not powered before the osc_panel stop");
    if (!sim.top->probe_panel_locked)
        sim.fail("PLL_UL not locked before the osc_panel stop");
    int starts_before = sim.top->link_starts;

    size_t window = open_outage(sim, "osc_panel stopped");
    sim.rx.clock_required = false;
    sim.osc_panel.stop();
    if (!sim.run_until([&] { return !sim.osc_panel.running; }, FS_PER_US, "osc_panel to stop"))
        return;
    Time stopped_at = sim.now;
    sim.run_for(stop_length);
    Time restart_at = sim.now;
    int starts_in_stop = sim.top->link_starts - starts_before;
    sim.osc_panel.start(restart_at);
    sim.note("osc_panel held low from " + Sim::format_us(stopped_at) + " to " + Sim::format_us(restart_at));

    // loss of lock and link stop
    Time lock_lost = PinWatch::edge(link.lock, stopped_at, 0);
    if (lock_lost == NEVER || lock_lost >= restart_at) {
        sim.fail("PLL_UL kept its lock through the osc_panel stop");
        return;
    }
    sim.note("PLL_UL LOCK fell " + Sim::format_us(lock_lost - stopped_at) + " after osc_panel stopped");
    Time response = lock_lost + power_response();
    Time link_limit = response + 200 * FS_PER_NS;
    Time backlight_off = PinWatch::edge(pins.backlight, stopped_at, 0);
    if (backlight_off == NEVER || backlight_off >= restart_at) {
        sim.fail("backlight still on when osc_panel returned, " + Sim::format_us(restart_at - lock_lost) +
                 " after the loss of lock");
    } else {
        sim.note("backlight off " + Sim::format_us(backlight_off - lock_lost) + " after the loss of lock");
        if (backlight_off > response)
            sim.fail("backlight off " + Sim::format_us(backlight_off - lock_lost) + " after the loss of lock, limit " +
                     Sim::format_us(power_response()));
    }
    Time reset_at = PinWatch::edge(link.link_reset, stopped_at, 1);
    if (reset_at == NEVER || reset_at >= restart_at) {
        sim.fail("link_rst low for the whole osc_panel stop, so the serializers were never held in reset");
    } else {
        sim.note("link_rst asserted " + Sim::format_us(reset_at - lock_lost) + " after the loss of lock");
        if (reset_at > link_limit)
            sim.fail("link_rst asserted " + Sim::format_us(reset_at - lock_lost) + " after the loss of lock, limit " +
                     Sim::format_us(link_limit - lock_lost));
    }
    Time edge_clock_last = link.edge_clock.last_at(restart_at);
    Time pins_last = link.pins.last_at(restart_at);
    if (edge_clock_last != NEVER && pins_last != NEVER && edge_clock_last >= lock_lost && pins_last >= lock_lost)
        sim.note("last link_eclk edge " + Sim::format_us(edge_clock_last - lock_lost) + " and last LVDS pin change " +
                 Sim::format_us(pins_last - lock_lost) + " after the loss of lock");
    if (edge_clock_last > link_limit)
        sim.fail("link_eclk ran until " + Sim::format_us(edge_clock_last) + ", " + Sim::format_us(edge_clock_last - lock_lost) +
                 " after the loss of lock (limit " + Sim::format_us(link_limit - lock_lost) + "), with osc_panel stopped until " +
                 Sim::format_us(restart_at));
    if (pins_last != NEVER && pins_last > link_limit)
        sim.fail("LVDS pairs toggled until " + Sim::format_us(pins_last) + ", " + Sim::format_us(pins_last - lock_lost) +
                 " after the loss of lock (limit " + Sim::format_us(link_limit - lock_lost) + "), with osc_panel stopped until " +
                 Sim::format_us(restart_at));
    if (starts_in_stop)
        sim.fail("the serializers were released " + std::to_string(starts_in_stop) + " times during the osc_panel stop");

    // power-down, inside the stop when its delays fit
    if (!sim.run_until([&] { return !sim.top->panel_vdd_en; }, power_delay(delays[2] + delays[3], 2) + 100 * FS_PER_US,
                       "VDD off after the loss of lock"))
        return;
    backlight_off = PinWatch::edge(pins.backlight, stopped_at, 0);
    Time data_off = PinWatch::edge(link.data_enable, stopped_at, 0);
    Time vdd_off = PinWatch::edge(pins.vdd, stopped_at, 0);
    if (quick) {
        if (data_off != NEVER && data_off >= restart_at)
            sim.fail("data enable off at " + Sim::format_us(data_off) + ", after osc_panel returned");
        if (vdd_off != NEVER && vdd_off >= restart_at)
            sim.fail("VDD off at " + Sim::format_us(vdd_off) + ", after osc_panel returned");
    }
    check_delay(sim, "osc_panel stop, backlight off to data enable off (T3)", backlight_off, data_off, delays[2]);
    check_delay(sim, "osc_panel stop, data enable off to VDD off (T4)", data_off, vdd_off, delays[3]);

    // relock and link start
    if (!sim.run_until([&] { return bool(sim.top->probe_panel_locked); }, 20 * FS_PER_US, "PLL_UL lock after osc_panel returned"))
        return;
    Time relocked_at = PinWatch::edge(link.lock, restart_at, 1);
    if (relocked_at != NEVER)
        sim.note("PLL_UL locked again " + Sim::format_us(relocked_at - restart_at) + " after osc_panel returned");
    if (!sim.run_until([&] { return sim.top->link_starts != starts_before; }, 200 * FS_PER_US,
                       "the serializer start after osc_panel returned"))
        return;
    Time released_at = PinWatch::edge(link.link_reset, reset_at == NEVER ? stopped_at : reset_at, 0);
    if (relocked_at == NEVER || released_at == NEVER || released_at < relocked_at)
        sim.fail("link_rst fell at " + Sim::format_us(released_at) + ", before PLL_UL locked again");
    else
        sim.note("serializers released " + Sim::format_us(released_at - relocked_at) + " after the relock");

    // power-up
    if (!sim.run_until([&] { return sim.top->panel_bl_en; }, power_delay(2 * (delays[0] + delays[1])) + 200 * FS_PER_US,
                       "backlight on after osc_panel returned"))
        return;
    Time vdd_on = PinWatch::edge(pins.vdd, vdd_off, 1);
    Time data_enable_on = PinWatch::edge(link.data_enable, vdd_off, 1);
    Time data_on = pins.data_on(vdd_on == NEVER ? restart_at : vdd_on);
    Time backlight_on = PinWatch::edge(pins.backlight, vdd_off, 1);
    sim.note("link activity from the return to backlight on:" + pins.describe(restart_at, sim.now));
    if (vdd_on == NEVER) {
        sim.fail("VDD did not come on again after osc_panel returned");
    } else {
        // With the defaults the relock falls in T3, whose data enable lets
        // the restarted link send, so the pairs are quiet only from its end.
        Time quiet_from = data_off == NEVER ? restart_at : std::max(restart_at, data_off + 200 * FS_PER_NS);
        if (pins.link_active(quiet_from, vdd_on))
            sim.fail("link pairs active between " + Sim::format_us(quiet_from) + " and VDD on at " + Sim::format_us(vdd_on));
        // the end of the link start sequence is eight osc_panel cycles after
        // the release, and one more for the edge counted here
        Time start_end = Time(9 / PANEL_OSC_HZ * FS_PER_S);
        if (vdd_on < released_at) {
            sim.fail("VDD on at " + Sim::format_us(vdd_on) + ", before the serializers were released");
        } else if (vdd_off != NEVER && released_at != NEVER && vdd_off > released_at + start_end) {
            sim.note("VDD off for " + Sim::format_us(vdd_on - vdd_off) + ", the link start having ended " +
                     Sim::format_us(vdd_off - released_at - start_end) + " before VDD off");
            if (vdd_on - vdd_off > sys_cycles(1.5))
                sim.fail("VDD off for " + Sim::format_us(vdd_on - vdd_off) +
                         " after a link start that ended inside the power-down, expected one osc_sys cycle");
        } else if (vdd_on - released_at > start_end + power_response()) {
            sim.fail("VDD on " + Sim::format_us(vdd_on - released_at) + " after the serializers were released, limit " +
                     Sim::format_us(start_end + power_response()) + " (end of the link start and six osc_sys cycles)");
        } else {
            sim.note("VDD on " + Sim::format_us(vdd_on - released_at) + " after the serializers were released");
        }
    }
    check_delay(sim, "after the return, VDD on to data enable (T1)", vdd_on, data_enable_on, delays[0]);
    check_delay(sim, "after the return, VDD on to data on (T1)", vdd_on, data_on, delays[0]);
    check_delay(sim, "after the return, data on to backlight on (T2)", data_on, backlight_on, delays[1]);
    int starts = sim.top->link_starts - starts_before;
    sim.note(std::to_string(starts) + " serializer starts after osc_panel returned");
    if (!quick) {
        sim.finish_checks();
        sim.check_error_register(1);
        return;
    }
    if (!after_power_up(sim, window, data_on))
        return;
    if (!sim.wait_new_frames(2, "bit-exact frames after the return"))
        return;
    sim.finish_checks();
    sim.check_error_register(1);
}

// A timing commit written while PLL_UL is unlocked stays pending until the
// panel timing runs again, long enough for the host to read COMMIT at 1 and
// to write both copies meanwhile. The power commit has no such wait.
void case_commit_pending(Sim& sim) {
    if (panel_geometry().full) {
        sim.fail("commit_pending runs at the CI geometry only");
        return;
    }
    GeometryMeter meter;
    meter.attach(sim);
    PinWatch pins;
    pins.attach(sim);
    sim.spi.half_period_fs = 0.5 * FS_PER_S / 6.5e6;
    if (!sim.start(1, 0, 0))
        return;
    if (!sim.wait_new_frames(2, "steady display"))
        return;
    sim.spi_write(REG_ERROR, {0x01FF});

    // power commit, read back as soon as the port allows
    const std::array<int, 4> quick = {2, 3, 3, 2};
    sim.spi_write(REG_PWR_T1, {uint16_t(quick[0]), uint16_t(quick[1]), uint16_t(quick[2]), uint16_t(quick[3])});
    sim.spi_write(REG_COMMIT, {COMMIT_POWER});
    Time power_committed = sim.now;
    CommitRead power_read = read_commit(sim);
    sim.note("COMMIT read 0x" + Sim::hex(power_read.value) + " by a read that ended " +
             Sim::format_us(power_read.finished - power_committed) + " after the power commit");
    if (read_power(sim) != quick)
        sim.fail("PWR_T1 to PWR_T4 do not read back the committed set");

    sim.spi_write(REG_TIMING, timing_words(NEW_TIMING));
    if (!wait_frame_start(sim, meter))
        return;
    sim.run_for(sim.panel_frame() / 2);

    // PLL_UL unlocked in mid-frame, then the timing commit
    size_t window = open_outage(sim, "PLL_UL unlocked with a commit pending");
    sim.rx.clock_required = false;
    Time lost_at = sim.now;
    sim.top->pll_ul_unlock = 1;
    sim.run_for(10 * FS_PER_US);
    sim.spi_write(REG_COMMIT, {COMMIT_TIMING});
    std::vector<CommitRead> reads;
    reads.push_back(read_commit(sim));
    if (!(reads.back().value & COMMIT_TIMING))
        sim.fail("COMMIT reads 0x" + Sim::hex(reads.back().value) + " after a timing commit with PLL_UL unlocked");

    // copy writes and a second commit refused
    const Timing refused = {90, 24, 28, 30, 90, 60, 62, 64};
    sim.spi_write(REG_ERROR, {ERROR_REFUSED});
    sim.spi_write(REG_TIMING, timing_words(refused));
    int error = sim.spi_read(REG_ERROR, 1)[0];
    if (!(error & ERROR_REFUSED))
        sim.fail("timing copy writes with the commit pending did not set ERROR bit 6 (ERROR 0x" + Sim::hex(error) + ")");
    if (sim.spi_read(REG_TIMING, 8) != timing_words(NEW_TIMING))
        sim.fail("the timing copy changed while its commit was pending");
    sim.spi_write(REG_ERROR, {ERROR_REFUSED});
    sim.spi_write(REG_COMMIT, {COMMIT_TIMING});
    error = sim.spi_read(REG_ERROR, 1)[0];
    if (!(error & ERROR_REFUSED))
        sim.fail("a second timing commit while pending did not set ERROR bit 6 (ERROR 0x" + Sim::hex(error) + ")");
    reads.push_back(read_commit(sim));

    // the power copy is free meanwhile
    const std::array<int, 4> later = {1, 2, 2, 1};
    sim.spi_write(REG_ERROR, {ERROR_REFUSED});
    sim.spi_write(REG_PWR_T1, {uint16_t(later[0]), uint16_t(later[1]), uint16_t(later[2]), uint16_t(later[3])});
    error = sim.spi_read(REG_ERROR, 1)[0];
    if (error & ERROR_REFUSED)
        sim.fail("PWR_T* writes with only the timing commit pending set ERROR bit 6");
    if (read_power(sim) != later)
        sim.fail("PWR_T* writes with only the timing commit pending were not stored");

    // both bits: the power set is committed, the timing commit refused
    sim.spi_write(REG_ERROR, {ERROR_REFUSED});
    sim.spi_write(REG_COMMIT, {COMMIT_TIMING | COMMIT_POWER});
    Time both_committed = sim.now;
    CommitRead both = read_commit(sim);
    reads.push_back(both);
    error = sim.spi_read(REG_ERROR, 1)[0];
    sim.note("COMMIT written 3 with the timing commit pending: COMMIT read 0x" + Sim::hex(both.value) + " " +
             Sim::format_us(both.finished - both_committed) + " later, ERROR 0x" + Sim::hex(error));
    if (!(error & ERROR_REFUSED))
        sim.fail("COMMIT written 3 with the timing commit pending did not set ERROR bit 6");
    if (both.value & COMMIT_POWER)
        sim.note("COMMIT bit 1 read at 1");
    sim.run_for(20 * FS_PER_US);
    reads.push_back(read_commit(sim));
    if (reads.back().value != COMMIT_TIMING)
        sim.fail("COMMIT reads 0x" + Sim::hex(reads.back().value) + " with PLL_UL unlocked, expected 0x0001");

    // relock: the pending set applied unchanged, the power-up with the later delays
    Time relock_at = sim.now;
    sim.top->pll_ul_unlock = 0;
    if (!sim.run_until([&] { return sim.top->panel_bl_en; }, 200 * FS_PER_US, "the backlight after relock"))
        return;
    Time backlight_off = PinWatch::edge(pins.backlight, lost_at, 0);
    Time vdd_off = PinWatch::edge(pins.vdd, lost_at, 0);
    check_delay(sim, "PLL_UL loss, backlight off to VDD off (T3 + T4)", backlight_off, vdd_off, quick[2] + quick[3], 2);
    Time vdd_on = PinWatch::edge(pins.vdd, relock_at, 1);
    Time data_on = pins.data_on(relock_at);
    Time backlight_on = PinWatch::edge(pins.backlight, relock_at, 1);
    check_delay(sim, "after relock, VDD on to data on (T1)", vdd_on, data_on, later[0]);
    check_delay(sim, "after relock, data on to backlight on (T2)", data_on, backlight_on, later[1]);
    meter.excluded.emplace_back(lost_at - 2 * FS_PER_US, (data_on == NEVER ? sim.now : data_on) + 2 * FS_PER_US);

    Time poll_end = sim.now + 2 * sim.panel_frame();
    while (sim.now < poll_end && sim.failures.size() < 100)
        reads.push_back(read_commit(sim));
    sim.rx.clock_required = true;
    sim.disturbed[window].to = sim.now;
    sim.run_for(3 * sim.panel_frame());

    Time first_new = check_timing_sequence(sim, meter, relock_at, "timing commit pending through PLL_UL unlock");
    if (first_new != NEVER)
        check_commit_reads(sim, reads, first_new, COMMIT_TIMING, "timing commit pending through PLL_UL unlock");
    if (sim.spi_read(REG_TIMING, 8) != timing_words(NEW_TIMING))
        sim.fail("the timing copy does not read the committed set after relock");
    if (read_power(sim) != later)
        sim.fail("PWR_T* do not read the set committed during the unlock");
    if (!sim.wait_new_frames(2, "frames after relock"))
        return;
    sim.finish_checks();
    sim.check_error_register(1);
}

RegisterCase timing_commit("panel_timing_commit", case_timing_commit);
RegisterCase reset_commit("panel_reset_commit", case_reset_commit);
RegisterCase power_commit("power_commit", case_power_commit);
RegisterCase pll_ul_loss("power_pll_ul_loss", case_pll_ul_loss);
RegisterCase pll_urc_loss("power_pll_urc_loss", case_pll_urc_loss);
RegisterCase commit_pending("commit_pending", case_commit_pending);
RegisterCase osc_panel_stop_quick("power_osc_panel_stop", [](Sim& sim) { osc_panel_stop(sim, true, 20 * FS_PER_US); });
RegisterCase osc_panel_stop_defaults("power_osc_panel_stop_defaults", [](Sim& sim) { osc_panel_stop(sim, false, 20 * FS_PER_US); });

}  // namespace
