# Accuracy: inverter_rl

The two-level inverter plant (`tests/cases/plants/inverter_rl.yaml`) was run through the compiler, `hilmodel` and the reference with `make accuracy` on clean exports of commits d5ba6f1 and 2557615, which gave the same figures. Two cases use it. `inverter` drives the three legs with sine-triangle PWM (10 kHz, index 0.8, 500 ns dead time) in phase with the 250 V back-EMF for 20 ms. `inverter_inhibit` is the same stimulus with every gate held off from 8 ms to 11 ms.

In the inhibit window the freewheeling diodes carry the currents to zero and every leg opens. The reference opens leg c at 8.219 ms and legs a and b at 8.634 ms, and the model opens them at sub-steps 41097 and 43174 (8.2194 ms and 8.6348 ms). At 11 ms the gates return and every leg conducts again.

| Case | Signal | Largest error | Peak | Error / peak | Limit | Result |
|---|---|---|---|---|---|---|
| inverter | l_a | 0.0356 A | 165.0 A | 0.022% | 1% | pass |
| inverter | l_b | 0.0406 A | 124.7 A | 0.033% | 1% | pass |
| inverter | l_c | 0.0333 A | 144.7 A | 0.023% | 1% | pass |
| inverter_inhibit | l_a | 0.0538 A | 160.9 A | 0.033% | 1% | pass |
| inverter_inhibit | l_b | 0.0345 A | 124.7 A | 0.028% | 1% | pass |
| inverter_inhibit | l_c | 0.0578 A | 125.6 A | 0.046% | 1% | pass |

The plant has no interface ports, so no interface voltage was compared. The link capacitor voltage was not held to a limit. Its mean error was +0.007 V at 799 V.

## Initial terminal voltage

Both cases were run again with `make accuracy` on clean exports of 44e75e1 and on 0659d9e, which loads each leg's initial terminal voltage at a restart. T0 is 400 V, 183.5 V and 616.5 V for legs a, b and c, inside the 800 V link, so no leg changes mode and every figure above is unchanged (inverter 0.022%, 0.033%, 0.023%, inverter_inhibit 0.033%, 0.025%, 0.046%).
