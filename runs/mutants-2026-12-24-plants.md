# Planted-fault rows of the RTL judged on their own fault

The rows ran with `make mutants` in the working build on 0d25a3c plus the m04 row, then on the commit that moves the plant path, with Verilator 5.046 and the other stages of `make check` sharing the machine.

## Cause and fix

Row m04 plants `if (leg <= 6) begin : bridge` in the top level's pin map, which `seventh_leg` and `seventh_leg_ungated` must catch. Its first run counted it caught in 51 s, although the log showed that `tb-test` had stopped every scenario on a missing plant image. `scripts/mutate.py` builds each row in a folder of its own and points `PLANT_DIR` at the shared build, but the top-level testbench targets read their plants from `$(BUILD)/plants`, the row's own empty folder. Every scenario failed before its first step, so any RTL row was caught whatever its fault. The make files of 36b33e1, which gave the rows a shared build, already read the plants that way, so the RTL rows of the CI records since then (m02 in 44 to 112 s) were caught the same way.

Every top-level testbench target now takes its plants from `$(PLANT_DIR)`, which is `$(BUILD)/plants` unless it is set. `mutate.py` counts a row whose checks fail on a missing file, make target or command as not judged, which fails the stage like a missed row.

```
mutate: m02 NOT JUDGED, its checks could not run: FAIL start stopped: .../mutants/m02/build/plants/inverter_rl.load: cannot open
mutate: m04 NOT JUDGED, its checks could not run: FAIL start stopped: .../mutants/m04/build/plants/inverter_rl.load: cannot open
mutate: 2 caught, 2 missed
```

After the fix:

```
mutate: m02 caught by tb-test in 220 s
mutate:   new failure: engine 0 state 0 after step 0: design 2147483647, model 0
mutate: m04 caught by tb-test in 207 s
mutate:   new failure: engine 0 state 5 after step 6: design -245917, model 0
mutate:   FAIL leg 6 of engines 2 and 3 never conducted (4185 nonzero duty and current words)
mutate: 4 caught, 0 missed
```

| Row | Before | After |
|---|---|---|
| m01 (gate pin 51 at 2.5 V) | caught by `pins-check` | caught by `pins-check` |
| m02 (row shift clear inverted) | caught on a missing plant image | caught, engine 0 state 0 after step 0 |
| m03 (pin site moved) | caught by `pins-check` | caught by `pins-check` |
| m04 (leg 6 on the next engine's bridge pins) | caught on a missing plant image | caught, engine 0 state 5 after step 6 |

## Not checked

Each RTL row now runs the whole of `tb-test` on its own build (about 3.5 minutes each, one row after another), which lengthens the `mutants` stage of CI. The constraint rows were not affected. The other planted-fault tables (`tb/top/bad_designs.py`) build their copies in folders of their own but read the plant images of the build that runs them, which holds them, so they were not affected and were not rerun for this change.
