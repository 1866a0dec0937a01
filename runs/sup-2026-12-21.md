# Supervisor faults after a board reset

The supervisor change was run with Verilator 5.046 (`make lint`, `make gate-test`, `make tb-test`), Icarus Verilog 13 (the four-state run) and nextpnr-ecp5 0.11 (the supervisor alone, out of context). The base is commit 89ea558.

## Cause

After every board reset the fault register read 0x00000003 (PLL A and PLL B lost), and 0x00020003 when `reset_n` rose before the PLLs locked (record Four-state run and netlist smoke test of the whole image). The supervisor's lock synchronizer `level_sync` is reset with the rest of the sup_clk logic, so for the first two cycles after the 15-cycle power-on hold it shows both PLLs unlocked, whatever their state, and the loss bits latch at once. A PLL that is still locking at the end of the hold (up to the PLL lock time on the board) also latches its stopped clocks and, through its domain resets, bit 17. The latched loss of PLL B then released the link until the host cleared the faults.

## Fix

Each PLL is now armed separately. Its loss bit, the stopped bits of its clocks and bit 17 for its domains latch only after it has held lock for 16 sup_clk cycles, or after 2^20 sup_clk cycles from the end of the hold, when a PLL that is still unlocked latches its loss bit at once. Until both PLLs are armed the trip stays asserted and a restart is ignored, and the link stays released until PLL B is armed. The rule and the margin of the limit over the PLL lock time are given in the interface guide (Faults after a reset). A loss after arming takes the same path as before.

The supervisor grew from 164 LUT4, 9 CCU2C and 220 flip-flops to 189 LUT4, 26 CCU2C and 253 flip-flops. Out of context it reached sup_clk 221.8 MHz (seed 1) and 240.2 MHz (seed 2) against 60 MHz, with every crossing below 1.2 ns. Seeds 3 and 4 were not run.

## Unit testbench

`tb_supervisor` now checks the fault register and the link after the power-up, a board reset with both PLLs locked, a board reset with the PLLs locking 5 and 8 µs later with their clocks stopped and their domains in reset until then, and, in the run at sup_clk +15%, a board reset after which neither PLL locks. On the supervisor of 89ea558 the new checks fail:

```
FAIL no fault after power-up with both PLLs locked (00003)
FAIL link driven after power-up with PLL B locked
FAIL locked reset: no fault latched (00003)
FAIL locking reset: nothing latched with PLL B locking (2001f)
never locked: PLL A lost after 1048554, PLL B lost after 1 sup_clk cycles, limit 1048591
```

With the fix:

```
never locked: PLL A lost after 1048598, PLL B lost after 1048598 sup_clk cycles, limit 1048591
```

The bits reach the solve_clk side 7 cycles after the limit (arming, latching and the status mailbox). At sup_clk +15% that is 23.5 ms after the release.

| Run | 89ea558 | Now |
|---|---|---|
| `tb_supervisor`, sup_clk -15% | 101 passed, 9 failed | 110 passed, 0 failed |
| `tb_supervisor`, nominal | 101 passed, 9 failed | 110 passed, 0 failed |
| `tb_supervisor`, +15% with the never-locked reset | 105 passed, 12 failed | 117 passed, 0 failed |
| `make gate-test` | | 44 passed, 0 failed |
| `make tb-test` | 153 passed, 0 failed | 153 passed, 0 failed |

The trip, safe request, halt and link times of the ten faults that `tb_supervisor` injects while running are the same as before at all three sup_clk periods (for example PLL B 55 ns, mem_clk stopped 422 ns at nominal). Two planted faults were added to tests/cases/gate_mutants.txt, both caught: arming both PLLs at the end of the hold (101 passed, 9 failed) and no lock time limit (caught only by the never-locked run, 113 passed, 4 failed). The existing planted fault on `link_disable` follows its rewritten line.

## Top-level testbench

The first `make tb-test` after the fix failed 13 scenarios with "safe frame channel N carries 0". The link now sends safe frames during the output configuration at the start of each scenario, and the bench expected the new safe values from the moment it posted their writes. It now accepts the previous value until 2.2 µs after the last ack, as it already did for single safe-value writes. The scenario figures are identical to those of 89ea558 run the same day:

```
PASS first safe frame 1034.633333 ns after solve_clk stopped, limit 10000 ns
PASS trip asserted 424.143010 ns after solve_clk stopped, limit 10000 ns
PASS last frame ended 0.000000 ns after PLL B unlocked, limit 10000 ns
PASS trip asserted 62.852688 ns after PLL B unlocked, limit 10000 ns
```

## Four-state run

The four-state run now reads the fault register 2 µs after each release and requires 0 with the link driven, and the `second_reset` scenario requires no fault and safe frames after the second reset without a fault clear. Because the reset no longer latches anything that a repeated fault clear could remove, `second_reset` now ends on a write of deglitch D (7) as the fifth command, and requires D to read its reset value 4 after the reset.

On this branch every JTAG access of the run goes unanswered, so no scenario passes. `make fourstate` on commit cf2c56a took 39 min 52 s and ended with 4 passed, 3 failed. The three scenarios failed with "no ack through JTAG" from the first access at 30,070.0 ns (locked, 296 s), 29,870.0 ns (early, 290 s) and 30,070.0 ns (second_reset, 622 s). The four planted faults were each caught with their own message, `sdram_cke_unassigned` at 910.0 ns, `latched_without_reset` at 1,793.6 ns, `safe_flag_cut` at 2,567.5 ns and `pll_loss_at_reset` at 2,910.0 ns. Without the bridge, the pins still show the fix: the link was driven from 1,793.5 ns in `locked` and from 1,200.0 ns in `early`, with the safe flag in every frame (220 and 217), and no control pin was x or z. The cause is in the JTAG bridge of 89ea558, not in the supervisor. A trace of the `locked` scenario shows the bridge's `result_toggle`, which has no reset, turning x at the first solve_clk edge (61.0 ns), while `reset` and `result_flip` are still x:

```
t=0.0 ns clk=0 reset=x flip=x rtog=0 next=x
t=61.0 ns clk=1 reset=1 flip=x rtog=x next=x
t=71.0 ns clk=1 reset=1 flip=0 rtog=x next=x
```

The next state of the toggle comes from an `always @*` block that Icarus has not run by then, so the unknown never clears and the JTAG side never sees a result. A scratch copy with a continuous next state and an initial value on `result_flip` failed in the same way, because `result_flip` itself takes x at that edge. The bridge is outside this change and was left as it is.

To check the supervisor in the four-state run, the whole run was repeated on a scratch copy of this branch with the bridge of 076ea40, from before the bridge fix (15 min 38 s):

| Scenario or planted fault | Base record | Bridge of 076ea40 |
|---|---|---|
| `locked` | passes, faults 0x00000003, link driven from 16,916.1 ns | passes in 102 s, faults 0x00000000, link driven from 1,793.5 ns |
| `early` | passes, faults 0x00020003 | passes in 89 s, faults 0x00000000, link driven from 1,200.0 ns |
| `second_reset` | fails, bridge repeats the fault clear | fails as expected, "deglitch D 00000007 after the second board reset, expected 4", faults 0x00000000 after the reset |
| `sdram_cke_unassigned` | caught | caught |
| `latched_without_reset` | caught, TDO is x | caught as "link_disable is x" at 1,793.6 ns, not with the text of the time |
| `safe_flag_cut` | caught at 17,367.5 ns | caught at 2,567.5 ns, the first frame |
| `pll_loss_at_reset` (new) | | caught, "link released 2 us after the reset with PLL B locked" at 2,910.0 ns and "latched faults 00000003" at 14,430.0 ns |

`pll_loss_at_reset` arms both PLLs at the end of the hold and brings back the old behaviour exactly: faults 0x00000003 and the link driven from 16,916.1 ns, after the fault clear. The expected texts of `latched_without_reset` and `pll_loss_at_reset` were then set to the messages above, so that neither depends on the bridge.

In `locked` the link is driven 883.5 ns after the release of `reset_n` (910.0 ns), about 34 sup_clk cycles. In `early` the release at 200 ns comes before the lock at 710 ns, and the link is driven 490 ns after the lock.

## Not checked

The 15 ms PLL lock time is assumed. The lock time limit was simulated only at sup_clk +15%, in the unit testbench. A PLL whose lock chatters while it locks is armed only after 16 steady cycles, but a chatter after arming latches its loss bit, and no testbench covers it. The whole image was not placed and routed with the change, and `make tb-full` and the planted faults of the reset and hold scenarios (`make tb-bad-designs`, `make tb-bad-holds`) were not run. The row `reset_not_a_fault` of the reset scenarios follows its rewritten line, but it was not run.

## Four-state run with the bridge fix

After the supervisor change was merged with the JTAG bridge that keeps its toggles through resets (commit 5a836b1), `make fourstate` passed 7 of 7: `locked`, `early` and `second_reset` pass with the fault register at 0 after reset, and the four planted faults are caught, `pll_loss_at_reset` included.

```
fourstate:   latched faults after reset 00000000
fourstate:   first known trip_n 12.9 ns, led_n 71.1 ns, link 1793.5 ns, SDRAM 61.0 ns, Ethernet 0.0 ns
fourstate: PASS pll_loss_at_reset caught in 93 s: FAIL 2910.0 ns: link released 2 us after the reset with PLL B locked
7 passed, 0 failed
```
