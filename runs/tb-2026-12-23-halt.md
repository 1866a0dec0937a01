# Top-level testbench: a halt between the plan of a step and its tick

The runs below used the RTL of commit 095b6a3 with the top-level testbench of commit c1fdddc (scenario `watchdog_halt` merged in), Verilator 5.046 and g++ 12. The figures before the fix come from the same testbench on the RTL of 71e7ebc.

## Cause

The plant sequencer decides each step at the end of the sub-step before it, from `run` and `halt`, and `step_valid`, `step_index` (register 0x00006), the slow unit, the scope and the scaler's node release all follow that plan. Each engine also sampled `solve_halt` at its own tick. A halt that reached solve_clk between the plan and the tick therefore left `step_valid` high and 0x00006 at n for a step that the engines skipped. The scope then formed a set for that step with no stream and read the engine RAM half of the set before the previous one.

## Fix

The engines no longer have a halt input. They take `step_valid` as `run`, so the plan is the only sample of `run` and `halt`, and a step that has been planned runs. The tick decision in the engine loses one input and nothing is added between the record read and the states. While checking the restart path, `step_index` was also found to follow a planned step that a restart dropped at its tick, and to keep the last index of the previous run until the restart step. It now moves only with a step that runs and reads 0 from a restart until step 0 has run, as the data formats page states.

## Results

```
before:  FAIL 0x00006 reads 228 after the halt, the engines last delivered states for step 227, and the state registers equal the model after step 227
before:  FAIL record 1 held, trigger set of step 228 at offset 20, 30 of the sets from it on differ from the set of step 226, the first other one (offset 20) equals the set of step 224
after:   PASS 0x00006 reads 228 after the halt, the engines last delivered states for step 228, and the state registers equal the model after step 228
after:   PASS record 1 held, trigger set of step 228 at offset 20, 0 of the sets from it on differ from the set of step 228
PASS latency after a solve_clk reset at D = 15 over 320 points: 1182.0 to 1448.1 ns, worst at sample 0, limit 1453.2 ns
```

In both runs the trip was seen in phase 8 of step 227, after the plan of step 228 and before its tick.

| Check | 71e7ebc | 095b6a3 |
|---|---|---|
| `watchdog_halt` | 2 of 11 checks fail | passes |
| `make tb-test` | not run with this testbench | 444 passed, the listed `pause_solution` and `pause_nodes` fail as listed |
| Steps the design takes after a plant fault (`errors`) | 1 | 1 |
| Latency sweep, 961 points at D = 15 (`--full latency`) | 1,448.1 ns (record Long testbench runs on the image inside the ceiling) | 1,448.1 ns |
| `make gate-test` | not run | 48 passed, the two new planted faults caught |
| `make engine-test` | not run | 31 passed |
| LUT4 after `synth_ecp5` | 37,465 | 37,442 |
| Packed TRELLIS_COMB | 58,772 (70.27%) | 58,719 (70.20%) |
| Flip-flop tile bound (`make budget`) | 7,948 (76.0%), listed miss | 7,948 (76.0%), listed miss |

## Not checked

The out-of-context engine runs and place and route of the whole image were not repeated, because the only engine change removes one input of the tick decision. The rest of `make tb-full` was not run. From the RTL, a plant fault still stops its own engine at phase 13 without a state stream while `step_valid` is high, so in the faulting step the scope and the scaler receive no stream from that engine, while the model reports its held states. No scenario captures a record across a plant fault, and this was not changed here.
