# Continuous integration on a clean clone

`bash .ci/run` ran on a fresh clone of commit f629b87 with an empty HOME, `CI=true`, no standard input and the machine's PATH, the way CI runs it. It passed every stage in 20 minutes 14 seconds (wall clock), while four place-and-route runs shared the machine.

```
check: every stage passed: model-test model-mutants lint mutants compiler-test plants docs-check engine-test synth pack gate-test link-test protocol-cases pins-check pins-pnr reference-test accuracy-smoke tb-test
18 passed, 0 failed
ci: make check passed (1214 s)
```

Excerpts of the stages:

```
pins-cases: every bad plan must fail on its own check
21 passed, 0 failed
pins-check: real plan
15 passed, 0 failed
mutate: m01 caught by pins-check in 0 s
mutate: m02 caught by tb-test in 112 s
mutate: m03 caught by pins-check in 1 s
synth: LUT equivalent   71621 of  83640 ( 85.6%)
pack: TRELLIS_COMB     74583/  83640  89%
```

The pin check passes its 15 checks on the real plan, and each of the 21 bad plans fails on the check it names. All three rows of the planted-fault table are caught: the two in the constraints by the pin check, the one in the engine RTL by the top-level testbench. The top-level testbench passes with one scenario, resets, failing as listed in `tb/top/known_failures.txt`.

An earlier clean-clone run, on a commit before the engine guide's tables were fixed, failed only the document check on a malformed table in that guide. It took 22 minutes 46 seconds. The pip fallback for a Debian system Python was added after a run with the system Python on PATH refused plain pip installs. That fallback was not itself run through `.ci/run`.

## Run on commit 5da3901

`bash .ci/run` ran the same way on a fresh clone of commit 5da3901 (fixed state rows, held-write refusal, latency sweep, deglitch rule, JTAG bridge and supervisor fixes, routed hold check), while three place-and-route runs and a four-state run shared the machine. It passed all 19 stages in 18 minutes 20 seconds. The new stage `hold-routed-test` routes a register pair, passes it with the Trellis figures and refuses it with a project-written table whose hold time exceeds the route.

```
check: every stage passed: model-test model-mutants lint mutants compiler-test plants docs-check engine-test synth pack hold-routed-test gate-test link-test protocol-cases pins-check pins-pnr reference-test accuracy-smoke tb-test
19 passed, 0 failed
ci: make check passed (1100 s)
synth: LUT equivalent   60514 of  83640 ( 72.4%)
pack: TRELLIS_COMB     63486/  83640  75%
mutate: m02 caught by tb-test in 63 s
```

A run on commit b553a8d before it failed one stage, `model-mutants`: the planted stamp fault no longer matched a line of the reworked gate capture model ("MISSED the expression no longer matches model/src/gate.cpp"). The row now plants the same fault in the edge list. The commits after 5da3901 change run records and the README, except 14c6b14, which decodes three repeated conditions once in the sub-step timer, the sequencer and the JTAG bridge. On 14c6b14 `make lint`, `gate-test`, `tb-test` (153 passed), `mutants`, `synth` (60,519 LUTs counting carry cells), `pack`, `docs-check` and the four-state run (7 of 7) passed; the whole of `.ci/run` was not run again.

## Runs on the complete image

The first clean-clone run of the complete image, on commit 0ee3656, failed one stage of 30 after 41 minutes: `hosttb-selftest` compiles the host scenarios against the bench header, which now includes the SDRAM model's header, and its compile line lacked that folder. The worktrees where the stage had passed still held the header from an earlier build path. The fix added `-Itb/sdram` to the compile line (commit 05f25ee). Every other stage passed in that run.

`bash .ci/run` then ran the same way on a fresh clone of commit 05f25ee, with an empty HOME, while four place-and-route runs and a full-depth SDRAM simulation shared the machine. It passed all 30 stages in 32 minutes 51 seconds, over the twenty minutes that CI aims at: the whole-image synthesis alone takes about ten minutes, and the stages run one after another.

```
check: every stage passed: model-test model-mutants budget-test budget lint mutants compiler-test plants docs-check engine-test eth-test synth pack hold-routed-test gate-test host-test host-fourstate hosttb-selftest hosttb-loop link-test snapshot-test protocol-cases pins-check pins-pnr reference-test accuracy-smoke scope-test sdram-test slow-test tb-test
30 passed, 0 failed
ci: make check passed (1971 s)
synth: LUT equivalent   68095 of  83640 ( 81.4%)
pack: TRELLIS_COMB     73370/  83640  87%
budget: MISS (listed) packed TRELLIS_COMB 73370 of 83640 (87.72%) is over the ceiling of 62730 (75%) by 10640
0 scenarios fail as listed in tb/top/known_failures.txt (0 checks), 0 fail otherwise
mutate: m02 caught by tb-test in 78 s
```

The budget stage passes only because the image's miss of the 75% ceiling is listed at exactly this figure; a larger image fails it. The later commits on main change only documents and run records.

## Stages side by side

`.ci/run` now calls `make -k -j"$(nproc)" --output-sync=target check`, so the stages run side by side and each stage's output stays together in the log. A first trial with eight jobs, `make` called directly on a clean clone of 44e75e1 at lower priority while seven unit builds shared the machine, passed all 30 stages in 749 s.

`bash .ci/run` then ran on a fresh clone of commit 7b6c5e8 (the engines, slow unit, link, registers, scope and host port cut to fit the ceiling, every top-level scenario on the pins) with an empty HOME and no standard input, while four place-and-route runs and three unit builds shared the machine. It passed all 31 stages in 10 minutes 49 seconds with 15 jobs.

```
ci: make check with 15 jobs (2 s)
mutate: m01 caught by pins-check in 1 s
mutate: m02 caught by tb-test in 75 s
mutate: m03 caught by pins-check in 0 s
synth: LUT equivalent   55848 of  83640 ( 66.8%)
pack: TRELLIS_COMB     59851/  83640  71%
budget: PASS packed TRELLIS_COMB 59851 of 83640 (71.56%), ceiling 62730 (75%), 2879 to spare
check: every stage passed: model-test model-mutants budget-test budget lint mutants compiler-test plants docs-check engine-test eth-test synth pack hold-routed-test gate-test host-test host-fourstate hosttb-selftest hosttb-loop link-test snapshot-test protocol-cases pins-check pins-pnr reference-test accuracy-smoke scope-test sdram-test slow-test tb-test tb-direct
31 passed, 0 failed
ci: make check passed (649 s)
```

The whole-image synthesis is now the longest stage, and the stages that wait for it (pack, budget) set the run's length.

`bash .ci/run` ran the same way on a fresh clone of commit bb9708b (the second cuts of the host port and the scope, the flip-flop tile bound in the budget stage, the netlist flow's own checks) while a netlist build shared the machine. It passed all 33 stages in 10 minutes 21 seconds.

```
pack: TRELLIS_COMB     58772/  83640  70%
budget: PASS packed TRELLIS_COMB 58772 of 83640 (70.27%), ceiling 62730 (75%), 3958 to spare
ff_tiles: MISS (listed) 7948 tiles is over the ceiling of 6273 (60%); listed at 7948
check: every stage passed: model-test model-mutants budget-test budget lint mutants compiler-test plants docs-check engine-test eth-test synth pack hold-routed-test gate-test host-test host-fourstate hosttb-selftest hosttb-loop link-test snapshot-test protocol-cases netlist-pins-check netlist-dp16kd pins-check pins-pnr reference-test accuracy-smoke scope-test sdram-test slow-test tb-test tb-direct
33 passed, 0 failed
ci: make check passed (621 s)
```

## Run on commit 13385d2

`bash .ci/run` ran the same way on a fresh clone of commit 13385d2 (the reset, pause, halt, register bus, watchdog, Ethernet and document mends, the release place-and-route verdicts) on a new machine, while a netlist build shared it. Python's packages were already installed, so the install step did nothing. It passed all 36 stages in 5 minutes 49 seconds. The three new stages are `flow-report-test`, `registers-test` and `host-screen-test`.

```
pack: TRELLIS_COMB     59333/  83640  70%
budget: PASS packed TRELLIS_COMB 59333 of 83640 (70.94%), ceiling 62730 (75%), 3397 to spare
ff_tiles: MISS (listed) 7949 tiles is over the ceiling of 6273 (60%); listed at 7949
mutate: m02 caught by tb-test in 44 s
36 passed, 0 failed
ci: make check passed (349 s)
```

The same run on a fresh clone of a4aeb03 (records, README and the planted-fault runner's source list since 13385d2) passed all 36 stages in 5 minutes 24 seconds.

```
36 passed, 0 failed
ci: make check passed (324 s)
```

A clean clone of 2d8d953, the merge of the held-stream, source-copy and area mends, failed in `slow-test`: the slow unit's `pauses` scenario now also stops the full-size plant, whose image only `tb-full` had built in the working build folders.

```
  FAIL /var/cache/dovetail-hil/ci-clone/build/plants/full_size.load: cannot open
pauses: FAILED
```

`slow-test` now builds that image first (0f85fe9), which adds its 77-second compile to the stage. A clean clone of 0f85fe9 passed all 36 stages in 5 minutes 47 seconds, with the same budget figures as the working build (slow unit 6,564, MAC and host port 4,421, registers and supervision 1,346, 58,607 packed cells, 7,869 tiles).

```
36 passed, 0 failed
ci: make check passed (347 s)
```

A clean clone of 2c7db56, which adds the MAC's registered header decode and the listing margin of the budget stage, passed all 36 stages in 5 minutes 41 seconds.

```
36 passed, 0 failed
ci: make check passed (341 s)
```

A clean clone of 75f3729, whose synthesis stage also refuses conflicting-driver warnings, passed all 36 stages in 4 minutes 41 seconds.

```
36 passed, 0 failed
ci: make check passed (281 s)
```

A clean clone of 209328c, which adds the seventh-leg scenarios, planted-fault row m04 and the plant path of the rows' builds, passed all 36 stages in 11 minutes 44 seconds. The RTL rows of `make mutants` now run `tb-test` on their fault instead of stopping on a missing plant image.

```
mutate: m02 caught by tb-test in 210 s
mutate: m04 caught by tb-test in 237 s
36 passed, 0 failed
ci: make check passed (704 s)
```

A clean clone of db5abb0, whose top-level testbench ends its plant runs through one function, passed all 36 stages in 12 minutes 27 seconds while `make tb-bad-legs` ran beside it in the working build (7 of 7 rows caught).

```
mutate: m02 caught by tb-test in 234 s
mutate: m04 caught by tb-test in 233 s
36 passed, 0 failed
ci: make check passed (747 s)
```
