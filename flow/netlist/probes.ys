# Testbench probes of the whole image
hierarchy -top dovetail_top

# Flatten before the release script does, because the harness reads nets inside the engines, the gate capture, the link and the SDRAM pins
proc
flatten

# Keep the probed nets as ports
expose w:substep_tick w:substep_phase w:step_valid w:step_restart w:step_index w:gate_record w:gate_phase
expose w:safe_active w:swap_pending w:gate_rst w:solve_rst w:mem_rst w:state_valid w:link_disable w:slow_late
expose w:host_alive w:host_timeout w:bus_req w:bus_we w:bus_addr w:bus_wdata w:bus_ack w:bus_rdata
expose w:engine_[0].step_done w:engine_[1].step_done w:engine_[2].step_done w:engine_[3].step_done
expose w:engine_[0].tick_error w:engine_[1].tick_error w:engine_[2].tick_error w:engine_[3].tick_error
expose w:engine_[0].core.state w:engine_[1].core.state w:engine_[2].core.state w:engine_[3].core.state
expose w:mdio_oe w:sdram.pins.dq_enable w:gates.capture.record_valid w:gates.capture.record_pins w:gates.deglitch_gate
expose w:link.result_valid w:link.result_index w:link.result_word w:link.set_done
expose w:link.set_cdc.acknowledge w:link.set_cdc.live_word w:link.tx.builder.position

# Name the ports as the netlist harness connects them
# The link keeps no copy of its newest channel 0 word, so the harness rebuilds it from the scaler result.
cd dovetail_top
rename substep_tick probe_tick
rename substep_phase probe_phase
rename step_valid probe_step_valid
rename step_restart probe_step_restart
rename step_index probe_step_index
rename gate_record probe_gate_record
rename gate_phase probe_gate_phase
rename safe_active probe_safe_active
rename swap_pending probe_swap_pending
rename gate_rst probe_gate_rst
rename solve_rst probe_solve_rst
rename mem_rst probe_mem_rst
rename state_valid probe_state_valid
rename link_disable probe_link_disable
rename slow_late probe_slow_late
rename host_alive probe_host_alive
rename host_timeout probe_host_timeout
rename bus_req probe_bus_req
rename bus_we probe_bus_we
rename bus_addr probe_bus_addr
rename bus_wdata probe_bus_wdata
rename bus_ack probe_bus_ack
rename bus_rdata probe_bus_rdata
rename engine_[0].step_done probe_step_done_0
rename engine_[1].step_done probe_step_done_1
rename engine_[2].step_done probe_step_done_2
rename engine_[3].step_done probe_step_done_3
rename engine_[0].tick_error probe_tick_error_0
rename engine_[1].tick_error probe_tick_error_1
rename engine_[2].tick_error probe_tick_error_2
rename engine_[3].tick_error probe_tick_error_3
rename engine_[0].core.state probe_state_0
rename engine_[1].core.state probe_state_1
rename engine_[2].core.state probe_state_2
rename engine_[3].core.state probe_state_3
rename sdram.pins.dq_enable probe_dq_enable
rename mdio_oe probe_mdio_enable
rename gates.capture.record_valid probe_record_close
rename gates.capture.record_pins probe_record_pins
rename gates.deglitch_gate probe_deglitch_gate
rename link.result_valid probe_result_valid
rename link.result_index probe_result_index
rename link.result_word probe_result_word
rename link.set_done probe_set_done
rename link.set_cdc.acknowledge probe_set_taken
rename link.set_cdc.live_word probe_live_word
rename link.tx.builder.position probe_frame_position
cd ..
