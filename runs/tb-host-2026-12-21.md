# Unit testbench of the host port

Every run below was made on commit 6f755fe with Verilator 5.046, Icarus 13
and g++ 12 at -O2. The testbench in `tb/host`
drives `host_port` through the datagram interface and stands in for the
MAC/IP unit, the register block with the plant's swap and restart rules, the
JTAG bridge, the record manager and the SDRAM arbiter.

| Run | Contents | Result | Time |
|---|---|---|---|
| `make host-test` | 8 host cases of `tests/cases/protocol`, 10 cases of `tests/cases/host`, 3 refused cases, readout of 200 frames | 22 passed, 0 failed | 23 s with the build |
| `make host-full` | the same cases on seeds 1 to 3, readout of 10,000 frames | 58 passed, 0 failed | 23 s |
| `make host-faults` | 6 planted faults, each in its own copy of the RTL | 6 passed, 0 failed | 111 s |
| `make host-fourstate` | Icarus from unknown flip-flops through both resets and an open request, and a copy without the reset of the transmit queue count | 2 passed, 0 failed (RTL 0 unknown outputs, the copy 338) | 1 s |

The protocol cases are those that the host protocol model's counterexamples
gave: replay without execution, the open copy that keeps the session, the
old copy after 65,530 newer requests, BUSY while the plant is halted, the
register-domain reset with a swap pending, the delayed older open, the swap
cutoff at offset 20 and the window counted from the oldest request. The own
cases add the window wrap at 2^16, a restarted host, a solve_clk reset in
the middle of a block write with requests in the first cycle after two
resets end, 256-word block access beside JTAG traffic, malformed datagrams
and write datagrams that end before their count,
the BUSY rule for the swap bit inside block writes, ERROR for unwritten,
overwritten, foreign and idle records, a lost data frame read again, an
uncorrectable word, a ring that overwrites the record during the readout,
a mem_clk reset during a readout and the watchdog. A replay, BUSY, STALE
and dropped request must leave the register bus without a transfer, and every
word of an OK data frame must have been readable in the cycle of its read
command. The register stand-in acks in 2 cycles, in 2 to 5 cycles for one
request in 8 and in 21 cycles (a scaler read) for one in 32. The transmit
FIFO stand-in refuses a word one cycle in five. Seeds 2 and 3 run mem_clk
0.3% slow and fast against solve_clk.

## Readout rate

The arbiter stand-in takes capture rows of 1,024 words at 40% of the bus
and refresh bursts of 65 cycles every 6,250 cycles, both before the readout,
with CAS latency 3, tRP 2, tRCD 2 and tWR 2 cycles. The transmit FIFO holds
two 1,514-byte frames and sends each at 1 Gb/s with FCS, preamble and gap.

```
throughput: readout of 3640000 words (10000 frames) with capture at 40% and refresh
throughput: 9998 gaps between data frames on the wire, 1956.4 us in all, the largest 4.61 us
throughput: 3640000 payload words on the wire in 124996.4 us, 931.9 Mb/s of record data (target 900)
throughput: 4 register reads sent at 62497.3 us, 4 answered, the last 31.6 us later, readout ended on the wire at 125013.7 us
```

The 200-frame run of the short form gives 932.2 Mb/s. The limit at line rate
is 946.7 Mb/s. Most gaps are one mem_clk cycle of the stand-in's wire model,
and the largest ones include the four register answers that are sent between
data frames.

## Faults found and planted

The first readout case sent the last frame of a range twice. The transmitter
saw the readout's frame offer in the cycle of its own `frame_done`, before
the readout had moved to the next frame. It now takes no frame in that
cycle, and the readout registers its offer with the same rule.

A review of the reset paths found that the descriptor ack synchronizer was
cleared by `solve_rst`, so after a reset the solve side could take the
handshake as idle and replace a descriptor that mem_clk was still sending.
The synchronizer is now outside the reset. No case reaches that window, so
this fix is not covered by a test.

The same review found that a write datagram that ended before its count
(possible only if `rx_length` disagrees with the words delivered) left the
port waiting for more words, so it took the next datagram's words as write
data. It now stops without an answer. The case `block_and_malformed` sends
such datagrams, and the sixth planted fault shows that it catches the wait.

The rate first measured 936.2 Mb/s and fell to 922.1 Mb/s when a stage was
added to the transmit pipeline. The stand-in FIFO then kept 42 bytes of
header room for every word instead of only the first word of a frame, so the
last words of each frame waited for the frame before to leave the wire. With
that fixed the figure is 932.2 Mb/s.

| Planted fault | Caught by |
|---|---|
| a copy within the window executes again | `host_open_copy_keeps_session` |
| the swap bit of a command write is not checked for BUSY | `busy_command` |
| the session counter restarts with the solve_clk reset | `host_register_reset` |
| the range check after the read command is left out | `readout_overrun` |
| a request that passes the session check does not restart the watchdog | `watchdog` |
| a write datagram that ends before its count waits for more words | `block_and_malformed` |

The watchdog case prints `host_alive 3 cycles after the last header word,
host_timeout first high 1802 solve_clk cycles after host_alive` for a
timeout of 20 µs, which is 90 T + 2.

## Not covered

The MAC/IP unit, the record manager and the SDRAM arbiter are stand-ins, and
their real timing (for example the controller's row-burst latency and the
round-robin mode) was not run. The clocks keep their periods through a run,
so there is no drift within one run. The JTAG stand-in writes and reads one
register only, so the arbiter's priority is not checked cycle by cycle.
Line coverage was not measured. The four-state run covers the unit alone
after reset and one request, with the resets starting unknown, because the
translated combinational blocks of a constant input never start under
Icarus. The unit is not in the top-level testbench.
