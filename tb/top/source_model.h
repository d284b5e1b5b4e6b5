#pragma once

#include <algorithm>
#include <map>

#include "common.h"

struct ModeTiming {
    int mode;
    int total_clocks;
    int active_clocks;
    int total_lines;
    int active_lines;
    int hs_start;
    int hs_end;
    int vs_start;
    int vs_end;
    int pixels_per_clock;
    int width;
    double clock_hz;
};

// Timings that the test source can send. Codes 1 to 3 are the modes. The two
// CVT timings of 1600x900 carry the mode-3 pixels, and only the reduced
// blanking one is a variant of mode 3 that the design must show.
constexpr int TIMING_CVT_REDUCED = 4;
constexpr int TIMING_CVT_NORMAL = 5;

// PC timings that no mode supports, sent as pairs. Their mode field names the
// mode whose line window holds their total, and only selects the images and
// the black frame that the checks use.
constexpr int TIMING_DMT_1366X768 = 6;
constexpr int TIMING_DMT_1360X768 = 7;
constexpr int TIMING_CVT_1600X1200_REDUCED = 8;

// CI geometry (microarchitecture, Geometry). Sync positions are not given
// there, so they follow the production proportions: front porch, sync,
// back porch, with VS starting at the HS edge of its first line. The CI
// normal-blanking total is 80 clocks, not the production proportion of 75,
// because 75 lies within the line window of CI mode 1 (72). The CI row of
// 1600x1200 reduced blanking keeps more active lines (112) than the frame
// limit of CI mode 3 (94), as production does (1200 against 1004), where the
// production proportion would give 60.
inline const ModeTiming& ci_timing(int timing) {
    static const ModeTiming rows[] = {
        {1, 72, 48, 110, 54, 52, 60, 56, 59, 2, 96, 74.25e6},
        {2, 108, 64, 73, 36, 70, 80, 38, 41, 1, 64, 74.25e6},
        {3, 64, 40, 90, 45, 43, 53, 46, 49, 2, 80, 54.0e6},
        {3, 62, 40, 84, 45, 44, 48, 48, 53, 2, 80, 48.875e6},
        {3, 80, 40, 79, 45, 46, 66, 48, 53, 2, 80, 59.125e6},
        {3, 63, 49, 72, 38, 52, 57, 39, 42, 2, 98, 42.75e6},
        {3, 63, 48, 71, 38, 51, 55, 39, 43, 2, 96, 42.75e6},
        {3, 62, 40, 120, 112, 44, 48, 114, 117, 2, 80, 65.125e6},
    };
    return rows[timing - 1];
}

// CEA-861 1080p60 and 720p60, VESA DMT 1600x900 reduced blanking, and CVT
// 1600x900 with reduced and normal blanking, VESA DMT 1366x768 and 1360x768
// at 60 Hz, CVT 1600x1200 reduced blanking; horizontal figures in source
// clocks, pairs except at 720p, an odd pixel count rounded down
inline const ModeTiming& full_timing(int timing) {
    static const ModeTiming rows[] = {
        {1, 1100, 960, 1125, 1080, 1004, 1026, 1084, 1089, 2, 1920, 74.25e6},
        {2, 1650, 1280, 750, 720, 1390, 1430, 725, 730, 1, 1280, 74.25e6},
        {3, 900, 800, 1000, 900, 812, 852, 901, 904, 2, 1600, 54.0e6},
        {3, 880, 800, 926, 900, 824, 840, 903, 908, 2, 1600, 48.875e6},
        {3, 1056, 800, 934, 900, 844, 928, 903, 908, 2, 1600, 59.125e6},
        {3, 896, 683, 798, 768, 718, 789, 771, 774, 2, 1366, 42.75e6},
        {3, 896, 680, 795, 768, 712, 768, 771, 777, 2, 1360, 42.75e6},
        {3, 880, 800, 1235, 1200, 824, 840, 1203, 1207, 2, 1600, 65.125e6},
    };
    return rows[timing - 1];
}

// panel figures in link clocks, taken from the build at run time
struct PanelGeometry {
    bool full = false;
    int width = 128;
    int height = 72;
    int line_clocks = 80;
    int total_lines = 80;
};

inline PanelGeometry& panel_geometry() {
    static PanelGeometry geometry;
    return geometry;
}

inline void select_geometry(bool full) {
    PanelGeometry& geometry = panel_geometry();
    geometry.full = full;
    geometry.width = full ? 2560 : 128;
    geometry.height = full ? 1440 : 72;
    geometry.line_clocks = full ? 680 : 80;
    geometry.total_lines = full ? 1470 : 80;
}

// Timings of table entries, added by a case before the source starts. Their
// codes begin at TIMING_TABLE and their mode field is the code itself, which
// selects the model output of the entry. Two codes may share one timing when
// an entry is committed again with other contents.
constexpr int TIMING_TABLE = 100;

inline std::map<int, ModeTiming>& table_timings() {
    static std::map<int, ModeTiming> rows;
    return rows;
}

// sync positions in the proportions of the rows above: front porch, sync, back porch
inline const ModeTiming& add_table_timing(int code, int total_clocks, int active_clocks, int total_lines, int active_lines,
                                          bool pairs, double clock_hz) {
    int horizontal = total_clocks - active_clocks;
    int vertical = total_lines - active_lines;
    ModeTiming row;
    row.mode = code;
    row.total_clocks = total_clocks;
    row.active_clocks = active_clocks;
    row.total_lines = total_lines;
    row.active_lines = active_lines;
    row.hs_start = active_clocks + std::max(1, horizontal / 6);
    row.hs_end = std::min(total_clocks - 1, row.hs_start + std::max(1, horizontal / 3));
    row.vs_start = active_lines + std::max(1, vertical / 12);
    row.vs_end = std::min(total_lines - 1, row.vs_start + 3);
    row.pixels_per_clock = pairs ? 2 : 1;
    row.width = pairs ? 2 * active_clocks : active_clocks;
    row.clock_hz = clock_hz;
    return table_timings()[code] = row;
}

inline const ModeTiming& mode_timing(int mode) {
    auto found = table_timings().find(mode);
    if (found != table_timings().end())
        return found->second;
    return panel_geometry().full ? full_timing(mode) : ci_timing(mode);
}

struct SourceFrame {
    int id = 0;
    int mode = 0;
    int image = 0;
    Time first_pixel = 0;
    Time last_pixel = 0;
    Time frame_end = 0;
    bool after_clean_vs = false;
    bool intact = true;
    bool whole = false;
    bool cut_by_reset = false;
    bool completed = false;
    Time completed_at = 0;
    int buffer = -1;
    bool shown = false;
    Time first_shown = 0;
};

class SourceModel {
public:
    Oscillator clock;
    const ModeTiming* timing = &mode_timing(1);
    std::map<int, std::vector<Image>> images;
    std::map<int, const Stamp*> stamps;
    std::vector<SourceFrame> frames;
    int frames_past_stamps = 0;

    // one faulty active line in the next whole frame: DE short or long by
    // fault_clocks, or missing
    enum class LineFault { none, short_de, long_de, missing_de };
    LineFault fault = LineFault::none;
    int fault_line = 0;
    int fault_clocks = 0;
    int fault_frame = -1;
    Time fault_at = NEVER;

    int de = 0, hs = 0, vs = 0;
    uint64_t data = 0;

    bool syncs_on = true;
    bool vs_on = true;
    Time missed_vs_at = NEVER;
    Time interrupted_at = 0;
    int interruptions = 0;
    Time first_clean_vs_after_interruption = NEVER;
    Time resumed_at = 0;
    std::vector<Time> vs_times;
    bool pixel_in_cycle = false;

    Time first_vs_after(Time from) const {
        for (Time at : vs_times)
            if (at > from)
                return at;
        return NEVER;
    }
    Time last_sample = 0;

    // first line sent, VS when negative
    int start_line = -1;

    void setup(int mode, double frequency_hz, double offset_ppm, double drift_ppm, double drift_period_s) {
        timing = &mode_timing(mode);
        clock.nominal_hz = frequency_hz;
        clock.offset_ppm = offset_ppm;
        clock.drift_ppm = drift_ppm;
        clock.drift_period_s = drift_period_s;
        line = start_line >= 0 ? start_line : timing->vs_start;
        column = 0;
        drive();
    }

    double frame_period_s() const { return double(timing->total_clocks) * timing->total_lines * clock.period_s(); }
    double line_period_s() const { return double(timing->total_clocks) * clock.period_s(); }

    void stop_clock(Time now) {
        clock.stop();
        interrupt(now);
    }

    void start_clock(Time at, int resume_line) {
        line = resume_line;
        column = 0;
        drive();
        clock.start(at);
        resumed_at = at;
        first_clean_vs_after_interruption = NEVER;
    }

    void stop_syncs(Time now) {
        syncs_on = false;
        interrupt(now);
        drive();
    }

    // HS and DE keep running, only VS stops
    void stop_vs() {
        vs_on = false;
        missed_vs_at = NEVER;
    }

    void start_vs(Time now) {
        vs_on = true;
        resumed_at = now;
        first_clean_vs_after_interruption = NEVER;
    }

    void start_syncs(Time now, int resume_line) {
        pending_resume_line = resume_line;
        resume_requested = true;
        resumed_at = now;
        first_clean_vs_after_interruption = NEVER;
    }

    void switch_mode(int mode) {
        pending_mode = mode;
    }

    void plant_line_fault(LineFault kind, int line_number, int clocks) {
        fault = kind;
        fault_line = line_number;
        fault_clocks = clocks;
        fault_frame = -1;
        fault_at = NEVER;
    }

    // position of the clock edge that the design samples next
    int line = 0;
    int column = 0;

    void on_edge(Time now, int level) {
        if (level)
            sample(now);
        else
            drive();
    }

    int current_frame() const { return current; }

    void interrupt(Time now) {
        if (current >= 0)
            frames[current].intact = false;
        current = -1;
        clean_vs_seen = false;
        interrupted_at = now;
        interruptions++;
    }

    // the next VS counts as the first stable one, for a relock after a reset
    void restart_relock(Time now) {
        clean_vs_seen = false;
        first_clean_vs_after_interruption = NEVER;
        resumed_at = now;
    }

    void cut_by_reset() {
        if (current >= 0)
            frames[current].cut_by_reset = true;
    }

private:
    int current = -1;
    bool clean_vs_seen = false;
    int next_id = 0;
    int pending_mode = 0;
    bool resume_requested = false;
    int pending_resume_line = 0;

    void sample(Time now) {
        last_sample = now;
        pixel_in_cycle = syncs_on && de;
        if (syncs_on) {
            if (line == 0 && column == 0 && vs_on) {
                SourceFrame frame;
                frame.id = next_id++;
                frame.mode = timing->mode;
                auto found = images.find(timing->mode);
                frame.image = (found != images.end() && !found->second.empty()) ? frame.id % int(found->second.size()) : 0;
                frame.first_pixel = now;
                frame.after_clean_vs = clean_vs_seen;
                frames.push_back(frame);
                current = int(frames.size()) - 1;
                auto stamp = stamps.find(timing->mode);
                if (stamp != stamps.end() && frame.id >= stamp->second->frames)
                    frames_past_stamps++;
                if (fault != LineFault::none && fault_frame < 0 && clean_vs_seen)
                    fault_frame = frame.id;
            }
            // the faulty frame is no longer whole, and the next VS is the first stable one
            if (current >= 0 && frames[current].id == fault_frame && line == fault_line && column == 0) {
                fault_at = now;
                frames[current].intact = false;
                clean_vs_seen = false;
                first_clean_vs_after_interruption = NEVER;
            }
            if (current >= 0 && line == timing->active_lines - 1 && column == timing->active_clocks - 1)
                frames[current].last_pixel = now;
            bool at_vs = line == timing->vs_start && column == timing->hs_start;
            if (at_vs && !vs_on) {
                if (missed_vs_at == NEVER) {
                    missed_vs_at = now;
                    interrupt(now);
                }
            } else if (at_vs) {
                vs_times.push_back(now);
                if (current >= 0 && frames[current].intact) {
                    frames[current].whole = true;
                    frames[current].frame_end = now;
                }
                current = -1;
                if (!clean_vs_seen && first_clean_vs_after_interruption == NEVER)
                    first_clean_vs_after_interruption = now;
                clean_vs_seen = true;
            }
        }

        column++;
        if (column >= timing->total_clocks) {
            column = 0;
            line++;
            if (line >= timing->total_lines)
                line = 0;
            if (pending_mode) {
                interrupt(now);
                timing = &mode_timing(pending_mode);
                clock.nominal_hz = timing->clock_hz;
                pending_mode = 0;
                line = 0;
                resumed_at = now;
                first_clean_vs_after_interruption = NEVER;
            }
            if (resume_requested) {
                resume_requested = false;
                syncs_on = true;
                line = pending_resume_line;
            }
        }
    }

    void drive() {
        de = hs = vs = 0;
        data = 0;
        if (!syncs_on)
            return;
        const ModeTiming& t = *timing;
        hs = column >= t.hs_start && column < t.hs_end;
        bool vs_line = (line > t.vs_start || (line == t.vs_start && column >= t.hs_start)) &&
                       (line < t.vs_end || (line == t.vs_end && column < t.hs_start));
        vs = vs_line && vs_on;
        int id = current >= 0 ? frames[current].id : next_id;
        int active_clocks = t.active_clocks;
        if (id == fault_frame && line == fault_line) {
            if (fault == LineFault::short_de)
                active_clocks -= fault_clocks;
            else if (fault == LineFault::long_de)
                active_clocks += fault_clocks;
            else if (fault == LineFault::missing_de)
                active_clocks = 0;
        }
        de = line < t.active_lines && column < active_clocks;
        if (!de)
            return;
        auto found = images.find(t.mode);
        if (found == images.end() || found->second.empty())
            return;
        const Image& image = found->second[id % int(found->second.size())];
        if (line >= image.height)
            return;
        auto stamp_found = stamps.find(t.mode);
        const Stamp* stamp = stamp_found != stamps.end() && id < stamp_found->second->frames ? stamp_found->second : nullptr;
        auto pixel = [&](int x) -> uint64_t {
            if (x >= image.width)
                return 0;
            if (stamp && stamp->covers_source(x, line))
                return stamp->source_pixel(id, x, line);
            return image.at(x, line);
        };
        if (t.pixels_per_clock == 2)
            data = pixel(2 * column) | (pixel(2 * column + 1) << 24);
        else
            data = pixel(column);
    }
};
