# Analog link and registers inside their allocations

The complete image of 05f25ee packed to 87.7% of the device, and the budget now counts every TRELLIS_DPR16X4 as 6 LUT4 against its unit. On that count the analog link and scaling took 2,727 LUT4 plus 206 distributed RAMs (3,963 against 3,200), and the registers, snapshot and supervision took 2,032 LUT4 plus 128 distributed RAMs (2,800 against 1,500). Two causes dominated. Wide selections built in LUT4 cost about one LUT4 per input per output bit: the 16-way selection of the external channels and the 4-way selections of the state words in each scaler lane, the 4-way selection of every pair's word in the frame builder, the 8-way bank selection, and the 16-way selections of `source_value` and of the snapshot's state words. Distributed RAMs that were wide but shallow cost 6 LUT4 each for 16 entries of which they used 4 (the snapshot's memories, 8 for every engine and word of a beat).

## Changes

The selections were removed in three ways:

* Values that arrive together are spread over consecutive cycles by delay lines of flip-flops, so one RAM port takes them. The external channels and gate levels of every tick go into a block RAM per lane (word p waits p + 1 cycles), and each snapshot engine writes its 16 rows into one 16-word RAM (word j of a beat waits 4j + 1 cycles).
* A RAM read replaces a selection where a read port exists. The lanes write their results straight into a four-set RAM per pair, and mem_clk reads the live set by buffer number, so the staging, hold and live registers and the pair selections are gone. Lane 0 now serves channels 0 to 15 and lane 1 channels 16 to 31, so every pair RAM has one writer. The register block reads the sources from its own RAM copy.
* Where a value can be registered in the cycle that selects it, every candidate gets its own register, all but the chosen one are cleared through the register's reset input, and the next stage is an OR. A 4-way selection then costs one LUT4 per bit instead of three. This is used for the 16 state words and 28 duties of each lane, the bank merge, the configuration and safe-value answers, the snapshot's answer and the register block's `rdata`.

Smaller changes: saturation tests the top six bits of the sum, the low byte of each frame shifter is cleared through the register reset, the node and external RAMs carry `no_rw_check` because a pass never reads the buffer being written (yosys had added collision logic around each read), and the supervisor stretches its faults with shift registers instead of down counters.

## Results in the whole image

`make budget` on the RTL of commit 46b82c9 (yosys 0.69, `nextpnr-ecp5 --pack-only`; a later commit changed only comments and documents). LUT4 equivalent is LUT4 + 2 CCU2C + 6 DPR16X4. The other units are as on main at the start of this branch.

| Unit | LUT4 + 2 CCU2C | DPR16X4 | LUT4 equivalent | Allocation |
|---|---|---|---|---|
| Analog link and scaling, 05f25ee | 2,727 | 206 | 3,963 | 3,200 |
| Analog link and scaling, now | 1,384 | 238 | 2,812 | 3,200 |
| Registers and supervision, 05f25ee | 2,032 | 128 | 2,800 | 1,500 |
| Registers and supervision, now | 1,166 | 40 | 1,406 | 1,500 |

The registers figure holds `registers` 144, the top-level nets 49, `snapshot` 583, `supervision` 191, `jtag` 69, `sequencer` 344, `domain_resets` 21, `timer` 2 and the three reset synchronizers 3. The sequencer, timer and resets did not change here.

```
budget: analog link and scaling                 1328     28     238    1384    3200  within
budget: registers and supervision                984     91      40    1166    1500  within
budget: MISS (listed) packed TRELLIS_COMB 70842 of 83640 (84.70%) is over the ceiling of 62730 (75%) by 8112; listed at 73370
```

The script's own total does not yet add the distributed RAMs. The packed image falls from 73,370 to 70,842 TRELLIS_COMB (84.70%), and TRELLIS_FF rises to 52,787 (63%). The image uses 162 of 208 DP16KD, the link 4 and the snapshot 1.

## Each unit alone

yosys 0.69 `synth_ecp5 -nowidelut` and `stat` on each unit alone.

| Unit | LUT4 | CCU2C | DPR16X4 | DP16KD | FF | LUT4 equivalent |
|---|---|---|---|---|---|---|
| `link_top` at 44e75e1 | 2,676 | 59 | 206 | 2 | 3,668 | 4,030 |
| `link_top` now | 1,311 | 31 | 238 | 4 | 4,772 | 2,801 |
| `link_scaler` at 44e75e1 | 1,707 | 53 | 166 | 2 | 2,341 | 2,809 |
| `link_scaler` now | 779 | 25 | 166 | 4 | 4,464 | 1,825 |
| `link_tx` at 44e75e1 | 927 | 3 | 32 | 0 | 224 | 1,125 |
| `link_tx` now | 493 | 3 | 32 | 0 | 224 | 691 |
| `state_snapshot` at 44e75e1 | 605 | 3 | 128 | 1 | 177 | 1,379 |
| `state_snapshot` now | 362 | 3 | 32 | 1 | 4,042 | 560 |
| `register_block` at 44e75e1 | 859 | 0 | 0 | 0 | 247 | 859 |
| `register_block` now | 268 | 0 | 8 | 0 | 559 | 316 |
| `supervisor` at 44e75e1 | 189 | 26 | 0 | 0 | 253 | 241 |
| `supervisor` now | 141 | 26 | 0 | 0 | 289 | 193 |

`link_top` fell step by step: 4,030 at the start, 3,645 with the external channels in block RAM and the saturation test, 3,622 with the gate levels in the same RAM, 3,461 with the pair RAMs, 3,404 with the shifter reset, 3,300 with the bank merge, 3,193 with `no_rw_check`, 3,160 with the OR answers and 2,801 with the cleared state and duty registers. `link_tx` no longer holds the live words, which moved into `link_set_cdc`. The snapshot fell from 1,379 to 625 with the delay lines and to 560 with the OR answer, the register block from 859 to 518 with the source copy and to 316 with the OR answer.

## Out-of-context timing

`make ooc-link LINK_SEED=1`, `2` and `3` on the RTL of commit 46b82c9 (nextpnr-ecp5 0.11 `--out-of-context --placer static`), which times the units at 133 MHz for mem_clk and 120 MHz for solve_clk, a third above their clocks. All three passed.

| Seed | link_tx at 133 | link_scaler at 120 | link_top solve_clk at 120 | link_top mem_clk at 133 | Largest delay between clocks |
|---|---|---|---|---|---|
| 1 | 143.53 MHz | 159.92 MHz | 129.08 MHz | 145.05 MHz | 1.63 ns |
| 2 | 143.10 MHz | 144.82 MHz | 128.97 MHz | 141.90 MHz | 1.41 ns |
| 3 | 143.33 MHz | 164.23 MHz | 140.73 MHz | 139.90 MHz | 1.34 ns |

```
check_ooc: PASS solve_clk: 129.08 MHz against 120 MHz
check_ooc: PASS mem_clk: 145.05 MHz against 133 MHz
check_ooc: cells DP16KD 4, MULT18X18D 2, TRELLIS_COMB 2823, TRELLIS_FF 4772, TRELLIS_RAMW 238
check_ooc: PASS solve_clk to mem_clk: 1.63 ns against 15.0 ns
```

`link_top` packs into 2,823 logic cells against 4,099 in the record of 2026-12-21. Its solve_clk side is slower than before on seeds 1 and 2 (129.08 and 128.97 MHz against 143.82 and 141.70) and keeps 7% over its 120 MHz target. The critical path on seed 1 (7.75 ns, 1.94 ns logic) runs from the stream check through `step_ready` and the configuration read's answer enable to the reset inputs of the 108 answer registers. The same runs on the commit before the cleared state registers gave 137.06 and 139.26 MHz. Registering the answer enable would shorten the path if a later change needs it.

## Tests

`make link-test` passes 21 of 21, `make link-coverage` hits all 275 line points of `rtl/link/`, and `make snapshot-test` passes 3 of 3. The scaler bench takes the lane results from the new result port, the set crossing bench writes each set word by word and reads all 32 words through the word select in every mem_clk cycle, and the frame bench serves each pair's word from its recorded live set. `make lint` passes. The supervisor bench (`tb/units_f/run_units.py`, 46 of 46 with its three planted faults) passed on the new stretch.

The snapshot bench did not notice a status bit set too early, because it read the words in order and the last words to land were read last. It now reads word 15 of every engine first. With the drain shortened by two cycles it fails as it must (`snapshot engine 0 state 15: 675cb6d5, expected 7f3accb7`), and with the committed drain it passes.

`make tb-test` passes 330 of 330 checks on the RTL of 46b82c9. Its 20 latency lines equal those of the CI run of 05f25ee word for word (for example `latency cold start sample 0: ... set 255.6, taken 34.1, ... last of 32 1429.3 ns`), so the scaler's pass and the publish keep their cycle positions at the pins.

`make fourstate` on the same RTL passes the scenarios locked, early and second_reset with no unknown control output after reset, and catches the planted faults `latched_without_reset`, `safe_flag_cut` and `pll_loss_at_reset`. It misses `sdram_cke_unassigned` (`not caught with 'sdram_cke is x'`), the open issue that the README lists for the SDRAM controller, so the run ends with 6 passed, 1 failed.

## Not checked

`jtag_bridge` was not synthesized alone, because its `JTAGG` has no model in that run. The planted faults of `tests/cases/holds/bad_designs.txt` and `tests/cases/latency/bad_designs.txt` that edit these files were not run. The first of them that edits the register block (`judged_before_ack`) already names a `shadow_busy` line that differs from the committed one.
