# Synthesis sources of dovetail_top, packages first
rtl/engine/engine_pkg.sv
rtl/engine/engine_mult.sv
rtl/engine/engine_ram.sv
rtl/engine/engine_row.sv
rtl/engine/fast_engine.sv
rtl/timing/cdc_sync.sv
rtl/timing/cdc_mailbox.sv
rtl/timing/substep_timer.sv
rtl/timing/plant_sequencer.sv
rtl/gate/gate_capture.sv
rtl/gate/gate_capture_unit.sv
rtl/interface/channel_extrapolator.sv
rtl/slow/slow_port_sums.sv
rtl/slow/slow_solver.sv
rtl/slow/slow_unit.sv
rtl/supervisor/clock_monitor.sv
rtl/supervisor/supervisor.sv
rtl/link/link_sync.sv
rtl/link/link_scaler.sv
rtl/link/link_set_cdc.sv
rtl/link/link_safe_cdc.sv
rtl/link/link_frame.sv
rtl/link/link_serializer.sv
rtl/link/link_tx.sv
rtl/link/link_top.sv
rtl/sdram/sdram_pkg.sv
rtl/sdram/sdram_secded.sv
rtl/sdram/sdram_controller.sv
rtl/sdram/sdram_core.sv
rtl/sdram/sdram_pins.sv
rtl/sdram/sdram_registers.sv
rtl/sdram/sdram_subsystem.sv
rtl/eth/eth_pkg.sv
rtl/eth/eth_fifo.sv
rtl/eth/eth_rx.sv
rtl/eth/eth_tx.sv
rtl/eth/eth_tx_write.sv
rtl/eth/eth_rx_read.sv
rtl/eth/eth_mdio.sv
rtl/eth/eth_regs.sv
rtl/host/host_screen.sv
rtl/eth/eth_core.sv
rtl/eth/eth_port.sv
rtl/scope/scope_select.sv
rtl/scope/scope_control.sv
rtl/scope/scope_fifo.sv
rtl/scope/capture_writer.sv
rtl/scope/scope.sv
rtl/host/register_arbiter.sv
rtl/host/host_watchdog.sv
rtl/host/host_answer_ram.sv
rtl/host/host_protocol.sv
rtl/host/host_transmit.sv
rtl/host/host_readout.sv
rtl/host/host_port.sv
rtl/top/reset_sync.sv
rtl/top/domain_reset.sv
rtl/top/clock_gen.sv
rtl/top/jtag_bridge.sv
rtl/top/register_block.sv
rtl/top/state_snapshot.sv
rtl/top/dovetail_top.sv
