# Held states of a faulted engine

An engine that took a plant fault in step n cleared `pending` at phase 13 of
that step, so it sent no state stream, `state_valid` or `duty_valid` for the
step, nor for any later step, while `step_valid` stayed high. The scope turns
the RAM halves of all four engines together at every set with a step, so from
the set of the fault step on, its pass read the half that the faulted engine
had last written two stepped sets earlier, the states after step n - 4. The
scaler and the state snapshot group the streams of the four engines before
they use a step, and the slow unit's port sums assign each engine's streams to
slow steps by counting them, so all three rest on the same stream. That part
was found by reading the RTL. The top-level bench accepts a link word that
matches any step of its window, so it cannot tell a repeated link set from the
held one.

The mend is in the engine, because the model already gives the held states,
with zero duties, as the faulted engine's result of every step, and one mend
there serves every reader. `pending` now marks a step that runs whatever the
fault, and the fault alone keeps that step from its commit, its pass commit
and its row adds. A new flag `held`, taken at phase 17, starts the stream,
`state_valid` and `duty_valid` of such a step, and `duty_next` reads zero
while the engine is faulted. `held` clears with `clear_flags`, which puts it
in a spare slice of that group's tiles, so the flip-flop tile bound does not
move. Because that clear acts a cycle after the restart pulse, the fault,
which the pulse clears at once, gates `held` as well.

The runs used Verilator 5.046, Icarus Verilog, Yosys 0.69 with the slang front
end and nextpnr-ecp5 0.11. The before column is main (3d39901) with the
testbench of the same branch.

## Top-level scenario

`plant_fault_record` on 3d39901:

```
FAIL 11 of the 11 sets from the fault step on carry engine 0 words other than its held states, first offset 9 (step 2500) word 0: record 01ae1738, model 01b1173b. The record's engine 0 words are its states after step n_s - 4 (2496), the model's its states after step n_s - 1 (2499)
plant_fault_record: 13 passed, 1 failed, 1180.4 us simulated in 3.4 s
```

With the mend:

```
PASS 0 of the 11 sets from the fault step on carry engine 0 words other than its held states
plant_fault_record: 14 passed, 0 failed, 1180.4 us simulated in 4.1 s
```

## Engine testbench

The testbench now expects a held stream with zero duties in every step that
runs after a fault. Against the engine of 3d39901 it fails at once:

```
FAIL cycle 198819: step 2: no state_valid at cycle 198818
```

With the mend, `missing topologies raise the plant fault` compares 86 held
streams and the refused-bank swap case 6,354, and the new case that corrupts
one held state fails with `export beat 0 word 2 = -3281, model X2 = -3265`.

## Figures

| Figure | 3d39901 | Mend |
|---|---|---|
| `plant_fault_record` | 13 passed, 1 failed | 14 passed, 0 failed |
| `make engine-test` | not run | 32 passed, 0 failed |
| `make tb-test` | not run | 657 passed, 0 failed |
| `make tb-direct` | not run | 48 passed, 0 failed |
| `make fourstate` | not run | 7 passed, 0 failed |
| `make mutants` | not run | 3 caught, 0 missed |
| Flip-flop tile bound (`make budget`) | 7,949 | 7,949 |
| Flip-flops of the image | 60,287 | 60,291 |
| Engines 0 to 3, LUT4 with CCU2C twice (`make budget`) | 8,355, 8,354, 8,286, 8,256 | 8,383, 8,337, 8,245, 8,249 |
| Packed TRELLIS_COMB | 59,348 | 59,279 |
| Engine alone, LUT4 with CCU2C twice | 8,667 | 8,625 |
| Engine alone at 120 MHz, seeds 1 and 2 | 129.13, 131.72 MHz | 127.86, 129.35 MHz |

The engine's worst paths after the mend run from the count stage into
`drive_upper` (seed 1) and from the descriptor memory into `unit_delta`
(seed 2), neither of which the mend touches, and `loop_timing.py` passes all
ten checks on both seeds.

## Not checked

The engine testbench first restarted a faulted engine only at a tick, where
the fault gate on `held` never matters. It now restarts it at a random phase
of the sub-step, and an engine without the gate then fails both fault cases
with `state_valid without an expected step`. In the image `held` has cleared
before the engines restart, because the sequencer plans no step during the
36-cycle drain that precedes the restart. The effect on the scaler, the port
sums and the snapshot was not observed in any bench. The netlist smoke test
and place and route were not run.
