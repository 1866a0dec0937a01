# Out-of-context timing of the host port MAC

`make ooc-eth ETH_SEED=s` was run for seeds 1 and 2 side by side on the RTL
of commit d348f4c (yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11
`--out-of-context --placer static`, LFE5U-85F-8BG554). The run places and
routes `eth_core`, which is `eth_port` without its IDDRX1F and ODDRX1F
registers, with every clock a third above its own: eth_rx_clk and eth_tx_clk
at 166 MHz, solve_clk at 120 MHz and mem_clk at 133 MHz. Seed 1 is the
committed seed.

| Seed | eth_rx_clk at 166 | eth_tx_clk at 166 | solve_clk at 120 | mem_clk at 133 | Largest delay between clocks |
|---|---|---|---|---|---|
| 1 | 177.15 MHz | 172.95 MHz | 161.84 MHz | 165.65 MHz | 3.03 ns |
| 2 | 167.00 MHz | 170.01 MHz | 181.52 MHz | 171.64 MHz | 3.33 ns |

Both seeds pass every clock. The smallest margin is eth_rx_clk on seed 2, at
0.6% above 166 MHz. The commit before it, 8f81f19, differs only in comments
and in how three lines of the receive parser are grouped, and gave 172.44 and
171.79 MHz on eth_rx_clk and 135.78 MHz on mem_clk on seed 2. Seed 1 reports:

``
Info: Max frequency for clock    'mem_clk': 165.65 MHz (PASS at 133.01 MHz)
Info: Max frequency for clock 'eth_tx_clk': 172.95 MHz (PASS at 166.00 MHz)
Info: Max frequency for clock 'eth_rx_clk': 177.15 MHz (PASS at 166.00 MHz)
Info: Max frequency for clock  'solve_clk': 161.84 MHz (PASS at 120.00 MHz)
Info: Max delay posedge eth_rx_clk -> posedge eth_tx_clk: 3.03 ns
check_ooc: placed cells DP16KD 5, TRELLIS_COMB 3242, TRELLIS_FF 2626, TRELLIS_RAMW 16
check_ooc: LUT4 2300, CCU2C 326, 2952 LUT4 with each CCU2C counted twice, DP16KD 5, TRELLIS_FF 2626
``

The critical path of eth_rx_clk on seed 2 (5.99 ns, 1.65 ns logic and
4.33 ns routing) runs from the received byte through the IPv4 and ARP field
checks to the `fields_ok` flag. On 8f81f19, seed 2, the mem_clk path
(7.36 ns) started at the transmit FIFO's reset synchronizer and ran through
`tx_ready`, `tx_valid` and `tx_first` into the writer's word counter.
In the whole image the protocol engine's own logic in front of `tx_valid`
and `tx_first` adds to that path, so those inputs should come straight from
registers.

## Resources

| Figure | Value |
|---|---|
| LUT4 | 2,300 |
| CCU2C | 326 |
| LUT4 with each CCU2C counted twice | 2,952 |
| TRELLIS_FF | 2,626 |
| DP16KD | 5 (two per FIFO, one echo buffer) |
| TRELLIS_DPR16X4 | 16 (two copies of the counter memory) |
| Placed logic cells (TRELLIS_COMB) | 3,242 |

The unit takes 5 of the 8 EBR and 2,952 of the 4,000 LUT4 of the whole host
port, against an aim of 2,200 for this part, 34% over the aim. That leaves 3 EBR
and about 1,050 LUT4 for the register protocol and bulk readout. The largest parts
are the receive parser and the transmit frame builder, each with its CRC-32
network, the header byte selection and the metadata registers.

## From the first version to this one

The first version ran at 107 to 115 MHz on the Ethernet clocks and 102 MHz on
solve_clk. Every critical path went through a wide decision in one cycle: the
end-of-frame verdict into the FIFO pointers, the 42-byte header mux into the
line byte, the counters' adder behind a bus address decode, and logic behind
the block RAM outputs, whose clock-to-output delay of 4.26 ns leaves less than
2 ns at 166 MHz. The fixes move every such decision a cycle ahead or behind a
register, without changing the line timing:

| Step | eth_rx_clk | eth_tx_clk | solve_clk | mem_clk |
|---|---|---|---|---|
| First version, 12 counters in flip-flops, seed 1 | 107.27 | 114.76 | 101.53 | passed |
| Verdict registered, counters in distributed RAM with one adder, byte mux in two stages, seed 1 | 132.47 | 137.97 | 172.24 | 143.02 |
| FIFO output register behind the RAM, registered room flag, seed 1 | 163.75 | 168.86 | 167.36 | 150.17 |
| Header in three stages, verdict acted on a cycle later, seed 2 | 162.73 | 165.02 | 163.43 | 171.50 |
| Wide checksum folded once, echo RAM output registered, Gray pointers from registers, seed 1 | 167.56 | 186.67 | 178.48 | 154.18 |
| Header positions on six bits, reply checksum over two cycles, seed 2 | 166.28 | 174.79 | 180.44 | 165.67 |
| Registered room flag gates the FIFO writes (8f81f19), seed 1 | 172.44 | 186.36 | 178.48 | 167.06 |
| Comments and grouping only (d348f4c), seed 2 | 167.00 | 170.01 | 181.52 | 171.64 |

The counters in distributed RAM took the register slave from about 900 to
about 300 LUT4 with each CCU2C counted twice.

## Not checked

nextpnr reports no hold analysis and no I/O timing, so the RGMII budget of the
unit page rests on assumed figures. The IDDRX1F and ODDRX1F are outside this
run, and the routes from the pins to them are only placed in the whole image.
The delays between clocks are listed for this placement only. Every crossing
goes through a synchronizer, a Gray pointer or a mailbox, and nextpnr's
`set_false_path` does nothing, so these paths are timed as if they were
synchronous. The margin on eth_rx_clk is 0.6% on seed 2 and moved by 5 MHz with a change
that left the logic as it was, so the whole image must be checked again once
the unit is placed beside the others.
