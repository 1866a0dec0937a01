# Logic of the MAC and host port after the readout and watchdog mends

The runs used yosys 0.69 with nextpnr-ecp5 (`make synth budget`, `make ooc-host HOST_SEEDS=1`, `make ooc-eth ETH_SEED=1`) and Verilator 5.046 (`make host-test`, `make eth-test`, `make host-screen-test`, `make tb-test`). The base is main at 3d39901, where the budget stage gave the Ethernet MAC and protocol 5,041 weighted LUT4 against 4,535 before the mends, and the flip-flop tile bound was 7,949 against the listed 7,948.

## Cause

Most of the growth sat in the waiting readout range. The protocol wrote seven words of range and stamp into the slot through an eight-way selection into the answer data, 208 LUT4 on its own, and the transmitter loaded its range and destination registers either from the descriptor or from the slot, a two-way selection on 211 bits. The rest came from flags that synthesis gave a synchronous clear of their own (a `case` with a default, or a flag set and cleared by separate `if`s), each of which takes a whole tile in the bound.

Two older structures were found on the way. The three readout buffer RAMs carried no `no_rw_check`, so synthesis built a read-during-write bypass around them (96 LUT4 and 79 flip-flops) although a word is never read in the cycle it is written. The transmit FIFO writer kept copies of the destination, the length and the first word (145 flip-flops), which the stream already holds while its first word waits.

## Fixes

- The range (record, offset, length) is taken from the descriptor at the end of every readout answer, because the range start has read the registers by then. The destination goes into waiting copies in the transmitter, and only the session and sequence wait in the slot, one data word. The slot hold for a read four sequences later is unchanged.
- The readout buffer RAMs carry `no_rw_check`.
- The writer leaves the first word waiting while it writes the metadata straight from `tx_dst_*` and `tx_length`.
- Flags are plain terms under their domain reset (protocol, arbiter, transmitter, MDIO, PHY reset request, writer, counter copies). The protocol issues `bus_addr` and `bus_we` from `word_address` and the opcode and judges the length from `rx_length`.
- Two paths that the changes made critical out of context were registered: the screen's header compares (eth_rx_clk at 149.1 MHz, eight LUT levels in a chain) and the enable of the range capture (mem_clk at 135.7 MHz).

## Results

| Commit | MAC and protocol | Registers and supervision | Tile bound |
|---|---|---|---|
| 3d39901 (main) | 5,041 | 1,516 | 7,949 |
| c31857e range from the descriptor | 4,667 | 1,524 | 7,949 |
| bf7d1ab flags, writer | 4,689 | 1,450 | 7,923 |
| 85d1d95 readout RAMs | 4,620 | 1,475 | 7,913 |
| bb4712d waiting copies | 4,520 | 1,455 | 7,926 |
| 6713ad1 Ethernet flags, bus fields | 4,499 | 1,488 | 7,917 |
| 0b60cd2 registered compares, and a48d8da | 4,447 | 1,594 | 7,917 |

```
budget: Ethernet MAC and protocol               3455    454      14    4447    4000  OVER by 447
budget: PASS packed TRELLIS_COMB 58852 of 83640 (70.36%), ceiling 62730 (75%), 3878 to spare
ff_tiles: at least 7917 of 10455 logic tiles (75.7%)
```

The unit holds 5,026 flip-flops in the image against 5,178, and 18 of its clock and LSR groups hold one or two flip-flops against 32. The split between units moves by up to about 100 LUT4 between runs of the same logic, because cells are named after nets of either side of a boundary. The swing of registers and supervision in the last row sits in `sequencer` and in top-level cells (`nodes_streamed`), outside this unit.

| Out of context, seed 1 | 3d39901 | 0b60cd2 |
|---|---|---|
| `host_port`, LUT4-eq / flip-flops | 2,634 / 2,150 | 2,106 / 2,131 |
| `eth_core`, LUT4-eq / flip-flops | 2,328 / 3,070 | 2,317 / 2,930 |
| `host_port` solve_clk / mem_clk | 140.25 / 138.56 MHz | 152.95 / 142.67 MHz |
| `eth_core` eth_rx_clk / eth_tx_clk | 172.15 / 172.18 MHz | 166.31 / 174.73 MHz |
| `eth_core` solve_clk / mem_clk | 163.35 / 144.03 MHz | 180.05 / 142.31 MHz |

The eth_rx_clk path at 166.31 MHz is the receiver's own header decode, which no change touched. It passes by 0.2%, and the margin on that clock has moved by several MHz between placements before.

| Run on 0b60cd2 or a48d8da, which differ in a comment and a reset block's order | Result |
|---|---|
| `make tb-test` | 642 passed (main 643), no listed failures |
| `host_watchdog_readout`, `host_watchdog_busy`, `host_replies_after_reset`, `host_counter_after_reset`, `host_mdio_cut`, `host_record_after_reset` | 14, 14, 20, 10, 57 and 24 passed, as on main |
| `make host-test`, `make eth-test` | 25 passed, 20 passed |
| `make host-screen-test`, `make host-fourstate`, `make lint` | 12 passed, 2 passed, passed |
| `make host-faults`, `make eth-test-full` | 6 of 6 caught, 28 passed |

`restart_swap` passes with 46 checks against 47 on main. Its plant load takes 655.6 µs against 646.9 µs, because each answer datagram now waits a mem_clk cycle more in the writer, so the restart step falls at another phase and the scenario's sweep of swap requests around it holds one point less.

## Not checked

Seeds 2 and 3 of the out-of-context runs and the full place and route were not run. The new combinational path from the transmit queue's `tx_first` into the writer's `tx_ready` lies between the two units, so neither out-of-context run times it; it is no deeper than the existing path from `tx_first` into the FIFO write enable.

## Second round

The budget stage now judges a total that gives a logic cell without an RTL name to the units it drives. On the integration commit 6e8ce92 that total put the unit at 4,552 against its listed 4,535 (4,485 by name), so the stage failed by 17. The aim was 4,480 or less, to leave room for the noise of the split.

What remained was mostly duplicated state in the readout planner and in the host port's registers:

- The planner kept a 26-bit count of the words left in the range beside `plan_left`. Between commands that count is `plan_left` plus the room left in the open frame (at most 364 words), so the planner now adds the low eleven bits in ADDRESS and registers at PLAN whether the command ends the range. The count, its subtractor and its 26-bit compare are gone.
- The piece cut takes `split_last` and the rest of the command from one subtractor, and SPLIT cuts `plan_left` from the terms that MEASURE used, without the `plan_rest` copy. `cmd_addr` and `cmd_words` are the plan's own registers, which hold still until the arbiter takes the command.
- The transmitter's `tx_dst` copies are gone. The destination is selected from the descriptor or the readout's destination by `from_answer`, which moves only in IDLE after the last word of a frame, and the writer takes it while the first word waits.
- The protocol drops `session_id` (always equal to the session counter), the 20-bit word address (the address is now `argument` plus `word_index`) and `final_index` (the last word is judged from the index the ack steps to).

Two of these changes moved a critical path out of context on seed 1. The zero test behind the cut's subtractor made `split_end` the mem_clk path at 7.24 ns, so `split_end` keeps its own compare. The session counter's wrap had been given a clear of its own, and its enable became the solve_clk path at 143.2 MHz. The counter now wraps on bit 0 alone.

| Commit | By name | Judged total | Tile bound |
|---|---|---|---|
| 6e8ce92 (start) | 4,485 | 4,552 | 7,895 |
| 819c803 planner, session number | 4,448 | 4,485 | 7,885 |
| fb7a7ad destination select, bus address | 4,444 | 4,427 | 7,871 |
| 42334de last word, `split_end` compare | 4,414 | 4,425 | 7,870 |
| 7c09454 session counter wrap | 4,430 | 4,421 | 7,869 |

```
budget: Ethernet MAC and protocol               3476    435      14    4430    4421    4000  OVER by 421, listed at 4535
budget: slow network solver and interface       3082    682     338    6474    6564    5500  OVER by 1064, above its listed 6557
ff_tiles: at least 7869 of 10455 logic tiles (75.3%)
```

The budget stage still fails, on the slow unit. Its RTL is unchanged, and its judged total moved from 6,552 to between 6,562 and 6,564 on every netlist of this round, because synthesis maps the whole image at once.

| Out of context, seed 1 | 6e8ce92 | 7c09454 |
|---|---|---|
| `host_port`, LUT4-eq / flip-flops | 2,106 / 2,131 | 2,017 / 1,916 |
| `host_port` solve_clk / mem_clk | 152.95 / 142.67 MHz | 154.15 / 141.82 MHz |

The mem_clk path is the same in both, from `plan_left` through the frame cut into `split_end`. The solve_clk path of 7c09454 runs from `word_index` through the step to the next index into the state enable, 6.49 ns against 6.54 ns for the open-tag compare that was critical before.

| Run on 7c09454 | Result |
|---|---|
| `make tb-test` | 676 passed, 0 failed, the same count in every scenario as on 819c803 (`restart_swap` 46) |
| `make host-test`, `make eth-test`, `make host-screen-test` | 25, 20 and 12 passed |
| `make host-fourstate`, `make host-faults`, `make lint` | 2 passed, 6 of 6 caught, passed |

The eth RTL is unchanged, so `make ooc-eth` was not run again. The new path from `from_answer` through the destination select into the writer's FIFO data lies between the two units, so neither out-of-context run times it; it adds at most one LUT level to the writer's metadata selection. The bench of `make tb-test` also ran on 819c803 and fb7a7ad (676 passed each), and 42334de was checked with `make host-test` alone. Seeds 2 and 3 and the full place and route were not run.
