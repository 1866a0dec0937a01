# Top-level testbench on the pins: host port, SDRAM and state export

The runs below were made on branch `tbint` from 45171c0 onwards, which follows the integration merge 2802bda, with Verilator 5.046 and g++ 12 at -O2. The image has every unit wired except the slow-network solver. The scenario figures are from `make tb-test` and from single runs of `build/tb/top/Vtb_harness` with the scenario names, and the latency sweep is from `Vtb_harness --full latency`.

## SDRAM pins

The harness brings the SDRAM command, address and clock pins out of `dovetail_top`. The data bus is `inout`, so the harness drives it from the model's side (`sdram_model_dq`, `sdram_model_drives`) and reports the bus and the controller's output enable, which it reads through the hierarchy. The bench owns one `sdram::Model` with the default timing of the SDRAM guide, clocks it at every falling edge of mem_clk and sets DQ from `dq_output` before every evaluation. `flip_sdram_bits` goes to `flip_bits`. Every host scenario ends with a check that the model reported no timing or command fault, and none did.

## Testbench faults found on the first run

No host scenario had passed a check against the image before. On the first run three of them failed on faults of the testbench, not of the design.

```
FAIL ICMP echo of 56 and 1,472 bytes answered                          (host_link)
FAIL at 61.851 us: safe frame channel 2 carries 2594                  (every scenario that loads outputs)
FAIL host_busy_while_halted.txt line 16: s3 -> [ok bit1=0 bit2=1: bit2=1 against data 49]
```

`host_link` runs eth_clk at -100 ppm, but `set_drift` moved only `tb_eth_clk` and left the 90-degree transmit clock `tb_eth_txc_clk` at its nominal rate. The clock slipped against the data by 0.8 ps a cycle, and after about 20 µs the checker sampled the wrong nibbles of the 1,472-byte echo. `set_drift` and `shift_phase` now move both clocks together.

`HostBench::configure_outputs` told the bench about the new safe values only after the block writes had been answered, while the design shows each value as soon as it takes it. The values are now noted before the writes go out, with the old value still accepted, and the auxiliary nibble check is held off until the last write is answered.

The host protocol cases assume bank 0 active, as after a reset, but the preparation swapped once to put a plant in both banks and left bank 1 active. Status bit 2 then read 0 where the case expects 1. The preparation now swaps twice and checks that bank 0 is active before the cases run.

The watchdog scenario also ended the safe expectation after the restart command had been answered, although the restart ends the safe frames before the answer arrives, so it reported "pair 0 still not in safe state 10 us after the fault". The expectation is now cleared before the command is sent.

No fault of the RTL was found in any scenario that the image can pass.

## Results

| Scenario | Before | After | CI | Simulated | Run time |
|---|---|---|---|---|---|
| `host_link` | fails, ICMP echo | 18 passed | `tb-test` | 301.5 µs | 1.4 s |
| `host_capture` (256 sets) | fails, safe frame | 16 passed | `tb-test` | 747.6 µs | 4.3 s |
| `host_one_source` | fails, safe frame | 12 passed | `tb-test` | 719.6 µs | 4.2 s |
| `host_sdram_errors` | fails, safe frame | 25 passed | `tb-test` | 1,031.9 µs | 7.0 s |
| `host_readout_rules` | fails, safe frame | 17 passed | `tb-test` | 1,556.1 µs | 22.7 s |
| `host_watchdog` | fails, safe frame | 17 passed | `tb-test` | 631.7 µs | 3.7 s |
| `host_restart_cases` | 11 passed | 12 passed | `tb-test` | 1,072.6 µs | 4.5 s |
| `host_reset_case` | 8 passed | 9 passed | `tb-test` | 879.1 µs | 2.6 s |
| `host_swap_cases` | fails, bank 1 active | 10 passed | `tb-test` | 923.2 µs | 4.6 s |
| `host_node_sources` | fails | listed, needs the slow-network solver | `tb-test` | 1,369.5 µs | 11.9 s |
| `host_overwritten` | fails, memory too large | 14 passed on the 2^14-word build | `tb-full` | 1,651.1 µs | 20.7 s |
| `export_link` | | 6 passed | `tb-test` | 222.3 µs | 1.1 s |
| `export_latency` | | 8 passed | `tb-test` | 458.1 µs | 4.0 s |
| `export_nodes` | | listed, needs the slow-network solver | `tb-test` | 351.6 µs | 1.5 s |

`make tb-test` from an empty build folder (model library, plant images, Verilator build with two jobs, scenarios) took 3 min 14 s of wall time, and 1 min 25 s with everything built, of which the scenarios took 82.6 s. Its scenarios pass apart from the two listed ones: 316 checks passed, and 2 scenarios failed as listed (50,110 checks). Every host scenario runs in `tb-test` except these, which belong to `tb-full`:

| Scenario | Result | Simulated | Run time |
|---|---|---|---|
| `host_capture` with a 4,096-set record | 16 passed, 181 data frames, 946.4 Mb/s of record data | 4,359.8 µs | 205.7 s |
| `host_old_copy_case` | 9 passed | 45,943.4 µs | 220.7 s |
| `host_overwritten` on the 2^14-word build | 14 passed | 1,651.1 µs | 20.7 s |

The scenarios that need the slow-network solver fail on their first step, because the port states of both engines integrate the source registers while the model integrates V0 = 0 from the slow network:

```
FAIL at 271.917 us: engine 0 state 3 after step 0: design -3355400, model 0
FAIL 32 probes and 32 link channels on slow-network nodes: 512 sets equal the model set 0 (n = 108) word 0: record 00000000, model 31ff31ff (probes 0 and 1)
```

Both are listed in the known failures with the first line. They must pass, and be taken out of the list, once the solver is wired.

## Watchdog

With a timeout of 30 µs, `host_timeout` rose 2,702 solve_clk cycles after the last `host_alive` pulse, which is 90 T + 2 as the host port guide gives it. Measured from that cycle (the detection time), the first safe frame ended 512.4 ns later and the trip lines were asserted 69.7 ns later, against the limit of 10 µs. The fault stayed latched and the plant halted under host requests for 20 µs, and the plant ran again only after the fault clear and restart command, compared with the model from the restart step.

## State export on the link

`export_link` puts channel c on state c mod 16 of engine 0, so that every beat of the state export reaches the link, and compares every word with the model. `inverter_rl` has seven states on engine 0, so in the short run (7,448 words over 468 steps) rows 7 to 15 carry 0 and only the first two beats carry plant values. The `tb-full` run takes the full-size plant, whose engine 0 fills all 16 rows, and compared 33,792 words over 2,115 steps without a difference (9.9 s).

`export_latency` traces the ten short latency points with the same channels. In each point four channels changed (0, 1, 16 and 17, the leg A and leg B currents), and the last changed word ended 1,142.6 to 1,409.3 ns after the edge. The other 28 channels read states that the edge does not move within the window, so their words were compared with the model but gave no latency. The channel's position in the frame, not its state row, sets its latency, because the scaler starts its pass only after the last beat of the last engine, and `latency` covers every position with all channels on state 0.

The first version of `export_latency` gave the channel sources to the reference bench only, and reported all 32 channels changed with the first changed word ending 82.6 ns after the edge. The scenario now passes the sources to both benches and requires the earliest changed word to leave after the changed set was taken on mem_clk, which that version fails.

## Latency sweep at D = 15

The 961-point sweep of `tb-full` took 48.4 s and passed every point.

```
PASS latency after a cold start at D = 15 over 1 points: 1429.3 to 1429.3 ns, worst at sample 0, limit 1500 ns
PASS latency after a restart at D = 15 over 320 points: 1112.6 to 1445.5 ns, worst at sample 0, limit 1500 ns
PASS latency after a gate_clk reset at D = 15 over 320 points: 1120.6 to 1445.6 ns, worst at sample 0, limit 1500 ns
PASS latency after a solve_clk reset at D = 15 over 320 points: 1128.6 to 1445.3 ns, worst at sample 0, limit 1500 ns
PASS every point traced, stamped at its sample and within 1500 ns (0 not)
```

The worst point was sample 0 after the gate_clk reset, at 1,445.6 ns, with the set taken on mem_clk 40.4 ns after it was published and the last word starting 420 ns later. The best was sample 59 after a restart, at 1,112.6 ns. The bench measures without the assumed 4 ns pad, so the bound is 1,453.2 ns, and the worst point stays 7.6 ns under it and 54.4 ns under the limit.

| Stage | Measured over 961 edges (ns) | Derived (ns) |
|---|---|---|
| Pin to record close | 86.3 (sample 59) to 283.0 (sample 0) | 283.3 |
| Record close to read | 66.7 | 73.3 |
| Read to engine states | 300.0 | 300.0 |
| States to scaled set, with the state export | 255.6 | 255.5 |
| Set to set taken on mem_clk | 31.2 to 41.1 | 41.1 |
| Taken to the first bit of the last word | 270 to 420 | 420 |
| Last word | 80 | 80 |
| Total | 1,112.6 to 1,445.6 | 1,453.2 without the pad |

| Figure | Before the export (latency record) | This image |
|---|---|---|
| States to scaled set | 222.2 ns | 255.6 ns |
| Worst measured | 1,412.8 ns | 1,445.6 ns |
| Best measured | 1,112.6 ns | 1,112.6 ns |

The 3 cycles of the export add 33.3 ns to every point. The best point did not move because at sample 59 the frame had time to spare.

## Planted faults

`make tb-bad-host` plants each row of the hosttb bad designs table in its own copy and requires the named scenario to fail with the given text. It ended with 5 passed, 0 failed, in 8 min 16 s.

| Fault | Scenario | Caught by |
|---|---|---|
| Watchdog times out one microsecond late | `host_watchdog` | `host_timeout rose 2792.000000 solve_clk cycles after the last host_alive, 2702 expected` |
| SDRAM model clocked on mem_clk rising | `host_capture` | the record comparison (the model saw no timing fault, so the first version of this row, which expected the model check, failed) |
| Scaler never takes the last export beat | `export_link` | `channel 15 word 0 at 129.296 us matches no y(n)` |
| tRFC of 3 cycles | `host_capture` | `SDRAM model saw no timing or command fault (78 found)` |
| Channel sources in the reference bench only | `export_latency` | the earliest-change rule |

A tRCD of one cycle was tried first and `host_capture` passed with it, because the controller's registered row hits hold the bank for another cycle (the SDRAM unit plants that fault in two lines). It is not in the table.

A known-failure list that names `host_link`, which passes, makes the run fail, and `tb-test` checks that.

## Not run or not checked

`make tb-full` was not run as one target. Its parts were run one by one: the latency sweep, the three `tb-full` host scenarios above and the full-size `export_link`. The full-length plant scenarios (`inverter`, `buck_boost`, `coupled` and `full_size` at 20,000 sub-steps) and `tb-coverage` were not run on this image. The slow-network scenarios cannot pass on this image. The planted-fault runs of the reset, held-write and latency tables were not repeated, although their build in `bad_designs.py` now includes the host and SDRAM sources, without which it could not build `tb_top.cpp` since the host bench hooks went in.

## On the complete image

After the slow-network solver was wired (commit f9e3463), a restart waits for the slow unit's load and for the V0 stream, and step 0 comes 3,977 ns after the restart command. The latency points after a restart now wait for the restart step before the edge is placed; placed at a fixed 0.8 µs, as before, the edge reached a plant that had not started, and `latency` and `export_latency` failed with 900 ns from read to states. The 961-point sweep on f9e3463 (`Vtb_harness --full latency`, 86 s):

```
PASS latency after a cold start at D = 15 over 1 points: 1429.3 to 1429.3 ns, worst at sample 0, limit 1500 ns
PASS latency after a restart at D = 15 over 320 points: 1119.3 to 1445.5 ns, worst at sample 0, limit 1500 ns
PASS latency after a gate_clk reset at D = 15 over 320 points: 1127.3 to 1445.3 ns, worst at sample 0, limit 1500 ns
PASS latency after a solve_clk reset at D = 15 over 320 points: 1158.6 to 1449.7 ns, worst at sample 0, limit 1500 ns
```

The worst point, 1,449.7 ns, stays under the derived 1,453.2 ns without the pad and 50.3 ns under the limit. With the solver in the image, `host_node_sources` and `export_nodes` no longer fail on the port states: they fail because the link words carry a new node set from step 50m + 21, three sub-steps before the model shows it. The scaler published a node set as soon as its stream was complete, around offset 22, so the passes of steps 50m + 21 to 50m + 23 already showed V(m). A first attempt, a release pulse at the tick of step 50m + 25, changed nothing, because a release that came before the set was complete stayed latched until the set arrived. The scaler now takes a release only when it follows the set's stream. Both scenarios then pass, every link word and every probe sample on nodes equal to the model, and they leave the known failures.
