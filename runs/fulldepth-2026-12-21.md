# Scope full-depth capture through the SDRAM controller

This run repeats the scope's full-depth capture with the real memory path.
The capture writer of `rtl/scope` feeds port 0 of `sdram_subsystem`, whose
controller, arbiter, SECDED encoder and pins drive the behavioural SDRAM model
of `tb/sdram` with its timing and refresh checks. The harness is
`tb/fulldepth/tb_fulldepth.sv` and the testbench `tb/fulldepth/tb_fulldepth.cpp`,
built by Verilator 5.046 at `-O2` with g++ 12 and no tracing. The model is
clocked at every rising edge of `sdram_clk` (the falling edge of mem_clk), and
its DQ output is applied before every evaluation. The FPGA side of DQ is taken
from `sdram.pins.dq_enable`, as in the top-level testbench.

## Stimulus

mem_clk runs at 100 MHz and solve_clk at 90 MHz (11,111 ps). A new step comes
every sub-step and the engines stream it one sub-step later, so a sample set
is formed every 400 ns (2.5 MS/s). All 32 probes are set to engine 0 states 0
and 1 without scaling, and these states carry the step index, so every word
of a set is the same and names its step. Gate records, node streams, external
channels and faults are held at zero. While the record is written, port 1
reads one row of 1,024 words every 100 µs (about 10% of the bus), eight rows
behind the last row the writer was granted, and every word is compared with
the model's array.

The record is armed once the SDRAM model has left initialization, with the
whole memory as its length (2,097,152 sets) and a depth of 1,052,672 sets. It
runs 918.9 ms before the host trigger, so the ring has wrapped, and then until
the record is held.

## Result

`make scope-fulldepth-sdram` was run on commit 0d87320. The commit after it changes
only this record.

```
PASS 13373 rows read during the capture, 13693952 words, 0 differ from the array or flagged
record 1: status 043, trigger set 1052672, 2097152 sets (421.1 ms pre, 417.8 ms post, 838.9 ms in all)
start word 19911696, 33554432 words written, trigger step 4594826, wrap yes, 0 sets dropped
PASS 53466128 words accepted on port 0, 53466128 WRITE commands at the devices
SDRAM: occupancy 68725214 of 133765764 cycles (51.38%), 21402 refresh bursts, 171216 AUTO REFRESH after init
PASS 2097152 sets read from the array, 0 wrong or out of order, 0 bad check bytes, first step 2489482
PASS trigger step 4594826 at set 1052672 of the record
PASS SDRAM model reports 0 timing or refresh faults
fulldepth-sdram: 1337.8 ms simulated, 52214 capture commands, 53466128 words, 573 s wall
16 passed, 0 failed
```

The same run with port 1 idle during the capture (commit 759715d) gave the
same record figures with an occupancy of 41.07% and took 8 min 41 s.

| Figure | Stub run (ed33254) | Real path (0d87320) |
|---|---|---|
| Simulated time | about 1.34 s | 1,337.8 ms |
| Record length | 2,097,152 sets | 2,097,152 sets |
| Pre-trigger | 1,052,672 sets, 421.1 ms | 1,052,672 sets, 421.1 ms |
| Post-trigger | 1,044,480 sets, 417.8 ms | 1,044,480 sets, 417.8 ms |
| Start word | 19,911,664 | 19,911,696 |
| Record passes the top of memory | yes | yes |
| Sets dropped | 0 | 0 |
| Words written on port 0 | 53,466,096 | 53,466,128 |
| Capture commands | 52,213 | 52,214 |
| Rows read on port 1 during capture | stub blocks only | 13,373 rows, 13,693,952 words |
| Refresh | not modelled | 21,402 bursts, 171,216 AUTO REFRESH |
| Bus occupancy | not measured | 51.38% |
| Model timing or refresh faults | no model | 0 |
| Wall time | 5 min 13 s | 10 min 2 s for the target, 573 s for the run |

The trigger step is 508 steps (254 sets) later than in the stub run, because
the arm waits for the SDRAM initialization (102 µs). The start word is two sets
later, which comes from the different register access timing of the two
testbenches. This difference was not traced further.

After the record was held, the testbench read every stored word from the
model's array in record order. Every set holds 16 equal words, each with the
check byte of the (40,32) code for its data, and each set holds the step two
after the set before. The trigger step register equals the first step plus
twice the trigger position. The rows of the start, the trigger and the end of
the record, and the last and first row of memory, were then also read back
through port 1 (5,120 words in four rows, since the start and end share a row). They
match the array, and the SECDED counters read 0 corrected and 0 uncorrectable
afterwards. Every word the writer handed to port 0 arrived as a WRITE at the
devices.

The full run reached the whole address space, so no shorter depth was used.

## Planted faults

The full run ends with two faults on the finished record. The trigger
position is moved by one, and two data bits of one stored word (word
31,096,501, in set 699,050) are flipped in the array, which SECDED cannot
correct. The walk of the array reports exactly that set, and a read of its
row through port 1 flags the word uncorrectable. Both lines passed above.

`make scope-fulldepth-sdram-planted` (commit 0d87320, 94 s) runs a record of
65,536 sets with each fault placed before the main check. The third run
flips two bits of a word in a row just before its background read and
repairs the word once read. Each run must fail exactly the checks that its
fault aims at, and all three did:

```
set 21845 word 5 at 1359701 holds dd000519f1, expected step 170482 as 000519f2 with check byte dd
FAIL 65536 sets read from the array, 1 wrong or out of order, 1 bad check bytes, first step 126792
FAIL trigger step 200520 at set 36865 of the record
background read of word 12264: 00000807 flags 01, array d200000807
FAIL 521 rows read during the capture, 533504 words, 1 differ from the array or flagged
FAIL 3 rows read back through port 1, 0 corrected, 1 uncorrectable
```

The last line fails because the uncorrectable counter also holds the planted
word. A planted run that names the wrong check is refused by the runner.

## Not checked

- Only the step index was compared. The probe selection, scaling and the
  other sources through the real path were not, and they rest on the scope's
  unit tests against its stub.
- Port 1 read at about 10% of the bus during the capture. The capture did not
  meet readout at its full rate or host single-word access. Only fixed arbiter
  order (mode 0) ran.
- The solve and mem clocks were frequency-locked at 90 and 100 MHz.
- The device timing, the board delays and the refresh rule are the model's
  assumed figures. No I/O timing was analysed.
- Single-bit correction was not exercised in this run.
- The run used one core. Its peak memory use was 315 MB.
