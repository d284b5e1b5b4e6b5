# Classifier against the generated ground truth

The model of the commit that adds this record, `python3 -m model.classifier_bar`, register
defaults (CLS_FLAT 2, CLS_EDGE 64, CLS_MID_MAX 12, CLS_TEXTURE_MAX 20).
Frame 0 of every scene in `tests/cases/` is classified by the model. A tile
is scored when its 3x3 tile neighbourhood lies wholly in one region kind.
Busy tiles are scored tiles with at least one pair above CLS_FLAT.

The tuning set is the scenes of `tests/cases/`, on which the thresholds were
set. The held-out set redraws the six full-size scenes with the twelve seeds
of `tests/cases/held_out_seeds.tsv`. Those seeds were written down before
any threshold was tried and were scored once, after CLS_TEXTURE_MAX was
fixed. The command exits 1 if a set misses the bar in either mode or a
full-size scene misses it alone. CI scenes hold 10 to 70 scored tiles and
have no share of their own.

## Cause and fix

The HMI scene scored 83.6% because its shaded tanks, pipes and gradient
buttons hold 13 to 107 mid pairs per tile, so the mid-pair count called them
natural image. Drawn shading varies along one axis only, while photographic
texture varies along both. The classifier now also counts texture pixels,
those whose luma cross difference `Y(x,y) - Y(x-1,y) - Y(x,y-1) + Y(x-1,y-1)`
is nonzero and below CLS_EDGE, and a tile is line art when its mid pairs or
its texture pixels stay within their limits (Scaler microarchitecture,
section Tile classifier).

Second differences of the luma along the scan were tried first, on the
tuning set only. They separate the shaded tanks from noisy photographs, but
the noise-free camera window of the HMI scene is as smooth along the scan as
the shading. The best setting (horizontal second difference above 4 and
below 64, at most 16 per tile) reached 95.5% on the HMI scene at 1080p and
lost most of the camera window. Counting pixels that change along both axes
gave 99.9% on the HMI scene, and the cross difference, which also stays zero
on a sum of a horizontal and a vertical ramp, gave 99.6% to 99.8%.

| Set | Mode | Before (mid pairs only) | After |
|---|---|---|---|
| tuning, full size | 1920x1080 | 179,594 of 184,909 (97.13%) | 184,747 of 184,909 (99.91%) |
| tuning, full size | 1280x720 | 77,940 of 80,300 (97.06%) | 80,232 of 80,300 (99.92%) |
| tuning, CI | 96x54 | 171 of 172 | 172 of 172 |
| tuning, CI | 64x36 | 63 of 63 | 63 of 63 |
| held-out | 1920x1080 | 358,926 of 369,818 (97.05%) | 369,155 of 369,818 (99.82%) |
| held-out | 1280x720 | 155,879 of 160,600 (97.06%) | 160,458 of 160,600 (99.91%) |
| HMI scene, tuning seed | 1920x1080 | 26,565 of 31,776 (83.60%) | 31,647 of 31,776 (99.59%) |
| HMI scene, tuning seed | 1280x720 | 11,687 of 13,986 (83.56%) | 13,934 of 13,986 (99.63%) |

The held-out figures before the change come from the mid-pair rule applied
to the same frames by a scratch script, not by the bar command.

## Per scene

| Set | Scene | 1080p (CI 96x54) | Share | 720p (CI 64x36) | Share |
|---|---|---|---|---|---|
| tuning | ci_desktop | 36 of 36 | 100.00% | 10 of 10 | 100.00% |
| tuning | ci_lines | 66 of 66 | 100.00% | 23 of 23 | 100.00% |
| tuning | ci_mixed | 70 of 70 | 100.00% | 30 of 30 | 100.00% |
| tuning | control_room | 31,737 of 31,738 | 100.00% | 13,953 of 13,956 | 99.98% |
| tuning | desktop_office | 28,555 of 28,555 | 100.00% | 12,073 of 12,073 | 100.00% |
| tuning | hmi_panel | 31,647 of 31,776 | 99.59% | 13,934 of 13,986 | 99.63% |
| tuning | photo_gallery | 28,040 of 28,040 | 100.00% | 11,485 of 11,485 | 100.00% |
| tuning | schematic | 32,368 of 32,400 | 99.90% | 14,387 of 14,400 | 99.91% |
| tuning | text_sizes | 32,400 of 32,400 | 100.00% | 14,400 of 14,400 | 100.00% |
| held-out | desktop_office/3101 | 28,555 of 28,555 | 100.00% | 12,073 of 12,073 | 100.00% |
| held-out | desktop_office/3111 | 28,555 of 28,555 | 100.00% | 12,073 of 12,073 | 100.00% |
| held-out | text_sizes/3202 | 32,400 of 32,400 | 100.00% | 14,400 of 14,400 | 100.00% |
| held-out | text_sizes/3212 | 32,400 of 32,400 | 100.00% | 14,400 of 14,400 | 100.00% |
| held-out | schematic/3303 | 32,368 of 32,400 | 99.90% | 14,399 of 14,400 | 99.99% |
| held-out | schematic/3313 | 32,388 of 32,400 | 99.96% | 14,391 of 14,400 | 99.94% |
| held-out | photo_gallery/3404 | 28,040 of 28,040 | 100.00% | 11,485 of 11,485 | 100.00% |
| held-out | photo_gallery/3414 | 28,040 of 28,040 | 100.00% | 11,485 of 11,485 | 100.00% |
| held-out | control_room/3505 | 31,736 of 31,738 | 99.99% | 13,953 of 13,956 | 99.98% |
| held-out | control_room/3515 | 31,737 of 31,738 | 100.00% | 13,954 of 13,956 | 99.99% |
| held-out | hmi_panel/3606 | 31,570 of 31,776 | 99.35% | 13,931 of 13,986 | 99.61% |
| held-out | hmi_panel/3616 | 31,366 of 31,776 | 98.71% | 13,914 of 13,986 | 99.49% |

The lowest scene is hmi_panel/3616 at 1080p. Of its 410 misses, 327 are
natural tiles of the noise-free camera window whose smooth upper part has
few mid pairs (median 9), so the mid-pair rule calls them line art, as it
did before. The other 83 are anti-aliased 2-pixel plot curves, with 13 to 23
mid pairs and 21 to 37 texture pixels. The misses are printed per tile by
the command, with both counts.

## Sensitivity and failure

On the tuning set every CLS_TEXTURE_MAX from 0 to 40 meets the bar on every
full-size scene (lowest scene 97.48% at 0 and 99.69% at 24) and in every
total, the full-size totals lying between 99.49% and 99.97%.
`--set CLS_TEXTURE_MAX=64` passes every tile as line art and fails
(photo_gallery 15.88% at 1080p, full size 78.32%, exit 1). The model tests
check the limit of 20 and its scaling for 4- and 6-line tile rows, and fail
when the default is set to 21 or the compare made strict (both planted and
removed again).

## RTL

`tile_classifier` computes the six lumas of each pair and the pixels to its
left and above in stage 3, the two cross differences in stage 4 and the
texture flags in stage 5, and keeps the texture count of each tile column in
the same tile-count memory as the mid pairs (15 bits wide instead of 8).

A scratch unit testbench (not in the repository) drove the classifier with
model frames and compared every map entry with `pixel.classify`: the nine
scenes at both CI sizes, 18 synthetic frames (noise, one-axis ramps, ramps
with noise, random register values) with and without random gaps between
pairs, and hmi_panel and photo_gallery at 1920x1080 and 1280x720 (93,600
entries). Every entry matched. With the texture compare made strict, or the
left-pixel qualifier of the even pixel removed, in copies of the RTL, it
failed. It also showed that a frame start within four idle cycles of the
previous frame's last pair applies the new frame's registers to that
frame's last tiles, which vertical blanking never allows.

The top-level testbench cannot see the change, because ci_mixed gives the
same tile map under both rules in all 24 model frames.

| Synthesis of `tile_classifier` alone, production size | LUT4 | CCU2C | LUT4 equivalent | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| before (mid pairs only) | 424 | 221 | 866 | 784 | 4 | 0 |
| after | 687 | 300 | 1,287 | 938 | 4 | 0 |
| budget | | | 5,000 | | 12 | 8 |

`yosys synth_ecp5 -nowidelut`, a CCU2C counted as two LUT4. nextpnr-ecp5 of
the classifier alone (seed 1, pins unplaced) gave 100.3 MHz against 75 MHz.

## The 1600x900 mode

The model of bebf6ac, `python3 -m model.classifier_bar`, which now measures
all three modes (`--mode` limits it), with the register defaults above. The
thresholds are unchanged. The run takes 40 s. The release command,
`--mode 1 --mode 2`, gives the figures of the tables above in every row.

At 900 lines the last tile row holds 4 lines, and at the CI size of 45 lines
it holds 5. For every scene and mode the command takes the scored tiles of
the last row again straight from the region map (a tile is scored when every
pixel of it and of its neighbouring tiles inside the frame has one kind) and
stops with an error if they differ from the ground truth. With the region
map padded with line art instead of its last line in a copy of the model, it
stops on camera_wall at 1600x900.

In the six full-size scenes the last row at 1600x900 is line art across the
whole width (text, a taskbar or the background), so no natural tile of 4
lines was scored. The scene camera_wall was added for this. Its photographs
reach the left, right and bottom edges, and one of them ends on line 897,
inside the last row, whose tiles there are mixed and not scored. It was
drawn after the thresholds were fixed and is reported as its own set,
"added", so the tuning totals keep their scenes.

| Set | Source | Scored tiles agreeing | Share | Last tile row |
|---|---|---|---|---|
| tuning, full size | 1600x900 | 128,444 of 128,550 | 99.92% | 1,200 of 1,200 |
| tuning, CI | 80x45 | 112 of 112 | | 16 of 16 |
| added | 1600x900 | 21,217 of 21,217 | 100.00% | 140 of 140 |
| added | 1920x1080 | 30,742 of 30,742 | 100.00% | 168 of 168 |
| added | 1280x720 | 13,345 of 13,345 | 100.00% | 111 of 111 |
| held-out | 1600x900 | 256,791 of 257,100 | 99.88% | 2,400 of 2,400 |

| Set | Scene | 1600x900 (CI 80x45) | Share | Last tile row |
|---|---|---|---|---|
| tuning | ci_desktop | 24 of 24 | 100.00% | 0 of 0 |
| tuning | ci_lines | 40 of 40 | 100.00% | 8 of 8 |
| tuning | ci_mixed | 48 of 48 | 100.00% | 8 of 8 |
| tuning | control_room | 22,092 of 22,092 | 100.00% | 200 of 200 |
| tuning | desktop_office | 19,592 of 19,592 | 100.00% | 200 of 200 |
| tuning | hmi_panel | 21,991 of 22,084 | 99.58% | 200 of 200 |
| tuning | photo_gallery | 19,582 of 19,582 | 100.00% | 200 of 200 |
| tuning | schematic | 22,587 of 22,600 | 99.94% | 200 of 200 |
| tuning | text_sizes | 22,600 of 22,600 | 100.00% | 200 of 200 |
| added | camera_wall | 21,217 of 21,217 | 100.00% | 140 of 140 |
| held-out | desktop_office/3101 | 19,592 of 19,592 | 100.00% | 200 of 200 |
| held-out | desktop_office/3111 | 19,592 of 19,592 | 100.00% | 200 of 200 |
| held-out | text_sizes/3202 | 22,600 of 22,600 | 100.00% | 200 of 200 |
| held-out | text_sizes/3212 | 22,600 of 22,600 | 100.00% | 200 of 200 |
| held-out | schematic/3303 | 22,599 of 22,600 | 100.00% | 200 of 200 |
| held-out | schematic/3313 | 22,594 of 22,600 | 99.97% | 200 of 200 |
| held-out | photo_gallery/3404 | 19,582 of 19,582 | 100.00% | 200 of 200 |
| held-out | photo_gallery/3414 | 19,582 of 19,582 | 100.00% | 200 of 200 |
| held-out | control_room/3505 | 22,089 of 22,092 | 99.99% | 200 of 200 |
| held-out | control_room/3515 | 22,085 of 22,092 | 99.97% | 200 of 200 |
| held-out | hmi_panel/3606 | 21,896 of 22,084 | 99.15% | 200 of 200 |
| held-out | hmi_panel/3616 | 21,980 of 22,084 | 99.53% | 200 of 200 |

Every scene meets the bar alone. The lowest is hmi_panel/3606 with 188
misses. 109 are natural tiles of the noise-free camera window with few mid
pairs (median 10), as at 1080p. The other 79 are line-art tiles with 21 to
42 texture pixels, 71 of them on the anti-aliased plot curves (tile rows 92
to 107).

The mode-3 tests found a fault in the ground truth. `scenes.tile_truth`
stored the mark of a mixed tile, -1, in the uint8 type of the region map,
where NumPy 2 makes it 255, so a tile whose whole neighbourhood was mixed
was scored and could agree with no class. No scene has such a neighbourhood
at any size, because the miss list would have stopped on the unknown kind,
so no figure changed. It is fixed in bebf6ac.

## Not run

Radial and diagonal gradients, which the generator does not draw and whose
rounding gives nonzero cross differences. Content other than the
generator's. The classifier RTL at 80x45 and 1600x900 against the model.
