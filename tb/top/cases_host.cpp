#include "sim.h"

namespace {

using namespace tb;

constexpr int REG_QUEUE_FREE = 0x000B;
constexpr int REG_OSD_X = 0x0030;
constexpr int CHAR_BASE = 0x1000;
constexpr int QUEUE_SIZE = 512;
constexpr int ERROR_REFUSED = 1 << 6;
constexpr int ERROR_RESET_SEEN = 1 << 7;
constexpr int CONTROL_CORE_RESET = 1 << 9;

void set_sck(Sim& sim, double hz) { sim.spi.half_period_fs = 0.5 * FS_PER_S / hz; }

int read_one(Sim& sim, int address) { return sim.spi_read(address, 1)[0]; }

void clear_errors(Sim& sim) { sim.spi_write(REG_ERROR, {0x01FF}); }

// The panel is stopped by a PLL_UL loss of lock, so that the core draws no
// line and the memory write queue is not drained. The span is kept out of
// the frame compare until the link is back.
struct PanelStop {
    size_t window = 0;

    void begin(Sim& sim) {
        Window span;
        span.from = sim.now;
        span.to = sim.now + 1000 * sim.panel_frame();
        span.reason = "panel stopped by a PLL_UL loss of lock";
        span.link_stops = true;
        sim.disturbed.push_back(span);
        window = sim.disturbed.size() - 1;
        sim.rx.clock_required = false;
        sim.top->pll_ul_unlock = 1;
        sim.run_for(30 * FS_PER_US);
    }

    void relock(Sim& sim) { sim.top->pll_ul_unlock = 0; }

    bool settle(Sim& sim) {
        if (!sim.run_until([&] { return sim.top->panel_bl_en; }, 2000 * FS_PER_US, "the panel back on after relock"))
            return false;
        sim.run_for(2 * sim.panel_frame());
        sim.rx.clock_required = true;
        sim.disturbed[window].to = sim.now + sim.panel_frame();
        return true;
    }
};

// every queued write committed
bool wait_queue_empty(Sim& sim) {
    Time limit = sim.now + 1000 * FS_PER_US;
    while (sim.now < limit) {
        if (read_one(sim, REG_QUEUE_FREE) == QUEUE_SIZE)
            return true;
        sim.run_for(10 * FS_PER_US);
    }
    sim.fail("QUEUE_FREE did not return to 512 within 1 ms");
    return false;
}

void expect_memory(Sim& sim, int address, const std::vector<uint16_t>& want, const std::string& what) {
    auto got = sim.spi_read(address, int(want.size()));
    int wrong = 0;
    for (size_t index = 0; index < want.size(); index++)
        if ((got[index] & 0xFF) != want[index]) {
            if (wrong < 4)
                sim.fail(what + ": 0x" + Sim::hex(unsigned(address + index)) + " reads 0x" + Sim::hex(got[index]) + ", expected 0x" +
                         Sim::hex(want[index]));
            wrong++;
        }
    if (wrong)
        sim.fail(what + ": " + std::to_string(wrong) + " of " + std::to_string(want.size()) + " entries wrong");
}

uint16_t queued_value(int index) { return uint16_t((index * 37 + 11) & 0xFF); }

void case_queue_overflow(Sim& sim) {
    set_sck(sim, 6.5e6);
    if (!sim.start(1, 0, 0))
        return;
    if (!sim.wait_new_frames(2, "steady display"))
        return;

    const int extra_base = CHAR_BASE + QUEUE_SIZE;
    const int extra_count = 8;
    sim.spi_write(extra_base, std::vector<uint16_t>(extra_count, 0x5A));
    wait_queue_empty(sim);
    expect_memory(sim, extra_base, std::vector<uint16_t>(extra_count, 0x5A), "entries written before the overflow");
    clear_errors(sim);
    int free = read_one(sim, REG_QUEUE_FREE);
    if (free != QUEUE_SIZE)
        sim.fail("QUEUE_FREE reads " + std::to_string(free) + " with the queue idle, expected 512");

    PanelStop stop;
    stop.begin(sim);

    // a paced host: never more than QUEUE_FREE words at a time
    int written = 0;
    while (written < QUEUE_SIZE && sim.failures.size() < 50) {
        free = read_one(sim, REG_QUEUE_FREE);
        int expected = QUEUE_SIZE - written;
        if (free != expected)
            sim.fail("QUEUE_FREE reads " + std::to_string(free) + " after " + std::to_string(written) +
                     " queued writes with the queue stalled, expected " + std::to_string(expected));
        int chunk = std::min(expected, 128);
        std::vector<uint16_t> words;
        for (int index = 0; index < chunk; index++)
            words.push_back(queued_value(written + index));
        sim.spi_write(CHAR_BASE + written, words);
        written += chunk;
    }
    free = read_one(sim, REG_QUEUE_FREE);
    int error = read_one(sim, REG_ERROR);
    sim.note("queue filled by a paced host: QUEUE_FREE " + std::to_string(free) + ", ERROR 0x" + Sim::hex(error));
    if (free != 0)
        sim.fail("QUEUE_FREE reads " + std::to_string(free) + " with 512 writes queued");
    if (error & ERROR_REFUSED)
        sim.fail("a paced host was refused (ERROR bit 6 set while filling to QUEUE_FREE)");

    // beyond QUEUE_FREE
    sim.spi_write(extra_base, std::vector<uint16_t>(extra_count, 0xE7));
    free = read_one(sim, REG_QUEUE_FREE);
    error = read_one(sim, REG_ERROR);
    sim.note("after " + std::to_string(extra_count) + " more writes: QUEUE_FREE " + std::to_string(free) + ", ERROR 0x" +
             Sim::hex(error));
    if (free != 0)
        sim.fail("QUEUE_FREE reads " + std::to_string(free) + " after writes to a full queue");
    if (!(error & ERROR_REFUSED))
        sim.fail("writes to a full queue did not set ERROR bit 6");

    stop.relock(sim);
    if (!wait_queue_empty(sim))
        return;
    std::vector<uint16_t> want;
    for (int index = 0; index < QUEUE_SIZE; index++)
        want.push_back(queued_value(index));
    expect_memory(sim, CHAR_BASE, want, "writes accepted into the queue");
    expect_memory(sim, extra_base, std::vector<uint16_t>(extra_count, 0x5A), "writes refused by the full queue");
    if (!stop.settle(sim))
        return;
    if (!sim.wait_new_frames(2, "frames after the relock"))
        return;
    sim.finish_checks();
    sim.check_error_register(1);
}

// Core_clk edges with the reset and the spi port's accesses after each one.
// An access belongs to the cycle after the edge at which it is seen, and
// the first cycle after a reset is the one after the edge at which core_rst
// is first seen low.
struct CoreEdges {
    int last_clock = 0;
    int last_reset = 1;
    Time release_edge = NEVER;
    std::vector<std::pair<Time, bool>> accesses;

    void attach(Sim& sim) {
        sim.on_step_hook = [this, &sim] {
            int clock = sim.top->probe_core_clk;
            if (clock && !last_clock) {
                int reset = sim.top->probe_core_rst;
                if (!reset && last_reset)
                    release_edge = sim.now;
                if (sim.top->probe_host_write || sim.top->probe_host_read)
                    accesses.emplace_back(sim.now, reset != 0);
                last_reset = reset;
            }
            last_clock = clock;
        };
    }

    Time access_after(Time from) const {
        for (const auto& access : accesses)
            if (access.first >= from)
                return access.first;
        return NEVER;
    }
};

// The receiver's frame starts. A core reset is placed a few lines into a
// displayed frame, away from the output frame start, so that the frames
// around it are the chosen frame cut to black or black.
struct FrameStarts {
    std::vector<Time> starts;
    bool vs_seen = false;
    int previous_de = 0;

    void attach(Sim& sim) {
        sim.rx.on_word = [this](Time at, int de, int vs, int) {
            if (vs)
                vs_seen = true;
            if (de && !previous_de && vs_seen) {
                starts.push_back(at);
                vs_seen = false;
            }
            previous_de = de;
        };
    }

    bool wait_lines(Sim& sim, int lines) {
        size_t count = starts.size();
        if (!sim.run_until([&] { return starts.size() > count; }, 3 * sim.panel_frame(), "a panel frame start"))
            return false;
        sim.run_for(Time(lines) * sim.panel_line());
        return true;
    }
};

bool hold_core_reset(Sim& sim) {
    sim.top->core_reset_hold = 1;
    return sim.run_until([&] { return sim.top->probe_core_rst; }, 2 * FS_PER_US, "the core reset");
}

void case_core_reset_access(Sim& sim) {
    CoreEdges edges;
    edges.attach(sim);
    FrameStarts frames;
    frames.attach(sim);
    set_sck(sim, 6.5e6);
    Time half = Time(sim.spi.half_period_fs);
    Time core_period = Time(FS_PER_S / 75e6);
    if (!sim.start(1, 0, 0))
        return;
    if (!sim.wait_new_frames(2, "steady display"))
        return;

    const int read_address = CHAR_BASE + 0x310;
    const int write_address = CHAR_BASE + 0x311;
    const int attempt_base = CHAR_BASE + 0x320;
    sim.spi_write(read_address, {0x3C, 0x44});
    sim.spi_write(attempt_base, std::vector<uint16_t>(32, 0x44));
    wait_queue_empty(sim);
    expect_memory(sim, read_address, {0x3C, 0x44}, "entries written before the reset");

    // latency from the last SCK rising edge of a word to the port's access
    Time started = sim.now;
    sim.spi_write(REG_OSD_X, {0x0123});
    Time access = edges.access_after(started);
    if (access == NEVER) {
        sim.fail("no spi access seen at the port");
        return;
    }
    Time spi_latency = access - (started + 63 * half);

    // latency from the end of the request to the end of the core reset
    if (!frames.wait_lines(sim, 4) || !hold_core_reset(sim))
        return;
    sim.run_for(FS_PER_US);
    Time released = sim.now;
    sim.top->core_reset_hold = 0;
    if (!sim.run_until([&] { return edges.release_edge > released && edges.release_edge != NEVER; }, 5 * FS_PER_US,
                       "the core reset release"))
        return;
    Time reset_latency = edges.release_edge - released;
    sim.note("spi word to port access " + Sim::format_us(spi_latency) + ", reset request end to release " +
             Sim::format_us(reset_latency));
    sim.run_for(20 * FS_PER_US);
    clear_errors(sim);

    // a long core reset: memory accesses refused, registers served
    if (!frames.wait_lines(sim, 4) || !hold_core_reset(sim))
        return;
    int free = read_one(sim, REG_QUEUE_FREE);
    if (free != 0)
        sim.fail("QUEUE_FREE reads " + std::to_string(free) + " during a core reset, expected 0");
    sim.spi_write(REG_ERROR, {0x01FF});
    sim.spi_write(write_address, {0x99});
    int error = read_one(sim, REG_ERROR);
    if (!(error & ERROR_REFUSED))
        sim.fail("memory write during a core reset did not set ERROR bit 6 (ERROR 0x" + Sim::hex(error) + ")");
    sim.spi_write(REG_ERROR, {0x01FF});
    int value = read_one(sim, read_address);
    error = read_one(sim, REG_ERROR);
    if (value != 0)
        sim.fail("memory read during a core reset returned 0x" + Sim::hex(value) + ", expected 0");
    if (!(error & ERROR_REFUSED))
        sim.fail("memory read during a core reset did not set ERROR bit 6 (ERROR 0x" + Sim::hex(error) + ")");
    sim.spi_write(REG_ERROR, {0x01FF});
    sim.spi_write(REG_OSD_X, {0x0456});
    value = read_one(sim, REG_OSD_X);
    int id = read_one(sim, REG_ID);
    error = read_one(sim, REG_ERROR);
    if (value != 0x0456 || id != 0x5CA1)
        sim.fail("register access during a core reset: OSD_X 0x" + Sim::hex(value) + ", ID 0x" + Sim::hex(id));
    if (error & ERROR_REFUSED)
        sim.fail("register accesses during a core reset set ERROR bit 6");
    sim.spi_write(REG_OSD_X, {0});
    sim.top->core_reset_hold = 0;
    wait_queue_empty(sim);
    expect_memory(sim, write_address, {0x44}, "memory write refused during a core reset");

    // an access placed on the first cycle after the release: the reset
    // request ends so that core_rst falls with the access, shifted by half
    // a core_clk cycle at a time until the two meet
    static const double shifts[] = {0, -0.5, 0.5, -1, 1, -1.5, 1.5, -2, 2, -2.5, 2.5};
    bool hit[2] = {false, false};
    int attempts = 0;
    for (int kind = 0; kind < 2; kind++) {
        for (double shift : shifts) {
            if (hit[kind] || sim.failures.size() > 50)
                break;
            int address = kind == 0 ? attempt_base + attempts : read_address;
            uint16_t data = uint16_t(0x80 + attempts);
            attempts++;
            if (!frames.wait_lines(sim, 4) || !hold_core_reset(sim))
                return;
            sim.run_for(FS_PER_US);
            sim.spi_write(REG_ERROR, {0x01FF});
            Time begin = sim.now;
            int bits = kind == 0 ? 32 : 16;
            Time edge = begin + Time(2 * bits - 1) * half;
            Time release = edge + spi_latency - reset_latency + Time(shift * double(core_period));
            if (kind == 0)
                sim.spi_write_async(address, {data});
            else {
                sim.spi.read(address, 1);
                sim.spi.kick(sim.now);
            }
            size_t finished = sim.spi.finished.size();
            sim.run_until([&] { return sim.now >= release; }, 20 * FS_PER_US, "the release point");
            sim.top->core_reset_hold = 0;
            sim.run_until([&] { return sim.spi.finished.size() > finished && !sim.spi.busy(); }, 100 * FS_PER_US,
                          "the access");
            Time at = edges.access_after(begin + Time(2 * bits - 2) * half);
            bool in_reset = true;
            for (const auto& entry : edges.accesses)
                if (entry.first == at)
                    in_reset = entry.second;
            bool first_cycle = at != NEVER && at == edges.release_edge;
            int result = kind == 0 ? 0 : sim.spi.finished.back().result[0];
            bool carried_out = false;
            wait_queue_empty(sim);
            error = read_one(sim, REG_ERROR);
            bool refused = error & ERROR_REFUSED;
            std::string what = std::string(kind == 0 ? "memory write" : "memory read") + " at " + Sim::format_us(at) +
                               " (core reset released at the edge " + Sim::format_us(edges.release_edge) + ")";
            if (kind == 0) {
                int stored = read_one(sim, address) & 0xFF;
                bool written = stored == data;
                if (in_reset && (written || !refused))
                    sim.fail(what + " in reset: " + (written ? "written" : "not written") + ", ERROR 0x" + Sim::hex(error));
                if (!in_reset && (!written || refused))
                    sim.fail(what + " after the reset: " + (written ? "written" : "not written") + ", ERROR 0x" + Sim::hex(error));
                carried_out = written && !refused;
            } else {
                if (in_reset && (result != 0 || !refused))
                    sim.fail(what + " in reset: returned 0x" + Sim::hex(result) + ", ERROR 0x" + Sim::hex(error));
                if (!in_reset && (result != 0x3C || refused))
                    sim.fail(what + " after the reset: returned 0x" + Sim::hex(result) + ", ERROR 0x" + Sim::hex(error));
                carried_out = result == 0x3C && !refused;
            }
            if (first_cycle) {
                hit[kind] = true;
                sim.note(what + ": the first cycle after the reset, " + (carried_out ? "carried out" : "not carried out"));
            }
        }
    }
    sim.note(std::to_string(attempts) + " timed accesses around the end of a core reset");
    if (!hit[0])
        sim.fail("no memory write could be placed in the first cycle after a core reset");
    if (!hit[1])
        sim.fail("no memory read could be placed in the first cycle after a core reset");

    if (!sim.wait_new_frames(2, "frames after the resets"))
        return;
    sim.finish_checks();
    sim.check_error_register(1);
}

void case_writes_across_reset(Sim& sim) {
    set_sck(sim, 6.5e6);
    if (!sim.start(1, 0, 0))
        return;
    if (!sim.wait_new_frames(2, "steady display"))
        return;

    int error = read_one(sim, REG_ERROR);
    sim.note("ERROR 0x" + Sim::hex(error) + " after power-up");
    if (!(error & ERROR_RESET_SEEN))
        sim.fail("ERROR bit 7 (reset seen) does not read 1 after power-up");
    sim.spi_write(REG_ERROR, {ERROR_RESET_SEEN});
    error = read_one(sim, REG_ERROR);
    if (error & ERROR_RESET_SEEN)
        sim.fail("ERROR bit 7 not cleared by the host");

    const int base = CHAR_BASE + 0x500;
    const int count = 32;
    sim.spi_write(base, std::vector<uint16_t>(count, 0x5A));
    wait_queue_empty(sim);
    expect_memory(sim, base, std::vector<uint16_t>(count, 0x5A), "entries written before the reset");
    clear_errors(sim);

    PanelStop stop;
    stop.begin(sim);
    sim.spi_write(base, std::vector<uint16_t>(count, 0xC3));
    int free = read_one(sim, REG_QUEUE_FREE);
    error = read_one(sim, REG_ERROR);
    sim.note("queued: QUEUE_FREE " + std::to_string(free) + ", ERROR 0x" + Sim::hex(error));
    if (free != QUEUE_SIZE - count)
        sim.fail("QUEUE_FREE reads " + std::to_string(free) + " with " + std::to_string(count) + " writes queued");
    if (error & (ERROR_REFUSED | ERROR_RESET_SEEN))
        sim.fail("ERROR 0x" + Sim::hex(error) + " before the reset, bits 6 and 7 should be clear");

    sim.spi_write(REG_CONTROL, {uint16_t(CONTROL_DEFAULT | CONTROL_CORE_RESET)});
    sim.run_for(5 * FS_PER_US);
    free = read_one(sim, REG_QUEUE_FREE);
    error = read_one(sim, REG_ERROR);
    sim.note("after the core reset: QUEUE_FREE " + std::to_string(free) + ", ERROR 0x" + Sim::hex(error));
    if (free != QUEUE_SIZE)
        sim.fail("QUEUE_FREE reads " + std::to_string(free) + " after the core reset emptied the queue");
    if (!(error & ERROR_RESET_SEEN))
        sim.fail("ERROR bit 7 not set by a core reset that lost queued writes");

    stop.relock(sim);
    wait_queue_empty(sim);
    expect_memory(sim, base, std::vector<uint16_t>(count, 0x5A), "queued writes lost to the core reset");
    sim.spi_write(base, {0x11});
    wait_queue_empty(sim);
    expect_memory(sim, base, {0x11}, "write after the reset");
    if (!stop.settle(sim))
        return;
    if (!sim.wait_new_frames(2, "frames after the reset"))
        return;
    sim.finish_checks();
    sim.check_error_register(1);
}

void spi_cut(Sim& sim, bool read, int address, const std::vector<uint16_t>& words, int count, int bits) {
    SpiMaster::Transaction transaction;
    transaction.read = read;
    transaction.address = address;
    transaction.words = words;
    transaction.read_words = count;
    transaction.cut_bits = bits;
    sim.spi.queue.push_back(transaction);
    sim.spi.kick(sim.now);
    size_t before = sim.spi.finished.size();
    sim.run_until([&] { return sim.spi.finished.size() > before && !sim.spi.busy(); }, 200 * FS_PER_US, "a cut transaction");
}

void expect_registers(Sim& sim, int address, const std::vector<uint16_t>& want, const std::string& what) {
    auto got = sim.spi_read(address, int(want.size()));
    for (size_t index = 0; index < want.size(); index++)
        if (got[index] != want[index])
            sim.fail(what + ": 0x" + Sim::hex(unsigned(address + index)) + " reads 0x" + Sim::hex(got[index]) + ", expected 0x" +
                     Sim::hex(want[index]));
}

void case_cut_word(Sim& sim) {
    if (!sim.start(1, 0, 0))
        return;
    if (!sim.wait_new_frames(2, "steady display"))
        return;

    // registers: OSD_X to OSD_ROWS, cut at several points
    const std::vector<uint16_t> before = {0x0101, 0x0202, 0x0303, 0x0404};
    struct Cut {
        int bits;
        int whole_words;
    };
    static const Cut cuts[] = {{10, 0}, {16, 0}, {16 + 15, 0}, {16 + 16 + 1, 1}, {16 + 32 + 9, 2}, {16 + 48 + 15, 3}};
    for (const Cut& cut : cuts) {
        sim.spi_write(REG_OSD_X, before);
        spi_cut(sim, false, REG_OSD_X, {0x1111, 0x2222, 0x3333, 0x4444}, 0, cut.bits);
        std::vector<uint16_t> want = before;
        for (int index = 0; index < cut.whole_words; index++)
            want[index] = uint16_t(0x1111 * (index + 1));
        expect_registers(sim, REG_OSD_X, want, "register write cut after " + std::to_string(cut.bits) + " bits");
    }
    sim.spi_write(REG_OSD_X, {0, 0, 0, 0});

    // memory: the queue takes the whole words only
    const int base = CHAR_BASE + 0x400;
    sim.spi_write(base, {0x10, 0x20, 0x30});
    wait_queue_empty(sim);
    spi_cut(sim, false, base, {0x41, 0x42, 0x43}, 0, 16 + 32 + 9);
    wait_queue_empty(sim);
    expect_memory(sim, base, {0x41, 0x42, 0x30}, "memory write cut in its third word");

    // a cut read, then transactions that must work
    spi_cut(sim, true, REG_ID, {}, 2, 16 + 8 + 5);
    expect_registers(sim, REG_ID, {0x5CA1, 0x0103}, "read after a cut read");
    spi_cut(sim, false, REG_OSD_X, {0x1111}, 0, 16 + 9);
    sim.spi_write(REG_OSD_X + 3, {0x0404});
    expect_registers(sim, REG_OSD_X, {0, 0, 0, 0x0404}, "write after a cut write");
    sim.spi_write(REG_OSD_X + 3, {0});

    sim.run_for(2 * sim.panel_frame());
    sim.finish_checks();
    sim.check_error_register(0);
}

void case_unmapped(Sim& sim) {
    set_sck(sim, 6.5e6);
    if (!sim.start(1, 0, 0))
        return;
    if (!sim.wait_new_frames(2, "steady display"))
        return;

    // mapped entries that a partial address decode would reach
    sim.spi_write(REG_OSD_X, {0x0055});
    sim.spi_write(CHAR_BASE, {0x66});
    sim.run_for(20 * FS_PER_US);
    auto timing = sim.spi_read(0x0010, 8);
    int lut = read_one(sim, 0x3030);

    static const int unmapped[] = {0x008F, 0x00A0, 0x001D, 0x001F, 0x0026, 0x002F, 0x0038, 0x003F,
                                   0x0044, 0x004F, 0x0057, 0x005F, 0x006C, 0x006F, 0x007C, 0x007F,
                                   0x008B, 0x0FFF, 0x1800, 0x1FFF, 0x3300, 0x3FFF, 0x4010, 0x4030,
                                   0x5000, 0x7030, 0x7FFF};
    for (int address : unmapped) {
        clear_errors(sim);
        sim.spi_write(address, {0xBEEF});
        int error = read_one(sim, REG_ERROR);
        if (!(error & ERROR_REFUSED))
            sim.fail("write to unlisted 0x" + Sim::hex(address) + " did not set ERROR bit 6 (ERROR 0x" + Sim::hex(error) + ")");
        clear_errors(sim);
        int value = read_one(sim, address);
        error = read_one(sim, REG_ERROR);
        if (value != 0)
            sim.fail("read of unlisted 0x" + Sim::hex(address) + " returned 0x" + Sim::hex(value));
        if (!(error & ERROR_REFUSED))
            sim.fail("read of unlisted 0x" + Sim::hex(address) + " did not set ERROR bit 6 (ERROR 0x" + Sim::hex(error) + ")");
    }
    sim.run_for(20 * FS_PER_US);
    if (read_one(sim, REG_OSD_X) != 0x0055 || (read_one(sim, CHAR_BASE) & 0xFF) != 0x66 || sim.spi_read(0x0010, 8) != timing ||
        read_one(sim, 0x3030) != lut)
        sim.fail("a write to an unlisted address changed a listed register or memory entry");

    // a burst that runs from listed into unlisted addresses
    clear_errors(sim);
    sim.spi_write(0x0036, {0x2020, 0x0001, 0xBEEF});
    int error = read_one(sim, REG_ERROR);
    if (!(error & ERROR_REFUSED))
        sim.fail("a write burst running into 0x0038 did not set ERROR bit 6");
    expect_registers(sim, 0x0036, {0x2020, 0x0001}, "listed part of a write burst");
    clear_errors(sim);
    auto words = sim.spi_read(0x0036, 3);
    error = read_one(sim, REG_ERROR);
    if (words[2] != 0 || !(error & ERROR_REFUSED))
        sim.fail("a read burst running into 0x0038 returned 0x" + Sim::hex(words[2]) + " with ERROR 0x" + Sim::hex(error));
    sim.spi_write(0x0036, {0, 0});

    // read-only registers ignore writes without an error
    clear_errors(sim);
    sim.spi_write(REG_ID, {0x1234, 0x4321});
    error = read_one(sim, REG_ERROR);
    if (error & ERROR_REFUSED)
        sim.fail("a write to ID and VERSION set ERROR bit 6");
    expect_registers(sim, REG_ID, {0x5CA1, 0x0103}, "read-only registers after a write");

    sim.run_for(sim.panel_frame());
    sim.finish_checks();
    sim.check_error_register(0);
}

RegisterCase queue_overflow("host_queue_overflow", case_queue_overflow);
RegisterCase core_reset_access("host_core_reset_access", case_core_reset_access);
RegisterCase writes_across_reset("host_writes_across_reset", case_writes_across_reset);
RegisterCase cut_word("spi_cut_word", case_cut_word);
RegisterCase unmapped("spi_unmapped", case_unmapped);

}  // namespace
