`verilator_config

// The primitive models stand in for the device and are not part of the design
lint_off -file "*tb/prims/*"

// The file waiver above does not reach ZERODLY, which is raised before it applies
lint_off -rule ZERODLY -file "*tb/prims/*"

// Unused outputs of primitives and units are left open by name on purpose
lint_off -rule PINCONNECTEMPTY -file "*rtl/*"

// Gate capture outputs kept for testbenches only
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dovetail_top.sv" -match "*'gate_phase'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dovetail_top.sv" -match "*'gate_aligned'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dovetail_top.sv" -match "*'record_fresh'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dovetail_top.sv" -match "*'record_margin'*"

// Engine and link outputs read by the top-level testbench through its probes
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dovetail_top.sv" -match "*'step_done'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dovetail_top.sv" -match "*'step_count'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dovetail_top.sv" -match "*'terminal'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dovetail_top.sv" -match "*'safe_active'*"

// Extrapolator outputs that only the unit testbenches use
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dovetail_top.sv" -match "*'ext_operand_next'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dovetail_top.sv" -match "*'ext_next_ready'*"

// The per-pair shoot-through flags are summed per engine for the fault register
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dovetail_top.sv" -match "*'shoot_through'*"

// Register decode keeps the full address and a spare domain toggle bit
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dovetail_top.sv" -match "*'engine_offset'[15:14]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dovetail_top.sv" -match "*'domain_reset_toggle'[3]*"

// Open issue: the host watchdog is not built, so its timeout register drives nothing
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dovetail_top.sv" -match "*'watchdog_timeout'*"

// Open issue: the engine tick error reaches no fault bit, only the testbench sees it
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dovetail_top.sv" -match "*'tick_error'*"

// Open issue: declared and never driven, to be removed from the top level
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dovetail_top.sv" -match "*'engine_restart'*"

// The testbench build bypasses both PLLs, so the reference clock goes unused there
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dovetail_top.sv" -match "*'ref_clk'*"

// Open issue: the slow-network solver is not built, so its bank writes reach nothing
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dovetail_top.sv" -match "*'slow_write'*"

// The engines' step strobes reach only the testbench probes, and the scaler takes the duties with the export stream
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dovetail_top.sv" -match "*'state_valid'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dovetail_top.sv" -match "*'duty_valid'*"

// The capture writer only writes, so its read data port stays unused
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dovetail_top.sv" -match "*'capture_rd_*"

// The scope keeps record numbers modulo 2^16, so the readout compares their low half
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dovetail_top.sv" -match "*'check_record'[31:16]*"

// Unused handshake outputs of the MAC's address mailboxes are left open by name
lint_off -rule PINCONNECTEMPTY -file "*rtl/eth/eth_core.sv"

// The MAC's FIFO and counter crossings take the other side's reset as an asynchronous assert
lint_off -rule SYNCASYNCNET -file "*rtl/eth/*"

// The MAC's transmitter counts payload words by tx_length, so the flag bits of the FIFO word are not read
lint_off -rule UNUSEDSIGNAL -file "*rtl/eth/eth_tx.sv" -match "*'fifo_data'[35:32]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/eth/eth_rx_read.sv" -match "*'fifo_data'[34]*"

// The host watchdog sits inside the host port, so its alive pulse leaves only for the testbench
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dovetail_top.sv" -match "*'host_alive'*"

// In the testbench build the direct register port replaces the JTAG bridge, so the arbiter's JTAG answer goes nowhere
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dovetail_top.sv" -match "*'jtag_ack'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dovetail_top.sv" -match "*'jtag_rdata'*"

// The slow unit's late flag is a timing assertion that only the testbench watches
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dovetail_top.sv" -match "*'slow_late'*"
