# Long testbench runs on the image inside the ceiling

The release runs of the top-level testbench were repeated on the image of commit 7b6c5e8, the first whose every unit fits the logic ceiling, with Verilator 5.046, Icarus Verilog 13 and g++ 12, while four place-and-route runs and three unit builds shared the machine. Every register access of a scenario goes through the RGMII pins (record Top-level scenarios through the RGMII pins, and the four-state CKE fault).

| Run | Commit | Result |
|---|---|---|
| `make tb-full` | 7b6c5e8 | 425 passed, 0 failed, and 14 passed on the 2^14-word scope ring (`host_overwritten`); 809 s of scenarios |
| `make tb-coverage` | 7b6c5e8 | 96.1% of RTL lines (4,033 of 4,197) against 90% |
| `make fourstate` | 4c25300 | 7 passed, 0 failed: three scenarios and four planted faults caught |
| `make tb-full` | ed28ede (RTL of 05f25ee, before the cuts) | 346 passed, 0 failed, and 14 passed |
| `make tb-coverage` | ed28ede | 95.5% of RTL lines against 90% |

The 961 latency points of `tb-full` at D = 15 on 7b6c5e8:

```
PASS latency after a cold start at D = 15 over 1 points: 1309.3 to 1309.3 ns, worst at sample 0, limit 1500 ns
PASS latency after a restart at D = 15 over 320 points: 1122.6 to 1445.5 ns, worst at sample 0, limit 1500 ns
PASS latency after a gate_clk reset at D = 15 over 320 points: 1130.6 to 1445.6 ns, worst at sample 0, limit 1500 ns
PASS latency after a solve_clk reset at D = 15 over 320 points: 1182.0 to 1448.1 ns, worst at sample 0, limit 1500 ns
```

The worst point, 1,448.1 ns, is 1.6 ns below the 1,449.7 ns of the sweep on the complete image before the cuts, so the new delay lines of the link and scope did not reach the gate-to-analog path. The full-size plant ran with its swap mid-run word for word (`full_size`, 7 passed).

## Four-state run

The first four-state run on 7b6c5e8 failed in elaboration on all five builds, because the scope's new simulation stops call `$fatal`, which yosys cannot write back into the four-state view. The view is now elaborated with `FOURSTATE` defined, and the scope's stops are left out under it (commit 4c25300). The second run passed all seven checks, and the planted fault that removes the reset of the SDRAM controller's CKE register is caught at the release of `reset_n` (`FAIL 910.0 ns: sdram_cke is x`).

## Not run

The planted faults of the reset, held-write, latency and host tables (`make tb-bad-designs`, `tb-bad-holds`, `tb-bad-latency`, `tb-bad-host`) were not run on 7b6c5e8. Their rows were brought to the scenarios that now hold the checks (`direct_resets`, `direct_held_writes`), and every row's line was found once in the RTL of 7b6c5e8.
