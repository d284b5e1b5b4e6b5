#pragma once

#include <cmath>
#include <cstdio>

#include "sim.h"

namespace tb {

// One PWR_T* tick in osc_sys cycles at the CI geometry (25,000 in production)
constexpr int POWER_TICK_CYCLES = 32;

inline Time sys_cycles(double cycles) { return Time(cycles / SYS_HZ * FS_PER_S); }

// a delay between two enable edges lasts its ticks and one more cycle
inline Time power_delay(int units, int delays = 1) { return sys_cycles(double(units) * POWER_TICK_CYCLES + delays); }

// Pin tolerance of a delay: two osc_sys cycles for the oscillator drift and
// the edge sampling, and 0.2 us where an edge is the link starting or
// stopping, which crosses into pnl_clk and the serializer. One tick is 1.28
// us, so a delay one tick off fails.
inline Time power_tolerance() { return sys_cycles(2) + 200 * FS_PER_NS; }

// first enable edge after the request or a change of lock
inline Time power_response() { return sys_cycles(6); }

// Panel enables and link activity at the pins. A burst is a run of link
// transitions with no gap over 1 us, so a running link is one burst. Data
// is taken to be on from the first burst of at least 16 transitions, so that
// a pin settling once at a serializer reset is not counted.
struct Burst {
    Time first = 0;
    Time second = 0;
    int transitions = 0;
};

constexpr int DATA_TRANSITIONS = 16;

struct PinWatch {
    std::vector<std::pair<Time, int>> vdd;
    std::vector<std::pair<Time, int>> backlight;
    std::vector<Burst> bursts;
    int last_vdd = -1, last_backlight = -1;
    uint16_t last_data = 0;
    uint8_t last_clock = 0;
    bool primed = false;

    void attach(Sim& sim) {
        sim.on_step_hook = [this, &sim] { step(sim); };
    }

    void step(Sim& sim) {
        int level = sim.top->panel_vdd_en;
        if (level != last_vdd) {
            if (last_vdd >= 0)
                vdd.emplace_back(sim.now, level);
            last_vdd = level;
        }
        level = sim.top->panel_bl_en;
        if (level != last_backlight) {
            if (last_backlight >= 0)
                backlight.emplace_back(sim.now, level);
            last_backlight = level;
        }
        uint16_t data = sim.top->lvds_data;
        uint8_t clock = sim.top->lvds_clk;
        if (primed && (data != last_data || clock != last_clock)) {
            if (bursts.empty() || sim.now - bursts.back().second > FS_PER_US)
                bursts.push_back({sim.now, sim.now, 0});
            bursts.back().second = sim.now;
            bursts.back().transitions++;
        }
        last_data = data;
        last_clock = clock;
        primed = true;
    }

    static Time edge(const std::vector<std::pair<Time, int>>& edges, Time after, int level) {
        for (const auto& entry : edges)
            if (entry.first >= after && entry.second == level)
                return entry.first;
        return NEVER;
    }

    // the end of the link activity under way at t, or t if the link is quiet
    Time data_off(Time at) const {
        for (const auto& burst : bursts)
            if (burst.first <= at && burst.second + FS_PER_US >= at)
                return burst.second;
        return at;
    }

    Time data_on(Time after) const {
        for (const auto& burst : bursts)
            if (burst.first >= after && burst.transitions >= DATA_TRANSITIONS)
                return burst.first;
        return NEVER;
    }

    std::string describe(Time from, Time to) const {
        std::string text;
        for (const auto& burst : bursts)
            if (burst.first <= to && burst.second >= from)
                text += " [" + Sim::format_us(burst.first) + " to " + Sim::format_us(burst.second) + ", " +
                        std::to_string(burst.transitions) + " transitions]";
        return text.empty() ? " none" : text;
    }

    bool link_active(Time from, Time to) const {
        for (const auto& burst : bursts)
            if (burst.first <= to && burst.second >= from && burst.transitions >= DATA_TRANSITIONS)
                return true;
        return false;
    }
};

inline void check_delay(Sim& sim, const std::string& what, Time from, Time to, int units, int delays = 1) {
    if (from == NEVER || to == NEVER) {
        sim.fail(what + ": an edge is missing");
        return;
    }
    double measured = double(int64_t(to) - int64_t(from)) / FS_PER_US;
    double expected = double(power_delay(units, delays)) / FS_PER_US;
    double tolerance = double(power_tolerance()) / FS_PER_US;
    char text[200];
    std::snprintf(text, sizeof text, "%s: %.3f us, expected %.3f us (%d units) within %.3f us", what.c_str(), measured, expected,
                  units, tolerance);
    if (std::fabs(measured - expected) > tolerance)
        sim.fail(text);
    else
        sim.note(text);
}

}  // namespace tb
