# Register writes held without an ack

`make lint`, `make model-test`, `make model-mutants`, `make link-test`, `make tb-test`, `make tb-bad-holds` and `make tb-full` ran on commit cac8dcd (`make ooc-link` on b3de88e, whose RTL differs in comments only) with Verilator 5.046, Icarus Verilog 13 and the bit-exact model of the same commit. The runs before the fix used the new testbenches against the RTL of commit c36f094.

## Cause

Two register writes could stall the register bus for good, because the register block waits for an ack and serves one request at a time.

A safe-value write while mem_clk was in reset was held in the link until the reset ended. A lost PLL B keeps mem_clk in reset, so one such write blocked the JTAG bridge, and every later request with it, until PLL B locked again.

A shadow-bank write while a swap was pending waited for the commit. On a stopped plant only a restart commits the swap, and the restart command could not be written behind the held write, so the bus deadlocked.

## Fix

The link now writes a safe value into its solve_clk copy of the table and acks it at once, in or out of a mem_clk reset. The copy loop already stalls while mem_clk is in reset and sends every entry in turn afterwards, so a write made during the reset, or in its last cycles, reaches the mem_clk table within one pass after the release. Each transfer carries a whole 16-bit entry, so a frame carries the old or the new value of a channel.

A shadow-bank write (0x10000 to 0x3FFFF) while a swap is pending is now acked in 2 cycles, writes nothing and sets status bit 6, which command bit 3 clears. The write is judged in the cycle in which its ack is high, one cycle after the decode, so that a write acked in the first cycle of the commit step's sub-step is taken, as the model takes a write applied after the commit. Status bit 1 now shows the swap from the cycle after the request, which is exactly the window in which writes are refused. The model drops its queue of held writes and refuses the same writes.

## Results

| Check | Before the fix | After the fix |
|---|---|---|
| Link unit testbench, safe-value writes in 4 mem_clk resets | 25 errors, the writes get no ack within 40 cycles | passes, acked in 1 cycle, in the table at most 1,648.3 ns after the release |
| `errors`, shadow write right after a swap request | 5 failed, no ack within 20 cycles | 12 passed |
| `held_writes`, swap on a stopped plant | the write and every later request get no ack | acked in 22 ns, refused, the restart commits the swap |
| `held_writes`, acks from 5 cycles before to 4 after the commit | not reached | refused at -5 to -1, taken at 0 to 4, as the model does |
| `held_writes`, safe-value writes through a mem_clk reset | not reached | 5 writes, last acked 55 ns before the release, safe frames carry them |
| `held_writes`, safe-value write with PLL B lost | not reached | acked, reads back, safe frames carry it after PLL B locks again |
| `make tb-test` | 122 passed on main | 146 passed, 0 failed |
| `make tb-full` | | 153 passed, 0 failed in 5 min 53 s |
| `make tb-bad-holds` | | 3 planted faults caught, 3 passed in 4 min 8 s |

```
PASS shadow write during a swap on a stopped plant acked in 22 ns and refused (status 0x00076)
PASS shadow write acked -1 cycles from the commit step: design refused it, model refused it
PASS shadow write acked 0 cycles from the commit step: design took it, model took it
PASS 5 safe-value writes during the mem_clk reset, 0 without an ack within 6 cycles, the last one acked 55 ns before the release
judged_before_ack: caught: FAIL shadow write acked 0 cycles from the commit step: design refused it, model took it
tb_link_top: writes during mem_clk resets reached the table at most 1648.3 ns after the release
```

The row `judged_before_ack` plants the old timing of the decision, with the swap state of the cycle before the ack, and fails only at offset 0, so the sweep resolves the boundary to one cycle.

Shadow writes are acked in 2 cycles instead of 3, so every plant image loads faster and each scenario runs at other times. That moved the latency script's solve_clk reset so that a word 919 ns older than its start was compared with steps that the reset had lost. The script now stops comparing words before its domain resets, as the resets scenario does. The latency figures at D = 15 are now 1,341.6 ns after a cold start, a restart and a gate_clk reset, and 1,348.3 ns after a solve_clk reset (1,301.6 and 1,388.3 ns before), because the edge sits at another phase of the frames. The full-size swap committed at step 5800 and matched the model to the end.

Synthesis of the register block alone (`synth_ecp5 -nowidelut`) grows from 754 to 789 LUT4 and from 186 to 239 FF, mostly for the registered shadow address and data. The link alone goes from 3,603 to 3,552 LUT4 and from 4,353 to 4,329 FF.

`make ooc-link` (seed 1, 6 min 40 s) passed after the change: `link_top` reaches 146.69 MHz on solve_clk and 151.58 MHz on mem_clk (142.29 and 165.76 MHz in the record Out-of-context timing of the analog link), with 4,070 TRELLIS_COMB and 4,329 TRELLIS_FF (4,100 and 4,353), and the crossings take 0.97 and 1.43 ns against 15 ns. The mem_clk reset synchronizer into solve_clk is gone, so the link guide's crossing table has one row too many.

## Not checked

A restart with a swap pending commits the swap at the end of its drain, and shadow writes acked in those 36 cycles are refused. The model applies the restart at once, so no testbench compares that window. The mem_clk delivery bound of 2.2 µs was measured in the unit testbench with the bus otherwise idle, because a read of a safe value pauses the copy loop. The JTAG bridge itself is still not simulated, so the stall was shown on the directly driven register bus only.
