# Testbench probes of the whole image
hierarchy -top dovetail_top

# Bring out the nets that the testbench harness reads inside the design
expose w:substep_tick w:substep_phase w:step_valid w:step_restart w:step_index w:gate_record w:gate_phase
expose w:safe_active w:swap_pending w:gate_rst w:solve_rst w:mem_rst w:state_valid w:engine_state w:link_disable
expose w:engine_[0].step_done w:engine_[1].step_done w:engine_[2].step_done w:engine_[3].step_done
expose w:engine_[0].tick_error w:engine_[1].tick_error w:engine_[2].tick_error w:engine_[3].tick_error

# Name the new ports as the harness does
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
rename engine_state probe_state
rename link_disable probe_link_disable
rename engine_[0].step_done probe_step_done_0
rename engine_[1].step_done probe_step_done_1
rename engine_[2].step_done probe_step_done_2
rename engine_[3].step_done probe_step_done_3
rename engine_[0].tick_error probe_tick_error_0
rename engine_[1].tick_error probe_tick_error_1
rename engine_[2].tick_error probe_tick_error_2
rename engine_[3].tick_error probe_tick_error_3
cd ..
