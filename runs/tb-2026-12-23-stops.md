# Plant stops at every offset of the slow step

The runs below were made on branch fix-slow from commit 71e7ebc, with Verilator 5.046, yosys 0.69 and nextpnr-ecp5 0.11.1, while other runs shared the machine. The top-level scenarios `pause_solution` and `pause_nodes` come from the testbench branch and were merged before the last runs.

## Cause and fix

A plant stopped by clearing run after step 50m + 48 gave a wrong V(m + 1), and every engine state drifted from the model after it. The port sums of slow step m were marked complete when the 50th engine stream, X(50m + 49), had been added. The voltage sums take E(50m + 49) from the extrapolator, which forms it only when step 50m + 49 is planned. With run cleared, the stream came and the plan did not, so the solver took SV_p without the last term. The solver now also registers whether the planned step is at offset 49, and the port sums set a done flag per parity when channel 15 of that pass is written. The charges start only when the four engine flags and this flag are set. While the plant runs, the flag is set a sub-step before the last stream, so running timing is unchanged.

A plant stopped after step 50m + 24 kept sending V(m - 1) on its node channels. The top level pulsed `node_release` at the tick of a running step at offset 25, which a stopped plant never reaches. The release now comes at the first sub-step tick after the tick of step 50m + 24, whether or not a step runs there. While the plant runs this is the same cycle as before.

The first form of the sums fix counted 50 values of channel 15 with a restart clear. It added 8 flip-flops to a clock and LSR group whose 64 slices were full, and `make budget` failed with 7,949 tiles against the listed 7,948. The plan mark needs 3 flip-flops and keeps the bound at 7,948.

```
FAIL nodes of slow step 12 after a stop at step 598, offset 48: snapshot of slow step 12 (status 0x00002), 7 of 64 differ from the model, first node 0 reads 31fe5eb2, model 3201b710
FAIL standing after step 374, offset 24 of slow step 7: 68 of 284 node words and 0 of 284 state words differ from the model, first channel 0 with 18418, model 18422 (V(7) gives 18422, V(6) 18418)
slow-test: fault 6 caught: FAIL cycle 7315: step 102 E_0 is 838585858, model 838756859
check_ooc: build/slow/ooc/seed1/pnr.log: 125.33 MHz, 6810 TRELLIS_COMB, 338 TRELLIS_RAMW
check_ooc: build/slow/ooc/seed2/pnr.log: 130.38 MHz, 6810 TRELLIS_COMB, 338 TRELLIS_RAMW
```

## Results

| Run | 71e7ebc | fix-slow |
|---|---|---|
| Slow unit bench, `pauses` (stops after all 50 offsets) | fails at step 102, E_0 838585858 against 838756859 | passes, 2,496 steps, 50 solutions, also with beat 0 at phases 0 and 12 |
| `make slow-test` | not run | 13 passed, 0 failed (7 planted faults caught) |
| `pause_solution` | 15 passed, 441 failed | 17 passed, 0 failed |
| `pause_nodes` | 13 passed, 1 failed | 14 passed, 0 failed |
| `make tb-test` | not run | 30 scenarios, 445 checks passed, `watchdog_halt` failing as listed |
| `Vtb_harness --full` (`make tb-full` without `host_overwritten`) | not run | 32 scenarios, 465 checks passed, `watchdog_halt` failing as listed, 7 min 49 s |
| `make slow-test-full` | not run | 5 passed, 0 failed (full-size plant 400 steps, `slow_ac_period` 100,000 steps) |
| `make fourstate` | not run | 7 passed, 0 failed in 4 min 5 s |
| `make synth`: LUT4, CCU2C, TRELLIS_FF | 37,465, 7,445, 60,245 | 37,461, 7,447, 60,249 |
| Packed TRELLIS_COMB | 58,772 (70.27%) | 58,778 (70.27%) |
| Flip-flop tile bound | 7,948, listed | 7,948, listed |
| Slow unit in the image, weighted LUT4 | 6,450 | 6,442 |
| `make ooc-slow`, seeds 1 and 2 | 126.97 and 136.17 MHz | 125.33 and 130.38 MHz |

Neither critical path of `ooc-slow` passes through the new flip-flops (seed 1 ends in the port list, seed 2 in the injection adder). Outside the repository, a copy of the top-level bench with stops after steps at offsets 23, 24, 25, 47, 48, 49, 0, 1, 2, 19 and 20 of one run passed on fix-slow. On 71e7ebc its stop after step 148 failed from step 152 on, and its stops after steps 224, 424 and 624 failed on node words.

## Not run

Place and route of the whole image was not run, nor `host_overwritten` on the 2^14-word build. The stops were tried on the coupled plant only, so a stop with the full-size plant, whose hand-over has the least margin, is not covered. The `ports16` scenario (outside CI) still fails as the slow network guide says.
