# Unit testbench of the host port MAC

`make eth-test` and `make eth-test-full` were run on the RTL of commit 8f81f19 with the runner of commit 77398f3
with Verilator 5.046 (`-O2`, two build jobs). The bench drives `eth_port`
with a PHY model on its own receive clock, a register bus master on
solve_clk, a stream reader on solve_clk and a stream writer on mem_clk. The
IDDRX1F and ODDRX1F models are those of `tb/prims`. The short form took
63 s and the full form 153 s from an empty build folder, most of it in the
Verilator builds. The short form passed again, 16 of 16, on d348f4c, whose
RTL differs only in comments and in how three lines of the receive parser are
grouped.

## Results

| Scenario | PHY clock | Simulated | Result |
|---|---|---|---|
| receive | 0 ppm | 385 µs | passes, 67 datagrams compared, 12 counters exact |
| receive | +100 ppm | 385 µs | passes |
| receive | -100 ppm, 3.1 ns phase | 385 µs | passes |
| replies | +100 ppm | 174 µs | passes, 2 ARP and 6 echo replies |
| replies | -100 ppm, 5.7 ns phase | 174 µs | passes |
| transmit | -100 ppm | 705 µs | passes, 957.09 Mb/s, gap 12 byte times |
| transmit | +100 ppm, 1.3 ns phase | 705 µs | passes, 957.09 Mb/s, gap 12 byte times |
| management | 0 ppm | 147 µs | passes, MDC period 444.4 ns, ack after at most 2 cycles |
| resets | +100 ppm | 210 µs | passes |
| resets | -100 ppm, 2.2 ns phase | 210 µs | passes |

The transmit scenario queues 40 datagrams of 1,472 bytes at once and measures
the payload rate from the start of the first frame to the start of the last:

```
transmit: 40 datagrams of 1472 bytes at line rate
transmit: UDP payload rate 957.09 Mb/s over 40 frames, smallest gap 12 byte times
```

957.09 Mb/s is the line-rate figure of 1,472 bytes in 1,538 byte times. The
receive scenario sends 46 datagrams at the minimum gap of 12 byte times, six
of them of 1,472 bytes, and the reader takes them all with no overflow. With
the reader held, five datagrams of 1,472 bytes give two delivered and three
overflowed, as the FIFO of 1,024 words holds two.

## Planted faults

Each fault is a one-line change of a copy of the RTL, built and run with the
scenario named. The short form plants the first three.

| Fault | Scenario | First error |
|---|---|---|
| TX gap of 11 byte times | transmit | `frame 1: gap of 11 byte times` |
| IP header checksum not checked | receive | `68 datagrams received, 67 expected` |
| Echo reply checksum without the end-around carry | replies | `frame 2: ICMP checksum` |
| RX_ER ignored | receive | `69 datagrams received, 67 expected` |
| Frames of 1,519 bytes accepted | receive | `counter good reads 88, expected 87` |
| Replies always ahead of datagrams | transmit | `frames 51 and 52: two replies in a row while datagrams wait` |
| Echo checksum not updated | replies | `frame 2: ICMP checksum` |
| Counter events counted during a source reset | resets | `counter overflow reads 1, expected 0` |
| MDIO read sampled one bit late | management | `MDIO read of 3 gave 0x4916` |

All nine were caught:

```
run_tests: PASS planted fault 'MDIO read sampled one bit late' caught by management: ERROR: MDIO read of 3 gave 0x4916
22 passed, 0 failed
```

`make eth-test` also runs the timing check on `tests/cases/eth/ooc_report_slow.json`,
a report with eth_tx_clk at 158.40 MHz, and requires it to fail.

## Faults the bench found in the RTL

Two design faults were found by the scenarios while the unit was being
built. The first writer of the transmit FIFO raised its write enable in the
metadata states without looking at the room flag, and the FIFO took the same
metadata word on every cycle in which the writer waited. The transmit
scenario timed out after the refused datagrams, with the write pointer
running on while `tx_ready` stayed low. The metadata writes now wait for
room.

The refusal counter lost counts when datagrams were refused on consecutive
mem_clk cycles, because a toggle that changes twice within one solve_clk
cycle is seen once. The writer now holds `tx_ready` low for three cycles
after a refusal, and the transmit scenario sends seven refusals back to back.

| Check | Before | After |
|---|---|---|
| Refusal counter after seven refusals back to back | 4 of 5 (five in the first form of the test) | 7 of 7 |
| Bulk datagrams sent after the refusals | 2 frames in the first 40 µs, fewer than 40 when the scenario timed out at 1,000 µs | 40 frames at 957.09 Mb/s |

The MDIO fault (read data sampled one bit late) was first missed, because
the registers read in turn had bit 15 equal to bit 0 of the register read
before. The management scenario now reads registers 2, 3 and 1, whose values
make the fault visible.

## Not checked

The bench runs the unit alone, not inside `dovetail_top`, and uses the
behavioural IDDRX1F and ODDRX1F models, so I/O timing and the real
primitives are not simulated. The PHY model launches data at one fixed
offset from RXC, so the receive sampling window is not explored. The
UDP checksum of received datagrams is not checked by the unit, and the bench
sends a checksum of 0. The counters are not driven to their wrap, and the
address registers are changed only while no frame is in flight. Frames with
fewer than 64 bytes and a good FCS are counted as short, as is a runt, and
no collision or half-duplex case exists at 1000 Mb/s full duplex.
