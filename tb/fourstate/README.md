# Four-state run of the whole image

The four-state run simulates `dovetail_top` as it is built for the device, with the PLLs, the oscillator and the JTAG bridge in place, under Icarus Verilog, where every flop and memory that the RTL leaves without a value starts as x. You run it with `make fourstate`. It is a release check and runs outside CI because it takes about 12 minutes, half of it in the planted faults.

## Flow

Icarus 13 cannot read the RTL directly. It stops at the unpacked array parameter `LANE_COLUMN` of `fast_engine` (sorry: unpacked array parameters are not supported yet), and with that line rewritten it still refuses `fast_engine`'s row instances, whose genvar `row` it confuses with the `int row` loop variable of an earlier process. The RTL is left as it is. `run_fourstate.py` instead has slang elaborate the simulation view (`-U SYNTHESIS`, so the engines' behavioural RAM and multiplier are used) and yosys write it back as plain Verilog:

```
read_slang --no-proc --keep-hierarchy -U SYNTHESIS --allow-lib-module-redef -v cells_bb.v <rtl/sources.f> --top dovetail_top
bwmuxmap
write_verilog -noattr dovetail_top.v
```

`--no-proc` keeps every process as an `always` block with its `if` and `case` statements, so an x condition takes the else branch as it does in the RTL. Only the 67 bitwise muxes that slang makes for writes to a variable bit index become gates (`bwmuxmap`), which spread an x select to the bits the two inputs disagree on. `--keep-hierarchy` keeps one module per instance and the instance paths of the RTL (`dut.supervision.latched`). A flattened design compiles in 14 minutes under Icarus, the hierarchical one in 16 seconds.

The ECP5 primitives come from `tb/prims/` (`EHXPLLL`, `OSCG`, `JTAGG`, `IDDRX1F`, `ODDRX1F`). The installed `cells_sim.v` has no model of any of them, and the simulation view uses no block RAM or multiplier cell.

## Testbench

`tb_fourstate.sv` drives `ref_clk` at 25 MHz, holds every gate pin at 0 and the RGMII inputs at 0, and leaves `mdio` and `sdram_dq` undriven. The PLL models lock after 710 ns.

| Scenario | Sequence |
|---|---|
| `locked` | `reset_n` low until both PLLs lock, released 200 ns later. After 2 µs the identity and the latched faults are read and the faults cleared through the JTAG bridge, then 6 µs of frames are watched. A second 200 ns board reset follows, with 3 µs of safe frames after it |
| `early` | `reset_n` released at 200 ns, before the PLLs lock, as at power-up. Checking starts at the lock, then the same fault clear and frames as `locked` |
| `second_reset` | `locked` with a read and a write of deglitch D (7) before the second reset, which makes the write the fifth and last command. After the reset the faults must read 0 and D its reset value 4, which it would not if the JTAG bridge repeated its last command |

Each of the three domain reset synchronizers (`dut.gate_reset`, `dut.solve_reset`, `dut.mem_reset`) has its asynchronous reset input forced low for the first picosecond and then released. Its flops start as x, and Icarus can run the `always @(posedge clk or posedge async_reset)` process only after the input has already risen at time 0, so the rise was missed and the domain reset stayed x until the first clock edge. At that edge every `if (rst)` took the else branch, so a flop whose reset branch had lost its assignment was loaded with its run value there and read known from then on. The device sets the synchronizer from the level of its reset, which the release at 1 ps reproduces. The synchronizers inside the MAC and the supervisor's are left as they are.

The JTAG bridge is reached by forcing `TCK`, `TMS` and `TDI` of the `JTAGG` model inside the image (`dut.jtag.tap`) at 25 MHz, with the ER1 instruction (0x32) and 54-bit scans as the interface guide gives them.

| Check | Rule |
|---|---|
| Control pins | From the release of `reset_n`, every change of `trip_n`, `led_n`, the RGMII transmit pins, `mdc`, `phy_reset_n` and every SDRAM pin except `sdram_dq` is checked 50 ps later, and each bit must be 0 or 1 |
| Link pins | The ten link pins must never be x, and may be z only while the supervisor's `link_disable` is 1, which must itself be 0 or 1 |
| Frames | Each 80-bit frame is sampled in the middle of its bits. Every pair must have known bits, a correct CRC-8, the safe flag and the same frame count, and the count must step by one between frames that follow without a gap |
| TDO | Every bit that a JTAG scan shifts out must be 0 or 1 |
| After reset | 2 µs after the release the link must be driven and the latched faults must read 0. After the second reset the link must be driven within 3 µs with at least 3 safe frames, and `trip_n` must stay 00 |
| Fault clear | The identity must read 0x44564831. Within 6 µs of the fault clear the link must be driven with at least 10 safe frames, and `trip_n` must stay 00 |

A run line `RESULT PASS` needs no `FAIL` line. The runner fails on any other output line, on a missing `RESULT` line, on a time-out and on a build error.

## Planted faults

`tests/cases/fourstate/faults.txt` lists one-line faults. Each is planted in its own copy of `rtl/`, and the `locked` scenario must fail with the given text.

| Fault | Change | Expected failure |
|---|---|---|
| `sdram_cke_unassigned` | The SDRAM controller's reset branch does not assign `cke` | `sdram_cke is x` |
| `latched_without_reset` | The supervisor's `latched` has no reset | `link_disable is x` |
| `safe_flag_cut` | The link's `safe_request` is tied to 0 | `without the safe flag` |
| `pll_loss_at_reset` | The supervisor arms both PLLs' loss bits at the end of its power-on hold, before its lock synchronizer holds the lock | `link released 2 us after the reset with PLL B locked` |

With `latched` unknown, `link_disable` turns unknown when PLL B is armed, 0.9 µs after the release, so the x reaches the link pins long before the fault register is read. The bench prints only its first 20 failures, so the TDO check of that read no longer shows among them. `pll_loss_at_reset` also reads the fault register as 0x00000003 when the JTAG bridge answers.

Without the forced release, `sdram_cke_unassigned` was not caught. `mem_rst` read x at the first mem_clk edge (61 ns), the controller took its run branch and set `cke` to 1, and the pin was x for one mem_clk cycle only, long before the checks start at the release of `reset_n`. With the release, `mem_rst` is 1 from the first edge, `cke` stays x through the reset, and the run fails at the first check (910 ns). The three scenarios still pass on the committed design, and the first known `led_n` moves from 71.1 ns to 61.1 ns.
