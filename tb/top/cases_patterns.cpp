#include <array>

#include "sim.h"

namespace {

using namespace tb;

constexpr int REG_COMMIT = 0x000C;
constexpr int REG_PATTERN = 0x001A;
constexpr int REG_PATTERN_FILL_RG = 0x001B;
constexpr int REG_PATTERN_FILL_B = 0x001C;
constexpr int REG_OSD_X = 0x0030;
constexpr int REG_OSD_BG_ENABLE = 0x0037;
constexpr int REG_LUT = 0x3000;
constexpr int COMMIT_TIMING = 1 << 0;
constexpr int ERROR_UNDERFLOW = 1 << 0;
constexpr int ERROR_REFUSED = 1 << 6;
constexpr int CONTROL_OSD = 1 << 1;

constexpr int NONE = 0;
constexpr int FILL = 1;
constexpr int BARS = 2;
constexpr int RAMP = 3;
constexpr int TRIM = 4;
constexpr int LINK_ID = 5;
constexpr int GRID = 6;

// FILL_B is FILL_A with every bit inverted, so a mixed color cannot pass
constexpr uint32_t FILL_A = 0x5AC396;
constexpr uint32_t FILL_B = 0xA53C69;

struct PanelTiming {
    int h_total, h_active, h_sync_start, h_sync_end;
    int v_total, v_active, v_sync_start, v_sync_end;
};

// default panel timing of scaler_top, in link clocks and lines
const PanelTiming& panel_timing() {
    static const PanelTiming ci = {80, 32, 36, 40, 80, 72, 74, 76};
    static const PanelTiming full = {680, 640, 648, 656, 1470, 1440, 1443, 1448};
    return panel_geometry().full ? full : ci;
}

// data bit carried in each serial slot (Panel link mapping)
constexpr int BIT_OF_SLOT[7] = {1, 0, 6, 5, 4, 3, 2};

std::string color_text(uint32_t color) {
    char text[16];
    std::snprintf(text, sizeof text, "%06x", color & 0xFFFFFF);
    return text;
}

std::string select_name(int select, uint32_t fill) {
    static const char* names[8] = {"none", "fill", "color bars", "ramp", "trim", "link identification", "border and grid", "none"};
    std::string name = names[select & 7];
    if (select == FILL)
        name += " " + color_text(fill);
    return name;
}

// frames of model/patterns.py at the panel size, written by tb/run_sim.sh
// and flow/full_runs.sh
struct PatternModel {
    std::map<int, Image> selects;
    std::map<uint32_t, Image> fills;
    std::vector<std::string> trim;

    const Image* expected(int select, uint32_t fill) const {
        if (select == FILL) {
            auto found = fills.find(fill);
            return found == fills.end() ? nullptr : &found->second;
        }
        auto found = selects.find(select);
        return found == selects.end() ? nullptr : &found->second;
    }
};

bool load_patterns(Sim& sim, PatternModel& model) {
    const std::string& directory = sim.options.patterns;
    if (directory.empty()) {
        sim.fail("no pattern model frames given (--patterns)");
        return false;
    }
    auto load = [&](const std::string& name, Image& image) {
        if (!read_ppm(directory + "/" + name, image)) {
            sim.fail("pattern model frame " + directory + "/" + name + " missing or unreadable");
            return false;
        }
        if (image.width != panel_geometry().width || image.height != panel_geometry().height) {
            sim.fail("pattern model frame " + name + " is " + std::to_string(image.width) + "x" + std::to_string(image.height) +
                     ", the panel " + std::to_string(panel_geometry().width) + "x" + std::to_string(panel_geometry().height));
            return false;
        }
        return true;
    };
    for (int select : {BARS, RAMP, LINK_ID, GRID})
        if (!load("select_" + std::to_string(select) + ".ppm", model.selects[select]))
            return false;
    for (uint32_t fill : {FILL_A, FILL_B})
        if (!load("fill_" + color_text(fill) + ".ppm", model.fills[fill]))
            return false;
    model.selects[NONE] = Image(panel_geometry().width, panel_geometry().height);

    FILE* file = std::fopen((directory + "/trim.txt").c_str(), "r");
    if (!file) {
        sim.fail("pattern model trim words " + directory + "/trim.txt missing");
        return false;
    }
    int clock;
    char word[16];
    while (std::fscanf(file, "%d %15s", &clock, word) == 2 && clock == int(model.trim.size()))
        model.trim.push_back(word);
    std::fclose(file);
    if (int(model.trim.size()) != panel_timing().h_active) {
        sim.fail("trim.txt holds " + std::to_string(model.trim.size()) + " words in order, the active line " +
                 std::to_string(panel_timing().h_active) + " link clocks");
        return false;
    }
    return true;
}

// Link up with no source: the source clock never toggles, and the pattern
// copies are written only once the default panel set has been applied,
// since a copy write while its commit is pending is refused.
bool start_without_source(Sim& sim) {
    sim.source.clock.stop();
    Time link_wait = panel_geometry().full ? 40000 * FS_PER_US : 400 * FS_PER_US;
    if (!sim.run_until([&] { return sim.rx.words_decoded > 100; }, link_wait, "the panel link to start"))
        return false;
    sim.rx.clock_required = true;
    Time limit = sim.now + 4 * sim.panel_frame();
    while (sim.spi_read(REG_COMMIT, 1)[0] & COMMIT_TIMING) {
        if (sim.now > limit) {
            sim.fail("COMMIT bit 0 still set four panel frames after the link started");
            return false;
        }
    }
    return true;
}

// the SDRAM model is told that the mem reset ends its initialized state
void hold_core_and_mem(Sim& sim) {
    sim.top->sdram_reinit_arm = 1;
    sim.top->core_reset_hold = 1;
    sim.top->mem_reset_hold = 1;
}

// both domains in reset now and never released since the hold began
bool check_held(Sim& sim, const std::string& when, Time held_from = 0) {
    int releases = 0;
    for (int domain : {1, 2})
        for (Time at : sim.reset_release_times[domain])
            releases += at >= held_from;
    bool held = sim.top->probe_core_rst && sim.top->probe_mem_rst && !releases;
    if (!held)
        sim.fail(when + ": core_clk and mem_clk domains not held in reset (core_rst " +
                 std::to_string(int(sim.top->probe_core_rst)) + ", mem_rst " + std::to_string(int(sim.top->probe_mem_rst)) +
                 ", " + std::to_string(releases) + " releases)");
    return held;
}

void finish_without_source(Sim& sim) {
    if (sim.top->sdram_errors)
        sim.fail("sdram model: " + std::to_string(sim.top->sdram_errors) + " timing errors");
    if (sim.top->start_errors)
        sim.fail("serializer start sequence broken " + std::to_string(sim.top->start_errors) + " times");
    if (sim.rx.clock_glitches)
        sim.fail("panel link clock glitched " + std::to_string(sim.rx.clock_glitches) + " times");
    for (const auto& text : sim.rx.errors)
        sim.fail("receiver: " + text);
    if (sim.source.clock.level || !sim.source.frames.empty())
        sim.fail("the source clock ran in a case without a source");
}

// Writes the copies and commits them early in a panel frame, at the first
// active line, so that the commit has crossed long before the next frame
// wrap. Returns the end of the COMMIT write: every frame whose first pixel
// comes later has the new selection, every earlier one the old.
Time commit_selection(Sim& sim, int select, uint32_t fill, bool write_copies = true) {
    if (write_copies)
        sim.spi_write(REG_PATTERN, {uint16_t(select), uint16_t(fill >> 8), uint16_t(fill & 0xFF)});
    if (!sim.run_until([&] { return sim.rx.lines_in_frame() == 1; }, 3 * sim.panel_frame(), "the first active line of a frame"))
        return NEVER;
    sim.spi_write(REG_COMMIT, {uint16_t(COMMIT_TIMING)});
    return sim.now;
}

// The selection in force for each panel frame, from the commits made, and
// the frames taken from the receiver checked against it.
class SelectionCheck {
public:
    struct Entry {
        Time from;
        int select;
        uint32_t fill;
        int frames = 0;
    };

    SelectionCheck(Sim& sim, const PatternModel& model) : sim(sim), model(model) {}

    Sim& sim;
    const PatternModel& model;
    std::vector<Entry> entries;
    int frames_malformed = 0;
    int frames_checked = 0;
    int frames_wrong = 0;
    std::string label = "receiver";
    // a receiver that must fail keeps its failures here
    bool expect_failure = false;
    std::vector<std::string> failures;

    void complain(const std::string& text) {
        if (expect_failure)
            failures.push_back(text);
        else
            sim.fail(text);
    }

    void add(Time from, int select, uint32_t fill) {
        if (from == NEVER)
            return;
        entries.push_back({from, select, fill});
    }

    // frames seen since t
    int frames_after(Time at) const {
        int count = 0;
        for (Time first : firsts)
            count += first > at;
        return count;
    }

    bool wait_frames(int count, Time after, const std::string& what) {
        return sim.run_until([&] { return frames_after(after) >= count; }, Time(count + 2) * sim.panel_frame(), what);
    }

    // frames before the first commit are not checked
    void check(const LvdsReceiver::Frame& frame) {
        firsts.push_back(frame.first_pixel);
        size_t found = entries.size();
        for (size_t index = 0; index < entries.size(); index++)
            if (entries[index].from < frame.first_pixel)
                found = index;
        if (found == entries.size())
            return;
        Entry* entry = &entries[found];
        std::string what = label + " panel frame " + std::to_string(frame.index) + " (first pixel " +
                           Sim::format_us(frame.first_pixel) + ")";
        if (!frame.well_formed) {
            frames_malformed++;
            complain(what + " malformed: " + frame.problem);
            return;
        }
        const Image* want = model.expected(entry->select, entry->fill);
        if (!want) {
            sim.fail(what + ": no model frame for " + select_name(entry->select, entry->fill));
            return;
        }
        frames_checked++;
        int x, y;
        int count = sim.differences(frame.image, *want, x, y);
        if (!count) {
            entry->frames++;
            return;
        }
        frames_wrong++;
        char text[400];
        std::snprintf(text, sizeof text, "%s differs from %s in %d pixels, first at (%d, %d): 0x%06x, expected 0x%06x", what.c_str(),
                      select_name(entry->select, entry->fill).c_str(), count, x, y, frame.image.at(x, y), want->at(x, y));
        // a mixed frame shows pixels of the selection before or after
        std::string detail = text;
        for (size_t other : {found - 1, found + 1}) {
            const Image* image = other < entries.size() ? model.expected(entries[other].select, entries[other].fill) : nullptr;
            if (!image)
                continue;
            int other_x, other_y;
            int agree = frame.image.width * frame.image.height - sim.differences(frame.image, *image, other_x, other_y);
            detail += "; " + std::to_string(agree) + " pixels agree with the " + (other < found ? "previous" : "next") +
                      " selection, " + select_name(entries[other].select, entries[other].fill);
        }
        complain(detail);
        if (frames_wrong <= 2 && !expect_failure && !sim.options.out.empty()) {
            write_ppm(sim.options.out + "/rx_" + std::to_string(frame.index) + ".ppm", frame.image);
            write_ppm(sim.options.out + "/want_" + std::to_string(frame.index) + ".ppm", *want);
        }
    }

    // every selection shown whole in at least the given number of frames
    void report(int least) {
        for (const auto& entry : entries) {
            std::string text = label + ": " + select_name(entry.select, entry.fill) + " committed by " +
                               Sim::format_us(entry.from) + ", " + std::to_string(entry.frames) + " frames bit-exact";
            if (entry.frames < least)
                sim.fail(text + ", expected at least " + std::to_string(least));
            else
                sim.note(text);
        }
    }

private:
    std::vector<Time> firsts;
};

// 1: every pattern but trim with no source, and with the core_clk and
// mem_clk domains held in reset by the testbench's soft reset hold
// (core_reset_hold and mem_reset_hold). The first fill is committed with
// the domains running, so the output FIFOs are aligned when the hold starts
// and then run empty under the pattern, which must raise no underflow. The
// other patterns, a second fill among them, are committed and shown with
// both domains held.
void case_patterns_held(Sim& sim) {
    PatternModel model;
    if (!load_patterns(sim, model))
        return;
    SelectionCheck check(sim, model);
    sim.frame_taken = [&](const LvdsReceiver::Frame& frame) {
        check.check(frame);
        return true;
    };
    if (!start_without_source(sim))
        return;
    sim.spi_write(REG_ERROR, {0xFFFF});

    Time first = commit_selection(sim, FILL, FILL_A);
    check.add(first, FILL, FILL_A);
    if (first == NEVER || !check.wait_frames(1, first, "fill frames"))
        return;
    hold_core_and_mem(sim);
    if (!sim.run_until([&] { return sim.top->probe_core_rst && sim.top->probe_mem_rst; }, 2 * FS_PER_US,
                       "the core and mem resets"))
        return;
    Time held_from = sim.now;
    sim.top->sdram_reinit_arm = 0;
    if (!check.wait_frames(2, held_from, "fill frames with the domains held"))
        return;
    // lowest level since the last output frame start, which came before the hold
    int lowest = int(sim.top->stats_output_low);
    sim.note("core_clk and mem_clk domains held in reset from " + Sim::format_us(held_from) +
             "; lowest output FIFO level in an active cycle since then " + std::to_string(lowest));
    if (lowest >= 2)
        sim.fail("the output FIFOs did not run empty under the pattern, so the underflow check proves nothing");

    const std::vector<std::pair<int, uint32_t>> order = {{FILL, FILL_B}, {BARS, 0}, {RAMP, 0}, {LINK_ID, 0}, {GRID, 0}};
    for (const auto& [select, fill] : order) {
        Time from = commit_selection(sim, select, fill);
        if (from == NEVER)
            return;
        check.add(from, select, fill);
        if (!check.wait_frames(2, from, select_name(select, fill) + " frames"))
            return;
        check_held(sim, select_name(select, fill), held_from);
    }
    check.report(2);

    int error = sim.spi_read(REG_ERROR, 1)[0];
    int pulses = 0;
    for (Time at : sim.underflow_times)
        pulses += at > first;
    sim.note("ERROR 0x" + Sim::hex(error) + " at the end, " + std::to_string(pulses) +
             " underflow pulses seen by the testbench since the first pattern");
    if (error & ERROR_UNDERFLOW)
        sim.fail("ERROR bit 0 (underflow) set while a pattern replaced every pixel");
    if (pulses)
        sim.fail(std::to_string(pulses) + " underflow pulses while a pattern replaced every pixel");
    finish_without_source(sim);
}

// 2: a pattern change and a fill color change between frames, frame by frame
void case_pattern_change(Sim& sim) {
    PatternModel model;
    if (!load_patterns(sim, model))
        return;
    SelectionCheck check(sim, model);
    sim.frame_taken = [&](const LvdsReceiver::Frame& frame) {
        check.check(frame);
        return true;
    };
    if (!start_without_source(sim))
        return;
    sim.spi_write(REG_ERROR, {0xFFFF});

    Time from = commit_selection(sim, GRID, 0);
    check.add(from, GRID, 0);
    if (from == NEVER || !check.wait_frames(2, from, "border and grid frames"))
        return;

    // copies alone change nothing; 6 to 1 changes all three select bits
    sim.spi_write(REG_PATTERN, {uint16_t(FILL), uint16_t(FILL_A >> 8), uint16_t(FILL_A & 0xFF)});
    if (!check.wait_frames(2, sim.now, "frames after the copy writes"))
        return;
    from = commit_selection(sim, FILL, FILL_A, false);
    check.add(from, FILL, FILL_A);
    if (from == NEVER || !check.wait_frames(2, from, "fill frames"))
        return;

    // the two halves of the color written across a frame wrap, then committed
    sim.spi_write(REG_PATTERN_FILL_RG, {uint16_t(FILL_B >> 8)});
    if (!check.wait_frames(1, sim.now, "a frame wrap between the fill writes"))
        return;
    sim.spi_write(REG_PATTERN_FILL_B, {uint16_t(FILL_B & 0xFF)});
    if (!check.wait_frames(1, sim.now, "a frame after the fill writes"))
        return;
    from = commit_selection(sim, FILL, FILL_B, false);
    check.add(from, FILL, FILL_B);

    // a copy write while the commit is pending is refused
    sim.spi_write(REG_ERROR, {uint16_t(ERROR_REFUSED)});
    sim.spi_write(REG_PATTERN_FILL_B, {uint16_t(FILL_A & 0xFF)});
    int error = sim.spi_read(REG_ERROR, 1)[0];
    auto copies = sim.spi_read(REG_PATTERN, 3);
    if (!(error & ERROR_REFUSED))
        sim.fail("PATTERN_FILL_B written while the commit was pending did not set ERROR bit 6 (ERROR 0x" + Sim::hex(error) + ")");
    if (copies[0] != FILL || copies[1] != (FILL_B >> 8) || copies[2] != (FILL_B & 0xFF))
        sim.fail("PATTERN, PATTERN_FILL_RG and PATTERN_FILL_B read 0x" + Sim::hex(copies[0]) + ", 0x" + Sim::hex(copies[1]) +
                 ", 0x" + Sim::hex(copies[2]) + " after the refused write, committed fill " + color_text(FILL_B));
    if (from == NEVER || !check.wait_frames(2, from, "frames of the new fill color"))
        return;

    // 1 to 6, all three bits again
    from = commit_selection(sim, GRID, FILL_B);
    check.add(from, GRID, FILL_B);
    if (from == NEVER || !check.wait_frames(2, from, "border and grid frames again"))
        return;
    check.report(2);
    sim.note(std::to_string(check.frames_checked) + " frames checked against the committed selection, " +
             std::to_string(check.frames_wrong) + " wrong");
    finish_without_source(sim);
}

// 3: the trim words on every pair, checked link clock by link clock. The
// pattern also replaces DE, HS and VS in the active area, so the lines are
// found from the blanking alone: a word with HS and without DE starts the
// HS pulse, which the active area never shows, and the first line whose HS
// start carries VS is line V_SYNC_START.
class TrimCheck {
public:
    TrimCheck(Sim& sim, const PatternModel& model) : sim(sim), model(model) {}

    Sim& sim;
    const PatternModel& model;
    Time from = NEVER;
    int frames_checked = 0;
    int frames_wrong = 0;
    std::array<long, 20> active_words{};
    std::array<long, 20> active_wrong{};
    long blanking_words = 0;
    long blanking_wrong = 0;
    int reported = 0;

    void attach() {
        sim.rx.on_words = [this](const std::array<LvdsReceiver::Word, 4>& words) { take(words); };
    }

private:
    struct Line {
        long start;
        bool vs;
        Time at;
    };
    std::deque<std::array<LvdsReceiver::Word, 4>> words;
    long first_word = 0;
    std::deque<Line> lines;
    bool previous_sync = false;

    static int slot_word(uint8_t data) {
        int word = 0;
        for (int slot = 0; slot < 7; slot++)
            word |= ((data >> BIT_OF_SLOT[slot]) & 1) << (6 - slot);
        return word;
    }

    static std::string slots(int word) {
        std::string text;
        for (int slot = 0; slot < 7; slot++)
            text += char('0' + ((word >> (6 - slot)) & 1));
        return text;
    }

    const std::array<LvdsReceiver::Word, 4>& at(long position) const { return words[size_t(position - first_word)]; }

    void take(const std::array<LvdsReceiver::Word, 4>& group) {
        long position = first_word + long(words.size());
        words.push_back(group);
        int de = (group[0].data[2] >> 6) & 1;
        int vs = (group[0].data[2] >> 5) & 1;
        int hs = (group[0].data[2] >> 4) & 1;
        bool sync = hs && !de;
        if (sync && !previous_sync) {
            lines.push_back({position, bool(vs), group[0].start});
            if (vs && lines.size() >= 2 && !lines[lines.size() - 2].vs)
                frame(long(lines.size()) - 1);
        }
        previous_sync = sync;
        while (words.size() > size_t((panel_timing().v_total + 2) * panel_timing().h_total)) {
            words.pop_front();
            first_word++;
        }
        while (!lines.empty() && lines.front().start - panel_timing().h_sync_start < first_word)
            lines.pop_front();
    }

    void mismatch(const std::string& text) {
        if (reported++ < 12)
            sim.fail(text);
    }

    // Line vs_line is V_SYNC_START, so lines 0 to V_SYNC_START - 1 are the
    // ones before it. A line runs from its h = 0, H_SYNC_START words before
    // its HS start, and all of them have arrived.
    void frame(long vs_line) {
        long first = vs_line - panel_timing().v_sync_start;
        if (first < 0)
            return;
        long top = lines[size_t(first)].start - panel_timing().h_sync_start;
        if (from == NEVER || at(top)[0].start <= from)
            return;
        bool wrong = false;
        for (long index = first; index < vs_line; index++) {
            int v = int(index - first);
            long start = lines[size_t(index)].start;
            long next = lines[size_t(index + 1)].start;
            if (next - start != panel_timing().h_total) {
                mismatch("trim frame at " + Sim::format_us(lines[size_t(first)].at) + ": line " + std::to_string(v) + " has " +
                         std::to_string(next - start) + " link clocks, H_TOTAL is " + std::to_string(panel_timing().h_total));
                wrong = true;
                continue;
            }
            for (int h = 0; h < panel_timing().h_total; h++)
                wrong |= !word(at(start - panel_timing().h_sync_start + h), v, h, lines[size_t(first)].at);
        }
        frames_checked++;
        frames_wrong += wrong;
    }

    bool word(const std::array<LvdsReceiver::Word, 4>& group, int v, int h, Time frame_at) {
        bool active = v < panel_timing().v_active && h < panel_timing().h_active;
        bool good = true;
        for (int link = 0; link < 4; link++) {
            for (int pair = 0; pair < 4; pair++) {
                int index = 4 * link + pair;
                int got = slot_word(group[link].data[pair]);
                int want;
                if (active) {
                    want = std::stoi(model.trim[size_t(h)], nullptr, 2);
                    active_words[index]++;
                } else {
                    int sync = pair == 2 ? (((v >= panel_timing().v_sync_start && v < panel_timing().v_sync_end) << 5) |
                                            ((h >= panel_timing().h_sync_start && h < panel_timing().h_sync_end) << 4))
                                         : 0;
                    want = slot_word(uint8_t(sync));
                    blanking_words++;
                }
                if (got != want) {
                    good = false;
                    (active ? active_wrong[index] : blanking_wrong)++;
                    mismatch("trim frame at " + Sim::format_us(frame_at) + ", line " + std::to_string(v) + " link clock " +
                             std::to_string(h) + ": link " + std::to_string(link) + " data pair " + std::to_string(pair) +
                             " sends " + slots(got) + ", expected " + slots(want) + (active ? " (active)" : " (blanking)"));
                }
            }
            if (active) {
                active_words[16 + link]++;
                if (group[link].clock_slots != 0x63) {
                    good = false;
                    active_wrong[16 + link]++;
                    mismatch("trim: link " + std::to_string(link) + " clock pair slots 0x" + Sim::hex(group[link].clock_slots));
                }
            }
        }
        return good;
    }
};

// active words of the 20 pairs counted and judged over the frames checked
void report_trim(Sim& sim, const TrimCheck& check) {
    long active_total = 0;
    std::string counts;
    for (int pair = 0; pair < 20; pair++) {
        active_total += check.active_words[size_t(pair)];
        if (check.active_words[size_t(pair)] != long(check.frames_checked) * panel_timing().v_active * panel_timing().h_active)
            sim.fail("pair " + std::to_string(pair) + ": " + std::to_string(check.active_words[size_t(pair)]) +
                     " active words checked in " + std::to_string(check.frames_checked) + " frames");
        if (check.active_wrong[size_t(pair)])
            counts += " " + std::to_string(pair) + ":" + std::to_string(check.active_wrong[size_t(pair)]);
    }
    sim.note(std::to_string(check.frames_checked) + " trim frames, " + std::to_string(check.frames_wrong) + " wrong; " +
             std::to_string(active_total) + " active words on the 20 pairs (" +
             std::to_string(check.active_words[0]) + " each), wrong per pair:" + (counts.empty() ? " none" : counts) + "; " +
             std::to_string(check.blanking_words) + " blanking pair words, " + std::to_string(check.blanking_wrong) + " wrong");
    if (check.frames_wrong)
        sim.fail(std::to_string(check.frames_wrong) + " of " + std::to_string(check.frames_checked) + " trim frames wrong");
}

void case_pattern_trim(Sim& sim) {
    PatternModel model;
    if (!load_patterns(sim, model))
        return;

    // the model against the words that the specification gives
    for (int clock = 0; clock < panel_timing().h_active; clock++) {
        std::string want = clock % 2 ? "0101010" : "1010101";
        if (model.trim[size_t(clock)] != want)
            sim.fail("model trim_word(" + std::to_string(clock) + ") is " + model.trim[size_t(clock)] + ", expected " + want);
    }

    hold_core_and_mem(sim);
    TrimCheck check(sim, model);
    check.attach();
    int frames_taken = 0;
    sim.frame_taken = [&](const LvdsReceiver::Frame&) {
        frames_taken++;
        return true;
    };
    if (!start_without_source(sim) || !check_held(sim, "after the link start"))
        return;

    Time from = commit_selection(sim, TRIM, 0);
    if (from == NEVER)
        return;
    check.from = from;
    if (!sim.run_until([&] { return check.frames_checked >= 3; }, 6 * sim.panel_frame(), "three trim frames"))
        return;
    check_held(sim, "after the trim frames");

    report_trim(sim, check);
    finish_without_source(sim);
}

// 4: link identification seen by the receiver and by copies of it with two
// links swapped (data and clock pairs), fed from the same pins
struct SwappedReceiver {
    int first, second;
    LvdsReceiver rx;
    uint16_t last_data = 0xFFFF;
    uint8_t last_clocks = 0xFF;
    std::unique_ptr<SelectionCheck> check;

    void step(Sim& sim) {
        uint16_t data = sim.top->lvds_data;
        uint8_t clocks = sim.top->lvds_clk;
        uint16_t swapped_data = data & ~uint16_t((0xF << (4 * first)) | (0xF << (4 * second)));
        swapped_data |= uint16_t(((data >> (4 * first)) & 0xF) << (4 * second));
        swapped_data |= uint16_t(((data >> (4 * second)) & 0xF) << (4 * first));
        uint8_t swapped_clocks = clocks & ~uint8_t((1 << first) | (1 << second));
        swapped_clocks |= uint8_t(((clocks >> first) & 1) << second);
        swapped_clocks |= uint8_t(((clocks >> second) & 1) << first);
        if (swapped_data != last_data || swapped_clocks != last_clocks) {
            rx.observe(sim.now, swapped_data, swapped_clocks);
            last_data = swapped_data;
            last_clocks = swapped_clocks;
        }
        while (!rx.frames.empty()) {
            check->check(rx.frames.front());
            rx.frames.pop_front();
        }
    }
};

void case_pattern_link_swap(Sim& sim) {
    PatternModel model;
    if (!load_patterns(sim, model))
        return;
    hold_core_and_mem(sim);
    SelectionCheck check(sim, model);
    sim.frame_taken = [&](const LvdsReceiver::Frame& frame) {
        check.check(frame);
        return true;
    };

    std::vector<std::unique_ptr<SwappedReceiver>> swaps;
    for (int first = 0; first < 4; first++)
        for (int second = first + 1; second < 4; second++) {
            auto swap = std::make_unique<SwappedReceiver>();
            swap->first = first;
            swap->second = second;
            swap->rx.width = panel_geometry().width;
            swap->rx.height = panel_geometry().height;
            swaps.push_back(std::move(swap));
        }
    for (auto& swap : swaps) {
        swap->check = std::make_unique<SelectionCheck>(sim, model);
        swap->check->label = "links " + std::to_string(swap->first) + " and " + std::to_string(swap->second) + " swapped";
        swap->check->expect_failure = true;
    }
    sim.on_step_hook = [&] {
        for (auto& swap : swaps)
            swap->step(sim);
    };

    if (!start_without_source(sim) || !check_held(sim, "after the link start"))
        return;
    Time from = commit_selection(sim, LINK_ID, 0);
    if (from == NEVER)
        return;
    check.add(from, LINK_ID, 0);
    for (auto& swap : swaps)
        swap->check->add(from, LINK_ID, 0);
    if (!check.wait_frames(3, from, "link identification frames"))
        return;
    sim.run_for(sim.panel_frame() / 4);
    sim.on_step_hook = nullptr;

    check.report(3);
    sim.note("receiver: " + std::to_string(check.frames_checked) + " frames checked, " + std::to_string(check.frames_wrong) +
             " wrong");
    // a swapped pair must fail the same check on every frame, decoded whole
    for (auto& swap : swaps) {
        const SelectionCheck& swapped = *swap->check;
        std::string text = swapped.label + ": " + std::to_string(swapped.frames_checked) + " frames compared, " +
                           std::to_string(swapped.frames_wrong) + " failed the link identification check, " +
                           std::to_string(swapped.frames_malformed) + " malformed";
        if (swapped.frames_checked < 3 || swapped.frames_malformed)
            sim.fail(text + "; three well-formed frames are needed for the check to prove anything");
        else if (swapped.frames_wrong != swapped.frames_checked)
            sim.fail(text + "; the check passed a frame with two links swapped");
        else
            sim.note(text + ", as required" + (swapped.failures.empty() ? std::string() : ": " + swapped.failures[0]));
    }
    check_held(sim, "after the link identification frames");
    finish_without_source(sim);
}

// 5: a pattern switched on and off while a source runs
void case_pattern_with_source(Sim& sim) {
    PatternModel model;
    if (!load_patterns(sim, model))
        return;
    SelectionCheck check(sim, model);
    Time on_from = NEVER, off_from = NEVER;
    int before_pattern = 0, after_pattern = 0;
    sim.frame_taken = [&](const LvdsReceiver::Frame& frame) {
        if (on_from == NEVER || frame.first_pixel < on_from) {
            before_pattern++;
            return false;
        }
        if (off_from != NEVER && frame.first_pixel > off_from) {
            after_pattern++;
            return false;
        }
        check.check(frame);
        return true;
    };
    if (!sim.start(1, 0, 0))
        return;
    if (!sim.wait_new_frames(2, "steady display"))
        return;
    sim.spi_write(REG_ERROR, {0xFFFF});
    long completions_before = sim.shadow_frames_in;

    on_from = commit_selection(sim, BARS, 0);
    check.add(on_from, BARS, 0);
    if (on_from == NEVER || !check.wait_frames(3, on_from, "color bar frames"))
        return;
    long completions_during = sim.shadow_frames_in - completions_before;
    off_from = commit_selection(sim, NONE, 0);
    if (off_from == NEVER)
        return;
    int new_before = sim.frames_new;
    if (!sim.wait_new_frames(3, "source frames after the pattern"))
        return;
    sim.run_for(sim.panel_frame());

    check.report(3);
    sim.note("color bars committed at " + Sim::format_us(on_from) + ", off at " + Sim::format_us(off_from) + "; " +
             std::to_string(completions_during) + " source frames completed meanwhile");
    if (completions_during < 2)
        sim.fail("the frame store completed " + std::to_string(completions_during) + " source frames during the pattern");
    int shown_after = 0;
    bool first_after = true;
    for (const auto& entry : sim.shown) {
        if (entry.first <= off_from)
            continue;
        if (first_after && entry.second < 0)
            sim.fail("the first panel frame after the pattern is black, not a source frame");
        first_after = false;
        shown_after += entry.second >= 0;
    }
    sim.note(std::to_string(before_pattern) + " frames before the pattern and " + std::to_string(after_pattern) +
             " after it compared with the source frames the buffer rule chose; " + std::to_string(shown_after) +
             " source frames after it, " + std::to_string(sim.frames_new - new_before) + " of them new");
    if (shown_after < 3)
        sim.fail("only " + std::to_string(shown_after) + " source frames shown after the pattern");
    sim.note(std::to_string(sim.underflows) + " underflow pulses seen by the testbench");
    sim.finish_checks();
    sim.check_error_register(0);
}

// 6: the OSD and the color tables are set and drawn, and not applied to a
// pattern
void case_pattern_osd_lut(Sim& sim) {
    PatternModel model;
    if (!load_patterns(sim, model))
        return;
    SelectionCheck check(sim, model);
    const int osd_x = 16, osd_y = 16, osd_cols = 2, osd_rows = 1;
    const uint32_t foreground = 0xFF0020, background = 0x202020;
    Time osd_from = NEVER;
    Time pattern_from = NEVER, pattern_to = NEVER;
    int osd_frames = 0, osd_wrong = 0;
    long foreground_pixels = 0, background_pixels = 0;
    auto osd_frame = [&](const LvdsReceiver::Frame& frame) {
        std::string what = "panel frame " + std::to_string(frame.index) + " with the OSD";
        if (!frame.well_formed) {
            sim.fail(what + " malformed: " + frame.problem);
            osd_wrong++;
            return;
        }
        for (int y = 0; y < frame.image.height; y++)
            for (int x = 0; x < frame.image.width; x++) {
                uint32_t got = frame.image.at(x, y);
                bool window = x >= osd_x && x < osd_x + 16 * osd_cols && y >= osd_y && y < osd_y + 32 * osd_rows;
                bool good = window ? got == foreground || got == background : got == 0;
                foreground_pixels += window && got == foreground;
                background_pixels += window && got == background;
                if (!good) {
                    sim.fail(what + ": pixel (" + std::to_string(x) + ", " + std::to_string(y) + ") is 0x" + color_text(got) +
                             (window ? ", neither OSD color" : ", not black"));
                    osd_wrong++;
                    return;
                }
            }
        osd_frames++;
    };
    sim.frame_taken = [&](const LvdsReceiver::Frame& frame) {
        if (pattern_from != NEVER && frame.first_pixel > pattern_from && (pattern_to == NEVER || frame.first_pixel < pattern_to))
            check.check(frame);
        else if (osd_from != NEVER && frame.first_pixel > osd_from)
            osd_frame(frame);
        return true;
    };
    if (!start_without_source(sim))
        return;
    sim.spi_write(REG_ERROR, {0xFFFF});

    // entries 0 and 255 of each table moved, which every color bar uses
    const std::vector<std::pair<int, uint16_t>> table = {{0x000, 0x40}, {0x0FF, 0x10}, {0x100, 0x50},
                                                         {0x1FF, 0x20}, {0x200, 0x60}, {0x2FF, 0x30}};
    for (const auto& [offset, value] : table)
        sim.spi_write(REG_LUT + offset, {value});
    sim.spi_write(REG_OSD_X, {uint16_t(osd_x), uint16_t(osd_y), uint16_t(osd_cols), uint16_t(osd_rows),
                              uint16_t(foreground >> 8), uint16_t(((foreground & 0xFF) << 8) | (background >> 16)),
                              uint16_t(background & 0xFFFF)});
    sim.spi_write(REG_OSD_BG_ENABLE, {1});
    sim.spi_write(REG_CONTROL, {uint16_t(CONTROL_DEFAULT | CONTROL_OSD)});
    sim.run_for(sim.panel_frame());
    osd_from = sim.now;
    for (const auto& [offset, value] : table) {
        int got = sim.spi_read(REG_LUT + offset, 1)[0];
        if (got != value)
            sim.fail("color table entry 0x" + Sim::hex(REG_LUT + offset) + " reads 0x" + Sim::hex(got) + ", written 0x" +
                     Sim::hex(value));
    }
    int error = sim.spi_read(REG_ERROR, 1)[0];
    if (error & ERROR_REFUSED)
        sim.fail("a color table or OSD write was refused (ERROR 0x" + Sim::hex(error) + ")");
    auto wait_osd = [&](int count, const std::string& what) {
        int target = osd_frames + osd_wrong + count;
        return sim.run_until([&] { return osd_frames + osd_wrong >= target; }, Time(count + 2) * sim.panel_frame(), what);
    };
    if (!wait_osd(2, "frames with the OSD"))
        return;
    int osd_before = osd_frames;

    pattern_from = commit_selection(sim, BARS, 0);
    check.add(pattern_from, BARS, 0);
    if (pattern_from == NEVER || !check.wait_frames(2, pattern_from, "color bars over the OSD and tables"))
        return;
    pattern_to = commit_selection(sim, NONE, 0);
    if (pattern_to == NEVER || !wait_osd(2, "frames with the OSD after the pattern"))
        return;

    check.report(2);
    sim.note(std::to_string(osd_before) + " frames with the OSD window before the pattern and " +
             std::to_string(osd_frames - osd_before) + " after it, each pixel black or an OSD color (" +
             std::to_string(foreground_pixels) + " foreground and " + std::to_string(background_pixels) +
             " background pixels in all), " + std::to_string(osd_wrong) +
             " wrong; color table entries 0 and 255 of each channel read back as written");
    if (osd_before < 2 || osd_frames - osd_before < 2)
        sim.fail("fewer than two frames with the OSD on one side of the pattern");
    finish_without_source(sim);
}

// Production geometry: each pattern for one panel frame, then the trim words
// for one frame, with no source and the core_clk and mem_clk domains held in
// reset from power-up. Before the first commit the panel reads the empty
// output FIFOs, so underflow counts from the first frame of the fill on.
void case_full_patterns(Sim& sim) {
    PatternModel model;
    if (!load_patterns(sim, model))
        return;
    hold_core_and_mem(sim);
    SelectionCheck check(sim, model);
    TrimCheck trim(sim, model);
    trim.attach();
    Time trim_from = NEVER;
    Time first_pattern = NEVER;
    int frames_taken = 0;
    sim.frame_taken = [&](const LvdsReceiver::Frame& frame) {
        frames_taken++;
        if (trim_from == NEVER || frame.first_pixel < trim_from)
            check.check(frame);
        return true;
    };
    if (!start_without_source(sim) || !check_held(sim, "after the link start"))
        return;

    // The copies are written and committed at the first active line of the
    // frame that shows the selection before, once its commit has been
    // applied, so every frame carries a new selection.
    const std::vector<std::pair<int, uint32_t>> order = {{FILL, FILL_A}, {BARS, 0}, {RAMP, 0}, {LINK_ID, 0}, {GRID, 0}};
    Time from = NEVER;
    for (const auto& [select, fill] : order) {
        if (!sim.run_until([&] { return sim.rx.lines_in_frame() != 1; }, 2 * sim.panel_frame(), "the end of the first line") ||
            !sim.run_until([&] { return sim.rx.lines_in_frame() == 1; }, 2 * sim.panel_frame(), "the first active line"))
            return;
        sim.spi_write(REG_PATTERN, {uint16_t(select), uint16_t(fill >> 8), uint16_t(fill & 0xFF)});
        sim.spi_write(REG_COMMIT, {uint16_t(COMMIT_TIMING)});
        from = sim.now;
        check.add(from, select, fill);
        if (select != FILL && first_pattern == NEVER) {
            first_pattern = sim.now;
            sim.spi_write(REG_ERROR, {0xFFFF});
        }
        check_held(sim, select_name(select, fill));
    }
    if (!check.wait_frames(1, from, "the border and grid frame"))
        return;
    check.report(1);

    // The trim words toggle VS in the active area, where the receiver would
    // begin a new 2560x1440 frame every other link clock, so frame assembly
    // stops here and the frame in progress is left unchecked.
    trim_from = commit_selection(sim, TRIM, 0);
    if (trim_from == NEVER)
        return;
    sim.rx.frames_on = false;
    trim.from = trim_from;
    if (!sim.run_until([&] { return trim.frames_checked >= 1; }, 4 * sim.panel_frame(), "a trim frame"))
        return;
    check_held(sim, "after the trim frame");
    report_trim(sim, trim);

    int error = sim.spi_read(REG_ERROR, 1)[0];
    int pulses = 0;
    for (Time at : sim.underflow_times)
        pulses += at > first_pattern;
    sim.note(std::to_string(check.frames_checked) + " pattern frames checked, " + std::to_string(check.frames_wrong) +
             " wrong, " + std::to_string(frames_taken) + " frames taken by the receiver; ERROR 0x" + Sim::hex(error) +
             " at the end, " + std::to_string(pulses) + " underflow pulses after the fill was applied");
    if (error & ERROR_UNDERFLOW)
        sim.fail("ERROR bit 0 (underflow) set while a pattern replaced every pixel");
    if (error & ERROR_REFUSED)
        sim.fail("ERROR bit 6 (access refused) set by a pattern write");
    if (pulses)
        sim.fail(std::to_string(pulses) + " underflow pulses while a pattern replaced every pixel");
    finish_without_source(sim);
}

RegisterCase patterns_held("pattern_all_held", case_patterns_held);
RegisterCase pattern_change("pattern_change", case_pattern_change);
RegisterCase pattern_trim("pattern_trim", case_pattern_trim);
RegisterCase pattern_link_swap("pattern_link_swap", case_pattern_link_swap);
RegisterCase pattern_with_source("pattern_with_source", case_pattern_with_source);
RegisterCase pattern_osd_lut("pattern_osd_lut", case_pattern_osd_lut);
RegisterFullCase full_patterns("full_patterns", case_full_patterns);

}  // namespace
