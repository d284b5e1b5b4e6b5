# six-line prefetch at an output frame start: line k is accepted when the read
# data FIFO (512) has room for all its words; the core takes 0.6 words per
# mem_clk cycle while a word is there; a line read occupies the bus 511/480
# cycles per word and starts as soon as it is accepted and the bus is free.
import sys
LAT, COST, STEP = 15, 511 / 480, 0.25
def prefetch(W, lines=6, take=0.6):
    reads = []; k = 0; taken = 0.0; t = 0.0; free = 0.0
    while t < 20000:
        while k < lines and (k + 1) * W - taken <= 512:
            start = max(t, free); free = start + COST * W; reads.append((start, free)); k += 1
        arrived = sum(min(W, max(0.0, (t - a - LAT) / COST)) for a, _ in reads)
        taken = min(arrived, taken + take * STEP)
        t += STEP
        if k == lines and taken >= lines * W - 1e-6:
            break
    return reads
def bunches(reads):
    out = []; s, e = reads[0]
    for a, b in reads[1:]:
        if a - e < 1: e = b
        else: out.append((s, e)); s, e = a, b
    out.append((s, e)); return out
def window_reads(reads, span=1417):
    best = 0
    for start in [a for a, _ in reads] + [b - span for _, b in reads]:
        best = max(best, sum(max(0, min(b, start + span) - max(a, start)) for a, b in reads) / COST)
    return best
if __name__ == "__main__":
    for W in map(int, sys.argv[1:]):
        r = prefetch(W)
        longest = max(e - s for s, e in bunches(r))
        wr = window_reads(r)
        print("%3d words: starts %s, longest run of reads %.0f cycles (%.1f lines), most read in 1417 cycles %.0f words, %.0f cycles left"
          % (W, [round(a) for a, _ in r], longest, longest / (W * COST), wr, 1417 - wr * COST))
