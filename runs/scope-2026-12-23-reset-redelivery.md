# Scope record after a mem_clk reset

The first record after a mem_clk reset that followed a held record was held
with only part of its words written. The end-of-record mailbox cleared its
acknowledge in the reset while the request toggle still held the previous
record's send, so it delivered that end a second time to the new writer. The
writer then sized its commands to the old end position, and when the real
end arrived, `end_settled` was already high from the old one while `end_left`
still held 0, so the record was held at once. Every mailbox whose two sides
are reset apart could repeat a word in the same way, after a reset of either
side.

The mailbox now keeps both toggles through a reset of either side, so each
word it takes is delivered once, after the reset if one comes between. The
capture writer uses an end only a cycle after it arrived and, while it follows
a record, only that record's end. Because the mailbox now keeps an end that is
on its way at a mem_clk reset, the solve side sends a release of the record at
the start of the reset, and the writer refuses the end of a released record.

The runs were made on the branch with Verilator 5.046, Icarus Verilog and
Yosys with the slang front end. The before column comes from main (71e7ebc),
built from the same testbench sources.

## Unit tests

```
mailbox: source 11.11 ns, receiver 10.00 ns, seed 1: 22652 words accepted, 17 delivered, 1221 receiver resets, 1213 source resets, 44967 errors
  ERROR at 9763.3 ns: word 111 delivered a second time
```

That is the first error of main's mailbox, and the later ones follow from the
lost order. With the mend every run delivers each accepted word exactly once:

```
mailbox: source 10.00 ns, receiver 11.11 ns, seed 3: 22123 words accepted, 22123 delivered, 1185 receiver resets, 1225 source resets, 0 errors
```

`reset_after_hold` on main's RTL:

```
record 2 held: trigger at set 8, 120 sets, start word 96, 800 words written
ERROR at 91.261 us: written 800 words for 120 sets
compared 120 sets word for word, 1120 mismatches
```

With the mend it writes 1,920 of 1,920 words after the mem_clk reset and
after the solve_clk reset. It also passes with only the mailbox mend or only
the writer and release mend.

## Top-level scenario

```
FAIL record 2 (after a mem_clk reset with record 1 held): 752 of 1920 words written
FAIL record 2 (after a mem_clk reset with record 1 held) read back in 6 frames, 464 words not OK from word 1456
```

```
PASS record 2 (after a mem_clk reset with record 1 held): 1920 of 1920 words written
PASS record 2 (after a mem_clk reset with record 1 held) read back in 6 frames, 0 words not OK, equal to the model
```

## Four-state run

The first form of the mend left the slices' copies of the request without a
reset. The four-state run then read the latched faults as 000Xx000, because
the copies of the gate record mailbox started unknown and its holding register
was never loaded. The spread slices now register the request itself, and the
single-cycle slices reload their copy from the request during a source reset.
After that `make fourstate` passes all three scenarios and catches its four
planted faults.

## Out-of-context timing

The refusal of an end that comes with a release first compared the end's
record with the released one. That compare sat in series with the one
against `dead` and became the longest mem_clk path of the unit (seven LUTs
from the end mailbox into `end_known`, 159.31 MHz on seed 2). The writer now
refuses such an end by the release flag alone, since an end that arrives
with a release always belongs to a released record.

| `make ooc-scope` | solve_clk seeds 1, 2 | mem_clk seeds 1, 2 | LUT4-eq |
|---|---|---|---|
| main (71e7ebc) | 140.11, 141.16 MHz | 164.34, 176.12 MHz | 2,938 |
| compare with the released record | 135.28, 138.06 MHz | 171.38, 159.31 MHz | 2,964 |
| release flag alone (committed) | 147.54, 149.54 MHz | 165.89, 174.46 MHz | 2,943 |

The worst mem_clk paths are again the FIFO read pointer and the writer's
`set_word`, as on main. `make ooc-gate` for `gate_capture_unit` and
`supervisor` on seeds 1 and 2 passes 24 checks, with gate_clk at 223.76 and
224.97 MHz against 200 MHz and the gate_clk to solve_clk crossing at 1.86
and 1.88 ns.

## Results

| Check | main (71e7ebc) | With the mend |
|---|---|---|
| `host_record_after_reset`, record 2 | 752 of 1,920 words, 464 words not OK | 1,920 of 1,920, every frame OK |
| `reset_after_hold` (unit) | 800 of 1,920 words, 1,120 mismatches | passes |
| `mailbox`, `mailbox_spread` (unit) | words delivered twice | 12 of 12 runs pass |
| `make scope-test` | | 26 passed, 12 of 12 planted faults caught |
| `make gate-test` | | 46 passed |
| `make sdram-test`, `make eth-test` | | 16 and 18 passed |
| `make tb-test` | | 482 checks passed, 4 other scenarios fail as listed |
| `make tb-direct` | | 48 passed |
| `make fourstate` | 3 of 3 scenarios | 3 of 3 scenarios, 4 of 4 planted faults |
| Packed TRELLIS_COMB | 58,772 (70.27%) | 58,764 (70.26%) |
| TRELLIS_FF | 60,245 | 60,246 |
| Flip-flop tile bound | 7,948 (76.0%) | 7,946 (76.0%) |
| Scope LUT4 (budget count) | 3,391 | 3,444 of 3,500 |

## Not checked

No place and route of the whole image was run, so the routed delay of the
new enable terms (the reset now enters the enable of the request and
acknowledge flops, and the reload of the single-cycle copies) is known only
from the out-of-context runs above. Only seeds 1 and 2 were run, and the
other units of `make ooc-gate` were not. The case of an end already in the
mailbox when mem_clk is reset, which the release covers, has no test,
because the end crosses in a window of a few cycles that the unit and
top-level benches cannot aim at from their ports. The netlist smoke test was
not run. The planted faults of `make fourstate` ran on the mailbox change
before the last writer change, and its three scenarios again after it.
