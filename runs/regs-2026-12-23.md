# Register bus time-out, host watchdog and supervisor commands

The mends were run with Verilator 5.046 (`make lint`, `make registers-test`, `make host-test`, `make host-faults`, `make gate-test`, `make tb-test`, `make tb-direct`), Icarus Verilog (`make host-fourstate`) and yosys with nextpnr-ecp5 (`make synth budget`). The base is commit 71e7ebc. The top-level scenarios for these faults come from the merged branch of the testbench.

## Causes

The register block answered 0 for a unit that had not acknowledged 15 cycles after its request, and a scaler read that meets the start of a pass takes up to 19 cycles at the link unit. The scaler's late answer then met the next request to the link unit and was taken as its answer. Every other unit answers within 3 cycles.

A second readout request's answer waited in the answer handshake until the first range had been read, and the protocol engine took nothing from the receive stream meanwhile, so the requests behind it restarted the watchdog only after the first readout. The supervisor sampled `host_timeout` on sup_clk without a stretch, while the next request can drop it one solve_clk cycle after it rose. An engine keeps its plant fault set until its own restart, which comes after the sequencer's drain, so a clear in the same write as the restart found bit 8 present and the restart was refused.

## Fixes

The register block waits 31 cycles. A unit that times out is marked late, its late acknowledge is never an answer, and its next request is held until that acknowledge has come. The Register bus table now lists every unit at the bus.

A readout answered while a range streams is now answered at once. Its range and stamp wait in the unused data words of its slot, and the transmitter loads them when the streaming range has been read. Only a third readout, or a read into the waiting range's slot, is still held, and the requests that arrive behind such a hold are checked against the session, restart the watchdog and are dropped.

The supervisor stretches `host_timeout` for 8 solve_clk cycles with a counter. A write that carries both the clear and the restart hides the engines' plant faults and their stretch until the flags fall.

## Results

| Run | 71e7ebc | Now |
|---|---|---|
| `host_scaler_reads` | fails, 21 of 483 words read 0 | 12 passed, safe values read as well |
| `host_watchdog_readout` | fails, trip 21.7 µs after t0 | 14 passed |
| `host_watchdog_pulse` | fails, 7 of 16 pulses without a trip | 34 passed, 24 of 24 trials tripped |
| `host_clear_restart` | fails, faults 00100 after the write | 11 passed |
| `make registers-test` | 6 passed, 7 failed | 13 passed |
| `tb_supervisor` with the new checks, three sup_clk periods | 2, 8 and 2 failed | 124, 124 and 131 passed |
| `make host-test` | | 24 passed |
| `make host-faults` | | 7 of 7 caught |
| `make gate-test` | | 46 passed |
| `make tb-test` | | 498 passed, 1 scenario (not of these mends) failing as listed |
| `make tb-direct` | | 48 passed |

The figures of the four scenarios on 71e7ebc are those that the testbench branch recorded with them, and they were not run again here. The new host cases fail on 71e7ebc, because the third readout and the held read are answered at once there. On 71e7ebc `registers-test` shows the late answer taken by the next request:

```
FAIL unit answer after 31 cycles: a0000101 after 3 cycles, expected a0000102 after 34
```

## Area

| Figure | 71e7ebc | Now |
|---|---|---|
| LUT4 after packing | 56,135 | 56,683 |
| TRELLIS_FF | 60,245 | 60,276 |
| Ethernet MAC and protocol, LUT4 | 4,535 | 5,027 |
| Registers and supervision, LUT4 | 1,447 | 1,565 |
| Flip-flop tile bound | 7,948 | 7,948 |

The first budget run after the mends bounded the flip-flops at 7,957 tiles. The bound counts whole tiles per clock and reset net, and each cleared or conditionally reset register of the first versions had become a reset net and a tile of its own. Masking instead of clearing, plain terms for the transmitter's flags and fewer synchronized bits brought it to 7,948.

## Not checked

The out-of-context runs of the host port and the supervisor, place and route, and `make host-full` were not run. The LUT4 growth of the Ethernet MAC and protocol allocation, already over before, was not reduced further.
