# Netlist smoke test on the current top-level harness

The runs below were made on a branch from commit 0552bf6 onwards, with yosys 0.69, Verilator 5.046 and g++ 12, while other synthesis and simulation runs shared the machine. The netlist was built with `make netlist-smoke NETLIST_JOBS=4`, which uses at most four cores.

## Harness and probes

The top-level harness now reaches the registers through the RGMII pins, follows the register bus behind the host port's arbiter (`probe_bus_*`), ties the testbench register port off unless `TB_DIRECT_REGISTERS` is defined, and reads the engine states, the SDRAM output enable, the slow solver's late flag and the latency trace points by hierarchy. The netlist harness was rewritten with exactly its ports, so the same C++ bench links against both.

`flow/netlist/probes.ys` used to name `engine_state`, which no longer exists, so `make netlist-synth` stopped at once ("ERROR: Object `engine_state' not found!"). It now runs `proc` and `flatten` and exposes every net that the harness reads, 46 ports in all. The engine states (`engine_[e].core.state`) are exposed before synthesis, so all 2,048 state bits are kept as ports rather than replaced by a pin-level observation. The only probe that cannot be exposed is `link.set_word[0]`, a one-word memory that nothing in the image reads. The harness rebuilds it on solve_clk from the scaler result (`link.result_valid`, `result_index`, `result_word`), and a small yosys case confirmed that element 0 of an unpacked port is the upper half of the flattened wire. Only the latency scenarios read that probe.

## Faults found on the way

Four things stood between the old fragment and a run.

The netlist was read without the release options. `mk/flow.mk` reads the RTL with `--blackboxed-module CCU2C -DENGINE_CARRY_CELLS`, so that the engines' row adders are hand-built carry chains, and the netlist build did not, so it would have simulated inferred adders that the release netlist does not carry. The netlist build now uses `$(SYNTH_DEFINES)`.

The inverted-pin filter stopped the first synthesis. Synthesis now writes 306 `TRELLIS_FF` with `CEMUX("INV")`, which the installed flip-flop model inverts itself. The filter (`flow/netlist/inverted_pins.awk`) now refuses an inverted pin only on other cells, and `make netlist-pins-check` shows it passing an inverted flip-flop enable and refusing an inverted multiplier enable.

The `DP16KD` model stopped the first simulation at time 0:

```
[0] %Fatal: DP16KD.v:101: Assertion failed in TOP.tb_harness.dut.slow.solver.sine_rom.0.0: DP16KD model: only synchronous output reset
```

The netlist holds 178 `DP16KD`, not the 128 of the last record. The 50 new ones are inferred from memories of the scope, the host port, the Ethernet core, the slow solver, the scaler and the state snapshot, in three settings that the model did not cover: 18 of 18 bits and 8 of 9 bits read-before-write, and 24 simple dual ports of 36 bits. Forty-five of them use `RESETMODE("ASYNC")`, with the reset pins tied low. The model now covers them, with the address and `INITVAL` layout of the yosys mapping. `make netlist-dp16kd` maps three small memories of those kinds, compares the model with their RTL for 40,000 cycles after reading every initial word, and refuses a model that reads the wrong 9-bit half:

```
netlist-dp16kd: 40000 cycles compared, 0 mismatched
FAIL cycle 0: q9 005/02a r9 1e0/1bb q18 0000b/0000b q36 00000c801/00000c801
netlist-dp16kd: swapped halves refused as expected
```

The planted fault needed a second build of the same size. The unsigned multiplier is now a run-time switch of the `MULT18X18D` model, so `make netlist-smoke-bad` runs on the smoke build. A first version read a plusarg (`+unsigned_multipliers`) and stopped every run of the second build at time 0, good and planted alike:

```
%Error: unknown:0: %Error: Verilog called $test$plusargs or $value$plusargs without testbench C first calling Verilated::commandArgs(argc,argv).
```

The bench creates its own `VerilatedContext` for every scenario and passes it no command line, so no plusarg can reach the design. The model now reads `NETLIST_UNSIGNED_MULTIPLIERS` from the environment through a DPI function (`tb/netlist/fault_switch.cpp`), which was checked on a single multiplier in a fresh context (product of -1 and 2 read as 0xFFFFFFFFE, and as 0x00007FFFE with the switch). The target also counts the fault as caught only when the scenario reaches its summary line with failed checks. A stand-in bench that stops before that line (`tests/cases/netlist/stopped_bench.sh`) fails it ("FAIL the run ended without a failed check of start").

## Synthesis

`make netlist-synth` took 9 min 28 s and the release `make synth` of the same commit 9 min 33 s, one core each.

| Cell | Release netlist | Testbench view |
|---|---|---|
| LUT4 | 40,112 | 39,998 |
| CCU2C | 7,658 | 7,652 |
| TRELLIS_FF | 61,593 | 61,352 |
| TRELLIS_DPR16X4 | 794 | 798 |
| DP16KD | 178 | 178 |
| MULT18X18D | 146 | 146 |
| IDDRX1F, ODDRX1F | 97, 78 | 97, 78 |
| `$_TBUF_` | 51 | 51 |
| EHXPLLL, OSCG, JTAGG | 2, 1, 1 | none |
| All cells | 110,713 | 110,352 |

## Builds and runs

Verilator turns the 59 MB netlist into 217 to 228 MB of C++ in about 200 files with a 20 MB root header. With four jobs it groups the files into four fast and four slow units of 20 to 34 MB, compiled at `-O0`. The first build reported:

```
- Verilator: Built from 222.608 MB sources in 206 modules, into 227.536 MB in 194 C++ files needing 0.036 MB
- Verilator: Walltime 2153.072 s (elab=32.655, cvt=414.883, bld=1673.422); cpu 489.408 s on 4 threads; allocated 5056.691 MB
netlist-build: 2155.28 s elapsed, 4860576 kB
```

The units took 4 to 14 minutes each, except fast unit 0 (29 MB, 21 files), which took 17 min 51 s in the first build and 18 min 49 s in the second. It sets the length of every build, and when make starts it after the slow units the build takes about 36 minutes.

| Build | Started | Verilation | C++ | Result |
|---|---|---|---|---|
| 1, old `DP16KD` model | 01:58:46 | 8 min 0 s | 27 min 56 s | `start` stopped at time 0 by the `DP16KD` model |
| 2, new `DP16KD`, plusarg switch | 02:41:37 | 7 min 53 s | 24 min 59 s | `start` stopped at time 0 by the plusarg |
| 3, DPI switch | 03:15:23 | 7 min 47 s | stopped after 4 min 32 s | not reached |

The third build started at 03:15, and with unit 0 still to come after the four slow units it could not end before about 03:50. It was stopped at 03:30, before the 03:45 limit, to free the cores. The smoke test has therefore not run past time 0 on any build, and `make netlist-smoke-bad` has not been run on the netlist, so the scenario has not yet been seen to fail with unsigned multipliers.

| | Last record | This record |
|---|---|---|
| Generated C++ | 210 MB | 217 to 228 MB |
| Model code | `-O2`, two jobs | `-O0`, four jobs |
| Whole build | stopped at 42 min, one of four units done | 33 to 36 min |
| `start` on the netlist | not run | stopped at time 0 twice, third build not finished |

The next run is `make netlist-smoke NETLIST_JOBS=4` followed by `make netlist-smoke-bad`, which reuses the same build. Nothing is known yet about the run time of the scenario on the netlist.

## Not checked

The smoke test and its planted fault are still to be run. Only `start` is set up for the netlist. The netlist is written before placement, so it carries no routing delays. The `DP16KD` and `MULT18X18D` models have not been compared with a vendor model, and the `DP16KD` test does not drive the read reset, the 18-bit byte enables or the output register.

## First run to the end

`make netlist-smoke NETLIST_JOBS=4` then ran on main at commit 1be2c41, whose RTL synthesizes as that of 7b6c5e8 (the image inside the ceiling), while a clean-clone CI run and other builds shared the machine. The netlist has 38,105 LUT4, 7,564 CCU2C, 59,037 TRELLIS_FF, 184 DP16KD and 146 MULT18X18D. Verilating took 457 s and the whole build 2,502 s (41 min 42 s) with four jobs, and the `start` scenario passed on the netlist:

```
  9776 words loaded in 646.9 us
  PASS stopped after step 25, model after step 25 (model register 25)
  PASS state registers equal the model (0 differ)
  4059 records, 34 steps, 16448 frames, 10260 words compared (396 not compared: before the first checked step)
  start: 8 passed, 0 failed, 824.2 us simulated in 87.4 s
```

The same binary with the multipliers' sign inputs ignored (`NETLIST_UNSIGNED_MULTIPLIERS=1`, the command of `make netlist-smoke-bad` run by hand, because the make target would first have rebuilt the netlist from the later RTL) fails the scenario at the first compared step:

```
  FAIL at 694.517 us: engine 0 state 4 after step 0: design 1048831997, model 1048575997
  start: 7 passed, 1313 failed, 824.2 us simulated in 94.3 s
netlist-smoke-bad: 94.37 s elapsed
```

The RTL of the later commits (the second cuts of the host port and the scope, from 50e245a) was not run as a netlist.
