#include <array>

#include "sim.h"

namespace {

using namespace tb;

constexpr int REG_IRQ_ENABLE = 0x0005;
constexpr int REG_CAPTURE_STATUS = 0x0051;
constexpr int REG_CAPTURE_TRAININGS = 0x0052;
constexpr int REG_CAPTURE_LANE_FAIL = 0x0056;
constexpr int REG_CAPTURE_BIT_FAIL0 = 0x0058;
constexpr int REG_MEMTEST_CONTROL = 0x0080;
constexpr int MEMTEST_REGISTERS = 11;

constexpr int ERROR_UNDERFLOW = 1 << 0;
constexpr int ERROR_DISCARDED = 1 << 5;
constexpr int ERROR_REFUSED = 1 << 6;
constexpr int ERROR_RESET_SEEN = 1 << 7;
constexpr int ERROR_CAPTURE = 1 << 8;
constexpr int ERROR_MEMTEST = 1 << 10;
constexpr int STATUS_CAPTURE_TRAINED = 1 << 7;
constexpr int STATUS_MEMTEST_RUNNING = 1 << 15;

constexpr int TEST_DONE = 1 << 0;
constexpr int TEST_PASS = 1 << 1;
constexpr int TEST_RUNNING = 1 << 2;
constexpr int TEST_TRAINING_FAILED = 1 << 3;
constexpr int FAILURE_RECORDED = 1 << 15;

constexpr int SNAPSHOT_TRAINED = 1 << 0;
constexpr int SNAPSHOT_TRAINING = 1 << 1;

constexpr Time FS_PER_MILLISECOND = 1000 * FS_PER_US;

void set_sck(Sim& sim, double hz) { sim.spi.half_period_fs = 0.5 * FS_PER_S / hz; }

int read_one(Sim& sim, int address) { return sim.spi_read(address, 1)[0]; }

// MEMTEST_CONTROL to MEMTEST_FAIL_COLUMN and the capture marks. 0x0057 is
// not in the map, so the marks are read in two parts.
struct Report {
    uint16_t control = 0;
    uint16_t status = 0;
    std::array<uint16_t, 6> dq{};
    uint16_t address = 0;
    uint16_t fail_row = 0;
    uint16_t fail_column = 0;
    uint16_t lane_fail = 0;
    std::array<uint16_t, 6> bit_fail{};

    // the first words of MEMTEST_CONTROL onwards; the rest keep their values
    void take(const std::vector<uint16_t>& words) {
        std::array<uint16_t*, MEMTEST_REGISTERS> fields = {&control, &status, &dq[0], &dq[1], &dq[2], &dq[3],
                                                           &dq[4], &dq[5], &address, &fail_row, &fail_column};
        for (size_t index = 0; index < words.size() && index < fields.size(); index++)
            *fields[index] = words[index];
    }

    std::array<uint16_t, MEMTEST_REGISTERS> words() const {
        return {control, status, dq[0], dq[1], dq[2], dq[3], dq[4], dq[5], address, fail_row, fail_column};
    }
};

Report read_report(Sim& sim) {
    Report report;
    report.take(sim.spi_read(REG_MEMTEST_CONTROL, MEMTEST_REGISTERS));
    report.lane_fail = uint16_t(read_one(sim, REG_CAPTURE_LANE_FAIL));
    auto bits = sim.spi_read(REG_CAPTURE_BIT_FAIL0, 6);
    for (int device = 0; device < 6; device++)
        report.bit_fail[device] = bits[device];
    return report;
}

std::string describe(const Report& report, bool marks = true) {
    std::string text = "MEMTEST_CONTROL 0x" + Sim::hex(report.control) + ", MEMTEST_STATUS 0x" + Sim::hex(report.status) +
                       ", MEMTEST_DQ0-5";
    for (uint16_t word : report.dq)
        text += " " + Sim::hex(word);
    text += ", MEMTEST_ADDRESS 0x" + Sim::hex(report.address) + ", MEMTEST_FAIL_ROW 0x" + Sim::hex(report.fail_row) +
            ", MEMTEST_FAIL_COLUMN 0x" + Sim::hex(report.fail_column);
    if (!marks)
        return text;
    text += "; CAPTURE_LANE_FAIL 0x" + Sim::hex(report.lane_fail) + ", CAPTURE_BIT_FAIL0-5";
    for (uint16_t word : report.bit_fail)
        text += " " + Sim::hex(word);
    return text;
}

void compare_word(Sim& sim, const std::string& what, const std::string& name, uint16_t got, uint16_t want) {
    if (got != want)
        sim.fail(what + ": " + name + " reads 0x" + Sim::hex(got) + ", expected 0x" + Sim::hex(want));
}

// the memory test registers alone, or with the capture marks
void expect_memtest(Sim& sim, const Report& got, const Report& want, const std::string& what) {
    compare_word(sim, what, "MEMTEST_CONTROL", got.control, want.control);
    compare_word(sim, what, "MEMTEST_STATUS", got.status, want.status);
    for (int device = 0; device < 6; device++)
        compare_word(sim, what, "MEMTEST_DQ" + std::to_string(device), got.dq[device], want.dq[device]);
    compare_word(sim, what, "MEMTEST_ADDRESS", got.address, want.address);
    compare_word(sim, what, "MEMTEST_FAIL_ROW", got.fail_row, want.fail_row);
    compare_word(sim, what, "MEMTEST_FAIL_COLUMN", got.fail_column, want.fail_column);
}

void expect_report(Sim& sim, const Report& got, const Report& want, const std::string& what) {
    expect_memtest(sim, got, want, what);
    compare_word(sim, what, "CAPTURE_LANE_FAIL", got.lane_fail, want.lane_fail);
    for (int device = 0; device < 6; device++)
        compare_word(sim, what, "CAPTURE_BIT_FAIL" + std::to_string(device), got.bit_fail[device], want.bit_fail[device]);
}

// Scaler specification, section SDRAM memory test: a test that found
// nothing, and the start snapshot that a reset leaves standing
Report passed_report() {
    Report report;
    report.status = TEST_DONE | TEST_PASS;
    return report;
}

Report running_report() {
    Report report;
    report.control = 1;
    report.status = TEST_RUNNING;
    return report;
}

// One board fault of the SDRAM model, with the training result and the
// report that the specification's table of model faults gives for it. Every
// read of steps 1 and 3 is at bank 0, row 0, column 0, so that is the first
// failing read of every fault.
struct BoardFault {
    enum class Kind { none, stuck, short_pair, open_pin, absent };
    Kind kind = Kind::none;
    int bit = 0;
    int value = 0;
    int device = 0;
    int pin = 0;

    std::string name() const {
        static const char* pins[15] = {"A0", "A1", "A2", "A3", "A4", "A5", "A6", "A7",
                                       "A8", "A9", "A10", "A11", "A12", "BA0", "BA1"};
        switch (kind) {
        case Kind::stuck:
            return "DQ " + std::to_string(bit) + " stuck at " + std::to_string(value);
        case Kind::short_pair:
            return "DQ " + std::to_string(bit) + " and " + std::to_string(bit + 1) + " shorted";
        case Kind::open_pin:
            return std::string(pins[pin]) + " open at device " + std::to_string(device);
        case Kind::absent:
            return "device " + std::to_string(device) + " absent";
        default:
            return "no fault";
        }
    }

    bool training_fails() const { return kind == Kind::stuck || kind == Kind::short_pair || kind == Kind::absent; }

    void apply(Sim& sim) const {
        sim.top->fault_stuck_enable = kind == Kind::stuck;
        sim.top->fault_stuck_bit = bit;
        sim.top->fault_stuck_value = value;
        sim.top->fault_short_enable = kind == Kind::short_pair;
        sim.top->fault_short_bit = bit;
        sim.top->fault_open_enable = kind == Kind::open_pin;
        sim.top->fault_open_device = device;
        sim.top->fault_open_pin = pin;
        sim.top->fault_absent_enable = kind == Kind::absent;
        sim.top->fault_absent_device = device;
    }

    Report expected() const {
        Report report;
        report.status = TEST_DONE;
        report.fail_column = FAILURE_RECORDED;
        switch (kind) {
        case Kind::stuck:
            report.dq[bit / 16] = uint16_t(1 << (bit % 16));
            report.lane_fail = uint16_t(1 << (bit / 8));
            report.bit_fail[bit / 16] = uint16_t(1 << (bit % 16));
            break;
        case Kind::short_pair:
            report.dq[bit / 16] = uint16_t(3 << (bit % 16));
            report.lane_fail = uint16_t((1 << (bit / 8)) | (1 << ((bit + 1) / 8)));
            report.bit_fail[bit / 16] = uint16_t(3 << (bit % 16));
            break;
        case Kind::open_pin:
            report.address = uint16_t(1 << pin);
            break;
        case Kind::absent:
            report.dq[device] = 0xFFFF;
            report.lane_fail = uint16_t(3 << (2 * device));
            report.bit_fail[device] = 0xFFFF;
            break;
        default:
            return passed_report();
        }
        if (training_fails())
            report.status |= TEST_TRAINING_FAILED;
        return report;
    }
};

// Events seen at core_clk edges: the interrupt line with ERROR bit 10 alone
// enabled, mem_ready, output frame starts, capture snapshots, the host
// port's accesses and the release edges of the core and mem resets. An
// access or a release belongs to the edge at which it is first seen.
struct Watch {
    Sim* simulation = nullptr;
    int last_clock = 0;
    int last_irq = 1;
    int last_ready = 0;
    int last_core_reset = 1;
    int last_mem_reset = 1;
    int last_snapshots = 0;
    std::vector<Time> irq_falls;
    std::vector<Time> ready_rises;
    std::vector<Time> frame_starts;
    std::vector<Time> edges;
    long long edge_index = 0;
    std::vector<Time> accesses;
    std::vector<Time> core_releases;
    std::vector<Time> mem_releases;

    struct Snapshot {
        Time at;
        int status;
    };
    std::vector<Snapshot> snapshots;

    // memory test windows: from the fall of mem_ready that a request caused
    bool test_armed = false;
    Time test_closed_at = NEVER;

    void attach(Sim& sim) {
        simulation = &sim;
        sim.on_step_hook = [this] { step(); };
    }

    void step() {
        Sim& sim = *simulation;
        int clock = sim.top->probe_core_clk;
        if (clock && !last_clock)
            edge();
        last_clock = clock;
    }

    void edge() {
        Sim& sim = *simulation;
        Time now = sim.now;
        edge_index++;
        edges.push_back(now);
        if (edges.size() > 64)
            edges.erase(edges.begin(), edges.begin() + 32);
        int irq = sim.top->irq_n;
        if (!irq && last_irq)
            irq_falls.push_back(now);
        last_irq = irq;

        int ready = sim.top->probe_mem_ready;
        if (!ready && last_ready) {
            if (test_armed && !sim.top->probe_mem_rst && !sim.top->probe_core_rst) {
                // the ports close as in a frame-store flush
                test_armed = false;
                test_closed_at = now;
                sim.source.cut_by_reset();
                sim.open_settling("memory test");
                sim.open_disturbed("memory test", 2);
            }
        }
        if (ready && !last_ready) {
            ready_rises.push_back(now);
            sim.close_disturbed(2 * sim.panel_frame());
        }
        last_ready = ready;

        if (sim.top->probe_output_frame_start)
            frame_starts.push_back(now);
        int count = sim.top->capture_snapshots;
        if (count != last_snapshots)
            snapshots.push_back({now, int(sim.top->snapshot_status)});
        last_snapshots = count;

        int core_reset = sim.top->probe_core_rst;
        int mem_reset = sim.top->probe_mem_rst;
        if (!core_reset && last_core_reset)
            core_releases.push_back(now);
        if (!mem_reset && last_mem_reset)
            mem_releases.push_back(now);
        last_core_reset = core_reset;
        last_mem_reset = mem_reset;
        if (sim.top->probe_host_write || sim.top->probe_host_read)
            accesses.push_back(now);
    }

    int count_between(const std::vector<Time>& times, Time from, Time to) const {
        int count = 0;
        for (Time at : times)
            if (at >= from && at < to)
                count++;
        return count;
    }

    Time first_after(const std::vector<Time>& times, Time from) const {
        for (Time at : times)
            if (at >= from)
                return at;
        return NEVER;
    }

    Time access_after(Time from) const {
        return first_after(accesses, from);
    }

    Time core_period() const {
        if (edges.size() < 9)
            return Time(FS_PER_S / 75e6);
        return (edges.back() - edges[edges.size() - 9]) / 8;
    }

    // first snapshot after from with the training bit set or clear
    int snapshot_after(Time from, bool training) const {
        for (size_t index = 0; index < snapshots.size(); index++)
            if (snapshots[index].at >= from && bool(snapshots[index].status & SNAPSHOT_TRAINING) == training)
                return int(index);
        return -1;
    }
};

// the link running and the receiver taking frames, without a source
bool power_up(Sim& sim) {
    Time link_wait = panel_geometry().full ? 40000 * FS_PER_US : 400 * FS_PER_US;
    if (!sim.run_until([&] { return sim.rx.words_decoded > 100; }, link_wait, "the panel link to start"))
        return false;
    sim.rx.clock_required = true;
    return true;
}

// the source running from power-up, as Sim::start sets it up, without
// waiting for a frame on the panel
bool start_source(Sim& sim, int mode) {
    sim.source.images.clear();
    sim.source.stamps.clear();
    for (const auto& entry : sim.model_of_mode) {
        sim.source.images[entry.first] = entry.second->sources;
        if (entry.second->stamp.frames)
            sim.source.stamps[entry.first] = &entry.second->stamp;
        else
            sim.fail("the model output of mode " + std::to_string(entry.first) + " has no frame numbers (stamp.txt)");
    }
    if (!sim.failures.empty())
        return false;
    sim.source.setup(mode, mode_timing(mode).clock_hz, 40, 30, 0.9e-3);
    sim.source.clock.start(sim.source_start);
    sim.top->src_de = sim.source.de;
    sim.top->src_hs = sim.source.hs;
    sim.top->src_vs = sim.source.vs;
    sim.top->src_data = sim.source.data;
    sim.top->eval();
    return power_up(sim);
}

void enable_test_interrupt(Sim& sim) {
    sim.spi_write(REG_ERROR, {0xFFFF});
    sim.spi_write(REG_IRQ_ENABLE, {uint16_t(ERROR_MEMTEST)});
}

// request and wait until MEMTEST_CONTROL bit 0 clears, which the end
// snapshot does in the cycle in which it sets ERROR bit 10
struct TestRun {
    Time requested = NEVER;
    Time ended = NEVER;
    bool running_seen = false;
    bool status_running_seen = false;
};

// the request counts from the start of its write, since the test may start
// before the transaction has ended
void request_test(Sim& sim, Watch& watch, TestRun& run) {
    watch.test_armed = true;
    run.requested = sim.now;
    sim.spi_write(REG_MEMTEST_CONTROL, {1});
}

bool wait_test_end(Sim& sim, TestRun& run, Time timeout, const std::string& what) {
    Time limit = sim.now + timeout;
    while (sim.now < limit && sim.failures.size() < 50) {
        auto words = sim.spi_read(REG_MEMTEST_CONTROL, 2);
        uint16_t status = uint16_t(read_one(sim, REG_STATUS));
        if (words[1] & TEST_RUNNING)
            run.running_seen = true;
        if (status & STATUS_MEMTEST_RUNNING)
            run.status_running_seen = true;
        if (!(words[0] & 1)) {
            run.ended = sim.now;
            return true;
        }
    }
    sim.fail("MEMTEST_CONTROL bit 0 did not clear within " + Sim::format_us(timeout) + " of " + what);
    return false;
}

// ERROR bit 10 raised exactly once since from, by the interrupt line
void expect_one_event(Sim& sim, const Watch& watch, Time from, const std::string& what) {
    int falls = watch.count_between(watch.irq_falls, from, NEVER);
    sim.note(what + ": IRQ_N fell " + std::to_string(falls) + " times with ERROR bit 10 alone enabled");
    if (falls != 1)
        sim.fail(what + ": IRQ_N fell " + std::to_string(falls) + " times with ERROR bit 10 alone enabled, expected once");
    if (sim.top->irq_n)
        sim.fail(what + ": IRQ_N is high, ERROR bit 10 must stay set until the host clears it");
}

// the checks of finish_checks that need no source frame
void board_checks(Sim& sim) {
    if (sim.top->sdram_errors)
        sim.fail("sdram model: " + std::to_string(sim.top->sdram_errors) + " timing errors (checks fired 0x" +
                 Sim::hex(sim.top->sdram_fired) + ")");
    if (sim.top->capture_in_flight_errors)
        sim.fail("a read capture setting changed with read data in flight " + std::to_string(sim.top->capture_in_flight_errors) +
                 " times");
    if (sim.top->capture_pll_errors)
        sim.fail("PLL phase step rules broken " + std::to_string(sim.top->capture_pll_errors) + " times");
    if (sim.top->start_errors)
        sim.fail("serializer start sequence broken " + std::to_string(sim.top->start_errors) + " times");
    if (sim.rx.clock_glitches)
        sim.fail("panel link clock glitched " + std::to_string(sim.rx.clock_glitches) + " times");
    for (const auto& text : sim.rx.errors)
        sim.fail("receiver: " + text);
    if (sim.frames_compared < 4 || sim.frames_black != sim.frames_compared)
        sim.fail("panel not black with the link running: " + std::to_string(sim.frames_compared) + " frames compared, " +
                 std::to_string(sim.frames_black) + " black");
}

// The end snapshot reaches core_clk through a toggle synchronizer and
// IRQ_N one register later, while capture snapshots are counted in
// mem_clk, so the training after the test may be seen starting up to this
// long before ERROR bit 10.
constexpr int END_SNAPSHOT_CYCLES = 8;

// U4: from the test start to the training after it no tracking run ends and
// no training starts
void expect_disarmed(Sim& sim, const Watch& watch, Time closed, Time ended, const std::string& what) {
    int start = watch.snapshot_after(closed, true);
    if (start < 0) {
        sim.fail(what + ": no training started after the test");
        return;
    }
    Time training_at = watch.snapshots[size_t(start)].at;
    if (training_at + END_SNAPSHOT_CYCLES * watch.core_period() < ended)
        sim.fail(what + ": a training started at " + Sim::format_us(training_at) + ", before the end snapshot of the test at " +
                 Sim::format_us(ended));
    int tracking = 0;
    for (const auto& snapshot : watch.snapshots)
        if (snapshot.at >= closed && snapshot.at < training_at)
            tracking++;
    int frames = watch.count_between(watch.frame_starts, closed, training_at);
    sim.note(what + ": " + std::to_string(frames) + " output frame starts from the test start to the training after it at " +
             Sim::format_us(training_at) + ", " + std::to_string(tracking) + " capture snapshots between");
    if (tracking)
        sim.fail(what + ": " + std::to_string(tracking) + " capture snapshots (tracking or training) between the test start and the "
                 "training after the test");
}

// 1: a fault-free board with a source on display. The request is placed so
// that the test closes the ports shortly before an output frame start, whose
// tracking run (a few microseconds after it in normal operation) would then
// fall inside the test (U4).
void case_pass(Sim& sim) {
    Watch watch;
    watch.attach(sim);
    drift_clocks(sim);
    if (!sim.start(1, 40, 30))
        return;
    if (!sim.wait_new_frames(3, "steady display"))
        return;
    enable_test_interrupt(sim);
    Report idle = read_report(sim);
    expect_report(sim, idle, Report(), "before any test");
    int trainings_before = read_one(sim, REG_CAPTURE_TRAININGS);

    // The word is taken at the last of its 32 bits, and the ports closed
    // about 2.6 us later in a trial run; the aim is 1.5 us before the start.
    Time write_length = Time(63) * Time(sim.spi.half_period_fs);
    if (!sim.run_until([&] { return !watch.frame_starts.empty(); }, 2 * sim.panel_frame(), "an output frame start"))
        return;
    Time next_start = watch.frame_starts.back() + sim.panel_frame();
    Time target = next_start - 4100 * FS_PER_NS - write_length;
    while (target < sim.now)
        target += sim.panel_frame();
    sim.run_for(target - sim.now);

    TestRun run;
    request_test(sim, watch, run);
    int control = read_one(sim, REG_MEMTEST_CONTROL);
    if (control != 1)
        sim.fail("MEMTEST_CONTROL reads 0x" + Sim::hex(control) + " after the request, expected 1 until the test has ended");
    if (!wait_test_end(sim, run, 2 * FS_PER_MILLISECOND, "the request"))
        return;
    Time closed = watch.test_closed_at;
    if (closed == NEVER) {
        sim.fail("mem_ready did not fall for the memory test");
        return;
    }
    Time ended = watch.first_after(watch.irq_falls, run.requested);
    sim.note("request written at " + Sim::format_us(run.requested) + ", mem_ready fell " + Sim::format_us(closed - run.requested) +
             " later, ERROR bit 10 " + (ended == NEVER ? std::string("never") : Sim::format_us(ended - closed) + " after that"));
    sim.note(std::string("MEMTEST_STATUS bit 2 ") + (run.running_seen ? "seen" : "not seen") + " and STATUS bit 15 " +
             (run.status_running_seen ? "seen" : "not seen") + " while polling");

    Report report = read_report(sim);
    sim.note(describe(report));
    expect_report(sim, report, passed_report(), "fault-free board");
    int error = read_one(sim, REG_ERROR);
    if (!(error & ERROR_MEMTEST))
        sim.fail("ERROR 0x" + Sim::hex(error) + " after the test, bit 10 expected set");
    if (error & (ERROR_CAPTURE | ERROR_REFUSED))
        sim.fail("ERROR 0x" + Sim::hex(error) + " after the test on a fault-free board, bits 6 and 8 expected clear");

    // the training after the test, then frames again
    if (!sim.run_until([&] { return watch.count_between(watch.ready_rises, closed, NEVER) > 0; }, 1000 * FS_PER_US,
                       "mem_ready after the test"))
        return;
    Time ready_at = watch.first_after(watch.ready_rises, closed);
    sim.note("mem_ready low for " + Sim::format_us(ready_at - closed) + " over " +
             std::to_string(watch.count_between(watch.frame_starts, closed, ready_at)) + " output frame starts");
    if (!sim.wait_new_frames(3, "display after the test"))
        return;
    sim.run_for(2 * sim.panel_frame());
    sim.finish_checks();
    expect_first_frame_after(sim, ready_at, "memory test");
    expect_disarmed(sim, watch, closed, ended, "fault-free test");

    // tracking armed during the test: the last output frame start before
    // the training after the test had no tracking run before the ports closed
    int start_index = watch.snapshot_after(closed, true);
    Time training_at = start_index < 0 ? NEVER : watch.snapshots[size_t(start_index)].at;
    Time armed_at = NEVER;
    for (Time at : watch.frame_starts)
        if (at < training_at)
            armed_at = at;
    int runs = 0;
    for (const auto& snapshot : watch.snapshots)
        if (armed_at != NEVER && snapshot.at >= armed_at && snapshot.at < closed)
            runs++;
    // the tracking run of the frame before, for the distance from its start
    Time previous_start = NEVER, previous_run = NEVER;
    for (Time at : watch.frame_starts)
        if (armed_at != NEVER && at < armed_at)
            previous_start = at;
    for (const auto& snapshot : watch.snapshots)
        if (previous_start != NEVER && previous_run == NEVER && snapshot.at >= previous_start && snapshot.at < armed_at)
            previous_run = snapshot.at;
    std::string relation = armed_at == NEVER ? std::string("no output frame start")
                           : armed_at < closed ? "output frame start " + Sim::format_us(closed - armed_at) + " before"
                                               : "output frame start " + Sim::format_us(armed_at - closed) + " after";
    sim.note(relation + " the test closed the ports, " + std::to_string(runs) + " capture snapshots from it to the closing; "
             "in the frame before, the tracking run ended " +
             (previous_run == NEVER ? std::string("never") : Sim::format_us(previous_run - previous_start)) +
             " after the output frame start");
    if (armed_at == NEVER || runs)
        sim.fail("the test did not start with a tracking run armed, so the case does not show tracking disarmed");

    int trainings_after = read_one(sim, REG_CAPTURE_TRAININGS);
    if (uint16_t(trainings_after - trainings_before) != 1)
        sim.fail("CAPTURE_TRAININGS went from " + std::to_string(trainings_before) + " to " + std::to_string(trainings_after) +
                 " over the test, expected one training after it");
    uint16_t status = uint16_t(read_one(sim, REG_STATUS));
    if (!(status & STATUS_CAPTURE_TRAINED) || (status & STATUS_MEMTEST_RUNNING))
        sim.fail("STATUS 0x" + Sim::hex(status) + " after the test, bit 7 expected set and bit 15 clear");
    error = read_one(sim, REG_ERROR);
    sim.note("ERROR 0x" + Sim::hex(error) + " at the end");
    if (!(error & ERROR_DISCARDED))
        sim.fail("ERROR 0x" + Sim::hex(error) + ": the frame being written at the test start was not reported discarded (bit 5)");
    if (error & 0x6)
        sim.fail("ERROR 0x" + Sim::hex(error) + ": an overflow bit is set");
    expect_one_event(sim, watch, run.requested, "fault-free test");
    report = read_report(sim);
    expect_report(sim, report, passed_report(), "report after the training that followed the test");
}

// 2: one board fault from power-up, no source. The test is requested once
// the first training has ended, and then retries or idles until it is taken.
void case_fault(Sim& sim, const BoardFault& fault) {
    Watch watch;
    watch.attach(sim);
    fault.apply(sim);
    if (!power_up(sim))
        return;
    enable_test_interrupt(sim);
    sim.note("board fault: " + fault.name());

    // first training, ended by ERROR bit 8 or by CAPTURE_STATUS bit 0; the
    // marks of a failed training reach the host copy with the next snapshot
    uint16_t error = 0, capture = 0;
    Time limit = sim.now + 2 * FS_PER_MILLISECOND;
    while (sim.now < limit && !(error & ERROR_CAPTURE) && !(capture & 1)) {
        error = uint16_t(read_one(sim, REG_ERROR));
        capture = uint16_t(read_one(sim, REG_CAPTURE_STATUS));
    }
    if (!(error & ERROR_CAPTURE) && !(capture & 1)) {
        sim.fail("the first training neither passed nor failed within 2 ms");
        return;
    }
    sim.run_for(20 * FS_PER_US);
    error = uint16_t(read_one(sim, REG_ERROR));
    capture = uint16_t(read_one(sim, REG_CAPTURE_STATUS));
    sim.note("after the first training: ERROR 0x" + Sim::hex(error) + ", CAPTURE_STATUS 0x" + Sim::hex(capture));
    if (fault.training_fails() != bool(error & ERROR_CAPTURE))
        sim.fail("ERROR bit 8 is " + std::string(error & ERROR_CAPTURE ? "set" : "clear") + " after the first training, the "
                 "specification has the training " + (fault.training_fails() ? "fail" : "pass") + " with " + fault.name());
    if (fault.training_fails() == bool(capture & 1))
        sim.fail("CAPTURE_STATUS 0x" + Sim::hex(capture) + " after the first training with " + fault.name());
    Report before = read_report(sim);
    Report want = fault.expected();
    Report marks = Report();
    marks.lane_fail = want.lane_fail;
    marks.bit_fail = want.bit_fail;
    expect_report(sim, before, marks, "after the first training");

    sim.spi_write(REG_ERROR, {uint16_t(ERROR_CAPTURE)});
    TestRun run;
    request_test(sim, watch, run);
    if (!wait_test_end(sim, run, 2 * FS_PER_MILLISECOND, "the request"))
        return;
    Report report = read_report(sim);
    sim.note(describe(report));
    expect_report(sim, report, want, fault.name());
    error = uint16_t(read_one(sim, REG_ERROR));
    sim.note("ERROR 0x" + Sim::hex(error) + " at the end snapshot");
    if (!(error & ERROR_MEMTEST))
        sim.fail("ERROR 0x" + Sim::hex(error) + " after the test, bit 10 expected set");
    if (error & ERROR_REFUSED)
        sim.fail("ERROR 0x" + Sim::hex(error) + " after the test, bit 6 expected clear");
    if (fault.training_fails() != bool(error & ERROR_CAPTURE))
        sim.fail("ERROR 0x" + Sim::hex(error) + ": bit 8 does not say that the training before the test " +
                 (fault.training_fails() ? "failed" : "passed"));

    // the training after the test: passes and opens the ports, or fails and retries
    sim.spi_write(REG_ERROR, {uint16_t(ERROR_CAPTURE)});
    Time ended = watch.first_after(watch.irq_falls, run.requested);
    sim.run_for(600 * FS_PER_US);
    error = uint16_t(read_one(sim, REG_ERROR));
    uint16_t status = uint16_t(read_one(sim, REG_STATUS));
    int trainings = 0;
    for (const auto& snapshot : watch.snapshots)
        if (ended != NEVER && snapshot.at + END_SNAPSHOT_CYCLES * watch.core_period() >= ended &&
            (snapshot.status & SNAPSHOT_TRAINING))
            trainings++;
    sim.note("600 us after the test: ERROR 0x" + Sim::hex(error) + ", STATUS 0x" + Sim::hex(status) + ", " +
             std::to_string(trainings) + " trainings started since its end snapshot");
    if (trainings < 1)
        sim.fail("no training started after the test with " + fault.name());
    if (fault.training_fails()) {
        if (!(error & ERROR_CAPTURE) || (status & STATUS_CAPTURE_TRAINED) || sim.top->probe_mem_ready)
            sim.fail("the training after the test did not fail with " + fault.name() + " (ERROR 0x" + Sim::hex(error) +
                     ", STATUS 0x" + Sim::hex(status) + ")");
        if (trainings < 2)
            sim.fail("the training did not retry after the test with " + fault.name());
    } else if ((error & ERROR_CAPTURE) || !(status & STATUS_CAPTURE_TRAINED) || !sim.top->probe_mem_ready) {
        sim.fail("the training after the test did not pass with " + fault.name() + " (ERROR 0x" + Sim::hex(error) + ", STATUS 0x" +
                 Sim::hex(status) + ")");
    }
    Report after = read_report(sim);
    expect_report(sim, after, want, "report after the training that followed the test");
    expect_one_event(sim, watch, run.requested, fault.name());

    // the black check wants four panel frames, which take longer than the test at production size
    if (!sim.run_until([&] { return sim.frames_compared >= 4; }, 6 * sim.panel_frame(), "four panel frames"))
        return;
    board_checks(sim);
}

// The access of one SPI transaction placed on the first core_clk cycle
// after a core or mem reset ends. The reset is held through a forced soft
// reset request, and released so that its release edge falls on the cycle
// in which the port takes the word (write) or fetches the first word
// (read), found by shifting the release half a cycle at a time.
struct Placement {
    int domain = 1;
    Time spi_latency = 0;
    Time reset_latency = 0;
    double shift = 0.0;
    int residue = 0;
    bool calibrated = false;
};

void hold(Sim& sim, int domain, int level) {
    if (domain == 1)
        sim.top->core_reset_hold = level;
    else
        sim.top->mem_reset_hold = level;
}

bool in_reset(Sim& sim, int domain) { return domain == 1 ? sim.top->probe_core_rst : sim.top->probe_mem_rst; }

const std::vector<Time>& releases(const Watch& watch, int domain) {
    return domain == 1 ? watch.core_releases : watch.mem_releases;
}

// core_clk and mem_clk come from one VCO and repeat their relative phase
// every three core_clk cycles, so a transaction that starts at an edge of
// one residue class meets both clocks the same way on every attempt
bool align(Sim& sim, Watch& watch, int residue = 0) {
    long long from = watch.edge_index;
    return sim.run_until([&] { return watch.edge_index > from && watch.edge_index % 3 == residue && watch.edges.back() == sim.now; },
                         FS_PER_US, "a core_clk edge");
}

bool calibrate(Sim& sim, Watch& watch, Placement& placement) {
    Time half = Time(sim.spi.half_period_fs);
    if (!align(sim, watch))
        return false;
    Time started = sim.now;
    sim.spi_write(REG_IRQ_ENABLE, {uint16_t(ERROR_MEMTEST)});
    Time access = watch.access_after(started);
    if (access == NEVER) {
        sim.fail("no spi access seen at the port");
        return false;
    }
    placement.spi_latency = access - (started + 63 * half);
    if (access < started + 63 * half) {
        sim.fail("spi access seen before the last bit of its word");
        return false;
    }

    if (placement.domain == 2)
        sim.top->sdram_reinit_arm = 1;
    hold(sim, placement.domain, 1);
    if (!sim.run_until([&] { return in_reset(sim, placement.domain); }, 2 * FS_PER_US, "the held reset"))
        return false;
    sim.run_for(FS_PER_US);
    if (!align(sim, watch))
        return false;
    Time released = sim.now;
    size_t count = releases(watch, placement.domain).size();
    hold(sim, placement.domain, 0);
    if (!sim.run_until([&] { return releases(watch, placement.domain).size() > count; }, 5 * FS_PER_US, "the reset release"))
        return false;
    placement.reset_latency = releases(watch, placement.domain).back() - released;
    placement.calibrated = true;
    sim.note("spi word to port access " + Sim::format_us(placement.spi_latency) + ", hold end to the " +
             (placement.domain == 1 ? std::string("core") : std::string("mem")) + " reset release " +
             Sim::format_us(placement.reset_latency));
    return true;
}

struct PlacedAccess {
    bool hit = false;
    Time access = NEVER;
    Time release = NEVER;
    Time finished = NEVER;
    std::vector<uint16_t> words;
};

// one attempt with the reset already held
PlacedAccess place(Sim& sim, Watch& watch, const Placement& placement, bool write, uint16_t data, int read_words) {
    PlacedAccess result;
    Time half = Time(sim.spi.half_period_fs);
    if (!align(sim, watch, placement.residue))
        return result;
    Time begin = sim.now;
    int bits = write ? 32 : 16;
    int64_t edge = int64_t(begin + Time(2 * bits - 1) * half);
    Time release = Time(edge + int64_t(placement.spi_latency) - int64_t(placement.reset_latency) +
                        int64_t(placement.shift * double(watch.core_period())));
    size_t finished = sim.spi.finished.size();
    size_t count = releases(watch, placement.domain).size();
    if (write) {
        sim.spi_write_async(REG_MEMTEST_CONTROL, {data});
    } else {
        sim.spi.read(REG_MEMTEST_CONTROL, read_words);
        sim.spi.kick(sim.now);
    }
    sim.run_until([&] { return sim.now >= release; }, 20 * FS_PER_US, "the release point");
    hold(sim, placement.domain, 0);
    sim.run_until([&] { return sim.spi.finished.size() > finished && !sim.spi.busy(); }, 100 * FS_PER_US, "the access");
    result.access = watch.access_after(begin + Time(2 * bits - 2) * half);
    const auto& edges = releases(watch, placement.domain);
    if (edges.size() > count)
        result.release = edges[count];
    // mem_rst is not a core_clk signal, so its release is taken at the core
    // edge where it is first seen low, and the access must share that edge
    result.hit = result.access != NEVER && result.access == result.release;
    if (sim.spi.finished.size() > finished) {
        result.finished = sim.spi.finished.back().finished;
        if (!write)
            result.words = sim.spi.finished.back().result;
    }
    return result;
}

// Attempts until one access falls in the first cycle after the release.
// check judges every attempt, in reset or not; the expected outcome of a
// register access does not depend on it, since neither reset touches the
// host port. The release of a mem reset, seen at core_clk edges, moves by
// one or two cycles as the hold moves by one, so for some starts no shift
// meets the access, and the start then moves to the next residue class.
bool place_first_cycle(Sim& sim, Watch& watch, Placement& placement, bool write, uint16_t data, int read_words,
                       const std::function<void(const PlacedAccess&)>& check, const std::string& what,
                       const std::function<bool()>& keep_going = [] { return true; }) {
    static const double shifts[] = {0, -0.5, 0.5, -1, 1};
    double base_shift = placement.shift;
    int base_residue = placement.residue;
    for (int step = 0; step < 3; step++)
        for (double shift : shifts) {
            if (sim.failures.size() > 50 || !keep_going())
                break;
            if (placement.domain == 2)
                sim.top->sdram_reinit_arm = 1;
            hold(sim, placement.domain, 1);
            if (!sim.run_until([&] { return in_reset(sim, placement.domain); }, 2 * FS_PER_US, "the held reset"))
                return false;
            sim.run_for(FS_PER_US);
            placement.shift = base_shift + shift;
            placement.residue = (base_residue + step) % 3;
            PlacedAccess result = place(sim, watch, placement, write, data, read_words);
            check(result);
            if (result.hit) {
                sim.note(what + ": access at " + Sim::format_us(result.access) + ", the first core_clk cycle after the " +
                         (placement.domain == 1 ? std::string("core") : std::string("mem")) + " reset released at " +
                         Sim::format_us(result.release) + " (start residue " + std::to_string(placement.residue) + ", shift " +
                         std::to_string(placement.shift) + " cycles)");
                return true;
            }
            char text[200];
            std::snprintf(text, sizeof text, "%s: residue %d, shift %.1f cycles, access at %s, release at %s", what.c_str(),
                          placement.residue, placement.shift,
                          result.access == NEVER ? "none" : Sim::format_us(result.access).c_str(),
                          result.release == NEVER ? "none" : Sim::format_us(result.release).c_str());
            sim.note(text);
        }
    placement.shift = base_shift;
    placement.residue = base_residue;
    sim.fail(what + ": no access could be placed in the first cycle after the reset");
    return false;
}

// training start snapshots seen before the end snapshot, which the training
// after a test follows by less than END_SNAPSHOT_CYCLES
int trainings_between(const Watch& watch, Time from, Time ended) {
    int count = 0;
    for (const auto& snapshot : watch.snapshots)
        if (snapshot.at >= from && snapshot.at + END_SNAPSHOT_CYCLES * watch.core_period() < ended &&
            (snapshot.status & SNAPSHOT_TRAINING))
            count++;
    return count;
}

// 3: a core or mem reset in the middle of a test's accesses, with a
// MEMTEST_CONTROL write and then a read of the memory test registers each in
// the first core_clk cycle after a reset ends
void case_reset(Sim& sim, int domain) {
    Watch watch;
    watch.attach(sim);
    set_sck(sim, 6.5e6);
    drift_clocks(sim);
    if (!sim.start(1, 40, 30))
        return;
    if (!sim.wait_new_frames(2, "steady display"))
        return;
    enable_test_interrupt(sim);
    std::string name = domain == 1 ? "core" : "mem";

    // placement found on an idle board, registers at their reset values
    Placement placement;
    placement.domain = domain;
    if (!calibrate(sim, watch, placement))
        return;
    Report idle;
    auto idle_read = [&](const PlacedAccess& access) {
        Report got;
        got.take(access.words);
        expect_memtest(sim, got, idle, "read at " + Sim::format_us(access.access) + " before any test");
    };
    if (!place_first_cycle(sim, watch, placement, false, 0, MEMTEST_REGISTERS, idle_read, "idle read"))
        return;
    double read_shift = placement.shift;
    int read_residue = placement.residue;
    if (domain == 2) {
        sim.top->sdram_reinit_arm = 0;
        if (!sim.run_until([&] { return bool(sim.top->probe_mem_ready); }, 2 * FS_PER_MILLISECOND, "mem_ready after the idle resets"))
            return;
    }
    // the reset windows of the frame compare must have closed before the test
    if (!sim.wait_new_frames(2, "display after the idle resets"))
        return;
    sim.run_for(3 * sim.panel_frame());
    sim.spi_write(REG_ERROR, {0xFFFF});

    // The first reset comes 2 us after the ports closed, inside the test
    // accesses, with a second request written in the first cycle after it,
    // which bit 0 still reading 1 refuses. A core reset leaves the test
    // running, so its read takes two words and may meet the end snapshot.
    TestRun run;
    request_test(sim, watch, run);
    if (!sim.run_until([&] { return watch.test_closed_at != NEVER; }, 100 * FS_PER_US, "the test start"))
        return;
    Time closed = watch.test_closed_at;
    sim.run_for(2 * FS_PER_US);
    auto test_end = [&] { return watch.first_after(watch.irq_falls, run.requested); };
    if (test_end() != NEVER) {
        sim.fail("the test ended before the " + name + " reset");
        return;
    }
    Time reset_at = sim.now;
    size_t resets_before = sim.reset_assert_times[domain].size();
    auto refused_write = [&](const PlacedAccess& access) {
        int error = read_one(sim, REG_ERROR);
        if (test_end() == NEVER || test_end() > access.access) {
            if (!(error & ERROR_REFUSED))
                sim.fail("MEMTEST_CONTROL written at " + Sim::format_us(access.access) + " while the test was pending, after a " +
                         name + " reset: ERROR 0x" + Sim::hex(error) + ", bit 6 expected set");
        } else {
            sim.fail("a MEMTEST_CONTROL write attempt came after the end snapshot, so it requested a second test");
        }
        sim.spi_write(REG_ERROR, {uint16_t(ERROR_REFUSED)});
    };
    auto pending = [&] { return test_end() == NEVER; };
    bool written = place_first_cycle(sim, watch, placement, true, 1, 0, refused_write, "MEMTEST_CONTROL write while pending",
                                     pending);
    double write_shift = placement.shift;
    int write_residue = placement.residue;
    placement.shift = read_shift;
    placement.residue = read_residue;

    // Across the end snapshot each register reads its value from the start
    // or from the end snapshot, and one read of several registers may mix
    // the two (Scaler interface, Where requests meet).
    int read_words = MEMTEST_REGISTERS;
    auto running_read = [&](const PlacedAccess& access) {
        std::string what = "read of the memory test registers at " + Sim::format_us(access.access);
        Report running = running_report();
        Report passed = passed_report();
        Report got;
        got.take(access.words);
        // a core reset does not stop the test, so its end snapshot may come
        // before or during the read
        Time end = test_end();
        if (end != NEVER && end <= access.access) {
            expect_memtest(sim, got, passed, what + ", after the end snapshot");
        } else if (end != NEVER && end <= access.finished) {
            int from_end = 0;
            auto before = running.words();
            auto after = passed.words();
            for (size_t index = 0; index < access.words.size() && index < before.size(); index++) {
                uint16_t value = access.words[index];
                if (value != before[index] && value != after[index])
                    sim.fail(what + ", across the end snapshot: register " + std::to_string(index) + " from MEMTEST_CONTROL reads 0x" +
                             Sim::hex(value) + ", neither the start snapshot's 0x" + Sim::hex(before[index]) +
                             " nor the end snapshot's 0x" + Sim::hex(after[index]));
                else if (value != before[index])
                    from_end++;
            }
            sim.note(what + ", across the end snapshot: " + describe(got, false) + " (" + std::to_string(from_end) +
                     " registers from the end snapshot where the two differ)");
        } else {
            expect_memtest(sim, got, running, what + " after the " + name + " reset, test running");
        }
    };
    bool read_placed = place_first_cycle(sim, watch, placement, false, 0, read_words, running_read, "memory test registers read");
    placement.shift = write_shift;
    placement.residue = write_residue;
    size_t resets = sim.reset_assert_times[domain].size() - resets_before;
    sim.note(name + " reset at " + Sim::format_us(reset_at) + ", " + Sim::format_us(reset_at - closed) +
             " after the test closed the ports; " + std::to_string(resets) + " resets placed for the write and the read");
    if (domain == 2)
        sim.top->sdram_reinit_arm = 0;

    if (!wait_test_end(sim, run, 2 * FS_PER_MILLISECOND, "the request"))
        return;
    Report report = read_report(sim);
    sim.note(describe(report));
    expect_report(sim, report, passed_report(), "test across a " + name + " reset");
    expect_one_event(sim, watch, run.requested, "test across a " + name + " reset");
    int error = read_one(sim, REG_ERROR);
    if (domain == 1 && !(error & ERROR_RESET_SEEN))
        sim.fail("ERROR 0x" + Sim::hex(error) + " after core resets, bit 7 expected set");
    if (error & ERROR_CAPTURE)
        sim.fail("ERROR 0x" + Sim::hex(error) + ", bit 8 set on a fault-free board");

    // mem_ready only after the training that follows the test
    Time ended = test_end();
    if (!sim.run_until([&] { return watch.count_between(watch.ready_rises, ended, NEVER) > 0; }, 1000 * FS_PER_US,
                       "mem_ready after the test"))
        return;
    Time ready_at = watch.first_after(watch.ready_rises, closed);
    if (ready_at < ended)
        sim.fail("mem_ready rose at " + Sim::format_us(ready_at) + ", before the end of the test at " + Sim::format_us(ended));
    int trainings = trainings_between(watch, reset_at, ended);
    sim.note(std::to_string(trainings) + " trainings started between the reset and the end of the test, end snapshot at " +
             Sim::format_us(ended) + ", mem_ready at " + Sim::format_us(ready_at));
    if (domain == 1 && trainings)
        sim.fail("a training started during the test across a core reset");
    if (domain == 2 && !trainings)
        sim.fail("no training between the mem reset and the end of the test, which must run again after it");

    // a write in the first cycle after a reset with no test pending is a new request
    if (domain == 2 && written && read_placed) {
        if (!sim.wait_new_frames(2, "display after the test"))
            return;
        sim.run_for(3 * sim.panel_frame());
        sim.spi_write(REG_ERROR, {0xFFFF});
        Time second = sim.now;
        sim.top->sdram_reinit_arm = 1;
        hold(sim, 2, 1);
        if (!sim.run_until([&] { return in_reset(sim, 2); }, 2 * FS_PER_US, "the held reset"))
            return;
        sim.run_for(FS_PER_US);
        PlacedAccess access = place(sim, watch, placement, true, 1, 0);
        sim.top->sdram_reinit_arm = 0;
        sim.note(std::string("request written with the access at ") + Sim::format_us(access.access) + ", mem reset released at " +
                 Sim::format_us(access.release) + (access.hit ? ", the first cycle after it" : ", not the first cycle after it"));
        if (!access.hit)
            sim.fail("the MEMTEST_CONTROL write after an idle mem reset missed the first cycle after it");
        TestRun again;
        again.requested = second;
        if (read_one(sim, REG_ERROR) & ERROR_REFUSED)
            sim.fail("the MEMTEST_CONTROL write in the first cycle after a mem reset was refused");
        if (!wait_test_end(sim, again, 2 * FS_PER_MILLISECOND, "the request after the mem reset"))
            return;
        Report second_report = read_report(sim);
        expect_report(sim, second_report, passed_report(), "test requested in the first cycle after a mem reset");
        expect_one_event(sim, watch, second, "test requested in the first cycle after a mem reset");
        Time second_end = watch.first_after(watch.irq_falls, second);
        if (trainings_between(watch, access.release, second_end) < 1)
            sim.fail("no training between the mem reset and the test requested after it");
        if (!sim.run_until([&] { return watch.count_between(watch.ready_rises, second_end, NEVER) > 0; }, 1000 * FS_PER_US,
                           "mem_ready after the second test"))
            return;
        ready_at = watch.first_after(watch.ready_rises, second_end);
    }

    if (!sim.wait_new_frames(3, "display after the test"))
        return;
    sim.run_for(sim.panel_frame());
    sim.finish_checks();
    expect_first_frame_after(sim, ready_at, "memory test across a " + name + " reset");
    sim.check_error_register(ERROR_UNDERFLOW);
}

// 4: a second request while the first is pending is refused, and a request
// during the power-up training waits for its end
void case_twice(Sim& sim) {
    Watch watch;
    watch.attach(sim);
    drift_clocks(sim);
    if (!sim.start(1, 40, 30))
        return;
    if (!sim.wait_new_frames(2, "steady display"))
        return;
    enable_test_interrupt(sim);
    int trainings_before = read_one(sim, REG_CAPTURE_TRAININGS);

    TestRun run;
    request_test(sim, watch, run);
    sim.spi_write(REG_MEMTEST_CONTROL, {1});
    Time second = sim.now;
    bool first_pending = watch.first_after(watch.irq_falls, run.requested) == NEVER;
    int error = read_one(sim, REG_ERROR);
    sim.note("second request written " + Sim::format_us(second - run.requested) + " after the first, ERROR 0x" + Sim::hex(error));
    if (!first_pending)
        sim.fail("the first test ended before the second request, so the case shows nothing");
    if (!(error & ERROR_REFUSED))
        sim.fail("the second request while the first was pending was not refused: ERROR 0x" + Sim::hex(error));
    if (!wait_test_end(sim, run, 2 * FS_PER_MILLISECOND, "the first request"))
        return;
    Report report = read_report(sim);
    expect_report(sim, report, passed_report(), "test requested twice");
    if (!sim.run_until([&] { return watch.count_between(watch.ready_rises, run.ended, NEVER) > 0; }, 1000 * FS_PER_US,
                       "mem_ready after the test"))
        return;
    Time ready_at = watch.first_after(watch.ready_rises, run.requested);
    sim.run_for(400 * FS_PER_US);
    int trainings_after = read_one(sim, REG_CAPTURE_TRAININGS);
    if (uint16_t(trainings_after - trainings_before) != 1)
        sim.fail("CAPTURE_TRAININGS went from " + std::to_string(trainings_before) + " to " + std::to_string(trainings_after) +
                 ", expected the one training after a single test");
    expect_one_event(sim, watch, run.requested, "test requested twice");
    if (int(sim.spi_read(REG_MEMTEST_CONTROL, 1)[0]) != 0)
        sim.fail("MEMTEST_CONTROL reads 1 after the test, a refused request must leave nothing pending");
    if (!sim.wait_new_frames(2, "display after the test"))
        return;
    sim.finish_checks();
    expect_first_frame_after(sim, ready_at, "test requested twice");
    sim.check_error_register(ERROR_UNDERFLOW);
}

void case_in_training(Sim& sim) {
    Watch watch;
    watch.attach(sim);
    drift_clocks(sim);
    if (!start_source(sim, 1))
        return;
    enable_test_interrupt(sim);
    if (!sim.run_until([&] { return watch.snapshot_after(0, true) >= 0; }, 2 * FS_PER_MILLISECOND, "the power-up training"))
        return;
    Time training_start = watch.snapshots[size_t(watch.snapshot_after(0, true))].at;
    TestRun run;
    request_test(sim, watch, run);
    int training_end = watch.snapshot_after(training_start + 1, false);
    sim.note("request written " + Sim::format_us(run.requested - training_start) + " after the power-up training started");
    if (training_end >= 0 && watch.snapshots[size_t(training_end)].at < run.requested)
        sim.fail("the power-up training ended before the request was written");
    if (!wait_test_end(sim, run, 2 * FS_PER_MILLISECOND, "the request"))
        return;
    Report report = read_report(sim);
    sim.note(describe(report));
    expect_report(sim, report, passed_report(), "test requested during the power-up training");

    // the training runs to its end and hands over without capture_trained
    Time ended = watch.first_after(watch.irq_falls, run.requested);
    Time ready_first = watch.first_after(watch.ready_rises, 0);
    if (ready_first != NEVER && ready_first < ended)
        sim.fail("mem_ready rose at " + Sim::format_us(ready_first) + ", before the end of the test requested during training");
    for (const auto& snapshot : watch.snapshots)
        if (snapshot.at + END_SNAPSHOT_CYCLES * watch.core_period() < ended && (snapshot.status & SNAPSHOT_TRAINED))
            sim.fail("capture snapshot at " + Sim::format_us(snapshot.at) + " says trained before the test requested during "
                     "training had ended");
    int before_test = trainings_between(watch, 0, ended);
    if (before_test != 1)
        sim.fail(std::to_string(before_test) + " trainings started before the end of the test, expected the power-up one alone");
    int error = read_one(sim, REG_ERROR);
    if (error & (ERROR_CAPTURE | ERROR_REFUSED))
        sim.fail("ERROR 0x" + Sim::hex(error) + " after a test requested during training, bits 6 and 8 expected clear");
    if (!sim.run_until([&] { return watch.count_between(watch.ready_rises, ended, NEVER) > 0; }, 1000 * FS_PER_US,
                       "mem_ready after the test"))
        return;
    Time ready_at = watch.first_after(watch.ready_rises, ended);
    sim.note("test ended at " + Sim::format_us(ended) + ", mem_ready at " + Sim::format_us(ready_at));
    if (!sim.wait_new_frames(3, "display after the test"))
        return;
    sim.finish_checks();
    expect_first_frame_after(sim, ready_at, "test requested during training");
    expect_one_event(sim, watch, run.requested, "test requested during training");
    int trainings = read_one(sim, REG_CAPTURE_TRAININGS);
    if (trainings != 2)
        sim.fail("CAPTURE_TRAININGS reads " + std::to_string(trainings) + ", expected 2 (power-up and after the test)");
    sim.check_error_register(ERROR_UNDERFLOW);
}

BoardFault stuck(int bit, int value) {
    BoardFault fault;
    fault.kind = BoardFault::Kind::stuck;
    fault.bit = bit;
    fault.value = value;
    return fault;
}

BoardFault shorted(int bit) {
    BoardFault fault;
    fault.kind = BoardFault::Kind::short_pair;
    fault.bit = bit;
    return fault;
}

BoardFault open_pin(int device, int pin) {
    BoardFault fault;
    fault.kind = BoardFault::Kind::open_pin;
    fault.device = device;
    fault.pin = pin;
    return fault;
}

BoardFault absent(int device) {
    BoardFault fault;
    fault.kind = BoardFault::Kind::absent;
    fault.device = device;
    return fault;
}

// DQ 37 is bit 5 of device 2 (lane 4). DQ 55 and 56 are bits 7 and 8 of
// device 3, one on each side of the boundary between lanes 6 and 7. A12 is a
// row bit that frames never use; A2 is a column bit inside a burst, so the
// write of its address reaches column 0 only through beat 4 unless DQM masks
// it; BA1 is the bank pin.
RegisterCase memtest_pass("memtest_pass", case_pass);
RegisterCase memtest_stuck0("memtest_stuck0", [](Sim& sim) { case_fault(sim, stuck(37, 0)); });
RegisterCase memtest_stuck1("memtest_stuck1", [](Sim& sim) { case_fault(sim, stuck(37, 1)); });
RegisterCase memtest_short("memtest_short", [](Sim& sim) { case_fault(sim, shorted(55)); });
RegisterCase memtest_open_row("memtest_open_row", [](Sim& sim) { case_fault(sim, open_pin(2, 12)); });
RegisterCase memtest_open_column("memtest_open_column", [](Sim& sim) { case_fault(sim, open_pin(3, 2)); });
RegisterCase memtest_open_bank("memtest_open_bank", [](Sim& sim) { case_fault(sim, open_pin(4, 14)); });
RegisterCase memtest_absent("memtest_absent", [](Sim& sim) { case_fault(sim, absent(1)); });
RegisterCase memtest_reset_core("memtest_reset_core", [](Sim& sim) { case_reset(sim, 1); });
RegisterCase memtest_reset_mem("memtest_reset_mem", [](Sim& sim) { case_reset(sim, 2); });
RegisterCase memtest_twice("memtest_twice", case_twice);
RegisterCase memtest_in_training("memtest_in_training", case_in_training);
RegisterFullCase full_memtest_pass("full_memtest_pass", case_pass);
RegisterFullCase full_memtest_fault("full_memtest_fault", [](Sim& sim) { case_fault(sim, stuck(37, 0)); });

}  // namespace
