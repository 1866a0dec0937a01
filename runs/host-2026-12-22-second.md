# MAC and host port, second cut, and event counters that never merge

The MAC/IP unit (`eth_core`) and the host port (`host_port`) share an
allocation of 4,000 LUT4, with each CCU2C counted twice and each
TRELLIS_DPR16X4 six times, and 12 DP16KD. At 4fd927d they took 5,158 out of
context and 5,297 in the image. This round brings them to 4,472 out of
context and 4,505 in the image, so they are still 505 over. The EBR count
stays at 12. The event counters no longer drop an event when two refusals
come close together.

Each unit was synthesized alone with yosys 0.69 `synth_ecp5 -nowidelut`, the
synthesis of `make ooc-eth` and `make ooc-host`, and the per-module figures
come from a second run with `read_slang --keep-hierarchy` and
`synth_ecp5 -noflatten`. The image figures are those of `make synth pack
budget` (scripts/unit_budget.py on the image netlist). The image figure at
4fd927d is the one the branch started from and was not run again here.

## Before and after

| Unit | Commit | LUT4 | CCU2C | DPR16X4 | LUT4-eq | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|---|---|
| `eth_core` | 4fd927d | 2,277 | 239 | 0 | 2,755 | 2,561 | 6 |
| `host_port` | 4fd927d | 1,735 | 277 | 19 | 2,403 | 1,941 | 6 |
| Both | 4fd927d | 4,012 | 516 | 19 | 5,158 | 4,502 | 12 |
| `eth_core` | 189225f | 1,946 | 177 | 0 | 2,300 | 3,055 | 6 |
| `host_port` | 189225f | 1,586 | 251 | 14 | 2,172 | 2,139 | 6 |
| Both | 189225f | 3,532 | 428 | 14 | 4,472 | 5,194 | 12 |
| Both, in the image | 4fd927d | 4,109 | 537 | 19 | 5,297 | | |
| Both, in the image | 4104ee9 | 3,586 | 454 | 14 | 4,578 | | |
| Both, in the image | 189225f | 3,525 | 448 | 14 | 4,505 | | |

| Module (kept hierarchy) | LUT4-eq at 4fd927d | LUT4-eq at 189225f |
|---|---|---|
| `host_readout` | 1,113 | 1,017 |
| `eth_rx` | 864 | 756 |
| `eth_tx` | 910 | 685 |
| `host_protocol` | 734 | 685 |
| `host_transmit` | 462 | 365 |
| `eth_regs` | 294 | 254 |
| `eth_fifo`, two | 294 | 224 |
| `eth_tx_write` | 232 | 222 |
| `eth_rx_read` | 16 | 30 |
| `eth_mdio`, `host_watchdog`, `register_arbiter` | 243 | 243 |

Registers went up by 692, because most of the cut trades multiplexers for
flip-flops, which the image has to spare.

## Causes and fixes

Most of the remaining logic sat in multiplexers that select one of several
registered words or bytes: the eight header words of the host transmitter,
the field bytes of the MAC's frame builder, the destination loaded from three
sources, the IP checksum terms, the register read data and the protocol's
write data. Each of them now copies its sources into registers of their own,
loaded when the source is chosen and cleared otherwise (the clear is the
flip-flop's own reset), and the copies meet in an OR. An OR of n registers
costs about n/3 LUT4 a bit where an n-to-1 multiplexer costs about n - 1.

The second kind was arithmetic that the design already had in another
register. The readout's next offset is the check position after the checks
of a command, the next frame length is cut from the plan register, and
piece frames, first and last flags follow from the first piece, because every
piece but the last ends its frame. The receive FIFO metadata passes through
the body packer, so only the MAC address words are selected. The receive
checksum accumulates in 17 bits with its end-around carry fed into the next
term and is judged by a bit test, which is the same one's complement sum
because the sum never returns to 0 once a term was not 0. The transmit
lengths share one adder through the preamble.

| Commit | Change | Module | LUT4-eq after |
|---|---|---|---|
| 38ef3a7 | transmit lengths through one adder | `eth_tx` | 849 |
| 42f49ff | next offset from the check position | `host_readout` | 1,089 |
| 081fe27 | merge from a register copy, one frame table port | `host_readout` | 1,068 |
| 9450b47 | receive metadata through the packer | `eth_rx` | 792 |
| 1d3b45f | piece flags from the first piece | `host_readout` | 1,041 |
| 6cd1bec, d174557 | one adder less in the writer and the write range | `eth_tx_write`, `host_protocol` | 223, 724 |
| 27ed719 | 17-bit receive checksum | `eth_rx` | 765 |
| 217b05c | transmitter header words as an OR | `host_transmit` | 370 |
| fc02760 | register reads as an OR | `eth_regs` | 249 |
| 1f1e69f, 5a53b9e | protocol write data as an OR | `host_protocol` | 663 |
| d521e36 | frame length cut from the plan register | `host_readout` | 1,008 |
| 8da5c54 | IP checksum terms as an OR | `eth_tx` | 821 |
| c466091 | header field bytes as an OR | `eth_tx` | 766 |
| 93f6ec9 | FIFO write pointer without its plus-one copy | `eth_fifo` | 108 each |
| 189225f | transmit destination as an OR | `eth_tx` | 680 |

These figures are from the module synthesized alone, which comes out a few
LUT4 below the kept-hierarchy figure. ABC moves a module by up to about 30
LUT4 between runs on changes that do not touch it, so steps below that are
not separate evidence. 4d18956 (the receive length flags from a down counter)
saved nothing measurable and is kept because its tests pass.

## Event counters

A counter kept one pending bit per event, so a second refusal that arrived
before the first was written back merged into it. With every Ethernet counter
counting at once and counter reads between them, the refusal counter of the
old register block waited long enough for that to happen. The refusal
counter now keeps a count of up to 7 waiting refusals, is served first, and
its update adds them all. An Ethernet counter keeps one pending bit, because
its events come at least 60 solve_clk cycles apart and it waits at most about
45. A clear drops the events that wait at its request, as it already dropped
an update in flight, so at most 6 refusals can wait. The change costs 15 LUT4.
A first version with a 3-bit count for every counter cost 111 and was
replaced (76411a4).

The new bench `tb/eth/tb_eth_regs.sv` drives `eth_regs` alone. On the RTL of
4fd927d it fails, and on this branch it passes:

```
tb_eth_regs: counter 0x00073 reads 1494, 2050 events were sent
tb_eth_regs: FAIL refusals under load, every counter equals its events
tb_eth_regs: counter 0x00073 reads 10, 12 events were sent
tb_eth_regs: FAIL after a clear, every counter equals its events
2 passed, 2 failed
```

`make eth-test` runs it and also plants a fault that turns the waiting count
back into a single bit, which the bench catches.

## Timing

`make ooc-eth ETH_SEED=s` (static placer) on 189225f and `make ooc-host
HOST_SEEDS="1 2 3"` (heap placer) on 4104ee9, whose host RTL is that of the
branch's end, ran on seeds 1 to 3, at most two runs side by side.

| Unit, seed | eth_rx_clk (166) | eth_tx_clk (166) | solve_clk (120) | mem_clk (133) |
|---|---|---|---|---|
| `eth_core`, 1 | 170.15 | 180.86 | 162.92 | 149.81 |
| `eth_core`, 2 | 168.27 | 174.98 | 162.52 | 148.30 |
| `eth_core`, 3 | 173.67 | 185.87 | 163.43 | 149.75 |
| `host_port`, 1 | | | 151.65 | 144.51 |
| `host_port`, 2 | | | 150.58 | 146.46 |
| `host_port`, 3 | | | 161.45 | 141.36 |

Every clock passes on every seed. The smallest margin is eth_rx_clk on seed
2 (1.4%), in the receive parser from `position` through the header decode to
the field flags. Three intermediate states missed a clock and were fixed
before the end. The protocol's write data copies took the receive handshake
into their enable (solve_clk 129 MHz on seed 1, fixed in 5a53b9e). The FIFO
read side with its pointer advanced by an adder left eth_tx_clk at 144 MHz
and was put back before it was committed. The transmit frame end compared in
the state enable gave eth_tx_clk 164.9 MHz on seed 1 and is registered a
byte ahead in 93f6ec9. The Gray compare of ae3e3d5 put an XOR level into the
FIFO read issue (eth_tx_clk 158.6 MHz on seed 1), and the receive header
checks reached 154.7 MHz on seed 3. 4104ee9 takes the Gray compare back,
decodes the transmit constants apart from the body test, compares the
received byte with the header constants as it leaves the pins and applies
the field checks a byte late. Two further receive changes were measured and not kept: a last word padded
with zero bytes instead of aligned (28 LUT4 less) and a split of the field
flag, which together left eth_rx_clk at 153.5 MHz on seed 3.

## Open and unchecked

The allocation is missed by 472 out of context and 505 in the
image. `make host-budget` fails for that reason:

```
check_budget: build/host/budget/eth_stat.txt: LUT4 1946, CCU2C 177, DPR16X4 0, 2300 LUT4-eq, DP16KD 6
check_budget: build/host/ooc/stat.txt: LUT4 1586, CCU2C 251, DPR16X4 14, 2172 LUT4-eq, DP16KD 6
check_budget: FAIL 4472 LUT4-eq against 4000
check_budget: PASS 12 DP16KD against 12
```

In the image (`make synth pack budget` on 189225f, the other units as on
4fd927d):

```
budget: Ethernet MAC and protocol               3525    448      14    4505    4000  OVER by 505
budget: PASS packed TRELLIS_COMB 59119 of 83640 (70.68%), ceiling 62730 (75%), 3611 to spare
```

The largest parts left are the readout planner (1,017), the receive MAC
(756), the transmit MAC and the protocol engine (685 each). The readout's
arithmetic (130 CCU2C) is one adder per quantity the planner keeps, and its
LUT4 are spread over the piece bookkeeping, the frame ring and the state
machine. Closing the rest needs a different readout plan, for example one
piece per command, which changes the check sequence that the record manager
sees, so it was not attempted here.

Behaviour that changed where no other unit sees it: the receive FIFO
metadata words are written at bytes 24, 25, 29 and 39 instead of 36 to 40,
in the order MAC address high, MAC address low, IP address, source port with
UDP length, and the reader subtracts the UDP header. A UDP frame can
therefore find the FIFO full up to 12 bytes earlier than before. The
receiver's header field checks take effect a byte after their byte. The
transmitter computes its IP checksum one cycle later, by the first frame
byte. A counter clear drops the events that wait at its request. No place and
route of the whole image was run.

## Tests

On 189225f `make eth-test` (18 passed), `eth-test-full` (24 passed, all ten
planted faults caught), `host-test` (22 passed and the three budget excerpts
judged as expected), `host-full` (58 passed, readout of 10,000 frames at
931.9 Mb/s of record data), `host-faults` (6 of 6 caught), `host-fourstate`,
`hosttb-selftest`, `hosttb-loop`, `lint` and `tb-test` (405 passed, 5 min 10 s
on two cores) pass. `make host-budget` fails as shown above.

Not run: place and route of the whole image, so the new paths of the image
(the counter EBR and the read registers into the register block's read
multiplexer) are not timed there.
