# Gate-to-analog latency and deglitch changes

The runs below were made on the commits from 1e08ebb to e6a9383, which follow c36f094, with Verilator 5.046, yosys 0.69 and nextpnr-ecp5 0.11. The latency figures are from `make tb-full` on e6a9383, and the traced old figures from a scratch copy of the latency scenario that repeats the old script's timing with the new trace.

## Where the nanoseconds go

The latency scenario now timestamps five internal strobes and the word for every edge: the gate-side record close that holds the edge, the tick that reads it, the first engine 0 state, scaled set and set taken on mem_clk that differ from the bench without the edge, and the word. Run with the old script's timing (pin 0 opened 0.3 ns before sample 0), it gives the four old figures again, 5 ns higher because the bench now measures to the end of bit 15 rather than its start:

| Stage | Cold start | Restart | gate_clk reset | solve_clk reset | Old derivation |
|---|---|---|---|---|---|
| Pin to record close | 280.3 | 280.3 | 280.3 | 280.3 | 280.0 |
| Record close to read at the tick | 66.7 | 66.7 | 66.7 | 68.9 | 77.8 with the duty calculation |
| Read to engine states | 300.0 | 300.0 | 300.0 | 300.0 | 200.0 |
| States to scaled set | 222.2 | 222.2 | 222.2 | 222.2 | 222.2 |
| Set to set taken on mem_clk | 37.4 | 37.4 | 37.4 | 31.9 | 41.1 |
| Taken to the first bit of the last word | 360.0 | 360.0 | 320.0 | 410.0 | 400 wait and 10 ODDRX1F |
| Last word | 80.0 | 80.0 | 80.0 | 80.0 | 80 and 4 pad |
| Total (ns) | 1,346.6 | 1,346.6 | 1,306.6 | 1,393.3 | 1,315.1 |
| Old figure, start of bit 15 | 1,341.6 | 1,341.6 | 1,301.6 | 1,388.3 | |

The four figures differ only in phases, not in stages. After the gate_clk reset the old script put the edge into a record of the other parity against the 400 ns frame, which moves the arrival of the set by 200 ns and the wait for the last channel from 360 to 320 ns. The solve_clk reset restarts the sub-step timer at another solve_clk edge, which moves the sub-step grid against the frame (wait 410 ns) and against the gate counter. The counter realigns in whole gate_clk cycles, so the mailbox row grew by 2.2 ns.

Every measured figure was above the derivation because the derivation was short:

- The engine row counted the 18 cycles of the step. The tick reaches the engine at phase 8 of the step before, so the step issues its first word 10 cycles after the tick and its states are valid 27 cycles after it (300 ns, as the engine guide says).
- The frame builder registers each bit before the ODDRX1F, so the word leaves 20 ns after the frame builder loads it, not 10 ns.
- An edge up to one sample period before sample 0 is still caught by it (3.3 ns).
- The duty calculation lies inside the engine's 27 cycles, so the mailbox row holds 73.3 ns rather than 77.8 ns.

The specification now derives 1,423.9 ns (1,419.9 ns without the assumed 4 ns pad), 76.1 ns below the limit. No stage was found that serves nothing in the gate units. The frame builder's register in front of the ODDRX1F belongs to the link and was not changed; removing it would save 10 ns.

The bench also had a fault of its own: the latency scenario compared words with the model through the domain resets, which only passed at the old script's phases. It now stops the word comparison at a domain reset, as the resets scenario does, until `start_plant` compares again.

## Sweep

`make tb-full` runs 961 edges: every sample of the sub-step at four frame phases, and sample 0 at 80 frame phases 5.1 ns apart, after a restart, after a gate_clk reset and after a solve_clk reset, plus the cold start. Each edge opens pin 0 just after the previous sample. `make tb-test` runs 10 of them.

```
PASS latency after a cold start at D = 15 over 1 points: 1349.3 to 1349.3 ns, worst at sample 0, limit 1500 ns
PASS latency after a restart at D = 15 over 320 points: 1112.6 to 1412.2 ns, worst at sample 0, limit 1500 ns
PASS latency after a gate_clk reset at D = 15 over 320 points: 1120.6 to 1412.3 ns, worst at sample 0, limit 1500 ns
PASS latency after a solve_clk reset at D = 15 over 320 points: 1128.6 to 1412.8 ns, worst at sample 0, limit 1500 ns
PASS every point traced, stamped at its sample and within 1500 ns (0 not)
```

| Stage | Measured over 961 edges (ns) | Derived bound (ns) |
|---|---|---|
| Pin to record close | 86.3 (sample 59) to 283.0 (sample 0) | 283.3 |
| Record close to read | 66.7 | 73.3 |
| Read to engine states | 300.0 | 300.0 |
| States to scaled set | 222.2 | 222.2 |
| Set to set taken on mem_clk | 31.2 to 41.1 | 41.1 |
| Taken to the first bit of the last word | 270 to 420 | 420 |
| Last word | 80 | 80 |
| Total | 1,112.6 to 1,412.8 | 1,419.9 without the pad |

The worst point was sample 0 after the solve_clk reset, with the set taken 40.9 ns after it was published and the last word starting 420 ns later. The first changed state of every point reached the scaled set of its own step, so no point was lengthened by a change below one output LSB. The close-to-read row stayed at 66.7 ns in every point of this run, 6.6 ns under its bound, which accounts for most of the gap to the derived figure.

| Figure | Before | After |
|---|---|---|
| Edge positions measured | 4, one per condition | 961 in `tb-full`, 10 in `tb-test` |
| Worst measured, end of the last bit | 1,393.3 ns (reported as 1,388.3 ns) | 1,412.8 ns |
| Derived worst case | 1,315.1 ns | 1,423.9 ns, 1,419.9 ns without the pad |
| Derived margin to 1,500 ns | 184.9 ns | 76.1 ns |

The measured worst case rose by 19.5 ns because the sweep reaches the frame and crossing phases that the four single edges missed. It stays 7.1 ns under the derivation.

## Deglitch changes

A change of D while the gates moved was applied by the design at whichever gate-side sub-step followed the crossing of the register, with the window of that sub-step shorter or longer by the change, and by the model at the next sample. The data formats page now gives one rule: a write applied before sub-step n takes effect from the record of sub-step n + 1, the last sample of sub-step n accepts no level, and every level run is counted again from sample 0 with the new D. Each record then uses one D and every stamp falls into its own record.

The design now sends D across once a sub-step, at the tick, so it always reaches gate capture in gate phase 23 and is taken at phase 27. At a change, gate capture blocks the two-sample count for one cycle and loads the new length, plus one for an even D, whose phase-0 pair starts with the last sample of the old sub-step. An odd old D would examine that last sample in phase 29, so `remain_two` is cleared through its reset and `length_one` is cleared for that cycle. The model keeps the new D pending until the last sample of the record in progress.

The new `deglitch` scenario changes D twelve times, at twelve phases of the sub-step, while the inverter PWM runs and ten spare upper pins carry pulses of 1 to 30 samples, and it requires every design record to equal the model's and to be well formed. The table below was made before pins 44 and 46 were added (see Planted design faults).

| Design and model | `deglitch` scenario |
|---|---|
| Both before the change | fails, first `gate record 931 pin 28: design 0f3c, model 02d8` |
| Design before the change, new model | fails, first `gate record 921 pin 24: design 0878, model 087c` |
| New model, first version of the new design, bench taking D 3 ticks after the sending tick | fails, first `gate record 921 pin 24: design 087c, model 0878` |
| New model, new design, 2 ticks (the rule) | passes, 1,039 records and 12 changes |

In `tb-full` the scenario writes 240 random settings from 0 to 15 (228 of them changes) and compares 3,458 records and 40,984 words without a difference. Its first long run, with pulses 61 samples apart, raised a gate overflow at step 616 in the design and the model alike, because a restart can move a fall to sample 0 of the next record and so bring three edges into one record. The pulses now start at least 75 samples apart, and both runs pass.

Out-of-context timing of `gate_capture_unit` (gate_clk at 200 MHz, seeds 1 to 4):

| Version | LUT4 | FF | gate_clk (MHz) |
|---|---|---|---|
| Before the change (record Out-of-context timing of gate capture, sequencer, extrapolator and supervisor) | 2,808 | 4,141 | 221.0 / 202.3 / 207.4 / 219.8 |
| Restart as a fourth branch of every pin's counter | 3,123 | 4,148 | 211.5 / 214.1 / 219.2 / 217.1 |
| Restart through the shared reload registers | 2,738 | 4,149 | 200.1 / 213.2 / 207.2 / 204.5 |
| Same, restart decided a cycle earlier (committed) | 2,736 | 4,149 | 213.7 / 212.5 / 209.7 / 211.2 |

The first version cost six LUTs per pin. The second blocks only the count per pin and loads the restart values into the shared length registers, but seed 1 then passed by 0.08 MHz through the phase counter, the realignment and the restart decision into those registers. The committed version decides the restart a cycle earlier from a register.

## Planted design faults

`make tb-bad-latency` plants each row of `tests/cases/latency/bad_designs.txt` in its own copy of the design, and the named scenario must fail with the given text. On the first run four rows were caught and `last_sample_kept`, a design that still accepts a level at the last sample before a change, passed, because the random pulses never ended a run there. The deglitch scenario now raises pins 44 and 46 so that a run of the old D would be accepted at the last and the second-to-last sample before every change, and the row is caught:

```
set_published_once: caught: FAIL latency after a cold start at D = 15 over 1 points: 0.0 to 0.0 ns, worst at sample 0, limit 1500 ns
stamp_off_by_one: caught: FAIL every point traced, stamped at its sample and within 1500 ns (10 not)
count_through_restart: caught: FAIL at 184.617 us: gate record 921 pin 44: design 0e3c, model 0f3c
deglitch_sent_always: caught: FAIL 12 of 12 new settings reached gate capture in gate phases 3 to 29, at least two cycles before phase 27
last_sample_kept: caught: FAIL at 186.617 us: gate record 931 pin 44: design 0b7c, model 0f3c
5 passed, 0 failed
```

## Other runs

On commit e6a9383:

| Command | Result |
|---|---|
| `make lint` | passed |
| `make model-test` | 37 unit cases passed, all 37 fail with their expectations offset, command-line checks 6 passed |
| `make gate-test` | 42 passed, 0 failed, with lint of the units, Icarus elaboration and 7 planted faults caught |
| `make tb-test` | 129 passed, 0 failed (122 before, with the new latency check and the deglitch scenario) |
| `make tb-full` | 136 passed, 0 failed, in 1 min 43 s |
| `make tb-bad-latency` | 5 passed, 0 failed |
| out-of-context `gate_capture_unit`, seeds 1 to 4 | see the table above |

`make lint`, `make model-test` and `make gate-test` ran on the committed design before the last two testbench commits, which changed only the testbench.

## Not run or not checked

- The pad delay is assumed (4 ns) and not in the simulation. The realignment of the gate counter after a reset can move the mailbox row by one gate_clk cycle; the sweep saw 66.7 ns in every point, and the derived 73.3 ns was not reached.
- The latency was measured at D = 15 only, which the fixed read slot makes the same as every other D.
- A realignment in phase 28 of a pending change would load the restart lengths for one cycle without the restart. A new D travels with the beacon edge after a reset, so the two cannot meet, but no test forces it.
- The remaining `make ooc-gate` units (sequencer, extrapolator, supervisor) were not run again, because their RTL did not change.
