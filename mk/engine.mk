# Fast subnet engine: lint, unit testbench and out-of-context timing

ENGINE_BUILD := $(BUILD)/engine
ENGINE_RTL := rtl/engine/engine_pkg.sv rtl/engine/engine_mult.sv rtl/engine/engine_ram.sv \
              rtl/engine/engine_row.sv rtl/engine/fast_engine.sv
ENGINE_TB := $(ENGINE_BUILD)/tb/Vfast_engine

# Name the model library here, mk/model.mk is read after this file
ENGINE_MODEL := $(BUILD)/model/libdovetail_model.a

.PHONY: engine-lint engine-test ooc-engine

YOSYS_LATTICE := /usr/local/share/yosys/lattice

# Lint the simulation view, then the synthesis view against the installed cell port lists.
# SPECIFYIGN is raised by the specify blocks of the cell files before the waiver file applies.
engine-lint:
	verilator --lint-only -Wall --top-module fast_engine $(ENGINE_RTL)
	verilator --lint-only -Wall -Wno-SPECIFYIGN -DSYNTHESIS -DENGINE_CARRY_CELLS -DNO_INCLUDES --top-module fast_engine \
	  rtl/engine/engine_lint.vlt -I$(YOSYS_LATTICE) \
	  -v $(YOSYS_LATTICE)/cells_bb_ecp5.v -v $(YOSYS_LATTICE)/cells_sim_ecp5.v $(ENGINE_RTL)

$(ENGINE_TB): $(ENGINE_RTL) tb/engine/engine_tb.cpp $(ENGINE_MODEL)
	@mkdir -p $(ENGINE_BUILD)/tb
	rm -f $@
	verilator --cc --exe --build -j 2 -DENGINE_TB --top-module fast_engine --Mdir $$(realpath $(ENGINE_BUILD)/tb) \
	  -CFLAGS "-O2 -std=c++17 -I$(CURDIR)/model/include" \
	  -LDFLAGS "$(abspath $(ENGINE_MODEL))" \
	  $(ENGINE_RTL) $(CURDIR)/tb/engine/engine_tb.cpp

engine-test: engine-lint $(ENGINE_TB)
	$(PYTHON) tb/engine/run_engine_tests.py $(ENGINE_TB)

CHECK_TARGETS += engine-test
FULL_TARGETS += ooc-engine

# Out-of-context place and route, two seeds side by side
ENGINE_OOC   := $(ENGINE_BUILD)/ooc
ENGINE_SEEDS ?= 1 2
ENGINE_FREQ  ?= 120
ENGINE_CELLS := -v /usr/local/share/yosys/ecp5/cells_bb.v -v /usr/local/share/yosys/ecp5/cells_sim.v

$(ENGINE_OOC)/fast_engine.json: $(ENGINE_RTL)
	@mkdir -p $(@D)
	@echo "ooc-engine: synth_ecp5 of fast_engine"
	yosys -q -l $(@D)/synth.log \
	  -p "read_slang --allow-lib-module-redef --blackboxed-module CCU2C -DENGINE_CARRY_CELLS $(ENGINE_CELLS) $(ENGINE_RTL) --top fast_engine" \
	  -p "synth_ecp5 -top fast_engine -nowidelut -json $@.new" \
	  -p "tee -q -o $(@D)/stat.txt stat"
	mv $@.new $@

$(ENGINE_OOC)/seed%/pnr.log: $(ENGINE_OOC)/fast_engine.json
	@mkdir -p $(@D)
	@echo "ooc-engine: nextpnr-ecp5 seed $* at $(ENGINE_FREQ) MHz"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --json $< \
	  --freq $(ENGINE_FREQ) --placer static --seed $* --threads 1 \
	  --report $(@D)/report.json --detailed-timing-report --log $@.new > /dev/null 2>&1 || true
	mv $@.new $@

ooc-engine: $(ENGINE_OOC)/fast_engine.json
	$(MAKE) -j2 $(foreach s,$(ENGINE_SEEDS),$(ENGINE_OOC)/seed$(s)/pnr.log)
	$(PYTHON) flow/ooc_engine/check_ooc.py --stat $(ENGINE_OOC)/stat.txt --freq $(ENGINE_FREQ) \
	  $(foreach s,$(ENGINE_SEEDS),$(ENGINE_OOC)/seed$(s)/pnr.log)
	$(foreach s,$(ENGINE_SEEDS),$(PYTHON) flow/ooc_engine/loop_timing.py --netlist $(ENGINE_OOC)/fast_engine.json \
	  --report $(ENGINE_OOC)/seed$(s)/report.json --freq $(ENGINE_FREQ) &&) true
