# SDRAM at full rate: capture and readout together

`make sdram-fullrate` was run on commit 6f49939 (Verilator 5.046, g++ 12
with -O2). A synthetic capture writer puts
16 words into a 2,048-word buffer every 40 mem_clk cycles (32 probes x 16 bits
x 2.5 MS/s, 1.28 Gb/s) and asks for a whole row on port 0 once 1,024 words
are buffered. A synthetic readout reader earns 0.28125 words a cycle
(900 Mb/s) and asks for a row on port 1 once it has earned 1,024, reading the
rows the writer filled two rows earlier. Both streams run for 2 ms to settle,
then the occupancy counters are cleared through the register bus and the run
continues for 10 ms (160 refresh periods) in each arbiter mode. The figures
below are read back through the registers at 0x00046 to 0x00048.

| Mode | Occupied cycles | Window | Occupancy | Refresh bursts | Capture | Readout | Words lost | Peak buffer |
|---|---|---|---|---|---|---|---|---|
| fixed | 693,671 | 999,995 | 69.37% | 160 | 1.284 Gb/s | 0.901 Gb/s | 0 | 1,408 of 2,048 |
| round robin | 693,657 | 999,997 | 69.37% | 160 | 1.284 Gb/s | 0.901 Gb/s | 0 | 1,436 of 2,048 |

Both modes stay below 70% with 0.63 points to spare, no capture word is lost,
every word read back matches the word written with no error flag, and the
model reports no timing violation. The rates include one row of allowance
for the row granularity of both streams. From the log:

```
PASS fullrate: fixed occupancy 69.37% (693671 of 999995 cycles) against 70%
PASS fullrate: fixed no capture overflow (0 words lost, peak buffer 1408 of 2048)
PASS fullrate: round-robin occupancy 69.37% (693657 of 999997 cycles) against 70%
PASS fullrate: model reports no violation (0 found)
PASS full-rate run: 10 passed, 0 failed in 9 s
```

The data words take 68.125% of the cycles. Refresh takes about 60 cycles
every 6,250 (0.96%), and the rest (about 0.3 points) is the ACTIVE of the
next bank inside each burst, the CAS latency tail of each read grant, the
read-to-write turnaround, the idle cycle between two grants and the cycle in
which the bank of a new grant is chosen. The two
modes give nearly the same figure because the streams seldom ask at the same
cycle: each asks only when a whole row is ready, so the order of a decision
rarely has a choice to make. The peak buffer of 1,436 words is below the
1,466 words that the specification derives for the worst case of one
readout grant, one refresh burst and the changes between two capture grants.

## Before and after the timing changes

The scheduler was reworked to close at 133 MHz (record Out-of-context timing
of the SDRAM controller). It now promotes the decided grant only into an empty
slot, waits a cycle after an ACTIVE or PRECHARGE before touching that bank
again and chooses the bank to open one cycle ahead, which costs one to two
cycles per grant.

| Commit | Scheduler | Occupancy, fixed mode |
|---|---|---|
| cee948e | live row hits, promotion in the cycle of the last word | 69.25% |
| 0839ecc and 1a5488e | registered waits and hits, promotion into an empty slot | 69.30% |
| 6f49939 | bank to open chosen a cycle ahead | 69.37% |

## Read window

The same run moved the assumed board delay of the model in 0.5 ns steps and
read back two rows at each step. At the assumed figures the model drives
each word from 21.4 ns to 29.0 ns after the clock edge that samples its
READ, which puts the window at 26.4 to 34.0 ns after the launching mem_clk
edge, and the IDDRX1F samples at 30.0 ns.

| Board delay off its value, ns | -5.0 to -4.0 | -3.5 to +3.5 | +4.0 to +5.0 |
|---|---|---|---|
| Result | misread | reads | misread |

The simulation has no setup, hold or jitter, so the margins in hardware are
those of the read timing budget in the SDRAM unit guide (3.2 ns and 3.3 ns),
a little less than the 3.6 and 4.0 ns that the sweep shows. On 0839ecc, with
the capture on mem_rd_clk, a phase sweep read from 0.0 to 3.5 ns and
misread at 4.0 ns, the phase that `clock_gen` sets today. That capture was
given up because nextpnr refuses an IDDRX1F on another clock than the
ODDRX1F in the same I/O cell (record Out-of-context timing of the SDRAM
controller).

## Not covered

The synthetic writer and reader are ideal: the writer has no crossing from
the scope, and the reader has no range check and no Ethernet back-pressure.
Host single-word access was not mixed into the run. The board and device
delays are the assumed ones of the model.
