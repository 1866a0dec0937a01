# Scope unit testbench and full-depth capture

The scope capture and trigger (`rtl/scope/`) was tested with its Verilator
testbench `tb/scope/tb_scope.cpp` (Verilator 5.046, g++ 12 at `-O2`). Port 0
of the arbiter is a stub in the testbench: it takes a command 4 cycles after
it is offered, holds back write data in 5% of cycles and blocks for 11 µs
every 30 µs, which stands in for readout rows. The SDRAM controller and the
arbiter of the other branch were not on main, so no run used them.

## Unit tests

`make scope-test` on commit e0c2a92 (RTL of 29bd98d), memory of 2^14 words,
before the `solve_reset` test was added:

```
scope-test: PASS sources (0.1 s)
...
scope-test: PASS scenario capture_record_generation (0.1 s)
scope-test: PASS scenario bad_arm_while_held refused as expected
21 passed, 0 failed
scope-fault: PASS arm_while_held caught by arm_while_held, scenario capture_arm_while_held
scope-fault: PASS record_unchecked caught by scenario capture_record_generation
scope-fault: PASS no_flush caught by scenario capture_last_partial_row
3 passed, 0 failed
```

Every test compares each probe word of each record word for word with the
testbench's own copy of the sets. Every test was also run on seeds 2 to 4
on 9fc6c7c, and the trigger tests and `sources` again on 29bd98d, all
passing. The whole target took 54 s.

The first run of the planted faults, on the commit before 067861d, refused the
third one, because its text no longer occurred after the hold condition was
rewritten. The runner fails such a line rather than skipping it, and the
line now follows the new condition.

## Faults found on the way

The first run wrote no word at all. The testbench's port stub read the
handshake after the clock edge, when the writer had already dropped
`cmd_valid`, so it never saw a command. The stub now samples the ports
before each rising edge.

The next runs were off by one set in every record. The trigger step, the
gate and fault conditions and the wanted node image were taken from the
snapshot registers at the set's last word, but the pass of a set ends after
the next snapshot, so they belonged to the next set. The control now keeps
them with the set, and the node image number is copied with the other
values before the pass.

An early trigger kept one pre-trigger set less on the writer's side than on
the solve side, because the writer did not count the start set. After
pipelining the control, a set's write decision was applied to the last word
of the set before it, so the first record words carried the wrong tags and
the writer never left idle. The decision is now taken with the set's first
word.

## Model definitions from main

While this work ran, main gained the bit-exact model's view of every source
select. It defines the leg duty as NU, the upper conduction count of the
step, and shows node values V(m) from offset 24 of slow step m. The first
version of the unit counted the samples with the upper gate on from the gate
record and showed V(m - 1) for the whole of slow step m. On ed33254 the unit
takes NU from the engines with their streams and follows the model's node
offset, and the testbench's copy of the sets follows both. On ed33254 the 22
tests pass, the three planted faults are caught (45 s) and the full-depth run
below was made again.

## Full-depth capture

`make scope-fulldepth` runs the capture writer against a memory of 2^25
words. Every probe shows the step index, split over two probes, so each set
names its step. The record is armed with depth 1,052,672 sets and the whole
memory as its length, runs 918.9 ms before the trigger so that the ring has
wrapped, and is then triggered by the host. On commit ed33254:

```
record 1: status 043, trigger set 1052672, 2097152 sets (421.1 ms pre, 417.8 ms post, 838.9 ms in all)
start word 19911664, 33554432 words written, trigger step 4594318, wrap yes, 0 sets dropped
read back 2097152 sets: 0 out of order, first step 2488974, trigger step matches the trigger position
fulldepth: PASS (0 errors, 52213 commands, 53466096 words on port 0)
```

The 2,097,152 sets were read back from the memory in record order. Each
holds the step two after the one before it, and the trigger set is at the
trigger position. The record holds 421.1 ms before and 417.8 ms after the
trigger, 838.9 ms in all, against the 800 ms required. Its offset 0 is at
word 19,911,664, so the record passes the top of memory and continues from
word 0. The run took 5 min 13 s. The same run gave the same figures on
b580128, before the writer's arithmetic and the pipeline were changed, and on
067861d and 29bd98d.

| Figure | Value |
|---|---|
| Record length | 2,097,152 sets, 33,554,432 words |
| Pre-trigger | 1,052,672 sets, 421.1 ms |
| Post-trigger | 1,044,480 sets, 417.8 ms |
| Sets dropped | 0 |
| Record passes the top of memory | yes |

## Not checked

The real arbiter and SDRAM controller, with their refresh and read
turnaround, have not run with the writer. The full-depth run used the stub.
The dual-clock FIFO ran only with the two clocks frequency-locked at 90 and
100 MHz. The test of a solve_clk reset during a record (`solve_reset`) was
added after the runs above. It resets the solve side while port 0 still
waits for more than 64 words of a burst, so the writer finishes the burst
with zeros, and the next record is compared word for word. It passes on
commit cb5bcfb, where `make scope-test` gives 22 passed and catches the
three planted faults in 48 s.

The top-level testbench does not yet instantiate the scope, so no probe has
been compared with the bit-exact model itself.
