# Top-level scenarios through the RGMII pins, and the four-state CKE fault

The runs below were made on a branch from commit 44e75e1 of main onwards, with Verilator 5.046, Icarus Verilog 13, yosys 0.69 and g++ 12 at -O2, while other place-and-route and simulation runs shared the machine. The figures of the top-level testbench are from `make tb-test`, `make tb-direct` and single runs of `build/tb/top/Vtb_harness` with scenario names.

## Register access through the host port

Every scenario of `tb-test` now reaches the registers through the PHY model on the RGMII pins, the MAC and the host port. The harness ties the testbench port of the register block off unless `TB_DIRECT_REGISTERS` is defined, and only the `tb-direct` build defines it.

The bench follows the register bus behind the host port's arbiter and hands each host write to the model when the bus acks it, with the same rules that the testbench port used. The host bench used to hand its writes to the model when it sent them, which was exact only while the plant was stopped, because a one-word write takes about 880 ns from the host to its ack:

```
  host request to register ack: read 857.5 ns, write 878.4 ns
  9776 words loaded in 646.6 us
  shortest delay from restart to swap request over the pins: 688 ns
```

Writes that must land in a given solve_clk cycle are posted ahead by the measured time and their ack is checked afterwards. The delay varies by one cycle between requests, so source writes aim at phase 5 and are accepted in phases 2 to 9, and `swap_cutoff` checks the step of each ack (`swap request acked in phase 5 of step 3867`, committed at 3900 for offset 19 and at 7950 for offset 20, as the model does).

Three kinds of older check could not be reproduced through the pins:

- The host port answers BUSY to a shadow write or a swap request while a swap is pending, so no shadow write reaches the register block during a swap and its own refusal (status bit 6) cannot be reached. Through the pins, `errors` and `held_writes` now require BUSY, no bus transfer, and bit 6 clear in the design and the model.
- A domain reset ends about 310 to 330 ns after its request, but a second datagram arrives at the earliest 688 ns after the first. Writes inside the reset, a fault clear inside it or at its first solve_clk edge, and a clear 0.5 µs after the request are out of reach.
- The host port is itself in the solve_clk reset, and the session ends with it, so requests queued during that reset are dropped and the next one is answered STALE.

These checks are kept, unchanged, as `direct_held_writes` and `direct_resets` in the `tb-direct` build. With PLL B lost the MAC keeps the PHY in reset, so `held_writes` now checks that a write sent then is held by the PHY and reaches the bus only after the lock (2.9 µs after it).

## Results

Checks passed per scenario and run time of `Vtb_harness` with the build up to date. The four extra checks of every moved scenario are those of the host connection (PHY reset, ARP, session, identity).

| Scenario | Checks before | Checks after | Simulated before | Simulated after | Run time before | Run time after |
|---|---|---|---|---|---|---|
| `start` | 4 | 8 | 249.6 µs | 822.8 µs | 1.0 s | 4.1 s |
| `inverter` | 7 | 11 | 595.9 µs | 1,515.4 µs | 2.5 s | 7.3 s |
| `buck_boost` | 7 | 11 | 554.5 µs | 1,478.2 µs | 2.7 s | 7.1 s |
| `coupled` | 6 | 10 | 379.1 µs | 1,015.9 µs | 1.4 s | 6.1 s |
| `swap_cutoff` | 6 | 12 | 872.0 µs | 2,489.6 µs | 3.5 s | 12.8 s |
| `latency` | 12 | 20 | 830.5 µs | 1,540.5 µs | 7.7 s | 14.7 s |
| `solve_stop` | 4 | 8 | 275.4 µs | 734.2 µs | 1.2 s | 3.2 s |
| `pll_b` | 5 | 9 | 275.4 µs | 734.2 µs | 0.9 s | 3.6 s |
| `errors` | 12 | 16 | 951.1 µs | 2,055.1 µs | 4.4 s | 11.4 s |
| `held_writes` | 22 | 29 | 596.3 µs | 1,721.3 µs | 3.1 s | 8.6 s |
| `resets` | 26 | 27 | 590.9 µs | 1,656.9 µs | 2.7 s | 9.9 s |
| `restart_swap` | 46 | 46 | 1,114.8 µs | 2,191.8 µs | 5.2 s | 12.8 s |
| `deglitch` | 6 | 10 | 269.9 µs | 772.4 µs | 1.1 s | 4.2 s |
| `drift` | 2 | 6 | 312.4 µs | 771.4 µs | 1.2 s | 4.7 s |
| `export_link` | 6 | 10 | 334.4 µs | 824.4 µs | 1.3 s | 4.3 s |
| `export_latency` | 8 | 16 | 830.5 µs | 1,540.5 µs | 7.0 s | 17.1 s |
| `export_nodes` | 3 | 7 | 354.6 µs | 891.4 µs | 1.8 s | 5.7 s |
| `direct_held_writes` (`tb-direct`) | | 22 | | 597.7 µs | | 2.9 s |
| `direct_resets` (`tb-direct`) | | 26 | | 593.7 µs | | 2.8 s |

The host scenarios pass with the same checks as before (330 passed before, 404 after in `tb-test`, 48 in `tb-direct`). Most of the added time is the plant load: 9,776 words in 611 requests of 16 words, bound by the wire at about 1.06 µs a request. No plant was loaded once and reused, and Verilator's save and restore was not tried. The latency scenario now restarts the loaded plant after its gate_clk reset instead of loading it again.

Wall time of the make targets, each from an empty build folder (model library, plant images, Verilator builds with two jobs, scenarios) and with everything built:

| Run | Before | After |
|---|---|---|
| `make tb-test` from empty | 4 min 27.5 s | |
| `make tb-test tb-direct` from empty | | 6 min 25.3 s |
| `make tb-test`, built | about 2 min (scenarios 118.1 s) | 3 min 1.2 s (scenarios 178.3 s) |
| `make tb-direct`, built | | 5.2 s |

The second Verilator build of `tb-direct` takes about 2 min 30 s with two jobs, so `make check` grows by about 3 min in all.

The latency points moved with the new frame phases, and all stay under the limit:

| Condition | Before (ns) | After (ns) |
|---|---|---|
| Cold start | 1,429.3 | 1,309.3 |
| Restart | 1,312.6 to 1,429.3 | 1,309.3 to 1,432.6 |
| gate_clk reset | 1,369.3 to 1,429.3 | 1,372.6 to 1,409.3 |
| solve_clk reset | 1,302.6 to 1,442.6 | 1,379.3 to 1,416.0 |

`make tb-full` passed through the pins in 12 min 51 s (424 passed, 0 failed, and 14 passed for `host_overwritten` on the 2^14-word build), with the plant images already built. Its longest parts:

| Run | Result | Simulated | Run time |
|---|---|---|---|
| `full_size` (56,880 words loaded in 4,085.6 µs, swap to `coupled` at step 9050) | 11 passed | 7,098.9 µs | 32.6 s |
| `inverter`, `buck_boost`, `coupled` at 20,000 sub-steps | 11, 11 and 10 passed | 5,395.4, 5,398.2 and 4,935.9 µs | 23.4, 17.6 and 18.8 s |
| `export_link` on the full-size plant | 10 passed | 4,633.9 µs | 17.4 s |
| `latency`, 961 points | 20 passed | 11,960.7 µs | 105.4 s |
| `host_capture` with a 4,096-set record (946.4 Mb/s of record data) | 16 passed | 4,366.6 µs | 136.7 s |
| `host_old_copy_case` | 9 passed | 45,946.9 µs | 178.8 s |

```
  PASS latency after a restart at D = 15 over 320 points: 1122.6 to 1445.5 ns, worst at sample 0, limit 1500 ns
  PASS latency after a gate_clk reset at D = 15 over 320 points: 1127.3 to 1445.3 ns, worst at sample 0, limit 1500 ns
  PASS latency after a solve_clk reset at D = 15 over 320 points: 1192.0 to 1450.1 ns, worst at sample 0, limit 1500 ns
```

The worst point, 1,450.1 ns, is 0.4 ns above the 1,449.7 ns of the sweep on the complete image and below the derived 1,453.2 ns without the pad.

`make tb-coverage` ran the short scenarios, all through the pins, on the complete image (6 min 44 s with its build):

```
total                                                4013   3831   95.5
coverage: 95.5% of RTL lines against 90%
```

The lowest files are `eth_mdio.sv` (34.3%), `register_arbiter.sv` (65.6%, its JTAG branch has no master in this build) and `sdram_registers.sv` (77.8%). `register_block.sv` reaches 97.5% without the testbench port.

## Planted faults for the new checks

Four rows were added to the host table of planted faults and run alone with `bad_designs.py` (4 passed, 0 failed):

| Fault | Scenario | Caught by |
|---|---|---|
| The host port lets shadow writes through while a swap is pending | `errors` | `shadow write one datagram behind a swap request answered OK, and it reached the register bus` |
| Host writes reach the design but never the model | `start` | `engine 0 state 3 after step 0: design 838860800, model 0` |
| Source writes aimed at phase 13 | `coupled` | `source 0 written in phase 13, outside phases 2 to 9` |
| The register block never sets status bit 6 | `direct_held_writes` | `shadow write during a swap on a stopped plant acked in 22 ns and refused (status 0x00036)` |

The source row is caught by the phase check only. Because `coupled` loads its slow-network bank, the external inputs come from the slow network and the source registers do not reach the plant, so no phase from 0 to 17 made the model comparison fail. The window of phases 2 to 9 follows from the extrapolator's snapshot in phase 12 and was not measured.

The rows of the held-write table and the `resets` rows of the reset table were run once more against `direct_held_writes` and `direct_resets` (5 passed, 1 failed):

| Fault | Caught by |
|---|---|
| `refusal_not_flagged` | `shadow write during a swap on a stopped plant acked in 22 ns and refused (status 0x00036)` |
| `safe_write_stalls` | `3 safe-value writes during the mem_clk reset, 1 without an ack within 6 cycles, the last one acked 55 ns before the release` |
| `toggles_in_reset` | `solve_clk reset alone (gate_clk, solve_clk and mem_clk resets: 1 1 0)` |
| `slow_reset_release` | `fault clear issued 2.222222 ns after the gate_clk reset ended leaves no fault (faults 0x20000)` |
| `reset_not_a_fault` | `fault clear during the gate_clk reset leaves bit 17 latched (faults 0x00000)` |
| `judged_before_ack` | not planted: its line is no longer in `register_block.sv` |

## Four-state run: the missing CKE reset

`make fourstate` caught 3 of 4 planted faults. A run of the `sdram_cke_unassigned` copy with a monitor on the controller showed the cause:

```
tb_fourstate: MON 0.0 ns cke_pin=0 cke=x mem_rst=x mem_clk=0
tb_fourstate: MON 61.0 ns cke_pin=x cke=1 mem_rst=1 mem_clk=1
tb_fourstate: MON 70.0 ns cke_pin=1 cke=1 mem_rst=1 mem_clk=1
```

`mem_rst` was x until the first mem_clk edge. The reset synchronizer's flops start as x, and the rise of its asynchronous reset at time 0 came before Icarus ran its `always @(posedge clk or posedge async_reset)` process, so the rise was never seen. At the first edge the controller's `if (rst)` took the run branch and set `cke` to 1, and the pin was x for one cycle only, about 840 ns before the checks begin. The pin model and the check itself were not at fault. The bench now forces the inputs of the three domain reset synchronizers low for the first picosecond and releases them, so that each sees the rise as the device's level-sensitive set does.

| Run | Before | After |
|---|---|---|
| `locked`, `early`, `second_reset` | pass | pass |
| `sdram_cke_unassigned` | not caught (the monitor run above) | `FAIL 910.0 ns: sdram_cke is x` |
| `latched_without_reset` | `link_disable is x` | `link_disable is x` |
| `safe_flag_cut` | `frame 1 without the safe flag` | `frame 1 without the safe flag` |
| `pll_loss_at_reset` | `link released 2 us after the reset with PLL B locked` | the same |
| `make fourstate` | 3 of 4 faults caught | 7 passed, 0 failed |

The first known `led_n` moved from 71.1 ns to 61.1 ns. The reset synchronizers inside the MAC and the supervisor's reset chain were left as they were, so a flop reset from them could still hide the same way.

## Not run or not checked

`tb-bad-designs`, `tb-bad-holds`, `tb-bad-latency`, `tb-bad-host` as a whole and `netlist-smoke` were not run, and neither was `.ci/run` on a clean clone. The rows of the held-write and reset tables listed above still name `held_writes` and `resets`, which no longer reach those cases, so `tb-bad-holds` and `tb-bad-designs` will fail on them until they name `direct_held_writes` and `direct_resets`, and `judged_before_ack` fails before that because its line has changed. The netlist harness does not bring out the register bus probes that the bench now reads. No plant is loaded once and reused across scenarios, so every scenario pays for its own load.
