# Top-level testbench with fixed state rows

`make tb-full` ran on commit 174f34a with Verilator 5.046 and the bit-exact model of the same commit. Its RTL differs from the previous record (Top-level testbench after the restart and reset fixes) in three ways: the engines fetch leg currents and link voltages from fixed rows (leg l in row l, link q in row 15 - q) and refuse a descriptor that breaks the rule, the register block reads states through a two-cycle read port in each engine, and a swap requested between a restart's drain and its restart step now reloads the engines from the new bank. The plant compiler orders the states to match.

## Results

| Scenario | Previous record | Now |
|---|---|---|
| full_size, four engines, swap to coupled (long only) | fails at step 6151 (listed) | 11,235 steps, 179,928 words, no difference |
| resets, each domain alone | trips, then fails in the comparison (listed) | 26 checks pass, each restart compared again (55 to 60 steps) |
| restart_swap, swap 0 to 1.6 us after a restart request (new) | not run | 40 checks pass |
| latency | passes with source state 2 | passes with source state 0, leg a's current in its fixed row |

The two resets failures were in the bench. The record alignment burst after the mem_clk reset waited for the inverter stimulus still queued from the round before, and after the solve_clk reset the bench expected the safe state to end before the fault clear and restart, which the design correctly waits for. The full-size swap failure came from the two plants holding different states in the leg-current rows; with fixed rows both banks share one layout. `tb/top/known_failures.txt` is now empty.

```
  full_size: 7 passed, 0 failed, 4002.3 us simulated in 10.2 s
  PASS latency after a solve_clk reset at D = 15: first changed word ends 1068.3 ns after the edge, last of 32 channels 1388.3 ns, limit 1500 ns
  PASS first safe frame 1034.633333 ns after solve_clk stopped, limit 10000 ns
  PASS gate_clk reset: trip asserted 204.788172 ns after the reset request, limit 10000 ns
  PASS mem_clk reset: trip asserted 200.845520 ns after the reset request, limit 10000 ns
  PASS solve_clk reset: trip asserted 199.791335 ns after the reset request, limit 10000 ns
129 passed, 0 failed
```

| Long run | Steps | Words compared | Result |
|---|---|---|---|
| inverter, swap mid-run | 20,870 | 333,944 | pass |
| buck_boost, swap mid-run | 20,970 | 335,544 | pass |
| coupled, sources from registers | 20,115 | 321,848 | pass |
| full_size, four engines, swap to coupled | 11,235 | 179,928 | pass |

Latency figures are unchanged (1,341.6 ns after a cold start and a restart, 1,301.6 ns after a gate_clk reset, 1,388.3 ns after a solve_clk reset), still at one edge position each.

## Not checked

The latency sweep over edge positions, the JTAG bridge and the held register writes (a safe-value write during a mem_clk reset and a shadow write while a swap waits on a stopped plant) are not exercised here.

## After the held-write, latency, deglitch and supervisor changes

`make tb-full` ran again on commit 3c37ce1, which adds the held-write refusal, the latency sweep, the deglitch rule, the per-engine sub-step tick, the JTAG bridge fix and the supervisor's arming of each PLL. It passed 160 checks with none failing and no listed failure.

| Long run | Steps | Words compared | Result |
|---|---|---|---|
| inverter, swap mid-run | 20,620 | 329,944 | pass |
| buck_boost, swap mid-run | 20,670 | 330,720 | pass |
| coupled, sources from registers | 20,115 | 321,848 | pass |
| full_size, four engines, swap to coupled | 10,885 | 174,304 | pass |

```
  PASS latency after a solve_clk reset at D = 15 over 320 points: 1128.6 to 1412.8 ns, worst at sample 0, limit 1500 ns
160 passed, 0 failed
```
