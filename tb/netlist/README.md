# Netlist smoke test

The smoke test runs one scenario of the top-level testbench on the synthesized netlist instead of the RTL, with the same C++ bench, the same bit-exact model and the same checks of link words, records, states and steps. You run it with `make netlist-smoke` (scenario `start`) or pick another scenario with `NETLIST_SCENARIO=inverter`. It is a release check and runs outside CI because the netlist takes long to build.

## Netlist

The bench drives the clocks, the lock inputs and the register bus through the `DOVETAIL_TB` ports and reads a few internal nets, so the netlist is synthesized from the `DOVETAIL_TB` view. `make netlist-synth` runs, in `build/netlist/`:

```
read_slang -DDOVETAIL_TB --allow-lib-module-redef -v cells_bb.v -v cells_sim.v <rtl/sources.f> --top dovetail_top
script flow/netlist/probes.ys
script flow/synth.ys
write_verilog -noattr netlist.v
```

`probes.ys` turns each net that the RTL harness reads inside the design into an output port named after its probe (`substep_tick` becomes `probe_tick`), so synthesis keeps it and `tb/netlist/tb_harness.sv` connects it without a hierarchical reference. `flow/synth.ys` is the release script, unchanged.

The netlist differs from the release netlist in three ways. The PLLs, the oscillator and the JTAG bridge are replaced by the bench ports, so the clock and lock wiring and `jtag_bridge` are not in it. The probe nets are kept as ports, which can keep logic that synthesis would otherwise merge. And the netlist is written before placement, so it carries no routing delays. The cell counts of both are in the run record.

## Cell models

| Cell | Model |
|---|---|
| `LUT4`, `CCU2C`, `TRELLIS_FF`, `TRELLIS_DPR16X4` | installed `cells_sim.v` of yosys |
| `$_TBUF_` (link pins) | installed `simcells.v` of yosys |
| `IDDRX1F`, `ODDRX1F` | `tb/prims/` |
| `DP16KD` | `tb/netlist/cells/DP16KD.v`, 18-bit ports with byte enables, optional output register, synchronous reset, `WRITEMODE` `NORMAL` and `INITVAL` |
| `MULT18X18D` | `tb/netlist/cells/MULT18X18D.v`, signed or unsigned 18x18 with input, pipeline and output registers on `CLK0`, `CE0` and `RST0` |

The installed `cells_sim.v` declares `DP16KD` as an empty black box and has no `MULT18X18D`, so the two models are written here for the settings that the netlist uses, with the byte-enable and `INITVAL` layout that the yosys memory mapping assumes. They have not been compared with a vendor model. They stop the simulation with `$fatal` on any setting they leave out, and `netlist-synth` fails on an inverted block pin. The `DP16KD` model is listed ahead of `cells_sim.v`, and Verilator's warning about the duplicate declaration is waived.
