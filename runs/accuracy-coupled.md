# Accuracy: coupled

The coupled plant joins the inverter (engine 0) and the charger (engine 1) through the slow network: grid source, LC filter with an RC damper, and a cable (50 uH, 20 uF) to the inverter's port. Three cases were run with `make accuracy` on a clean export of commit d5ba6f1, 20 ms each:

| Case | Plant | Stimulus |
|---|---|---|
| coupled | `tests/cases/plants/coupled.yaml` at d5ba6f1 (cable 0.02 Ohm, no damper at the cable end) | inverter PWM as in inverter_rl, charger legs at duty 0.51 and 20 kHz |
| coupled_open | the same plant | inverter PWM only, charger legs open throughout |
| coupled_damped | `tests/cases/accuracy/coupled_damped.yaml` (cable 0.5 Ohm) | as coupled |

## Figures at d5ba6f1

| Case | Signal | Error / peak | Limit | Result |
|---|---|---|---|---|
| coupled | inverter l_a, l_b, l_c | 0.258%, 0.605%, 0.267% | 1% | pass |
| coupled | charger l_1, l_2 | 3.901%, 4.263% | 1% | MISS |
| coupled | E0 at inverter_end, E4 at filter | 33.761%, 2.113% | 2% | MISS |
| coupled | V(m) at inverter_end, filter | 30.518%, 1.908% | 2% | MISS, pass |
| coupled_open | inverter l_a, l_b, l_c | 0.208%, 0.554%, 0.311% | 1% | pass |
| coupled_open | charger l_1, l_2 (zero in both) | 0%, 0% | 1% | pass |
| coupled_open | E0, E4 | 33.800%, 2.078% | 2% | MISS |
| coupled_damped | inverter l_a, l_b, l_c | 0.179%, 0.182%, 0.181% | 1% | pass |
| coupled_damped | charger l_1, l_2 | 1.670%, 1.364% | 1% | MISS |
| coupled_damped | E0, E4 | 0.126%, 0.048% | 2% | pass |

In coupled_open the charger legs stay open for the whole run in both the model and the reference (no mode event).

## Interface oscillation

In coupled and coupled_open the inverter-end node rings at about 6.2 kHz, growing by about 1.2% per slow step from the start of the run until saturation bounds it. The compiler's conductance check passed the plant (k = 0.0002 at both ports, radius 0.0224). The port inductor and the cable resonate there, and the exchange delay drives that resonance unstable. The lifted check, which runs the subnets' sub-step models through the extrapolation, the Norton averaging and the trapezoidal network for one slow step, finds it:

```
$ python3 -m hilref.interface tests/cases/accuracy/coupled_undamped.yaml
interface loop UNSTABLE: worst slow-step radius 1.012234 at 6224 Hz with engine 0 ULL, engine 1 LL (lifted loop over 243 joint topologies)
$ python3 -m hilref.interface tests/cases/accuracy/coupled_damped.yaml
interface loop stable: worst slow-step radius 1.000000 at 0 Hz with engine 0 OUO, engine 1 OO (lifted loop over 243 joint topologies)
```

The port conductance does not cure it (radius 1.011 to 1.014 for G_p from 0.01 S to 5 S). A cable resistance of 0.5 Ohm does, and so does the RC damper at the cable end that the plant is being given. The undamped plant stays in `tests/cases/accuracy/coupled_undamped.yaml` as the lifted check's refusal case. The compiler does not yet call the lifted check.

## Slow-network bias

coupled_damped is stable but its charger currents miss. The model's slow node voltages sit below the reference on average:

| Node | Mean error, model at d5ba6f1 | Branch voltage rounded | All three operands rounded |
|---|---|---|---|
| inverter_end | -0.275 V | -0.231 V | +0.021 V |
| filter | -0.126 V | -0.087 V | -0.003 V |
| grid | -0.118 V | -0.092 V | -0.021 V |
| damping | -0.778 V | -0.435 V | -0.110 V |

The floors in the branch voltage operand (`ov_k`), the injection operand (`J_c >>> 14`, 0.25 A per LSB) and the port operand (`Q_p >>> 14`) each bias their operand by half an LSB. Through the capacitor companions a constant bias becomes a steady current through the network. The charger at duty 0.51 with 0.06 Ohm in its battery loop turns 0.08 V of link error into 0.34 A per leg, which is the whole miss. The remaining offsets match a DC solve of the quantized tables with exact operands (+0.018 V at inverter_end, -0.027 V at grid, -0.21 V at damping), so they come from the 18-bit G^-1 entries.

The data formats page now rounds the three operands. The figures of a local model build with that change, not committed, are:

| coupled_damped | Model at d5ba6f1 | Local build, operands rounded |
|---|---|---|
| charger l_1, l_2 | 1.670%, 1.364% | 0.599%, 0.587% |
| inverter l_a, l_b, l_c | 0.179%, 0.182%, 0.181% | 0.036%, 0.038%, 0.054% |
| E0, E4 | 0.126%, 0.048% | 0.085%, 0.020% |

## After the cable damper and the retuned charger

The plant owner then gave the cable end an RC damper (1.5 Ohm, 100 uF) and retuned the charger to a 300 V battery behind 0.5 Ohm at duty 0.42, and the compiler now runs the lifted check on its own quantized port models (three distinct models per engine after merging). It refuses the undamped plant with the same figure as the reference circuit:

```
$ python3 -m plantc compile tests/cases/accuracy/coupled_undamped.yaml -o ...
interface: interface loop UNSTABLE: worst slow-step radius 1.012195 at 6226 Hz with engine 0 matrix 0 duties 100, engine 1 matrix 0 duties 00 (lifted loop over 9 joint topologies)
```

The coupled cases moved to duty 0.42 with the plant. Full run on a clean export of commit 2557615:

| Case | Signal | Error / peak | Limit | Result |
|---|---|---|---|---|
| coupled | inverter l_a, l_b, l_c | 0.114%, 0.151%, 0.103% | 1% | pass |
| coupled | charger l_1, l_2 | 0.360%, 0.366% | 1% | pass |
| coupled | E0, E4 | 0.079%, 0.063% | 2% | pass |
| coupled | V(m) at inverter_end, filter | 0.072%, 0.062% | 2% | pass |
| coupled_open | inverter l_a, l_b, l_c | 0.112%, 0.153%, 0.104% | 1% | pass |
| coupled_open | E0, E4 | 0.080%, 0.067% | 2% | pass |
| coupled_damped | charger l_1, l_2 | 1.670%, 1.364% | 1% | MISS |
| coupled_damped | E0, E4 | 0.126%, 0.048% | 2% | pass |

coupled_damped keeps the original 400 V battery behind 0.05 Ohm at duty 0.51, so it still shows the slow-network bias. It stays as a listed miss until the model rounds the three operands, and must then be run again.

## Initial terminal voltage

The three cases were run again with `make accuracy` on 44e75e1 and on 0659d9e, which loads each leg's initial terminal voltage at a restart. Every T0 of both engines lies inside its link, and every figure is the same in both runs: coupled 0.118% and 0.046%, coupled_open 0.036% and 0.055%, coupled_damped 0.599% and 0.085% (worst phase current and worst interface voltage).
