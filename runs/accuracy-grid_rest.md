# Accuracy: grid_rest

`tests/cases/accuracy/grid_rest.yaml` is a grid converter at rest. Every gate is off, the 100 uF link starts at 0 V and a 400 V, 50 Hz grid feeds the three legs through 2 mH inductors. The diodes must charge the link. The case runs 40 ms.

## Diode turn-on

The first smoke run used the model as the data formats page first stood. No leg ever conducted and the link stayed at 0 V, where the reference charges it.

```
rectifier.l_b      phase current     86.074     86.074   100.000    1.00  MISS
rectifier.c_link   state voltage     1054.7     1054.6   100.011    2.00  MISS
```

The model's events showed every leg turning on at sub-step 2 and off again at sub-step 3, alternating for the whole run. A leg that leaves the open mode by its diode in step n-1 still has I(n-2) = I(n-1) = 0 when the mode of step n is decided, because the current that step n-1 builds is X(n). The zero-current rule reopened it, and the terminal row discarded that current. The data formats page now applies the both-zero clause only when mode(n-2) = COND, and the model follows it.

## Figures

Full runs with `make accuracy` on clean exports of commits d5ba6f1 and 2557615 (the second with the diode clamp):

| Signal | Peak | d5ba6f1 | 2557615 | Limit | Smoke run before the rule change | Result |
|---|---|---|---|---|---|---|
| l_a | 1.658 A | 1.061% (0.0176 A) | 1.061% (0.0176 A) | 1% | 100% | MISS |
| l_b | 86.07 A | 0.084% | 0.066% | 1% | 100% | pass |
| l_c | 86.07 A | 0.075% | 0.066% | 1% | 100% | pass |
| c_link | 1054.6 V | 0.034% | 0.031% | 2% | 100% | pass |

The link charges to 1054.6 V, above the 566 V line-line peak, because the lightly damped 4 mH and 100 uF loop overshoots and the diodes then hold the charge (the 10 kOhm bleed has a 1 s time constant). After 1.9 ms no diode conducts again.

Leg a carries only a 1.66 A pulse in the first 0.7 ms, so its own peak is small. Its error is not at the opening but an offset that builds up from the start. After a restart every leg is open with T = 0, so a diode can first be seen to conduct from T(1) and the legs conduct from sub-step 2, while the reference conducts from 6.5 ps. Legs b and c start 0.0566 A (two sub-steps) behind, the link charge lags by up to 0.29 V, and leg a, which carries the small difference between them, ends its pulse 0.0176 A low. The limit is applied to each leg's own peak. Against the 86 A peak of legs b and c the same error is 0.02%, but the case stays as a listed miss under the rule as written. Computing T from the initial state at a restart would let conduction start one sub-step earlier. It cannot start at sub-step 0, because the mode of a step is chosen before its state exists.

## Initial terminal voltage

After a restart every leg is open, and the mode of step n is decided from T(n-1). The restart used to set T(0) = T(-1) = 0, so steps 0 and 1 saw no diode voltage whatever the grid did, and legs b and c, which the grid forward-biases from t = 0, conducted from sub-step 2. The data formats page now loads T(0) and T(-1) from descriptor words 32 to 38, and the compiler writes each leg's open-circuit terminal voltage at the initial state there (plant format page, "Initial terminal voltage"). For this plant the floating grid star sits at the midpoint of the discharged link, so T0 is the phase voltage at t = 0:

| Leg | T0 word | T0 | Mode of step 0 |
|---|---|---|---|
| a | 0 | 0 V | open, enters at step 2 as before |
| b | -296583322 | -282.84 V | conducts, lower diode |
| c | 296583322 | +282.84 V | conducts, upper diode |

The model's events before and after, with the reference's:

```
before (44e75e1)       after (0659d9e)        reference
2,cond,0,0,1           0,cond,0,1,0           0 OLU
2,cond,0,1,0           0,cond,0,2,1           6.50405883789e-12 ULU
2,cond,0,2,1           2,cond,0,0,1           0.000685433633795 OLU
3434,open,0,0,1        3428,open,0,0,1        0.00191313865365 OOO
9569,open,0,1,0        9567,open,0,1,0
```

At 600 ns the reference has l_b = 0.084856 A. The model had 0.028286 A (two sub-steps behind) and now has 0.084854 A. Leg a now ends its pulse at sub-step 3428, where the reference opens it at 3427.2.

Full runs with `make accuracy`, before on a clean export of 44e75e1 and after on the worktree at 0659d9e with no local changes:

| Signal | Peak | Before (44e75e1) | After (0659d9e) | Limit | Result |
|---|---|---|---|---|---|
| l_a | 1.658 A | 1.061% (0.0176 A) | 0.095% (0.00158 A at 0.685 ms) | 1% | pass |
| l_b | 86.07 A | 0.066% (0.0566 A) | 0.001% (0.00087 A) | 1% | pass |
| l_c | 86.07 A | 0.066% (0.0566 A) | 0.003% (0.00227 A) | 1% | pass |
| c_link | 1054.6 V | 0.031% (0.332 V) | 0.021% (0.217 V at 40 ms) | 2% | pass |

```
rectifier.l_a                      phase current         0.0015793       1.6578     0.095    1.00   0.000685  pass
rectifier.c_link                   state voltage           0.21718       1054.6     0.021    2.00   0.040000  pass
grid_rest            pass  phase current 0.095%, state voltage 0.021%
```

The first attempt met the limit, so no second one was made. grid_rest has left the list of known misses, and the smoke run (10,000 sub-steps) gives 0.095% and 0.001%. Leg a still enters two sub-steps after the reference, because its T0 is exactly 0 and neither rail test fires until T(1) exists. Its current is a few microamperes then, and the remaining 0.0016 A error is at its opening. The engine RTL does not load T0 yet. `make tb-test` (330 passed, 0 failed) and `make engine-test` (26 passed, 0 failed) still pass against the new model at f4102cb, because none of their plants has a T0 outside its rails. The model's outputs for the inverter_rl, buck_boost and coupled stimuli are the same files with the compiled T0 and with words 32 to 38 cleared. The RTL was not run on grid_rest.
