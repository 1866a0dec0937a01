# Accuracy: buck_boost

The interleaved buck-boost plant (`tests/cases/plants/buck_boost.yaml`) was run with `make accuracy` on clean exports of two commits. The `buck_boost` case switches both legs at 20 kHz with 300 ns dead time and the carriers 180 degrees apart, for 20 ms.

Between the two runs the plant was retuned from a 400 V battery behind 0.05 Ohm to a 300 V battery behind 0.5 Ohm, and the case followed it from duty 0.51 to the plant's duty of 0.42.

| Commit | Battery | Duty | l_1 error / peak | l_2 error / peak | Limit | Result |
|---|---|---|---|---|---|---|
| d5ba6f1 | 400 V, 0.05 Ohm | 0.51 | 0.017% (0.0050 A of 28.69 A) | 0.018% (0.0052 A of 28.63 A) | 1% | pass |
| 2557615 | 300 V, 0.5 Ohm | 0.42 | 0.012% (0.0048 A of 39.80 A) | 0.030% (0.0116 A of 38.91 A) | 1% | pass |

Every gate edge of this stimulus falls on a 3.33 ns sample, so the run does not exercise the placement error of unaligned edges. The inverter cases do. The plant has no interface ports.

## Initial terminal voltage

The case was run again with `make accuracy` on 44e75e1 and on 0659d9e, which loads each leg's initial terminal voltage at a restart. Both legs get T0 = 300 V (the battery), inside the 800 V link, and the figures stay at 0.012% and 0.030%.
