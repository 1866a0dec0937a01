# Accuracy: dcm_leg

`tests/cases/accuracy/dcm_leg.yaml` is one buck-boost leg between a stiff 400 V link and a 300 V battery (500 uH, 20 uF, 50 mOhm). The `dcm_turn_on` case gives the upper gate a 10 us pulse every 40 us, each starting 190 ns into a sub-step from an open leg at 0 A, for 10 ms. It was run with `make accuracy` on clean exports of commits d5ba6f1 and 2557615.

| Commit | Largest error | Peak | Error / peak | Limit | Result |
|---|---|---|---|---|---|
| d5ba6f1 | 0.0478 A | 1.993 A | 2.401% | 1% | MISS |
| 2557615, with the diode clamp | 0.0000338 A | 1.993 A | 0.002% | 1% | pass |

The turn-on was exact from the start. The gate record places the first on-sample at 57 of 60, and the pre-conduction part of the step uses the open-leg terminal voltage, so the current at the end of the sub-step matched the reference to 3e-5 A. The miss came when the freewheeling current reached zero, about 3.3 us after each pulse.

```
sub-step   reference   model at d5ba6f1   error
  2317     0.07220     0.07217           -0.00003
  2318     0.00000    -0.04784           -0.04784
  2319     0.00000    -0.00785           -0.00785
  2320     0.00000     0.00000            0.00000
```

The reference opens the leg 120 ns into sub-step 2317. The model decides the mode of a step from the currents of the two steps before it, so it kept the leg conducting, its lower diode drove the current to -0.048 A, and the upper diode brought it back in the next step before the leg opened. The error was bounded by the freewheeling slope times one sub-step (300 V / 500 uH x 200 ns = 0.12 A), whatever the peak. The data formats page now clamps the current of a leg that conducts through its diode alone at zero, so the current stops where the diode blocks while the mode still changes one step later. That removed the miss.

## Initial terminal voltage

The case was run again with `make accuracy` on 44e75e1 and on 0659d9e, which loads each leg's initial terminal voltage at a restart. The leg gets T0 = 300 V, inside the 400 V link, and the error stays at 0.002% (0.0000338 A).
