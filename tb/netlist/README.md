# Netlist smoke test

The smoke test runs one scenario of the top-level testbench on the synthesized netlist instead of the RTL, with the same C++ bench, the same bit-exact model and the same checks of link words, records, states and steps. You run it with `make netlist-smoke` (scenario `start`) or pick another scenario with `NETLIST_SCENARIO=inverter`. It is a release check and runs outside CI because the netlist takes long to build.

## Netlist

The bench drives the clocks and the lock inputs through the `DOVETAIL_TB` ports, reaches the registers through the RGMII pins and reads a few internal nets, so the netlist is synthesized from the `DOVETAIL_TB` view. It is read with the release options of `mk/flow.mk` (`SYNTH_DEFINES`), so the engines' row adders are the hand-built `CCU2C` chains of the release netlist. `make netlist-synth` runs, in `build/netlist/`:

```
read_slang -DDOVETAIL_TB --allow-lib-module-redef $(SYNTH_DEFINES) -v cells_bb.v -v cells_sim.v <rtl/sources.f> --top dovetail_top
script flow/netlist/probes.ys
script flow/synth.ys
write_verilog -noattr netlist.v
```

`probes.ys` flattens the design and turns each net that the RTL harness reads inside it into an output port named `probe_*`, so synthesis keeps it and `tb/netlist/tb_harness.sv` connects it without a hierarchical reference. `flow/synth.ys` is the release script, unchanged. It flattens the design as well, so flattening earlier only makes the inner nets reachable by name. The netlist harness has exactly the ports of `tb/top/tb_harness.sv`, so the same C++ bench builds on both, and it ties the testbench register port off unless `TB_DIRECT_REGISTERS` is defined, as the RTL harness does.

| RTL harness reads | Netlist port |
|---|---|
| `substep_tick`, `substep_phase`, `step_*`, `gate_*`, `safe_active`, `swap_pending`, the domain resets, `state_valid` | same name with `probe_` |
| `engine_[e].core.state` | `probe_state_0` to `probe_state_3` |
| `engine_[e].step_done`, `engine_[e].tick_error` | `probe_step_done_e`, `probe_tick_error_e` |
| `bus_*`, `host_alive`, `host_timeout` | `probe_bus_*`, `probe_host_alive`, `probe_host_timeout` |
| `link_disable`, `slow_late`, `sdram.pins.dq_enable` | `probe_link_disable`, `probe_slow_late`, `probe_dq_enable` |
| `gates.capture.record_valid`, `gates.capture.record_pins`, `gates.deglitch_gate` | `probe_record_close`, `probe_record_pins`, `probe_deglitch_gate` |
| `link.set_done`, `link.set_cdc.acknowledge`, `link.set_cdc.live_word`, `link.tx.builder.position` | `probe_set_done`, `probe_set_taken`, `probe_live_word`, `probe_frame_position` |
| `link.set_word[0]` | rebuilt in the harness from `probe_result_valid`, `probe_result_index` and `probe_result_word` |

`core.state` is only another name for the outputs of the state rows, and synthesis keeps no such net, so the states are exposed before synthesis and all 2,048 bits stay as ports. The link's own copy of channel 0 of the newest set (`link.set_word`) is a one-word memory that nothing in the image reads, so synthesis removes it and `expose` cannot reach it. The harness rebuilds it on solve_clk from the scaler result with the same condition. Element 0 of the unpacked `result_word` is the upper half of the flattened port. Only the latency scenarios read that probe.

The netlist differs from the release netlist in three ways. The PLLs, the oscillator and the JTAG bridge are replaced by the bench ports, so the clock and lock wiring and `jtag_bridge` are not in it. The probe nets are kept as ports, which keeps logic that synthesis would otherwise merge or remove, such as the engine state bits that only the export reads. And the netlist is written before placement, so it carries no routing delays. The cell counts of both are in the run record.

## Cell models

| Cell | Model |
|---|---|
| `LUT4`, `CCU2C`, `TRELLIS_FF`, `TRELLIS_DPR16X4` | installed `cells_sim.v` of yosys |
| `$_TBUF_` (link pins) | installed `simcells.v` of yosys |
| `IDDRX1F`, `ODDRX1F` | `tb/prims/` |
| `DP16KD` | `tb/netlist/cells/DP16KD.v`, 9-bit and 18-bit true dual port (byte enables at 18 bits), 36-bit simple dual port (write on A, read on B), optional output register, synchronous or asynchronous output reset, `WRITEMODE` `NORMAL`, `READBEFOREWRITE` and `WRITETHROUGH`, and `INITVAL` |
| `MULT18X18D` | `tb/netlist/cells/MULT18X18D.v`, signed or unsigned 18x18 with input, pipeline and output registers on `CLK0`, `CE0` and `RST0` |

The installed `cells_sim.v` declares `DP16KD` as an empty black box and has no `MULT18X18D`, so the two models are written here for the settings that the netlist uses, with the byte-enable, address and `INITVAL` layout that the yosys memory mapping assumes. They have not been compared with a vendor model.

The netlist holds 178 `DP16KD`. The 128 coefficient memories of the engines are instantiated in the RTL (18 bits, output register on port A). The other 50 are inferred: 18 of 18 bits and 8 of 9 bits read-before-write, and 24 simple dual ports of 36 bits, 5 of them with a synchronous read reset. `make netlist-dp16kd` (part of `make check`) maps three small memories of these inferred kinds with `synth_ecp5` and compares the model with the RTL for 40,000 cycles of random reads and writes, after reading every initial word. It also requires a model that reads the wrong 9-bit half to fail. The read reset, the 18-bit byte enables and the output register are not exercised by that test. They stop the simulation with `$fatal` on any setting they leave out, and `netlist-synth` fails on an inverted pin of any cell but `TRELLIS_FF` (`flow/netlist/inverted_pins.awk`). The installed flip-flop model inverts its own clock enable, which synthesis sets on a few hundred flip-flops. `make netlist-pins-check` (part of `make check`) shows the filter passing an inverted flip-flop enable and refusing an inverted multiplier enable. The `DP16KD` model is listed ahead of `cells_sim.v`, and Verilator's warning about the duplicate declaration is waived.

## Planted fault

`make netlist-smoke-bad` runs the same scenario on the same build with `NETLIST_UNSIGNED_MULTIPLIERS=1` in the environment, which makes every `MULT18X18D` model ignore `SIGNEDA` and `SIGNEDB`. The fault is a run-time switch so that the planted run needs no second build of the netlist. The model reads it through a DPI function (`tb/netlist/fault_switch.cpp`) rather than a plusarg, because the bench gives every scenario its own Verilator context without the command line. The target passes only when the scenario reaches its summary line with at least one failed check. A pass of the scenario, a crash, a `$fatal` of a cell model or a stop of the scenario fails the target (`tests/cases/netlist/stopped_bench.sh` is a stand-in bench for the stopped case).
