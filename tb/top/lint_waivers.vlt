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

// Sequencer and extrapolator outputs that only the unit testbenches use
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dovetail_top.sv" -match "*'step_restart'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dovetail_top.sv" -match "*'bank_next'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dovetail_top.sv" -match "*'next_index'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dovetail_top.sv" -match "*'swap_commit_index'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dovetail_top.sv" -match "*'slow_offset'*"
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
