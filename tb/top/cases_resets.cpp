#include <array>

#include "sim.h"

namespace {

using namespace tb;

constexpr int REG_COMMIT = 0x000C;
constexpr int REG_PWR_T1 = 0x0040;
constexpr int COMMIT_POWER = 1 << 1;
constexpr int ERROR_UNDERFLOW = 1 << 0;
constexpr int ERROR_RESET_SEEN = 1 << 7;

// Write FIFO level, sampled by restarting the testbench's peak register
// every fourth core_clk cycle, so the peak read covers the last three cycles.
// The frame figures of the output frames meanwhile are not meaningful.
struct WriteLevel {
    int cycle = 0;
    int level = 0;
    int highest = 0;
    int first_line = 0;
    int last_line = 0;

    void sample(Sim& sim) {
        if (++cycle % 4)
            return;
        level = int(sim.top->stats_write_peak);
        if (sim.source.line >= first_line && sim.source.line < last_line)
            highest = std::max(highest, level);
        sim.top->stats_toggle = !sim.top->stats_toggle;
    }
};

Time core_period() { return Time(FS_PER_S / 75e6); }

// the source clock edge at which the given pair of the given line is driven
Time pair_time(Sim& sim, int line, int column) {
    const ModeTiming& timing = *sim.source.timing;
    long clocks = long(line - sim.source.line) * timing.total_clocks + (column - sim.source.column);
    long frame = long(timing.total_clocks) * timing.total_lines;
    clocks = ((clocks % frame) + frame) % frame;
    return sim.now + Time(double(clocks) * sim.source.clock.period_s() * FS_PER_S);
}

// R4: a core_clk reset while a source frame is being written, first short
// with words in the write FIFO, then held until a source frame starts in
// the first core_clk cycle after it
void case_core_reset_mid_write(Sim& sim) {
    drift_clocks(sim);
    if (!sim.start(1, 0, 0))
        return;
    if (!sim.wait_new_frames(3, "steady display"))
        return;
    sim.spi_write(REG_ERROR, {0x01FF});

    const ModeTiming& timing = *sim.source.timing;
    WriteLevel write;
    write.first_line = timing.active_lines / 3;
    write.last_line = 2 * timing.active_lines / 3;
    sim.on_core_cycle_hook = [&] { write.sample(sim); };
    sim.run_for(sim.source_frame());
    int line_peak = write.highest;
    sim.note("write FIFO level up to " + std::to_string(line_peak) + " words in the middle third of a source frame");

    // short reset in mid-frame with the write FIFO near its peak there
    int threshold = std::max(1, line_peak * 3 / 4);
    if (!sim.run_until([&] { return sim.source.line >= write.first_line && sim.source.line < write.last_line &&
                                    write.level >= threshold; },
                       3 * sim.source_frame(), "the write FIFO level in mid-frame"))
        return;
    int level_at_reset = write.level;
    int line_at_reset = sim.source.line;
    int cut_frame = sim.source.current_frame();
    sim.top->core_reset_hold = 1;
    if (!sim.run_until([&] { return sim.top->probe_core_rst; }, 2 * FS_PER_US, "the core reset"))
        return;
    Time asserted = sim.now;
    sim.top->core_reset_hold = 0;
    if (!sim.run_until([&] { return !sim.top->probe_core_rst; }, 2 * FS_PER_US, "the core reset release"))
        return;
    Time released = sim.now;
    Time release_latency = released - asserted;
    sim.note("short core reset at source line " + std::to_string(line_at_reset) + " with " + std::to_string(level_at_reset) +
             " words in the write FIFO, held " + Sim::format_us(release_latency));
    if (!sim.run_until([&] { return bool(sim.top->probe_mem_ready); }, 200 * FS_PER_US, "mem_ready after the flush"))
        return;
    Time flushed = sim.now;
    sim.note("flush handshake ended " + Sim::format_us(flushed - released) + " after the release");
    if (!sim.wait_new_frames(2, "display after the short reset"))
        return;

    // held reset, released so that the first pair of a source frame reaches
    // the pins in the first core_clk cycle after the release
    if (!sim.run_until([&] { return sim.source.line == timing.active_lines / 2; }, 2 * sim.source_frame(), "mid-frame"))
        return;
    int held_cut_frame = sim.source.current_frame();
    sim.top->core_reset_hold = 1;
    if (!sim.run_until([&] { return sim.top->probe_core_rst; }, 2 * FS_PER_US, "the held core reset"))
        return;
    Time held_from = sim.now;
    Time frame_start = pair_time(sim, 0, 0);
    sim.run_until([&] { return sim.now >= frame_start - release_latency; }, 2 * sim.source_frame(), "the release point");
    sim.top->core_reset_hold = 0;
    bool mem_ready_at_release = sim.top->probe_mem_ready;
    if (!sim.run_until([&] { return !sim.top->probe_core_rst; }, 2 * FS_PER_US, "the held core reset release"))
        return;
    Time held_to = sim.now;
    sim.run_until([&] { return sim.now > frame_start + core_period(); }, 2 * FS_PER_US, "the frame start");
    int started = sim.source.current_frame();
    long offset = long(int64_t(frame_start) - int64_t(held_to)) / long(core_period() / 10);
    sim.note("held core reset " + Sim::format_us(held_to - held_from) + ", released " + std::to_string(offset / 10.0) +
             " core_clk cycles before the first pair of source frame " +
             (started >= 0 ? std::to_string(sim.source.frames[started].id) : std::string("none")) + ", mem_ready " +
             (mem_ready_at_release ? "high" : "low") + " at the release");
    if (offset < 0 || offset > 20)
        sim.fail("the first pair of a source frame was not placed within two core_clk cycles after the release");

    if (!sim.wait_new_frames(3, "display after the held reset"))
        return;
    sim.run_for(sim.panel_frame());
    sim.finish_checks();

    for (int index : {cut_frame, held_cut_frame}) {
        if (index < 0)
            continue;
        const SourceFrame& frame = sim.source.frames[index];
        if (!frame.cut_by_reset)
            sim.fail("source frame " + std::to_string(frame.id) + " under way at the core reset was not marked as cut");
        if (frame.completed || frame.shown)
            sim.fail("source frame " + std::to_string(frame.id) + ", cut by the core reset, was " +
                     (frame.shown ? "shown" : "completed"));
    }
    expect_first_frame_after(sim, flushed, "short core reset");
    if (started >= 0 && mem_ready_at_release) {
        const SourceFrame& frame = sim.source.frames[started];
        if (!frame.completed || !frame.shown)
            sim.fail("source frame " + std::to_string(frame.id) + ", started in the first cycle after the held reset with mem_ready "
                     "high, was " + (frame.completed ? "completed but never shown" : "never completed"));
    }
    expect_first_frame_after(sim, held_to, "held core reset");
    if (sim.reset_frames.empty())
        sim.fail("no panel frame fell in the window of a core reset");

    int error = sim.spi_read(REG_ERROR, 1)[0];
    sim.note("ERROR 0x" + Sim::hex(error));
    if (!(error & ERROR_RESET_SEEN))
        sim.fail("ERROR bit 7 (reset seen) not set by the core resets");
    if (error & 0x6)
        sim.fail("ERROR 0x" + Sim::hex(error) + ": an overflow bit is set");
    sim.check_counters();
}

// C3: the source is lost after a completion and before the next output
// frame start, while the completed frame waits in latest
void case_loss_with_latest_pending(Sim& sim) {
    drift_clocks(sim);
    if (!sim.start(1, 0, 0))
        return;
    if (!sim.wait_new_frames(3, "steady display"))
        return;

    std::vector<Time> starts;
    std::vector<Time> completions;
    Time lost_at = NEVER;
    int steered_losses = 0;
    sim.on_core_cycle_hook = [&] {
        if (sim.top->probe_output_frame_start)
            starts.push_back(sim.now);
        if (sim.top->probe_frame_complete)
            completions.push_back(sim.now);
        if (sim.loss_this_cycle && lost_at == NEVER)
            steered_losses++;
    };

    // The source clock is steered until a completion falls after the first
    // pixel of the frame on display, about 33 us after its output frame start
    // at the CI geometry, and far from the next output frame start.
    Time frame = sim.panel_frame();
    int pending = -1;
    for (int attempt = 0; attempt < 24 && lost_at == NEVER; attempt++) {
        size_t seen = completions.size();
        if (!sim.run_until([&] { return completions.size() > seen; }, 3 * frame, "a completion"))
            return;
        if (starts.empty())
            continue;
        Time since = sim.now - starts.back();
        if (since > frame * 2 / 5 && since < frame * 7 / 10 && sim.latest >= 0 && sim.latest != sim.read) {
            pending = sim.latest;
            sim.source.stop_clock(sim.now);
            lost_at = sim.now;
            sim.source.clock.scale = 1.0;
            sim.note("source clock stopped " + Sim::format_us(since) + " after an output frame start, with source frame " +
                     std::to_string(sim.source.frames[pending].id) + " completed and waiting in latest");
        } else {
            // a twentieth, inside the rate check's sixteenth
            sim.source.clock.scale = since < frame * 2 / 5 || since > frame * 17 / 20 ? 0.95 : 1.05;
        }
    }
    if (lost_at == NEVER) {
        sim.fail("no completion could be placed between two fifths and seven tenths of an output frame");
        return;
    }
    if (steered_losses)
        sim.fail(std::to_string(steered_losses) + " losses while the source clock was steered, before it stopped");

    // every panel frame from the loss on is searched for the waiting frame's number
    int waiting_id = sim.source.frames[pending].id;
    int waiting_seen = 0;
    sim.on_frame_hook = [&](const LvdsReceiver::Frame& received) {
        if (received.last_pixel > lost_at && received.well_formed &&
            sim.stamped_number(received.image, sim.source.frames[pending].mode) == waiting_id) {
            waiting_seen++;
            sim.fail("panel frame " + std::to_string(received.index) + " at " + Sim::format_us(received.first_pixel) +
                     " carries the number of source frame " + std::to_string(waiting_id) + ", which waited in latest at the loss");
        }
    };
    if (!sim.run_until([&] { return bool(sim.top->probe_src_lost); }, 5 * FS_PER_US, "the loss"))
        return;
    Time declared = sim.now;
    size_t starts_before = starts.size();
    if (!sim.run_until([&] { return starts.size() > starts_before; }, 2 * frame, "the output frame start after the loss"))
        return;
    Time black_start = starts.back();
    sim.note("loss declared " + Sim::format_us(declared - lost_at) + " after the clock stopped, next output frame start " +
             Sim::format_us(black_start - declared) + " later");
    sim.run_for(4 * FS_PER_US);
    if (sim.top->probe_read_valid)
        sim.fail("read_valid is 1 after the first output frame start after the loss");

    sim.run_for(3 * frame);
    std::uniform_int_distribution<int> line(0, sim.source.timing->total_lines - 1);
    sim.source.start_clock(sim.now + 1000, line(sim.random));
    sim.run_for(5 * sim.source_frame());
    sim.finish_checks();
    check_loss_sequence(sim, lost_at, "loss with latest pending");

    sim.note("panel frames after the loss searched for the number of source frame " + std::to_string(waiting_id) + ": found " +
             std::to_string(waiting_seen) + " times");
    const SourceFrame& waiting = sim.source.frames[pending];
    if (waiting.shown)
        sim.fail("source frame " + std::to_string(waiting.id) + ", waiting in latest at the loss, was shown from " +
                 Sim::format_us(waiting.first_shown));
    bool black_seen = false;
    for (const auto& entry : sim.shown) {
        if (entry.first < black_start)
            continue;
        if (!black_seen && entry.second >= 0)
            sim.fail("the panel frame after the output frame start that followed the loss shows " + sim.describe(entry.second) +
                     ", not black");
        black_seen = true;
        if (entry.second == pending)
            sim.fail("source frame " + std::to_string(waiting.id) + " from before the loss shown at " + Sim::format_us(entry.first));
    }
    if (!black_seen)
        sim.fail("no panel frame compared after the loss");
    sim.check_error_register(0);
}

// C1: PLL_UL loses lock in mid-frame and relocks. Every data pair is
// deserialized at its own clock pair's slots and at slips of up to three bit
// times either way. Each active word must match the chosen frame at the
// clock pair's slots, and the frame content must tell every slip apart, so
// that a pair started on another edge clock edge cannot pass.
class PairAlignment {
public:
    static constexpr int OFFSETS = 7;

    struct Totals {
        long words = 0;
        std::array<long, OFFSETS> matches{};
    };
    std::array<Totals, 16> pairs;
    int frames_checked = 0;
    double rise_spread_max = 0.0;
    Time from = NEVER;

    void attach(Sim& sim) {
        simulation = &sim;
        auto previous_word = sim.rx.on_word;
        sim.rx.on_word = [this, previous_word](Time at, int de, int vs, int hs) {
            if (previous_word)
                previous_word(at, de, vs, hs);
            link_word(at, de, vs);
        };
        sim.on_step_hook = [this] { step(); };
        sim.on_frame_hook = [this](const LvdsReceiver::Frame& frame) { check(frame); };
    }

private:
    Sim* simulation = nullptr;
    std::array<std::deque<std::pair<Time, int>>, 20> history;
    std::array<std::deque<Time>, 4> rises;
    uint16_t last_data = 0;
    uint8_t last_clocks = 0;

    // active word positions from link 0, by the receiver's word start
    bool vs_seen = false;
    int previous_de = 0, previous_vs = 0;
    int line = -1, column = 0;
    Time word_at = NEVER;
    int word_line = -1, word_column = -1;

    struct Captured {
        Time first_pixel = NEVER;
        // words[link][pair][offset] per active position, y * 32 + column
        std::vector<std::array<std::array<uint8_t, OFFSETS>, 16>> words;
        std::vector<bool> seen;
    };
    std::deque<Captured> frames;

    int level_at(int pin, Time t) const {
        int level = 0;
        for (const auto& change : history[pin]) {
            if (change.first > t)
                break;
            level = change.second;
        }
        return level;
    }

    void link_word(Time at, int de, int vs) {
        const PanelGeometry& panel = panel_geometry();
        if (vs && !previous_vs)
            vs_seen = true;
        if (de && !previous_de) {
            if (vs_seen) {
                Captured frame;
                frame.first_pixel = at;
                frame.words.resize(size_t(panel.width / 4) * panel.height);
                frame.seen.assign(frame.words.size(), false);
                frames.push_back(std::move(frame));
                while (frames.size() > 4)
                    frames.pop_front();
                line = 0;
                vs_seen = false;
            } else if (line >= 0) {
                line++;
            }
            column = 0;
        }
        word_at = NEVER;
        if (de && line >= 0 && line < panel.height && column < panel.width / 4 && !frames.empty()) {
            word_at = at;
            word_line = line;
            word_column = column;
        }
        if (de)
            column++;
        previous_de = de;
        previous_vs = vs;
    }

    void step() {
        Sim& sim = *simulation;
        uint16_t data = sim.top->lvds_data;
        uint8_t clocks = sim.top->lvds_clk;
        if (data == last_data && clocks == last_clocks)
            return;
        for (int pin = 0; pin < 20; pin++) {
            int level = pin < 16 ? (data >> pin) & 1 : (clocks >> (pin - 16)) & 1;
            int previous = pin < 16 ? (last_data >> pin) & 1 : (last_clocks >> (pin - 16)) & 1;
            if (level != previous || history[pin].empty()) {
                history[pin].emplace_back(sim.now, level);
                while (history[pin].size() > 96)
                    history[pin].pop_front();
            }
        }
        for (int link = 0; link < 4; link++)
            if (((clocks >> link) & 1) && !((last_clocks >> link) & 1))
                rise(link);
        last_data = data;
        last_clocks = clocks;
    }

    void rise(int link) {
        Sim& sim = *simulation;
        auto& times = rises[link];
        times.push_back(sim.now);
        while (times.size() > 3)
            times.pop_front();
        if (link == 3)
            spread();
        if (times.size() < 3 || frames.empty() || word_at == NEVER)
            return;
        Time anchor = times[0];
        Time period = times[1] - anchor;
        Time start = anchor + 2 * period / 7;
        if (start + period / 3 < word_at || start > word_at + period / 3)
            return;
        Captured& frame = frames.back();
        size_t position = size_t(word_line) * (panel_geometry().width / 4) + word_column;
        static const int bit_of_slot[7] = {1, 0, 6, 5, 4, 3, 2};
        for (int pair = 0; pair < 4; pair++)
            for (int offset = 0; offset < OFFSETS; offset++) {
                uint8_t word = 0;
                for (int slot = 0; slot < 7; slot++) {
                    Time sample = start + (2 * slot + 1) * period / 14 + (offset - 3) * period / 7;
                    if (level_at(4 * link + pair, sample))
                        word |= uint8_t(1 << bit_of_slot[slot]);
                }
                frame.words[position][4 * link + pair][offset] = word;
            }
        if (link == 3)
            frame.seen[position] = true;
    }

    // the four clock pairs rise together, from one edge clock
    void spread() {
        Time low = NEVER, high = 0;
        for (const auto& times : rises) {
            if (times.empty())
                return;
            low = std::min(low, times.back());
            high = std::max(high, times.back());
        }
        if (high - low < FS_PER_US)
            rise_spread_max = std::max(rise_spread_max, double(high - low) / FS_PER_NS);
    }

    static std::array<uint8_t, 4> expected_words(uint32_t pixel) {
        int red = (pixel >> 16) & 0xFF, green = (pixel >> 8) & 0xFF, blue = pixel & 0xFF;
        return {uint8_t((red & 0x3F) | ((green & 1) << 6)), uint8_t(((green >> 1) & 0x1F) | ((blue & 3) << 5)),
                uint8_t(((blue >> 2) & 0x0F) | (1 << 6)), uint8_t(((red >> 6) & 3) | (((green >> 6) & 3) << 2) | (((blue >> 6) & 3) << 4))};
    }

    void check(const LvdsReceiver::Frame& received) {
        Sim& sim = *simulation;
        if (from == NEVER || received.first_pixel < from || !received.well_formed)
            return;
        Time begin = received.vsync > sim.panel_frame() ? received.vsync - sim.panel_frame() : 0;
        if (sim.in_window(sim.disturbed, begin, received.end))
            return;
        const Captured* frame = nullptr;
        for (const auto& candidate : frames)
            if (candidate.first_pixel == received.first_pixel)
                frame = &candidate;
        if (!frame) {
            sim.fail("pair alignment: no deserialized words for the panel frame at " + Sim::format_us(received.first_pixel));
            return;
        }
        const OutputChoice* choice = sim.choice_for(received.first_pixel);
        const Image& want = sim.expected_for(choice ? choice->frame : -1);
        const PanelGeometry& panel = panel_geometry();
        int row_words = panel.width / 4;
        long missing = 0;
        for (int y = 0; y < panel.height; y++)
            for (int column = 0; column < row_words; column++) {
                size_t position = size_t(y) * row_words + column;
                if (!frame->seen[position]) {
                    missing++;
                    continue;
                }
                for (int link = 0; link < 4; link++) {
                    auto expected = expected_words(want.at(4 * column + link, y));
                    for (int pair = 0; pair < 4; pair++) {
                        Totals& totals = pairs[4 * link + pair];
                        totals.words++;
                        for (int offset = 0; offset < OFFSETS; offset++)
                            if (frame->words[position][4 * link + pair][offset] == expected[pair])
                                totals.matches[offset]++;
                    }
                }
            }
        if (missing)
            sim.fail("pair alignment: " + std::to_string(missing) + " active words of the panel frame at " +
                     Sim::format_us(received.first_pixel) + " were not deserialized");
        frames_checked++;
    }
};

void quick_power_timing(Sim& sim, const std::array<int, 4>& delays) {
    sim.spi_write(REG_PWR_T1, {uint16_t(delays[0]), uint16_t(delays[1]), uint16_t(delays[2]), uint16_t(delays[3])});
    sim.spi_write(REG_COMMIT, {COMMIT_POWER});
    sim.run_for(5 * FS_PER_US);
}

int report_alignment(Sim& sim, const std::array<PairAlignment::Totals, 16>& pairs, const std::string& when) {
    int aligned = 0;
    for (int pair = 0; pair < 16; pair++) {
        const PairAlignment::Totals& totals = pairs[pair];
        std::string name = "link " + std::to_string(pair / 4) + " pair " + std::to_string(pair % 4) + " " + when;
        long best_other = 0;
        int best_offset = 0;
        for (int offset = 0; offset < PairAlignment::OFFSETS; offset++)
            if (offset != 3 && totals.matches[offset] > best_other) {
                best_other = totals.matches[offset];
                best_offset = offset - 3;
            }
        if (totals.words == 0 || totals.matches[3] != totals.words) {
            int found = -4;
            for (int offset = 0; offset < PairAlignment::OFFSETS; offset++)
                if (totals.words && totals.matches[offset] == totals.words)
                    found = offset - 3;
            sim.fail(name + ": " + std::to_string(totals.matches[3]) + " of " + std::to_string(totals.words) +
                     " active words match at the clock pair's slots" +
                     (found != -4 ? ", every word matches " + std::to_string(found) + " bit times later" : std::string()));
        } else if (best_other == totals.words) {
            sim.fail(name + ": a slip of " + std::to_string(best_offset) + " bit times gives the same words, so the frames cannot "
                     "show its alignment");
        } else {
            aligned++;
        }
        if (pair == 0 || pair == 15)
            sim.note(name + ": " + std::to_string(totals.matches[3]) + " of " + std::to_string(totals.words) +
                     " words at the clock pair's slots, at most " + std::to_string(best_other) + " at a slip");
    }
    return aligned;
}

void case_link_relock_alignment(Sim& sim) {
    PairAlignment alignment;
    alignment.attach(sim);
    drift_clocks(sim);
    if (!sim.start(1, 0, 0))
        return;
    if (!sim.wait_new_frames(2, "steady display"))
        return;
    // short power delays, so that the power sequence around the relock takes microseconds
    quick_power_timing(sim, {1, 2, 2, 1});
    alignment.from = sim.now;
    sim.run_for(2 * sim.panel_frame());
    int before = alignment.frames_checked;
    auto before_pairs = alignment.pairs;
    alignment.pairs = {};
    int starts_before = sim.top->link_starts;

    // loss of lock in the middle of the active area
    if (!sim.run_until([&] { return sim.rx.lines_in_frame() == panel_geometry().height / 2; }, 2 * sim.panel_frame(),
                       "mid-frame"))
        return;
    Window outage;
    outage.from = sim.now;
    outage.to = sim.now + 1000 * sim.panel_frame();
    outage.reason = "PLL_UL unlocked";
    outage.link_stops = true;
    sim.disturbed.push_back(outage);
    size_t window = sim.disturbed.size() - 1;
    sim.rx.clock_required = false;
    sim.top->pll_ul_unlock = 1;
    sim.run_for(20 * FS_PER_US);
    sim.top->pll_ul_unlock = 0;
    Time relocked = sim.now;
    if (!sim.run_until([&] { return sim.top->link_starts != starts_before; }, 200 * FS_PER_US, "the serializer start"))
        return;
    if (!sim.run_until([&] { return sim.top->panel_bl_en; }, 200 * FS_PER_US, "the backlight after relock"))
        return;
    sim.run_for(sim.panel_frame());
    sim.rx.clock_required = true;
    sim.disturbed[window].to = sim.now;
    sim.note("serializers started again, backlight on " + Sim::format_us(sim.now - relocked) + " after the relock");
    // the pair report below is wanted also when no frame after the relock matches
    sim.wait_new_frames(2, "frames after the relock");
    sim.run_for(4 * sim.panel_frame());
    int after = alignment.frames_checked - before;
    sim.finish_checks();

    int aligned = report_alignment(sim, before_pairs, "before the loss");
    aligned = std::min(aligned, report_alignment(sim, alignment.pairs, "after the relock"));
    char text[200];
    std::snprintf(text, sizeof text,
                  "%d of 16 data pairs word-aligned to their clock pairs over %d frames before and %d after the relock; "
                  "clock pairs rise within %.3f ns of each other",
                  aligned, before, after, alignment.rise_spread_max);
    sim.note(text);
    if (before < 1 || after < 2)
        sim.fail("pair alignment checked on too few frames on one side of the relock");
    double bit_ns = 1e9 / (7.0 * PNL_HZ);
    if (alignment.rise_spread_max > bit_ns / 4)
        sim.fail("clock pairs of the four links rise up to " + std::to_string(alignment.rise_spread_max) + " ns apart");
    if (sim.top->link_starts - starts_before != 1)
        sim.fail(std::to_string(sim.top->link_starts - starts_before) + " serializer starts after one relock");
    sim.check_error_register(ERROR_UNDERFLOW);
}

RegisterCase core_reset_mid_write("core_reset_mid_write", case_core_reset_mid_write);
RegisterCase loss_with_latest_pending("loss_with_latest_pending", case_loss_with_latest_pending);
RegisterCase link_relock_alignment("link_relock_alignment", case_link_relock_alignment);

}  // namespace
