# Host side of the top-level testbench

The host side of the top-level testbench reaches the image only through its pins. A PHY model drives the RGMII receive pins and checks the transmit pins, a small network stack carries ARP, ICMP echo and UDP, and a host client speaks the register and readout protocol of the interface guide (Ports and registers, section Host port) with the rules of the host protocol page. The expected scope samples come from the bit-exact model, so a record read back over the host port is compared with the model word for word.

| File | Contents |
|---|---|
| `rgmii_phy.hpp`, `rgmii_phy.cpp` | PHY model: receive generator on its own drifting 125 MHz clock, transmit checker, MDIO side |
| `net.hpp`, `net.cpp` | Ethernet, ARP, IPv4 with header checksum, ICMP echo and UDP encode and decode, CRC-32 |
| `host_client.hpp`, `host_client.cpp` | Host stack on a PHY and the protocol client |
| `protocol_cases.hpp`, `protocol_cases.cpp` | Replay of the host cases in `tests/cases/protocol` |
| `probes.hpp`, `probes.cpp` | Expected probe words and the record comparison |
| `responder.hpp`, `responder.cpp` | Stand-in for the host port, used by the self test only |
| `host_bench.hpp`, `host_bench.cpp` | The host side bound to a `tb::Bench` |
| `scenarios.cpp` | Top-level scenarios through the host port |
| `scenarios_eth.cpp` | Top-level scenarios of the Ethernet side: MDIO, board reset, MAC counters |
| `selftest.cpp` | Self test without RTL |
| `rgmii_loop.sv`, `rgmii_loop_test.cpp` | The PHY model through the IDDRX1F and ODDRX1F models |

## PHY model

The receive clock `rgmii_rxc` runs at 125 MHz times (1 + ppm) from the model's own time base, with its first rising edge at the chosen phase. The model changes `rgmii_rxd` and `rgmii_rx_ctl` 2.0 ns before every clock edge, which stands in for the clock network delay that places the sampling point inside the eye on the device, because a zero-delay simulation has no such delay. On the rising edge it presents bits 3..0 and RX_DV, on the falling edge bits 7..4 and RX_DV xor RX_ER. Between frames it sends the in-band status nibble 0xD (link up, 1000 Mb/s, full duplex) on both edges with RX_DV and RX_ER low, which a MAC must ignore.

While `phy_reset_n` is low the model sends idle, holds its queue and ignores the transmit pins, as a PHY in reset would. The MAC holds the PHY in reset for `PHY_RESET_CYCLES` after its own reset, so set that parameter small in the `DOVETAIL_TB` build, because `connect` waits at most 100 µs for the release. Set `check_in_reset` to check the transmit pins in reset as well, and every frame seen there is marked `phy_in_reset`.

`stop_clock` holds `rgmii_rxc` low from its next rising edge, and drops that edge even when its data is already on the pins. `start_clock` starts the clock again with a rising edge 8 ns later. A PHY whose own reset follows the board reset is modelled this way.

A frame is queued without its FCS and leaves with 7 preamble bytes, the SFD, the FCS and 12 idle cycles. `SendOptions` give a bad FCS, another preamble length, RX_ER in one byte and a shorter gap. Too short and too long frames are queued as such, without padding.

The transmit checker samples `rgmii_txd` and `rgmii_tx_ctl` on both edges of `rgmii_txc`. Every frame that the image sends must have exactly 7 bytes of 0x55 and the SFD, a good FCS, 64 to 1,518 bytes from the destination address to the FCS, no TX_ER, and at least 12 idle cycles before it. Each fault is counted in `PhyCounters` and listed with the frame.

## MDIO side

`MdioPhy` is the management side of a clause 22 PHY at address 1 (IEEE 802.3, clause 22). It samples `mdio` at every rising edge of `mdc`, waits for 32 ones, and takes the next 0 and the 31 bits after it as one frame, however long MDC stops in between, because a clause 22 PHY has no time-out. A frame whose second start bit is 0 is dropped. The count of preamble ones starts again after every frame, so ones that complete a cut frame do not count towards the next preamble. A read of its own address is answered with 0 in the second turnaround bit and then the 16 data bits, each bit set up after the rising edge before it. A write of its own address is taken whatever its turnaround bits. Every whole frame is logged with its fields in `frames`.

| Register | Reset value | Access |
|---|---|---|
| 0 | 0x1140 | read and write |
| 1 | 0x796D | read only |
| 2, 3 | 0 | read only |
| 4 to 31 | 0 | read and write |

`phy_reset_n` low returns the registers to these values and the frame search to its start. The harness brings the pin out as follows, and a `pullup` on `mdio` stands for the board's pull-up, so the pin reads 1 while neither side drives it.

| Harness signal | Direction | Use |
|---|---|---|
| `mdc` | out | MDC pin |
| `mdio_level` | out | Level of the `mdio` pin |
| `mdio_image_drives` | out | Output enable of the image's `mdio` driver (`dut.mdio_oe`) |
| `mdio_phy_drives`, `mdio_phy_level` | in | Drive of `mdio` by the PHY model |

The bench has no MDIO hook, so `host_mdio_cut` steps the model from `Bench::edge_hook` after every solve_clk edge, the only edges on which MDC changes, and the model's drive reaches the pin at the next evaluation.

## Host client

`HostStack` resolves the image's MAC with ARP, answers ARP for the host, pings, and wraps each request in UDP to port 17750 with a UDP checksum. It counts as bad every frame from the image with a line fault or a bad IPv4 header checksum, and every UDP answer with a TTL other than 64, DF clear or a source port other than 17750.

`HostClient` keeps the session, the tag and the next sequence. A request is resent unchanged after 30 µs without an answer, up to four times. An answer is matched by session, sequence and opcode, and an answer that matches nothing outstanding is kept in the inbox and ignored.

| Operation | Behaviour |
|---|---|
| `open`, `open_with` | `open` draws a new tag (xorshift, seeded per client with `seed_tags`), `open_with` takes one. Both wait for the answer with that tag |
| `read`, `write`, `command` | One sequenced request. OK, ERROR and UNCORRECTABLE advance the sequence, BUSY and STALE do not, and STALE ends the session |
| `write_blocks` | Runs of consecutive addresses, up to 256 words per request and at most 4 requests outstanding, counted as a span from the oldest unanswered. On BUSY it waits 2 µs and resends from the busy request, and gives up after 40 µs |
| `readout` | Sends the request, collects the data frames of its session and sequence, checks that each one sits on a 364-word boundary, is in offset order and carries the right number of words, and asks again for the missing ranges, up to four passes |

A word of a readout has the status of its frame. An ERROR frame carries no words and covers the 364 words from its offset, or the rest of the request. A request whose acknowledgement is ERROR (length 0, or a range past word 2^25) marks its whole range ERROR and expects no frames.

## Expected probe words

After every model step the bench hands the step to `ProbeExpect`, which forms a sample set on every even n. Probe p takes `Model::source_value` of its source select, so a leg duty is the model's upper conduction count NU of the step and a slow-network node is the V(m) that the model's readers see from offset 24 of slow step m. It keeps bits (31-s)..(16-s) with s its shift, saturated to 16 bits when the dropped upper bits are not a sign extension. Word w of a set holds probe 2w in bits 15..0 and probe 2w+1 in bits 31..16. `compare` takes the model step of offset 0, or searches it and then requires one start only, and compares every word. Sets form only on model steps, so a record must not span a halt of the plant, where the scope keeps forming sets.

## Self test

```
make hosttb-selftest
```

The self test needs no RTL. It runs in about 10 s, and the whole target takes about 55 s from clean on one core. Two PHY models are joined pin to pin at +100 ppm and -100 ppm, and the host client talks to the stand-in port (`responder.cpp`), which is written from the interface guide. It checks the codecs against known values, 40 back-to-back frames of 60 to 1,514 bytes at the minimum gap, the drift of the two clocks, each faulty frame kind, the client's window, BUSY, STALE, replay, reordering and host restart, readout with lost frames, UNCORRECTABLE and ERROR frames, the probe words on a one-leg plant for every source kind, all eight host cases, and the seven cases in `tests/cases/hosttb/bad`, each of which must fail. It ends with `N passed, N failed`.

The target then builds the self test once for each planted fault, and each of these builds must fail.

| Fault | Planted in | Caught by |
|---|---|---|
| 1 | the stand-in executes a copy within the window again | the replay check of the client, and two host cases |
| 2 | the PHY's FCS leaves out the last byte | every frame check |
| 3 | the internet checksum is not complemented | the known header checksum and every round trip |
| 4 | the stand-in's data frames after the first are one word late | the readout frame checks |

`make hosttb-loop` checks the PHY model's pin conventions against the primitive models that the top level uses. `rgmii_loop.sv` samples the receive pins with IDDRX1F on `rgmii_rxc` and sends both samples back with ODDRX1F on the same clock, with `rgmii_txc` from an ODDRX1F on a clock 2.0 ns later. The PHY model sends 24 frames of 60 to 1,514 bytes at the minimum gap, one of them with RX_ER, and must get every frame back bit for bit, with TX_ER in that frame only and the gap kept. The same loop with the two samples of each pin swapped (`tests/cases/hosttb/rgmii_loop_swapped.sv`) must fail. Both builds take about 30 s.

## Binding to the top-level bench

`HostBench` is the `tb::RegisterPort` of every top-level scenario, and `HostAttachment` in `tb_top.cpp` binds it to a `tb::Bench`. The bench calls the PHY through four hooks:

| Hook | Use |
|---|---|
| `phy_next_fs` | The PHY's next pin change, taken with the next clock edge in `step_clocks`, so that a PHY edge is its own instant |
| `phy_drive` | The receive pins, set just before `eval` |
| `phy_sample` | The transmit pins and `phy_reset_n`, sampled just after `eval` |
| `step_hook` | Every model step, for the expected probe words |

The attachment also sets `solve_reset`, `tick_step`, `tripped`, `alive`, `timed_out` and `flip_sdram_bits` from the harness probes and the SDRAM model, and clears the hooks when it goes out of scope. In the `DOVETAIL_TB` build eth_tx_clk and eth_txc_clk come from the bench (`tb_eth_clk` and `tb_eth_txc_clk`, 2.0 ns apart, drifting and shifting together) and eth_rx_clk from `rgmii_rxc`, as on the device.

Every word that `HostBench` writes is announced to the bench with `Bench::expect` before the request goes out. The bench hands the write to the model when it sees the ack on the register bus, so the model takes it at the step at which the design does, whatever time the request spent on the wire. `post` and `post_words` send a request without waiting, optionally timed for an ack at a given time, and `settle` collects their answers. When a posted request was answered BUSY or STALE, or got no answer and never reached the bus, `settle` sends the client back to its sequence, because the port does not execute the requests after it either. A STALE answer opens a new session.

`flip_sdram_bits` goes straight to `sdram::Model::flip_bits` of the SDRAM model. `record_address(offset)` is optional. Without it, the SDRAM word address of a record offset is taken from the scope's record start register. `HostBench::flip_record_bits` maps the address to bank, row and column with the controller's address map (column in bits 9..0, bank in bits 11..10, row in bits 24..12). It flips data bit 5 for a single error, and data bits 5 and 20 for a double error. Until `flip_sdram_bits` is set, `host_sdram_errors` fails with "no SDRAM error injection hook".

## Addresses and registers

The image's MAC and IPv4 addresses are parameters of the MAC unit, whose defaults are 02:44:56:48:00:01 and 192.168.1.50. `HostBench` sends to 192.168.1.50 and learns the MAC by ARP, so set `host.stack.image.ip` if the top level overrides the parameter. The host is 192.168.1.1 with MAC 02:48:4f:53:54:01 and UDP port 40000.

The scenarios use these registers of the scope, the MAC and the SDRAM controller, as their register tables give them. `ScopeMap`, `MacMap` and `MemoryMap` hold the addresses.

| Address | Register | Use |
|---|---|---|
| 0x00020 | scope command | bit 0 arm, bit 1 trigger, bit 2 release, bit 3 clear of the status flags |
| 0x00021 | scope status | bits 1..0 state (0 idle, 1 armed, 2 triggered, 3 held), bit 4 arming refused, bit 6 past the top of memory |
| 0x00022 | record number | must change with every accepted arm |
| 0x00023, 0x00024 | pre-trigger depth, record length | in sets |
| 0x00028 | trigger position | pre-trigger sets kept |
| 0x00029 | record start | SDRAM word address of offset 0 |
| 0x0002B | trigger step | step index of the trigger set |
| 0x0002D | sets in the record | must equal the record length |
| 0x00066 | MAC counter clear | bit 0 |
| 0x00069 to 0x0006D | MAC counters | FCS error, short, long, RX_ER, dropped by the filter |
| 0x00040 | arbiter mode | 0 fixed, 1 round robin |
| 0x00041 | SDRAM clear | bit 0 error counts and last error words |
| 0x00042, 0x00043 | corrected and uncorrectable words | one of each after one readout |
| 0x00044, 0x00045 | last corrected and uncorrectable word | bit 31 valid, the flipped word's address |

The trigger select (0x00025) keeps its reset value, the host command alone.

A record is placed in the model by its registers. The set at offset 16 x position has the step index of the trigger set, and the sets before it are the model's sets before that one. `host_capture` also places the record by search and requires the same start. The SDRAM address of a record offset is the record start plus the offset, modulo the memory size in `HostBench::memory_words` (2^25 words). With the scope built for a smaller memory, set `memory_words` to match.

## Scenarios

| Scenario | What it does |
|---|---|
| `host_link` | eth_clk at -100 ppm against the PHY at +100 ppm. ARP, echo of 56 and 1,472 bytes, open, identity. A read inside a frame with a bad FCS, with RX_ER, of 1,530 bytes, with a bad IPv4 checksum and to port 17751 gets no answer, and a 46-byte ARP runt and an ARP request for another address no reply. The MAC counters must show one frame each with a bad FCS, RX_ER, too long and too short, and three dropped by the filter. A read of 256 words in one answer, whose copy gets the stored answer after 3 newer requests and is dropped after 4 |
| `host_capture` | `inverter_rl` loaded by block writes (every shadow word of its image) and started over the host port with its PWM, scaler outputs checked by the bench against the model as usual, 32 probes of every source kind, 64 sets before the trigger and 256 in all, readout at no less than 900 Mb/s of record data, compared word for word with the model at the place its trigger registers give, engine 0 state registers read over the host port after stopping |
| `host_one_source` | Every link channel and every probe on engine 0 (states 0 to 15 at shifts 0 and 8), a record of 256 sets compared word for word with the model, and the link words checked by the bench |
| `host_node_sources` | `coupled` with its slow-network bank, every link channel and every probe on nodes 0 to 7 at shifts 0 to 12, a record of 512 sets (20 slow steps) compared with the model |
| `host_sdram_errors` | For fixed and round-robin arbitration, a record with one bit flipped in one word and two in another. The frame with the double error must be UNCORRECTABLE and every other OK, every word but the double one must equal the model, each count must read 1 after one readout request, and the last error addresses must name the two words |
| `host_readout_rules` | The unwritten end of a triggered record, a range past its end and a released record read ERROR. An arm during the readout of a held record is refused and the streaming frames still equal the model. The next record reads back equal to the model |
| `host_overwritten` | A record of 1.5 memories on a scope built with at most 2^16 words (14 address bits gives 2^14). The overwritten start reads ERROR and the last memory equals the model. With the full memory the scenario fails, because the ring would take 838.9 ms to wrap |
| `host_watchdog` | 30 µs timeout. No fault and no `host_timeout` under requests every 10 µs. After the host falls silent, `host_timeout` must rise exactly 90 T + 2 solve_clk cycles after the last `host_alive` pulse (the detection time), and the first safe frame and the trip must follow within 10 µs of it. The fault stays latched and the plant halted under further requests, and the plant runs again only after the fault clear and restart command, checked against the model from the restart step |
| `host_record_after_reset` | A record of 40 sets held and read back, then two rounds of a mem_clk reset, the fault clear and restart once 0x00049 shows the SDRAM initialized, and a record of 120 sets triggered about 6 µs after its arm. The first reset comes while the record is held, the second 4 µs after an arm that follows a held record. Each record after a reset must show 1,920 words written in 0x0002A, and every frame must be OK and equal to the model. The SDRAM model has no power-down, so a fresh one takes over at its first complaint about CKE low in the reset |
| `host_scaler_reads` | Every scaler channel written with its own non-zero select, gain and offset, then reads of 1 to 12 words at random places in 0x00100 to 0x0017F, and in one request of four in the safe values (0x00200 to 0x0021F), each after a random pause of up to 1 µs. The 24 requests with the plant stopped and the 100 while `inverter_rl` steps must all return the written words |
| `host_watchdog_readout` | A 20 µs watchdog, a readout of 12 frames at t0, a second readout of one frame 0.7 µs later and reads at t0 + 10 µs and t0 + 20 µs. Neither `host_timeout` nor the trip may come within 20 µs of the last request, `host_timeout` must rise within 2 µs after that, and the trip must follow within 10 µs. Both readouts must stream in full and equal the model |
| `host_watchdog_busy` | A 10 µs watchdog, a read of 256 words from 0x00100 at t0 while the plant steps, so that every scaler field in it waits for a scaler pass, and a read of 0x00000 every 5 µs until every request is answered. Three reads fill the window, so the oldest one unanswered is sent again until the long read is answered. Neither `host_timeout` nor the trip may come within 10 µs of a request. After the host falls silent, `host_timeout` must rise 90 T + 2 solve_clk cycles after the last `host_alive` pulse, and the trip must follow within 10 µs. The long read must return the scaler fields and 0 from 0x00180 on, and every short read the identity |
| `host_watchdog_pulse` | Trials with T of 1 to 5 µs, each with a read A and a read B whose `host_alive` is aimed at the cycle in which `host_timeout` rises, so that `host_timeout` is high for one or two solve_clk cycles. Every rise must bring the trip and the safe frames within 10 µs of it. B must land in the first two cycles of `host_timeout` in 24 of at most 48 trials, and the aim moves by 0.3 cycles after a trial that misses them |
| `host_clear_restart` | A restart into a bank whose engine 0 descriptor has three DC links (plant fault, bit 8), `inverter_rl` loaded into the other bank, then one write of 0x7 to 0x00002. The plant must run with no fault latched, and is then compared with the model for 100 sub-steps |
| `host_restart_cases` | `host_open_copy_keeps_session`, `host_stale_open_copy`, `host_replay_not_executed`, `host_window_from_oldest` |
| `host_reset_case` | `host_register_reset` |
| `host_swap_cases` | `host_busy_while_halted`, `host_swap_cutoff` |
| `host_old_copy_case` | `host_old_copy_dropped`, 65,532 requests and about 45 ms of simulated time, with `--full` only |
| `host_mdio_cut` | A write of df5b to PHY register 9, then a write of its complement 20a4 cut by a solve_clk reset (2 written to 0x00009) at ten points from the preamble to the last data bit. After a new session, a read of register 1 and a write to register 10, register 9 must hold df5b or 20a4, the read must return 796d, register 10 must hold the value written and the PHY must have taken no write that was not sent whole. The MDIO model is reset before each cut |
| `host_replies_after_reset` | One ARP and one echo request answered, then four board resets of 1 to 4 µs with `rgmii_rxc` stopped from the fall of `reset_n` until 2 to 8 µs after the release. No frame may appear on the transmit pins for 40 µs, whatever `phy_reset_n` is, and a new ARP and echo request must then get one reply each. The SDRAM model is replaced at each release, because it models no power-down and the controller holds CKE low in reset |
| `host_counter_after_reset` | 0x00068 after a solve_clk reset, first with an even and then with an odd number of good frames since the board reset, the write of 0x00009 included. It must count exactly the frames sent after the reset, the request that reads it included, and before each reset it must equal the frames sent since the last one |

A request can be timed to within about one solve_clk cycle of its `host_alive` pulse. `after_rxc_rise` runs the bench to just after a rise of `rgmii_rxc`, so that a frame queued on the idle PHY starts 6 ns later, and what is left is the crossing into solve_clk. `host_watchdog_pulse` takes the mean time from such a one-word read to its `host_alive` pulse over eight reads and every B (about 802 ns), and sends B that long before the cycle it aims at. `WatchdogTrace` in `scenarios.cpp` follows `host_alive`, `host_timeout` and the trip lines at every solve_clk rise.

The case scenarios load `inverter_rl` into both banks first, so that no restart or swap in a case faults, and leave the gate records unaligned, so the model does not step. A `reset solve_clk` step is sent as a write of 0x2 to 0x00009 in the case's session with the next sequence. In `host_register_reset` the request `r3` sent after the reset pulse may reach the port after the 206 ns reset has ended, because a request needs at least 0.67 µs on the wire, and the port then answers STALE. The replay accepts `none | stale` for it and prints the change.

## Status

| Run | Result |
|---|---|
| `make hosttb-selftest` | 79 passed, 0 failed. Each of the four planted faults fails (3, 27, 35 and 2 checks) |
| `make hosttb-loop` | 3 passed, 0 failed. The swapped loop fails all 3 |
| Host scenarios in `make tb-test` on the complete image | every one passes, apart from those listed in `known_failures.txt`, which fail with the listed text |
| `host_overwritten` on the 2^14-word build | 14 passed, 0 failed |
| `host_capture` with 4,096 sets and `host_old_copy_case` (`--full`) | 16 and 9 passed, 0 failed |

The testbench faults found on the first runs against the image are described in the run record of the pin-level bench.
