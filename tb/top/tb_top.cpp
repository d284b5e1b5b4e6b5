#include "sim.h"

namespace {

using namespace tb;

void case_mode_drift(Sim& sim, int mode, double offset_ppm, int frames) {
    drift_clocks(sim);
    if (!sim.start(mode, offset_ppm, 50))
        return;
    sim.run_for(Time(frames) * sim.panel_frame());
    sim.finish_checks();
    sim.check_error_register(0);
    sim.check_counters();
    if (offset_ppm < 0 && sim.shadow_repeated == 0)
        sim.fail("a slower source must repeat frames, none repeated");
    if (offset_ppm > 0 && sim.shadow_dropped == 0)
        sim.fail("a faster source must drop frames, none dropped");
}

enum class Loss { clock, syncs, vs };

// with VS alone stopped, HS and DE keep running, so only the frame line count
// can reveal the loss, which counts from the first missed VS
void case_loss(Sim& sim, Loss loss, int mode = 1) {
    drift_clocks(sim);
    if (!sim.start(mode, 120, 30))
        return;
    if (!sim.wait_new_frames(3, "steady display"))
        return;
    sim.run_for(random_within(sim, sim.source_frame()));
    Time lost_at = sim.now;
    if (loss == Loss::clock)
        sim.source.stop_clock(sim.now);
    else if (loss == Loss::syncs)
        sim.source.stop_syncs(sim.now);
    else
        sim.source.stop_vs();

    if (loss == Loss::vs) {
        sim.run_for(sim.source_frame() + 4 * sim.panel_frame());
        lost_at = sim.source.missed_vs_at;
        if (lost_at == NEVER) {
            sim.fail("VS stopped: no VS was missed");
            return;
        }
        sim.source.start_vs(sim.now);
    } else {
        sim.run_for(4 * sim.panel_frame());
        std::uniform_int_distribution<int> line(0, sim.source.timing->total_lines - 1);
        if (loss == Loss::clock)
            sim.source.start_clock(sim.now + 1000, line(sim.random));
        else
            sim.source.start_syncs(sim.now, line(sim.random));
    }
    sim.run_for(5 * sim.source_frame());
    sim.finish_checks();
    const char* what = loss == Loss::clock ? "clock stopped" : loss == Loss::syncs ? "syncs stopped" : "VS stopped";
    check_loss_sequence(sim, lost_at, what);
    sim.check_error_register(0);
}

void case_mode_change(Sim& sim) {
    drift_clocks(sim);
    if (!sim.start(1, -80, 30))
        return;
    if (!sim.wait_new_frames(3, "steady display"))
        return;
    sim.run_for(random_within(sim, sim.source_frame()));
    Time changed_at = sim.now;
    sim.source.switch_mode(2);
    sim.run_for(7 * sim.source_frame());
    sim.finish_checks();
    check_loss_sequence(sim, changed_at, "mode change");
    bool mode2_shown = false;
    for (const auto& entry : sim.shown)
        if (entry.second >= 0 && sim.source.frames[entry.second].mode == 2)
            mode2_shown = true;
    if (!mode2_shown)
        sim.fail("no mode 2 frame shown after the change");
    sim.check_error_register(0);
}

// soft reset of one domain in mid-traffic, with a pixel or an spi access in
// the first cycle after it is released
void case_soft_reset(Sim& sim, int domain, int mode = 1) {
    static const char* names[4] = {"src", "core", "mem", "pnl"};
    drift_clocks(sim);
    if (!sim.start(mode, 60, 30))
        return;
    if (!sim.wait_new_frames(3, "steady display"))
        return;

    // place the end of the CONTROL write a few clocks into active line 10
    const ModeTiming& timing = *sim.source.timing;
    double clock_s = sim.source.clock.period_s();
    Time write_length = Time(32 * 2 + 4) * Time(sim.spi.half_period_fs);
    if (!sim.run_until([&] { return sim.source.line == 10 && sim.source.column == 0; }, 2 * sim.source_frame(),
                       "active line 10"))
        return;
    Time line_start = sim.now;
    Time target = line_start + sim.source_frame() + Time(4 * clock_s * FS_PER_S);
    // The src reset is released 3.05 us after the end of the write (256
    // core_clk cycles from its last bits), so the write ends that much earlier
    // to put the release, not the assertion, in the middle of the active line.
    if (domain == 0)
        target += Time(timing.active_clocks / 2 * clock_s * FS_PER_S) - Time(3.05 * FS_PER_US);
    sim.run_for(target - write_length - sim.now);

    bool spi_at_release = false;
    uint16_t id_after_release = 0;
    bool id_checked = false;
    Time released_at = NEVER;
    sim.on_reset_edge = [&](int edge_domain, int level) {
        if (edge_domain == domain && !level && released_at == NEVER) {
            released_at = sim.now;
            if (domain != 0) {
                sim.spi.read(REG_ID, 1);
                sim.spi.kick(sim.now);
                spi_at_release = true;
            }
        }
    };
    if (domain == 2) {
        sim.top->sdram_reinit_arm = 1;
    }
    size_t finished_before = sim.spi.finished.size();
    sim.spi_write(REG_CONTROL, {uint16_t(CONTROL_DEFAULT | (1 << (8 + domain)))});
    sim.top->sdram_reinit_arm = 0;
    if (!sim.run_until([&] { return released_at != NEVER; }, 200 * FS_PER_US, std::string(names[domain]) + " reset release"))
        return;
    if (spi_at_release) {
        sim.run_until([&] { return !sim.spi.busy(); }, 200 * FS_PER_US, "spi read after release");
        for (size_t index = finished_before; index < sim.spi.finished.size(); index++)
            if (sim.spi.finished[index].read) {
                id_after_release = sim.spi.finished[index].result[0];
                id_checked = true;
            }
        if (!id_checked || id_after_release != 0x5CA1)
            sim.fail("ID read in the first cycle after the " + std::string(names[domain]) + " reset: 0x" +
                     Sim::hex(id_after_release) + ", expected 5ca1");
        else
            sim.note("ID read from the first cycle after the reset release: 0x5ca1");
    }
    if (domain == 0) {
        sim.source.restart_relock(sim.now);
        sim.run_for(100 * FS_PER_NS);
        if (sim.pixel_after_release[0] != 1)
            sim.fail("no pixel could be placed in the first src_clk cycle after the src reset release");
        else
            sim.note("a pixel was on the source bus in the first src_clk cycle after the release");
    }

    Time assert_at = sim.reset_assert_times[domain].empty() ? 0 : sim.reset_assert_times[domain].back();
    sim.note(std::string(names[domain]) + " reset held " + Sim::format_us(released_at - assert_at));
    Time ready_at = NEVER;
    if (domain == 1 || domain == 2) {
        if (!sim.run_until([&] { return bool(sim.top->probe_mem_ready); }, 2000 * FS_PER_US, "mem_ready after the reset"))
            return;
        ready_at = sim.now;
    }
    if (!sim.wait_new_frames(3, "display after the reset"))
        return;
    sim.run_for(2 * sim.panel_frame());
    sim.finish_checks();
    if (ready_at != NEVER)
        expect_first_frame_after(sim, ready_at, std::string(names[domain]) + " reset");
    if (domain == 0)
        check_loss_sequence(sim, assert_at, "src reset");
    else if (sim.reset_frames.empty())
        sim.fail("no panel frame fell in the window of the " + std::string(names[domain]) + " reset");
    sim.check_error_register(domain == 1 || domain == 2 || domain == 3 ? 1 : 0);
}

// One faulty active line in mid-frame. A short or long DE line leaves the
// mode there. A missing DE line is a blanking line after the frame's first
// active line and before the lock's last, which under a proven lock is a
// change of the source. Each is a loss at the HS that ends the line, and the
// VS that follows opens the first frame of the relock.
void case_line_fault(Sim& sim, SourceModel::LineFault fault) {
    drift_clocks(sim);
    if (!sim.start(1, 90, 30))
        return;
    if (!sim.wait_new_frames(3, "steady display"))
        return;
    const char* what = fault == SourceModel::LineFault::short_de  ? "short DE line"
                       : fault == SourceModel::LineFault::long_de ? "long DE line"
                                                                  : "missing DE line";

    std::vector<ReceivedFrame> received;
    record_panel_frames(sim, received);
    std::vector<Time> losses;
    sim.on_core_cycle_hook = [&] {
        if (sim.loss_this_cycle)
            losses.push_back(sim.now);
    };

    // the src_clk edge that samples the HS ending the faulty line
    const ModeTiming& timing = *sim.source.timing;
    Time line_end_at = NEVER;
    sim.on_step_hook = [&] {
        if (line_end_at == NEVER && sim.source.fault_at != NEVER && sim.source.line == sim.source.fault_line &&
            sim.source.column == timing.hs_start + 1)
            line_end_at = sim.source.last_sample;
    };

    sim.source.plant_line_fault(fault, timing.active_lines / 2, 3);
    if (!sim.run_until([&] { return sim.source.fault_at != NEVER; }, 3 * sim.source_frame(), "the faulty line"))
        return;
    Time fault_at = sim.source.fault_at;
    int faulty = sim.source.fault_frame;
    int new_before = sim.frames_new;
    sim.run_for(6 * sim.source_frame());
    sim.on_frame_hook = nullptr;
    sim.on_core_cycle_hook = nullptr;
    sim.on_step_hook = nullptr;
    sim.finish_checks();
    for (const auto& frame : sim.source.frames)
        if (frame.id == faulty && (frame.completed || frame.shown))
            sim.fail("source frame " + std::to_string(faulty) + " with the faulty line was " +
                     (frame.shown ? "shown" : "completed"));
    if (sim.frames_new - new_before < 3)
        sim.fail("only " + std::to_string(sim.frames_new - new_before) + " new frames shown after the faulty line");

    auto error = sim.spi_read(REG_ERROR, 1);
    sim.note("ERROR register 0x" + Sim::hex(error[0]));
    if (error[0] & 0x7)
        sim.fail("ERROR register 0x" + Sim::hex(error[0]) + ": underflow or overflow bits set");
    if (!(error[0] & 0x08))
        sim.fail(std::string("ERROR bit 3 (source lost) not set after the ") + what);

    // the loss at the end of the faulty line, and none before
    if (line_end_at == NEVER) {
        sim.fail("the source never sent the HS that ends the faulty line");
        return;
    }
    double panel = double(sim.panel_frame());
    auto in_frames = [&](Time span) { return std::to_string(double(span) / panel); };
    Time source_cycle = Time(sim.source.clock.period_s() * FS_PER_S);
    Time core_cycle = Time(FS_PER_S / 75e6);
    Time tolerance = LOSS_SOURCE_CYCLES * source_cycle + LOSS_CORE_CYCLES * core_cycle;
    Time lost_at = NEVER;
    for (Time loss : losses) {
        if (loss <= line_end_at)
            sim.fail(std::string("src_lost rose ") + before_or_after(loss, line_end_at) +
                     " the HS that ends the faulty line, before that line ended");
        else if (lost_at == NEVER)
            lost_at = loss;
    }
    if (lost_at == NEVER) {
        sim.fail(std::string("no loss after the ") + what);
    } else {
        std::string text = std::string("src_lost rose ") + Sim::format_us(lost_at - fault_at) + " after the start of the " +
                           what + ", " + Sim::format_us(lost_at - line_end_at) + " after its HS (limit " +
                           Sim::format_us(tolerance) + ", " + std::to_string(LOSS_SOURCE_CYCLES) + " src_clk and " +
                           std::to_string(LOSS_CORE_CYCLES) + " core_clk cycles)";
        sim.note(text);
        if (lost_at - line_end_at > tolerance)
            sim.fail(text + ": not at the end of the faulty line");
    }

    // black from the first output frame begun after the loss, within two panel frames of the line
    if (lost_at != NEVER) {
        expect_black_after_loss(sim, received, lost_at);
    }
    Time first_black = first_black_after(received, fault_at);
    if (first_black == NEVER) {
        sim.fail(std::string("no black panel frame after the ") + what);
    } else {
        sim.note("first black pixel " + Sim::format_us(first_black - fault_at) + " (" + in_frames(first_black - fault_at) +
                 " panel frames) after the start of the " + what + ", limit " + Sim::format_us(2 * sim.panel_frame()));
        if (first_black > fault_at + 2 * sim.panel_frame())
            sim.fail(std::string("black came ") + Sim::format_us(first_black - fault_at) + " after the " + what +
                     ", limit two panel frames (" + Sim::format_us(2 * sim.panel_frame()) + ")");
    }

    // The source model takes the VS after the faulty line as the first
    // stable one, and the relock counts from it. The frame that it opens
    // must complete.
    check_loss_sequence(sim, fault_at, what);
    Time stable_vs = sim.source.first_clean_vs_after_interruption;
    const SourceFrame* opened = nullptr;
    for (const auto& frame : sim.source.frames)
        if (stable_vs != NEVER && frame.first_pixel > stable_vs && !opened)
            opened = &frame;
    if (!opened)
        sim.fail("no source frame began after the first stable VS");
    else if (!opened->completed)
        sim.fail("source frame " + std::to_string(opened->id) + ", opened at the first stable VS " +
                 Sim::format_us(stable_vs - fault_at) + " after the " + what + ", never completed");
}

void case_watchdog_reset(Sim& sim) {
    drift_clocks(sim);
    if (!sim.start(1, -60, 30))
        return;
    if (!sim.wait_new_frames(3, "steady display"))
        return;
    sim.run_for(random_within(sim, sim.source_frame()));
    Time lost_at = sim.now;
    sim.source.stop_clock(sim.now);
    if (!sim.run_until([&] { return sim.top->probe_src_loss_reset; }, 20 * FS_PER_US, "the watchdog reset"))
        return;
    sim.note("watchdog reset " + Sim::format_us(sim.now - lost_at) + " after the clock stopped");
    sim.run_for(3 * sim.panel_frame());
    sim.source.start_clock(sim.now + 1000, 0);
    if (!sim.run_until([&] { return !sim.reset_release_times[0].empty() && sim.reset_release_times[0].back() > lost_at; },
                       100 * FS_PER_US, "the src reset release"))
        return;
    sim.run_for(100 * FS_PER_NS);
    if (sim.pixel_after_release[0] != 1)
        sim.fail("no pixel on the source bus in the first src_clk cycle after the watchdog released the src reset");
    else
        sim.note("a pixel was on the source bus in the first src_clk cycle after the watchdog release");
    sim.run_for(5 * sim.source_frame());
    sim.finish_checks();
    check_loss_sequence(sim, lost_at, "watchdog");
    sim.check_error_register(0);
}

// A completion and an output frame start in one core_clk cycle, forced by
// steering the source clock: the source frame period is trimmed until the
// completion falls on the cycle of an output frame start.
void case_collision(Sim& sim) {
    if (!sim.start(2, 0, 0))
        return;
    std::vector<Time> starts, completions;
    sim.on_core_cycle_hook = [&] {
        if (sim.top->probe_output_frame_start)
            starts.push_back(sim.now);
        if (sim.top->probe_frame_complete)
            completions.push_back(sim.now);
    };
    Time frame = sim.panel_frame();
    Time deadline = sim.now + 120 * frame;
    size_t seen = 0;
    while (sim.now < deadline && sim.coincidences == 0 && sim.failures.empty()) {
        sim.run_until([&] { return completions.size() > seen; }, 3 * frame, "a completion");
        if (completions.size() <= seen || starts.empty())
            break;
        seen = completions.size();
        Time completion = completions.back();
        Time nearest = starts.back();
        double offset = double(int64_t(completion) - int64_t(nearest));
        if (offset > 0.5 * double(frame))
            offset -= double(frame);
        // next completion moves by the source period minus the panel period
        double step = -offset;
        double limit = 0.08 * double(frame);
        if (std::fabs(offset) < 40e6)
            step = -0.5 * offset;
        if (std::fabs(offset) < 6e6)
            step = offset > 0 ? -2e6 : 2e6;
        step = std::max(-limit, std::min(limit, step));
        double period = double(sim.source_frame()) + step + double(frame) - double(sim.source_frame());
        // within a twentieth of the locked rate, inside the rate check's sixteenth
        sim.source.clock.scale = std::max(0.95, std::min(1.05, sim.source.clock.scale * double(sim.source_frame()) / period));
    }
    if (sim.coincidences == 0) {
        sim.fail("could not place a completion on the cycle of an output frame start");
        return;
    }
    sim.note("completion and output frame start met in one cycle at " + Sim::format_us(sim.now));
    sim.source.clock.scale = 1.0;
    sim.run_for(4 * sim.panel_frame());
    sim.finish_checks();
    uint16_t error = sim.spi_read(REG_ERROR, 1)[0];
    if (error & 0x08)
        sim.fail("ERROR register 0x" + Sim::hex(error) + ": the source was lost while its clock was steered");
    sim.check_error_register(0);
}

// register writes during display: OSD window and memories, color tables,
// CONTROL last so that the OSD appears in one step
void case_osd_lut(Sim& sim) {
    const ModelSet* plain = sim.model_of_mode.at(1);
    auto lut_entry = sim.options.models.find("1lut");
    auto osd_entry = sim.options.models.find("1osd");
    if (sim.alternatives.size() < 2 || lut_entry == sim.options.models.end() || osd_entry == sim.options.models.end()) {
        sim.fail("osd case needs the model outputs 1lut and 1osd");
        return;
    }
    const ModelSet* lut_only = sim.alternatives[0];
    const ModelSet* with_osd = sim.alternatives[1];
    if (!sim.start(1, 40, 20))
        return;
    if (!sim.wait_new_frames(3, "steady display"))
        return;

    Time writes_started = sim.now;
    sim.pixel_set_check = [&](const LvdsReceiver::Frame& frame, const Image&, int chosen) {
        if (frame.first_pixel < writes_started || chosen < 0)
            return false;
        const SourceFrame& source_frame = sim.source.frames[chosen];
        const Image* options[3] = {&sim.expected_image(plain, source_frame.id), &sim.expected_image(lut_only, source_frame.id),
                                   &sim.expected_image(with_osd, source_frame.id)};
        for (int y = 0; y < frame.image.height; y++)
            for (int x = 0; x < frame.image.width; x++) {
                uint32_t got = frame.image.at(x, y);
                for (int shift = 0; shift < 24; shift += 8) {
                    bool ok = false;
                    for (const Image* option : options)
                        ok |= ((got >> shift) & 0xFF) == ((option->at(x, y) >> shift) & 0xFF);
                    if (!ok)
                        return false;
                }
            }
        return true;
    };

    // font rows only for the codes in the character memory, since no other
    // code can be drawn
    std::set<int> codes;
    for (const auto& write : with_osd->registers)
        if (write.first >= 0x1000 && write.first < 0x1800)
            codes.insert(write.second);
    std::vector<std::pair<int, int>> writes;
    int control = -1;
    for (const auto& write : with_osd->registers) {
        if (write.first == REG_CONTROL)
            control = write.second;
        else if (write.first < 0x2000 || write.first >= 0x3000 || codes.count((write.first - 0x2000) / 16))
            writes.push_back(write);
    }
    std::sort(writes.begin(), writes.end());
    size_t index = 0;
    while (index < writes.size()) {
        int base = writes[index].first;
        std::vector<uint16_t> words;
        while (index < writes.size() && writes[index].first == base + int(words.size()) && words.size() < 256)
            words.push_back(uint16_t(writes[index++].second));
        sim.spi_write(base, words);
    }
    if (control >= 0)
        sim.spi_write(REG_CONTROL, {uint16_t(control)});
    Time writes_done = sim.now;
    sim.note("register writes took " + Sim::format_us(writes_done - writes_started) + " during display");

    // from the next output frame start on, frames are exactly the new setting
    sim.model_of_mode[1] = with_osd;
    Time exact_from = NEVER;
    sim.on_core_cycle_hook = [&] {
        if (sim.top->probe_output_frame_start && exact_from == NEVER && sim.now > writes_done + 10 * FS_PER_US)
            exact_from = sim.now;
    };
    sim.pixel_set_check = [&, previous = sim.pixel_set_check](const LvdsReceiver::Frame& frame, const Image& want, int chosen) {
        if (exact_from != NEVER && frame.first_pixel > exact_from + sim.panel_frame())
            return false;
        return previous(frame, want, chosen);
    };
    if (!sim.wait_new_frames(4, "frames with the new settings"))
        return;
    sim.finish_checks();
    sim.check_error_register(0);
}

// a flipped bit on one data pair must make the compare fail
void case_flip(Sim& sim) {
    if (!sim.start(1, 0, 0))
        return;
    if (!sim.wait_new_frames(2, "steady display"))
        return;
    int received = sim.frames_received;
    sim.run_until([&] { return sim.frames_received > received; }, 3 * sim.panel_frame(), "a frame boundary");
    Time bit = Time(1.0 / (7.0 * PNL_HZ) * FS_PER_S);
    Time line = sim.panel_line();
    sim.flip_mask = 1 << 5;
    sim.flip_on = sim.now + sim.panel_frame() / 2 + line / 4;
    sim.flip_off = sim.flip_on + bit;
    int failures_before = int(sim.failures.size());
    int mismatched_before = sim.frames_mismatched;
    sim.run_for(3 * sim.panel_frame());
    int mismatched = sim.frames_mismatched - mismatched_before;
    int pixels = sim.mismatched_pixels_last;
    std::vector<std::string> seen(sim.failures.begin() + failures_before, sim.failures.end());
    sim.failures.resize(failures_before);
    if (mismatched == 1 && pixels == 1) {
        sim.note("the flipped bit made exactly one frame differ in one pixel, as required: " + (seen.empty() ? std::string() : seen[0]));
    } else {
        sim.fail("a flipped bit on lvds_data[5] gave " + std::to_string(mismatched) + " mismatched frames and " +
                 std::to_string(pixels) + " pixels, expected one frame with one pixel");
        for (const auto& text : seen)
            sim.fail("  " + text);
    }
    sim.finish_checks();
}

// the synthesized netlist displays frames from its source, in the mode named
void case_netlist_smoke(Sim& sim, int mode) {
    if (!sim.options.netlist) {
        sim.fail("netlist_smoke needs --netlist and a netlist build");
        return;
    }
    if (!sim.start(mode, 0, 0))
        return;
    if (!sim.wait_new_frames(3, "three new frames from the netlist"))
        return;
    sim.finish_checks();
    sim.check_error_register(0);
}

// One table entry loaded over SPI before the source clock starts, then a
// source of its timing through the netlist. The entry is that of the model
// output t_netlist_single (tests/cases/entries/netlist_table.json). Its
// frame is half blanking, like the CI modes, because at the CI geometry an
// output frame starts a third of a panel frame before its first pixel, and
// a source of 50 active lines in 60 reached 2.18 source frames at the first
// pixel in the worst phase.
void case_netlist_table(Sim& sim) {
    if (!sim.options.netlist) {
        sim.fail("netlist_smoke_table needs --netlist and a netlist build");
        return;
    }
    auto found = sim.named_models.find("t_netlist_single");
    if (found == sim.named_models.end()) {
        sim.fail("no model output t_netlist_single");
        return;
    }
    TableEntry entry;
    int index = 0;
    if (!entry_from_writes(found->second->table, entry, index)) {
        sim.fail("model output t_netlist_single has no table entry (table.txt)");
        return;
    }
    int timing = TIMING_TABLE + index;
    double clock_hz = double(entry.line_total) * entry.frame_total * PNL_HZ / Sim::panel_clocks();
    if (!sim.add_table_mode(timing, found->second, clock_hz))
        return;
    int code = sim.code_of(timing);
    char text[200];
    std::snprintf(text, sizeof text, "entry %d (code %d): %d of %d clocks, %d of %d lines, %s, window %d x %d at (%d, %d)",
                  index, code, entry.line_active, entry.line_total, entry.frame_active, entry.frame_total,
                  entry.pairs ? "pairs" : "single pixels", entry.width, entry.height, entry.left, entry.top);
    sim.note(text);
    if (sim.take_line_of(timing) != 0)
        sim.fail("the window top " + std::to_string(entry.top) + " lies below the prefetch lines, where a frame is "
                 "neither black nor whole and the netlist check cannot name it");

    // load without a source clock
    sim.source.clock.stop();
    sim.top->src_de = 0;
    sim.top->src_hs = 0;
    sim.top->src_vs = 0;
    sim.top->src_data = 0;
    Time limit = sim.now + 2000 * FS_PER_US;
    while (sim.spi_read(REG_ID, 1)[0] != 0x5CA1) {
        if (sim.now > limit) {
            sim.fail("the host port never answered with its ID");
            return;
        }
        sim.run_for(10 * FS_PER_US);
    }
    if (!sim.load_table_mode(timing))
        return;
    uint16_t commit = sim.spi_read(REG_TABLE_COMMIT, 1)[0];
    uint16_t reasons = sim.spi_read(REG_TABLE_REFUSED, 1)[0];
    sim.note("TABLE_COMMIT 0x" + Sim::hex(commit) + ", TABLE_REFUSED 0x" + Sim::hex(reasons) + " without a source clock");
    if (commit != 1 || reasons)
        sim.fail("TABLE_COMMIT 0x" + Sim::hex(commit) + " and TABLE_REFUSED 0x" + Sim::hex(reasons) +
                 " after the commit without a source clock, expected pending (0x0001) and no reason");

    sim.source.start_line = 0;
    sim.source_start = sim.now + 1000;
    if (!sim.start(timing, 0, 0))
        return;
    if (!sim.wait_new_frames(3, "three new frames of the entry from the netlist"))
        return;

    // lock and table state
    uint16_t status = sim.spi_read(REG_STATUS, 1)[0];
    uint16_t source_mode = sim.spi_read(REG_SOURCE_MODE, 1)[0];
    commit = sim.spi_read(REG_TABLE_COMMIT, 1)[0];
    sim.note("STATUS 0x" + Sim::hex(status) + ", SOURCE_MODE " + std::to_string(source_mode) + ", TABLE_COMMIT 0x" +
             Sim::hex(commit) + " with the entry shown");
    if ((status & 7) != 1 || status >> 14 & 1 || source_mode != code)
        sim.fail("STATUS 0x" + Sim::hex(status) + " and SOURCE_MODE " + std::to_string(source_mode) +
                 ", expected locked with bits 2:1 at 0, bit 14 clear and SOURCE_MODE " + std::to_string(code));
    if (commit)
        sim.fail("TABLE_COMMIT 0x" + Sim::hex(commit) + " with the source running, expected the table taken (0x0000)");

    sim.finish_checks();
    uint16_t error = sim.spi_read(REG_ERROR, 1)[0];
    sim.note("ERROR register 0x" + Sim::hex(error));
    if (error & ~0x0080)
        sim.fail("ERROR register 0x" + Sim::hex(error) + ", expected no bit but 7 (reset seen)");
}

std::map<std::string, CaseFunction> all_cases() {
    std::map<std::string, CaseFunction> cases;
    cases["mode1_drift"] = [](Sim& sim) { case_mode_drift(sim, 1, -50000, 30); };
    cases["mode2_drift"] = [](Sim& sim) { case_mode_drift(sim, 2, 50000, 30); };
    cases["loss_clock_stop"] = [](Sim& sim) { case_loss(sim, Loss::clock); };
    cases["loss_sync_stop"] = [](Sim& sim) { case_loss(sim, Loss::syncs); };
    cases["loss_vs_stop"] = [](Sim& sim) { case_loss(sim, Loss::vs); };
    cases["mode_change"] = case_mode_change;
    cases["reset_src"] = [](Sim& sim) { case_soft_reset(sim, 0); };
    cases["reset_core"] = [](Sim& sim) { case_soft_reset(sim, 1); };
    cases["reset_mem"] = [](Sim& sim) { case_soft_reset(sim, 2); };
    cases["reset_pnl"] = [](Sim& sim) { case_soft_reset(sim, 3); };
    cases["reset_watchdog"] = case_watchdog_reset;
    cases["collision"] = case_collision;
    cases["osd_lut_writes"] = case_osd_lut;
    cases["flipped_bit"] = case_flip;
    cases["line_short"] = [](Sim& sim) { case_line_fault(sim, SourceModel::LineFault::short_de); };
    cases["line_long"] = [](Sim& sim) { case_line_fault(sim, SourceModel::LineFault::long_de); };
    cases["line_missing"] = [](Sim& sim) { case_line_fault(sim, SourceModel::LineFault::missing_de); };
    cases["mode3_drift"] = [](Sim& sim) { case_mode_drift(sim, 3, 50000, 30); };
    cases["mode3_loss_clock_stop"] = [](Sim& sim) { case_loss(sim, Loss::clock, 3); };
    cases["mode3_loss_sync_stop"] = [](Sim& sim) { case_loss(sim, Loss::syncs, 3); };
    cases["mode3_loss_vs_stop"] = [](Sim& sim) { case_loss(sim, Loss::vs, 3); };
    cases["mode3_reset_src"] = [](Sim& sim) { case_soft_reset(sim, 0, 3); };
    cases["mode3_reset_core"] = [](Sim& sim) { case_soft_reset(sim, 1, 3); };
    cases["mode3_reset_mem"] = [](Sim& sim) { case_soft_reset(sim, 2, 3); };
    cases["mode3_reset_pnl"] = [](Sim& sim) { case_soft_reset(sim, 3, 3); };
    for (const auto& entry : registered_cases())
        cases[entry.first] = entry.second;
    if (FULL_BUILD)
        return registered_full_cases();
    return cases;
}

std::map<std::string, CaseFunction> netlist_cases() {
    std::map<std::string, CaseFunction> cases;
    cases["netlist_smoke"] = [](Sim& sim) { case_netlist_smoke(sim, 1); };
    cases["netlist_smoke_m3"] = [](Sim& sim) { case_netlist_smoke(sim, 3); };
    cases["netlist_smoke_table"] = case_netlist_table;
    return cases;
}

}  // namespace

using namespace tb;

int main(int argc, char** argv) {
    select_geometry(FULL_BUILD);
    Options options;
    for (int index = 1; index < argc; index++) {
        std::string argument = argv[index];
        auto value = [&]() -> std::string { return index + 1 < argc ? argv[++index] : ""; };
        if (argument == "--model") {
            std::string entry = value();
            auto equals = entry.find('=');
            options.models[entry.substr(0, equals)] = entry.substr(equals + 1);
        } else if (argument == "--out") {
            options.out = value();
        } else if (argument == "--patterns") {
            options.patterns = value();
        } else if (argument == "--seed") {
            options.seed = unsigned(std::stoul(value()));
        } else if (argument == "--sck") {
            options.sck_hz = std::stod(value());
        } else if (argument == "--sys-ppm") {
            options.sys_ppm = std::stod(value());
        } else if (argument == "--panel-ppm") {
            options.panel_ppm = std::stod(value());
        } else if (argument == "--drift-ppm") {
            options.drift_ppm = std::stod(value());
        } else if (argument == "--netlist") {
            options.netlist = true;
        } else if (argument == "--per-frame") {
            options.per_frame = true;
        } else if (argument == "--progress") {
            options.progress = true;
        } else if (argument == "--first-failure-ends") {
            options.first_failure_ends = true;
        } else if (argument == "--list") {
            for (const auto& entry : options.netlist ? netlist_cases() : all_cases())
                std::printf("%s\n", entry.first.c_str());
            return 0;
        } else if (!argument.empty() && argument[0] == '+') {
        } else {
            options.case_name = argument;
        }
    }

    // the production cases also run, unlisted, at the CI geometry as a quick trial
    auto cases = options.netlist ? netlist_cases() : all_cases();
    if (!options.netlist)
        cases.insert(registered_full_cases().begin(), registered_full_cases().end());
    auto found = cases.find(options.case_name);
    if (found == cases.end()) {
        std::fprintf(stderr, "unknown case '%s' (--list shows them)\n", options.case_name.c_str());
        return 2;
    }
    if (!options.out.empty())
        mkdir(options.out.c_str(), 0755);

    std::map<std::string, ModelSet> models;
    for (const auto& entry : options.models) {
        if (!load_model(entry.second, models[entry.first])) {
            std::printf("case %s: FAIL\n  model output %s missing or unreadable\n", options.case_name.c_str(), entry.second.c_str());
            return 1;
        }
    }
    if (!models.count("1") || !models.count("2")) {
        std::printf("case %s: FAIL\n  model outputs for modes 1 and 2 are required\n", options.case_name.c_str());
        return 1;
    }

    int status;
    {
        Sim sim(options);
        for (const auto& entry : models)
            sim.named_models[entry.first] = &entry.second;
        sim.model_of_mode[1] = &models["1"];
        sim.model_of_mode[2] = &models["2"];
        if (models.count("3"))
            sim.model_of_mode[3] = &models["3"];
        if (models.count("1lut") && models.count("1osd")) {
            sim.alternatives.push_back(&models["1lut"]);
            sim.alternatives.push_back(&models["1osd"]);
        }
        try {
            found->second(sim);
            sim.summary();
        } catch (const CaseEnded&) {
            sim.notes.push_back("ended at the first failure");
        }

        bool passed = sim.failures.empty();
        std::printf("case %s: %s\n", options.case_name.c_str(), passed ? "PASS" : "FAIL");
        for (const auto& text : sim.notes)
            std::printf("  %s\n", text.c_str());
        for (const auto& text : sim.failures)
            std::printf("  FAIL %s\n", text.c_str());
        status = passed ? 0 : 1;
#if VM_COVERAGE
        if (!options.out.empty())
            sim.context->coveragep()->write((options.out + "/coverage.dat").c_str());
#endif
    }
    return status;
}
