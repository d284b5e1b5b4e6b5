#include "sim.h"

namespace {

using namespace tb;

constexpr Time FS_PER_MILLISECOND = 1000 * FS_PER_US;
constexpr int REG_CAPTURE_CONTROL = 0x0050;
constexpr int REG_CAPTURE_STATUS = 0x0051;
constexpr int REG_CAPTURE_TAP0 = 0x0060;
constexpr int REG_CAPTURE_WINDOW0 = 0x0070;
constexpr int LANES = 12;
constexpr int TAPS = 128;
constexpr int MINIMUM_WINDOW = 32;
constexpr int ERROR_CAPTURE = 1 << 8;
constexpr int STATUS_CAPTURE_TRAINED = 1 << 7;

// Round trips (forwarded clock path plus data flight) of device 0. The
// devices spread from 0.5 ns below to 0.6 ns above it, so the fast and slow
// cases put the extreme devices at the timing budget's corners (3.5 and
// 8.6 ns). The eye centre of device 0 falls 0.4 ns after a falling edge of
// mem_clk in the between case, in the 0.8 ns that neither edge reaches
// through the taps.
constexpr int ROUND_TRIP_FAST_PS = 4000;
constexpr int ROUND_TRIP_NOMINAL_PS = 6050;
constexpr int ROUND_TRIP_SLOW_PS = 8000;
constexpr int ROUND_TRIP_BETWEEN_PS = 7350;

// Lane eye in the SDRAM model, from the forwarded clock edge at the pins:
// round trip + tAC + input setup to one period later + round trip + tOH,
// less half the bit spread at each end. The device offsets are those of the
// testbench top.
constexpr double PERIOD_NS = 8.0;
constexpr double TAP_NS = 0.025;
constexpr double PHASE_STEP_NS = PERIOD_NS / 48.0;
constexpr double EYE_START_NS = 5.4 + 2.0 + 0.2;
constexpr double EYE_END_NS = PERIOD_NS + 2.7 - 0.2;
constexpr int DEVICE_SPREAD_PS[6] = {0, 350, -250, 600, -500, 150};
constexpr int DEVICE_SPREAD_MAX_PS = 600;

struct CaptureRegisters {
    uint16_t status = 0;
    uint16_t trainings = 0;
    uint16_t moves = 0;
    uint16_t phase_moves = 0;
    uint16_t tracks = 0;
    std::vector<uint16_t> taps;
    std::vector<uint16_t> windows;

    int phase() const { return status >> 8; }
    bool trained() const { return status & 1; }
    bool training() const { return status & 2; }
    bool fixed() const { return status & 4; }
    int latency() const { return (status >> 4) & 0xF; }
};

CaptureRegisters read_capture(Sim& sim) {
    CaptureRegisters registers;
    auto words = sim.spi_read(REG_CAPTURE_STATUS, 5);
    registers.status = words[0];
    registers.trainings = words[1];
    registers.moves = words[2];
    registers.phase_moves = words[3];
    registers.tracks = words[4];
    registers.taps = sim.spi_read(REG_CAPTURE_TAP0, LANES);
    registers.windows = sim.spi_read(REG_CAPTURE_WINDOW0, LANES);
    return registers;
}

std::string describe(const CaptureRegisters& registers) {
    std::string text = "CAPTURE_STATUS 0x" + Sim::hex(registers.status) + " (phase " + std::to_string(registers.phase()) +
                       ", latency " + std::to_string(registers.latency()) + "), trainings " +
                       std::to_string(registers.trainings) + ", moves " + std::to_string(registers.moves) +
                       ", phase moves " + std::to_string(registers.phase_moves) + ", tracks " +
                       std::to_string(registers.tracks) + "; taps";
    for (uint16_t tap : registers.taps)
        text += " " + std::to_string(tap);
    text += "; windows";
    for (uint16_t window : registers.windows)
        text += " " + std::to_string(window);
    return text;
}

int model_taps(Sim& sim, int lane) {
    uint32_t word = lane < 4 ? sim.top->capture_taps_low : lane < 8 ? sim.top->capture_taps_middle : sim.top->capture_taps_high;
    return int((word >> (8 * (lane % 4))) & 0xFF);
}

// round trip of a device now, drift included, in ns
double device_round_trip(Sim& sim, int device) {
    return 1e-3 * double(sim.top->sdram_round_trip_max_ps - DEVICE_SPREAD_MAX_PS + DEVICE_SPREAD_PS[device]);
}

// Distance of each lane's sampling point from the nearer end of its eye,
// from the phase of the PLL model and the taps of the delay models. The
// capture edge sits phase steps after a mem_clk rise, the forwarded clock
// leaves its pad 4 ns after it plus its output delay (36 taps in sdram_io),
// and the taps sample the pins earlier by their delay.
constexpr double CLOCK_OUTPUT_DELAY_NS = 36 * TAP_NS;

double lane_margin(Sim& sim, int lane) {
    double sample = sim.top->capture_phase_model * PHASE_STEP_NS - model_taps(sim, lane) * TAP_NS - PERIOD_NS / 2.0 -
                    CLOCK_OUTPUT_DELAY_NS - device_round_trip(sim, lane / 2);
    double centre = (EYE_START_NS + EYE_END_NS) / 2.0;
    double offset = std::fmod(sample - centre, PERIOD_NS);
    if (offset > PERIOD_NS / 2.0)
        offset -= PERIOD_NS;
    if (offset <= -PERIOD_NS / 2.0)
        offset += PERIOD_NS;
    return (EYE_END_NS - EYE_START_NS) / 2.0 - std::fabs(offset);
}

double smallest_margin(Sim& sim, int& worst_lane) {
    double smallest = 1e9;
    worst_lane = -1;
    for (int lane = 0; lane < LANES; lane++) {
        double margin = lane_margin(sim, lane);
        if (margin < smallest) {
            smallest = margin;
            worst_lane = lane;
        }
    }
    return smallest;
}

// The registers against the specification and against the models: trained,
// taps in range and equal to the delay cells, every window at least the
// minimum, the phase equal to that of the PLL, and every lane sampling
// inside its eye.
void check_trained(Sim& sim, const CaptureRegisters& registers, double margin_needed) {
    if (!registers.trained() || registers.training() || registers.fixed())
        sim.fail("capture not trained: " + describe(registers));
    if (registers.trainings < 1)
        sim.fail("CAPTURE_TRAININGS is 0 after training");
    if (registers.phase() > 47)
        sim.fail("capture phase " + std::to_string(registers.phase()) + " beyond 47");
    if (registers.phase() != sim.top->capture_phase_model)
        sim.fail("CAPTURE_STATUS gives phase " + std::to_string(registers.phase()) + ", the PLL output is at step " +
                 std::to_string(sim.top->capture_phase_model));
    for (int lane = 0; lane < LANES; lane++) {
        if (registers.taps[lane] >= TAPS)
            sim.fail("CAPTURE_TAP" + std::to_string(lane) + " is " + std::to_string(registers.taps[lane]));
        if (registers.taps[lane] != model_taps(sim, lane))
            sim.fail("CAPTURE_TAP" + std::to_string(lane) + " is " + std::to_string(registers.taps[lane]) +
                     ", the delay cells are at " + std::to_string(model_taps(sim, lane)));
        if (registers.windows[lane] < MINIMUM_WINDOW || registers.windows[lane] > TAPS)
            sim.fail("CAPTURE_WINDOW" + std::to_string(lane) + " is " + std::to_string(registers.windows[lane]) +
                     " taps, outside " + std::to_string(MINIMUM_WINDOW) + " to " + std::to_string(TAPS));
    }
    int worst = -1;
    double margin = smallest_margin(sim, worst);
    char text[160];
    std::snprintf(text, sizeof text, "smallest sampling margin %.3f ns (lane %d), round trips %.2f to %.2f ns", margin, worst,
                  device_round_trip(sim, 4), device_round_trip(sim, 3));
    sim.note(text);
    if (margin < margin_needed)
        sim.fail(std::string(text) + ", needed " + std::to_string(margin_needed) + " ns");
}

void check_error_clear(Sim& sim) {
    auto error = sim.spi_read(REG_ERROR, 1);
    if (error[0] & ERROR_CAPTURE)
        sim.fail("ERROR bit 8 (capture training failed) is set: 0x" + Sim::hex(error[0]));
}

// A trained capture at one round trip: frames bit-exact, registers
// consistent, and every lane sampling at least 0.3 ns inside its eye.
void case_round_trip(Sim& sim, int round_trip_ps) {
    sim.top->sdram_round_trip_ps = round_trip_ps;
    drift_clocks(sim);
    if (!sim.start(1, 40, 30))
        return;
    if (!sim.wait_new_frames(3, "steady display"))
        return;
    CaptureRegisters registers = read_capture(sim);
    sim.note(describe(registers));
    check_trained(sim, registers, 0.3);
    sim.run_for(2 * sim.panel_frame());
    sim.finish_checks();
    sim.check_error_register(0);
    check_error_clear(sim);
}

// A drift that carries the lane nearest an end of its tap range past that
// end. The first part drifts fast, by less than the smallest sampling
// margin, so that it is safe without tracking; the rest drifts below one tap
// per output frame, which tracking can follow, until a phase step is seen.
void case_drift(Sim& sim) {
    sim.top->sdram_round_trip_ps = ROUND_TRIP_NOMINAL_PS;
    drift_clocks(sim);
    if (!sim.start(1, 40, 30))
        return;
    if (!sim.wait_new_frames(2, "steady display"))
        return;
    CaptureRegisters before = read_capture(sim);
    sim.note("before the drift: " + describe(before));
    check_trained(sim, before, 0.3);

    // towards the nearer end: a shorter round trip needs more taps
    int highest = 0, lowest = TAPS;
    for (int lane = 0; lane < LANES; lane++) {
        highest = std::max(highest, model_taps(sim, lane));
        lowest = std::min(lowest, model_taps(sim, lane));
    }
    int sign = (TAPS - 1 - highest) < lowest ? -1 : 1;
    int worst = -1;
    double margin = smallest_margin(sim, worst);
    double fast_ns = std::max(0.0, margin - 0.35);
    double fast_rate_ps_per_ms = 2000.0;
    sim.top->sdram_drift_limit_ps = 3000;
    sim.top->sdram_drift_ps_per_ms = int(sign * fast_rate_ps_per_ms);
    sim.run_for(Time(fast_ns / (fast_rate_ps_per_ms * 1e-3) * FS_PER_MILLISECOND));

    // tracking moves a lane by one tap per output frame at most
    double tap_per_frame_ps_per_ms = TAP_NS * 1e3 / (double(sim.panel_frame()) / double(FS_PER_MILLISECOND));
    int slow_rate = int(0.85 * tap_per_frame_ps_per_ms);
    sim.top->sdram_drift_ps_per_ms = sign * slow_rate;
    char text[200];
    std::snprintf(text, sizeof text, "drift %s: %.2f ns at 2000 ps/ms, then %d ps/ms (tracking follows up to %.0f ps/ms)",
                  sign < 0 ? "to shorter round trips" : "to longer round trips", fast_ns, slow_rate, tap_per_frame_ps_per_ms);
    sim.note(text);

    Time drift_start = sim.now;
    Time limit = 9 * FS_PER_MILLISECOND;
    double smallest_seen = 1e9;
    bool stepped = false;
    while (sim.now - drift_start < limit && sim.failures.empty()) {
        sim.run_for(sim.panel_frame());
        int lane = -1;
        smallest_seen = std::min(smallest_seen, smallest_margin(sim, lane));
        if (sim.top->capture_phase_model != before.phase()) {
            stepped = true;
            break;
        }
    }
    sim.top->sdram_drift_ps_per_ms = 0;
    std::snprintf(text, sizeof text, "phase stepped after %.3f ms of slow drift, round trip now %.3f ns on device 3; smallest margin seen %.3f ns",
                  double(sim.now - drift_start) / double(FS_PER_MILLISECOND), device_round_trip(sim, 3), smallest_seen);
    sim.note(text);
    if (!stepped) {
        sim.fail("no capture phase step within " + Sim::format_us(limit) + " of drift");
        return;
    }
    sim.run_for(3 * sim.panel_frame());
    CaptureRegisters after = read_capture(sim);
    sim.note("after the drift: " + describe(after));
    if (uint16_t(after.phase_moves - before.phase_moves) == 0)
        sim.fail("the phase stepped but CAPTURE_PHASE_MOVES did not count it");
    if (uint16_t(after.moves - before.moves) == 0)
        sim.fail("CAPTURE_MOVES did not count any tap move during the drift");
    if (uint16_t(after.tracks - before.tracks) == 0)
        sim.fail("CAPTURE_TRACKS did not count any tracking run");
    if (after.trainings != before.trainings)
        sim.fail("the drift started a training (" + std::to_string(before.trainings) + " to " +
                 std::to_string(after.trainings) + "); tracking should have followed it");
    check_trained(sim, after, 0.1);
    sim.finish_checks();
    sim.check_error_register(0);
    check_error_clear(sim);
}

// A lane whose eye is 0.6 ns (24 taps) never passes training: ERROR bit 8,
// no frame on the panel, the link running and training starting again.
void case_dead_lane(Sim& sim) {
    sim.top->sdram_round_trip_ps = ROUND_TRIP_NOMINAL_PS;
    sim.top->sdram_narrow_lanes = 1 << 7;
    sim.top->sdram_narrow_eye_ps = 600;
    drift_clocks(sim);
    size_t failures_before = sim.failures.size();
    sim.start(1, 40, 30);
    // start() waits twelve source frames for a first frame, which must not come
    bool first_frame_missing = false;
    for (size_t index = failures_before; index < sim.failures.size(); index++)
        if (sim.failures[index].find("the first source frame on the panel") != std::string::npos)
            first_frame_missing = true;
    if (!first_frame_missing) {
        sim.fail("a frame reached the panel with a lane that cannot pass training");
        return;
    }
    sim.failures.resize(failures_before);
    sim.note("no source frame reached the panel in twelve source frames, as required");

    CaptureRegisters first = read_capture(sim);
    sim.run_for(3 * sim.panel_frame());
    CaptureRegisters second = read_capture(sim);
    sim.note(describe(second));
    auto words = sim.spi_read(REG_STATUS, 2);
    uint16_t status = words[0];
    uint16_t error = words[1];
    sim.note("STATUS 0x" + Sim::hex(status) + ", ERROR 0x" + Sim::hex(error));
    if (!(error & ERROR_CAPTURE))
        sim.fail("ERROR bit 8 is clear with a lane that cannot pass");
    if (status & STATUS_CAPTURE_TRAINED)
        sim.fail("STATUS bit 7 (capture_trained) is set with a lane that cannot pass");
    if (second.trained())
        sim.fail("CAPTURE_STATUS says trained with a lane that cannot pass");
    if (first.trainings < 2 || uint16_t(second.trainings - first.trainings) == 0)
        sim.fail("training did not start again: CAPTURE_TRAININGS " + std::to_string(first.trainings) + " then " +
                 std::to_string(second.trainings));
    if (sim.top->probe_mem_ready)
        sim.fail("the frame store left reset with a lane that cannot pass");
    if (sim.frames_new != 0 || sim.frames_compared < 4 || sim.frames_black != sim.frames_compared)
        sim.fail("panel not black with the link running: " + std::to_string(sim.frames_compared) + " frames compared, " +
                 std::to_string(sim.frames_black) + " black, " + std::to_string(sim.frames_new) + " new");
    if (sim.top->sdram_errors)
        sim.fail("sdram model: " + std::to_string(sim.top->sdram_errors) + " timing errors");
    if (sim.top->capture_in_flight_errors)
        sim.fail("a read capture setting changed with read data in flight " + std::to_string(sim.top->capture_in_flight_errors) +
                 " times");
    if (sim.top->capture_pll_errors)
        sim.fail("PLL phase step rules broken " + std::to_string(sim.top->capture_pll_errors) + " times");
    if (sim.rx.clock_glitches)
        sim.fail("panel link clock glitched " + std::to_string(sim.rx.clock_glitches) + " times");
}

// The fixed setting (phase 24, taps 0) at the fast round trip must give wrong
// frames after a mem soft reset; the case passes only when the compare fails.
void case_fixed_fast(Sim& sim) {
    sim.top->sdram_round_trip_ps = ROUND_TRIP_FAST_PS;
    drift_clocks(sim);
    if (!sim.start(1, 40, 30))
        return;
    if (!sim.wait_new_frames(2, "steady display"))
        return;
    check_trained(sim, read_capture(sim), 0.3);

    sim.spi_write(REG_CAPTURE_CONTROL, {1});
    sim.top->sdram_reinit_arm = 1;
    sim.spi_write(REG_CONTROL, {uint16_t(CONTROL_DEFAULT | (1 << 10))});
    sim.top->sdram_reinit_arm = 0;
    if (!sim.run_until([&] { return !sim.reset_release_times[2].empty(); }, 200 * FS_PER_US, "the mem reset release"))
        return;
    if (!sim.run_until([&] { return bool(sim.top->probe_mem_ready); }, 2000 * FS_PER_US, "the frame store to leave reset"))
        return;

    int failures_before = int(sim.failures.size());
    int mismatched_before = sim.frames_mismatched;
    sim.run_for(8 * sim.panel_frame());
    CaptureRegisters registers = read_capture(sim);
    int mismatched = sim.frames_mismatched - mismatched_before;
    std::vector<std::string> seen(sim.failures.begin() + failures_before, sim.failures.end());
    sim.failures.resize(failures_before);

    sim.note("fixed: " + describe(registers));
    if (!registers.fixed() || registers.phase() != 24 || sim.top->capture_phase_model != 24)
        sim.fail("the fixed setting is not in use at phase 24: " + describe(registers) + ", PLL at step " +
                 std::to_string(sim.top->capture_phase_model));
    for (int lane = 0; lane < LANES; lane++)
        if (registers.taps[lane] != 0 || model_taps(sim, lane) != 0)
            sim.fail("lane " + std::to_string(lane) + " taps not 0 in the fixed setting");
    int worst = -1;
    double margin = smallest_margin(sim, worst);
    char text[120];
    std::snprintf(text, sizeof text, "fixed setting: lane %d samples %.3f ns outside its eye", worst, -margin);
    sim.note(text);
    if (margin >= 0.0)
        sim.fail("the fixed setting samples inside every eye at the fast round trip; the case cannot show a failure");
    if (mismatched >= 2)
        sim.note(std::to_string(mismatched) + " panel frames differ from the model with the fixed setting, as required: " +
                 (seen.empty() ? std::string() : seen[0]));
    else
        sim.fail("the fixed setting at the fast round trip gave " + std::to_string(mismatched) +
                 " wrong frames in eight panel frames, expected at least 2");
}

// The host copy of the capture registers, read back against the trainer's
// values at each snapshot pulse. A read that no snapshot overlaps must give
// the last snapshot before it, whatever the trainer holds meanwhile.
constexpr int REG_CAPTURE_TRACKS = 0x0055;
constexpr Time SNAPSHOT_READ_DELAY = FS_PER_US;
constexpr Time SNAPSHOT_GUARD = FS_PER_US / 2;

template <typename Words>
uint16_t wide_field(const Words& words, int low, int width) {
    uint16_t value = 0;
    for (int bit = 0; bit < width; bit++)
        value |= uint16_t(((words[(low + bit) / 32] >> ((low + bit) % 32)) & 1u) << bit);
    return value;
}

bool capture_address(int address) {
    return (address >= REG_CAPTURE_STATUS && address <= REG_CAPTURE_TRACKS) ||
           (address >= REG_CAPTURE_TAP0 && address < REG_CAPTURE_TAP0 + LANES) ||
           (address >= REG_CAPTURE_WINDOW0 && address < REG_CAPTURE_WINDOW0 + LANES);
}

uint16_t register_word(const CaptureRegisters& registers, int address) {
    switch (address) {
    case REG_CAPTURE_STATUS: return registers.status;
    case REG_CAPTURE_STATUS + 1: return registers.trainings;
    case REG_CAPTURE_STATUS + 2: return registers.moves;
    case REG_CAPTURE_STATUS + 3: return registers.phase_moves;
    case REG_CAPTURE_TRACKS: return registers.tracks;
    }
    if (address >= REG_CAPTURE_TAP0 && address < REG_CAPTURE_TAP0 + LANES)
        return registers.taps[address - REG_CAPTURE_TAP0];
    return registers.windows[address - REG_CAPTURE_WINDOW0];
}

std::string register_name(int address) {
    static const char* names[5] = {"CAPTURE_STATUS", "CAPTURE_TRAININGS", "CAPTURE_MOVES", "CAPTURE_PHASE_MOVES",
                                   "CAPTURE_TRACKS"};
    if (address <= REG_CAPTURE_TRACKS)
        return names[address - REG_CAPTURE_STATUS];
    if (address < REG_CAPTURE_WINDOW0)
        return "CAPTURE_TAP" + std::to_string(address - REG_CAPTURE_TAP0);
    return "CAPTURE_WINDOW" + std::to_string(address - REG_CAPTURE_WINDOW0);
}

enum class SnapshotKind { reset_values, training_start, training_end, tracking_end };

// A read that starts this long after the mem reset must show it: the reset
// reaches the host copy through a synchronizer of a few core_clk cycles.
constexpr Time RESET_SEEN_DELAY = FS_PER_US / 2;

struct Snapshot {
    Time at = 0;
    SnapshotKind kind = SnapshotKind::reset_values;
    CaptureRegisters registers;
    std::set<int> judged;
    std::string name;
};

class SnapshotWatch {
public:
    explicit SnapshotWatch(Sim& sim) : sim(sim) {
        Snapshot reset_values;
        reset_values.registers.taps.assign(LANES, 0);
        reset_values.registers.windows.assign(LANES, 0);
        reset_values.name = "reset values";
        snapshots.push_back(reset_values);
        first_transaction = sim.spi.finished.size();
        sim.on_step_hook = [this] { step(); };
    }

    ~SnapshotWatch() { sim.on_step_hook = nullptr; }

    Sim& sim;
    std::vector<Snapshot> snapshots;
    size_t first_transaction = 0;
    // read after every snapshot, or back to back until a training ends
    bool follow = true;
    bool continuous = false;
    Time read_at = NEVER;
    int seen = 0;
    int lane_turn = 0;
    int ambiguous = 0;
    // the mem reset and the last snapshot before it
    Time reset_at = NEVER;
    int held = -1;
    int after_reset_reads = 0;
    // a lane moved by the last tracking run, read first
    int moved_lane = -1;

    void step() {
        if (int(sim.top->capture_snapshots) != seen) {
            seen = int(sim.top->capture_snapshots);
            take();
            if (continuous && snapshots.back().kind == SnapshotKind::training_end) {
                continuous = false;
                follow = true;
                sim.spi.queue.clear();
            }
            if (follow)
                read_at = sim.now + SNAPSHOT_READ_DELAY;
        }
        if (read_at <= sim.now && !sim.spi.busy() && !sim.top->probe_core_rst) {
            read_at = NEVER;
            queue_reads(true);
        }
    }

    void take() {
        Snapshot snapshot;
        snapshot.at = sim.now;
        CaptureRegisters& registers = snapshot.registers;
        registers.status = sim.top->snapshot_status;
        uint64_t counts = sim.top->snapshot_counts;
        registers.trainings = uint16_t(counts);
        registers.moves = uint16_t(counts >> 16);
        registers.phase_moves = uint16_t(counts >> 32);
        registers.tracks = uint16_t(counts >> 48);
        for (int lane = 0; lane < LANES; lane++) {
            registers.taps.push_back(wide_field(sim.top->snapshot_taps, 7 * lane, 7));
            registers.windows.push_back(wide_field(sim.top->snapshot_windows, 8 * lane, 8));
        }
        const CaptureRegisters& previous = snapshots.back().registers;
        if (registers.training()) {
            snapshot.kind = SnapshotKind::training_start;
            snapshot.name = "training " + std::to_string(registers.trainings) + " start";
        } else if (registers.tracks != previous.tracks) {
            snapshot.kind = SnapshotKind::tracking_end;
            snapshot.name = "tracking run " + std::to_string(registers.tracks) + " end";
        } else {
            snapshot.kind = SnapshotKind::training_end;
            snapshot.name = "training " + std::to_string(registers.trainings) + " end";
        }

        // the specification's points: start and end of a training, end of a tracking run
        bool expected = snapshot.kind == SnapshotKind::training_start
                            ? !registers.trained() && uint16_t(registers.trainings - previous.trainings) <= 1
                        : snapshot.kind == SnapshotKind::training_end
                            ? registers.trained() && registers.trainings == previous.trainings && previous.training()
                            : registers.trained() && uint16_t(registers.tracks - previous.tracks) == 1 &&
                                  registers.trainings == previous.trainings;
        if (!expected)
            sim.fail("snapshot " + std::to_string(snapshots.size()) + " (" + snapshot.name +
                     ") is not at a training start, a training end or a tracking run end: " + describe(registers) +
                     "; the one before: " + describe(previous));
        if (snapshot.kind == SnapshotKind::tracking_end)
            for (int lane = LANES - 1; lane >= 0; lane--)
                if (registers.taps[lane] != previous.taps[lane])
                    moved_lane = lane;
        snapshots.push_back(snapshot);
    }

    // lanes whose taps differ from the snapshot before
    std::vector<int> moved_lanes(size_t index) const {
        std::vector<int> lanes;
        if (index == 0 || snapshots[index].kind != SnapshotKind::tracking_end)
            return lanes;
        for (int lane = 0; lane < LANES; lane++)
            if (snapshots[index].registers.taps[lane] != snapshots[index - 1].registers.taps[lane])
                lanes.push_back(lane);
        return lanes;
    }

    void queue_reads(bool full) {
        sim.spi.read(REG_CAPTURE_STATUS, 5);
        if (full) {
            // four lanes' taps and one window, so that the reads end well
            // before the next tracking run; a moved lane's four first
            int group = moved_lane >= 0 ? moved_lane / 4 : lane_turn % 3;
            moved_lane = -1;
            sim.spi.read(REG_CAPTURE_TAP0 + 4 * group, 4);
            sim.spi.read(REG_CAPTURE_WINDOW0 + lane_turn % LANES, 1);
            lane_turn++;
        } else {
            // STATUS in every round, a tap and a window in every other,
            // which keeps a round as short as before STATUS was added
            sim.spi.read(REG_STATUS, 1);
            if (lane_turn++ % 2) {
                sim.spi.read(REG_CAPTURE_TAP0, 1);
                sim.spi.read(REG_CAPTURE_WINDOW0, 1);
            }
        }
        sim.spi.kick(sim.now);
    }

    bool idle() const { return read_at == NEVER && !sim.spi.busy(); }

    int tracking_runs_after(size_t first) const {
        int runs = 0;
        for (size_t index = first; index < snapshots.size(); index++)
            if (snapshots[index].kind == SnapshotKind::tracking_end)
                runs++;
        return runs;
    }

    int find(SnapshotKind kind, size_t first) const {
        for (size_t index = first; index < snapshots.size(); index++)
            if (snapshots[index].kind == kind)
                return int(index);
        return -1;
    }

    // every finished read of the capture registers against its snapshot
    struct Judged {
        Time started, finished;
        int snapshot;
        int address;
    };
    std::vector<Judged> judged;

    void judge() {
        judged.clear();
        ambiguous = 0;
        after_reset_reads = 0;
        int mismatched = 0;
        for (size_t index = first_transaction; index < sim.spi.finished.size(); index++) {
            const auto& transaction = sim.spi.finished[index];
            if (!transaction.read || !capture_address(transaction.address))
                continue;
            if (!transaction.turnaround_clean)
                sim.fail("spi read: MISO not 0 during the turnaround bits");
            int previous = -1;
            bool overlapped = false;
            for (size_t k = 0; k < snapshots.size(); k++) {
                if (snapshots[k].at + SNAPSHOT_GUARD <= transaction.started)
                    previous = int(k);
                else if (snapshots[k].at <= transaction.finished)
                    overlapped = true;
            }
            bool across_reset = reset_at != NEVER && transaction.started < reset_at + RESET_SEEN_DELAY &&
                                transaction.finished > reset_at;
            if (overlapped || previous < 0 || across_reset) {
                ambiguous++;
                continue;
            }

            // from the mem reset to the next snapshot the registers keep the
            // snapshot before the reset, except that CAPTURE_STATUS bit 0
            // reads 0
            bool after_reset = previous == held && reset_at != NEVER && transaction.started >= reset_at;
            after_reset_reads += after_reset;
            Snapshot& snapshot = snapshots[previous];
            std::string differences;
            for (int word = 0; word < transaction.read_words; word++) {
                int address = transaction.address + word;
                uint16_t expected = register_word(snapshot.registers, address);
                if (after_reset && address == REG_CAPTURE_STATUS)
                    expected &= uint16_t(~1u);
                uint16_t read = transaction.result[word];
                snapshot.judged.insert(address);
                if (read != expected && differences.size() < 300)
                    differences += " " + register_name(address) + " " + std::to_string(read) + " (snapshot " +
                                   std::to_string(expected) + ")";
            }
            judged.push_back({transaction.started, transaction.finished, previous, transaction.address});
            if (!differences.empty() && ++mismatched <= 20)
                sim.fail("read from " + Sim::format_us(transaction.started) + " to " + Sim::format_us(transaction.finished) +
                         " differs from the " + snapshot.name + " snapshot at " + Sim::format_us(snapshot.at) +
                         (after_reset ? " with bit 0 of CAPTURE_STATUS cleared by the mem reset:" : ":") + differences);
        }
        if (mismatched > 20)
            sim.fail(std::to_string(mismatched) + " reads of the capture registers differ from their snapshot");
    }

    // the status block, a tap and a window read back against a snapshot
    bool read_back(int index) const {
        const Snapshot& snapshot = snapshots[index];
        int missing = 0;
        for (int address = REG_CAPTURE_STATUS; address <= REG_CAPTURE_TRACKS; address++)
            missing += !snapshot.judged.count(address);
        bool tap = false, window = false;
        for (int lane = 0; lane < LANES; lane++) {
            tap = tap || snapshot.judged.count(REG_CAPTURE_TAP0 + lane);
            window = window || snapshot.judged.count(REG_CAPTURE_WINDOW0 + lane);
        }
        return !missing && tap && window;
    }

    void require_read_back(int index) {
        const Snapshot& snapshot = snapshots[index];
        if (!read_back(index)) {
            std::string next = index + 1 < int(snapshots.size()) ? Sim::format_us(snapshots[index + 1].at) : "none";
            sim.fail("the " + snapshot.name + " snapshot at " + Sim::format_us(snapshot.at) +
                     " was not read back whole before the next snapshot (at " + next + ")");
        }
    }

    int reads_between(Time from, Time to) const {
        int count = 0;
        for (const auto& entry : judged)
            if (entry.address == REG_CAPTURE_STATUS && entry.started >= from && entry.finished < to)
                count++;
        return count;
    }
};

// STATUS reads in a time window and how many of them showed bit 7
struct StatusReads {
    int count = 0;
    int trained = 0;
    std::string first_trained;
};

StatusReads status_reads(Sim& sim, size_t first, Time from, Time to) {
    StatusReads reads;
    for (size_t index = first; index < sim.spi.finished.size(); index++) {
        const auto& transaction = sim.spi.finished[index];
        if (!transaction.read || transaction.address != REG_STATUS || transaction.started < from ||
            transaction.finished > to)
            continue;
        reads.count++;
        if (transaction.result[0] & STATUS_CAPTURE_TRAINED) {
            if (reads.trained++ == 0)
                reads.first_trained = "0x" + Sim::hex(transaction.result[0]) + " read from " +
                                      Sim::format_us(transaction.started) + " to " + Sim::format_us(transaction.finished);
        }
    }
    return reads;
}

// Power-up training and three tracking runs, each read back shortly after
// its snapshot; then a mem soft reset, with the registers read back to back
// until the next training has ended, STATUS bit 7 and CAPTURE_STATUS bit 0
// reading 0 from the reset until that training has passed. Last, a drift
// that makes tracking move a tap, read back against its snapshot.
void case_snapshot(Sim& sim) {
    sim.top->sdram_round_trip_ps = ROUND_TRIP_NOMINAL_PS;
    drift_clocks(sim);
    SnapshotWatch watch(sim);
    if (!sim.start(1, 40, 30))
        return;
    auto first_runs = [&] {
        int end = watch.find(SnapshotKind::training_end, 0);
        return end >= 0 && watch.tracking_runs_after(end) >= 3 && watch.idle();
    };
    if (!sim.run_until(first_runs, 8 * sim.panel_frame(), "three tracking runs after the first training"))
        return;
    int first_end = watch.find(SnapshotKind::training_end, 0);
    uint16_t status_before = sim.spi_read(REG_STATUS, 1)[0];
    if (!(status_before & STATUS_CAPTURE_TRAINED))
        sim.fail("STATUS 0x" + Sim::hex(status_before) + " before the mem reset, bit 7 (capture_trained) is 0");

    // mem soft reset between snapshots
    watch.follow = false;
    size_t before_reset = watch.snapshots.size();
    size_t resets_before = sim.reset_assert_times[2].size();
    sim.top->sdram_reinit_arm = 1;
    sim.spi_write(REG_CONTROL, {uint16_t(CONTROL_DEFAULT | (1 << 10))});
    sim.top->sdram_reinit_arm = 0;
    if (!sim.run_until([&] { return sim.reset_assert_times[2].size() > resets_before; }, 10 * FS_PER_US, "the mem reset"))
        return;
    Time reset_at = sim.reset_assert_times[2].back();
    if (watch.snapshots.size() != before_reset)
        sim.note("a snapshot fell between the CONTROL write and the mem reset");
    size_t last_before_reset = watch.snapshots.size() - 1;
    watch.reset_at = reset_at;
    watch.held = int(last_before_reset);

    watch.continuous = true;
    Time deadline = sim.now + 2000 * FS_PER_US;
    while (watch.continuous && sim.now < deadline && sim.failures.size() < 200) {
        if (!sim.spi.busy())
            watch.queue_reads(false);
        sim.step();
    }
    if (watch.continuous) {
        sim.fail("no training ended within 2 ms of the mem reset");
        return;
    }
    int start_index = watch.find(SnapshotKind::training_start, last_before_reset + 1);
    int end_index = watch.find(SnapshotKind::training_end, last_before_reset + 1);
    if (start_index < 0 || start_index > end_index) {
        sim.fail("the training after the mem reset ended without a start snapshot");
        return;
    }

    // STATUS bit 7 reads 0 from the reset until the training has passed
    Time trained_at = watch.snapshots[end_index].at;
    StatusReads untrained = status_reads(sim, watch.first_transaction, reset_at + RESET_SEEN_DELAY, trained_at);
    char status_text[240];
    std::snprintf(status_text, sizeof status_text,
                  "STATUS read %d times between the mem reset and the training end, %d with bit 7 (capture_trained) set",
                  untrained.count, untrained.trained);
    sim.note(status_text);
    if (untrained.trained)
        sim.fail(std::string(status_text) + "; the first " + untrained.first_trained);
    if (untrained.count < 3)
        sim.fail("only " + std::to_string(untrained.count) + " STATUS reads between the mem reset and the training end, 3 needed");
    if (!sim.run_until([&] { return watch.tracking_runs_after(end_index) >= 3 && watch.idle(); }, 8 * sim.panel_frame(),
                       "three tracking runs after the training that followed the reset"))
        return;
    uint16_t status_after = sim.spi_read(REG_STATUS, 1)[0];
    if (!(status_after & STATUS_CAPTURE_TRAINED))
        sim.fail("STATUS 0x" + Sim::hex(status_after) + " after the training that followed the reset, bit 7 is 0");

    // Drift the round trip until the lane nearest an end of its eye comes
    // within the probe distance, so that tracking moves its taps, then slower
    // than tracking follows until a moved tap has been read back.
    size_t before_drift = watch.snapshots.size();
    int worst = -1;
    double margin = smallest_margin(sim, worst);
    double fast_ns = std::max(0.0, margin - 0.35);
    double fast_rate_ps_per_ms = 2000.0;
    sim.top->sdram_drift_limit_ps = 3000;
    sim.top->sdram_drift_ps_per_ms = int(fast_rate_ps_per_ms);
    sim.run_for(Time(fast_ns / (fast_rate_ps_per_ms * 1e-3) * FS_PER_MILLISECOND));
    double tap_per_frame_ps_per_ms = TAP_NS * 1e3 / (double(sim.panel_frame()) / double(FS_PER_MILLISECOND));
    sim.top->sdram_drift_ps_per_ms = int(0.85 * tap_per_frame_ps_per_ms);
    auto moved_read_back = [&] {
        for (size_t index = before_drift; index < watch.snapshots.size(); index++)
            if (!watch.moved_lanes(index).empty())
                return watch.idle();
        return false;
    };
    bool moved = sim.run_until(moved_read_back, 12 * sim.panel_frame(), "a tap moved by tracking and read back");
    sim.top->sdram_drift_ps_per_ms = 0;
    if (!moved)
        return;

    // The first tracking run may follow a training within a few
    // microseconds, too soon for the reads, so one of the two trainings
    // must leave room.
    watch.judge();
    if (watch.read_back(first_end) || watch.read_back(end_index))
        sim.note(std::string("training end snapshot read back after ") +
                 (watch.read_back(first_end) ? "the first training" : "the training after the reset"));
    else
        watch.require_read_back(first_end);
    for (int run = 0, index = first_end; run < 3; index++)
        if (watch.snapshots[index].kind == SnapshotKind::tracking_end) {
            watch.require_read_back(index);
            run++;
        }
    for (int run = 0, index = end_index; run < 3; index++)
        if (watch.snapshots[index].kind == SnapshotKind::tracking_end) {
            watch.require_read_back(index);
            run++;
        }

    // the moved taps read back against the snapshot of their tracking run
    int moved_checked = 0;
    std::string moved_text;
    for (size_t index = before_drift; index < watch.snapshots.size(); index++)
        for (int lane : watch.moved_lanes(index))
            if (watch.snapshots[index].judged.count(REG_CAPTURE_TAP0 + lane)) {
                moved_checked++;
                if (moved_text.size() < 200)
                    moved_text += " lane " + std::to_string(lane) + " to " +
                                  std::to_string(watch.snapshots[index].registers.taps[lane]) + " at " +
                                  watch.snapshots[index].name + ";";
            }
    sim.note("taps moved by tracking and read back:" + (moved_text.empty() ? std::string(" none") : moved_text));
    if (moved_checked == 0)
        sim.fail("no tap moved by tracking was read back against its snapshot");
    sim.note(std::to_string(watch.after_reset_reads) +
             " reads between the mem reset and the next snapshot, judged with CAPTURE_STATUS bit 0 at 0");

    const Snapshot& held = watch.snapshots[last_before_reset];
    const Snapshot& start = watch.snapshots[start_index];
    const Snapshot& end = watch.snapshots[end_index];
    int in_reset = watch.reads_between(reset_at, start.at);
    int in_training = watch.reads_between(start.at, end.at);
    char text[320];
    std::snprintf(text, sizeof text,
                  "mem reset at %s after the %s snapshot (%s); %d reads until the %s snapshot at %s, which held over "
                  "%d reads until the %s snapshot at %s",
                  Sim::format_us(reset_at).c_str(), held.name.c_str(), Sim::format_us(held.at).c_str(), in_reset,
                  start.name.c_str(), Sim::format_us(start.at).c_str(), in_training, end.name.c_str(),
                  Sim::format_us(end.at).c_str());
    sim.note(text);
    sim.note("held before the reset: " + describe(held.registers));
    sim.note("training start after the reset: " + describe(start.registers));
    if (in_reset < 3)
        sim.fail("only " + std::to_string(in_reset) + " reads fell between the mem reset and the next snapshot, 3 needed");
    if (in_training < 2)
        sim.fail("only " + std::to_string(in_training) + " reads fell inside the training after the reset, 2 needed");
    if (!held.registers.trained())
        sim.fail("the last snapshot before the reset does not say trained: " + describe(held.registers));

    std::string gaps;
    for (size_t index = 1; index < watch.snapshots.size(); index++)
        gaps += " " + watch.snapshots[index].name + " " + Sim::format_us(watch.snapshots[index].at) + ";";
    sim.note("snapshots:" + gaps);
    sim.note(std::to_string(watch.judged.size()) + " reads judged against their snapshot, " +
             std::to_string(watch.ambiguous) + " overlapped a snapshot and were left out");
    sim.finish_checks();
    sim.check_error_register(1);
}

static RegisterCase capture_fast("capture_fast", [](Sim& sim) { case_round_trip(sim, ROUND_TRIP_FAST_PS); });
static RegisterCase capture_nominal("capture_nominal", [](Sim& sim) { case_round_trip(sim, ROUND_TRIP_NOMINAL_PS); });
static RegisterCase capture_slow("capture_slow", [](Sim& sim) { case_round_trip(sim, ROUND_TRIP_SLOW_PS); });
static RegisterCase capture_between("capture_between", [](Sim& sim) { case_round_trip(sim, ROUND_TRIP_BETWEEN_PS); });
static RegisterCase capture_drift("capture_drift", case_drift);
static RegisterCase capture_dead_lane("capture_dead_lane", case_dead_lane);
static RegisterCase capture_fixed_fast("capture_fixed_fast", case_fixed_fast);
static RegisterCase capture_snapshot("capture_snapshot", case_snapshot);

}  // namespace
