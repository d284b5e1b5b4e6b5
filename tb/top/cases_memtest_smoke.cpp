#include "sim.h"

namespace {

using namespace tb;

constexpr int REG_STATUS = 0x0003;
constexpr int REG_ERROR = 0x0004;
constexpr int REG_CAPTURE_LANE_FAIL = 0x0056;
constexpr int REG_CAPTURE_BIT_FAIL0 = 0x0058;
constexpr int REG_MEMTEST_CONTROL = 0x0080;
constexpr int STATUS_MEMTEST_RUNNING = 1 << 15;
constexpr int ERROR_REFUSED = 1 << 6;
constexpr int ERROR_MEMTEST = 1 << 10;

// MEMTEST_CONTROL to MEMTEST_FAIL_COLUMN, then the capture marks
struct Report {
    std::vector<uint16_t> memtest;
    uint16_t lane_fail = 0;
    std::vector<uint16_t> bit_fail;
};

Report read_report(Sim& sim) {
    Report report;
    report.memtest = sim.spi_read(REG_MEMTEST_CONTROL, 11);
    report.lane_fail = sim.spi_read(REG_CAPTURE_LANE_FAIL, 1)[0];
    report.bit_fail = sim.spi_read(REG_CAPTURE_BIT_FAIL0, 6);
    return report;
}

std::string describe(const Report& report) {
    std::string text = "MEMTEST";
    for (uint16_t word : report.memtest)
        text += " " + Sim::hex(word);
    text += "; CAPTURE_LANE_FAIL " + Sim::hex(report.lane_fail) + ", CAPTURE_BIT_FAIL";
    for (uint16_t word : report.bit_fail)
        text += " " + Sim::hex(word);
    return text;
}

// Smoke test of the register path: a test on a board with A11 open at
// device 4, requested while a source is shown, and a second request that
// is refused. The memory test cases check the rest.
void case_memtest_smoke(Sim& sim) {
    sim.top->sdram_round_trip_ps = 6050;
    sim.top->fault_open_enable = 1;
    sim.top->fault_open_device = 4;
    sim.top->fault_open_pin = 11;
    if (!sim.start(1, 40, 30))
        return;
    if (!sim.wait_new_frames(2, "steady display"))
        return;
    sim.spi_write(REG_ERROR, {0xFFFF});

    // the test flushes the frame store as a mem_clk reset does, so the
    // frames are judged as around one, from mem_ready low to high
    sim.spi_write(REG_MEMTEST_CONTROL, {1});
    sim.spi_write(REG_MEMTEST_CONTROL, {1});
    if (!sim.run_until([&] { return !sim.top->probe_mem_ready; }, 20 * FS_PER_US, "mem_ready low after the request"))
        return;
    sim.reset_edge(2, 1);
    bool running_seen = false;
    bool ended = sim.run_until(
        [&] {
            if (sim.spi.busy())
                return false;
            auto words = sim.spi_read(REG_STATUS, 1);
            running_seen = running_seen || (words[0] & STATUS_MEMTEST_RUNNING);
            return (sim.spi_read(REG_MEMTEST_CONTROL, 1)[0] & 1) == 0;
        },
        2000 * FS_PER_US, "the memory test to end");
    if (!ended)
        return;
    Report report = read_report(sim);
    sim.note(describe(report));
    auto error = sim.spi_read(REG_ERROR, 1)[0];
    sim.note("ERROR 0x" + Sim::hex(error));

    const std::vector<uint16_t> expected = {0, 0x0001, 0, 0, 0, 0, 0, 0, 0x0800, 0, 0x8000};
    if (report.memtest != expected)
        sim.fail("memory test registers differ from A11 at one device, expected 0 0001 0 0 0 0 0 0 0800 0 8000");
    if (report.lane_fail != 0 || report.bit_fail != std::vector<uint16_t>(6, 0))
        sim.fail("capture marks set with only an address pin open");
    if (!running_seen)
        sim.fail("STATUS bit 15 never read 1 during the test");
    if (!(error & ERROR_MEMTEST))
        sim.fail("ERROR bit 10 not set at the end of the test");
    if (!(error & ERROR_REFUSED))
        sim.fail("the second request was not refused with ERROR bit 6");

    if (!sim.run_until([&] { return sim.top->probe_mem_ready; }, 600 * FS_PER_US, "mem_ready after the test"))
        return;
    sim.reset_edge(2, 0);
    if (!sim.wait_new_frames(3, "frames after the test"))
        return;
    sim.finish_checks();
    sim.check_error_register(1);
}

static RegisterCase memtest_smoke("memtest_smoke", case_memtest_smoke);

}  // namespace
