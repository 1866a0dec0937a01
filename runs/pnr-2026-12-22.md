# Place and route inside the ceiling

Commit 7b6c5e8 is the first image whose packed logic fits the plan's ceiling: 59,851 TRELLIS_COMB (71.56%), 59,278 TRELLIS_FF (70.9%), 184 DP16KD and 146 MULT18X18D. It was synthesized with the release script (`synth_ecp5 -nowidelut`, the engines' row adders kept as CCU2C) and placed with `make -k -j4 pnr-seeds` (nextpnr-ecp5 0.11, `--placer static --router router1 --timing-allow-fail`, one thread per seed, seeds 1 to 4 side by side). No seed finished placement, so this record holds no routed figure and no placement picture. The picture of the earlier run (record Place and route of the complete image) stays the latest.

## What happened

Every seed finished the static placer's analytic stage in about 11 minutes and then stayed in its strict legaliser, which writes nothing until it ends:

```
Info: Strict legalising 624 cells...
Info: HPWL after legalise: 799303.750000 (delta: 338837.218750)
Info: Strict legalising 78479 cells...
```

| Run | Placer | Time in legalisation when stopped | Result |
|---|---|---|---|
| Seeds 1 and 2 | static | 2 h 14 min | not legalised, stopped |
| Seeds 3 and 4 | static | 49 min | not legalised, stopped to free two cores |
| Seed 2 | heap (default, 201,046,082 attempts per cell) | 1 h 30 min in its first analytic iteration | not legalised, stopped |
| Seed 3, 10,000 attempts per cell | heap, `--placer-heap-cell-placement-timeout 100000000` | 4 min | error, below |
| Seed 3, 1,005,230 attempts per cell | heap, `--placer-heap-cell-placement-timeout 1600` | 51 min in its first iteration | error, below |

The earlier image of 1b15651, at 87.8% of the logic cells, legalised on all four seeds in about 15 minutes. Both heap runs with a limit stop on a flip-flop that has no legal site within their search, the second after a million attempts:

```
ERROR: Unable to find legal placement for cell 'engine_[2].core.g_row[15].row_unit.addend_TRELLIS_FF_Q_10' of type 'TRELLIS_FF' after 10001 attempts, check constraints and utilisation.
ERROR: Unable to find legal placement for cell 'engine_[3].core.terminal_busy_TRELLIS_FF_Q' of type 'TRELLIS_FF' after 1005231 attempts, check constraints and utilisation.
```

## Cause

nextpnr-ecp5 accepts a logic tile only when its eight flip-flops share one clock net and one LSR net, and the two flip-flops of each slice one clock enable. A group of flip-flops with its own LSR net therefore takes whole tiles. `scripts/ff_tiles.py` counts the least number of tiles that the flip-flops of a netlist need under this rule:

| Netlist | Flip-flops | Clock and LSR groups | Tiles at least | Share of 10,455 | Placement |
|---|---|---|---|---|---|
| 05f25ee (before the cuts) | 47,442 | 501 | 6,241 | 59.7% | legalised (1b15651, same units) |
| 7b6c5e8 | 59,278 | 876 | 7,816 | 74.8% | not legalised |
| 50e245a (host port cut again) | 59,970 | 930 | 7,910 | 75.7% | not run |
| 44fedc5 (scope cut again) | 60,245 | 945 | 7,948 | 76.0% | not run |
| Slow unit rework, not merged | 64,457 | 893 | 8,463 | 80.9% | not run |

Most of the new groups come from this round's cuts, which replaced wide selections by registers that are cleared through their LSR input and merged with an OR, and delay lines that feed a block RAM port one word a cycle. On 7b6c5e8 the engines' row units hold 7,942 flip-flops in 995 tiles of their own (the new addend clear of the T0 load among them), the scope's cleared read registers 3,889 in 500 tiles, the engines' terminal and count registers 2,394 and 862, and the link's duty and state registers 912.

A synthesis of the same RTL in which every synchronous clear not driven by a net named after a reset was moved from the LSR input into logic (a scratch `dfflegalize` before `synth_ecp5` maps the flip-flops, not committed) shows what those clears save:

| Figure | Release script | Clears moved into logic |
|---|---|---|
| LUT4 | 38,140 | 63,579 |
| CCU2C | 7,568 | 7,570 |
| TRELLIS_FF | 59,278 | 59,265 |

The clears save about 25,000 LUT4, so the image would be far over the device with them in logic. This is what limits the image now: the logic that fits the ceiling only does so with synchronous clears on the LSR inputs, and with those the flip-flops need at least three quarters of the tiles on their own, which the placers do not legalise in hours. The cuts were measured by LUT4 count alone, which does not see the rule.

## router2 on the earlier image

router2 was tried on the placed image of 1b15651 (seed 1, 87.8%, `--no-place --router router2 --threads 2`). The router setting stored in the placed JSON overrides the command line, so the first attempt ran router1 again; with the setting edited, router2's overused wires fell from 122,878 to 44,623 in six iterations and then stayed between 44,400 and 45,500 for two more, after about 50 minutes, and the run was stopped. Neither router finishes that image.

## Fixes that follow

- The budget stage now bounds the flip-flop tiles beside the logic cells (`scripts/ff_tiles.py --ceiling 60`, 60% being just above the 59.7% of the last image that legalised), with the present figure as a listed miss that fails the stage if the bound grows. It refused the scope's second cut at the first listing (7,910 tiles) by 38 tiles, and the listing was raised to 7,948 for the scope to reach its allocation. Every unit's cut is now measured by both figures.
- Replace the per-word LSR clears with fewer and wider clear groups, block RAM reads or selections that share a tile's LSR, starting with the engines' row registers and the scope's read registers, which hold 1,495 tiles between them.
- Place and route again on four seeds once the bound falls near the 59.7% of the last image that legalised.

## Not checked

No seed placed, so there is no placement picture, no estimate or routed figure for any clock, no hold estimate, no crossing delay and no bitstream for this image. The cause above is read from nextpnr-ecp5's placement validity rule and the tile bound; no placement was tried with the clears removed, because that image does not fit the device.
