# Long runs after the held-stream, source-copy and area mends

The long runs used the merged image of fcef74a, which holds the engine's held stream, the extrapolator's staging during a stop and the area recovered in the register block, the snapshot, the sequencer and the first round in the host port. The second round of the host port (249a5ec) changes only `rtl/host`, and on it `make check` passed all 36 stages, `make budget` gave the figures in record Budget stage judges every unit, and the out-of-context runs of the host port and the MAC were repeated (below). The long runs were not repeated on 249a5ec.

## Results

| Run | Commit | Result |
|---|---|---|
| `make tb-full` | fcef74a | 696 passed and `host_overwritten` 14 passed, 0 failed, no listed failure |
| Latency sweep, 961 points at D = 15 | fcef74a | 1,119.3 to 1,448.1 ns against 1,453.2 ns; 32 channels on engine 0: 1,152.6 to 1,416.0 ns |
| `make tb-coverage` | fcef74a | 97.4% of RTL lines against 90% |
| `make fourstate` | fcef74a | 7 passed, 4 of 4 planted faults caught |
| `make netlist-smoke` | fcef74a | `start` 8 passed on the netlist, 71.3 s |
| `tb-bad-designs`, `tb-bad-holds`, `tb-bad-latency`, `tb-bad-host` | fcef74a | 4, 3, 5 and 9 rows caught with their listed text, 21 of 21 |
| `make check` | 249a5ec with the slow unit's listing | 36 of 36 stages |
| `make tb-full`, latency sweep, `tb-bad-host` | 2c7db56, with the MAC's header decode | 696 and 14 passed, the same latency figures, 9 of 9 host rows caught |

```
  PASS latency after a solve_clk reset at D = 15 over 320 points: 1182.0 to 1448.1 ns, worst at sample 0, limit 1453.2 ns
coverage: 97.4% of RTL lines against 90%
no_reload: caught: FAIL at 1499.317 us: engine 0 state 3 after step 0: design 835488450, model 0
```

The reset row `no_reload`, whose listed text had been changed without a run, is caught with that text. The first `make check` of the merged branch failed in `gate-test`, because the sequencer testbench instantiates the extrapolator by name and had no `solver_ready`, the input that the source-copy mend added. The testbench now ties it high, as it has no solver.

`restart_swap` holds 46 checks against 47 before the host port's first round, because each answer datagram now waits a mem_clk cycle more in the transmit FIFO writer, the plant load takes 655.6 µs instead of 646.9 µs, and the restart step falls where the scenario's sweep of swap requests around it has one point less.

## Out-of-context runs on 0f85fe9

| Unit | Seed 1 | Seed 2 | Target |
|---|---|---|---|
| Host port, solve_clk / mem_clk | 154.15 / 141.82 MHz | 158.35 / 143.39 MHz | 120 / 133 MHz |
| MAC, eth_rx_clk / eth_tx_clk | 155.45 / 147.82 MHz | 161.84 / 179.73 MHz | 166 MHz |
| MAC, solve_clk / mem_clk | 167.73 / 146.18 MHz | 154.73 / 136.91 MHz | 120 / 133 MHz |

The MAC fails both seeds. Its eth_rx_clk path runs from `receiver.position` through nine LUT levels into `receiver.ip_check` on seed 1 and seven into the clock enable of `receiver.pack` on seed 2, and its eth_tx_clk path on seed 1 from `transmitter.kind` through seven levels into the transmit FIFO's read enable. The receiver did not change this round. On seed 1 the same paths gave 166.31 and 174.73 MHz on 0b60cd2, before the mailbox guard of the register-block round changed eth_core's netlist, and 172.15 and 172.18 MHz on 3d39901, where seed 2 also failed eth_rx_clk at 162.71 MHz. The registered header decode of 739adcc passes seeds 1 to 4 (record Out-of-context timing of the MAC header decode), and on 739adcc `make check` passed all 36 stages again.

## Not checked

Place and route of the whole image, `make pnr-release` and the Murphi models were not run. Coverage, the four-state run, the netlist smoke test and the reset, held-write and latency tables ran before the host port's second round and the MAC's header decode; `tb-full` and the host table were repeated on 2c7db56.
