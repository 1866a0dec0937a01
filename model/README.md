# Bit-exact model

The model computes every arithmetic step of the "Data formats and arithmetic" page in integers: the four fast engines, the sixteen external channels with their extrapolators, the slow network and its ports, the scaler, the gate capture and the analog link frames. Its register bus uses the same address map as the RTL, so you can drive the model and the RTL from one list of writes and compare them word for word. A model instance holds no global state, and you can run several side by side or copy one to branch a run.

You build it with `make model-build`. The library is `build/model/libdovetail_model.a`, the command-line program is `build/model/hilmodel`, and the header to include is `model/include/dovetail/model.hpp`. Compile with `-std=c++17 -O2 -Imodel/include`.

## Using the library

You load a plant by writing its load image through `Model::write`, which places it in the shadow banks. A swap request followed by a restart commits the swap at once, so the usual start is:

```cpp
dovetail::Model model;
for (const auto& w : dovetail::read_load_image("plant.load"))
    model.write(w.address, w.data);
model.write(dovetail::reg::kCommand, dovetail::reg::kCommandSwap | dovetail::reg::kCommandRestart);
model.write(dovetail::reg::kControl, 1);
```

Each call of `Model::step(record)` computes sub-step n with gate record n and returns a `StepResult`. Register writes made between two calls land before the next step, which is what the `W <substep>` lines of a stimulus mean.

| `StepResult` field | Contents |
|---|---|
| `n` | index of the step just computed |
| `stepped` | false when the plant is stopped or halted, and nothing else in the result is valid |
| `swap_committed` | a swap committed at this step (n equals the commit index) |
| `slow_solved` | V(m) for boundary n was solved at the start of this step |
| `engine[e].x`, `.t` | X(n+1) and T(n+1) |
| `engine[e].mode`, `.pref`, `.mask`, `.topology` | leg modes and preferences of step n, open mask and matrix index |
| `engine[e].operand` | the 28 column operands of step n |
| `engine[e].plant_fault` | the open mask had no valid map entry or the bank's descriptor is refused, and the engine held its state |
| `e` | E(n) of the 16 external channels |
| `y` | the 32 scaled outputs y(n) |
| `new_faults`, `faults` | fault bits raised in this step, and the latched register |

`Model::slow_voltages()` returns the latest slow solution. `Model::read` returns the registers of the map, and engine states at 0x00400 read X(n+1) of the last step.

A shadow-bank write (0x10000 to 0x3FFFF) while a swap is pending is refused, as on the register bus. `write` returns false, nothing is written, and status bit 6 is set until a command write with bit 3 clears it. A refused write is not kept, so you write it again after the commit. Every other write is applied at once.

A fault halts the plant after the step that raised it. You clear it with the fault-clear command and restart. For long runs that must continue past a fault, `set_halt_on_fault(false)` keeps the plant stepping with the fault latched.

`GateCapture` takes one 52-bit sample of raw pin levels per call at 300 Msample/s and produces deglitched records. Record n is complete once sample 60n + 59 + D - 1 has been fed, because a level change is stamped D - 1 samples back. `GateWaveform` turns the `G` lines of a stimulus into those samples. `FrameBuilder` returns the 80 bits of a link frame for a pair, given the 32 chosen sample words, the safe state and the frame count. `Frame::bit(i)` is bit i in the order sent.

## Command-line program

```
hilmodel --image plant.load [--image second.load] --stimulus run.stim --out DIR
         [--substeps N] [--every K] [--no-states] [--continue-on-fault]
```

The first image is made active and restarted before sub-step 0. A second image is then written into the shadow bank, ready for a swap request in the stimulus. The run length comes from `--substeps` or the stimulus `E` line. hilmodel reports its progress every tenth of the run and ends with the step rate. It exits with 1 on bad input and with 2 when a fault halted the plant.

| File | Rows | Columns |
|---|---|---|
| `states.csv` | every K-th sub-step | `n`, per engine `e<E>_x0..x15`, `e<E>_t0..t6`, `e<E>_open_mask`, `e<E>_topology` |
| `outputs.csv` | every K-th sub-step | `n`, `y0..y31` |
| `channels.csv` | every K-th sub-step | `n`, `e0..e15` |
| `slow.csv` | every slow solution | `m`, `n`, `v0..v63` |
| `events.csv` | every event | `n`, `event`, `engine`, `leg`, `value` |

States are X(n+1) of step n, so row n of `states.csv` belongs to time 200 (n + 1) ns. Events are leg mode changes (`cond`, `open`, with the pref bit as value), `swap_request`, `write_refused`, `swap` and `fault` (with the new fault bits) and `plant_fault` (with the open mask).

## Tests

`make model-test` builds everything and runs three checks, and `make model-mutants` a fourth:

1. The unit tests, with hand-computed expectations for rounding, saturation, the half-step predictor, gate counts and leg modes, the initial terminal voltages loaded at a restart, the topology fault, the descriptor refusal at a restart and at a swap, the swap index and its cutoff, the extrapolator, the scaler, the slow network, gate capture, CRC-8 and the auxiliary nibble.
2. The same tests with every expectation offset by one (`MODEL_TEST_MUTATE=1`), which must fail all of them. This shows in every run that each test can fail.
3. hilmodel on the handwritten one-leg case in tests/cases/model, with a swap at offset 10, checked by `model/tests/check_cli_outputs.py` against formulas of its own. The same check must reject a run without the second bank. hilmodel must halt with a plant fault at step 0 on `refused_rows.img`, whose leg current and link voltage sit off their fixed rows, and it must refuse a stimulus with gates out of order and an image with a short address.
4. Each fault listed in `model/tests/mutants.txt` is planted in a copy of the model, and the test named beside it must fail. A row whose expression no longer matches its file counts as missed, so a renamed line is noticed. `tests/cases/model/mutants_bad.txt` holds two rows that the check must reject.

`make model-speed` is a full-size run outside CI. It compiles the full-size plant, runs one million sub-steps of PWM on all four engines and fails below 3 million engine steps per minute.

## Limits

The model gives values per sub-step and per slow step, not per clock cycle. The time at which a register write lands relative to a step must therefore be mapped by the testbench. A change of the deglitch length D takes effect at the next sample, and a stamp is clamped so that it never falls before an earlier edge of the pin or into a record already closed. The RTL applies a new D at a sub-step boundary, so compare the two only with D held constant while gates move.
