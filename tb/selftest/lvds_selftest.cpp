#include <algorithm>
#include <map>
#include <random>

#include "lvds_receiver.h"

namespace {

constexpr int WIDTH = 128;
constexpr int HEIGHT = 72;
constexpr int H_TOTAL = 80, H_ACTIVE = 32, H_SYNC_START = 36, H_SYNC_END = 40;
constexpr int V_TOTAL = 80, V_ACTIVE = 72, V_SYNC_START = 74, V_SYNC_END = 76;

uint8_t word_bits(uint32_t pixel, int pair, int de, int hs, int vs) {
    uint32_t red = (pixel >> 16) & 0xFF, green = (pixel >> 8) & 0xFF, blue = pixel & 0xFF;
    switch (pair) {
        case 0: return uint8_t((red & 0x3F) | ((green & 1) << 6));
        case 1: return uint8_t(((green >> 1) & 0x1F) | ((blue & 0x3) << 5));
        case 2: return uint8_t(((blue >> 2) & 0xF) | (hs << 4) | (vs << 5) | (de << 6));
        default: return uint8_t(((red >> 6) & 3) | (((green >> 6) & 3) << 2) | (((blue >> 6) & 3) << 4));
    }
}

struct Run {
    int frames_ok = 0;
    int frames_bad = 0;
    int errors = 0;
};

// random frames through a serializer written from the link mapping, with a
// fixed skew per pair and the oscillator off nominal
Run run(double offset_ppm, double skew_bits, unsigned seed, bool flip) {
    std::mt19937 random(seed);
    std::uniform_int_distribution<uint32_t> color(0, 0xFFFFFF);
    std::uniform_real_distribution<double> skew(-skew_bits, skew_bits);

    const int frames = 4;
    std::vector<Image> images(frames, Image(WIDTH, HEIGHT));
    for (auto& image : images)
        for (auto& pixel : image.pixels)
            pixel = color(random);

    double period = 1e15 / (60e6 * (1.0 + 1e-6 * offset_ppm));
    double bit = period / 7.0;
    double pin_skew[20];
    for (double& value : pin_skew)
        value = skew(random) * bit;

    // transitions of all 20 pins, in time order
    std::map<Time, std::pair<uint32_t, uint32_t>> changes;
    uint32_t level = 0;
    std::vector<std::pair<double, std::pair<int, int>>> events;
    double start = 1000.0 * period;
    int flipped_frame = 2;
    for (int frame = 0; frame < frames + 1; frame++) {
        for (int line = 0; line < V_TOTAL; line++) {
            for (int column = 0; column < H_TOTAL; column++) {
                // vertical position counts from the first blanking line, as a frame wraps
                int v = (line + V_ACTIVE) % V_TOTAL;
                int image_index = v < V_ACTIVE ? (line >= V_TOTAL - V_ACTIVE ? frame : frame) : frame;
                int de = v < V_ACTIVE && column < H_ACTIVE;
                int hs = column >= H_SYNC_START && column < H_SYNC_END;
                int vs = v >= V_SYNC_START && v < V_SYNC_END;
                double word_start = start + period * (double(frame) * V_TOTAL * H_TOTAL + line * H_TOTAL + column);
                for (int link = 0; link < 4; link++) {
                    uint32_t pixel = 0;
                    if (de && image_index < frames)
                        pixel = images[image_index].at(4 * column + link, v);
                    for (int pair = 0; pair < 4; pair++) {
                        uint8_t word = word_bits(pixel, pair, de, hs, vs);
                        static const int bit_of_slot[7] = {1, 0, 6, 5, 4, 3, 2};
                        for (int slot = 0; slot < 7; slot++) {
                            int value = (word >> bit_of_slot[slot]) & 1;
                            if (flip && image_index == flipped_frame && de && v == 30 && column == 7 && link == 2 &&
                                pair == 1 && slot == 3)
                                value ^= 1;
                            int pin = 4 * link + pair;
                            events.push_back({word_start + slot * bit + pin_skew[pin], {pin, value}});
                        }
                    }
                    static const int clock_slots[7] = {1, 1, 0, 0, 0, 1, 1};
                    for (int slot = 0; slot < 7; slot++)
                        events.push_back({word_start + slot * bit + pin_skew[16 + link], {16 + link, clock_slots[slot]}});
                }
            }
        }
    }
    std::sort(events.begin(), events.end());

    LvdsReceiver receiver;
    receiver.width = WIDTH;
    receiver.height = HEIGHT;
    Run result;
    size_t index = 0;
    while (index < events.size()) {
        Time at = Time(events[index].first);
        while (index < events.size() && Time(events[index].first) == at) {
            int pin = events[index].second.first;
            if (events[index].second.second)
                level |= 1u << pin;
            else
                level &= ~(1u << pin);
            index++;
        }
        receiver.clock_required = index > events.size() / 10;
        receiver.observe(at, uint16_t(level & 0xFFFF), uint8_t(level >> 16));
    }
    for (const auto& frame : receiver.frames) {
        // the line wrap above shows frame k's active lines after its VS
        int source = frame.index;
        if (source >= frames)
            continue;
        bool same = frame.well_formed && frame.image.pixels == images[source].pixels;
        if (same)
            result.frames_ok++;
        else
            result.frames_bad++;
    }
    result.errors = int(receiver.errors.size()) + receiver.clock_glitches;
    return result;
}

}  // namespace

int main() {
    int passed = 0, failed = 0;
    struct Case {
        const char* name;
        double ppm;
        double skew;
        bool flip;
    } cases[] = {
        {"lvds nominal", 0.0, 0.0, false},
        {"lvds fast oscillator, skewed pairs", 300.0, 0.25, false},
        {"lvds slow oscillator, skewed pairs", -300.0, 0.25, false},
        {"lvds flipped bit", 0.0, 0.1, true},
    };
    for (const auto& test : cases) {
        Run result = run(test.ppm, test.skew, 7, test.flip);
        bool ok = test.flip ? (result.frames_bad == 1 && result.frames_ok >= 2 && result.errors == 0)
                            : (result.frames_bad == 0 && result.frames_ok >= 3 && result.errors == 0);
        std::printf("%s %s: %d frames equal, %d differ, %d receiver errors\n", ok ? "PASS" : "FAIL", test.name,
                    result.frames_ok, result.frames_bad, result.errors);
        (ok ? passed : failed)++;
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
