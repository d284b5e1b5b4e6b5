#include <cstdint>
#include <cstdio>
#include <memory>
#include <string>

#include "Vbuffer_manager.h"
#include "verilated.h"

// One source frame per step: its end code, generation, line count and drop flag, the lock held
// through it, and what the buffer manager must do with it.
struct Frame {
    const char *name;
    unsigned mode;
    unsigned code;
    unsigned generation;
    unsigned lines;
    bool dropped;
    bool completes;
    bool discarded;
};

int main() {
    auto context = std::make_unique<VerilatedContext>();
    auto top = std::make_unique<Vbuffer_manager>(context.get());
    unsigned failed = 0, passed = 0;

    auto tick = [&]() {
        top->clk = 0;
        top->eval();
        top->clk = 1;
        top->eval();
    };

    // entry 1 (code 5): 30 lines, generation 3; entry 15 (code 19): 1200 lines, generation 9
    for (int word = 0; word < 6; word++)
        top->table_heights[word] = 0;
    auto put_height = [&](unsigned entry, unsigned lines) {
        for (unsigned bit = 0; bit < 11; bit++)
            if ((lines >> bit) & 1)
                top->table_heights[(11 * entry + bit) / 32] |= 1u << ((11 * entry + bit) % 32);
    };
    put_height(1, 30);
    put_height(15, 1200);
    top->table_generations = (uint64_t(3) << 4) | (uint64_t(9) << 60);

    top->rst = 1;
    top->counter_rst = 1;
    top->mem_ready = 1;
    top->src_lost = 0;
    top->src_hold = 0;
    top->unsupported = 0;
    top->mode = 0;
    top->pix_valid = 0;
    top->pix_frame_start = 0;
    top->frame_end = 0;
    top->frame_code = 0;
    top->frame_generation = 0;
    top->frame_lines = 0;
    top->frame_dropped = 0;
    top->map_done = 0;
    top->wr_frame_acked = 0;
    top->output_frame_start = 0;
    for (int i = 0; i < 4; i++)
        tick();
    top->rst = 0;
    top->counter_rst = 0;
    tick();

    const Frame frames[] = {
        {"listed code, current generation", 5, 5, 3, 30, false, true, false},
        {"listed code, stale generation", 5, 5, 2, 30, false, false, false},
        {"listed code, short frame", 5, 5, 3, 29, false, false, true},
        {"built-in code 1", 1, 1, 0, 1080, false, true, false},
        {"code other than the lock", 1, 5, 3, 30, false, false, false},
        {"dropped frame", 1, 0, 0, 900, true, false, false},
        {"code 19, last entry", 19, 19, 9, 1200, false, true, false},
        {"code 20, outside the table", 20, 20, 9, 1200, false, false, false},
    };

    unsigned last_code = 0, last_generation = 0;
    for (const Frame &frame : frames) {
        unsigned frames_in = top->frames_in;
        top->mode = frame.mode;

        top->pix_valid = 1;
        top->pix_frame_start = 1;
        tick();
        top->pix_valid = 0;
        top->pix_frame_start = 0;
        for (int i = 0; i < 20; i++)
            tick();
        top->map_done = 1;
        tick();
        top->map_done = 0;
        top->wr_frame_acked = 1;
        tick();
        top->wr_frame_acked = 0;
        tick();

        // the identity is held from one cycle before the staged frame end
        top->frame_code = frame.code;
        top->frame_generation = frame.generation;
        top->frame_lines = frame.lines;
        top->frame_dropped = frame.dropped;
        tick();
        top->frame_end = 1;
        top->eval();
        bool discarded = false;
        tick();
        top->frame_end = 0;
        for (int i = 0; i < 3; i++) {
            discarded = discarded || top->frame_discarded;
            tick();
        }

        bool completed = top->frames_in == frames_in + 1;
        if (completed) {
            last_code = frame.code;
            last_generation = frame.generation;
        }

        // the output frame start takes the newest buffer with its code and generation
        top->output_frame_start = 1;
        tick();
        top->output_frame_start = 0;
        tick();

        bool ok = completed == frame.completes && discarded == frame.discarded &&
                  top->latest_mode == last_code && (last_code == 0 || (top->read_valid &&
                  top->read_mode == last_code && top->read_generation == last_generation));
        printf("%s %s: completed %d discarded %d latest_mode %u read_mode %u read_generation %u\n",
               ok ? "PASS" : "FAIL", frame.name, completed, discarded, unsigned(top->latest_mode),
               unsigned(top->read_mode), unsigned(top->read_generation));
        if (ok)
            passed++;
        else
            failed++;
    }
    top->final();
    printf("%u passed, %u failed\n", passed, failed);
    return failed == 0 && passed > 0 ? 0 : 1;
}
