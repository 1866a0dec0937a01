# Accuracy: battery_ring

`tests/cases/accuracy/battery_ring.yaml` is a single battery leg (L = 50 uH with 10 mOhm, C = 10 uF starting at 300 V) on a stiff 400 V link. The `battery_ring` case turns the upper gate on at 0 s and holds it for 20 ms, so the LC rings at 7.1 kHz with a 10 ms time constant. It was run with `make accuracy` on clean exports of commits d5ba6f1 and 2557615, which gave the same figures.

| Signal | Figure | Reference | Limit | Result |
|---|---|---|---|---|
| l_1, largest error / peak | 0.100% (0.0444 A of 44.57 A) | | 1% | pass |
| c_battery, largest error / peak | 0.020% (0.102 V of 499.3 V) | | 2% | pass |
| l_1, amplitude in the last 2 ms over the first 2 ms | 0.1648 | 0.1656 | below 0.9999 | pass |

The ringing decays in the model as in the reference, slightly faster. The compiler reported a largest switched-step radius of exactly 1.000000000000 for this plant, and the run shows no growth over 100,000 sub-steps.

## Initial terminal voltage

The case was run again with `make accuracy` on 44e75e1 and on 0659d9e, which loads each leg's initial terminal voltage at a restart. The leg gets T0 = 300 V and conducts from step 0 on its gate, so only the held T value changes, and every figure above is the same in both runs.
