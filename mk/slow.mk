# Slow-network solver and external channels: unit testbench and out-of-context timing

SLOW_BUILD := $(BUILD)/slow
SLOW_UNIT_RTL := rtl/slow/slow_port_sums.sv rtl/slow/slow_solver.sv rtl/interface/channel_extrapolator.sv \
                 rtl/slow/slow_unit.sv
SLOW_TB := tb/slow/tb_slow_harness.sv tb/slow/tb_slow.cpp tb/slow/run_tests.py tests/cases/slow/bad_designs.txt

.PHONY: slow-test slow-test-full ooc-slow

# CI form: the coupled plant, swaps against a plant without a slow network, stops after every
# offset (on the full-size plant too), part of a period of the slow AC source, and the planted faults
slow-test: $(MODEL_LIBRARY) $(PLANT_DIR)/coupled.load $(PLANT_DIR)/inverter_rl.load $(PLANT_DIR)/coupled.stim \
           $(PLANT_DIR)/slow_ac_check.load $(PLANT_DIR)/full_size.load
	@echo "slow-test: sine table against its generator"
	@mkdir -p $(SLOW_BUILD)
	$(PYTHON) rtl/slow/make_sine_rom.py $(SLOW_BUILD)/sine_quarter.hex
	cmp rtl/slow/sine_quarter.hex $(SLOW_BUILD)/sine_quarter.hex
	@echo "slow-test: out-of-context checker on committed bad reports"
	$(PYTHON) tb/slow/check_ooc.py --selftest tests/cases/slow
	@echo "slow-test: unit testbench against the model"
	$(PYTHON) tb/slow/run_tests.py --build $(SLOW_BUILD)/ci --model $(MODEL_LIBRARY) --other inverter_rl \
	  --scenarios coupled swap restart_swap pauses slow_ac

# Full form: the 64-node network of the full-size plant, the swaps with it, a whole period
slow-test-full: $(MODEL_LIBRARY) $(PLANT_DIR)/coupled.load $(PLANT_DIR)/full_size.load $(PLANT_DIR)/coupled.stim \
                $(PLANT_DIR)/slow_ac_check.load
	$(PYTHON) tb/slow/run_tests.py --build $(SLOW_BUILD)/full --model $(MODEL_LIBRARY) --other full_size \
	  --scenarios coupled full_size swap restart_swap slow_ac_period --no-faults

CHECK_TARGETS += slow-test
FULL_TARGETS += slow-test-full ooc-slow

# Out-of-context place and route of the unit at 120 MHz, two seeds side by side
SLOW_OOC   := $(SLOW_BUILD)/ooc
SLOW_SEEDS ?= 1 2
SLOW_FREQ  ?= 120

$(SLOW_OOC)/slow_unit.json: $(SLOW_UNIT_RTL) rtl/slow/sine_quarter.hex
	@mkdir -p $(@D)
	@echo "ooc-slow: synth_ecp5 of slow_unit, hierarchy kept for the figures by part"
	yosys -q -l $(@D)/synth.log -p "read_slang $(SLOW_UNIT_RTL) --top slow_unit" \
	  -p "synth_ecp5 -top slow_unit -nowidelut -noflatten -json $@.new" -p "tee -q -o $(@D)/stat.txt stat"
	mv $@.new $@

$(SLOW_OOC)/seed%/pnr.log: $(SLOW_OOC)/slow_unit.json
	@mkdir -p $(@D)
	@echo "ooc-slow: nextpnr-ecp5 seed $* at $(SLOW_FREQ) MHz"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --json $< \
	  --freq $(SLOW_FREQ) --placer static --seed $* --threads 1 \
	  --report $(@D)/report.json --log $@.new > /dev/null 2>&1 || true
	mv $@.new $@

ooc-slow: $(SLOW_OOC)/slow_unit.json
	$(MAKE) -j2 $(foreach s,$(SLOW_SEEDS),$(SLOW_OOC)/seed$(s)/pnr.log)
	$(PYTHON) tb/slow/check_ooc.py --stat $(SLOW_OOC)/stat.txt --freq $(SLOW_FREQ) \
	  $(foreach s,$(SLOW_SEEDS),$(SLOW_OOC)/seed$(s)/pnr.log)
