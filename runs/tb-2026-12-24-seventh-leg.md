# Leg 6 of every engine at the pins

The runs below were made on branch test-seventh-leg from commit b3d1201, with Verilator 5.046, while other runs shared the machine. The RTL, the model and the compiler are those of b3d1201.

## Cause and fix

The gate pins of leg 6 were not seen by any top-level scenario. No test plant had a seventh leg and no scenario switched pins 48 to 51, so a wrong pin map for leg 6 changed nothing that the testbench compared. With the bridge condition of `dovetail_top` changed to `if (leg <= 6)`, leg 6 of engine e takes pins 12e + 12 and 12e + 13, and the short runs of every scenario of b3d1201 still pass (table below).

The plant `seven_legs` puts seven legs on one link on engines 0 and 1 (a machine bridge and two H-bridge loads, 20 matrices each), and its stimulus switches all 52 pins, pins 48 to 51 at carriers and duties of their own. Scenario `seventh_leg` runs it from the RGMII pins with the leg 6 duty counts and the levels of pins 48 to 51 on link channels. Scenario `seventh_leg_ungated` writes the compiled blocks of engines 0 and 1 to engines 2 and 3 as well. The compiler refuses seven legs on engines 2 and 3, but their descriptors and the model take them, and leg 6 of those engines has no pins, so with this plant it must never conduct. `make tb-bad-legs` plants seven one-line faults of the pin map from `tests/cases/legs/bad_designs.txt`, each in its own copy of `rtl/` and `tb/`.

```
leg6_on_bridge_pins: caught: FAIL at 2015.717 us: engine 0 state 5 after step 6: design -245917, model 0
leg6_on_bridge_pins_copies: caught: FAIL leg 6 of engines 2 and 3 never conducted (4185 nonzero duty and current words)
reserved_upper_swapped: caught: FAIL at 2020.317 us: engine 0 state 5 after step 29: design 0, model -592435
reserved_lower_swapped: caught: FAIL at 2019.717 us: engine 0 state 5 after step 26: design 0, model -178848
engine1_leg6_unconnected: caught: FAIL leg 6 of engine 1 shows a duty count in 0 words
upper_engines_on_reserved_pins: caught: FAIL leg 6 of engines 2 and 3 never conducted (3726 nonzero duty and current words)
upper_engines_on_leg0_pin: caught: FAIL leg 6 of engines 2 and 3 never conducted (2420 nonzero duty and current words)
```

## Results

| Run | Committed RTL | `if (leg <= 6)` planted |
|---|---|---|
| Short runs of the other scenarios (those of b3d1201) | 676 passed, 0 failed | 676 passed, 0 failed |
| `seventh_leg` | 17 passed, 0 failed, 8.0 s | 16 passed, 9,846 failed, first `engine 0 state 5 after step 6: design -245917, model 0` |
| `seventh_leg_ungated` | 18 passed, 0 failed, 14.4 s | 16 passed, 20,372 failed, first `engine 0 state 5 after step 6: design -245917, model 0` |
| `make -j4 tb-test` | 711 passed, 0 failed in 3 min 6 s | not run |
| `Vtb_harness --full seventh_leg seventh_leg_ungated` (20,000 sub-steps with the inhibit) | 35 passed, 0 failed in 49 s | not run |
| `make tb-bad-legs` | 7 passed, 0 failed in 8 min 8 s | |
| `make -j4 plants compiler-test lint` | 85 passed, 0 failed, lint passed | |

The lines above give the failure that each row of `make tb-bad-legs` matched. The first failure of every run is a state of engine 0, 1 or 2 against the model (leg 5, whose current needs leg 6 to conduct). The three rows that gate leg 6 of engines 2 and 3 also fail the direct check that legs 5 and 6 of those engines keep zero current and zero duty, which does not depend on the model.

The other direct checks were seen to fail on a stimulus without the events of pins 24 to 51, run as `seventh_leg_ungated` on the committed RTL (11 passed, 7 failed). Leg 6 of engines 0 and 1 then shows no duty count, pins 48 to 51 are never high, and leg 0 of engines 2 and 3 is never gated.

## Not run

`make tb-full` as a whole, `make tb-coverage` and `make check` as a whole were not run. The long forms of the two new scenarios ran on their own. The scope probes were not put on the leg 6 duty counts or on pins 48 to 51, so leg 6 reaches the ports through the link channels and the state registers only. A planted fault in the model alone, or the same fault in the model and the RTL, was not tried. The state comparison against the model would not see it, and only the direct checks of `seventh_leg_ungated` would catch a leg 6 on engine 2 or 3 that is gated in both.

## On main

`make tb-bad-legs` on db5abb0 (the same RTL, the scenarios ending through the testbench's shared `finish_run`) caught 7 of 7 rows again. In CI the planted-fault row m04 plants the same line and `tb-test` fails on it (record Planted-fault rows of the RTL judged on their own fault).
