# Out-of-context timing of the host port

`make ooc-host` ran on the RTL of commit 6f755fe for seeds 1 and 2 side by
side (yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11 `--out-of-context`
with the heap placer, LFE5U-85F-8BG554). One run places `host_port` with
solve_clk constrained at 120 MHz and mem_clk at 133 MHz, so it times the
solve_clk part (protocol engine, register arbiter, watchdog, answer store
write port) and the mem_clk part (transmitter, readout, answer store read
port) together. Both seeds pass.

| Seed | solve_clk at 120 | mem_clk at 133 | solve_clk to mem_clk | mem_clk to solve_clk |
|---|---|---|---|---|
| 1 | 154.23 MHz | 141.34 MHz | 4.77 ns | 0.96 ns |
| 2 | 131.44 MHz | 151.61 MHz | 3.79 ns | 0.97 ns |

```
check_ooc: PASS solve_clk: 154.23 MHz against 120 MHz
check_ooc: PASS mem_clk: 141.34 MHz against 133 MHz
check_ooc: cells DP16KD 5, TRELLIS_COMB 3054, TRELLIS_FF 2412, TRELLIS_RAMW 25
check_ooc: PASS mem_clk to solve_clk: 0.96 ns against 15.0 ns
check_ooc: PASS solve_clk to mem_clk: 4.77 ns against 15.0 ns
```

The worst figure is solve_clk on seed 2, 9.5% above its 120 MHz target and
46% above 90 MHz. Its critical path (7.61 ns, 1.66 ns logic and 5.94 ns
routing) runs from the word index of a write through the choice between a
pre-read word and the receive stream to the load enable of the bus write
data. On seed 1 the critical solve_clk path (6.48 ns) runs from the open
session's tag through the copy compare to the load enable of its first
sequence. The critical mem_clk paths (7.07 ns on seed 1, 1.88 ns logic and
5.20 ns routing, and 6.60 ns on seed 2) run from the piece index to the
write data of the frame table and from the buffer occupancy through the room
compare to the readout state. The paths from solve_clk to mem_clk are
the descriptor fields, which are held still from before `desc_req` rises
until the mem side has raised `desc_ack`, so they have at least the two
synchronizer cycles.

## From the first version to the passing runs

The first version was placed with `--placer static`, as the other units are.
After 4,943 iterations in 8.7 minutes the placer still reported one of the
five DP16KD overlapping (`overlap: COMB=0.6%, FF=0.0%, RAM=20.0%`), and the
runs were stopped. The heap placer finishes in about three minutes, so the
target uses it.

Each heap run then showed one long path, and each change below registered
it. In order: the header checks of a request fed the state decision through
the write-range adders and the count check, the readout planned a command in
one cycle from the address adder to the buffer-room compare, the block RAM
outputs (4.1 to 4.3 ns clock-to-output without their own register) went
through the block and source selection into the transmit queue, the frame
offer of the readout drove the transmitter's load enables directly, and the
last-word compare of a frame drove about 90 load enables of the readout
stamp.

| Commit | Change | solve_clk seed 1 | solve_clk seed 2 | mem_clk seed 1 | mem_clk seed 2 |
|---|---|---|---|---|---|
| 80176b3 | first version, static placer | not placed | not placed | not placed | not placed |
| 23eb91c | heap placer | 109.29 MHz | not kept | 89.80 MHz | not kept |
| e31a269 | session, window and write range judged in CHECK, command planned in three steps | 117.34 MHz | 131.61 MHz | 104.82 MHz | 106.24 MHz |
| 8f8c30f | count checked as it arrives, each readout piece measured a cycle early | 143.41 MHz | 145.90 MHz | 108.51 MHz | 109.37 MHz |
| a4981a0 | second transmit stage | 148.94 MHz | 158.76 MHz | 114.32 MHz | 112.03 MHz |
| 4287d04 | every block RAM output registered before any selection | 156.99 MHz | 157.58 MHz | 133.46 MHz | 122.19 MHz |
| c47b5e1 | frame offer and busy flag registered | 160.03 MHz | 160.28 MHz | 137.27 MHz | 129.47 MHz |
| acfcf59 | registered last index, readout stamp taken when its answer starts | 139.51 MHz | 142.49 MHz | 143.06 MHz | 146.18 MHz |
| e3aded2 | frame length kept in the frame table, no copy of the host port's request in the arbiter | 159.39 MHz | 158.13 MHz | 149.70 MHz | 150.56 MHz |
| 6f755fe | a write datagram that ends before its count stops | 154.23 MHz | 131.44 MHz | 141.34 MHz | 151.61 MHz |

The solve_clk figures of acfcf59 and of seed 2 of 6f755fe are lower than
those of the commits before them, although the solve_clk logic changed
little or not at all, which is the spread of the placement. Seed 2 of 23eb91c was overwritten before its figures were noted.

## Resources

| host_port, yosys `stat` | LUT4 | CCU2C | LUT4 with CCU2C twice | TRELLIS_DPR16X4 | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|---|
| 80176b3, first version | 2,293 | 410 | 3,113 | 0 | 2,587 | 5 |
| acfcf59 | 2,088 | 374 | 2,836 | 21 | 2,464 | 5 |
| e3aded2 | 1,982 | 350 | 2,682 | 25 | 2,412 | 5 |
| 6f755fe | 2,018 | 350 | 2,718 | 25 | 2,412 | 5 |

The target for this part is 1,800 LUT4 and 4 EBR, inside an allocation of
4,000 LUT4 and 8 EBR for the MAC and the protocol together. The part is
918 LUT4 and one EBR over its target. The stored answer headers and the
readout frame table moved into distributed RAM, the readout planning uses
word counters instead of absolute offsets, each frame's length is kept in
the frame table, the buffer pointers step by block, the transmitter reads
headers from the held descriptor and the arbiter copies only the JTAG
bridge's request. With the registers added for timing, the unit has 395
LUT4 fewer than the first version. The synthesis after the stop for a
short write datagram has 36 LUT4 more than that of e3aded2. A transmit queue of two words instead
of four would save about 40 LUT4 more, but it lowered the readout rate of
the testbench from 932.2 to 913.7 Mb/s, so it was not kept. What remains is mostly the readout (record checks before and
after each command, piece and frame accounting) and the 128-bit descriptor
with its sources. The fifth EBR comes from the readout buffer of 1,536 words,
which must hold a row command and the first piece of a frame that spans two
rows (unit page, section Bulk readout). A buffer of 1,024 words would need
commands shorter than a row, which the SDRAM budget does not allow for.

Not run: seeds other than 1 and 2, and a run inside the whole image.
