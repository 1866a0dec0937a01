# Slow unit testbench against the bit-exact model

The runs were made with `tb/slow/tb_slow` (Verilator 5.046, g++ 12 at -O2,
linked with `libdovetail_model.a`) on `slow_unit` with the real
`substep_timer` and `plant_sequencer`, on every commit from the first working
version (05797b4) to 29efc76. The figures below are from 29efc76. After each
RTL commit the four scenarios were run again with the last beat at phases 12
and 13, with the same outcome as below.
Every run compares E_p(n) and its operand for all 16 channels at every tick,
and every node of every solution in the node stream, with the model. Unless
stated, the export beats of each engine start at phase 9 of the sub-step after
the step, so the last beat comes at phase 12, the latest the engines may send
it.

## Results

| Scenario | Other plant | Steps | E words | Node words (solutions) | Refused writes | Result |
|---|---|---|---|---|---|---|
| `coupled` | | 995 | 15,920 | 1,280 (20) | 0 | passed |
| `full_size` | | 400 | 6,400 | 512 (8) | 0 | passed |
| `swap` | `full_size` | 1,173 | 18,768 | 1,472 (23) | 2 of 2 | passed |
| `restart_swap` | `full_size` | 742 | 11,872 | 960 (15) | 0 | passed |
| `swap` | `inverter_rl` | 1,173 | 18,768 | 1,472 (23) | 2 of 2 | passed |
| `restart_swap` | `inverter_rl` | 742 | 11,872 | 960 (15) | 0 | passed |
| `slow_ac` | | 20,000 | 320,000 | 25,600 (400) | 0 | passed |
| `slow_ac_period` | | 100,000 | 1,600,000 | 128,000 (2,000) | 0 | passed |

`slow_ac` runs `slow_ac_check`, whose slow network holds a 50 Hz source, so
the sine table is read from 30 to 102 degrees, and `slow_ac_period` runs a
whole period. The AC sources of the full-size plant are in the engines, so
before these two scenarios no run had read the sine table with an amplitude
other than 0.

In `swap` the sequencer reported the two requests as the scenario placed
them:

```
  request registered at offset 19 (step 469) commits at step 500
  request registered at offset 20 (step 970) commits at step 1050
```

`make slow-test` checks the sine table against its generator, runs the four
scenarios of CI (`coupled`, `swap` and `restart_swap` with `inverter_rl`,
`slow_ac`) and then the five planted faults of
`tests/cases/slow/bad_designs.txt`, each in its own copy of the RTL. Each was
caught by its scenario:

```
slow-test: fault 0 caught: FAIL cycle 7045: step 102 E_12 is 1375872627, model 1375832255
slow-test: fault 1 caught: FAIL cycle 14245: step 502 E_0 is 838753787, model -33557348
slow-test: fault 2 caught: FAIL cycle 7045: step 102 E_0 is 838756858, model 838756859
slow-test: fault 3 caught: FAIL cycle 6145: step 52 E_0 is 1684444033, model 838812126
slow-test: fault 4 caught: FAIL cycle 306217: V(334) node 1 is 707790, model 306709000
10 passed, 0 failed
```

The runner also elaborates the unit with `read_slang` first. `make
slow-test` took 1 min 28 s, most of it the six Verilator builds, and `make
slow-test-full` (the four scenarios with `full_size` and `slow_ac_period`)
took 8 s on a built bench. The
`read_slang` step exists because Verilator accepts a use before a
declaration and `read_slang` does not: two such uses reached synthesis and
failed it (`error: identifier 'last_port' used before its declaration`).

## Faults found on the way

The first version matched V(1) of the coupled plant and then failed from
V(2). A comparison of the unit's branch states with a recomputation from its
own voltages showed every inductor wrong and every capacitor right. The
products were zero-extended: an element of a packed `signed [7:0][35:0]` array
is unsigned in SystemVerilog, so every negative product entered the sums as a
large positive number. The capacitors passed only because their coefficients
and branch voltages were positive. The multiplier operands, products and tree
levels are now unpacked arrays of signed words.

The full-size plant then failed its second hand-over and later ones by a few
LSBs. The stage trace showed the schedule drifting by about one sub-step per
slow step: from the port charges to the history sum the rows, the node
stream, the branch update, the operands and a separate port-table scan took
388 cycles, so the history sum started at offset 22 instead of 20. The node
stream and the scan now run alongside the history sum, which needs neither
of their ports.

## Hand-over margin

The hand-over of V(m) at offset 2 is the tightest point. The table gives the
result of the four scenarios with `full_size` for each phase of beat 0.

| Beat 0 at phase | coupled | full_size | swap | restart_swap |
|---|---|---|---|---|
| 0 to 9 | passed | passed | passed | passed |
| 10 to 12 | passed | failed | failed | failed |

At phase 10 the first failure is the last port channel of the hand-over:

```
  FAIL cycle 6145: step 52 E_13 is 838860800, model 838862546
```

Before the port sums were updated in the cycle after the last beat and the
port rows started in the cycle after the last charge, the full-size plant
failed from phase 7. `ports16` enables all 16 ports of the full-size network
on nodes 0 to 15, two per column lane. It fails with beat 0 at phases 0 and
9, the two tried, passes with `--hold 2` (the plant stopped for two sub-steps after each boundary) and
fails with `--hold 1`, so 16 ports need 19 to 36 more cycles than the
hand-over at offset 2 leaves.

## Not checked

- The scenarios run the engines as the model, with their exports fed by the
  bench, not the RTL engines. The phase of their real export stream is not
  known here.
- No run stops the plant between the plans of steps 50m + 1 and 50m + 2, and
  none writes a source register in phases 13 to 17.
- The JTAG bridge and the register block are not in the bench; the slave port
  is driven directly.
