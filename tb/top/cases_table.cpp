#include "sim.h"

namespace {

using namespace tb;

constexpr int ERROR_SOURCE_LOST = 3;
constexpr int ERROR_MODE_CHANGE = 4;
constexpr int ERROR_DISCARDED = 5;
constexpr int ERROR_REFUSED = 6;
constexpr int ERROR_UNSUPPORTED = 9;
constexpr int ERROR_TABLE_REFUSED = 11;
constexpr int STATUS_UNSUPPORTED = 14;

constexpr int REFUSED_STEP = 1 << 0;
constexpr int REFUSED_WINDOW = 1 << 1;
constexpr int REFUSED_ACTIVE = 1 << 2;
constexpr int REFUSED_SIZE = 1 << 3;
constexpr int REFUSED_LAST_X = 1 << 4;
constexpr int REFUSED_LAST_Y = 1 << 5;

// timing codes of the entries in tests/cases/entries/ci_table.json
constexpr int T_CENTRED = TIMING_TABLE + 0;
constexpr int T_MOVED = TIMING_TABLE + 1;
constexpr int T_TOP = TIMING_TABLE + 2;
constexpr int T_STEP = TIMING_TABLE + 3;
constexpr int T_2MOD4 = TIMING_TABLE + 4;
constexpr int T_SLOW = TIMING_TABLE + 5;
constexpr int T_M3_TOTAL = TIMING_TABLE + 6;
constexpr int T_M3_TALL = TIMING_TABLE + 7;
constexpr int T_PAIRS = TIMING_TABLE + 8;
constexpr int T_SINGLE = TIMING_TABLE + 9;
constexpr int T_M3_FEWER = TIMING_TABLE + 10;
constexpr int T_M3_SLOW = TIMING_TABLE + 11;
constexpr int T_PAIRS_53 = TIMING_TABLE + 12;
constexpr int T_PAIRS_26 = TIMING_TABLE + 13;
constexpr int T_SINGLE_60 = TIMING_TABLE + 14;
constexpr int T_SINGLE_26 = TIMING_TABLE + 15;

constexpr int REG_LINE_CLOCKS = 0x0009;
constexpr int REG_FRAME_LINES = 0x000A;
constexpr int REG_LINE_ACTIVE = 0x000D;
constexpr int REG_FRAME_TOTAL = 0x000E;

struct EntryModel {
    int timing;
    const char* name;
    // source frame rate against the 60 Hz of the panel
    double rate;
};

const EntryModel ENTRY_MODELS[] = {
    {T_CENTRED, "centred_border", 1.0}, {T_MOVED, "centred_moved", 1.0}, {T_TOP, "top_border", 1.0},
    {T_STEP, "step_above", 1.0},        {T_2MOD4, "width_2mod4", 1.0},   {T_SLOW, "slow_source", 50.0 / 60.0},
    {T_M3_TOTAL, "mode3_total", 1.0},   {T_M3_TALL, "mode3_tall", 1.0},  {T_PAIRS, "packing_pairs", 1.0},
    {T_SINGLE, "packing_single", 1.0},  {T_M3_FEWER, "mode3_fewer_lines", 1.0}, {T_M3_SLOW, "mode3_slow_clock", 0.5},
    // the clocks and sync positions of these come from fewer_lines_timings()
    {T_PAIRS_53, "pairs_53_lines", 0.4005}, {T_PAIRS_26, "pairs_26_lines", 0.4101},
    {T_SINGLE_60, "single_60_lines", 0.4009}, {T_SINGLE_26, "single_26_lines", 0.3916},
};

std::pair<int, int> exactly(int count) { return {count, count}; }

// the model output of each entry, its timing at its rate, and its window
bool use_entries(Sim& sim, std::initializer_list<int> timings) {
    for (int timing : timings) {
        const EntryModel* found = nullptr;
        for (const auto& model : ENTRY_MODELS)
            if (model.timing == timing)
                found = &model;
        std::string name = std::string("t_") + found->name;
        auto set = sim.named_models.find(name);
        if (set == sim.named_models.end()) {
            sim.fail("no model output " + name);
            return false;
        }
        TableEntry entry;
        int index = 0;
        if (!entry_from_writes(set->second->table, entry, index)) {
            sim.fail("model output " + name + " has no table entry (table.txt)");
            return false;
        }
        double period_s = Sim::panel_clocks() / PNL_HZ / found->rate;
        if (!sim.add_table_mode(timing, set->second, double(entry.line_total) * entry.frame_total / period_s))
            return false;
    }
    return true;
}

TableEntry entry_of(Sim& sim, int timing, int* index = nullptr) {
    TableEntry entry;
    int found = 0;
    entry_from_writes(sim.model_of_mode.at(timing)->table, entry, found);
    if (index)
        *index = found;
    return entry;
}

bool host_ready(Sim& sim) {
    Time limit = sim.now + 2000 * FS_PER_US;
    while (sim.now < limit) {
        if (sim.spi_read(REG_ID, 1)[0] == 0x5CA1)
            return true;
        sim.run_for(10 * FS_PER_US);
    }
    sim.fail("the host port never answered with its ID");
    return false;
}

// The entries are committed before the source clock starts, as a host loads
// its table after the reset, and the source then starts at line 0.
bool table_start(Sim& sim, int timing, double offset_ppm, std::initializer_list<int> loads) {
    drift_clocks(sim);
    sim.source.clock.stop();
    sim.top->src_de = 0;
    sim.top->src_hs = 0;
    sim.top->src_vs = 0;
    sim.top->src_data = 0;
    if (!host_ready(sim))
        return false;
    for (int mode : loads)
        if (!sim.load_table_mode(mode))
            return false;
    uint16_t commit = sim.spi_read(REG_TABLE_COMMIT, 1)[0];
    sim.note("TABLE_COMMIT 0x" + Sim::hex(commit) + " after loading " + std::to_string(loads.size()) +
             " entries without a source clock");
    if (loads.size() && !(commit & 1))
        sim.fail("TABLE_COMMIT bit 0 reads 0 while no source clock runs, expected pending");
    sim.source.start_line = 0;
    sim.source_start = sim.now + 1000;
    return sim.start(timing, offset_ppm, 30);
}

// STATUS bit 0, bits 2:1, bit 14 and SOURCE_MODE against the code expected
void check_mode(Sim& sim, int code, bool unsupported, const std::string& when) {
    uint16_t status = sim.spi_read(REG_STATUS, 1)[0];
    uint16_t source_mode = sim.spi_read(REG_SOURCE_MODE, 1)[0];
    int locked = status & 1;
    int builtin = (status >> 1) & 3;
    int flag = status >> STATUS_UNSUPPORTED & 1;
    int want_builtin = code >= 1 && code <= 3 ? code : 0;
    sim.note("STATUS 0x" + Sim::hex(status) + ", SOURCE_MODE " + std::to_string(source_mode) + " " + when);
    if (locked != int(code != 0) || builtin != want_builtin || flag != int(unsupported) || source_mode != code)
        sim.fail("STATUS 0x" + Sim::hex(status) + " and SOURCE_MODE " + std::to_string(source_mode) + " " + when +
                 ": locked " + std::to_string(locked) + ", bits 2:1 " + std::to_string(builtin) + ", unsupported " +
                 std::to_string(flag) + "; expected locked " + std::to_string(int(code != 0)) + ", bits 2:1 " +
                 std::to_string(want_builtin) + ", unsupported " + std::to_string(int(unsupported)) + ", SOURCE_MODE " +
                 std::to_string(code));
}

// TABLE_COMMIT bit 0 clears once the source side has taken the newest table
void check_commit_taken(Sim& sim, const std::string& when) {
    sim.run_for(5 * FS_PER_US);
    uint16_t commit = sim.spi_read(REG_TABLE_COMMIT, 1)[0];
    if (commit & 1)
        sim.fail("TABLE_COMMIT 0x" + Sim::hex(commit) + " " + when + ": the source side has not taken the table");
}

int frames_shown_of(Sim& sim, int mode, Time after) {
    int count = 0;
    int previous = -2;
    for (const auto& entry : sim.shown) {
        if (entry.first > after && entry.second >= 0 && entry.second != previous && sim.source.frames[entry.second].mode == mode)
            count++;
        previous = entry.second;
    }
    return count;
}

void check_no_black_after(Sim& sim, Time after, const std::string& what) {
    int black = 0;
    for (const auto& entry : sim.shown)
        black += entry.first > after && entry.second < 0;
    if (black)
        sim.fail(std::to_string(black) + " black panel frames after " + what);
    else
        sim.note("no black panel frame after " + what);
}

// a bit-exact table mode, with the pixels outside its window checked
// against its border color
void case_bit_exact(Sim& sim, int timing, double offset_ppm, int frames, const std::string& what) {
    if (!use_entries(sim, {timing}))
        return;
    TableEntry entry = entry_of(sim, timing);
    PanelWindow window = sim.window_of(timing);
    uint32_t border = uint32_t(entry.red) << 16 | uint32_t(entry.green) << 8 | uint32_t(entry.blue);
    long border_pixels = 0;
    int border_frames = 0;
    sim.on_frame_hook = [&](const LvdsReceiver::Frame& frame) {
        bool any = false;
        for (int y = 0; y < frame.image.height; y++)
            for (int x = 0; x < frame.image.width; x++) {
                bool inside = x >= window.left && x < window.left + window.width && y >= window.top &&
                              y < window.top + window.height;
                if (inside || frame.image.at(x, y) != border)
                    continue;
                border_pixels++;
                any = true;
            }
        border_frames += any;
    };
    if (!table_start(sim, timing, offset_ppm, {timing}))
        return;
    check_mode(sim, sim.code_of(timing), false, "with " + what);
    check_commit_taken(sim, "with the source running");
    if (!sim.wait_new_frames(frames, "frames of " + what))
        return;
    sim.on_frame_hook = nullptr;
    sim.finish_checks();
    sim.check_counters();
    long outside = long(panel_geometry().width) * panel_geometry().height - long(window.width) * window.height;
    char text[256];
    std::snprintf(text, sizeof text,
                  "window %d x %d at (%d, %d), border 0x%06x: %ld border pixels of that color in %d frames (%ld outside the "
                  "window each)",
                  window.width, window.height, window.left, window.top, border, border_pixels, border_frames, outside);
    sim.note(text);
    if (outside && border_frames < frames)
        sim.fail("the border color was seen in " + std::to_string(border_frames) + " frames only");
    auto error = sim.spi_read(REG_ERROR, 1)[0];
    sim.note("ERROR register 0x" + Sim::hex(error));
    if (error & ~0x0080)
        sim.fail("ERROR register 0x" + Sim::hex(error) + ", expected no bit but 7 (reset seen)");
}

void case_centred_border(Sim& sim) {
    case_bit_exact(sim, T_CENTRED, 30, 4, "a centred window with a border on every side");
    // the border of the model, once through the default color tables, is the entry's color
    const Image& want = sim.model_of_mode.at(T_CENTRED)->expected[0];
    TableEntry entry = entry_of(sim, T_CENTRED);
    uint32_t border = uint32_t(entry.red) << 16 | uint32_t(entry.green) << 8 | uint32_t(entry.blue);
    if (want.at(0, 0) != border || want.at(want.width - 1, want.height - 1) != border)
        sim.fail("the model's border is 0x" + Sim::hex(want.at(0, 0)) + ", the entry's color 0x" + Sim::hex(border));
}

void case_step_above(Sim& sim) {
    case_bit_exact(sim, T_STEP, -40, 4, "a horizontal step of 0.8");
    if (sim.underflows)
        sim.fail(std::to_string(sim.underflows) + " output underflow pulses");
}

// 90 pixels a line, single pixels: the last word of a line is half a word
// whose upper half repeats the last pixel, which panel columns 124 to 127 read
void case_width_2mod4(Sim& sim) {
    case_bit_exact(sim, T_2MOD4, 50, 4, "a source 90 pixels wide");
    const Image& want = sim.model_of_mode.at(T_2MOD4)->expected[0];
    PanelWindow window = sim.window_of(T_2MOD4);
    int differing = 0;
    for (int y = window.top; y < window.top + window.height; y++)
        differing += want.at(127, y) != want.at(123, y);
    sim.note("panel columns 124 to 127 compared in every frame; column 127 differs from column 123 on " +
             std::to_string(differing) + " window lines of the model");
}

// 50 Hz against the 60 Hz panel: the buffer rule repeats frames
void case_slow_source(Sim& sim) {
    case_bit_exact(sim, T_SLOW, 0, 6, "a 50 Hz source");
    sim.note(std::to_string(sim.shadow_repeated) + " output frames repeated by the buffer rule");
    if (sim.shadow_repeated == 0)
        sim.fail("a 50 Hz source must repeat frames, none repeated");
}

// A window whose top lies below the prefetch lines takes its buffer at line
// top - PREFETCH_LINES. The source clock is steered until a completion falls
// between the core's frame start and that take, where a take at the frame
// start would have waited one more panel frame.
void case_top_border_latency(Sim& sim) {
    if (!use_entries(sim, {T_TOP}))
        return;
    PanelWindow window = sim.window_of(T_TOP);
    std::vector<Time> completions;
    sim.on_core_cycle_hook = [&] {
        if (sim.top->probe_frame_complete)
            completions.push_back(sim.now);
    };
    if (!table_start(sim, T_TOP, 0, {T_TOP}))
        return;
    check_mode(sim, sim.code_of(T_TOP), false, "with a top border of " + std::to_string(window.top) + " lines");
    if (!sim.wait_new_frames(2, "steady display"))
        return;

    Time frame = sim.panel_frame();
    Time deadline = sim.now + 16 * frame;
    size_t seen = completions.size();
    int steered = -1;
    while (sim.now < deadline && sim.failures.empty()) {
        sim.run_until([&] { return completions.size() > seen; }, 3 * frame, "a completion");
        if (completions.size() <= seen)
            break;
        seen = completions.size();
        Time completion = completions.back();
        int begun = -1;
        for (int index = 0; index < int(sim.choices.size()); index++)
            if (sim.choices[index].at <= completion)
                begun = index;
        if (begun < 0)
            continue;
        sim.run_until([&] { return sim.choices[begun].take != NEVER; }, frame, "the take");
        Time begin = sim.choices[begun].at;
        Time take = sim.choices[begun].take;
        // the take lies take_line panel lines into the frame, less what the core runs ahead
        if (take == NEVER || take < begin + Time(sim.take_line_of(T_TOP)) * sim.panel_line() / 2) {
            sim.fail("the take came " + (take == NEVER ? std::string("never") : Sim::format_us(take - begin)) +
                     " after the core's frame start at " + Sim::format_us(begin) + ", expected line " +
                     std::to_string(sim.take_line_of(T_TOP)));
            return;
        }
        if (completion >= begin + sim.panel_line() && completion + sim.panel_line() <= take) {
            for (int index = int(sim.source.frames.size()) - 1; index >= 0; index--)
                if (sim.source.frames[index].completed_at == completion)
                    steered = index;
            sim.note("completion " + Sim::format_us(completion - begin) + " after the core's frame start, " +
                     Sim::format_us(take - completion) + " before the take at line " + std::to_string(sim.take_line_of(T_TOP)));
            break;
        }
        // the next completion moves by the source period less the panel period
        double offset = double(completion - begin);
        double target = 0.5 * double(take - begin);
        double step = target - offset;
        if (step < -0.5 * double(frame))
            step += double(frame);
        double limit = 0.08 * double(frame);
        step = std::max(-limit, std::min(limit, step));
        double period = double(frame) + step;
        // within a twentieth of the locked rate, inside the rate check's sixteenth
        sim.source.clock.scale = std::max(0.95, std::min(1.05, sim.source.clock.scale * double(sim.source_frame()) / period));
    }
    sim.source.clock.scale = 1.0;
    if (steered < 0) {
        sim.fail("could not place a completion between the frame start and the take");
        return;
    }
    if (!sim.run_until([&] { return sim.source.frames[steered].shown; }, 3 * frame, "the steered frame on the panel"))
        return;
    sim.wait_new_frames(2, "frames after the steered one");
    sim.on_core_cycle_hook = nullptr;
    sim.finish_checks();

    // a take at the frame start would show the frame from the next output
    // frame begun after its completion, at the same place in that frame
    const SourceFrame& taken = sim.source.frames[steered];
    const OutputChoice* shown = sim.choice_for(taken.first_shown - window.top * sim.panel_line());
    const OutputChoice* at_frame_start = nullptr;
    for (const auto& choice : sim.choices)
        if (choice.at > taken.completed_at) {
            at_frame_start = &choice;
            break;
        }
    if (!shown || !at_frame_start) {
        sim.fail("no output frame for the steered frame");
        return;
    }
    double period = double(sim.source_frame_of(T_TOP));
    double actual = double(taken.first_shown - taken.first_pixel) / period;
    double at_start = double(taken.first_shown + (at_frame_start->at - shown->at) - taken.first_pixel) / period;
    char text[320];
    std::snprintf(text, sizeof text,
                  "source frame %d: first window pixel %.3f source frames after its first pixel; a take at the frame start "
                  "would show it from the next output frame, %.3f source frames; limit 2.1",
                  taken.id, actual, at_start);
    sim.note(text);
    if (!(actual < at_start))
        sim.fail("the take at the window line gave no lower latency than a take at the frame start");
    if (actual > 2.1)
        sim.fail("latency " + std::to_string(actual) + " source frames, limit 2.1");
    if (shown->frame != steered || shown->at > taken.completed_at)
        sim.fail("the steered frame was not shown from the output frame whose start came before its completion");
    auto error = sim.spi_read(REG_ERROR, 1)[0];
    if (error & ~0x0080)
        sim.fail("ERROR register 0x" + Sim::hex(error) + ", expected no bit but 7 (reset seen)");
}

// a real mode-3 source, or another built-in mode, with an entry loaded that shares its line
void case_builtin_with_entry(Sim& sim, int builtin, int timing, const std::string& what) {
    if (!sim.model_of_mode.count(3)) {
        sim.fail("no model output for mode 3");
        return;
    }
    if (!use_entries(sim, {timing}))
        return;
    if (!table_start(sim, builtin, -30, {timing}))
        return;
    check_mode(sim, builtin, false, "with " + what);
    if (!sim.wait_new_frames(4, "frames of mode 3"))
        return;
    sim.finish_checks();
    sim.check_counters();
    auto error = sim.spi_read(REG_ERROR, 1)[0];
    if (error & ~0x0080)
        sim.fail("ERROR register 0x" + Sim::hex(error) + ", expected no bit but 7 (reset seen)");
}

// An entry with the line total of mode 3 (64 clocks): its own source is shown
// as the entry, with the same candidate set at every blanking line
void case_shares_total(Sim& sim) { case_bit_exact(sim, T_M3_TOTAL, 20, 4, "an entry of mode 3's line total"); }

void case_lines_more_active(Sim& sim) {
    case_bit_exact(sim, T_M3_TALL, -20, 4, "an entry of mode 3's line with 56 active lines");
}

// Two entries of one line total, pairs first in table order: the pair source
// is shown, the single-pixel source that only the second entry describes is
// dropped at every blanking line and found unsupported.
void case_two_packings(Sim& sim) {
    if (!use_entries(sim, {T_PAIRS, T_SINGLE}))
        return;
    if (!table_start(sim, T_PAIRS, 40, {T_PAIRS, T_SINGLE}))
        return;
    ErrorLog log(sim);
    log.enable();
    check_mode(sim, sim.code_of(T_PAIRS), false, "with the pair source");
    if (!sim.wait_new_frames(3, "frames of the pair source"))
        return;
    sim.source.switch_mode(T_SINGLE);
    log.run_for(5 * sim.source_frame());
    check_mode(sim, 0, true, "with the single-pixel source of the second entry");
    sim.finish_checks();
    for (const auto& frame : sim.source.frames)
        if (frame.mode == T_SINGLE && (frame.completed || frame.shown))
            sim.fail("source frame " + std::to_string(frame.id) + " of the second entry was " +
                     (frame.shown ? "shown" : "completed"));
    int pairs_shown = frames_shown_of(sim, T_PAIRS, 0);
    sim.note(std::to_string(pairs_shown) + " frames of the first entry shown");
    log.poll();
    log.expect_within({{ERROR_SOURCE_LOST, exactly(1)}, {ERROR_DISCARDED, {0, 1}}, {ERROR_UNSUPPORTED, exactly(1)}});
}

// a switch at a random point of a frame, measured as the release 1.2 relock cases are
void case_switch(Sim& sim, int from, int to, std::initializer_list<int> entries, std::initializer_list<int> loads,
                 const std::string& what) {
    if (!use_entries(sim, entries))
        return;
    if (!table_start(sim, from, -60, loads))
        return;
    if (!sim.wait_new_frames(3, "steady display"))
        return;
    ErrorLog log(sim);
    log.enable();
    check_mode(sim, sim.code_of(from), false, "before the switch");
    log.run_for(random_within(sim, sim.source_frame()));
    Time changed_at = sim.now;
    sim.source.switch_mode(to);
    log.run_for(6 * Time(double(sim.source_frame_of(to))));
    check_mode(sim, sim.code_of(to), false, "after the switch");
    sim.finish_checks();
    check_loss_sequence(sim, changed_at, what);
    int shown = frames_shown_of(sim, to, changed_at);
    sim.note(std::to_string(shown) + " frames shown after the switch");
    if (shown < 3)
        sim.fail("only " + std::to_string(shown) + " frames shown after the switch");
    log.poll();
    log.expect_within({{ERROR_SOURCE_LOST, exactly(1)}, {ERROR_MODE_CHANGE, exactly(1)}, {ERROR_DISCARDED, {0, 1}}});
}

// A commit of the locked entry with a new window and border: one loss, black
// within two panel frames, and a relock under the new contents. Frames that
// start after the commit belong to the new contents.
void case_commit_locked(Sim& sim) {
    if (!use_entries(sim, {T_CENTRED, T_MOVED}))
        return;
    if (!table_start(sim, T_CENTRED, 60, {T_CENTRED}))
        return;
    if (!sim.wait_new_frames(3, "steady display"))
        return;
    ErrorLog log(sim);
    log.enable();
    check_mode(sim, sim.code_of(T_CENTRED), false, "before the commit");
    log.run_for(random_within(sim, sim.source_frame()));

    int index = 0;
    TableEntry moved = entry_of(sim, T_MOVED, &index);
    std::vector<uint16_t> words = moved.words();
    words.insert(words.begin(), uint16_t(index));
    sim.spi_write(REG_TABLE_INDEX, words);
    sim.spi_write(REG_TABLE_COMMIT, {1});
    Time committed = sim.now;
    sim.commits[4 + index].push_back(committed);
    sim.source.timing = &mode_timing(T_MOVED);
    sim.source.restart_relock(committed);
    sim.open_settling("commit of the locked entry");
    uint16_t commit = sim.spi_read(REG_TABLE_COMMIT, 1)[0];
    if (commit & 2)
        sim.fail("the commit of the locked entry was refused, TABLE_COMMIT 0x" + Sim::hex(commit));
    log.run_for(5 * sim.source_frame());
    check_mode(sim, sim.code_of(T_MOVED), false, "after the commit");
    sim.finish_checks();
    check_loss_sequence(sim, committed, "commit of the locked entry");
    int shown = frames_shown_of(sim, T_MOVED, committed);
    sim.note(std::to_string(shown) + " frames shown under the new contents");
    if (shown < 2)
        sim.fail("only " + std::to_string(shown) + " frames shown under the new contents");
    for (const auto& entry : sim.shown)
        if (entry.first > committed && entry.second >= 0 && sim.source.frames[entry.second].mode == T_CENTRED &&
            sim.source.frames[entry.second].completed_at > committed)
            sim.fail("source frame " + std::to_string(sim.source.frames[entry.second].id) +
                     " completed after the commit was shown with the old contents");
    log.poll();
    log.expect_within({{ERROR_SOURCE_LOST, exactly(1)}, {ERROR_DISCARDED, {0, 1}}});
}

// A commit of another entry while a mode is shown changes nothing the host sees
void case_commit_other(Sim& sim, int shown_timing, std::initializer_list<int> loads, const std::string& what) {
    if (!use_entries(sim, {T_CENTRED, T_STEP}))
        return;
    if (!table_start(sim, shown_timing, -20, loads))
        return;
    if (!sim.wait_new_frames(2, "steady display"))
        return;
    ErrorLog log(sim);
    log.enable();
    log.run_for(random_within(sim, sim.source_frame()));
    Time committed = sim.now;
    int index = 0;
    TableEntry entry = entry_of(sim, T_STEP, &index);
    uint16_t commit = sim.commit_entry(entry, index);
    if (commit & 2)
        sim.fail("commit of entry " + std::to_string(index) + " refused, TABLE_COMMIT 0x" + Sim::hex(commit));
    // the same entry again, so that its generation moves twice
    commit = sim.commit_entry(entry, index);
    log.run_for(4 * sim.source_frame());
    check_mode(sim, sim.code_of(shown_timing), false, "after the commits");
    check_commit_taken(sim, "after the commits");
    sim.finish_checks();
    check_no_black_after(sim, committed, "two commits of entry " + std::to_string(index) + " while " + what + " is shown");
    int shown = frames_shown_of(sim, shown_timing, committed);
    if (shown < 3)
        sim.fail("only " + std::to_string(shown) + " new frames after the commits");
    log.poll();
    log.expect_within({});
}

// the TABLE_REFUSED bits of the specification's commit check, at the CI range and panel
int refused_bits(const TableEntry& entry) {
    if (!entry.enable)
        return 0;
    long long source_w = entry.source_width(), source_h = entry.frame_active;
    int bits = 0;
    if (entry.step_x == 0 || entry.step_y == 0)
        bits |= REFUSED_STEP;
    if (entry.width == 0 || entry.height == 0 || entry.left % 4 || entry.width % 4 ||
        entry.left + entry.width > panel_geometry().width || entry.top + entry.height > panel_geometry().height)
        bits |= REFUSED_WINDOW;
    if (entry.line_active == 0 || entry.frame_active == 0 || entry.line_active >= entry.line_total ||
        entry.frame_active >= entry.frame_total)
        bits |= REFUSED_ACTIVE;
    int min_width = panel_geometry().full ? 640 : 32, max_width = panel_geometry().full ? 1920 : 96;
    int min_height = panel_geometry().full ? 480 : 24, max_height = panel_geometry().full ? 1200 : 60;
    if (source_w % 2 || source_w < min_width || source_w > max_width || source_h < min_height || source_h > max_height)
        bits |= REFUSED_SIZE;
    if ((long long)entry.step_x * (2LL * entry.width - 1) > 131072LL * source_w)
        bits |= REFUSED_LAST_X;
    if ((long long)entry.step_y * (2LL * entry.height - 1) > 131072LL * source_h)
        bits |= REFUSED_LAST_Y;
    return bits;
}

struct Variant {
    const char* what;
    std::function<void(TableEntry&)> change;
    int index;
    int bits;
};

// Refused commits of the locked entry, each for one reason: ERROR bit 11,
// TABLE_COMMIT bit 1 and the reason in TABLE_REFUSED, and nothing changed, so
// the source stays shown bit-exact under the entry's old contents. An
// accepted commit of another entry then clears both.
void case_refused(Sim& sim, const std::vector<Variant>& variants) {
    if (!use_entries(sim, {T_CENTRED, T_STEP}))
        return;
    if (!table_start(sim, T_CENTRED, 30, {T_CENTRED}))
        return;
    if (!sim.wait_new_frames(2, "steady display"))
        return;
    ErrorLog log(sim);
    log.enable();
    Time first_commit = sim.now;
    int locked_index = 0;
    TableEntry base = entry_of(sim, T_CENTRED, &locked_index);
    int refusals = 0;
    for (const auto& variant : variants) {
        TableEntry entry = base;
        variant.change(entry);
        int want = refused_bits(entry);
        if (want != variant.bits)
            sim.fail(std::string("variant ") + variant.what + " gives TABLE_REFUSED 0x" + Sim::hex(want) +
                     " by the check, the case expects 0x" + Sim::hex(variant.bits));
        int index = variant.index < 0 ? locked_index : variant.index;
        size_t before = log.events[ERROR_TABLE_REFUSED].size();
        uint16_t commit = sim.commit_entry(entry, index);
        uint16_t reasons = sim.spi_read(REG_TABLE_REFUSED, 1)[0];
        log.poll();
        bool refused = commit & 2;
        bool event = log.events[ERROR_TABLE_REFUSED].size() > before;
        sim.note(std::string(variant.what) + " at index " + std::to_string(index) + ": TABLE_COMMIT 0x" + Sim::hex(commit) +
                 ", TABLE_REFUSED 0x" + Sim::hex(reasons) + (event ? ", ERROR bit 11" : ""));
        if (refused != (want != 0) || reasons != want || event != (want != 0))
            sim.fail(std::string(variant.what) + ": TABLE_COMMIT 0x" + Sim::hex(commit) + ", TABLE_REFUSED 0x" +
                     Sim::hex(reasons) + ", ERROR bit 11 " + (event ? "set" : "clear") + "; expected " +
                     (want ? "refused with 0x" + Sim::hex(want) + " and ERROR bit 11" : std::string("accepted, 0x0000")));
        refusals += want != 0;
        log.run_for(sim.source_frame() / 2);
    }

    // an accepted commit of another entry clears the refusal
    int other_index = 0;
    TableEntry other = entry_of(sim, T_STEP, &other_index);
    uint16_t commit = sim.commit_entry(other, other_index);
    uint16_t reasons = sim.spi_read(REG_TABLE_REFUSED, 1)[0];
    if (commit & 2 || reasons)
        sim.fail("accepted commit after the refusals: TABLE_COMMIT 0x" + Sim::hex(commit) + ", TABLE_REFUSED 0x" +
                 Sim::hex(reasons) + ", expected bit 1 and the reasons cleared");
    log.run_for(3 * sim.source_frame());
    check_mode(sim, sim.code_of(T_CENTRED), false, "after the refused commits");
    sim.finish_checks();
    check_no_black_after(sim, first_commit, "the refused commits");
    int shown = frames_shown_of(sim, T_CENTRED, first_commit);
    if (shown < 3)
        sim.fail("only " + std::to_string(shown) + " new frames of the locked entry after the refused commits");
    log.poll();
    log.expect_within({{ERROR_TABLE_REFUSED, exactly(refusals)}});
}

std::vector<Variant> refused_step() {
    return {{"step_x 0", [](TableEntry& e) { e.step_x = 0; }, -1, REFUSED_STEP},
            {"step_y 0", [](TableEntry& e) { e.step_y = 0; }, -1, REFUSED_STEP},
            {"enable 0 with both steps 0 at index 9",
             [](TableEntry& e) {
                 e.enable = false;
                 e.step_x = e.step_y = 0;
             },
             9, 0}};
}

std::vector<Variant> refused_window() {
    return {{"left 18, not a multiple of 4", [](TableEntry& e) { e.left = 18; }, -1, REFUSED_WINDOW},
            {"width 94, not a multiple of 4",
             [](TableEntry& e) {
                 e.width = 94;
                 e.step_x = 44620;
             },
             -1, REFUSED_WINDOW},
            {"left 36, width 96: beyond the panel's right edge", [](TableEntry& e) { e.left = 36; }, -1, REFUSED_WINDOW},
            {"top 6, height 68: beyond the panel's last line", [](TableEntry& e) { e.top = 6; }, -1, REFUSED_WINDOW},
            {"height 0", [](TableEntry& e) { e.height = 0; }, -1, REFUSED_WINDOW}};
}

std::vector<Variant> refused_active() {
    return {{"line active 48 of 48", [](TableEntry& e) { e.line_active = 48; e.line_total = 48; e.step_x = 32768; e.width = 96; },
             -1, REFUSED_ACTIVE},
            {"frame active 60 of 60, step_y for 60 lines",
             [](TableEntry& e) {
                 e.frame_active = 60;
                 e.frame_total = 60;
                 e.step_y = 57826;
             },
             -1, REFUSED_ACTIVE},
            {"frame active 0", [](TableEntry& e) { e.frame_active = 0; }, -1, REFUSED_ACTIVE | REFUSED_SIZE | REFUSED_LAST_Y}};
}

std::vector<Variant> refused_size() {
    return {{"98 pixels wide", [](TableEntry& e) { e.line_active = 49; e.line_total = 60; }, -1, REFUSED_SIZE},
            {"33 single pixels, odd",
             [](TableEntry& e) {
                 e.pairs = false;
                 e.line_active = 33;
                 e.step_x = 22528;
             },
             -1, REFUSED_SIZE},
            {"30 pixels wide", [](TableEntry& e) { e.line_active = 15; e.step_x = 20480; }, -1, REFUSED_SIZE},
            {"23 lines", [](TableEntry& e) { e.frame_active = 23; e.step_y = 22166; }, -1, REFUSED_SIZE}};
}

std::vector<Variant> refused_last_x() {
    return {{"step_x 45000 over 96 pixels of a 64-pixel source", [](TableEntry& e) { e.step_x = 45000; }, -1, REFUSED_LAST_X}};
}

std::vector<Variant> refused_last_y() {
    return {{"step_y 47000 over 68 lines of a 48-line source", [](TableEntry& e) { e.step_y = 47000; }, -1, REFUSED_LAST_Y}};
}

// A second TABLE_COMMIT write while the check of the first runs is refused
// with ERROR bit 6, and the check under way ends as it would alone. The
// second write is forced at the register file (tb_top.sv), since the SPI
// limits keep any second word out of the check's 32 cycles.
void case_commit_during_check(Sim& sim) {
    if (!use_entries(sim, {T_CENTRED, T_STEP}))
        return;
    if (!table_start(sim, T_CENTRED, 30, {T_CENTRED}))
        return;
    if (!sim.wait_new_frames(2, "steady display"))
        return;
    ErrorLog log(sim);
    log.enable();
    Time first_commit = sim.now;

    // a refused entry first, then an accepted one, each with a second write inside its check
    int locked_index = 0;
    TableEntry refused = entry_of(sim, T_CENTRED, &locked_index);
    refused.step_x = 0;
    int other_index = 0;
    TableEntry accepted = entry_of(sim, T_STEP, &other_index);
    struct Attempt {
        const char* what;
        TableEntry entry;
        int index;
        int reasons;
    } attempts[2] = {{"refused entry (step_x 0) at the locked index", refused, locked_index, REFUSED_STEP},
                     {"accepted entry at another index", accepted, other_index, 0}};
    for (const auto& attempt : attempts) {
        size_t refusals_before = log.events[ERROR_REFUSED].size();
        size_t table_before = log.events[ERROR_TABLE_REFUSED].size();
        sim.top->table_commit_repeat = 1;
        uint16_t commit = sim.commit_entry(attempt.entry, attempt.index);
        sim.top->table_commit_repeat = 0;
        uint16_t reasons = sim.spi_read(REG_TABLE_REFUSED, 1)[0];
        log.poll();
        int access = int(log.events[ERROR_REFUSED].size() - refusals_before);
        int table = int(log.events[ERROR_TABLE_REFUSED].size() - table_before);
        sim.note(std::string(attempt.what) + " with a second write in its check: TABLE_COMMIT 0x" + Sim::hex(commit) +
                 ", TABLE_REFUSED 0x" + Sim::hex(reasons) + ", ERROR bit 6 " + std::to_string(access) + ", bit 11 " +
                 std::to_string(table));
        if (access != 1)
            sim.fail(std::string(attempt.what) + ": " + std::to_string(access) +
                     " ERROR bit 6 events for the write inside the check, expected 1");
        if (bool(commit & 2) != (attempt.reasons != 0) || reasons != attempt.reasons || table != (attempt.reasons ? 1 : 0))
            sim.fail(std::string(attempt.what) + ": the check under way ended with TABLE_COMMIT 0x" + Sim::hex(commit) +
                     ", TABLE_REFUSED 0x" + Sim::hex(reasons) + ", expected 0x" + Sim::hex(attempt.reasons));
        log.run_for(sim.source_frame() / 2);
    }
    log.run_for(3 * sim.source_frame());
    check_mode(sim, sim.code_of(T_CENTRED), false, "after the commits");
    sim.finish_checks();
    check_no_black_after(sim, first_commit, "the commits");
    log.poll();
    log.expect_within({{ERROR_REFUSED, exactly(2)}, {ERROR_TABLE_REFUSED, exactly(1)}});
}

// STATUS, SOURCE_MODE and every ERROR bit from a built-in mode to a timing
// in no entry, and from there to a picture once its entry is committed
void case_status_fields(Sim& sim) {
    if (!use_entries(sim, {T_CENTRED}))
        return;
    if (!table_start(sim, 1, 40, {}))
        return;
    ErrorLog log(sim);
    log.enable();
    check_mode(sim, 1, false, "with mode 1");
    log.run_for(sim.source_frame());
    Time changed_at = sim.now;
    sim.source.switch_mode(T_CENTRED);
    log.run_until([&] { return !log.events[ERROR_UNSUPPORTED].empty(); }, 5 * sim.source_frame(), "the unsupported event");
    log.run_for(sim.source_frame() / 4);
    check_mode(sim, 0, true, "with a timing in no entry");
    int before = log.count(ERROR_SOURCE_LOST);
    if (before != 1)
        sim.fail(std::to_string(before) + " ERROR bit 3 events after leaving mode 1, expected 1");

    Time committed = sim.now;
    if (!sim.load_table_mode(T_CENTRED))
        return;
    check_commit_taken(sim, "with the unsupported source running");
    sim.source.restart_relock(committed);
    if (!log.run_until([&] { return frames_shown_of(sim, T_CENTRED, committed) >= 1; }, 5 * sim.source_frame(),
                       "the first frame of the entry"))
        return;
    Time first = NEVER;
    for (const auto& frame : sim.source.frames)
        if (frame.mode == T_CENTRED && frame.shown && first == NEVER)
            first = frame.first_shown;
    sim.note("first window pixel of the entry " + Sim::format_us(first - committed) + " after the commit (" +
             std::to_string(double(first - committed) / double(sim.source_frame())) + " source frames)");
    check_mode(sim, sim.code_of(T_CENTRED), false, "once the entry is shown");
    log.run_for(3 * sim.source_frame());
    check_mode(sim, sim.code_of(T_CENTRED), false, "three frames later");
    sim.finish_checks();
    check_loss_sequence(sim, changed_at, "mode 1 to a timing in no entry");
    log.poll();
    log.expect_within({{ERROR_SOURCE_LOST, exactly(1)},
                {ERROR_MODE_CHANGE, exactly(1)},
                {ERROR_DISCARDED, {0, 1}},
                {ERROR_UNSUPPORTED, exactly(1)}});
}

// The source takes another timing where its next frame would begin, so the
// frame before ends whole at its VS. Returns the first frame of the new
// timing, or -1.
int switch_at_frame_start(Sim& sim, int timing) {
    int last = sim.source.timing->total_lines - 1;
    if (!sim.run_until([&] { return sim.source.line == last; }, 2 * sim.source_frame(), "the last line of a frame"))
        return -1;
    int first = int(sim.source.frames.size());
    sim.source.switch_mode(timing);
    if (!sim.run_until([&] { return int(sim.source.frames.size()) > first; }, 2 * sim.source_frame(),
                       "the first frame of the new timing"))
        return -1;
    return first;
}

void check_measurements(Sim& sim, const ModeTiming& timing, const std::string& when) {
    struct Field {
        const char* name;
        int address;
        int want;
    } fields[4] = {{"LINE_CLOCKS", REG_LINE_CLOCKS, timing.total_clocks},
                   {"LINE_ACTIVE", REG_LINE_ACTIVE, timing.active_clocks},
                   {"FRAME_TOTAL", REG_FRAME_TOTAL, timing.total_lines},
                   {"FRAME_LINES", REG_FRAME_LINES, timing.active_lines}};
    std::string text;
    for (const Field& field : fields) {
        uint16_t value = sim.spi_read(field.address, 1)[0];
        text += std::string(text.empty() ? "" : ", ") + field.name + " " + std::to_string(value);
        if (value != field.want)
            sim.fail(std::string(field.name) + " " + std::to_string(value) + " " + when + ", expected " +
                     std::to_string(field.want));
    }
    sim.note(text + " " + when);
}

struct Moment {
    Time at = NEVER;
    long long cycle = 0;
};

// the src_clk edge at which the source takes its next timing and clock
void watch_clock_change(Sim& sim, Moment& change) {
    const ModeTiming* before = sim.source.timing;
    sim.on_step_hook = [&sim, &change, before] {
        if (change.at == NEVER && sim.source.timing != before)
            change = {sim.now, sim.core_cycles};
    };
}

// The first src_lost rise after a change of src_clk by more than a
// sixteenth, which the rate check finds within two whole windows. The
// margin covers the src_alive synchronizer and the compare.
constexpr long long RATE_LOSS_MARGIN = 8;

Time check_rate_loss(Sim& sim, const std::vector<Moment>& losses, const Moment& change) {
    long long window = panel_geometry().full ? 8192 : 2048;
    long long limit = 2 * window + RATE_LOSS_MARGIN;
    if (change.at == NEVER) {
        sim.fail("the source clock never changed");
        return NEVER;
    }
    const Moment* lost = nullptr;
    for (const auto& loss : losses) {
        if (loss.at <= change.at)
            sim.fail("src_lost rose at " + Sim::format_us(loss.at) + ", before the clock change at " +
                     Sim::format_us(change.at));
        else if (!lost)
            lost = &loss;
    }
    if (!lost) {
        sim.fail("no loss after the clock change");
        return NEVER;
    }
    long long cycles = lost->cycle - change.cycle;
    std::string text = "src_lost rose " + Sim::format_us(lost->at - change.at) + " (" + std::to_string(cycles) +
                       " core_clk cycles) after the clock change at " + Sim::format_us(change.at) + ", limit two rate windows (" +
                       std::to_string(2 * window) + " cycles) and " + std::to_string(RATE_LOSS_MARGIN);
    sim.note(text);
    if (cycles > limit)
        sim.fail(text + ": later than the rate check allows");
    return lost->at;
}

// Mode 3 is shown, and at a frame start the source takes a timing whose
// every line agrees with mode 3 (64 clocks, 40 active) while its frames
// have 52 lines with 40 active. Its clock of about 31.2 MHz is far more than
// a sixteenth off the 54 MHz of mode 3, so the rate check ends the proven
// lock within two rate windows of the change, before the first frame end of
// the new timing: one loss, black from the next output frame start, and
// then the new timing through its entry when one is loaded, or black and
// unsupported without one.
void case_mode3_fewer_lines(Sim& sim, bool listed) {
    if (!sim.model_of_mode.count(3)) {
        sim.fail("no model output for mode 3");
        return;
    }
    if (!use_entries(sim, {T_M3_FEWER}))
        return;
    drift_clocks(sim);
    if (!sim.start(3, 40, 30))
        return;
    if (!sim.wait_new_frames(2, "steady display of mode 3"))
        return;
    ErrorLog log(sim);
    log.enable();
    check_mode(sim, 3, false, "before the change");

    std::vector<ReceivedFrame> received;
    record_panel_frames(sim, received);

    // an entry loaded under the lock joins the candidates only at a relock
    Time committed = sim.now;
    if (listed) {
        if (!sim.load_table_mode(T_M3_FEWER))
            return;
        check_commit_taken(sim, "with mode 3 locked");
        log.run_for(sim.source_frame());
        check_mode(sim, 3, false, "with the entry loaded");
    }

    // src_lost also rises when a provisional lock ends, so the loss is the
    // first rise and ERROR bit 3 counts the losses
    std::vector<Moment> losses;
    sim.on_core_cycle_hook = [&] {
        if (sim.loss_this_cycle)
            losses.push_back({sim.now, sim.core_cycles});
    };
    Time released = NEVER;
    sim.on_reset_edge = [&](int domain, int level) {
        if (domain == 4 && !level && released == NEVER)
            released = sim.now;
    };
    Moment clock_change;
    watch_clock_change(sim, clock_change);
    int first = switch_at_frame_start(sim, T_M3_FEWER);
    if (first < 0)
        return;
    Time changed_at = sim.source.frames[first].first_pixel;
    std::string what = listed ? "mode 3 to a listed timing of fewer lines" : "mode 3 to a timing of fewer lines in no entry";

    if (listed) {
        log.run_until([&] { return frames_shown_of(sim, T_M3_FEWER, changed_at) >= 2; }, 7 * sim.source_frame(),
                      "two frames of the entry");
        check_mode(sim, sim.code_of(T_M3_FEWER), false, "with the new timing");
    } else {
        log.run_until([&] { return !log.events[ERROR_UNSUPPORTED].empty(); }, 6 * sim.source_frame(),
                      "the unsupported event");
        log.run_for(sim.source_frame());
        check_mode(sim, 0, true, "with the new timing");
        uint16_t status = sim.spi_read(REG_STATUS, 1)[0];
        if (status >> 3 & 1)
            sim.fail("STATUS 0x" + Sim::hex(status) + " with the new timing: bit 3 (read_valid) set, a frame is on display");
    }
    check_measurements(sim, mode_timing(T_M3_FEWER), "with the new timing");
    sim.on_core_cycle_hook = nullptr;
    sim.on_reset_edge = nullptr;
    sim.on_frame_hook = nullptr;
    sim.on_step_hook = nullptr;
    sim.finish_checks();

    // the loss from the rate check, never before the change
    Time frame_end = sim.source.first_vs_after(changed_at);
    if (frame_end == NEVER) {
        sim.fail("no VS of the new timing");
        return;
    }
    Time line = Time(sim.source.line_period_s() * FS_PER_S);
    sim.note("change at " + Sim::format_us(changed_at) + ", its first frame end (VS) " +
             Sim::format_us(frame_end - changed_at) + " later");
    Time lost_at = check_rate_loss(sim, losses, clock_change);
    if (lost_at != NEVER)
        sim.note("src_lost rose " + before_or_after(lost_at, frame_end) + " that frame end");

    // black from the first output frame that begins after the loss
    Time detected = lost_at != NEVER ? lost_at : frame_end + line;
    expect_black_after_loss(sim, received, detected);
    Time first_black = first_black_after(received, changed_at);
    if (first_black == NEVER) {
        sim.fail("no black panel frame after the change");
    } else {
        sim.note("first black pixel " + Sim::format_us(first_black - changed_at) + " after the change (" +
                 std::to_string(double(first_black - changed_at) / double(sim.panel_frame())) + " panel frames), " +
                 before_or_after(first_black, frame_end) + " its frame end");
        // within two panel frames of the change, which the rate check
        // finds within two windows (55 us at the CI geometry)
        if (first_black - changed_at > 2 * sim.panel_frame())
            sim.fail("black came " + Sim::format_us(first_black - changed_at) + " after the change, limit two panel frames");
    }

    // no picture of the old timing after black
    Time black_from = first_black != NEVER ? first_black : frame_end + line + 2 * sim.panel_frame();
    int old = 0;
    for (const auto& entry : sim.shown)
        old += entry.first >= black_from && entry.second >= 0 && sim.source.frames[entry.second].first_pixel < changed_at;
    if (old)
        sim.fail(std::to_string(old) + " panel frames from " + Sim::format_us(black_from) +
                 " on show a source frame from before the change");

    int black_before = 0;
    for (const auto& frame : received)
        black_before += frame.first_pixel > committed && frame.first_pixel <= changed_at && frame.black;
    if (black_before)
        sim.fail(std::to_string(black_before) + " black panel frames before the change");

    Time loss_read = log.events[ERROR_SOURCE_LOST].empty() ? NEVER : log.events[ERROR_SOURCE_LOST][0];
    int discards_after = loss_read == NEVER ? 0 : log.count(ERROR_DISCARDED, loss_read + 1);
    if (discards_after)
        sim.fail(std::to_string(discards_after) + " ERROR bit 5 events after the loss, expected none");

    if (listed) {
        check_loss_sequence(sim, changed_at, what);
        for (const auto& frame : sim.source.frames)
            if (frame.mode == T_M3_FEWER && frame.shown) {
                sim.note("first window pixel of the entry " + Sim::format_us(frame.first_shown - changed_at) +
                         " after the change (" +
                         std::to_string(double(frame.first_shown - changed_at) / double(sim.source_frame())) +
                         " source frames), " + Sim::format_us(frame.first_shown - frame_end) + " after its frame end");
                break;
            }
        log.poll();
        log.expect_within({{ERROR_SOURCE_LOST, exactly(1)}, {ERROR_MODE_CHANGE, exactly(1)}, {ERROR_DISCARDED, {0, 1}}});
        return;
    }

    int shown_after = 0;
    for (const auto& frame : received)
        shown_after += frame.first_pixel > black_from && !frame.black;
    if (shown_after)
        sim.fail(std::to_string(shown_after) + " panel frames after the first black one are not black");
    for (const auto& frame : sim.source.frames)
        if (frame.first_pixel >= changed_at && (frame.completed || frame.shown))
            sim.fail("source frame " + std::to_string(frame.id) + " of the timing in no entry was " +
                     (frame.shown ? "shown" : "completed"));

    // two failed frame intervals after the release: the event follows the
    // third VS after it and comes before the fourth
    if (!log.events[ERROR_UNSUPPORTED].empty() && released != NEVER) {
        std::vector<Time> vs;
        for (Time at : sim.source.vs_times)
            if (at > released)
                vs.push_back(at);
        Time at = log.events[ERROR_UNSUPPORTED][0];
        if (vs.size() < 4)
            sim.fail("fewer than four VS after the release of src_loss_reset");
        else if (at < vs[2] || at > vs[3])
            sim.fail("unsupported event read at " + Sim::format_us(at) + ", expected between the third VS after the release (" +
                     Sim::format_us(vs[2]) + ") and the fourth (" + Sim::format_us(vs[3]) + ")");
        else
            sim.note("unsupported event read " + Sim::format_us(at - vs[2]) + " after the third VS after the release");
    }
    if (!log.events[ERROR_UNSUPPORTED].empty() && loss_read != NEVER && log.events[ERROR_UNSUPPORTED][0] < loss_read)
        sim.fail("the unsupported event came before the loss");
    log.poll();
    log.expect_within({{ERROR_SOURCE_LOST, exactly(1)}, {ERROR_DISCARDED, {0, 1}}, {ERROR_UNSUPPORTED, exactly(1)}});
}

// Mode 3 is shown with an entry loaded for a timing of mode 3's line (64
// clocks, 40 active) with 47 lines, 43 active, at half the panel's rate, and
// at a frame start the source takes that timing. Until its first frame end,
// 203 us after the change, only its src_clk of about 14.1 MHz against the
// 54 MHz of mode 3 tells it from mode 3, and a loss found at that frame end
// would turn the panel black later than two panel frames after the change.
// relock counted from the first VS of the new timing, its first stable VS
void check_relock(Sim& sim, int timing, Time changed_at, Time released, const std::string& change) {
    Time stable_vs = sim.source.first_clean_vs_after_interruption;
    Time window_pixel = NEVER;
    for (const auto& frame : sim.source.frames)
        if (frame.mode == timing && frame.shown) {
            window_pixel = frame.first_shown;
            break;
        }
    if (stable_vs == NEVER || window_pixel == NEVER) {
        sim.fail(std::string("no ") + (stable_vs == NEVER ? "stable VS of the new timing" : "window pixel of the new entry"));
        return;
    }
    double period = double(sim.source_frame_of(timing));
    double frames = window_pixel > stable_vs ? double(window_pixel - stable_vs) / period : 0.0;
    sim.note("src_loss_reset released " +
             (released == NEVER ? std::string("never") : Sim::format_us(released - changed_at) + " after " + change) +
             ", first stable VS " + Sim::format_us(stable_vs - changed_at) + " after it; first window pixel of the new entry " +
             before_or_after(window_pixel, stable_vs) + " that VS (" + std::to_string(frames) + " source frames of " +
             Sim::format_us(Time(period)) + ", limit 3)");
    if (window_pixel < stable_vs || frames > 3.0)
        sim.fail("first window pixel of the new entry " + before_or_after(window_pixel, stable_vs) +
                 " the first stable VS, limit three source frames after it");
}

void case_mode3_slow_clock_change(Sim& sim) {
    if (!sim.model_of_mode.count(3)) {
        sim.fail("no model output for mode 3");
        return;
    }
    if (!use_entries(sim, {T_M3_SLOW}))
        return;
    drift_clocks(sim);
    if (!sim.start(3, 40, 30))
        return;
    if (!sim.wait_new_frames(2, "steady display of mode 3"))
        return;
    ErrorLog log(sim);
    log.enable();
    check_mode(sim, 3, false, "before the change");

    std::vector<ReceivedFrame> received;
    record_panel_frames(sim, received);

    // losses from the load on, so that one before the change is seen
    std::vector<Moment> losses;
    sim.on_core_cycle_hook = [&] {
        if (sim.loss_this_cycle)
            losses.push_back({sim.now, sim.core_cycles});
    };

    // an entry loaded under the lock joins the candidates only at a relock
    Time committed = sim.now;
    if (!sim.load_table_mode(T_M3_SLOW))
        return;
    check_commit_taken(sim, "with mode 3 locked");
    log.run_for(sim.source_frame());
    check_mode(sim, 3, false, "with the entry loaded");

    Moment change;
    Time released = NEVER;
    sim.on_reset_edge = [&](int domain, int level) {
        if (domain == 4 && !level && change.at != NEVER && released == NEVER)
            released = sim.now;
    };
    watch_clock_change(sim, change);
    int first = switch_at_frame_start(sim, T_M3_SLOW);
    if (first < 0)
        return;
    Time first_active = sim.source.frames[first].first_pixel;
    std::string what = "mode 3 to a listed timing of mode 3's line on a slower clock";

    log.run_until([&] { return frames_shown_of(sim, T_M3_SLOW, change.at) >= 2; }, 7 * sim.source_frame(),
                  "two frames of the entry");
    check_mode(sim, sim.code_of(T_M3_SLOW), false, "with the new timing");
    check_measurements(sim, mode_timing(T_M3_SLOW), "with the new timing");
    sim.on_core_cycle_hook = nullptr;
    sim.on_reset_edge = nullptr;
    sim.on_frame_hook = nullptr;
    sim.on_step_hook = nullptr;
    sim.finish_checks();

    Time frame_end = sim.source.first_vs_after(first_active);
    sim.note("clock change at " + Sim::format_us(change.at) + ", first active line " +
             Sim::format_us(first_active - change.at) + " later, first frame end (VS) " +
             (frame_end == NEVER ? std::string("never") : Sim::format_us(frame_end - change.at)) + " after the change");
    Time lost_at = check_rate_loss(sim, losses, change);

    // black from the first output frame begun after the loss
    if (lost_at != NEVER) {
        expect_black_after_loss(sim, received, lost_at);
    }

    // two panel frames counted from the clock change, which comes first
    Time first_black = first_black_after(received, change.at);
    if (first_black == NEVER) {
        sim.fail("no black panel frame after the change");
    } else {
        sim.note("first black pixel " + Sim::format_us(first_black - change.at) + " after the clock change (" +
                 std::to_string(double(first_black - change.at) / double(sim.panel_frame())) + " panel frames), " +
                 before_or_after(first_black, first_active) + " the first active line of the new timing");
        if (first_black - change.at > 2 * sim.panel_frame())
            sim.fail("black came " + Sim::format_us(first_black - change.at) +
                     " after the clock change, limit two panel frames (" + Sim::format_us(2 * sim.panel_frame()) + ")");
    }

    // no picture from before the change after black, no black before it
    Time black_from = first_black != NEVER ? first_black : change.at + 2 * sim.panel_frame();
    int old = 0;
    for (const auto& entry : sim.shown)
        old += entry.first >= black_from && entry.second >= 0 && sim.source.frames[entry.second].first_pixel < change.at;
    if (old)
        sim.fail(std::to_string(old) + " panel frames from " + Sim::format_us(black_from) +
                 " on show a source frame from before the change");
    int black_before = 0;
    for (const auto& frame : received)
        black_before += frame.first_pixel > committed && frame.first_pixel <= change.at && frame.black;
    if (black_before)
        sim.fail(std::to_string(black_before) + " black panel frames before the change");

    check_loss_sequence(sim, change.at, what);
    int shown = frames_shown_of(sim, T_M3_SLOW, change.at);
    sim.note(std::to_string(shown) + " frames of the entry shown");

    check_relock(sim, T_M3_SLOW, change.at, released, "the clock change");

    log.poll();
    log.expect_within({{ERROR_SOURCE_LOST, exactly(1)}, {ERROR_MODE_CHANGE, exactly(1)}, {ERROR_DISCARDED, {0, 1}}});
}

// Two entries of one line and packing, 53 and 26 active lines of 73 (pairs)
// or 60 and 26 of 77 (single pixels), the second on a clock within the rate
// check's sixteenth of the first's. HS and VS positions are those of the
// timings as sent, not the proportions of add_table_timing.
void fewer_lines_timings() {
    auto add = [](int code, int total, int active, int lines, int active_lines, bool pairs, double clock_hz, int hs_start,
                  int hs_end, int vs_line) {
        add_table_timing(code, total, active, lines, active_lines, pairs, clock_hz);
        ModeTiming& row = table_timings()[code];
        if (hs_start >= 0) {
            row.hs_start = hs_start;
            row.hs_end = hs_end;
        }
        row.vs_start = vs_line;
        row.vs_end = std::min(lines - 1, vs_line + 3);
    };
    add(T_PAIRS_53, 130, 47, 73, 53, true, 35.632e6, 67, 69, 56);
    add(T_PAIRS_26, 130, 47, 73, 26, true, 36.485e6, 67, 69, 71);
    add(T_SINGLE_60, 199, 92, 77, 60, false, 57.592e6, -1, -1, 62);
    add(T_SINGLE_26, 199, 92, 77, 26, false, 56.254e6, -1, -1, 75);
}

// A listed timing is shown, and at the first active line of one of its frames
// the source takes the timing of the other entry: fewer active lines, the
// same line, its VS two lines before the next frame's first DE. Until the
// first line without DE where the lock has an active line, nothing tells the
// new timing from the lock's, and the end of that line must end the lock.
// Black then follows within two panel frames of that line, the last whole
// frame of the old timing is shown until then, and the new entry relocks
// within three stable source frames.
void case_fewer_lines_change(Sim& sim, int from, int to, double offset_ppm, const std::string& what) {
    fewer_lines_timings();
    if (!use_entries(sim, {from, to}))
        return;
    if (!table_start(sim, from, offset_ppm, {from, to}))
        return;
    if (!sim.wait_new_frames(2, "steady display of the first entry"))
        return;
    ErrorLog log(sim);
    log.enable();
    check_mode(sim, sim.code_of(from), false, "before the change");
    check_measurements(sim, mode_timing(from), "before the change");

    std::vector<ReceivedFrame> received;
    record_panel_frames(sim, received);
    std::vector<Moment> losses;
    sim.on_core_cycle_hook = [&] {
        if (sim.loss_this_cycle)
            losses.push_back({sim.now, sim.core_cycles});
    };
    Time committed = sim.now;
    Time released = NEVER;
    sim.on_reset_edge = [&](int domain, int level) {
        if (domain == 4 && !level && released == NEVER && !losses.empty())
            released = sim.now;
    };

    // the src_clk edges that sample column 0 and the HS of the first line
    // of the new timing without DE, found once the source has moved past them
    const ModeTiming& timing = mode_timing(to);
    int short_line = timing.active_lines;
    Time no_de_at = NEVER;
    Time line_end_at = NEVER;
    sim.on_step_hook = [&] {
        if (sim.source.timing != &timing || sim.source.line != short_line)
            return;
        if (no_de_at == NEVER && sim.source.column == 1)
            no_de_at = sim.source.last_sample;
        if (line_end_at == NEVER && sim.source.column == timing.hs_start + 1)
            line_end_at = sim.source.last_sample;
    };

    int first = switch_at_frame_start(sim, to);
    if (first < 0)
        return;
    Time changed_at = sim.source.frames[first].first_pixel;
    log.run_until([&] { return frames_shown_of(sim, to, changed_at) >= 2; }, 8 * sim.source_frame(),
                  "two frames of the new entry");
    check_mode(sim, sim.code_of(to), false, "with the new timing");
    check_measurements(sim, timing, "with the new timing");
    sim.on_core_cycle_hook = nullptr;
    sim.on_reset_edge = nullptr;
    sim.on_frame_hook = nullptr;
    sim.on_step_hook = nullptr;
    sim.finish_checks();

    if (no_de_at == NEVER || line_end_at == NEVER) {
        sim.fail("the source never sent line " + std::to_string(short_line) + " of the new timing");
        return;
    }
    double panel = double(sim.panel_frame());
    auto in_frames = [&](Time span) { return std::to_string(double(span) / panel); };
    sim.note("change at " + Sim::format_us(changed_at) + "; first line without DE where the lock has an active line (line " +
             std::to_string(short_line) + ") " + Sim::format_us(no_de_at - changed_at) + " after it, its HS " +
             Sim::format_us(line_end_at - no_de_at) + " later");

    // the loss at the end of that line, and none before
    Time source_cycle = Time(sim.source.clock.period_s() * FS_PER_S);
    Time core_cycle = Time(FS_PER_S / 75e6);
    Time tolerance = LOSS_SOURCE_CYCLES * source_cycle + LOSS_CORE_CYCLES * core_cycle;
    Time lost_at = NEVER;
    for (const auto& loss : losses) {
        if (loss.at <= line_end_at)
            sim.fail("src_lost rose " + before_or_after(loss.at, line_end_at) +
                     " the HS that ends the first line without DE, before that line ended");
        else if (lost_at == NEVER)
            lost_at = loss.at;
    }
    if (lost_at == NEVER) {
        sim.fail("no loss after the change");
    } else {
        std::string text = "src_lost rose " + Sim::format_us(lost_at - changed_at) + " (" + in_frames(lost_at - changed_at) +
                           " panel frames) after the change, " + Sim::format_us(lost_at - no_de_at) + " (" +
                           in_frames(lost_at - no_de_at) + " panel frames) after the first line without DE, " +
                           Sim::format_us(lost_at - line_end_at) + " after its HS (limit " + Sim::format_us(tolerance) + ", " +
                           std::to_string(LOSS_SOURCE_CYCLES) + " src_clk and " + std::to_string(LOSS_CORE_CYCLES) +
                           " core_clk cycles)";
        sim.note(text);
        if (lost_at - line_end_at > tolerance)
            sim.fail(text + ": not at the end of the first line without DE");
    }

    // black from the first output frame begun after the loss
    if (lost_at != NEVER) {
        expect_black_after_loss(sim, received, lost_at);
    }

    // within two panel frames of the first line without DE
    Time first_black = first_black_after(received, changed_at);
    if (first_black == NEVER) {
        sim.fail("no black panel frame after the change");
    } else {
        sim.note("first black pixel " + Sim::format_us(first_black - changed_at) + " (" + in_frames(first_black - changed_at) +
                 " panel frames) after the change, " + before_or_after(first_black, no_de_at) + " (" +
                 in_frames(first_black > no_de_at ? first_black - no_de_at : 0) +
                 " panel frames) the first line without DE, limit " + Sim::format_us(2 * sim.panel_frame()) + " after it");
        if (first_black > no_de_at + 2 * sim.panel_frame())
            sim.fail("black came " + Sim::format_us(first_black - no_de_at) +
                     " after the first line without DE, limit two panel frames (" + Sim::format_us(2 * sim.panel_frame()) +
                     ")");
    }
    int black_before = 0;
    for (const auto& frame : received)
        black_before += frame.first_pixel > committed && frame.first_pixel <= changed_at && frame.black;
    if (black_before)
        sim.fail(std::to_string(black_before) + " black panel frames before the change");

    // the last whole frame of the old timing until black, then the relock
    check_loss_sequence(sim, no_de_at, what);
    int shown = frames_shown_of(sim, to, changed_at);
    sim.note(std::to_string(shown) + " frames of the new entry shown");

    check_relock(sim, to, changed_at, released, "the change");

    // one loss, the lock proven in another entry, the frame cut by the loss
    log.poll();
    log.expect_within({{ERROR_SOURCE_LOST, exactly(1)}, {ERROR_MODE_CHANGE, exactly(1)}, {ERROR_DISCARDED, exactly(1)}});
}

RegisterCase centred_border("table_centred_border", case_centred_border);
RegisterCase top_border("table_top_border_latency", case_top_border_latency);
RegisterCase step_above("table_step_above_075", case_step_above);
RegisterCase width_2mod4("table_width_2mod4", case_width_2mod4);
RegisterCase slow_source("table_slow_source", case_slow_source);
RegisterCase shares_total("table_shares_mode3_total", case_shares_total);
RegisterCase mode3_shared("mode3_with_shared_entry",
                          [](Sim& sim) { case_builtin_with_entry(sim, 3, T_M3_TOTAL, "an entry of mode 3's line total"); });
RegisterCase lines_more("table_mode3_lines_more_active", case_lines_more_active);
RegisterCase mode3_tall("mode3_with_tall_entry", [](Sim& sim) {
    case_builtin_with_entry(sim, 3, T_M3_TALL, "an entry of mode 3's line with more active lines");
});
RegisterCase two_packings("table_two_packings", case_two_packings);
RegisterCase switch_listed("table_switch_listed", [](Sim& sim) {
    case_switch(sim, T_CENTRED, T_STEP, {T_CENTRED, T_STEP}, {T_CENTRED, T_STEP}, "switch between two listed timings");
});
RegisterCase switch_builtin("table_switch_from_builtin", [](Sim& sim) {
    case_switch(sim, 1, T_CENTRED, {T_CENTRED}, {T_CENTRED}, "switch from mode 1 to a listed timing");
});
RegisterCase commit_locked("table_commit_locked", case_commit_locked);
RegisterCase commit_other("table_commit_other_entry",
                          [](Sim& sim) { case_commit_other(sim, T_CENTRED, {T_CENTRED}, "a table entry"); });
RegisterCase commit_other_builtin("table_commit_other_builtin",
                                  [](Sim& sim) { case_commit_other(sim, 1, {T_CENTRED}, "mode 1"); });
RegisterCase refused_step_case("table_refused_step", [](Sim& sim) { case_refused(sim, refused_step()); });
RegisterCase refused_window_case("table_refused_window", [](Sim& sim) { case_refused(sim, refused_window()); });
RegisterCase refused_active_case("table_refused_active", [](Sim& sim) { case_refused(sim, refused_active()); });
RegisterCase refused_size_case("table_refused_size", [](Sim& sim) { case_refused(sim, refused_size()); });
RegisterCase refused_last_x_case("table_refused_last_x", [](Sim& sim) { case_refused(sim, refused_last_x()); });
RegisterCase refused_last_y_case("table_refused_last_y", [](Sim& sim) { case_refused(sim, refused_last_y()); });
RegisterCase commit_during_check("table_refused_during_check", case_commit_during_check);
RegisterCase status_fields("table_status_fields", case_status_fields);
RegisterCase fewer_lines_unsupported("mode3_fewer_lines_unsupported", [](Sim& sim) { case_mode3_fewer_lines(sim, false); });
RegisterCase fewer_lines_listed("mode3_fewer_lines_listed", [](Sim& sim) { case_mode3_fewer_lines(sim, true); });
RegisterCase slow_clock_change("mode3_slow_clock_change", case_mode3_slow_clock_change);
RegisterCase fewer_lines_pairs("table_fewer_lines_pairs", [](Sim& sim) {
    case_fewer_lines_change(sim, T_PAIRS_53, T_PAIRS_26, 30, "entry 13 to entry 7, pairs, 53 to 26 active lines");
});
RegisterCase fewer_lines_single("table_fewer_lines_single", [](Sim& sim) {
    case_fewer_lines_change(sim, T_SINGLE_60, T_SINGLE_26, -30, "entry 13 to entry 7, single pixels, 60 to 26 active lines");
});

}  // namespace
