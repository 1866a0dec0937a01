# Accuracy of the bit-exact model against the reference

The latest full run of `make accuracy` checks the initial terminal voltage T0, which a restart now loads from the descriptor and which the compiler computes for every leg. It ran on a clean export of 44e75e1 (before) and on the worktree at 0659d9e (after, the model and compiler change). Limits are 1% of each phase current's own peak and 2% of each interface or state voltage's peak. The figures are the worst over each case's signals.

| Case | Phase current, before | Phase current, after | Voltage, before | Voltage, after | Result after |
|---|---|---|---|---|---|
| inverter | 0.033% | 0.033% | | | pass |
| inverter_inhibit | 0.046% | 0.046% | | | pass |
| buck_boost | 0.030% | 0.030% | | | pass |
| coupled | 0.118% | 0.118% | 0.046% | 0.046% | pass |
| coupled_open | 0.036% | 0.036% | 0.055% | 0.055% | pass |
| coupled_damped | 0.599% | 0.599% | 0.085% | 0.085% | pass |
| dcm_turn_on | 0.002% | 0.002% | | | pass |
| battery_ring | 0.100% | 0.100% | 0.020% | 0.020% | pass |
| grid_rest | 1.061% (listed miss) | 0.095% | 0.031% | 0.021% | pass |

```
grid_rest            pass  phase current 0.095%, state voltage 0.021%  (listed as a miss but passes, remove it from the list)
inverter             pass  phase current 0.033%
inverter_inhibit     pass  phase current 0.046%
9 passed, 0 failed
```

grid_rest passes, and its line in the list of known misses was removed after this run. Only grid_rest has a T0 outside its link's rails, so it is the only case whose states or mode events changed. In every other case the model's states, events, outputs, channels and slow solutions are the same file before and after, except the T column of battery_ring, where the leg conducts from step 0 and so keeps its T0 of 300 V instead of 0 without using it. The battery_ring decay ratio is 16.478% against the reference's 16.557% in both runs.

## Run on 66a167c

Full-length run of `make accuracy` on commit 66a167c, after two model changes: the diode clamp of a diode-only leg (data formats page, "Diode clamp") and the rounded slow-network operands. Each case compiles its plant, runs `hilmodel` and the double-precision reference with exact switching times, and compares every sub-step. Limits are 1% of each phase current's own peak and 2% of each interface or state voltage's peak.

| Case | Phase current | Interface or state voltage | Result | Before the two changes (d5ba6f1 and 2557615) |
|---|---|---|---|---|
| inverter | 0.033% | | pass | 0.043% |
| inverter_inhibit | 0.046% | | pass | 0.190% |
| buck_boost | 0.030% | | pass | 0.007% (smoke) |
| coupled | 0.118% | 0.046% | pass | 0.366%, 0.080% |
| coupled_open (buck-boost legs open) | 0.036% | 0.055% | pass | 0.297%, 0.080% |
| coupled_damped | 0.599% | 0.085% | pass | MISS 1.670% |
| dcm_turn_on | 0.002% | | pass | MISS 2.401% |
| battery_ring (decay ratio 16.5%, ringing decays) | 0.100% | 0.020% | pass | pass |
| grid_rest | 1.061% | 0.031% | MISS (listed) | MISS 1.061% |

```
coupled_damped       pass  interface voltage 0.085%, phase current 0.599%  (listed as a miss but passes, remove it from the list)
dcm_turn_on          pass  phase current 0.002%
grid_rest            MISS  phase current 1.061%, state voltage 0.031% (listed: diode conduction starts two sub-steps after a restart, ...)
1 listed misses, not counted as failures
8 passed, 0 failed
```

The diode clamp removed the one-sub-step-late opening of a discontinuous leg, which was the whole dcm_turn_on error. The rounding removed the 0.09 to 0.78 V bias of the slow nodes that coupled_damped amplified into its charger currents, and coupled_damped left the list of known misses.

grid_rest still misses on leg a. After a restart every terminal voltage is 0, so the rail test of the first two steps sees no diode voltage and conduction starts two sub-steps after the reference. Leg a carries only a 1.66 A pulse, and the late start leaves it 0.0176 A low (1.061% of its own peak; 0.02% of the 86 A peak of legs b and c). Loading an initial terminal voltage with the initial state would remove it; that is not done.
