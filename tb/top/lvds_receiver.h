#pragma once

#include <array>
#include <deque>
#include <functional>

#include "common.h"

// Panel receiver for four 7:1 links (Panel link mapping). Each link clock
// pair carries 1100011 in slot order, so a word starts two bit times after
// the rising edge. The data pins are sampled at the bit centres from their
// recorded transitions, a word late, so no sample point lies in the future.
class LvdsReceiver {
public:
    struct Word {
        Time start = 0;
        Time bit = 0;
        std::array<uint8_t, 4> data{};
        uint8_t clock_slots = 0;
    };

    struct Frame {
        int index = 0;
        Time vsync = 0;
        Time first_pixel = 0;
        Time last_pixel = 0;
        Time end = 0;
        int lines = 0;
        bool well_formed = true;
        std::string problem;
        Image image;
    };

    int width = 128;
    int height = 72;
    std::deque<Frame> frames;
    std::vector<std::string> errors;
    int clock_glitches = 0;
    long long words_decoded = 0;
    bool clock_required = false;
    // every assembled word of link 0: start time, DE, VS, HS
    std::function<void(Time, int, int, int)> on_word;
    // the four words of every link clock, before the frame is assembled
    std::function<void(const std::array<Word, 4>&)> on_words;
    // off for a case that judges the words alone
    bool frames_on = true;

    // value of one bit of the 20 inputs at time t
    void observe(Time now, uint16_t data, uint8_t clocks) {
        for (int pin = 0; pin < 16; pin++)
            record(pin, now, (data >> pin) & 1);
        for (int link = 0; link < 4; link++) {
            int level = (clocks >> link) & 1;
            int pin = 16 + link;
            int previous = history[pin].empty() ? 0 : history[pin].back().second;
            record(pin, now, level);
            if (level && !previous)
                clock_rise(link, now);
        }
    }

    // lines of the panel frame being received so far, or -1 outside a frame
    int lines_in_frame() const { return in_frame ? building.lines : -1; }

    // a link clock that stops after it ran is an error once clock_required is set
    void check_clock_alive(Time now) {
        for (int link = 0; link < 4; link++) {
            if (link_rises[link].size() >= 2 && clock_required) {
                Time period = link_rises[link].back() - link_rises[link][link_rises[link].size() - 2];
                if (now > link_rises[link].back() + 3 * period && !stopped_reported[link]) {
                    error(now, "link " + std::to_string(link) + " clock stopped");
                    stopped_reported[link] = true;
                }
            }
        }
    }

private:
    std::array<std::deque<std::pair<Time, int>>, 20> history;
    std::array<std::deque<Time>, 4> link_rises;
    std::array<std::deque<Word>, 4> link_words;
    std::array<Time, 4> nominal_period{};
    std::array<bool, 4> stopped_reported{};

    bool in_frame = false;
    bool previous_vs = false;
    bool previous_de = false;
    int column = 0;
    Frame building;
    int frame_count = 0;

    void error(Time now, const std::string& text) {
        if (errors.size() < 50)
            errors.push_back("at " + std::to_string(microseconds(now)) + " us: " + text);
    }

    void record(int pin, Time now, int level) {
        auto& pin_history = history[pin];
        if (pin_history.empty() || pin_history.back().second != level) {
            pin_history.emplace_back(now, level);
            while (pin_history.size() > 64)
                pin_history.pop_front();
        }
    }

    int level_at(int pin, Time t) const {
        const auto& pin_history = history[pin];
        int level = 0;
        for (const auto& change : pin_history) {
            if (change.first > t)
                break;
            level = change.second;
        }
        return level;
    }

    void clock_rise(int link, Time now) {
        auto& rises = link_rises[link];
        rises.push_back(now);
        while (rises.size() > 4)
            rises.pop_front();
        stopped_reported[link] = false;
        if (rises.size() < 3)
            return;

        // the word anchored two rises ago is complete now
        Time anchor = rises[rises.size() - 3];
        Time period = rises[rises.size() - 2] - anchor;
        if (nominal_period[link] == 0)
            nominal_period[link] = period;
        if (period > nominal_period[link] + nominal_period[link] / 50 || period + nominal_period[link] / 50 < nominal_period[link]) {
            if (clock_required) {
                clock_glitches++;
                error(now, "link " + std::to_string(link) + " clock period " + std::to_string(double(period) * 1e-6) + " ns");
            }
            nominal_period[link] = period;
            link_words[link].clear();
            return;
        }
        nominal_period[link] = (nominal_period[link] * 15 + period) / 16;

        Word word;
        word.bit = period / 7;
        word.start = anchor + 2 * period / 7;
        for (int slot = 0; slot < 7; slot++) {
            Time sample = word.start + (2 * slot + 1) * period / 14;
            if (level_at(16 + link, sample))
                word.clock_slots |= uint8_t(1 << slot);
            for (int pair = 0; pair < 4; pair++) {
                static const int bit_of_slot[7] = {1, 0, 6, 5, 4, 3, 2};
                if (level_at(4 * link + pair, sample))
                    word.data[pair] |= uint8_t(1 << bit_of_slot[slot]);
            }
        }
        if (word.clock_slots != 0x63) {
            if (clock_required) {
                clock_glitches++;
                error(now, "link " + std::to_string(link) + " clock pattern " + std::to_string(word.clock_slots));
            }
            return;
        }
        words_decoded++;
        link_words[link].push_back(word);
        assemble(now);
    }

    static uint32_t pixel_of(const Word& word) {
        uint32_t red = (word.data[0] & 0x3F) | ((word.data[3] & 0x03) << 6);
        uint32_t green = ((word.data[0] >> 6) & 1) | ((word.data[1] & 0x1F) << 1) | (((word.data[3] >> 2) & 0x03) << 6);
        uint32_t blue = ((word.data[1] >> 5) & 0x03) | ((word.data[2] & 0x0F) << 2) | (((word.data[3] >> 4) & 0x03) << 6);
        return (red << 16) | (green << 8) | blue;
    }

    void assemble(Time now) {
        for (auto& words : link_words)
            if (words.empty())
                return;

        // the four links carry the same word position within a third of a word
        Time newest = 0;
        for (auto& words : link_words)
            newest = std::max(newest, words.front().start);
        for (auto& words : link_words) {
            while (!words.empty() && words.front().start + 2 * words.front().bit < newest)
                words.pop_front();
            if (words.empty())
                return;
        }

        std::array<Word, 4> word;
        for (int link = 0; link < 4; link++) {
            word[link] = link_words[link].front();
            link_words[link].pop_front();
        }

        int de = (word[0].data[2] >> 6) & 1;
        int vs = (word[0].data[2] >> 5) & 1;
        for (int link = 1; link < 4; link++)
            if ((word[link].data[2] & 0x60) != (word[0].data[2] & 0x60) && clock_required)
                error(now, "links disagree on DE or VS");
        if (on_word)
            on_word(word[0].start, de, vs, (word[0].data[2] >> 4) & 1);
        if (on_words)
            on_words(word);
        if (!frames_on) {
            in_frame = false;
            previous_vs = vs;
            previous_de = de;
            return;
        }

        if (vs && !previous_vs) {
            if (in_frame) {
                building.end = word[0].start;
                finish_frame();
            }
            in_frame = true;
            building = Frame();
            building.index = frame_count++;
            building.vsync = word[0].start;
            building.image = Image(width, height);
        }
        previous_vs = vs;

        if (in_frame && de) {
            if (!previous_de) {
                column = 0;
                if (building.lines == 0)
                    building.first_pixel = word[0].start;
                building.lines++;
            }
            int y = building.lines - 1;
            if (4 * column >= width && building.well_formed) {
                building.well_formed = false;
                building.problem = "line " + std::to_string(y) + " longer than the panel";
            }
            for (int link = 0; link < 4; link++) {
                int x = 4 * column + link;
                if (y < height && x < width)
                    building.image.at(x, y) = pixel_of(word[link]);
            }
            building.last_pixel = word[0].start;
            column++;
        } else if (in_frame && previous_de) {
            if (column * 4 != width && building.well_formed) {
                building.well_formed = false;
                building.problem = "line " + std::to_string(building.lines - 1) + " has " + std::to_string(column * 4) + " pixels";
            }
        }
        previous_de = de;
    }

    void finish_frame() {
        if (building.lines != height && building.well_formed) {
            building.well_formed = false;
            building.problem = std::to_string(building.lines) + " lines";
        }
        frames.push_back(building);
    }
};
