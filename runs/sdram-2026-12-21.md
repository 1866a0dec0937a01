# SDRAM unit testbench, planted faults and the long refresh run

`make sdram-test`, `make sdram-bad-designs` and `make sdram-refresh-long`
were run on commit 6f49939 (Verilator 5.046, g++ 12 with -O2).
`sdram-test` is the CI stage and took 30 s.

| Run | Stages | Result |
|---|---|---|
| `make sdram-test` | build, lint, lint of a bad file, 18 model sequences, 37 unit checks with a 2 ms refresh run, 5 board delays, 5 checker cases, planted tRCD | 16 passed, 0 failed |
| `make sdram-bad-designs` | 11 planted faults | 11 passed, 0 failed |
| `make sdram-refresh-long` | as `sdram-test` without the planted fault, 70 ms refresh run | 15 passed, 0 failed |

From the unit log of `sdram-test`:

```
PASS errors: fixed counts 4 corrected, 4 uncorrectable (4, 4 expected), last 0x80200007 and 0x8020000d
PASS clear: the clear met an increment in its cycle (yes), count 920, 920 expected
PASS occupancy: register 8332 of 10287 cycles, bench 8332 of 10298, the copy at most 100 cycles old
PASS board delay +3.50 ns reads every word: 3 passed, 0 failed
PASS board delay +4.00 ns misreads: 2 passed, 0 failed
PASS refresh: 32 bursts in 2.000 ms, 32.0 expected
PASS planted trcd_short: caught by 'tRCD violated'
```

The 70 ms run counted 1,120 refresh bursts in 70.000 ms through the register
bus, and the model saw 9,072 AUTO REFRESH commands in the whole run of about
70.7 ms (8,192 need 64 ms) with no violation of its rule that no more than 16
refreshes are owed at any time. It read 762,362 words and wrote 750,003, all
intact.

## Planted faults

Each fault is one or two changed lines of the RTL, built and run through the
unit scenarios. Every run failed with its named message.

| Fault | Caught by |
|---|---|
| tRCD one cycle short, with the live row hit | model: tRCD violated |
| tRP one cycle short | model: tRP before AUTO REFRESH violated |
| tRFC one cycle short | model: tRFC violated |
| Refresh every 125 µs | model: refresh interval violated |
| Read-to-write turnaround of CL + 1 | model: bus contention |
| Read data taken one cycle early | rows: every word read equals the word written |
| Check-bit error not corrected | errors: singles corrected, doubles flagged |
| Clear drops the increment of its cycle | clear: the clear met an increment |
| Host access not held while both streams run | host: round-robin access waits |
| Round robin stays fixed | arbiter: round-robin grant order |

A trial table with tRCD, tRP, tWR, tRAS and tRRD each one cycle short on its
own gave these results on the unit scenarios:

| Constant one cycle short | Unit scenarios | Model |
|---|---|---|
| T_RCD = 1 | 37 of 37 passed | no violation |
| T_RP = 1 | 36 of 37 passed | tRP before AUTO REFRESH, 120 times |
| T_WR = 1 | 37 of 37 passed | no violation |
| T_RAS = 3 | 37 of 37 passed | no violation |
| T_RRD = 1 | 37 of 37 passed | no violation |

The scheduler leaves a bank alone for a cycle after ACTIVE or PRECHARGE,
decides the next grant only after the first word of the current one and
leaves an idle cycle between grants. By that construction no column command
comes sooner than two cycles after its ACTIVE, no ACTIVE sooner than two
cycles after a PRECHARGE or another ACTIVE, and no PRECHARGE sooner than four
cycles after its ACTIVE or two after its last WRITE, and the trial agrees.
This was reasoned from the RTL and not proved formally. tRP shows
only where PRECHARGE ALL is followed by AUTO REFRESH, which goes by the
global wait alone. tRCD is therefore planted together with the live row hit,
which does reach the pins one cycle early, and tRRD, tWR and tRAS are covered
only by the model's own sequences (`model_test`, 18 of 18). The first planted
slow refresh set a period of 12,500 cycles in a 13-bit timer, which wrapped
to 4,308 cycles and refreshed more often, and the timer is now sized from its
period. The missing host hold-off was not caught while the hold test ran in
fixed mode only, where the host is last anyway, and the test now runs in both
modes.

## Not covered

The unit testbench drives the master ports from C++ with ideal timing, not
from the scope's writer or the host port's reader. mem_clk resets during
traffic, PLL B loss and a master that violates the port rules (a burst
across a row, a short write burst) were not run. The testbench's clocks are
exact, so the read window was checked without jitter, setup or hold.
