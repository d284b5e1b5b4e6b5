#include <array>

#include "panel_pins.h"

namespace {

using namespace tb;

constexpr int REG_COMMIT = 0x000C;
constexpr int REG_H_SYNC_START = 0x0012;
constexpr int REG_PWR_T1 = 0x0040;
constexpr int COMMIT_POWER = 1 << 1;
constexpr int ERROR_REFUSED = 1 << 6;
constexpr int CONTROL_POWER = 1 << 4;

int read_one(Sim& sim, int address) { return sim.spi_read(address, 1)[0]; }

// a refused write sets ERROR bit 6, which is cleared again for the next one
void check_refused(Sim& sim, const std::string& what, bool refused) {
    int error = read_one(sim, REG_ERROR);
    if (bool(error & ERROR_REFUSED) != refused)
        sim.fail(what + ": ERROR reads 0x" + Sim::hex(error) + ", bit 6 expected " + (refused ? "set" : "clear"));
    if (error & ERROR_REFUSED)
        sim.spi_write(REG_ERROR, {uint16_t(ERROR_REFUSED)});
}

void case_power_commit_pending(Sim& sim) {
    if (panel_geometry().full) {
        sim.fail("power_commit_pending runs at the CI geometry only");
        return;
    }
    PinWatch pins;
    pins.attach(sim);
    if (!sim.start(1, 0, 0))
        return;
    if (!sim.wait_new_frames(2, "steady display"))
        return;
    sim.spi_write(REG_ERROR, {0xFFFF});

    // a commit that cannot cross while the hold is on
    const std::array<int, 4> committed = {12, 30, 40, 20};
    const std::array<int, 4> refused = {9, 17, 23, 14};
    sim.spi_write(REG_PWR_T1, {uint16_t(committed[0]), uint16_t(committed[1]), uint16_t(committed[2]), uint16_t(committed[3])});
    sim.top->power_commit_hold = 1;
    Time held_at = sim.now;
    sim.spi_write(REG_COMMIT, {uint16_t(COMMIT_POWER)});
    check_refused(sim, "COMMIT bit 1 from idle", false);
    int commit = read_one(sim, REG_COMMIT);
    sim.note("COMMIT read 0x" + Sim::hex(commit) + " with the power commit held");
    if (!(commit & COMMIT_POWER))
        sim.fail("COMMIT read 0x" + Sim::hex(commit) + " with the power commit held, bit 1 expected set");

    // writes to the pending copy and a second commit are refused
    for (int index = 0; index < 4; index++) {
        std::string name = "PWR_T" + std::to_string(index + 1);
        sim.spi_write(REG_PWR_T1 + index, {uint16_t(refused[index])});
        check_refused(sim, name + " written while pending", true);
        int value = read_one(sim, REG_PWR_T1 + index);
        if (value != committed[index])
            sim.fail(name + " reads " + std::to_string(value) + " after a refused write, expected " +
                     std::to_string(committed[index]));
    }
    sim.spi_write(REG_COMMIT, {uint16_t(COMMIT_POWER)});
    check_refused(sim, "COMMIT bit 1 written while pending", true);

    // the timing copy has its own commit, which is not pending
    int sync_start = read_one(sim, REG_H_SYNC_START);
    sim.spi_write(REG_H_SYNC_START, {uint16_t(sync_start + 1)});
    check_refused(sim, "H_SYNC_START written while the power commit is pending", false);
    int value = read_one(sim, REG_H_SYNC_START);
    if (value != sync_start + 1)
        sim.fail("H_SYNC_START reads " + std::to_string(value) + " after a write while the power commit is pending, expected " +
                 std::to_string(sync_start + 1));
    sim.spi_write(REG_H_SYNC_START, {uint16_t(sync_start)});

    commit = read_one(sim, REG_COMMIT);
    if (!(commit & COMMIT_POWER))
        sim.fail("COMMIT read 0x" + Sim::hex(commit) + " at the end of the hold, bit 1 expected set");
    auto copy = sim.spi_read(REG_PWR_T1, 4);
    for (int index = 0; index < 4; index++)
        if (copy[index] != committed[index])
            sim.fail("PWR_T" + std::to_string(index + 1) + " reads " + std::to_string(copy[index]) + " at the end of the hold");

    // release: the set crosses and the bit clears
    sim.top->power_commit_hold = 0;
    Time released_at = sim.now;
    sim.note("power commit held " + Sim::format_us(released_at - held_at));
    int reads = 0;
    do {
        commit = read_one(sim, REG_COMMIT);
        reads++;
    } while ((commit & COMMIT_POWER) && reads < 4);
    sim.note("COMMIT read 0x" + Sim::hex(commit) + " " + Sim::format_us(sim.now - released_at) + " after the release, read " +
             std::to_string(reads));
    if (commit & COMMIT_POWER)
        sim.fail("COMMIT bit 1 still set " + Sim::format_us(sim.now - released_at) + " after the release");
    check_refused(sim, "after the release", false);

    // one power cycle with the committed delays
    Window window;
    window.from = sim.now;
    window.to = sim.now + 1000 * sim.panel_frame();
    window.reason = "panel power cycle";
    window.link_stops = true;
    sim.disturbed.push_back(window);
    size_t outage = sim.disturbed.size() - 1;
    sim.rx.clock_required = false;
    Time down_from = sim.now;
    sim.spi_write(REG_CONTROL, {uint16_t(CONTROL_DEFAULT & ~CONTROL_POWER)});
    Time limit = power_delay(2 * (committed[2] + committed[3])) + 100 * FS_PER_US;
    if (!sim.run_until([&] { return !sim.top->panel_vdd_en; }, limit, "VDD off"))
        return;
    sim.run_for(2 * FS_PER_US);
    Time backlight_off = PinWatch::edge(pins.backlight, down_from, 0);
    Time vdd_off = PinWatch::edge(pins.vdd, down_from, 0);
    Time data_off = backlight_off == NEVER ? NEVER : pins.data_off(backlight_off);

    Time up_from = sim.now;
    sim.spi_write(REG_CONTROL, {uint16_t(CONTROL_DEFAULT)});
    limit = power_delay(2 * (committed[0] + committed[1])) + 100 * FS_PER_US;
    if (!sim.run_until([&] { return sim.top->panel_bl_en; }, limit, "backlight on"))
        return;
    Time vdd_on = PinWatch::edge(pins.vdd, up_from, 1);
    Time backlight_on = PinWatch::edge(pins.backlight, up_from, 1);
    Time data_on = vdd_off == NEVER ? NEVER : pins.data_on(vdd_off + 2 * FS_PER_US);
    check_delay(sim, "backlight off to data off (T3)", backlight_off, data_off, committed[2]);
    check_delay(sim, "data off to VDD off (T4)", data_off, vdd_off, committed[3]);
    check_delay(sim, "VDD on to data on (T1)", vdd_on, data_on, committed[0]);
    check_delay(sim, "data on to backlight on (T2)", data_on, backlight_on, committed[1]);

    // the link decodes again and frames compare
    Time on = data_on == NEVER ? sim.now : data_on;
    sim.run_until([&] { return sim.now > on + 2 * sim.panel_frame(); }, 4 * sim.panel_frame(), "the link to settle");
    sim.rx.clock_required = true;
    sim.disturbed[outage].to = sim.now + sim.panel_frame();
    if (!sim.wait_new_frames(2, "frames after power-up"))
        return;
    sim.finish_checks();
    sim.check_error_register(0);
}

RegisterCase power_commit_pending("power_commit_pending", case_power_commit_pending);

}  // namespace
