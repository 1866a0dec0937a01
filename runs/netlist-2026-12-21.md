# Four-state run and netlist smoke test of the whole image

Both release checks were run for the first time on the RTL of commit c36f094, with yosys 0.69, Icarus Verilog 13 and Verilator 5.046. The four-state run is `make fourstate` and the smoke test `make netlist-smoke`.

## Four-state run

Icarus does not accept the RTL. It stops at `rtl/engine/fast_engine.sv` line 549, the unpacked array parameter `LANE_COLUMN`:

```
fast_engine.sv:549: sorry: unpacked array parameters are not supported yet.
```

A packed version of the same parameter gives "sorry: packed array parameters are not supported yet". With the parameter flattened into one vector in a scratch copy, Icarus then refuses the outputs of the 16 `engine_row` instances, because it takes the genvar `row` for the `int row` loop variable of the process at line 84 ("A reference to a net or variable (`row') is not allowed in a constant expression", lines 475, 476 and 481). The other units compile, with warnings only about the sensitivity of `always_comb` blocks to constant selects (`gate_capture_unit.sv` lines 126 and 127, `register_block.sv` lines 67 to 71).

The RTL was kept as it is. slang elaborates the simulation view and yosys writes it back as plain Verilog with `read_slang --no-proc --keep-hierarchy -U SYNTHESIS`, `bwmuxmap` and `write_verilog -noattr`. A first flattened version (without `--keep-hierarchy`, 19.3 MB) took 14 min 13 s to compile under Icarus, nearly all of it in code generation, while each unit alone compiled in under 9 s. The hierarchical version (9.8 MB, 374 modules) compiles in 16 s. Elaboration takes 28 s.

| Scenario | Result | Latched faults after reset | Frames with the safe flag | Run time |
|---|---|---|---|---|
| `locked` | passes | 0x00000003 (PLL A and PLL B lost) | 27 of 27 | 116 s |
| `early` | passes | 0x00020003 (also a domain in reset) | 22 of 22 | 101 s |
| `second_reset` | fails | 0x00000003 | | 6 min 17 s for all three |

No control pin was x or z from the release of `reset_n` in any scenario. Every group was known before the release: `trip_n` from the first sup_clk edge (12.9 ns), the SDRAM pins from the first mem_clk edge after PLL B started (61.0 ns), `led_n` from 71.1 ns and the RGMII pins, `mdc` and `phy_reset_n` from time 0. The link pins stayed at high impedance, as the pin plan allows while `link_disable` is set, until the fault clear. They were driven from 16,916.1 ns (`locked`) and 16,735.5 ns (`early`), and every frame after that had known bits, a correct CRC, the safe flag and a continuous count, with all words 0x0000 (the safe values after configuration). `trip_n` stayed 00 throughout, since no restart was sent. The identity 0x44564831 read back through the JTAG bridge, which is the first run of the bridge in simulation.

Two findings concern the reset of the supervisor and the bridge.

After every board reset the supervisor latches PLL A lost and PLL B lost, even when both PLLs locked long before the release. Its lock synchronizer `level_sync` resets to 0, so the first two sup_clk cycles after the 15-cycle power-on hold see both PLLs unlocked. The link is therefore released after every reset until the host clears the faults, and the analog card sees loss of frame rather than safe frames. This agrees with the safe-state rules (the trip holds until the host clears it), but the fault register reports a loss that did not happen.

The JTAG bridge repeats its last command after a solve_clk reset when it has sent an odd number of commands. `toggle_meta` resets to 0 while `command_toggle` in the JTAG clock domain keeps its value, so the first solve_clk cycles after the reset see a toggle and issue the stored command again. In `second_reset` the repeated command is the fault clear, so the link was driven again 526 ns after the release of the second reset and the faults that the reset latched were gone. A copy of the scenario with a fourth command (an identity read, so the toggle is back at 0) kept the link released after the second reset, as expected. The scenario stays failing until the bridge is fixed.

| Planted fault | Expected failure | First run | Second run |
|---|---|---|---|
| `sdram_cke_unassigned` | `sdram_cke is x` | caught at 910.0 ns, the release of `reset_n` | caught |
| `latched_without_reset` | `link_disable is x`, then `TDO is x` | not caught | caught at 14,430.0 ns, the read of the fault register |
| `safe_flag_cut` | `without the safe flag` | caught at the first frame, 17,367.5 ns | caught |

The first full run (`make fourstate`, 11 min 59 s, 4 passed, 2 failed) missed `latched_without_reset`. With `latched` unknown, the PLL loss bits are set in the first cycle after the power-on hold (x or 1 is 1), so `link_disable` and the trip are known, and the fault clear loads every bit. The x showed only in the fault register, which read 0x000XxxxX through the JTAG bridge. The bench now also checks every bit that the scans shift out of TDO, which is a device pin, and the expected text of the fault became `TDO is x`. The second full run took 12 min 36 s and ended with 5 passed, 1 failed, the failure being `second_reset`. The TDO check raised nothing on the committed design.

The run covers the reset and the idle state only. No plant was loaded or started, so the engines, the gate capture and the scaler ran on their reset state and x values inside them that reach no pin while the plant is stopped were not looked for. The gate pins were held at 0 and no domain reset was requested through the register bus.

## Netlist smoke test
The netlist was synthesized from the `DOVETAIL_TB` view with the release script and the harness probes as ports (`make netlist-synth`, 8 min 1 s). It is close to the release netlist of the same commit (`make synth`, 6 min 22 s):

| Cell | Release netlist | Testbench view |
|---|---|---|
| LUT4 | 47,410 | 47,392 |
| TRELLIS_FF | 36,714 | 36,484 |
| CCU2C | 6,001 | 5,990 |
| TRELLIS_DPR16X4 | 254 | 254 |
| DP16KD | 128 | 128 |
| MULT18X18D | 130 | 130 |
| EHXPLLL, OSCG, JTAGG | 2, 1, 1 | none |
| All cells | 90,765 | 90,502 |

Every DP16KD is one of the engines' explicit 18-bit coefficient memories (output register on port A, writes on port B), 128 of the multipliers are the engines' registered ones and two are the scaler's, inferred without registers. No block pin is inverted.

Verilator turns the 49 MB netlist into 210 MB of C++ with an 18 MB root header of 115,743 signals, because it inlines every cell. Verilating took 8 min 0 s and the precompiled headers 2 min 36 s more. The first build, with one job, put all fast code into one unit and was stopped. The second, with two jobs, compiles four units of 53, 58, 45 and 54 MB at `-O2` (the testbench's flags, which follow Verilator's `-Os`). The first fast unit (53 MB) finished after 37 min 18 s on one core. The second was paused for 26 minutes to keep to two cores while the four-state runs went on, and the build was stopped at 42 minutes with one of four units done. A single 1.3 MB file of the same build took 100 s at `-O0` without the precompiled header, and more than 120 s at `-Os`. The smoke test therefore has not run, and no figure from it exists.

The netlist model with a multiplier that ignores its sign inputs (`make netlist-smoke-bad`) needs a second build of the same size and was not run, so the smoke test has not yet been seen to fail.

Ways to bring the build within reach, none of them tried yet: `-fno-inline`, so that Verilator emits the code of each cell type once instead of once per instance, compiling the generated code at `-O0` or `-O1`, or many more build jobs on a machine that is not shared.

## Four-state run after the bridge fix

The JTAG bridge now keeps its request and result toggles, their synchronizers and the last toggle it served through any reset, set only at configuration. A first version that instead waited three cycles after a solve_clk reset before looking for a toggle dropped the commands that the bench sends while the solve domain is still in reset, and every scenario failed with "no ack through JTAG for address 00000". With the committed version (commit a40674d) `make fourstate` passed 6 of 6 in 10 minutes, `second_reset` included: the fault clear is no longer repeated after the second reset, and the three planted faults are still caught.

```
fourstate: PASS second_reset in 98 s
fourstate: PASS latched_without_reset caught in 97 s: FAIL 14430.0 ns: TDO is x or z in a scan, ...
6 passed, 0 failed
```

The supervisor still latches both PLL-loss bits at every board reset, as described above.
