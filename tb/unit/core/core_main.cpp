#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <memory>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vscaler_core.h"
#include "verilated.h"

struct Case {
    std::string name;
    unsigned read_code, read_generation, latest_code, table_generation, geometry_generation;
    uint64_t fields[9];
    unsigned take_line;
    unsigned width, height;
    std::vector<uint32_t> source;
    unsigned tile_columns, tile_rows;
    std::vector<uint32_t> map;
    unsigned panel_width, panel_height;
    std::vector<uint32_t> expected;
};

static bool read_hex(std::istream &in, uint64_t &value) {
    std::string token;
    if (!(in >> token))
        return false;
    char *end = nullptr;
    value = strtoull(token.c_str(), &end, 16);
    return *end == '\0';
}

static bool read_case(const std::string &path, Case &c) {
    std::ifstream in(path);
    if (!in || !(in >> c.name))
        return false;
    uint64_t value[5];
    for (int i = 0; i < 5; i++)
        if (!read_hex(in, value[i]))
            return false;
    c.read_code = unsigned(value[0]);
    c.read_generation = unsigned(value[1]);
    c.latest_code = unsigned(value[2]);
    c.table_generation = unsigned(value[3]);
    c.geometry_generation = unsigned(value[4]);
    for (uint64_t &field : c.fields)
        if (!read_hex(in, field))
            return false;
    if (!read_hex(in, value[0]))
        return false;
    c.take_line = unsigned(value[0]);
    auto image = [&](unsigned &w, unsigned &h, std::vector<uint32_t> &pixels) {
        uint64_t a, b;
        if (!read_hex(in, a) || !read_hex(in, b))
            return false;
        w = unsigned(a);
        h = unsigned(b);
        pixels.resize(size_t(w) * h);
        for (uint32_t &pixel : pixels) {
            if (!read_hex(in, a))
                return false;
            pixel = uint32_t(a);
        }
        return true;
    };
    std::string extra;
    return image(c.width, c.height, c.source) && image(c.tile_columns, c.tile_rows, c.map) &&
           image(c.panel_width, c.panel_height, c.expected) && !(in >> extra);
}

// geometry read port word: {generation, source height, source width, border, height, width,
// top, left, step_y, step_x}
static void pack_geometry(const Case &c, uint32_t *words) {
    for (int i = 0; i < 5; i++)
        words[i] = 0;
    auto put = [&](unsigned position, unsigned width, uint64_t value) {
        for (unsigned bit = 0; bit < width; bit++)
            if ((value >> bit) & 1)
                words[(position + bit) / 32] |= 1u << ((position + bit) % 32);
    };
    put(0, 16, c.fields[0]);
    put(16, 16, c.fields[1]);
    put(32, 12, c.fields[2]);
    put(44, 12, c.fields[3]);
    put(56, 12, c.fields[4]);
    put(68, 12, c.fields[5]);
    put(80, 24, c.fields[6]);
    put(104, 11, c.fields[7]);
    put(115, 11, c.fields[8]);
    put(126, 4, c.geometry_generation);
}

struct Request {
    unsigned line, words, tag;
};

int main(int argc, char **argv) {
    if (argc < 3) {
        fprintf(stderr, "usage: %s SEED CASE...\n", argv[0]);
        return 2;
    }
    std::mt19937 random(unsigned(atoi(argv[1])));
    auto context = std::make_unique<VerilatedContext>();
    auto top = std::make_unique<Vscaler_core>(context.get());
    unsigned passed = 0, failed = 0;

    for (int argument = 2; argument < argc; argument++) {
        Case c;
        if (!read_case(argv[argument], c)) {
            printf("FAIL %s: cannot read the case\n", argv[argument]);
            failed++;
            continue;
        }
        const unsigned groups = c.panel_width / 4;
        unsigned entry = (c.read_code >= 4) ? c.read_code - 4 : (c.latest_code >= 4) ? c.latest_code - 4 : 0;
        uint32_t geometry[5];
        pack_geometry(c, geometry);

        // registers and idle inputs
        top->rst = 1;
        top->read_buffer = 0;
        top->read_valid = 0;
        top->read_mode = 0;
        top->read_generation = 0;
        top->latest_mode = 0;
        top->table_generations = uint64_t(c.table_generation & 15) << (4 * entry);
        top->write_buffer = 0;
        top->map_we = 0;
        top->rd_req_ready = 0;
        top->rd_data_valid = 0;
        top->out_ready = 0;
        top->output_restart = 0;
        top->mem_wr = 0;
        top->mem_rd = 0;
        top->rule_threshold = 48;
        top->blend_mode = 0;
        top->osd_enable = 0;
        top->color_bypass = 0;
        top->force_black = 0;
        for (int i = 0; i < 5; i++)
            top->table_geometry[i] = 0;

        std::deque<Request> requests;
        unsigned word = 0;
        uint64_t cycle = 0;
        uint64_t transfers = 0;
        int frames_seen = -1;
        bool capturing = false, done = false;
        std::vector<uint32_t> frame(c.expected.size(), 0);
        unsigned frame_groups = 0;
        std::vector<uint64_t> pulses;
        uint64_t frame_first = 0;
        unsigned map_index = 0;
        bool table_read = false;

        auto rd_word = [&](const Request &request, unsigned index, uint32_t *data) {
            for (int i = 0; i < 3; i++)
                data[i] = 0;
            for (unsigned lane = 0; lane < 4; lane++) {
                unsigned x = 4 * index + lane;
                if (x >= c.width)
                    x = c.width - 1;
                unsigned y = request.line < c.height ? request.line : c.height - 1;
                uint64_t pixel = c.source[size_t(y) * c.width + x];
                for (unsigned bit = 0; bit < 24; bit++)
                    if ((pixel >> bit) & 1)
                        data[(24 * lane + bit) / 32] |= 1u << ((24 * lane + bit) % 32);
            }
        };

        while (!done && cycle < 400000) {
            top->clk = 0;
            top->rst = cycle < 8;

            // the tile map first, then the buffer and table state of the case
            top->map_we = 0;
            if (cycle >= 8 && map_index < c.map.size()) {
                top->map_we = 1;
                top->map_addr = map_index;
                top->map_data = c.map[map_index];
                map_index++;
            }
            if (map_index == c.map.size() && cycle > 8 + c.map.size() + 4) {
                top->read_valid = 1;
                top->read_mode = c.read_code;
                top->read_generation = c.read_generation;
                top->latest_mode = c.latest_code;
            }

            // table port, one cycle after the index
            if (table_read)
                for (int i = 0; i < 5; i++)
                    top->table_geometry[i] = (top->table_index == entry) ? geometry[i] : 0;
            table_read = true;

            top->rd_req_ready = (random() % 4) != 0;
            bool offer = !requests.empty() && (random() % 8) != 0;
            top->rd_data_valid = offer;
            if (offer) {
                uint32_t data[3];
                rd_word(requests.front(), word, data);
                for (int i = 0; i < 3; i++)
                    top->rd_data[i] = data[i];
                top->rd_data_tag = requests.front().tag;
                top->rd_data_last = word + 1 == requests.front().words;
            }
            top->out_ready = (random() % 10) != 0;
            top->eval();

            bool request = top->rd_req_valid && top->rd_req_ready;
            Request made{top->rd_req_line, top->rd_req_words, top->rd_req_tag};
            bool taken = offer && top->rd_data_ready;
            bool transfer = top->out_valid && top->out_ready;
            bool pulse = top->output_frame_start;
            uint32_t pixels[3];
            for (int i = 0; i < 3; i++)
                pixels[i] = top->out_pixels[i];
            bool sof = top->out_sof;

            top->clk = 1;
            top->eval();
            cycle++;

            if (request)
                requests.push_back(made);
            if (taken && ++word == requests.front().words) {
                requests.pop_front();
                word = 0;
            }
            if (pulse)
                pulses.push_back(transfers);
            if (transfer) {
                transfers++;
                if (sof) {
                    frames_seen += (top->read_valid != 0);
                    if (capturing) {
                        done = true;
                        continue;
                    }
                    // the second frame after the state is set is checked
                    if (frames_seen == 2) {
                        capturing = true;
                        frame_groups = 0;
                        frame_first = transfers - 1;
                    }
                }
                if (capturing && frame_groups < groups * c.panel_height) {
                    for (unsigned lane = 0; lane < 4; lane++) {
                        uint32_t pixel = 0;
                        for (unsigned bit = 0; bit < 24; bit++)
                            if ((pixels[(24 * lane + bit) / 32] >> ((24 * lane + bit) % 32)) & 1)
                                pixel |= 1u << bit;
                        frame[frame_groups * 4 + lane] = pixel;
                    }
                    frame_groups++;
                }
            }
        }

        // the frame's buffer is taken once, after the groups of the lines above the take line
        unsigned takes = 0;
        long take_groups = -1;
        for (uint64_t at : pulses)
            if (at >= frame_first && at < frame_first + groups * c.panel_height) {
                takes++;
                take_groups = long(at - frame_first);
            }

        unsigned mismatches = 0;
        for (size_t index = 0; index < frame.size(); index++) {
            if (frame[index] != c.expected[index]) {
                if (mismatches < 8)
                    printf("  %s: pixel (%zu, %zu) expected %06x got %06x\n", c.name.c_str(), index % c.panel_width,
                           index / c.panel_width, c.expected[index], frame[index]);
                mismatches++;
            }
        }
        bool ok = done && frame_groups == groups * c.panel_height && mismatches == 0 && takes == 1 &&
                  take_groups == long(c.take_line) * groups;
        printf("%s %s: %u of %u pixels differ, %u groups, buffer taken %u time(s) after %ld groups (expected "
               "line %u, %u groups), %llu cycles\n",
               ok ? "PASS" : "FAIL", c.name.c_str(), mismatches, unsigned(frame.size()), frame_groups, takes,
               take_groups, c.take_line, c.take_line * groups, (unsigned long long)cycle);
        if (ok)
            passed++;
        else
            failed++;
        top->final();
        top = std::make_unique<Vscaler_core>(context.get());
    }
    printf("%u passed, %u failed\n", passed, failed);
    return failed == 0 && passed > 0 ? 0 : 1;
}
