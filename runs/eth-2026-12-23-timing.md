# Out-of-context timing of the MAC header decode

`make ooc-eth` was run with `ETH_SEED` 1, 2 and 3 side by side (yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11.1 `--out-of-context --placer static`), on main at 0f85fe9 and on the commits below. Every clock runs a third above its own: eth_rx_clk and eth_tx_clk at 166 MHz, solve_clk at 120 MHz and mem_clk at 133 MHz.

## Cause

On 0f85fe9 eth_rx_clk failed on all three seeds and eth_tx_clk on seeds 1 and 3. The receive paths began at `position` and ran through seven to nine LUT levels of the header decode into the field flags (`ip_check`, the enable of `pack`, `field_bad`). Each header test compared six position bits and was then gated by the parser's three-state test, `data_valid`, the frame type and a byte compare, and synthesis shared these decodes between many flags, so the chains grew long and their nets spread out. The transmit path began at `kind` and ran through the read-enable terms in `eth_tx` (preamble count, `advance`, `kind`) and then through the FIFO's `head_move` and `issue` into the block RAM's CEB. In this round eth_rx.sv and eth_fifo.sv did not change, and the only change on the transmit path was `broken`, which became a plain term with the same inputs. The drop came from the placement, which the changes around these paths moved, and the paths had been at the edge since 0b60cd2 (eth_rx_clk 166.31 MHz on seed 1).

```
ERROR: Max frequency for clock 'eth_tx_clk': 147.82 MHz (FAIL at 166.00 MHz)
ERROR: Max frequency for clock 'eth_rx_clk': 155.45 MHz (FAIL at 166.00 MHz)
Info:   clk-to-q  0.40  0.40 Source receiver.position_TRELLIS_FF_Q_9.Q
Info: 1.84 ns logic, 4.60 ns routing
```

## Fix

- The receiver keeps the position below 64 also as two one-hot groups of eight (`position_group`, `position_offset`). The offset turns with every byte and the group with every eighth, so every header position is a two-input term. Position 1518 is flagged as it is reached.
- The parser's states, its bytes and the frame's bytes (`parsing`, `parse_byte`, `frame_byte`) are registered from the next state and RX_DV at the pin, and the UDP metadata positions are flagged a byte ahead (`udp_meta`). The type, the UDP port and the SFD are compared on the pin byte on its way in, and the IP total length is judged a byte after it is complete. A good frame is at least 64 bytes long, so that byte of delay is never seen in a verdict.
- The transmitter registers the terms of the FIFO read enable a cycle ahead (`fetch`, `advance_udp`), compares the position with the byte before the last (`frame_second_last`) and flags the header boundaries and the minimum length a byte ahead. The destination copies load in every IDLE cycle, because nothing reads them there.
- The FIFO takes each binary pointer bit out of Gray code through its own parity reduction.

The testbench checks the frames at the pins, and it is unchanged apart from the planted 1,518-byte fault, which now edits the compare behind `position_1518`.

## Results

| Seed | Clock | 0f85fe9 | 9ad6e9d |
|---|---|---|---|
| 1 | eth_rx_clk | 155.45 | 199.36 |
| 1 | eth_tx_clk | 147.82 | 186.92 |
| 1 | solve_clk / mem_clk | 167.73 / 146.18 | 170.42 / 139.28 |
| 2 | eth_rx_clk | 161.84 | 198.26 |
| 2 | eth_tx_clk | 179.73 | 173.01 |
| 2 | solve_clk / mem_clk | 154.73 / 136.91 | 163.03 / 149.37 |
| 3 | eth_rx_clk | 156.15 | 178.38 |
| 3 | eth_tx_clk | 158.98 | 176.71 |
| 3 | solve_clk / mem_clk | 167.31 / 148.52 | 154.73 / 139.02 |

All figures are in MHz. Every clock passes on every seed of 9ad6e9d, and the largest delay between clocks is 1.51 ns. eth_core takes 2,293 LUT4 with each CCU2C counted twice and 2,946 flip-flops, against 2,306 and 2,922 on 0f85fe9.

| Commit | eth_rx_clk, seeds 1 / 2 / 3 | eth_tx_clk, seeds 1 / 2 / 3 |
|---|---|---|
| 28d1993, 2d39aa8 position groups, read enable | 180.83 / 180.21 / 186.67 | 182.68 / 175.13 / 176.40 |
| 2ccdf3b, 5d3531b, 9ad6e9d Gray decode, parser flags, header flags | 199.36 / 198.26 / 178.38 | 186.92 / 173.01 / 176.71 |

eth_tx_clk on seed 2 stays below the aim of 175 MHz. Its path is a single net from the transmit FIFO's block RAM output to `rd_data`, which takes 4.26 ns from the clock edge and 1.52 ns of routing, so only placement can shorten it. eth_rx_clk on seed 3 (178.38 MHz) runs from `position_offset` through the ARP address decode into `source_ip`, with 4.49 ns of its 5.61 ns in routing.

## Tests and budget

| Run on 9ad6e9d (`make tb-test` and the budget again on 26a0382, with the same results) | Result |
|---|---|
| `make eth-test`, `make eth-test-full` | 20 passed, 28 passed (all eleven planted faults caught) |
| `make host-test`, `make host-screen-test`, `make lint` | 25 passed, 12 passed, passed |
| `make tb-test` | 676 passed, 0 failed, with `host_link` 18, `host_mdio_cut` 57, `host_replies_after_reset` 20 and `host_counter_after_reset` 10 |

```
budget: Ethernet MAC and protocol               3443    436      14    4399    4410    4000  OVER by 410, listed at 4535
budget: FAIL slow network solver and interface 6568 LUT4 is above its listed figure 6564 (allocation 5500)
ff_tiles: at least 7867 of 10455 logic tiles (75.2%)
pack: TRELLIS_COMB     58597/  83640  70%
```

`make synth budget` was also run on a copy of 0f85fe9 in a build folder of its own, for the figures of main on the same tools.

| Figure | 0f85fe9 | 9ad6e9d |
|---|---|---|
| MAC and protocol, judged (by name) | 4,421 (4,430) | 4,410 (4,399) |
| Slow unit, judged, listed at 6,564 | 6,564 | 6,568 |
| Packed TRELLIS_COMB | 58,607 | 58,597 |
| Flip-flop tile bound | 7,869 | 7,867 |
| Tiles of the eth_rx_clk and eth_tx_clk groups | 119 and 149 | 117 and 149 |

The 24 new flip-flops (18 on eth_rx_clk, 6 on eth_tx_clk) are flags that share the reset and clear of the registers beside them, and the two Ethernet clocks need two tiles fewer. `ff_tiles` gives the ethernet owner 249 tiles against 234, because it names each solve_clk group after its LSR net and some of those nets took names from the Ethernet side in this netlist. The budget stage fails on the slow unit, whose RTL is unchanged, at 6,568 against its listed 6,564. That is the drift between whole-image runs that the previous rounds recorded.

## Not checked

Seed 4, run once on 9ad6e9d, gave eth_rx_clk 197.98, eth_tx_clk 180.86, solve_clk 163.45 and mem_clk 152.77 MHz. Seeds 5 and up and the full place and route of the image were not run. Between the intermediate commits the figures moved by up to 20 MHz on one seed with no change on that clock's own paths, so a single seed says little about the margin. The pin-level behaviour was checked by simulation (`make eth-test`, `make eth-test-full` and the top-level bench), and no formal equivalence check against 0f85fe9 was run.
