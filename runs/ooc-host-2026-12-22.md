# Logic of the MAC and host port against their allocation

The MAC/IP unit (`eth_core`) and the host port (`host_port`) share an
allocation of 4,000 LUT4, with each CCU2C counted twice and each
TRELLIS_DPR16X4 six times, and may use 12 DP16KD between them. At 44e75e1
they took 5,916 out of context. After the changes below they take 5,158 at
af40808, 758 less, and are still 1,158 (29%) over. Function, ports, register
map and the unit benches are unchanged, except where the notes at the end
say otherwise.

Each unit was synthesized alone with yosys 0.69 `synth_ecp5 -nowidelut`
(the synthesis of `make ooc-eth` and `make ooc-host`) for the figures below,
and again with `read_slang --keep-hierarchy` and `synth_ecp5 -noflatten` for
the figure of each module. The second run keeps the module boundaries, so
its totals come out 13 to 59 LUT4-eq above the flattened ones.

## Before and after

| Unit | Commit | LUT4 | CCU2C | DPR16X4 | LUT4-eq | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|---|---|
| `eth_core` | 44e75e1 | 2,300 | 326 | 16 | 3,048 | 2,626 | 5 |
| `host_port` | 44e75e1 | 2,018 | 350 | 25 | 2,868 | 2,412 | 5 |
| Both | 44e75e1 | 4,318 | 676 | 41 | 5,916 | 5,038 | 10 |
| `eth_core` | af40808 | 2,277 | 239 | 0 | 2,755 | 2,561 | 6 |
| `host_port` | af40808 | 1,735 | 277 | 19 | 2,403 | 1,941 | 6 |
| Both | af40808 | 4,012 | 516 | 19 | 5,158 | 4,502 | 12 |

| Module (kept hierarchy) | LUT4-eq at 44e75e1 | LUT4-eq at af40808 |
|---|---|---|
| `host_readout` | 1,203 | 1,113 |
| `eth_tx` | 1,016 | 910 |
| `eth_rx` | 925 | 864 |
| `host_protocol` | 919 | 734 |
| `host_transmit` | 570 | 462 |
| `eth_regs` | 398 | 294 |
| `eth_fifo`, two | 310 | 294 |
| `eth_tx_write` | 257 | 232 |
| `register_arbiter` | 115 | 63 |
| `eth_mdio`, `host_watchdog` | 180 | 180 |
| Mailboxes, reader, core | 84 | 84 |

## Causes and fixes

The per-module split showed no single large block. The logic sat in three
kinds of structure, and each change below removes one instance of them.

Registers loaded from several sources. The 128-bit answer descriptor was
loaded from five different header forms in the protocol engine. The answer
header is now formed from the request's own registers, which stay still
while the engine waits for the ack, and only the opcode, status, session,
sequence, argument and count fields that differ between forms are selected.
The register arbiter kept a copy of each JTAG request to bridge a busy bus,
although the JTAG bridge holds its fields until its ack, so the arbiter now
issues them from the ports. The transmitter's four-word output queue moved
into distributed RAM, which removes its 34-bit read multiplexer for nine
DPR16X4.

Distributed RAM that fits a block. The MAC's event counters were two copies
of a 16 x 32 distributed RAM (16 DPR16X4), one for the adder and one for the
bus. They are now one EBR behind a read, hold and write-back pipeline. A
clear sweep writes through the same adder from an all-ones holding register.
The stored answer headers (15 DPR16X4) are now two words per slot in one EBR,
written in FINISH and a new STORE state and read while the header arrives.

Carry chains where bit tests or one adder do. Constant bounds (counts up to
256, the sequence window, the shadow and command write ranges, the 2^25-word
readout range, the frame and FIFO lengths) were built as CCU2C comparators.
They are now bit tests. The IPv4 header checksum of the transmitter used five
adders in parallel, and it now adds one term a cycle through the preamble.
The receiver kept a second copy of the 26-bit sum and its own fold for the
header checksum, and it now reads the shared fold register while byte 35
arrives. Selections between registered words (the last stage of the header
byte, the readout buffer blocks, the transmit sources) now clear the
unchosen registers and OR the words.

| Commit | Change | Unit | LUT4-eq after |
|---|---|---|---|
| a5d736a | answer header from the request registers | `host_port` | 2,768 |
| 49d0678 | transmit queue in distributed RAM | `host_port` | 2,714 |
| e7eed39 | event counters in one EBR | `eth_core` | 2,984 |
| 2114047 | answer headers in one EBR, readout bounds as bit tests | `host_port` | 2,644 |
| ee4bb04 | arbiter without a JTAG copy, one frame-size adder | `host_port` | 2,545 |
| f270237 | receive header checksum from the shared fold | `eth_core` | 2,943 |
| efa87e8 | header byte stage as an OR | `eth_core` | 2,947 |
| c5df0db | readout and transmit sources as an OR | `host_port` | 2,491 |
| 174bc67 | protocol bounds as bit tests | `host_port` | 2,404 |
| fd36a16 | MAC lengths and FIFO room as bit tests | `eth_core` | 2,913 |
| 0ceacb2 | counter clear through the adder | `eth_core` | 2,850 |
| 42dafaf | serial IPv4 header checksum | `eth_core` | 2,755 |
| 82142d3 | readout check offset from the check position, 9-bit pointer steps | `host_port` | 2,416 |
| dbfdeea | slot compare registered | `host_port` | 2,367 |
| 9ab4965, af40808 | slot RAM output held before the compare, range verdict registered | `host_port` | 2,403 |

The unit figure moves by up to about 40 LUT4-eq between runs of ABC on
changes that do not touch the logic in question, so the small steps
(efa87e8, 82142d3) are within that spread. The last two commits add 36
LUT4-eq on purpose. They took the slot RAM's 4.26 ns output and the 27-bit
readout range adder off the solve_clk paths, which had been at 124 to 134 MHz
against 120 on dbfdeea and 9ab4965.

## EBR

The 12 blocks are the receive and transmit FIFOs (two each), the echo
buffer, the event counters, the answer store (two), the readout buffer
(three) and the stored answer headers. The plan's table gives the Ethernet
unit 8. Four blocks go beyond that: the third readout buffer block and the
second answer store block hold data that the protocol needs (a row command
plus the first piece of a frame that spans two rows, 1,387 words, and four
stored answers of 256 words), the counter block saves 104 LUT4-eq in
`eth_regs` (e7eed39 and 0ceacb2) and the answer header block about 70 (the
15 DPR16X4 less the write multiplexer, 2114047). EBR row 82 holds 26 blocks for the scope, SDRAM, Ethernet
and link buffers, and the scope uses 5 of its 12, so the four fit that row.

## Timing

`make ooc-eth ETH_SEED=s` (static placer) and `make ooc-host HOST_SEEDS=s`
(heap placer) ran on seeds 1, 2 and 3, two runs side by side. `eth_core` ran
on 42dafaf and `host_port` on af40808, the RTL of the branch for each unit.

| Unit, seed | eth_rx_clk (166) | eth_tx_clk (166) | solve_clk (120) | mem_clk (133) |
|---|---|---|---|---|
| `eth_core`, 1 | 182.02 | 172.50 | 182.88 | 166.47 |
| `eth_core`, 2 | 178.28 | 174.06 | 154.89 | 179.34 |
| `eth_core`, 3 | 174.06 | 179.08 | 172.47 | 174.89 |
| `host_port`, 1 | | | 167.95 | 153.42 |
| `host_port`, 2 | | | 171.73 | 141.00 |
| `host_port`, 3 | | | 166.00 | 161.52 |

```
check_ooc: PASS eth_rx_clk: 174.06 MHz against 166 MHz
check_ooc: PASS eth_tx_clk: 172.50 MHz against 166 MHz
check_ooc: LUT4 2277, CCU2C 239, DPR16X4 0, 2755 LUT4 with each CCU2C counted twice and each DPR16X4 six times, DP16KD 6, TRELLIS_FF 2561
check_ooc: PASS solve_clk: 171.73 MHz against 120 MHz
check_ooc: PASS mem_clk: 141.00 MHz against 133 MHz
check_ooc: PASS solve_clk to mem_clk: 7.57 ns against 15.0 ns
```

Every clock passes on every seed. The smallest margins are eth_tx_clk on
seed 1 (3.9%, from the transmit state through the header source decode to
`constant_q`, 5.80 ns) and mem_clk of the host port on seed 2 (6.0%, from
`command_address` through the row-length carry chain, 7.09 ns). Both paths
were there before these changes. The largest delay between clocks is 7.57 ns
from solve_clk to mem_clk, the answer header fields that mem_clk reads while
the handshake holds them still.

## Open and unchecked

The allocation is missed by 1,158 LUT4-eq. `make host-budget`, which checks
both units together, fails for that reason. The remaining logic is spread
over the readout planning (25- and 26-bit offset, range and plan adders, the
piece and frame bookkeeping, about 1,100), the two header datapaths of the
MAC (about 900 and 860) and the protocol engine (about 730). Two further
changes were measured and not kept. Carrying the datagram length in the flag
bits of three metadata words instead of a fourth word saved 18 LUT4-eq for a
change of the FIFO format. Packing the receive metadata bytes into one
register in the order they arrive saved 28 LUT4-eq in the unit, and then
seed 2 of `ooc-eth` failed eth_rx_clk at 131.87 MHz on the load enable of
`udp_length` (7.58 ns, 6.11 ns of it routing), so it was reverted. Meeting
the allocation needs a smaller design of the readout planner and of the MAC
header paths, not further local changes.

In the whole image (`make budget` on 8bdec40, the other units as on
44e75e1) the two units take 3,923 LUT4, 531 CCU2C and 19 DPR16X4, which is
5,099 LUT4-eq against the 5,859 (5,613 and 41 DPR16X4) of 05f25ee, and the
image packs to 72,639 TRELLIS_COMB (86.85%) against 73,370:

```
budget: Ethernet MAC and protocol               3923    531      19    4985    4000  OVER by 985
budget: MISS (listed) packed TRELLIS_COMB 72639 of 83640 (86.85%) is over the ceiling of 62730 (75%) by 9909; listed at 73370
```

The `total` column of that listing counts each CCU2C twice but leaves the
DPR16X4 out. A counter read now leaves the counter EBR's output in the ack
cycle and passes one LUT on its way to `bus_rdata`, so in the image the path
from that EBR into the register block's read multiplexer is new. No place and
route of the image was run, so it was not timed. Out of context the output
port is not timed.

Behaviour that changed where no other unit sees it: an answer leaves one
solve_clk cycle later (the STORE state), a readout command is checked one
mem_clk cycle later (the added PROBE_ISSUE state), and the readout rate of
the unit bench stayed at 932.2 Mb/s. The event counters now serve the same
counter every third cycle instead of every second, so two refusals four
mem_clk cycles apart can merge when other counters and a counter read take
the port between them. No bench reaches that case.

## Tests

On the final RTL `make eth-test` (16 passed), `host-test` (22 passed and the
three budget excerpts judged as expected), `host-fourstate`,
`hosttb-selftest`, `hosttb-loop`, `lint` and `tb-test` (330 passed, 3 min 1 s
on two cores) pass. `make host-full` passes 58 runs, its readout of 10,000
frames at 931.9 Mb/s of record data. `make host-faults` catches all 6
planted faults, and `make eth-test-full` catches all 9. The planted fault of a 1,519-byte frame
had not been planted before, because its text did not match the receiver
line, and its text was corrected. `make host-budget` fails, as it must
while the units are over:

```
check_budget: build/host/budget/eth_stat.txt: LUT4 2277, CCU2C 239, DPR16X4 0, 2755 LUT4-eq, DP16KD 6
check_budget: build/host/ooc/stat.txt: LUT4 1735, CCU2C 277, DPR16X4 19, 2403 LUT4-eq, DP16KD 6
check_budget: FAIL 5158 LUT4-eq against 4000
check_budget: PASS 12 DP16KD against 12
```

Not run: place and route of the whole image.
