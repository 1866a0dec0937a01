# Source writes while the plant stands after step 50m + 1

The runs below were made on branch fix-source from commit 3d39901, with Verilator 5.046, yosys 0.69 and nextpnr-ecp5 0.11.1, while other runs shared the machine. The top-level scenario `pause_source` comes from the testbench branch and was merged before the last runs.

## Cause and fix

The extrapolator copied the source registers in phase 12 of the sub-step that plans step 50m + 1 and staged the hand-over of step 50m + 2 from that copy, writing V(m), inc_p and E into the channels in the next sub-step whether or not a step was planned there. With run cleared after step 50m + 1, a source write during the stop was taken only at the next hand-over, a slow step late, and `ext_value` showed the staged E of step 50m + 2 while the plant stood at step 50m + 1, so the link and the scope differed from the model as well.

A flag now holds from the plan of step 50m + 1 until the next plan, and the stager starts a new round with a fresh copy in phase 12 of every sub-step while the flag is set. A staged value updates the channel history and reaches the port sums only when it is written in the sub-step that plans step 50m + 2, so the rounds of a stop leave V(m - 1) and SV_p alone. The solver's ready, low for about 200 cycles after a reset or a restart, ends the wait, because a round that ran into the pass of a restart step would take its read and write ports. A new round takes its own copy even when the last one still waits for a port row, and E moves to `ext_value` only in a sub-step that plans a step.

The first form of the flag had a synchronous reset. Synthesis put it on the solve_clk reset with an enable of its own, a new slice in a group whose 1,924 slices were full, and `make budget` failed with 7,950 tiles against the listed 7,949. Without the reset the flag joins a group with room, and the solver's low ready after a reset clears it before any round can start.

```
FAIL source 0 written while standing at offset 1: engine 0 states differ from the model from the hand-over at offset 2 on, E_0 on the link holds the old source value (stop after step 451, hand-over at step 452, stop again after step 471, 192 of 192 E_0 words differ from the model's 11345, old source gives 12800, 5 of 32 state registers differ, 0 steps without states)
FAIL cycle 14785: step 352 E_11 is -1440015269, model 1065827108
FAIL cycle 14515: standing after step 351 E_0 is 838702791, last step 838644349
ff_tiles: FAIL 7950 tiles is over the ceiling of 6273 (60%) and over its listed figure 7949
check_ooc: build/slow/ooc/seed1/pnr.log: 133.17 MHz, 6799 TRELLIS_COMB, 338 TRELLIS_RAMW
check_ooc: build/slow/ooc/seed2/pnr.log: 128.30 MHz, 6799 TRELLIS_COMB, 338 TRELLIS_RAMW
```

The unit bench's `pauses` scenario was extended to cover each part of the fix, and each part was removed once to see it fail: without the rounds it fails at step 352, with the wait not ended by the restart at step 0 after the restart, with the old copy rule at step 1502 of the full-size plant (a one-sub-step stop at beat phase 9), with E moving in every sub-step at the first tick of the stop after step 351, and with staged values counted outside the hand-over sub-step at steps 352 and 402.

## Results

| Run | 3d39901 RTL, benches of this branch | fix-source |
|---|---|---|
| `pause_source` | 18 passed, 2 failed (both stops at offset 1) | 20 passed, 0 failed |
| Slow unit bench, `pauses` | fails at step 352 and at every tick of the stop after step 351 | passes, 5,390 steps, 108 solutions, also with beat 0 at phase 0 |
| `make slow-test` | not run | 13 passed, 0 failed (7 planted faults caught) |
| `ports16 --hold 2` and `--hold 1` | both fail (`--hold 2` only on E of the staged step while stopped) | pass and fail, as the slow network guide gives |
| `make tb-test` | not run | 663 passed, 0 failed, nothing listed fails |
| `Vtb_harness --full` (`make tb-full` without `host_overwritten`) | not run | 683 passed, 0 failed in 9 min 8 s |
| `make slow-test-full` | not run | 6 passed, 0 failed |
| `make fourstate` | not run | 7 passed, 0 failed |
| `make lint` | not run | passed |
| Slow unit in the image, weighted LUT4 | 6,465 | 6,459 |
| Packed TRELLIS_COMB | 59,348 | 59,319 |
| TRELLIS_FF | 60,287 (README, 49ed152) | 60,288 |
| Flip-flop tile bound | 7,949, listed | 7,949, listed |
| `make ooc-slow`, weighted LUT4 and flip-flops | 6,572 and 6,056 (slow network guide) | 6,561 and 6,057 |
| `make ooc-slow`, seeds 1 and 2 | 125.33 and 130.38 MHz (slow network guide) | 133.17 and 128.30 MHz |

The per-unit figures of other units moved between the two images (registers and supervision 1,516 to 1,745, MAC and host port 5,041 to 4,738, sum 56,699 to 56,676), which is the usual naming of shared logic after either side; nothing outside the slow unit changed. Seed 2 of `ooc-slow` ends in the stager's pick of a ready port channel, a path the fix does not change.

## Not run

Place and route of the whole image, `host_overwritten` on the 2^14-word build and the netlist smoke test were not run. `pauses` with export beats from phase 12 fails on its full-size part, as the full-size plant does without stops. The 3d39901 figures of `make ooc-slow` are those of the slow network guide and were not rerun. `pause_source` stops only the coupled plant without its slow-network bank, so the top-level bench has no stop after step 50m + 1 with an enabled port.
