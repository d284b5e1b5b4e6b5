#pragma once

#include <algorithm>
#include <chrono>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <sstream>
#include <sys/stat.h>

#include "Vtb_top.h"
#include "verilated.h"

#include "common.h"
#include "lvds_receiver.h"
#include "source_model.h"
#include "spi_master.h"

#if VM_COVERAGE
#include "verilated_cov.h"
#endif
#if VM_TRACE
#include "verilated_vcd_c.h"
#endif

namespace tb {


#ifdef TB_FULL
constexpr bool FULL_BUILD = true;
#else
constexpr bool FULL_BUILD = false;
#endif
constexpr double SOURCE_HZ = 74.25e6;
constexpr double SYS_HZ = 25e6;
constexpr double PANEL_OSC_HZ = 30e6;
constexpr double PNL_HZ = 60e6;

constexpr int REG_ID = 0x0000;
constexpr int REG_CONTROL = 0x0002;
constexpr int REG_STATUS = 0x0003;
constexpr int REG_ERROR = 0x0004;
constexpr int REG_FRAMES_IN = 0x0006;
constexpr int CONTROL_DEFAULT = 0x0011;
constexpr int REG_SOURCE_MODE = 0x000F;
constexpr int REG_TABLE_INDEX = 0x0090;
constexpr int REG_TABLE_COMMIT = 0x009E;
constexpr int REG_TABLE_REFUSED = 0x009F;

// one entry of the source timing table, as its staged registers hold it
struct TableEntry {
    int line_total = 0, line_active = 0, frame_total = 0, frame_active = 0;
    bool enable = true, pairs = false;
    int step_x = 0, step_y = 0, left = 0, top = 0, width = 0, height = 0;
    int red = 0, green = 0, blue = 0;

    int source_width() const { return pairs ? 2 * line_active : line_active; }

    // TABLE_LINE_TOTAL to TABLE_BORDER_B
    std::vector<uint16_t> words() const {
        return {uint16_t(line_total), uint16_t(line_active), uint16_t(frame_total), uint16_t(frame_active),
                uint16_t((pairs ? 2 : 0) | (enable ? 1 : 0)), uint16_t(step_x), uint16_t(step_y), uint16_t(left),
                uint16_t(top), uint16_t(width), uint16_t(height), uint16_t((red << 8) | green), uint16_t(blue)};
    }
};

// the entry from the register writes of the model (table.txt), or false
inline bool entry_from_writes(const std::vector<std::pair<int, int>>& writes, TableEntry& entry, int& index) {
    std::map<int, int> value;
    for (const auto& write : writes)
        value[write.first] = write.second;
    for (int address = REG_TABLE_INDEX; address <= REG_TABLE_COMMIT; address++)
        if (!value.count(address))
            return false;
    index = value[0x0090];
    entry.line_total = value[0x0091];
    entry.line_active = value[0x0092];
    entry.frame_total = value[0x0093];
    entry.frame_active = value[0x0094];
    entry.enable = value[0x0095] & 1;
    entry.pairs = value[0x0095] >> 1 & 1;
    entry.step_x = value[0x0096];
    entry.step_y = value[0x0097];
    entry.left = value[0x0098];
    entry.top = value[0x0099];
    entry.width = value[0x009A];
    entry.height = value[0x009B];
    entry.red = value[0x009C] >> 8;
    entry.green = value[0x009C] & 0xFF;
    entry.blue = value[0x009D];
    return true;
}

struct ModelSet {
    std::vector<Image> sources;
    std::vector<Image> expected;
    Image black;
    std::vector<std::pair<int, int>> registers;
    // the register writes of a table entry, for the model of an entry
    std::vector<std::pair<int, int>> table;
    Stamp stamp;
};

inline bool load_stamp(const std::string& directory, Stamp& stamp) {
    FILE* file = std::fopen((directory + "/stamp.txt").c_str(), "r");
    if (!file)
        return true;
    bool parsed = std::fscanf(file, "frames %d source %d %d %d %d output %d %d %d %d", &stamp.frames, &stamp.source_x,
                              &stamp.source_y, &stamp.source_w, &stamp.source_h, &stamp.output_x, &stamp.output_y,
                              &stamp.output_w, &stamp.output_h) == 9;
    std::fclose(file);
    return parsed && read_ppm(directory + "/stamp_src.ppm", stamp.source) &&
           read_ppm(directory + "/stamp_exp.ppm", stamp.output) && stamp.source.width == stamp.source_w &&
           stamp.source.height == stamp.frames * stamp.source_h && stamp.output.width == stamp.output_w &&
           stamp.output.height == stamp.frames * stamp.output_h;
}

inline bool load_model(const std::string& directory, ModelSet& set) {
    for (int index = 0;; index++) {
        char name[64];
        std::snprintf(name, sizeof name, "/src_%03d.ppm", index);
        Image source, expected;
        if (!read_ppm(directory + name, source))
            break;
        std::snprintf(name, sizeof name, "/exp_%03d.ppm", index);
        if (!read_ppm(directory + name, expected))
            return false;
        set.sources.push_back(source);
        set.expected.push_back(expected);
    }
    if (set.sources.empty() || !read_ppm(directory + "/black.ppm", set.black))
        return false;
    if (!load_stamp(directory, set.stamp))
        return false;
    FILE* file = std::fopen((directory + "/registers.txt").c_str(), "r");
    if (file) {
        unsigned address, value;
        while (std::fscanf(file, "%x %x", &address, &value) == 2)
            set.registers.emplace_back(int(address), int(value));
        std::fclose(file);
    }
    file = std::fopen((directory + "/table.txt").c_str(), "r");
    if (file) {
        unsigned address, value;
        while (std::fscanf(file, "%x %x", &address, &value) == 2)
            set.table.emplace_back(int(address), int(value));
        std::fclose(file);
    }
    return true;
}

struct Options {
    std::string case_name;
    std::map<std::string, std::string> models;
    std::string out;
    std::string patterns;
    unsigned seed = 1;
    double sck_hz = 5e6;
    int frames = 0;
    double sys_ppm = 30;
    double panel_ppm = -40;
    double drift_ppm = 20;
    bool netlist = false;
    bool per_frame = false;
    bool progress = false;
    bool first_failure_ends = false;
};

// thrown by the first failure of a case run with --first-failure-ends
struct CaseEnded {};

// the choice made by the buffer rule at one output frame start; a window
// below the prefetch lines takes its buffer later, at the take
struct OutputChoice {
    Time at = 0;
    Time take = NEVER;
    int frame = -1;
    int alternative = -2;
    // latest at the frame start, whose entry gives the lines before the take
    int early = -1;
    // a frame that rule 3 took but the core shows black (other entry or generation)
    int blacked = -1;
};

// the output window of a mode in panel pixels
struct PanelWindow {
    int left = 0, top = 0, width = 0, height = 0;
};

struct Window {
    Time from = 0;
    Time to = NEVER;
    std::string reason;
    // the link stops and starts again inside, so frames may be cut anywhere
    bool link_stops = false;
    // reset windows: the domain (1 core, 2 mem, 3 pnl) and its release
    int domain = -1;
    Time released = NEVER;
};

class Sim {
public:
    explicit Sim(const Options& options) : options(options) {
        context = std::make_unique<VerilatedContext>();
#ifdef TB_THREADS
        context->threads(TB_THREADS);
#else
        context->threads(1);
#endif
        top = std::make_unique<Vtb_top>(context.get(), "tb");
        std::seed_seq seed{options.seed};
        random.seed(seed);

        osc_sys.nominal_hz = SYS_HZ;
        osc_panel.nominal_hz = PANEL_OSC_HZ;
        osc_sys.start(Time(3 * FS_PER_NS));
        osc_panel.start(Time(7 * FS_PER_NS));
        spi.half_period_fs = 0.5 * FS_PER_S / options.sck_hz;
        rx.width = panel_geometry().width;
        rx.height = panel_geometry().height;

        top->reset_n = 0;
        top->spi_cs_n = 1;
        top->spi_sck = 0;
        top->spi_mosi = 0;
        top->lvds_flip = 0;
        top->sdram_reinit_arm = 0;
        open_settling("startup");
#if VM_TRACE
        if (const char* until = std::getenv("TB_TRACE_US")) {
            Verilated::traceEverOn(true);
            trace = std::make_unique<VerilatedVcdC>();
            top->trace(trace.get(), 99);
            trace->set_time_unit("1fs");
            trace->set_time_resolution("1fs");
            trace->open((options.out + "/trace.vcd").c_str());
            trace_until = Time(std::atof(until) * FS_PER_US);
        }
#endif
    }

    ~Sim() {
        top->final();
#if VM_TRACE
        if (trace)
            trace->close();
#endif
    }

    const Options& options;
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vtb_top> top;
    std::mt19937 random;
    Time now = 0;

    Oscillator osc_sys;
    Oscillator osc_panel;
    SourceModel source;
    SpiMaster spi;
    LvdsReceiver rx;

    std::map<int, const ModelSet*> model_of_mode;
    std::vector<const ModelSet*> alternatives;
    // every model output given on the command line, by name
    std::map<std::string, const ModelSet*> named_models;

    // table modes: the code (4 + index) and window of each timing code
    std::map<int, int> code_of_mode;
    std::map<int, PanelWindow> window_of_mode;
    // accepted commits by code
    std::map<int, std::vector<Time>> commits;
    int prefetch_lines = panel_geometry().full ? 8 : 2;

    int code_of(int mode) const {
        auto found = code_of_mode.find(mode);
        return found != code_of_mode.end() ? found->second : mode;
    }

    PanelWindow window_of(int mode) const {
        auto found = window_of_mode.find(mode);
        if (found != window_of_mode.end())
            return found->second;
        return {0, 0, panel_geometry().width, panel_geometry().height};
    }

    // panel line of the take of an output frame begun with this mode latest
    int take_line_of(int mode) const { return std::max(0, window_of(mode).top - prefetch_lines); }

    // a table entry shown as timing code `mode` from the model output `set`;
    // the source timing follows the entry at clock_hz
    bool add_table_mode(int mode, const ModelSet* set, double clock_hz, TableEntry* entry_out = nullptr,
                        int* index_out = nullptr) {
        TableEntry entry;
        int index = 0;
        if (!set || !entry_from_writes(set->table, entry, index)) {
            fail("model output of timing " + std::to_string(mode) + " has no table entry (table.txt)");
            return false;
        }
        // a timing registered beforehand keeps its own sync positions and clock
        auto known = table_timings().find(mode);
        if (known == table_timings().end()) {
            add_table_timing(mode, entry.line_total, entry.line_active, entry.frame_total, entry.frame_active, entry.pairs,
                             clock_hz);
        } else {
            const ModeTiming& row = known->second;
            if (row.mode != mode || row.total_clocks != entry.line_total || row.active_clocks != entry.line_active ||
                row.total_lines != entry.frame_total || row.active_lines != entry.frame_active ||
                row.pixels_per_clock != (entry.pairs ? 2 : 1)) {
                fail("the entry of the model output for timing " + std::to_string(mode) + " is not the timing sent");
                return false;
            }
        }
        model_of_mode[mode] = set;
        code_of_mode[mode] = 4 + index;
        window_of_mode[mode] = {entry.left, entry.top, entry.width, entry.height};
        if (entry_out)
            *entry_out = entry;
        if (index_out)
            *index_out = index;
        return true;
    }

    // stages an entry and commits it; returns TABLE_COMMIT read after the check
    uint16_t commit_entry(const TableEntry& entry, int index) {
        std::vector<uint16_t> words = entry.words();
        words.insert(words.begin(), uint16_t(index));
        spi_write(REG_TABLE_INDEX, words);
        spi_write(REG_TABLE_COMMIT, {1});
        Time committed = now;
        uint16_t status = spi_read(REG_TABLE_COMMIT, 1)[0];
        if (!(status & 2))
            commits[4 + (index & 15)].push_back(committed);
        return status;
    }

    // the timing code's entry from its model, loaded at its own index
    bool load_table_mode(int mode) {
        TableEntry entry;
        int index = 0;
        if (!entry_from_writes(model_of_mode.at(mode)->table, entry, index)) {
            fail("no table entry for timing " + std::to_string(mode));
            return false;
        }
        uint16_t status = commit_entry(entry, index);
        if (status & 2) {
            uint16_t reasons = spi_read(REG_TABLE_REFUSED, 1)[0];
            fail("commit of entry " + std::to_string(index) + " refused, TABLE_COMMIT 0x" + hex(status) + ", TABLE_REFUSED 0x" +
                 hex(reasons));
            return false;
        }
        return true;
    }

    std::vector<std::string> failures;
    std::vector<std::string> notes;

    void fail(const std::string& text) {
        if (failures.size() < 200)
            failures.push_back("at " + format_us(now) + ": " + text);
        if (options.first_failure_ends && !ended) {
            ended = true;
            throw CaseEnded();
        }
    }

    bool ended = false;

    void note(const std::string& text) { notes.push_back(text); }

    static std::string format_us(Time t) {
        char text[32];
        std::snprintf(text, sizeof text, "%.3f us", microseconds(t));
        return text;
    }

    // events in one time slot
    Time flip_on = NEVER, flip_off = NEVER;
    uint16_t flip_mask = 0;
    Time reset_release = 1 * FS_PER_US;

    void step() {
        Time next = std::min({osc_sys.next(), osc_panel.next(), source.clock.next(), spi.next(), flip_on, flip_off,
                              reset_release});
        if (top->eventsPending())
            next = std::min(next, Time(top->nextTimeSlot()));
        if (next == NEVER) {
            fail("nothing left to simulate");
            return;
        }
        now = next;
        context->time(now);

        if (osc_sys.next() == now)
            top->osc_sys = osc_sys.advance(now);
        if (osc_panel.next() == now)
            top->osc_panel = osc_panel.advance(now);
        if (source.clock.next() == now) {
            int level = source.clock.advance(now);
            source.on_edge(now, level);
            top->src_clk = level;
            top->src_de = source.de;
            top->src_hs = source.hs;
            top->src_vs = source.vs;
            top->src_data = source.data;
        }
        if (spi.next() == now) {
            spi.on_event(now, top->spi_miso);
            top->spi_sck = spi.sck;
            top->spi_mosi = spi.mosi;
            top->spi_cs_n = spi.cs_n;
        }
        if (flip_on == now) {
            top->lvds_flip = flip_mask;
            flip_on = NEVER;
        }
        if (flip_off == now) {
            top->lvds_flip = 0;
            flip_off = NEVER;
        }
        if (reset_release == now) {
            top->reset_n = pending_reset_level;
            reset_release = NEVER;
        }

        top->eval();
#if VM_TRACE
        if (trace && now <= trace_until)
            trace->dump(now);
#endif
        observe();
        if (options.progress && (++steps & 0xFFFF) == 0)
            report_progress();
    }

    unsigned long long steps = 0;
    double progress_reported = 0;

    void report_progress() {
        double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
        if (wall < progress_reported + 30)
            return;
        progress_reported = wall;
        std::fprintf(stderr, "%s: simulated %.3f ms in %.0f s, %d panel frames, %d new source frames, %zu failures%s%s\n",
                     options.case_name.c_str(), microseconds(now) * 1e-3, wall, frames_received, frames_new, failures.size(),
                     failures.empty() ? "" : ", last: ", failures.empty() ? "" : failures.back().c_str());
    }

#if VM_TRACE
    std::unique_ptr<VerilatedVcdC> trace;
    Time trace_until = 0;
#endif

    int pending_reset_level = 1;

    void run_for(Time duration) {
        Time end = now + duration;
        while (now < end && failures.size() < 200)
            step();
    }

    bool run_until(const std::function<bool()>& condition, Time timeout, const std::string& what) {
        Time end = now + timeout;
        while (now < end) {
            if (condition())
                return true;
            step();
        }
        fail("timed out waiting for " + what);
        return false;
    }

    // spi access, blocking
    std::vector<uint16_t> spi_read(int address, int count) {
        spi.read(address, count);
        spi.kick(now);
        size_t before = spi.finished.size();
        run_until([&] { return spi.finished.size() > before && !spi.busy(); }, 2000 * FS_PER_US, "spi read");
        if (spi.finished.size() <= before)
            return std::vector<uint16_t>(count, 0xFFFF);
        const auto& done = spi.finished.back();
        if (!done.turnaround_clean)
            fail("spi read: MISO not 0 during the turnaround bits");
        return done.result;
    }

    void spi_write(int address, const std::vector<uint16_t>& words) {
        spi.write(address, words);
        spi.kick(now);
        size_t before = spi.finished.size();
        run_until([&] { return spi.finished.size() > before && !spi.busy(); }, 20000 * FS_PER_US, "spi write");
    }

    void spi_write_async(int address, const std::vector<uint16_t>& words) {
        spi.write(address, words);
        spi.kick(now);
    }

    static double panel_clocks() { return double(panel_geometry().line_clocks) * panel_geometry().total_lines; }

    double panel_frame_s() const { return panel_clocks() * 3.5 * 7.0 / (2.0 * 7.0 * 30e6 * osc_panel.scale); }

    Time panel_frame() const { return Time(panel_clocks() / PNL_HZ * FS_PER_S); }
    Time panel_line() const { return Time(panel_geometry().line_clocks / PNL_HZ * FS_PER_S); }
    Time source_frame() const { return Time(source.frame_period_s() * FS_PER_S); }

    // observation
    uint16_t last_lvds_data = 0xFFFF;
    uint8_t last_lvds_clk = 0xFF;
    int last_core_clk = 0;
    int last_src_clk = 0;
    int last_resets[5] = {1, 1, 1, 1, 0};
    int last_src_lost = 1;
    Time last_rx_check = 0;

    std::function<void(int, int)> on_reset_edge;
    std::function<void()> on_core_cycle_hook;
    // after every time step, and for every received frame before its checks
    std::function<void()> on_step_hook;
    std::function<void(const LvdsReceiver::Frame&)> on_frame_hook;
    // a case that checks some frames itself returns true for those
    std::function<bool(const LvdsReceiver::Frame&)> frame_taken;

    long long core_cycles = 0;
    long long underflows = 0;
    std::vector<Time> underflow_times;
    std::vector<Time> reset_assert_times[5];
    std::vector<Time> reset_release_times[5];
    int pixel_after_release[5] = {-1, -1, -1, -1, -1};
    bool watch_src_release = false;

    void observe() {
        uint16_t data = top->lvds_data;
        uint8_t clocks = top->lvds_clk;
        if (data != last_lvds_data || clocks != last_lvds_clk) {
            rx.observe(now, data, clocks);
            last_lvds_data = data;
            last_lvds_clk = clocks;
        }
        if (now - last_rx_check > 100 * FS_PER_NS) {
            rx.check_clock_alive(now);
            last_rx_check = now;
            while (!rx.frames.empty()) {
                check_frame(rx.frames.front());
                rx.frames.pop_front();
            }
        }

        int resets[5] = {top->probe_src_rst, top->probe_core_rst, top->probe_mem_rst, top->probe_pnl_rst,
                         top->probe_src_loss_reset};
        for (int domain = 0; domain < 5; domain++) {
            if (resets[domain] != last_resets[domain]) {
                if (resets[domain])
                    reset_assert_times[domain].push_back(now);
                else
                    reset_release_times[domain].push_back(now);
                reset_edge(domain, resets[domain]);
                last_resets[domain] = resets[domain];
            }
        }

        // the first source clock edge after the src reset released
        int src_clk = top->src_clk;
        if (src_clk && !last_src_clk && watch_src_release) {
            pixel_after_release[0] = source.pixel_in_cycle ? 1 : 0;
            watch_src_release = false;
        }
        last_src_clk = src_clk;

        int core_clk = top->probe_core_clk;
        if (core_clk && !last_core_clk)
            core_cycle();
        last_core_clk = core_clk;
        if (on_step_hook)
            on_step_hook();
    }

    // buffer rule shadow
    int latest = -1;
    int read = -1;
    bool initialized_buffers = false;
    std::vector<OutputChoice> choices;
    std::vector<Window> disturbed;
    std::vector<Window> settling;
    long long shadow_frames_in = 0;
    long long shadow_dropped = 0;
    long long shadow_repeated = 0;
    long long coincidences = 0;
    bool check_write_next = false;
    bool check_read_next = false;
    bool loss_this_cycle = false;
    Time completion_latency_max = 0;

    void open_settling(const std::string& reason) {
        if (!settling.empty() && settling.back().to == NEVER)
            return;
        Window window;
        window.from = now;
        window.reason = reason;
        settling.push_back(window);
    }

    void close_settling() {
        if (!settling.empty() && settling.back().to == NEVER)
            settling.back().to = now;
    }

    void open_disturbed(const std::string& reason, int domain = -1) {
        Window window;
        window.from = now;
        window.reason = reason;
        window.domain = domain;
        disturbed.push_back(window);
    }

    void close_disturbed(Time after) {
        for (auto& window : disturbed)
            if (window.to == NEVER)
                window.to = now + after;
    }

    void reset_edge(int domain, int level) {
        static const char* names[5] = {"src", "core", "mem", "pnl", "watchdog"};
        if (level) {
            if (domain == 0 || domain == 1 || domain == 2 || domain == 4) {
                source.cut_by_reset();
                open_settling(std::string(names[domain]) + " reset");
            }
            if (domain == 1 || domain == 2) {
                latest = -1;
                read = -1;
                open_disturbed(std::string(names[domain]) + " reset", domain);
            }
            if (domain == 3)
                open_disturbed("pnl reset", 3);
        } else {
            if (domain == 0)
                watch_src_release = true;
            if (domain == 1 || domain == 2 || domain == 3) {
                for (auto& window : disturbed)
                    if (window.domain == domain && window.released == NEVER)
                        window.released = now;
                close_disturbed(2 * panel_frame());
            }
        }
        if (on_reset_edge)
            on_reset_edge(domain, level);
    }

    void core_cycle() {
        core_cycles++;
        if (top->probe_underflow) {
            underflows++;
            underflow_times.push_back(now);
        }

        if (check_read_next && in_window(disturbed, now, now)) {
            check_read_next = false;
            loss_alternative_pending = false;
        }
        if (check_read_next) {
            check_read_next = false;
            bool valid = top->probe_read_valid;
            if (valid != (read >= 0) && !loss_alternative_pending)
                fail(std::string("read_valid is ") + (valid ? "1" : "0") + " after an output frame start, the buffer rule gives " +
                     (read >= 0 ? "a frame" : "none"));
            else if (read >= 0 && valid && int(top->probe_read_buffer) != source.frames[read].buffer)
                fail("read_buffer " + std::to_string(top->probe_read_buffer) + " after an output frame start, frame " +
                     std::to_string(source.frames[read].id) + " is in buffer " + std::to_string(source.frames[read].buffer));
            loss_alternative_pending = false;
        }
        if (check_write_next) {
            check_write_next = false;
            int write = top->probe_write_buffer;
            if (read >= 0 && write == source.frames[read].buffer)
                fail("write_buffer " + std::to_string(write) + " is the buffer on display after a completion");
            if (latest >= 0 && write == source.frames[latest].buffer)
                fail("write_buffer " + std::to_string(write) + " is the latest buffer after a completion");
        }
        bool overlap = top->probe_read_valid && top->probe_write_buffer == top->probe_read_buffer;
        if (overlap && !overlap_reported)
            fail("write_buffer equals read_buffer while read_valid (a displayed buffer is being written)");
        overlap_reported = overlap;

        bool start = top->probe_output_frame_start;
        bool complete = top->probe_frame_complete;
        bool lost = top->probe_src_lost;
        if (start)
            sample_figures();
        if (start && complete)
            coincidences++;

        // the core's frame start, which is the take unless a window lies below the prefetch
        if (top->probe_core_frame_begin) {
            OutputChoice choice;
            choice.at = now;
            choice.early = latest;
            choices.push_back(choice);
        }

        loss_this_cycle = lost && !last_src_lost;
        int latest_before_loss = latest;
        if (loss_this_cycle) {
            latest = -1;
            open_settling("source lost");
        }
        last_src_lost = lost;

        // rule 3 first, then rule 1 with the new read
        if (start)
            apply_start(loss_this_cycle ? latest_before_loss : -2);
        if (complete)
            apply_complete();

        // every buffer is lost while the frame store is flushed, also for the
        // output frame whose read_valid the core samples two cycles after its start
        cycles_since_start = start ? 0 : cycles_since_start + 1;
        if (!top->probe_mem_ready) {
            latest = -1;
            read = -1;
            if (cycles_since_start <= 2 && !choices.empty())
                choices.back().frame = -1;
        }

        if (on_core_cycle_hook)
            on_core_cycle_hook();
    }

    bool loss_alternative_pending = false;
    bool overlap_reported = false;
    long long cycles_since_start = 1 << 20;

    // the core shows a buffer only under the entry of latest at the frame
    // start, and only while its entry has not been committed since
    bool take_shows(int frame, int early) const {
        if (frame < 0 || early < 0)
            return frame >= 0 && early >= 0;
        const SourceFrame& taken = source.frames[frame];
        int code = code_of(taken.mode);
        if (code != code_of(source.frames[early].mode))
            return false;
        auto found = commits.find(code);
        if (found != commits.end())
            for (Time at : found->second)
                if (at > taken.completed_at && at <= now)
                    return false;
        return true;
    }

    void apply_start(int alternative_latest) {
        if (choices.empty() || choices.back().take != NEVER) {
            OutputChoice begun;
            begun.at = now;
            begun.early = alternative_latest >= -1 ? alternative_latest : latest;
            choices.push_back(begun);
        }
        OutputChoice& choice = choices.back();
        choice.take = now;
        if (latest < 0) {
            read = -1;
        } else if (latest != read) {
            read = latest;
        } else {
            shadow_repeated++;
        }
        choice.frame = read;
        if (!take_shows(read, choice.early)) {
            choice.blacked = read;
            choice.frame = -1;
        }
        if (alternative_latest >= -1 && alternative_latest != -1) {
            choice.alternative = take_shows(alternative_latest, choice.early) ? alternative_latest : -1;
            loss_alternative_pending = true;
        }
        check_read_next = true;
    }

    void apply_complete() {
        int found = -1;
        for (int index = int(source.frames.size()) - 1; index >= 0; index--) {
            const SourceFrame& frame = source.frames[index];
            if (frame.whole && frame.frame_end <= now && !frame.completed) {
                found = index;
                break;
            }
        }
        if (found < 0) {
            fail("frame complete with no whole source frame waiting");
            return;
        }
        SourceFrame& frame = source.frames[found];
        if (!frame.after_clean_vs || frame.cut_by_reset)
            fail("frame " + std::to_string(frame.id) + " completed although it " +
                 (frame.cut_by_reset ? "was cut by a reset" : "did not start after a stable VS"));
        Time latency = now - frame.frame_end;
        completion_latency_max = std::max(completion_latency_max, latency);
        if (latency > source_frame() / 2)
            fail("frame " + std::to_string(frame.id) + " completed " + format_us(latency) + " after its VS");
        frame.completed = true;
        frame.completed_at = now;
        frame.buffer = top->probe_write_buffer;
        shadow_frames_in++;
        if (latest >= 0 && latest != read)
            shadow_dropped++;
        latest = found;
        check_write_next = true;
        close_settling();
    }

    // frame comparison
    int frames_received = 0;
    int frames_compared = 0;
    int frames_black = 0;
    int frames_disturbed = 0;
    int frames_new = 0;
    int frames_mismatched = 0;
    int mismatched_pixels_last = 0;
    Time latency_max = 0;
    double latency_max_frames = 0.0;
    std::vector<std::pair<Time, int>> shown;
    int dumps = 0;

    // extra allowed images per pixel channel, for register writes during display
    std::function<bool(const LvdsReceiver::Frame&, const Image&, int)> pixel_set_check;

    bool in_window(const std::vector<Window>& windows, Time from, Time to) const {
        for (const auto& window : windows)
            if (from <= window.to && to >= window.from)
                return true;
        return false;
    }

    const OutputChoice* choice_for(Time first_pixel) const {
        const OutputChoice* found = nullptr;
        for (const auto& choice : choices) {
            if (choice.at < first_pixel)
                found = &choice;
            else
                break;
        }
        return found;
    }

    // a frame begun with a table mode latest shows its border above the take,
    // and black from the take when the take shows no frame
    mutable std::map<std::pair<int, int>, Image> early_cache;

    const Image& expected_choice(const OutputChoice* choice, int chosen) const {
        if (chosen >= 0 || !choice || choice->early < 0)
            return expected_for(chosen);
        int mode = source.frames[choice->early].mode;
        int lines = take_line_of(mode);
        if (lines == 0)
            return expected_for(-1);
        auto key = std::make_pair(mode, lines);
        auto found = early_cache.find(key);
        if (found != early_cache.end())
            return found->second;
        const Image& border = expected_for(choice->early);
        Image& image = early_cache[key];
        image = Image(border.width, border.height);
        for (int y = 0; y < lines && y < border.height; y++)
            for (int x = 0; x < border.width; x++)
                image.at(x, y) = border.at(x, y);
        return image;
    }

    const Image& expected_for(int frame) const {
        if (frame < 0) {
            auto found = model_of_mode.find(source.timing->mode);
            return found->second->black;
        }
        const SourceFrame& source_frame = source.frames[frame];
        return expected_image(model_of_mode.at(source_frame.mode), source_frame.id);
    }

    // the model frame of a source frame number: its image with the output
    // rectangle of its stamp; entries stay valid until trim_expected()
    mutable std::map<std::pair<const ModelSet*, int>, Image> expected_cache;

    const Image& expected_image(const ModelSet* set, int number) const {
        const Image& base = set->expected[number % int(set->expected.size())];
        const Stamp& stamp = set->stamp;
        if (number >= stamp.frames)
            return base;
        auto key = std::make_pair(set, number);
        auto found = expected_cache.find(key);
        if (found != expected_cache.end())
            return found->second;
        Image& image = expected_cache[key];
        image = base;
        for (int y = 0; y < stamp.output_h; y++)
            for (int x = 0; x < stamp.output_w; x++)
                image.at(stamp.output_x + x, stamp.output_y + y) = stamp.output.at(x, number * stamp.output_h + y);
        return image;
    }

    void trim_expected() const {
        if (expected_cache.size() > 8)
            expected_cache.clear();
    }

    // the frame number whose output rectangle the received frame carries, or -1
    int stamped_number(const Image& got, int mode) const {
        auto found = model_of_mode.find(mode);
        if (found == model_of_mode.end())
            return -1;
        const Stamp& stamp = found->second->stamp;
        for (int number = 0; number < stamp.frames; number++) {
            bool same = true;
            for (int y = 0; y < stamp.output_h && same; y++)
                for (int x = 0; x < stamp.output_w && same; x++)
                    same = got.at(stamp.output_x + x, stamp.output_y + y) == stamp.output.at(x, number * stamp.output_h + y);
            if (same)
                return number;
        }
        return -1;
    }

    int differences(const Image& got, const Image& want, int& first_x, int& first_y) const {
        int count = 0;
        first_x = first_y = -1;
        for (int y = 0; y < got.height; y++)
            for (int x = 0; x < got.width; x++)
                if (got.at(x, y) != want.at(x, y)) {
                    if (count == 0) {
                        first_x = x;
                        first_y = y;
                    }
                    count++;
                }
        return count;
    }

    void dump(const LvdsReceiver::Frame& frame, const Image& want) {
        if (dumps >= 4 || options.out.empty())
            return;
        dumps++;
        write_ppm(options.out + "/rx_" + std::to_string(frame.index) + ".ppm", frame.image);
        write_ppm(options.out + "/want_" + std::to_string(frame.index) + ".ppm", want);
    }

    const Window* window_at(const std::vector<Window>& windows, Time from, Time to) const {
        for (const auto& window : windows)
            if (from <= window.to && to >= window.from)
                return &window;
        return nullptr;
    }

    std::string describe(int frame) const {
        return frame < 0 ? std::string("black") : "source frame " + std::to_string(source.frames[frame].id);
    }

    void check_frame(const LvdsReceiver::Frame& frame) {
        frames_received++;
        if (on_frame_hook)
            on_frame_hook(frame);
        if (frame_taken && frame_taken(frame))
            return;
        trim_expected();
        Time begin = frame.vsync > panel_frame() ? frame.vsync - panel_frame() : 0;
        if (const Window* window = window_at(disturbed, begin, frame.end)) {
            check_disturbed(frame, *window);
            return;
        }
        if (!frame.well_formed) {
            fail("panel frame " + std::to_string(frame.index) + " malformed: " + frame.problem);
            return;
        }
        if (options.netlist) {
            check_frame_loose(frame);
            return;
        }
        const OutputChoice* choice = choice_for(frame.first_pixel);
        int chosen = choice ? choice->frame : -1;
        if (choice)
            start_lead_max = std::max(start_lead_max, frame.first_pixel - choice->at);
        const Image& want = expected_choice(choice, chosen);
        int x, y;
        int count = differences(frame.image, want, x, y);
        if (count && choice && choice->alternative >= -1) {
            const Image& other = expected_for(choice->alternative);
            int other_x, other_y;
            if (differences(frame.image, other, other_x, other_y) == 0) {
                count = 0;
                chosen = choice->alternative;
                note("loss and an output frame start in one cycle: the frame shown before black was taken");
            }
        }
        bool exact = count == 0;
        if (count && pixel_set_check && pixel_set_check(frame, want, chosen))
            count = 0;
        frames_compared++;
        if (chosen < 0)
            frames_black++;
        if (count) {
            frames_mismatched++;
            mismatched_pixels_last = count;
            char text[256];
            std::snprintf(text, sizeof text,
                          "panel frame %d (first pixel %s) differs from %s in %d pixels, first at (%d, %d): 0x%06x, expected 0x%06x",
                          frame.index, format_us(frame.first_pixel).c_str(), describe(chosen).c_str(), count, x, y,
                          frame.image.at(x, y), want.at(x, y));
            fail(text);
            int number = stamped_number(frame.image, chosen >= 0 ? source.frames[chosen].mode : source.timing->mode);
            if (number >= 0)
                fail("panel frame " + std::to_string(frame.index) + " carries the number of source frame " +
                     std::to_string(number));
            dump(frame, want);
            return;
        }
        // the number must be the chosen frame's, checked apart from the compare
        if (exact && chosen >= 0 && model_of_mode.at(source.frames[chosen].mode)->stamp.frames) {
            int number = stamped_number(frame.image, source.frames[chosen].mode);
            numbers_checked++;
            if (number != source.frames[chosen].id)
                fail("panel frame " + std::to_string(frame.index) + " carries frame number " + std::to_string(number) +
                     ", the buffer rule chose source frame " + std::to_string(source.frames[chosen].id));
        }
        accept(frame, chosen);
    }

    int numbers_checked = 0;
    Time start_lead_max = 0;
    // for sources far off 60 Hz, where the latency limit does not apply
    bool latency_limit_off = false;

    struct Latency {
        int id;
        double first;
        double last;
    };
    std::vector<Latency> latencies;
    double latency_last_max_frames = 0.0;

    void accept(const LvdsReceiver::Frame& frame, int chosen, bool limit_latency = true) {
        shown.emplace_back(frame.first_pixel, chosen);
        if (chosen < 0 || source.frames[chosen].shown)
            return;
        SourceFrame& source_frame = source.frames[chosen];
        PanelWindow window = window_of(source_frame.mode);
        Time first_out = pixel_time(frame, window.left, window.top);
        Time last_out = pixel_time(frame, window.left + window.width - 1, window.top + window.height - 1);
        source_frame.shown = true;
        source_frame.first_shown = first_out;
        frames_new++;
        Time latency = first_out - source_frame.first_pixel;
        double period = double(source_frame_of(source_frame.mode));
        double frames = double(latency) / period;
        double last = double(last_out - source_frame.last_pixel) / period;
        latencies.push_back({source_frame.id, frames, last});
        if (latency > latency_max) {
            latency_max = latency;
            latency_max_frames = frames;
        }
        latency_last_max_frames = std::max(latency_last_max_frames, last);
        // the last pixel is held to the limit at production geometry only,
        // since the CI frames have other blanking proportions
        bool over = frames > 2.1 || (panel_geometry().full && last > 2.1);
        if (!limit_latency)
            reset_frames.push_back("source frame " + std::to_string(source_frame.id) + " first shown in a reset window, " +
                                   std::to_string(frames) + " source frames after its first pixel");
        else if (over && !latency_limit_off)
            fail("latency of source frame " + std::to_string(source_frame.id) + " is " + std::to_string(frames) +
                 " source frames at its first pixel and " + std::to_string(last) + " at its last, limit 2.1");
    }

    // Frames that meet a core, mem or pnl reset are compared exactly with
    // what the panel must show (Scaler specification, section Resets), and
    // described in reset_frames.
    std::vector<std::string> reset_frames;

    // An output frame started before a core or mem reset shows the words
    // already in the output FIFOs (512 link words) and is black after them.
    // Eight more words cover the link word and serializer registers and the
    // estimate of the reset's word position. After a mem reset the core may
    // still draw the output lines whose source rows its window holds, at most
    // eight at the CI steps.
    static constexpr long OUTPUT_FIFO_WORDS = 512 + 8;
    static constexpr long MEM_RESET_LINES = 8;

    // pixels of want before the rest of the frame turns black, or -1
    long black_from(const Image& got, const Image& want) const {
        size_t index = 0;
        while (index < got.pixels.size() && got.pixels[index] == want.pixels[index])
            index++;
        for (size_t rest = index; rest < got.pixels.size(); rest++)
            if (got.pixels[rest] != 0)
                return -1;
        return long(index);
    }

    // the link clock of a panel pixel, interpolated from the frame's first and last pixels
    Time pixel_time(const LvdsReceiver::Frame& frame, int x, int y) const {
        const PanelGeometry& panel = panel_geometry();
        int row_words = panel.width / 4;
        if (x == 0 && y == 0)
            return frame.first_pixel;
        if (x == panel.width - 1 && y == panel.height - 1)
            return frame.last_pixel;
        double span = double((panel.height - 1) * panel.line_clocks + row_words - 1);
        double word = double(frame.last_pixel - frame.first_pixel) / span;
        return frame.first_pixel + Time(word * (double(y) * panel.line_clocks + x / 4));
    }

    // active link words of a received frame sent before t
    long words_before(const LvdsReceiver::Frame& frame, Time at) const {
        const PanelGeometry& panel = panel_geometry();
        long row_words = panel.width / 4;
        if (at <= frame.first_pixel)
            return 0;
        double span = double((panel.height - 1) * panel.line_clocks + row_words - 1);
        double word = double(frame.last_pixel - frame.first_pixel) / span;
        long position = long(double(at - frame.first_pixel) / word) + 1;
        long line = position / panel.line_clocks;
        if (line >= panel.height)
            return panel.height * row_words;
        return line * row_words + std::min(position % panel.line_clocks, row_words);
    }

    const OutputChoice* first_choice_after(Time at) const {
        for (const auto& choice : choices)
            if (choice.at > at)
                return &choice;
        return nullptr;
    }

    void check_disturbed(const LvdsReceiver::Frame& frame, const Window& window) {
        frames_disturbed++;
        std::string what = "panel frame " + std::to_string(frame.index) + " at " + format_us(frame.vsync) + " (" +
                           window.reason + ")";
        Time begin = frame.vsync > panel_frame() ? frame.vsync - panel_frame() : 0;
        const Window* core_or_mem = nullptr;
        const Window* pnl = nullptr;
        bool link_stops = false;
        for (const auto& other : disturbed) {
            if (begin > other.to || frame.end < other.from)
                continue;
            link_stops |= other.link_stops;
            if ((other.domain == 1 || other.domain == 2) && (!core_or_mem || other.from < core_or_mem->from))
                core_or_mem = &other;
            if (other.domain == 3 && (!pnl || other.from > pnl->from))
                pnl = &other;
        }
        if (!frame.well_formed) {
            if (pnl && frame.vsync <= pnl->from && frame.end >= pnl->from)
                reset_frames.push_back(what + ": cut short by the reset, " + frame.problem);
            else if (link_stops)
                reset_frames.push_back(what + ": cut by the link stop, " + frame.problem);
            else
                fail(what + " malformed: " + frame.problem);
            return;
        }
        if (options.netlist)
            return;

        const OutputChoice* choice = choice_for(frame.first_pixel);
        int chosen = choice ? choice->frame : -1;
        std::string rule = "chosen by the buffer rule";
        Time cut_at = NEVER;
        long cut_limit = 0;
        if (core_or_mem && (!choice || choice->at < core_or_mem->from) && frame.end >= core_or_mem->from) {
            cut_at = core_or_mem->from;
            cut_limit = OUTPUT_FIFO_WORDS + (core_or_mem->domain == 2 ? MEM_RESET_LINES * (frame.image.width / 4) : 0);
            rule = "output frame started before the reset";
        } else if (pnl && pnl->released != NEVER && frame.first_pixel >= pnl->released &&
                   frame.first_pixel < pnl->released + panel_frame()) {
            const OutputChoice* first = first_choice_after(pnl->released);
            chosen = first ? first->frame : -1;
            rule = "first output frame started after the pnl reset";
            if (first)
                rule += ", " + format_us(first->at - pnl->released) + " after the release and " +
                        (first->at < frame.first_pixel ? format_us(frame.first_pixel - first->at) + " before"
                                                       : format_us(first->at - frame.first_pixel) + " after") +
                        " the frame's first pixel";
        } else if (pnl && choice && choice->at < pnl->from && frame.first_pixel > pnl->from) {
            chosen = -1;
            rule = "output frame started before the pnl reset, discarded";
            reset_frames.push_back(what + ": " + describe(choice->frame) + " was chosen before the reset");
        }

        const Image& want = expected_for(chosen);
        frames_compared++;
        int x, y;
        if (cut_at != NEVER) {
            long kept = black_from(frame.image, want);
            long before = words_before(frame, cut_at);
            long shown = 0;
            for (long index = kept - 1; index >= 0; index--)
                if (frame.image.pixels[size_t(index)] != 0) {
                    shown = index / 4 + 1;
                    break;
                }
            char text[256];
            std::snprintf(text, sizeof text, "%ld active words before the reset, %ld of the chosen frame shown after it (limit %ld)",
                          before, std::max(0L, shown - before), cut_limit);
            if (kept >= 0 && kept / 4 + 1 >= before && shown - before <= cut_limit) {
                std::string shape = kept == long(want.pixels.size())
                                        ? describe(chosen) + " whole"
                                        : kept == 0 ? std::string("black")
                                                    : describe(chosen) + " to line " + std::to_string(kept / frame.image.width) +
                                                          " pixel " + std::to_string(kept % frame.image.width) + ", then black";
                reset_frames.push_back(what + ": " + shape + " (" + rule + "), " + text);
                if (shown == 0)
                    frames_black++;
                else
                    accept(frame, chosen, false);
                return;
            }
            frames_mismatched++;
            differences(frame.image, want, x, y);
            fail(what + " is not " + describe(chosen) + " cut to black within the output FIFO words after the reset (" +
                 (kept < 0 ? std::string("not the chosen frame then black") : std::string(text)) + "), first difference at (" +
                 std::to_string(x) + ", " + std::to_string(y) + ")");
            dump(frame, want);
            return;
        }

        int count = differences(frame.image, want, x, y);
        if (count && choice && choice->alternative >= -1 && chosen == choice->frame) {
            int other_x, other_y;
            if (differences(frame.image, expected_for(choice->alternative), other_x, other_y) == 0) {
                count = 0;
                chosen = choice->alternative;
            }
        }
        if (count == 0) {
            reset_frames.push_back(what + ": " + describe(chosen) + " (" + rule + ")");
            if (chosen < 0)
                frames_black++;
            accept(frame, chosen, false);
            return;
        }
        frames_mismatched++;
        bool black = black_from(frame.image, expected_for(-1)) == long(frame.image.pixels.size());
        fail(what + " shows " + (black ? std::string("black") : "another image") + ", expected " + describe(chosen) + " (" + rule +
             "); " + std::to_string(count) + " pixels differ, first at (" + std::to_string(x) + ", " + std::to_string(y) + ")");
        dump(frame, want);
    }

    // Without the internal events of a netlist, a frame must be black or the
    // model frame of the source frame number that it carries. That frame must
    // have ended before the panel frame, no later frame may have completed
    // before the earliest output frame start, and numbers never run
    // backwards. The RTL cases measure both bounds (start_lead_max).
    int loose_last_frame = -1;

    // the output FIFOs run ahead by 512 link words, then the vertical
    // blanking, and two lines of margin
    Time start_lead_limit() const {
        const PanelGeometry& panel = panel_geometry();
        int row_words = panel.width / 4;
        int lines = (512 + row_words - 1) / row_words + panel.total_lines - panel.height + 2;
        return Time(double(lines) * panel.line_clocks / PNL_HZ * FS_PER_S);
    }

    Time completion_limit() const { return 2 * source_frame() / source.timing->total_lines; }

    void check_frame_loose(const LvdsReceiver::Frame& frame) {
        const ModelSet* model = model_of_mode.at(source.timing->mode);
        int x, y;
        frames_compared++;
        if (differences(frame.image, model->black, x, y) == 0) {
            frames_black++;
            return;
        }
        std::string what = "panel frame " + std::to_string(frame.index);
        int number = stamped_number(frame.image, source.timing->mode);
        int chosen = -1;
        for (int index = 0; index < int(source.frames.size()); index++)
            if (source.frames[index].id == number && source.frames[index].mode == source.timing->mode)
                chosen = index;
        if (chosen < 0) {
            frames_mismatched++;
            fail(what + (number < 0 ? std::string(" is neither black nor a numbered source frame")
                                    : " carries the number of source frame " + std::to_string(number) + ", which was not sent"));
            dump(frame, model->black);
            return;
        }
        const Image& want = expected_image(model, number);
        int count = differences(frame.image, want, x, y);
        if (count) {
            frames_mismatched++;
            fail(what + " carries the number of source frame " + std::to_string(number) + " and differs from it in " +
                 std::to_string(count) + " pixels, first at (" + std::to_string(x) + ", " + std::to_string(y) + ")");
            dump(frame, want);
            return;
        }
        numbers_checked++;
        const SourceFrame& shown_frame = source.frames[chosen];
        if (!shown_frame.whole || !shown_frame.after_clean_vs || shown_frame.frame_end >= frame.first_pixel)
            fail(what + " shows source frame " + std::to_string(number) + ", which had not ended whole before it");
        Time earliest_start = frame.first_pixel - start_lead_limit();
        for (const auto& later : source.frames)
            if (later.id > number && later.mode == shown_frame.mode && later.whole && later.after_clean_vs &&
                later.frame_end + completion_limit() < earliest_start) {
                fail(what + " shows source frame " + std::to_string(number) + ", but source frame " + std::to_string(later.id) +
                     " had completed before the output frame started");
                break;
            }
        if (chosen < loose_last_frame)
            fail(what + " shows source frame " + std::to_string(number) + ", older than the frame before");
        loose_last_frame = std::max(loose_last_frame, chosen);
        accept(frame, chosen);
    }

    // at the mode's own clock, which the source may have left since
    Time source_frame_of(int mode) const {
        const ModeTiming& timing = mode_timing(mode);
        double period_s = source.clock.period_s() * source.clock.nominal_hz / timing.clock_hz;
        return Time(double(timing.total_clocks) * timing.total_lines * period_s * FS_PER_S);
    }

    // startup and common checks; mode is a timing code of source_model.h
    Time source_start = 11 * FS_PER_NS;

    bool start(int mode, double source_offset_ppm, double drift_ppm) {
        source.images.clear();
        source.stamps.clear();
        for (const auto& entry : model_of_mode) {
            source.images[entry.first] = entry.second->sources;
            if (entry.second->stamp.frames)
                source.stamps[entry.first] = &entry.second->stamp;
            else
                fail("the model output of mode " + std::to_string(entry.first) + " has no frame numbers (stamp.txt)");
            if (!entry.second->sources.empty() && entry.second->sources[0].width != mode_timing(entry.first).width)
                fail("the model output of mode " + std::to_string(entry.first) + " is " +
                     std::to_string(entry.second->sources[0].width) + " pixels wide, the testbench geometry " +
                     std::to_string(mode_timing(entry.first).width));
        }
        if (!model_of_mode.count(mode_timing(mode).mode))
            fail("no model output for mode " + std::to_string(mode_timing(mode).mode));
        if (!failures.empty())
            return false;
        source.setup(mode, mode_timing(mode).clock_hz, source_offset_ppm, drift_ppm, 0.9e-3);
        source.clock.start(source_start);
        pending_reset_level = 1;
        top->src_de = source.de;
        top->src_hs = source.hs;
        top->src_vs = source.vs;
        top->src_data = source.data;
        top->eval();
        if (bool(top->probe_geometry_full) != panel_geometry().full) {
            fail("the testbench was built for the other geometry");
            return false;
        }

        Time link_wait = panel_geometry().full ? 40000 * FS_PER_US : 400 * FS_PER_US;
        if (!run_until([&] { return rx.words_decoded > 100; }, link_wait, "the panel link to start"))
            return false;
        rx.clock_required = true;
        if (!run_until([&] { return frames_new >= 1; }, 12 * source_frame() + source_start, "the first source frame on the panel"))
            return false;
        return true;
    }

    bool wait_new_frames(int count, const std::string& what) {
        int target = frames_new + count;
        return run_until([&] { return frames_new >= target; }, Time(count + 4) * source_frame() * 2, what);
    }

    void finish_checks(bool allow_underflow_outside = false) {
        // no whole eligible frame may be missed outside a settling window
        for (const auto& frame : source.frames) {
            if (options.netlist)
                break;
            if (!frame.whole || frame.completed || !frame.after_clean_vs || frame.cut_by_reset)
                continue;
            if (frame.frame_end + source_frame() / 2 > now)
                continue;
            bool excused = false;
            // a frame whose completion was still pending when the window opened is excused too
            for (const auto& window : settling)
                if (frame.frame_end + source_frame() / 2 >= window.from &&
                    (window.to == NEVER || frame.frame_end <= window.to + source_frame() / 2))
                    excused = true;
            if (!excused)
                fail("whole source frame " + std::to_string(frame.id) + " (VS at " + format_us(frame.frame_end) +
                     ") never completed");
        }

        if (source.frames_past_stamps)
            fail(std::to_string(source.frames_past_stamps) + " source frames beyond the numbered frames of the model");

        if (!allow_underflow_outside)
            for (Time at : underflow_times)
                if (!in_window(disturbed, at, at))
                    fail("output underflow at " + format_us(at) + " outside a reset window");

        if (top->sdram_errors)
            fail("sdram model: " + std::to_string(top->sdram_errors) + " timing errors (checks fired 0x" +
                 hex(top->sdram_fired) + ")");
        if (top->start_errors)
            fail("serializer start sequence broken " + std::to_string(top->start_errors) + " times");
        if (top->capture_in_flight_errors)
            fail("a read capture setting changed with read data in flight " + std::to_string(top->capture_in_flight_errors) +
                 " times");
        if (top->capture_pll_errors)
            fail("PLL phase step rules broken " + std::to_string(top->capture_pll_errors) + " times");
        if (rx.clock_glitches)
            fail("panel link clock glitched " + std::to_string(rx.clock_glitches) + " times");
        for (const auto& text : rx.errors)
            fail("receiver: " + text);
        if (frames_compared < 4)
            fail("only " + std::to_string(frames_compared) + " panel frames compared");
    }

    void check_error_register(int allowed_mask) {
        auto error = spi_read(REG_ERROR, 1);
        note("ERROR register 0x" + hex(error[0]));
        if (error[0] & 0x7 & ~allowed_mask)
            fail("ERROR register 0x" + hex(error[0]) + ": underflow or overflow bits set");
    }

    // an event during the spi read may or may not be counted in the value read
    void check_counters() {
        long long before[3] = {shadow_frames_in, shadow_dropped, shadow_repeated};
        auto counters = spi_read(REG_FRAMES_IN, 3);
        long long after[3] = {shadow_frames_in, shadow_dropped, shadow_repeated};
        note("FRAMES_IN " + std::to_string(counters[0]) + ", FRAMES_DROPPED " + std::to_string(counters[1]) +
             ", FRAMES_REPEATED " + std::to_string(counters[2]) + "; buffer rule gives " + std::to_string(shadow_frames_in) +
             ", " + std::to_string(shadow_dropped) + ", " + std::to_string(shadow_repeated));
        static const char* names[3] = {"FRAMES_IN", "FRAMES_DROPPED", "FRAMES_REPEATED"};
        for (int index = 0; index < 3; index++) {
            bool counted = false;
            for (long long value = before[index]; value <= after[index]; value++)
                counted |= counters[index] == uint16_t(value);
            if (!counted)
                fail(std::string(names[index]) + " " + std::to_string(counters[index]) + ", the buffer rule counted " +
                     std::to_string(before[index]) +
                     (after[index] != before[index] ? " to " + std::to_string(after[index]) + " during the read" : std::string()));
        }
    }

    static std::string hex(unsigned value) {
        char text[16];
        std::snprintf(text, sizeof text, "%04x", value);
        return text;
    }

    // frame-store and output figures of each output frame, taken at the next start
    struct FrameFigures {
        Time at;
        long long mem_cycles;
        long long bus_words;
        int bus_peak;
        int write_peak;
        int output_low;
    };
    std::vector<FrameFigures> figures;

    void sample_figures() {
        figures.push_back({now, (long long)top->stats_mem_cycles, (long long)top->stats_bus_words, int(top->stats_bus_peak),
                           int(top->stats_write_peak), int(top->stats_output_low)});
        top->stats_toggle = !top->stats_toggle;
    }

    // the first two output frames after the link starts, and frames in reset
    // windows, are left out
    std::string figures_summary() const {
        double busy_max = 0, busy_sum = 0, line_max = 0;
        int write_max = 0, output_min = 1 << 20, counted = 0;
        double line_cycles = panel_geometry().line_clocks / PNL_HZ * 125e6;
        for (size_t index = 3; index < figures.size(); index++) {
            const FrameFigures& frame = figures[index];
            if (frame.mem_cycles == 0 || in_window(disturbed, figures[index - 1].at, frame.at))
                continue;
            double busy = double(frame.bus_words) / double(frame.mem_cycles);
            busy_max = std::max(busy_max, busy);
            busy_sum += busy;
            line_max = std::max(line_max, frame.bus_peak / line_cycles);
            write_max = std::max(write_max, frame.write_peak);
            output_min = std::min(output_min, frame.output_low);
            counted++;
        }
        char text[512];
        if (!counted)
            return "figures: no output frame to measure";
        std::snprintf(text, sizeof text,
                      "figures over %d output frames: SDRAM bus busy %.1f%% mean, %.1f%% in the busiest frame, %.1f%% in the "
                      "busiest output line; write FIFO high-water %d of 512 words; lowest output FIFO level in an active "
                      "cycle before the last line %d entries (%.2f us); input FIFO overflows %d, write FIFO overflows %d, underflow pulses %lld",
                      counted, 100 * busy_sum / counted, 100 * busy_max, 100 * line_max, write_max, output_min,
                      output_min / PNL_HZ * 1e6, int(top->stats_input_overflows), int(top->stats_write_overflows), underflows);
        return text;
    }

    std::chrono::steady_clock::time_point wall_start = std::chrono::steady_clock::now();

    void summary() {
        double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
        if (options.per_frame) {
            for (size_t index = 1; index < figures.size(); index++) {
                const FrameFigures& frame = figures[index];
                char text[256];
                std::snprintf(text, sizeof text,
                              "output frame at %s: bus %.1f%%, busiest line %d words, write FIFO peak %d, output FIFO low %d",
                              format_us(frame.at).c_str(), frame.mem_cycles ? 100.0 * frame.bus_words / frame.mem_cycles : 0.0,
                              frame.bus_peak, frame.write_peak, frame.output_low);
                notes.push_back(text);
            }
            for (const auto& latency : latencies)
                notes.push_back("latency of source frame " + std::to_string(latency.id) + ": " + std::to_string(latency.first) +
                                " source frames at the first pixel, " + std::to_string(latency.last) + " at the last");
        }
        for (const auto& text : reset_frames)
            notes.push_back(text);
        if (!options.netlist) {
            notes.push_back("output frame start to its first pixel at most " + format_us(start_lead_max) +
                            ", bound of the netlist check " + format_us(start_lead_limit()) +
                            "; completion at most " + format_us(completion_latency_max) + " after VS, bound " +
                            format_us(completion_limit()));
            notes.push_back("read port: " + std::to_string(top->read_requests) + " line requests, " +
                            std::to_string(top->read_short_requests) + " of them ending in a short burst, " +
                            std::to_string(top->read_word_errors) + " words past a line's end or off their request");
            if (top->read_word_errors)
                fail("read port delivered " + std::to_string(top->read_word_errors) +
                     " words past the end of their line or off their request");
        }
        notes.insert(notes.begin(), figures_summary());
        char rate[160];
        std::snprintf(rate, sizeof rate, "wall %.0f s, %.1f us simulated per wall second; %d frame numbers checked", wall,
                      microseconds(now) / std::max(wall, 1e-3), numbers_checked);
        notes.insert(notes.begin(), rate);
        char text[768];
        std::snprintf(text, sizeof text,
                      "%d panel frames received, %d compared (%d black, %d new source frames), %d in reset windows; "
                      "max latency %s (%.3f source frames, %.3f at the last pixel); max completion delay after VS %s; "
                      "%lld completions, %lld drops, %lld repeats by the buffer rule; %lld same-cycle completions and output "
                      "starts; %lld underflow pulses; %lld core_clk cycles, %lld link words; simulated %s",
                      frames_received, frames_compared, frames_black, frames_new, frames_disturbed,
                      format_us(latency_max).c_str(), latency_max_frames, latency_last_max_frames,
                      format_us(completion_latency_max).c_str(),
                      shadow_frames_in, shadow_dropped, shadow_repeated, coincidences, underflows, core_cycles, rx.words_decoded,
                      format_us(now).c_str());
        notes.insert(notes.begin(), text);
    }
};

constexpr int ERROR_BITS = 12;
constexpr int REG_IRQ_ENABLE = 0x0005;

// ERROR events as a host counts them, one time for every reading with the bit set
class ErrorEvents {
public:
    explicit ErrorEvents(Sim& sim) : sim(sim) {}

    Sim& sim;
    std::vector<Time> events[ERROR_BITS];

    void record(uint16_t value) {
        for (int bit = 0; bit < ERROR_BITS; bit++)
            if (value >> bit & 1)
                events[bit].push_back(sim.now);
        if (value >> ERROR_BITS)
            sim.fail("ERROR 0x" + Sim::hex(value) + ": bits above bit " + std::to_string(ERROR_BITS - 1) + " set");
    }

    int count(int bit, Time from = 0, Time to = NEVER) const {
        int found = 0;
        for (Time at : events[bit])
            found += at >= from && at <= to;
        return found;
    }

    std::string summary() const {
        std::string text = "ERROR events by bit:";
        for (int bit = 0; bit < ERROR_BITS; bit++)
            text += " " + std::to_string(bit) + ":" + std::to_string(events[bit].size());
        return text;
    }

    // every bit outside the expected ones stays clear
    void expect(const std::map<int, int>& wanted, const std::string& remark = "") {
        std::map<int, std::pair<int, int>> ranges;
        for (const auto& bit : wanted)
            ranges[bit.first] = {bit.second, bit.second};
        expect_within(ranges, remark);
    }

    // each bit's count within its range (low, high); a bit not named stays clear
    void expect_within(const std::map<int, std::pair<int, int>>& wanted, const std::string& remark = "") {
        static const char* names[ERROR_BITS] = {"underflow",       "input overflow", "write overflow",
                                                "source lost",     "mode change",    "frame discarded",
                                                "access refused",  "reset seen",     "training failed",
                                                "unsupported",     "memory test finished",
                                                "table commit refused"};
        sim.note(summary() + remark);
        for (int bit = 0; bit < ERROR_BITS; bit++) {
            auto found = wanted.find(bit);
            std::pair<int, int> range = found == wanted.end() ? std::make_pair(0, 0) : found->second;
            int seen = int(events[bit].size());
            if (seen < range.first || seen > range.second)
                sim.fail("ERROR bit " + std::to_string(bit) + " (" + names[bit] + "): " + std::to_string(seen) +
                         " events, expected " +
                         (range.first == range.second ? std::to_string(range.first)
                                                      : std::to_string(range.first) + " to " + std::to_string(range.second)));
        }
    }
};

// ERROR events as a host counts them: ERROR is read whenever IRQ_N is low,
// and at least every poll interval, and the bits read are written back to
// clear them. A bit set again between the read and the write-back (16 us)
// would be missed, so every expected event lies a source frame apart.
class ErrorLog : public ErrorEvents {
public:
    explicit ErrorLog(Sim& sim) : ErrorEvents(sim) {}

    Time poll_interval = 20 * FS_PER_US;

    // what ERROR held before the count starts (bit 7 from power-up) is noted, not counted
    void enable() {
        sim.spi_write(REG_IRQ_ENABLE, {uint16_t((1 << ERROR_BITS) - 1)});
        uint16_t value = sim.spi_read(REG_ERROR, 1)[0];
        sim.spi_write(REG_ERROR, {value});
        sim.note("ERROR 0x" + Sim::hex(value) + " before the count");
    }

    void poll() {
        uint16_t value = sim.spi_read(REG_ERROR, 1)[0];
        if (value)
            sim.spi_write(REG_ERROR, {value});
        record(value);
    }

    void run_for(Time duration) {
        Time end = sim.now + duration;
        while (sim.now < end && sim.failures.size() < 200) {
            Time next = std::min(end, sim.now + poll_interval);
            while (sim.now < next && sim.top->irq_n)
                sim.step();
            poll();
        }
    }

    bool run_until(const std::function<bool()>& condition, Time timeout, const std::string& what) {
        Time end = sim.now + timeout;
        while (sim.now < end && !condition())
            run_for(std::min(poll_interval, end - sim.now));
        if (condition())
            return true;
        sim.fail("timed out waiting for " + what);
        return false;
    }
};

using CaseFunction = std::function<void(Sim&)>;
using CaseTable = std::map<std::string, CaseFunction>;

// cases kept in other files add themselves to this table
inline CaseTable& registered_cases() {
    static CaseTable table;
    return table;
}

struct RegisterCase {
    RegisterCase(const char* name, CaseFunction function) { registered_cases()[name] = std::move(function); }
};

// cases at production geometry, listed only by the CI=0 build
inline CaseTable& registered_full_cases() {
    static CaseTable table;
    return table;
}

struct RegisterFullCase {
    RegisterFullCase(const char* name, CaseFunction function) { registered_full_cases()[name] = std::move(function); }
};

inline void drift_clocks(Sim& sim) {
    sim.osc_sys.offset_ppm = sim.options.sys_ppm;
    sim.osc_sys.drift_ppm = sim.options.drift_ppm;
    sim.osc_sys.drift_period_s = 1.3e-3;
    sim.osc_panel.offset_ppm = sim.options.panel_ppm;
    sim.osc_panel.drift_ppm = sim.options.drift_ppm;
    sim.osc_panel.drift_period_s = 0.7e-3;
}

// "X us before" or "X us after" the reference
inline std::string before_or_after(Time at, Time reference) {
    return at < reference ? Sim::format_us(reference - at) + " before" : Sim::format_us(at - reference) + " after";
}

// panel frames as received: the first pixel and whether every pixel is black
struct ReceivedFrame {
    Time first_pixel;
    bool black;
};

inline void record_panel_frames(Sim& sim, std::vector<ReceivedFrame>& received) {
    sim.on_frame_hook = [&received](const LvdsReceiver::Frame& frame) {
        bool black = std::all_of(frame.image.pixels.begin(), frame.image.pixels.end(), [](uint32_t pixel) { return pixel == 0; });
        received.push_back({frame.first_pixel, black});
    };
}

// the panel frame of the first output frame begun after the loss is black
inline void expect_black_after_loss(Sim& sim, const std::vector<ReceivedFrame>& received, Time lost_at) {
    const OutputChoice* next = sim.first_choice_after(lost_at);
    const ReceivedFrame* after_loss = nullptr;
    for (const auto& frame : received)
        if (next && frame.first_pixel > next->at && !after_loss)
            after_loss = &frame;
    if (!after_loss)
        sim.fail("no panel frame begun after the loss");
    else if (!after_loss->black)
        sim.fail("the panel frame of the first output frame begun after the loss (first pixel " +
                 Sim::format_us(after_loss->first_pixel) + ") is not black");
}

inline Time first_black_after(const std::vector<ReceivedFrame>& received, Time after) {
    for (const auto& frame : received)
        if (frame.first_pixel > after && frame.black)
            return frame.first_pixel;
    return NEVER;
}

// The detector's line runs from HS to HS, so a line that leaves the lock
// ends at the HS of that source line. The loss then takes the pin register,
// the sync decode and the fault register in src_clk, and two synchronizer
// flops and src_lost in core_clk, each with up to one cycle more for the
// phase of the clocks.
constexpr int LOSS_SOURCE_CYCLES = 3;
constexpr int LOSS_CORE_CYCLES = 4;

// source loss: black within two panel frames, the last whole frame until
// then, and the first new frame within three stable source frames
inline void check_loss_sequence(Sim& sim, Time lost_at, const std::string& what) {
    int last_before = -1;
    Time first_black = NEVER;
    for (const auto& entry : sim.shown) {
        if (entry.first < lost_at && entry.second >= 0)
            last_before = entry.second;
        if (entry.first >= lost_at && entry.second < 0 && first_black == NEVER)
            first_black = entry.first;
    }
    if (first_black == NEVER) {
        sim.fail(what + ": no black panel frame after the loss");
        return;
    }
    Time limit = 2 * sim.panel_frame();
    sim.note(what + ": black " + Sim::format_us(first_black - lost_at) + " after the loss (limit " + Sim::format_us(limit) + ")");
    if (first_black - lost_at > limit)
        sim.fail(what + ": black came " + Sim::format_us(first_black - lost_at) + " after the loss, limit two panel frames");
    // the newest frame completed before the loss may still reach the display
    int newest_whole = -1;
    for (int index = 0; index < int(sim.source.frames.size()); index++)
        if (sim.source.frames[index].whole && sim.source.frames[index].frame_end < lost_at)
            newest_whole = index;
    for (const auto& entry : sim.shown)
        if (entry.first >= lost_at && entry.first < first_black && entry.second != last_before &&
            entry.second != newest_whole)
            sim.fail(what + ": a frame other than the last whole one was shown before black");

    // after black only frames that started after the loss may appear
    for (const auto& entry : sim.shown)
        if (entry.first >= first_black && entry.second >= 0 &&
            sim.source.frames[entry.second].first_pixel < lost_at)
            sim.fail(what + ": source frame " + std::to_string(sim.source.frames[entry.second].id) +
                     " from before the loss was shown after black");

    Time stable_vs = sim.source.first_clean_vs_after_interruption;
    if (stable_vs == NEVER) {
        sim.fail(what + ": the source never sent a stable VS after returning");
        return;
    }
    // the last whole frame may still be shown after the stable VS, but before black
    Time relock = NEVER;
    for (const auto& entry : sim.shown)
        if (entry.first > stable_vs && entry.first > first_black && entry.second >= 0 && entry.second != last_before) {
            relock = entry.first;
            break;
        }
    if (relock == NEVER) {
        sim.fail(what + ": no new frame shown after the source returned");
        return;
    }
    double frames = double(relock - stable_vs) / double(sim.source_frame());
    sim.note(what + ": first new pixel " + Sim::format_us(relock - stable_vs) + " after the first stable VS (" +
             std::to_string(frames) + " source frames, limit 3)");
    if (frames > 3.0)
        sim.fail(what + ": relock took " + std::to_string(frames) + " source frames, limit 3");
}

// the first whole source frame that starts after t must be completed and
// shown, since nothing but the buffer rule may keep it off the panel
inline void expect_first_frame_after(Sim& sim, Time after, const std::string& what) {
    for (const auto& frame : sim.source.frames) {
        if (frame.first_pixel <= after || !frame.whole)
            continue;
        if (!frame.completed || !frame.shown)
            sim.fail(what + ": source frame " + std::to_string(frame.id) + ", the first to start after it, was " +
                     (frame.completed ? "completed but never shown" : "never completed"));
        else
            sim.note(what + ": source frame " + std::to_string(frame.id) + " started " +
                     Sim::format_us(frame.first_pixel - after) + " after it and was shown bit-exact from " +
                     Sim::format_us(frame.first_shown));
        return;
    }
    sim.fail(what + ": no whole source frame started after it");
}

inline Time random_within(Sim& sim, Time span) {
    std::uniform_int_distribution<uint64_t> pick(0, span);
    return pick(sim.random);
}

}  // namespace tb
