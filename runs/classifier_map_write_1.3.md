# Classifier, tile maps and write port for sources of any size

The tile classifier, the tile-map store and the write port were changed for
sources of any even width from 640 to 1920 and heights from 480 to 1200,
whose size is known only at the frame end. The unit testbenches were run
before each commit, and the units were timed out of context with
`flow/ooc.sh` and `flow/ooc_fstore.sh` (yosys `synth_ecp5 -nowidelut`,
nextpnr-ecp5 `--out-of-context --placer static`, LFE5U-85F, speed grade 7,
CABGA554). The top level was not built, because its instance of the
classifier still has the ports of release 1.2.

## Unit testbenches

| Bench | Runs | Result |
|---|---|---|
| `tb/unit/classifier/run.sh` | CI sizes 96x54, 64x36, 80x45, 90x50, 86x27, 92x60, 32x24 (scenes, synthetic, no gaps and no blanking); 1920x1080, 1280x720, 1600x900, 1366x768 scenes; 1920x1200 and 640x480 random | 6 passed, 0 failed, 61 s |
| `tb/unit/tilemap/run.sh` | every entry of the three maps written, read back alone and while another map is written, seeds 1 and 2 | passed, about 290,000 entries compared a seed |
| `tb/unit/fstore/run.sh --quick` | lines of 683, 960 and 683 pairs in frames 0, 1 and 2 | 9 passed, 0 failed |
| `tb/unit/fstore/run.sh --full` | 1920x1080, two frames | 9 passed, 0 failed, 1,028 s, write FIFO peak 160 of 512 words |

The classifier's reference is the rule of the check script (counts over the
pixels present, limits `(CLS * h * w) >> 6`), which is compared with
`model.pixel.classify` on every frame whose width the model accepts. The model
of this tree takes only multiples of 8, so the partial tile columns were
checked against the script's rule alone. The frame store's full case keeps
1080 lines of 960 pairs, so lines of 1200 and a 2 mod 4 line at production
size were not run in that bench. Their fields are checked by arithmetic in the
specification (line 1,199 in the 11-bit line field, 480 words in 60 groups of
the 6-bit group field).

## Faults found

The first run with no blanking between frames failed on the last tile of a
frame of 96x54 (`rtl 100 model 000`). A frame start loaded the classifier
registers while the last tiles of the frame before were still in the
pipeline, and they were classified with the new limits. The limits now take
effect with each frame's first pair in the stage that uses them.

The first quick run of the frame store with 683-pair lines failed `write_ack`
on word 341 of line 11, the half word written at the frame end. Its group and
the frame marker reached the controller together, so the marker was taken two
`mem_clk` cycles after the frame's last burst, and the acknowledge reached the
core 8 ns before the burst's last beat reached the pins. A run with 682-pair
lines, whose last word is written before the frame end, passed. The
controller now holds the acknowledge for eight cycles.

## Planted faults

Each new check was run once against a copy of the RTL with one fault.

| Fault | Check | Result |
|---|---|---|
| limit of a 6-pixel tile column times 2 pairs | classifier CI synthetic | fail, 86x27 entry 43 |
| limit of a 4-pixel tile column times 1 pair | classifier CI synthetic | fail, 92x60, 8 entries |
| frame end counts the stale left pair | classifier CI synthetic | fail, 90x50 entry 83 |
| tile columns `floor(pairs / 4)` | classifier CI synthetic | fail, 6 entries missing |
| last tile of a line not closed at the next line | classifier CI synthetic | fail, 6 entries missing |
| no close at the frame end | classifier CI synthetic | fail, entries after the last `map_done` |
| limits loaded at the frame start | classifier, with and without blanking | fail |
| reference limit `>> 5` in the check script | comparison with the model at 96x54 | fail |
| block 17 never selected | tilemap | fail, 8,085 reads |
| block decode on `write_addr[14:11]` | tilemap | fail, 30,319 reads |
| map base `4 * map` | tilemap | fail, 72,515 reads |
| half word with an upper pair of zeros | fstore quick | fail, `write_ack`, `write_contents`, `read_lines` |
| acknowledge at the marker | fstore quick | fail, `write_ack` |

## Out-of-context timing

| Unit | Clock | Target (MHz) | Release 1.2 tree, seed 1 | seed 1 | seed 2 | Release 1.2 record, seeds 1 / 2 |
|---|---|---|---|---|---|---|
| `tile_classifier` | core_clk | 100 | 103.68 | 104.30 | 103.20 | 103.7 / 103.7 |
| `tilemap_store` | core_clk | 100 | | 159.59 | 161.52 | 158.73 / 161.50 |
| frame store | mem_clk | 167 | | 146.80 FAIL | 153.56 FAIL | 153.8 / 148.9 FAIL |
| frame store | core_clk | 100 | | 118.67 | 112.36 | 117.3 / 112.0 |

| Unit | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|
| `tile_classifier`, release 1.2 tree | 1,555 | 941 | 4 | 0 |
| `tile_classifier` | 1,582 | 1,019 | 4 | 0 |
| `tilemap_store` | 1,036 | 1,320 | 54 | 0 |
| frame store | 8,549 | 8,166 | 7 | 0 |

The classifier's worst path is the line buffer output into the channel
differences of stage 3, as in release 1.2. The frame store's worst
`mem_clk` path on seed 1 lies in the read capture trainer (`center_sum` to
`target`), outside the changed logic, and the unit misses 167 MHz as it did
in release 1.2.
