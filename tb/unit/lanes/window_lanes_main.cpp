#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <sstream>
#include <string>
#include <tuple>
#include <vector>

#include "Vwindow_lanes_tb.h"
#include "verilated.h"

struct LaneVector {
    unsigned offset;
    unsigned mirror;
    unsigned u;
    uint32_t rule;
    uint32_t interp;
    uint32_t hash;
};

struct Group {
    unsigned step;
    unsigned number;
    unsigned parity;
    unsigned shift;
    unsigned v;
    unsigned threshold;
    uint32_t window[24];
    LaneVector lanes[4];
};

struct Pending {
    uint32_t index;
    uint64_t due;
};

struct Tally {
    uint64_t groups = 0;
    uint64_t generator_failed = 0;
    uint64_t block_failed = 0;
    uint64_t rule_failed = 0;
    uint64_t interp_failed = 0;
    uint64_t passed = 0;
};

using Key = std::tuple<unsigned, unsigned, unsigned>;

// steps of the built-in modes in 1/65536, whose groups repeat with their parity
static bool builtin(unsigned step) {
    return step == 49152 || step == 32768 || step == 40960;
}

static bool parse_hex(const std::string &text, uint64_t limit, uint64_t &value) {
    if (text.empty() || text.size() > 16)
        return false;
    char *end = nullptr;
    value = strtoull(text.c_str(), &end, 16);
    return *end == '\0' && value <= limit;
}

static bool parse_line(const std::string &line, Group &group) {
    std::istringstream fields(line);
    std::string step, number, shift, v, threshold, window, extra;
    if (!(fields >> step >> number >> shift >> v >> threshold >> window) || window.size() != 192)
        return false;
    uint64_t value;
    if (!parse_hex(step, 0xffff, value) || value == 0)
        return false;
    group.step = unsigned(value);
    if (!parse_hex(number, 1023, value))
        return false;
    group.number = unsigned(value);
    group.parity = builtin(group.step) ? group.number % 2 : 2;
    if (!parse_hex(shift, 7, value))
        return false;
    group.shift = unsigned(value);
    if (!parse_hex(v, 8, value))
        return false;
    group.v = unsigned(value);
    if (!parse_hex(threshold, 1023, value))
        return false;
    group.threshold = unsigned(value);
    for (int word = 0; word < 24; word++) {
        if (!parse_hex(window.substr(192 - 8 * (word + 1), 8), 0xffffffffu, value))
            return false;
        group.window[word] = uint32_t(value);
    }
    for (LaneVector &lane : group.lanes) {
        std::string offset, mirror, u, rule, interp, hash;
        if (!(fields >> offset >> mirror >> u >> rule >> interp >> hash))
            return false;
        if (!parse_hex(offset, 3, value))
            return false;
        lane.offset = unsigned(value);
        if (!parse_hex(mirror, 1, value))
            return false;
        lane.mirror = unsigned(value);
        if (!parse_hex(u, 8, value))
            return false;
        lane.u = unsigned(value);
        if (!parse_hex(rule, 0xffffff, value))
            return false;
        lane.rule = uint32_t(value);
        if (!parse_hex(interp, 0xffffff, value))
            return false;
        lane.interp = uint32_t(value);
        if (!parse_hex(hash, 0xffffffffu, value))
            return false;
        lane.hash = uint32_t(value);
    }
    return !(fields >> extra);
}

static uint32_t bits(const uint32_t *words, unsigned count, unsigned position, unsigned width) {
    uint64_t pair = words[position / 32];
    if (position / 32 + 1 < count)
        pair |= uint64_t(words[position / 32 + 1]) << 32;
    return uint32_t((pair >> (position % 32)) & ((uint64_t(1) << width) - 1));
}

static uint32_t block_hash(const uint32_t *blocks, unsigned lane) {
    uint32_t value = 2166136261u;
    for (unsigned index = 0; index < 16; index++) {
        uint32_t pixel = bits(blocks, 48, 384 * lane + 24 * index, 24);
        for (int shift = 16; shift >= 0; shift -= 8) {
            value ^= (pixel >> shift) & 0xff;
            value *= 16777619u;
        }
    }
    return value;
}

static int signed_delta(const LaneVector &lane) {
    return lane.mirror ? -int(lane.u) : int(lane.u);
}

int main(int argc, char **argv) {
    if (argc != 4) {
        fprintf(stderr, "usage: %s GROUPS LATENCY SEED\n", argv[0]);
        return 2;
    }

    std::ifstream file(argv[1]);
    if (!file) {
        fprintf(stderr, "cannot open %s\n", argv[1]);
        return 2;
    }
    std::vector<Group> groups;
    std::string line;
    unsigned line_number = 0;
    while (std::getline(file, line)) {
        line_number++;
        if (line.empty() || line[0] == '#')
            continue;
        Group group;
        if (!parse_line(line, group)) {
            fprintf(stderr, "%s:%u: cannot parse group\n", argv[1], line_number);
            return 2;
        }
        groups.push_back(group);
    }
    if (groups.empty()) {
        fprintf(stderr, "%s holds no groups\n", argv[1]);
        return 2;
    }

    const unsigned latency = unsigned(atoi(argv[2]));
    std::mt19937 random(unsigned(atoi(argv[3])));
    auto context = std::make_unique<VerilatedContext>();
    auto top = std::make_unique<Vwindow_lanes_tb>(context.get());

    std::map<Key, Tally> tallies;
    std::map<Key, int> deltas;
    std::deque<Pending> block_pending, lane_pending;
    std::vector<char> blocks_checked(groups.size(), 0), lanes_checked(groups.size(), 0);
    uint64_t cycle = 0;
    uint64_t protocol_failed = 0;
    unsigned reported = 0;

    auto key_of = [&](const Group &group, unsigned lane) {
        return Key{group.step, group.parity, lane};
    };

    auto report = [&](const char *what, uint32_t index, unsigned lane, uint32_t expected, uint32_t got) {
        if (reported++ >= 20)
            return;
        const Group &group = groups[index];
        printf("%s: group %u step %u parity %u lane %u offset %u mirror %u u %u v %u T %u expected %08x got %08x\n",
               what, index, group.step, group.parity, lane, group.lanes[lane].offset, group.lanes[lane].mirror,
               group.lanes[lane].u, group.v, group.threshold, expected, got);
    };

    auto check_blocks = [&]() {
        while (!block_pending.empty() && block_pending.front().due < cycle) {
            report("missing block", block_pending.front().index, 0, 0, 0);
            protocol_failed++;
            block_pending.pop_front();
        }
        if (!top->block_valid)
            return;
        if (block_pending.empty() || block_pending.front().due != cycle || top->block_tag != block_pending.front().index) {
            report("unexpected block", top->block_tag < groups.size() ? top->block_tag : 0, 0, 0, 0);
            protocol_failed++;
            return;
        }
        uint32_t index = block_pending.front().index;
        block_pending.pop_front();
        blocks_checked[index] = 1;
        const Group &group = groups[index];
        for (unsigned lane = 0; lane < 4; lane++) {
            Tally &tally = tallies[key_of(group, lane)];
            uint32_t got = block_hash(top->blocks.data(), lane);
            if (got != group.lanes[lane].hash) {
                tally.block_failed++;
                report("wrong block", index, lane, group.lanes[lane].hash, got);
            } else {
                tally.passed++;
            }
        }
    };

    auto check_lanes = [&]() {
        while (!lane_pending.empty() && lane_pending.front().due < cycle) {
            report("missing lane output", lane_pending.front().index, 0, 0, 0);
            protocol_failed++;
            lane_pending.pop_front();
        }
        bool any = top->rule_valid != 0 || top->interp_valid != 0;
        if (!any)
            return;
        if (lane_pending.empty() || lane_pending.front().due != cycle || top->rule_valid != 0xf ||
            top->interp_valid != 0xf) {
            report("unexpected lane output", 0, 0, top->rule_valid, top->interp_valid);
            protocol_failed++;
            return;
        }
        uint32_t index = lane_pending.front().index;
        lane_pending.pop_front();
        lanes_checked[index] = 1;
        const Group &group = groups[index];
        for (unsigned lane = 0; lane < 4; lane++) {
            Tally &tally = tallies[key_of(group, lane)];
            uint32_t rule_tag = bits(top->rule_tags.data(), 4, 32 * lane, 32);
            uint32_t interp_tag = bits(top->interp_tags.data(), 4, 32 * lane, 32);
            uint32_t rule = bits(top->rule_pixels.data(), 3, 24 * lane, 24);
            uint32_t interp = bits(top->interp_pixels.data(), 3, 24 * lane, 24);
            if (rule_tag != index || rule != group.lanes[lane].rule) {
                tally.rule_failed++;
                report("wrong rule pixel", index, lane, group.lanes[lane].rule, rule);
            } else {
                tally.passed++;
            }
            if (interp_tag != index || interp != group.lanes[lane].interp) {
                tally.interp_failed++;
                report("wrong interpolator pixel", index, lane, group.lanes[lane].interp, interp);
            } else {
                tally.passed++;
            }
        }
    };

    auto edge = [&]() {
        top->clk = 0;
        top->eval();
        top->clk = 1;
        top->eval();
        cycle++;
        check_blocks();
        check_lanes();
    };

    auto scramble = [&]() {
        for (int word = 0; word < 24; word++)
            top->in_window[word] = random();
        top->in_v = random() & 15;
        top->in_threshold = random() & 1023;
        top->in_tag = random();
    };

    top->rst = 1;
    top->in_valid = 0;
    top->in_start = 0;
    top->in_advance = 0;
    top->in_step = groups.front().step;
    for (int count = 0; count < 4; count++) {
        scramble();
        edge();
    }
    top->rst = 0;

    // the generator's group against the model's, before the group is sent
    auto check_generator = [&](uint32_t index) {
        const Group &group = groups[index];
        for (unsigned lane = 0; lane < 4; lane++) {
            const LaneVector &expected = group.lanes[lane];
            unsigned offset = (top->group_offsets >> (2 * lane)) & 3;
            unsigned mirror = (top->group_mirrors >> lane) & 1;
            unsigned phase = (top->group_phases >> (4 * lane)) & 15;
            Tally &tally = tallies[key_of(group, lane)];
            if (offset != expected.offset || mirror != expected.mirror || phase != expected.u ||
                top->group_shift != group.shift) {
                tally.generator_failed++;
                report("wrong group entry", index, lane,
                       (group.shift << 12) | (expected.offset << 8) | (expected.mirror << 4) | expected.u,
                       (unsigned(top->group_shift) << 12) | (offset << 8) | (mirror << 4) | phase);
            } else {
                tally.passed++;
            }
        }
    };

    // A line starts the generator in a cycle of its own, then one group per cycle with random
    // bubbles, whose inputs are random. The generator steps only on a group sent. A new step is
    // applied three cycles before the start, as the frame start does in the core.
    size_t next = 0;
    bool started = false;
    unsigned settle = 0;
    std::map<unsigned, std::set<unsigned>> offsets_seen[4];
    std::set<int> deltas_seen[4];
    std::set<unsigned> shifts_seen;
    while (next < groups.size() || !block_pending.empty() || !lane_pending.empty()) {
        scramble();
        top->in_start = 0;
        top->in_advance = 0;
        bool send = next < groups.size() && (random() % 8) != 0;
        if (send && groups[next].number == 0 && !started) {
            send = false;
            if (top->in_step != groups[next].step) {
                top->in_step = groups[next].step;
                settle = 3;
            } else if (settle > 0) {
                settle--;
            } else {
                top->in_start = 1;
                started = true;
            }
        }
        top->in_valid = send;
        if (send) {
            const Group &group = groups[next];
            started = false;
            check_generator(uint32_t(next));
            top->in_advance = 1;
            for (int word = 0; word < 24; word++)
                top->in_window[word] = group.window[word];
            shifts_seen.insert(group.shift);
            for (unsigned lane = 0; lane < 4; lane++) {
                Key key = key_of(group, lane);
                tallies[key].groups++;
                int delta = signed_delta(group.lanes[lane]);
                offsets_seen[lane][0].insert(group.lanes[lane].offset);
                deltas_seen[lane].insert(delta);
                if (group.parity == 2)
                    continue;
                if (deltas.count(key) && deltas[key] != delta) {
                    printf("step %u parity %u lane %u has deltas %d and %d, not one per group parity\n",
                           group.step, group.parity, lane, deltas[key], delta);
                    protocol_failed++;
                }
                deltas[key] = delta;
            }
            top->in_v = group.v;
            top->in_threshold = group.threshold;
            top->in_tag = uint32_t(next);
            block_pending.push_back({uint32_t(next), cycle + 3});
            lane_pending.push_back({uint32_t(next), cycle + 3 + latency});
            next++;
        }
        edge();
    }

    top->in_valid = 0;
    for (int count = 0; count < 32; count++) {
        scramble();
        edge();
    }
    top->final();

    for (size_t index = 0; index < groups.size(); index++) {
        if (!blocks_checked[index] || !lanes_checked[index]) {
            report("group never checked", uint32_t(index), 0, 0, 0);
            protocol_failed++;
        }
    }

    // every built-in step needs both parities, and step 10/16 the eight odd phases
    std::map<unsigned, std::set<unsigned>> parities;
    std::set<int> odd_deltas;
    for (const auto &entry : tallies) {
        parities[std::get<0>(entry.first)].insert(std::get<1>(entry.first));
        if (std::get<0>(entry.first) == 40960)
            odd_deltas.insert(deltas[entry.first]);
    }
    for (unsigned step : {49152u, 32768u, 40960u}) {
        if (parities[step].size() != 2) {
            printf("step %u: groups of %zu parities, expected 2\n", step, parities[step].size());
            protocol_failed++;
        }
    }
    if (odd_deltas != std::set<int>{-7, -5, -3, -1, 1, 3, 5, 7}) {
        printf("step 40960: %zu distinct deltas, expected the eight odd ones\n", odd_deltas.size());
        protocol_failed++;
    }

    // over all steps, every lane meets each of its offsets and all sixteen deltas, and the window
    // shifts by 1 to 4
    for (unsigned lane = 0; lane < 4; lane++) {
        if (offsets_seen[lane][0].size() != lane + 1 || *offsets_seen[lane][0].rbegin() != lane) {
            printf("lane %u: %zu distinct offsets, expected 0 to %u\n", lane, offsets_seen[lane][0].size(), lane);
            protocol_failed++;
        }
        if (deltas_seen[lane].size() != 16) {
            printf("lane %u: %zu distinct deltas, expected 16\n", lane, deltas_seen[lane].size());
            protocol_failed++;
        }
    }
    if (shifts_seen != std::set<unsigned>{1, 2, 3, 4}) {
        printf("%zu distinct window shifts, expected 1 to 4\n", shifts_seen.size());
        protocol_failed++;
    }

    uint64_t passed = 0;
    uint64_t failed = protocol_failed;
    for (const auto &entry : tallies) {
        const Tally &tally = entry.second;
        unsigned step, parity, lane;
        std::tie(step, parity, lane) = entry.first;
        char delta[16];
        snprintf(delta, sizeof delta, parity == 2 ? "any" : "%+d", deltas[entry.first]);
        printf("step %5u %s lane %u delta %s: %llu groups, %llu generator, %llu block, %llu rule, "
               "%llu interpolator mismatches\n",
               step, parity == 2 ? "all " : parity ? "odd " : "even", lane, delta, (unsigned long long)tally.groups,
               (unsigned long long)tally.generator_failed, (unsigned long long)tally.block_failed,
               (unsigned long long)tally.rule_failed, (unsigned long long)tally.interp_failed);
        passed += tally.passed;
        failed += tally.generator_failed + tally.block_failed + tally.rule_failed + tally.interp_failed;
    }
    printf("lane_groups, lane_window and lanes, latency %u: %llu passed, %llu failed\n", latency,
           (unsigned long long)passed, (unsigned long long)failed);
    printf("%llu passed, %llu failed\n", (unsigned long long)passed, (unsigned long long)failed);
    return failed == 0 ? 0 : 1;
}
