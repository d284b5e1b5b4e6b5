#include "sim.h"

namespace {

using namespace tb;

constexpr int REG_LVDS_DATA_TAPS = 0x0018;
constexpr int REG_LVDS_CLOCK_TAPS = 0x0019;
constexpr int REG_COMMIT = 0x000C;
constexpr int COMMIT_LINK_RESTART = 1 << 2;
constexpr int ERROR_REFUSED = 1 << 6;
constexpr int CONTROL_POWER = 1 << 4;
constexpr int DATA_TAPS_RESET = 32;
constexpr int CLOCK_TAPS_RESET = 0;
constexpr double TAP_NS = 0.025;

// Every transition of a data pair is taken against the last edge of its
// link's clock pair, modulo the bit time. Both pairs leave their serializers
// on the same bit boundaries, so the median is the trim skew, data taps less
// clock taps.
class SkewMeter {
public:
    explicit SkewMeter(Sim& sim) : sim(sim) { sim.on_step_hook = [this] { step(); }; }

    ~SkewMeter() { sim.on_step_hook = nullptr; }

    Sim& sim;
    bool active = false;
    uint16_t last_data = 0;
    uint8_t last_clocks = 0;
    Time clock_edge[4] = {NEVER, NEVER, NEVER, NEVER};
    Time clock_rise[4] = {NEVER, NEVER, NEVER, NEVER};
    Time period[4] = {0, 0, 0, 0};
    std::vector<double> offsets[4];

    void step() {
        uint16_t data = sim.top->lvds_data;
        uint8_t clocks = sim.top->lvds_clk;
        for (int link = 0; link < 4; link++) {
            int level = (clocks >> link) & 1;
            if (level == ((last_clocks >> link) & 1))
                continue;
            if (level) {
                period[link] = clock_rise[link] == NEVER ? 0 : sim.now - clock_rise[link];
                clock_rise[link] = sim.now;
            }
            clock_edge[link] = sim.now;
        }
        uint16_t changed = data ^ last_data;
        if (active)
            for (int pin = 0; pin < 16; pin++) {
                int link = pin / 4;
                if (!((changed >> pin) & 1) || clock_edge[link] == NEVER || period[link] == 0)
                    continue;
                double bit = double(period[link]) / 7.0;
                double offset = std::fmod(double(sim.now - clock_edge[link]), bit);
                if (offset > bit / 2)
                    offset -= bit;
                offsets[link].push_back(offset / FS_PER_NS);
            }
        last_data = data;
        last_clocks = clocks;
    }

    // skew of every link in ns, or a failure when a link shows no data edge
    bool measure(Time span, const std::string& what, double expected_ns) {
        for (auto& list : offsets)
            list.clear();
        active = true;
        sim.run_for(span);
        active = false;
        char text[200];
        std::string found;
        bool good = true;
        for (int link = 0; link < 4; link++) {
            auto& list = offsets[link];
            if (list.size() < 20) {
                sim.fail(what + ": link " + std::to_string(link) + " shows " + std::to_string(list.size()) + " data edges");
                return false;
            }
            std::sort(list.begin(), list.end());
            double median = list[list.size() / 2];
            std::snprintf(text, sizeof text, "%s%.3f", link ? ", " : "", median);
            found += text;
            good = good && std::fabs(median - expected_ns) <= TAP_NS;
        }
        std::snprintf(text, sizeof text, "%s: data to clock skew %s ns on links 0 to 3, expected %.3f ns", what.c_str(),
                      found.c_str(), expected_ns);
        if (good)
            sim.note(text);
        else
            sim.fail(text);
        return good;
    }
};

double skew_of(int data_taps, int clock_taps) { return (data_taps - clock_taps) * TAP_NS; }

std::string taps_text(const std::vector<uint16_t>& words) {
    return "LVDS_DATA_TAPS " + std::to_string(words[0]) + ", LVDS_CLOCK_TAPS " + std::to_string(words[1]);
}

// A trim written while the link runs stays out of the delay cells, also
// through a panel power cycle, and a restart is refused while the panel is
// on. With the panel off the restart loads it, a PLL_UL relock loads it
// again, and the picture is bit-exact after each.
void case_lvds_trim(Sim& sim) {
    SkewMeter meter(sim);
    if (!sim.start(1, 0, 0))
        return;
    if (!sim.wait_new_frames(2, "steady display"))
        return;
    Time span = sim.panel_frame() / 4;

    auto reset_values = sim.spi_read(REG_LVDS_DATA_TAPS, 2);
    sim.note("after reset: " + taps_text(reset_values));
    if (reset_values[0] != DATA_TAPS_RESET || reset_values[1] != CLOCK_TAPS_RESET)
        sim.fail("after reset " + taps_text(reset_values) + ", expected 32 and 0");
    meter.measure(span, "reset trim", skew_of(DATA_TAPS_RESET, CLOCK_TAPS_RESET));

    // written while the link runs
    const int data_taps = 44, clock_taps = 8;
    sim.spi_write(REG_LVDS_DATA_TAPS, {uint16_t(data_taps), uint16_t(clock_taps)});
    auto written = sim.spi_read(REG_LVDS_DATA_TAPS, 2);
    if (written[0] != data_taps || written[1] != clock_taps)
        sim.fail("read back " + taps_text(written) + " after writing 44 and 8");
    sim.run_for(sim.panel_frame());
    meter.measure(span, "trim written, link running", skew_of(DATA_TAPS_RESET, CLOCK_TAPS_RESET));

    // restart refused while the panel is on
    int starts = sim.top->link_starts;
    sim.spi_write(REG_ERROR, {0xFFFF});
    sim.spi_write(REG_COMMIT, {COMMIT_LINK_RESTART});
    auto error = sim.spi_read(REG_ERROR, 1)[0];
    auto commit = sim.spi_read(REG_COMMIT, 1)[0];
    sim.note("restart with the panel on: ERROR 0x" + Sim::hex(error) + ", COMMIT 0x" + Sim::hex(commit));
    if (!(error & ERROR_REFUSED))
        sim.fail("a link restart with the panel on did not set ERROR bit 6: 0x" + Sim::hex(error));
    if (commit & COMMIT_LINK_RESTART)
        sim.fail("COMMIT bit 2 reads 1 after a refused restart: 0x" + Sim::hex(commit));
    sim.run_for(sim.panel_frame());
    if (int(sim.top->link_starts) != starts)
        sim.fail("the link restarted although the request was refused");
    meter.measure(span, "restart refused", skew_of(DATA_TAPS_RESET, CLOCK_TAPS_RESET));
    sim.spi_write(REG_ERROR, {uint16_t(ERROR_REFUSED)});

    // the link and the picture stop from here until the panel is back
    Window window;
    window.from = sim.now;
    window.to = NEVER;
    window.reason = "panel off and link restart";
    window.link_stops = true;
    sim.disturbed.push_back(window);
    size_t outage = sim.disturbed.size() - 1;
    sim.rx.clock_required = false;

    // a power cycle alone leaves the cells as they are
    auto power = [&](bool on) {
        sim.spi_write(REG_CONTROL, {uint16_t(on ? CONTROL_DEFAULT : CONTROL_DEFAULT & ~CONTROL_POWER)});
        return sim.run_until([&] { return on ? bool(sim.top->panel_bl_en) : !sim.top->panel_vdd_en; }, 4000 * FS_PER_US,
                             on ? "backlight on" : "VDD off");
    };
    if (!power(false) || !power(true))
        return;
    sim.run_for(2 * sim.panel_frame());
    meter.measure(span, "after a power cycle without restart", skew_of(DATA_TAPS_RESET, CLOCK_TAPS_RESET));
    if (int(sim.top->link_starts) != starts)
        sim.fail("a panel power cycle restarted the link");

    // restart with the panel off
    if (!power(false))
        return;
    Time requested = sim.now;
    sim.spi_write(REG_COMMIT, {COMMIT_LINK_RESTART});
    bool seen_pending = false;
    Time cleared = NEVER;
    while (cleared == NEVER && sim.now < requested + 2000 * FS_PER_US && sim.failures.size() < 200) {
        if (sim.spi_read(REG_COMMIT, 1)[0] & COMMIT_LINK_RESTART)
            seen_pending = true;
        else
            cleared = sim.now;
    }
    error = sim.spi_read(REG_ERROR, 1)[0];
    if (error & ERROR_REFUSED)
        sim.fail("a link restart with the panel off set ERROR bit 6: 0x" + Sim::hex(error));
    // bit 2 clears within 20 us, seen through reads of about 8 us each
    if (cleared == NEVER)
        sim.fail("COMMIT bit 2 still reads 1 2 ms after the restart request");
    else if (cleared - requested > 30 * FS_PER_US)
        sim.fail("COMMIT bit 2 cleared " + Sim::format_us(cleared - requested) + " after the restart request, limit 20 us");
    else
        sim.note(std::string("COMMIT bit 2 ") + (seen_pending ? "read 1, then 0 " : "read 0 at the first read, ") +
                 Sim::format_us(cleared - requested) + " after the restart request");
    if (int(sim.top->link_starts) != starts + 1)
        sim.fail("the restart request gave " + std::to_string(int(sim.top->link_starts) - starts) + " link starts, expected 1");

    if (!power(true))
        return;
    sim.run_for(2 * sim.panel_frame());
    sim.rx.clock_required = true;
    sim.disturbed[outage].to = sim.now + sim.panel_frame();
    meter.measure(span, "after the restart", skew_of(data_taps, clock_taps));
    if (!sim.wait_new_frames(2, "frames after the restart"))
        return;
    auto after = sim.spi_read(REG_LVDS_DATA_TAPS, 2);
    if (after[0] != data_taps || after[1] != clock_taps)
        sim.fail("after the restart " + taps_text(after) + ", expected 44 and 8");

    // a PLL_UL relock loads the committed pair again
    window.from = sim.now;
    window.to = NEVER;
    window.reason = "PLL_UL unlocked";
    sim.disturbed.push_back(window);
    outage = sim.disturbed.size() - 1;
    sim.rx.clock_required = false;
    starts = sim.top->link_starts;
    sim.top->pll_ul_unlock = 1;
    sim.run_for(400 * FS_PER_US);
    sim.top->pll_ul_unlock = 0;
    if (!sim.run_until([&] { return int(sim.top->link_starts) != starts; }, 200 * FS_PER_US, "the link start after relock") ||
        !sim.run_until([&] { return bool(sim.top->panel_bl_en); }, 2000 * FS_PER_US, "backlight on after relock"))
        return;
    sim.run_for(2 * sim.panel_frame());
    sim.rx.clock_required = true;
    sim.disturbed[outage].to = sim.now + sim.panel_frame();
    meter.measure(span, "after a PLL_UL relock", skew_of(data_taps, clock_taps));
    if (!sim.wait_new_frames(2, "frames after the relock"))
        return;
    sim.finish_checks();
    sim.check_error_register(1);
}

RegisterCase lvds_trim("lvds_trim", case_lvds_trim);

}  // namespace
