#!/usr/bin/env python3
# usage: scripts/bus_prefetch.py WORDS_PER_LINE...
# Six-line window prefetch at an output frame start. Line k is accepted when
# the read data FIFO (512 words) has room for all of it, the core takes 0.6
# words per mem_clk cycle while a word is there, and a line read holds the
# bus 511/480 cycles per word from the moment it is accepted and the bus is
# free.

import sys

READ_LATENCY = 15
CYCLES_PER_WORD = 511 / 480
TIME_STEP = 0.25
FIFO_WORDS = 512
LINE_CYCLES = 1417


def prefetch(words, lines=6, take_rate=0.6):
    if not 0 < words <= FIFO_WORDS:
        raise ValueError(f'{words} words per line: a line must fit the {FIFO_WORDS}-word read FIFO')
    reads = []
    accepted = 0
    taken = 0.0
    now = 0.0
    bus_free = 0.0
    while now < 20000:
        while accepted < lines and (accepted + 1) * words - taken <= FIFO_WORDS:
            start = max(now, bus_free)
            bus_free = start + CYCLES_PER_WORD * words
            reads.append((start, bus_free))
            accepted += 1

        arrived = sum(min(words, max(0.0, (now - start - READ_LATENCY) / CYCLES_PER_WORD)) for start, _ in reads)
        taken = min(arrived, taken + take_rate * TIME_STEP)
        now += TIME_STEP
        if accepted == lines and taken >= lines * words - 1e-6:
            return reads
    raise RuntimeError(f'{words} words per line: prefetch not taken by cycle {now:.0f}')


def back_to_back(reads):
    runs = []
    run_start, run_end = reads[0]
    for start, end in reads[1:]:
        if start - run_end < 1:
            run_end = end
        else:
            runs.append((run_start, run_end))
            run_start, run_end = start, end
    runs.append((run_start, run_end))
    return runs


def most_read_in_a_line(reads):
    best = 0.0
    for window in [start for start, _ in reads] + [end - LINE_CYCLES for _, end in reads]:
        busy = sum(max(0.0, min(end, window + LINE_CYCLES) - max(start, window)) for start, end in reads)
        best = max(best, busy / CYCLES_PER_WORD)
    return best


def main():
    if len(sys.argv) < 2:
        print('usage: scripts/bus_prefetch.py WORDS_PER_LINE...')
        return 2
    for words in map(int, sys.argv[1:]):
        try:
            reads = prefetch(words)
        except (ValueError, RuntimeError) as error:
            print(f'FAIL {error}')
            return 1
        longest = max(end - start for start, end in back_to_back(reads))
        most = most_read_in_a_line(reads)
        print('%3d words: starts %s, longest run of reads %.0f cycles (%.1f lines), most read in %d cycles '
              '%.0f words, %.0f cycles left'
              % (words, [round(start) for start, _ in reads], longest, longest / (words * CYCLES_PER_WORD),
                 LINE_CYCLES, most, LINE_CYCLES - most * CYCLES_PER_WORD))
    return 0


if __name__ == '__main__':
    sys.exit(main())
