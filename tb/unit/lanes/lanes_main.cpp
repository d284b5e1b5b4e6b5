#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <fstream>
#include <memory>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vlanes_tb.h"
#include "verilated.h"

struct Vector {
    uint32_t block[12];
    unsigned u;
    unsigned v;
    unsigned threshold;
    uint32_t rule;
    uint32_t interp;
};

struct Pending {
    uint32_t index;
    uint64_t due;
};

struct Lane {
    const char *name;
    bool rule;
    unsigned latency;
    std::deque<Pending> pending;
    std::vector<char> checked;
    uint64_t passed = 0;
    uint64_t failed = 0;
    uint64_t reported = 0;
};

static bool parse_hex(const std::string &text, uint64_t &value) {
    if (text.empty() || text.size() > 16)
        return false;
    char *end = nullptr;
    value = strtoull(text.c_str(), &end, 16);
    return *end == '\0';
}

static bool parse_line(const std::string &line, Vector &vector) {
    std::istringstream fields(line);
    std::string block, u, v, threshold, rule, interp, extra;
    if (!(fields >> block >> u >> v >> threshold >> rule >> interp) || (fields >> extra))
        return false;
    if (block.size() != 96)
        return false;
    for (int word = 0; word < 12; word++) {
        uint64_t value;
        if (!parse_hex(block.substr(96 - 8 * (word + 1), 8), value))
            return false;
        vector.block[word] = uint32_t(value);
    }
    uint64_t value;
    if (!parse_hex(u, value) || value > 8)
        return false;
    vector.u = unsigned(value);
    if (!parse_hex(v, value) || value > 8)
        return false;
    vector.v = unsigned(value);
    if (!parse_hex(threshold, value) || value > 1023)
        return false;
    vector.threshold = unsigned(value);
    if (!parse_hex(rule, value) || value > 0xffffff)
        return false;
    vector.rule = uint32_t(value);
    if (!parse_hex(interp, value) || value > 0xffffff)
        return false;
    vector.interp = uint32_t(value);
    return true;
}

static void report(Lane &lane, const char *what, uint64_t cycle, const Vector *vector,
                   uint32_t index, uint32_t got) {
    lane.failed++;
    if (lane.reported++ >= 20)
        return;
    printf("%s: %s at cycle %llu", lane.name, what, (unsigned long long)cycle);
    if (vector) {
        printf(", vector %u u=%u v=%u T=%u block=", index, vector->u, vector->v, vector->threshold);
        for (int word = 11; word >= 0; word--)
            printf("%08x", vector->block[word]);
        uint32_t expected = lane.rule ? vector->rule : vector->interp;
        printf(" expected %06x got %06x", expected, got);
    }
    printf("\n");
}

static void check(Lane &lane, const std::vector<Vector> &vectors, uint64_t cycle, bool valid,
                  uint32_t pixel, uint32_t tag) {
    while (!lane.pending.empty() && lane.pending.front().due < cycle) {
        uint32_t index = lane.pending.front().index;
        report(lane, "missing output", cycle, &vectors[index], index, 0);
        lane.checked[index] = 1;
        lane.pending.pop_front();
    }
    if (!valid)
        return;
    if (lane.pending.empty() || lane.pending.front().due != cycle) {
        report(lane, "unexpected out_valid", cycle, nullptr, 0, pixel);
        return;
    }
    uint32_t index = lane.pending.front().index;
    lane.pending.pop_front();
    lane.checked[index] = 1;
    const Vector &vector = vectors[index];
    uint32_t expected = lane.rule ? vector.rule : vector.interp;
    if (tag != index)
        report(lane, "wrong tag", cycle, &vector, index, pixel);
    else if (pixel != expected)
        report(lane, "wrong pixel", cycle, &vector, index, pixel);
    else
        lane.passed++;
}

int main(int argc, char **argv) {
    if (argc != 5) {
        fprintf(stderr, "usage: %s VECTORS RULE_LATENCY INTERP_LATENCY SEED\n", argv[0]);
        return 2;
    }

    std::ifstream file(argv[1]);
    if (!file) {
        fprintf(stderr, "cannot open %s\n", argv[1]);
        return 2;
    }
    std::vector<Vector> vectors;
    std::string line;
    unsigned line_number = 0;
    while (std::getline(file, line)) {
        line_number++;
        if (line.empty() || line[0] == '#')
            continue;
        Vector vector;
        if (!parse_line(line, vector)) {
            fprintf(stderr, "%s:%u: cannot parse vector\n", argv[1], line_number);
            return 2;
        }
        vectors.push_back(vector);
    }
    if (vectors.empty()) {
        fprintf(stderr, "%s holds no vectors\n", argv[1]);
        return 2;
    }

    Lane rule{"rule_lane", true, unsigned(atoi(argv[2]))};
    Lane interp{"interp_lane", false, unsigned(atoi(argv[3]))};
    std::mt19937 random(unsigned(atoi(argv[4])));
    rule.checked.assign(vectors.size(), 0);
    interp.checked.assign(vectors.size(), 0);

    auto context = std::make_unique<VerilatedContext>();
    auto top = std::make_unique<Vlanes_tb>(context.get());
    uint64_t cycle = 0;

    auto edge = [&]() {
        top->clk = 0;
        top->eval();
        top->clk = 1;
        top->eval();
        cycle++;
        check(rule, vectors, cycle, top->rule_valid, top->rule_pixel, top->rule_tag);
        check(interp, vectors, cycle, top->interp_valid, top->interp_pixel, top->interp_tag);
    };

    auto scramble = [&]() {
        for (int word = 0; word < 12; word++)
            top->in_block[word] = random();
        top->in_u = random() & 15;
        top->in_v = random() & 15;
        top->in_threshold = random() & 1023;
        top->in_tag = random();
    };

    // power-up reset
    top->rst = 1;
    top->in_valid = 0;
    for (int count = 0; count < 4; count++) {
        scramble();
        edge();
    }
    top->rst = 0;

    // Inputs in bubbles and in reset are random. A reset in mid-stream drops the
    // vectors in flight, which are sent again from the first cycle after it.
    size_t next = 0;
    size_t reset_at = vectors.size() / 2;
    bool reset_done = false;
    bool force_send = false;
    while (next < vectors.size() || !rule.pending.empty() || !interp.pending.empty()) {
        if (!reset_done && next >= reset_at && next > 0) {
            reset_done = true;
            size_t oldest = next;
            if (!rule.pending.empty())
                oldest = std::min<size_t>(oldest, rule.pending.front().index);
            if (!interp.pending.empty())
                oldest = std::min<size_t>(oldest, interp.pending.front().index);
            rule.pending.clear();
            interp.pending.clear();
            next = oldest;
            top->rst = 1;
            for (int count = 0; count < 3; count++) {
                scramble();
                top->in_valid = random() & 1;
                edge();
            }
            top->rst = 0;
            force_send = true;
        }

        scramble();
        bool send = next < vectors.size() && (force_send || (random() % 8) != 0);
        force_send = false;
        top->in_valid = send;
        if (send) {
            const Vector &vector = vectors[next];
            for (int word = 0; word < 12; word++)
                top->in_block[word] = vector.block[word];
            top->in_u = vector.u;
            top->in_v = vector.v;
            top->in_threshold = vector.threshold;
            top->in_tag = uint32_t(next);
            rule.pending.push_back({uint32_t(next), cycle + rule.latency});
            interp.pending.push_back({uint32_t(next), cycle + interp.latency});
            next++;
        }
        edge();
    }

    // nothing may follow the last output
    top->in_valid = 0;
    for (int count = 0; count < 32; count++) {
        scramble();
        edge();
    }
    top->final();

    // vectors sent again after the reset can pass twice
    for (Lane *lane : {&rule, &interp}) {
        for (size_t index = 0; index < vectors.size(); index++)
            if (!lane->checked[index])
                report(*lane, "vector never checked", cycle, &vectors[index], uint32_t(index), 0);
    }

    uint64_t passed = rule.passed + interp.passed;
    uint64_t failed = rule.failed + interp.failed;
    printf("rule_lane latency %u: %llu passed, %llu failed\n", rule.latency,
           (unsigned long long)rule.passed, (unsigned long long)rule.failed);
    printf("interp_lane latency %u: %llu passed, %llu failed\n", interp.latency,
           (unsigned long long)interp.passed, (unsigned long long)interp.failed);
    printf("%llu passed, %llu failed\n", (unsigned long long)passed, (unsigned long long)failed);
    return failed == 0 ? 0 : 1;
}
