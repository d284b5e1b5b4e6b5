# Classifier against the generated ground truth

Commit 886e421, `python3 -m model.classifier_bar`, register defaults
(CLS_FLAT 2, CLS_EDGE 64, CLS_MID_MAX 12). Frame 0 of every scene in
`tests/cases/` is classified by the model. A tile is scored when its 3x3
tile neighbourhood lies wholly in one region kind. Busy tiles are scored
tiles with at least one pair above CLS_FLAT.

| Scenes | Tiles agreeing | Share | Busy tiles agreeing | Bar 95% |
|---|---|---|---|---|
| 1920x1080, mode 1 | 179,594 of 184,909 | 97.13% | 104,187 of 109,501 (95.15%) | met |
| 1280x720, mode 2 | 77,940 of 80,300 | 97.06% | 47,721 of 50,081 (95.29%) | met |
| CI 96x54, mode 1 | 171 of 172 | 99.42% | 131 of 132 | met |
| CI 64x36, mode 2 | 63 of 63 | 100% | 49 of 49 | met |

Every scene reaches 98.5% or more except the HMI panel (shaded tanks,
pipes, gradient buttons and drop shadows), at 83.6% in both modes. Its
shaded graphics hold 13 to 107 mid pairs per tile (median 56), so the
classifier calls them natural image; CLS_FLAT 6 raised it only to about 87%.
Misses elsewhere come from anti-aliased curves and low-contrast lines (13 to
23 mid pairs) and from a noise-free camera window, which goes to line art.
The misses are printed per tile by the command.

The bar was seen to fail with `--set CLS_MID_MAX=0` (93.6% on CI mode 1,
91.6% and 90.3% at full size, exit 1). The 1600x900 mode was not run.
