# Smoke test of the synthesized netlist under the top-level testbench

NETLIST_BUILD   := $(BUILD)/netlist
NETLIST_RTL      = $(shell sed -e 's/\#.*//' rtl/sources.f)
NETLIST_CELLS   := /usr/local/share/yosys/ecp5
NETLIST_VERILOG := $(NETLIST_BUILD)/netlist.v
NETLIST_SIM     := $(NETLIST_BUILD)/sim/Vtb_harness
NETLIST_SCENARIO ?= start
NETLIST_JOBS    ?= 2
# The netlist's C++ is too large for -O2 in useful time, so the model code is built at -O0
NETLIST_OPT     ?= -O0

.PHONY: netlist-synth netlist-smoke

FULL_TARGETS += netlist-smoke netlist-smoke-bad

# Synthesize the testbench view with the release script and read options, probes brought out as ports
$(NETLIST_VERILOG): $(NETLIST_RTL) rtl/sources.f flow/synth.ys flow/netlist/probes.ys mk/flow.mk
	@mkdir -p $(@D)
	@echo "netlist-synth: synth_ecp5 of the DOVETAIL_TB view"
	ln -sfn $(CURDIR)/rtl $(@D)/rtl
	cd $(@D) && TMPDIR=/tmp yosys -q -l synth.log \
	    -p "read_slang -DDOVETAIL_TB --allow-lib-module-redef $(SYNTH_DEFINES) -v $(NETLIST_CELLS)/cells_bb.v -v $(NETLIST_CELLS)/cells_sim.v \
	        $(addprefix $(CURDIR)/,$(NETLIST_RTL)) --top dovetail_top" \
	    -p "script $(CURDIR)/flow/netlist/probes.ys" \
	    -p "script $(CURDIR)/flow/synth.ys" \
	    -p "write_verilog -noattr netlist.v.new"
	grep -E '^ +[0-9]+ +[A-Z$$]' $(@D)/utilization.txt
	awk -f flow/netlist/inverted_pins.awk $@.new || { echo "netlist-synth: FAIL an inverted block pin, which the cell models leave out"; exit 1; }
	mv $@.new $@

netlist-synth: $(NETLIST_VERILOG)

# Check the inverted-pin filter on a flip-flop it must pass and a multiplier it must refuse
.PHONY: netlist-pins-check
CHECK_TARGETS += netlist-pins-check

netlist-pins-check:
	@echo "netlist-pins-check: an inverted flip-flop enable must pass"
	awk -f flow/netlist/inverted_pins.awk tests/cases/netlist/inverted_ff.v
	@echo "netlist-pins-check: an inverted multiplier enable must be refused"
	@if awk -f flow/netlist/inverted_pins.awk tests/cases/netlist/inverted_block_pin.v; then \
	    echo "netlist-pins-check: FAIL the inverted multiplier pin passed"; exit 1; \
	else echo "netlist-pins-check: inverted multiplier pin refused as expected"; fi

# Verilate the netlist with the installed cell models and the memory and multiplier models.
# cells_sim.v declares DP16KD as an empty black box, so the model files come first and the
# duplicate declaration is waived. The tri-state buffers of the link pins come from simcells.v.
NETLIST_MODELS := tb/netlist/cells/DP16KD.v tb/netlist/cells/MULT18X18D.v tb/netlist/fault_switch.cpp
NETLIST_DEPENDS = $(NETLIST_VERILOG) tb/netlist/tb_harness.sv $(TB_SOURCES) tb/top/bench.hpp \
                  tb/top/link_decoder.hpp tb/sdram/sdram_model.hpp $(wildcard tb/top/host/*.hpp) $(MODEL_LIBRARY)

define netlist_verilate
	@mkdir -p $(@D)
	@echo "netlist-build: verilating the netlist, log in $(@D)/verilate.log"
	/usr/bin/time -f "netlist-build: %e s elapsed, %M kB" \
	verilator --cc --exe --build -j $(NETLIST_JOBS) --timescale 1ns/1ps --top-module tb_harness --output-split 20000 \
	  -Wno-fatal -Wno-MODDUP -Wno-SPECIFYIGN -Wno-PINMISSING -y tb/prims -I$(NETLIST_CELLS) --Mdir $(@D) -o Vtb_harness \
	  -CFLAGS "$(TB_CXXFLAGS)" -LDFLAGS "$(abspath $(MODEL_LIBRARY))" \
	  -MAKEFLAGS "OPT_FAST=$(NETLIST_OPT) OPT_SLOW=$(NETLIST_OPT) OPT_GLOBAL=-O2" \
	  $(addprefix $(CURDIR)/,$(1)) -v $(NETLIST_CELLS)/cells_sim.v -v /usr/local/share/yosys/simcells.v $(NETLIST_VERILOG) \
	  tb/netlist/tb_harness.sv $(addprefix $(CURDIR)/,$(TB_SOURCES)) > $(@D)/verilate.log 2>&1 \
	  || { tail -40 $(@D)/verilate.log; exit 1; }
endef

$(NETLIST_SIM): $(NETLIST_DEPENDS) $(NETLIST_MODELS)
	$(call netlist_verilate,$(NETLIST_MODELS))

netlist-smoke: $(NETLIST_SIM) plants
	@echo "netlist-smoke: scenario $(NETLIST_SCENARIO) on the netlist"
	/usr/bin/time -f "netlist-smoke: %e s elapsed" $(NETLIST_SIM) $(NETLIST_SCENARIO) --plants $(PLANT_DIR)

# The same netlist with multipliers that ignore their sign inputs must fail the scenario.
# The fault is switched on at run time (NETLIST_UNSIGNED_MULTIPLIERS=1), so no second build is needed.
# Only a run that reaches the scenario's summary line with failed checks counts, because a
# crash proves nothing.
NETLIST_BAD := $(NETLIST_BUILD)/bad

.PHONY: netlist-smoke-bad
netlist-smoke-bad: $(NETLIST_SIM) plants
	@mkdir -p $(NETLIST_BAD)
	@echo "netlist-smoke-bad: scenario $(NETLIST_SCENARIO) with unsigned multipliers must fail"
	@if NETLIST_UNSIGNED_MULTIPLIERS=1 /usr/bin/time -f "netlist-smoke-bad: %e s elapsed" $(NETLIST_SIM) \
	    $(NETLIST_SCENARIO) --plants $(PLANT_DIR) > $(NETLIST_BAD)/run.log 2>&1; then \
	    echo "netlist-smoke-bad: FAIL the unsigned multipliers passed"; exit 1; fi
	@grep -m5 FAIL $(NETLIST_BAD)/run.log; grep -E "passed, [0-9]+ failed|elapsed" $(NETLIST_BAD)/run.log
	@if grep -Eq '^  $(NETLIST_SCENARIO): [0-9]+ passed, [1-9][0-9]* failed' $(NETLIST_BAD)/run.log; then \
	    echo "netlist-smoke-bad: unsigned multipliers refused as expected"; \
	else echo "netlist-smoke-bad: FAIL the run ended without a failed check of $(NETLIST_SCENARIO)"; exit 1; fi

# DP16KD model against the memories that yosys maps to its three inferred settings
# (9 and 18 bits read-before-write, 36-bit simple dual port), and a model that reads the
# wrong 9-bit half, which must fail
NETLIST_DP16KD := $(NETLIST_BUILD)/dp16kd

.PHONY: netlist-dp16kd
CHECK_TARGETS += netlist-dp16kd

define netlist_dp16kd_build
	verilator --binary --timing -j 1 -Wno-fatal -Wno-MODDUP -Wno-lint -Wno-style -Wno-SPECIFYIGN -I$(NETLIST_CELLS) \
	  --top-module dp16kd_tb --Mdir $(1) -o dp16kd_tb $(2) $(NETLIST_CELLS)/cells_sim.v \
	  tests/cases/netlist/dp16kd_memories.v $(NETLIST_DP16KD)/mapped.v tb/netlist/dp16kd_tb.sv > $(1).log 2>&1 \
	  || { tail -20 $(1).log; exit 1; }
endef

netlist-dp16kd: tests/cases/netlist/dp16kd_memories.v tests/cases/netlist/swapped_halves.sed tb/netlist/dp16kd_tb.sv tb/netlist/cells/DP16KD.v
	@mkdir -p $(NETLIST_DP16KD)
	@echo "netlist-dp16kd: mapping the test memories with synth_ecp5"
	yosys -q -l $(NETLIST_DP16KD)/synth.log -p "read_verilog tests/cases/netlist/dp16kd_memories.v" \
	    -p "synth_ecp5 -top dp16kd_memories -nowidelut" -p "rename dp16kd_memories dp16kd_mapped" \
	    -p "write_verilog -noattr $(NETLIST_DP16KD)/mapped.v"
	@echo "netlist-dp16kd: model against the memories"
	$(call netlist_dp16kd_build,$(NETLIST_DP16KD)/good,tb/netlist/cells/DP16KD.v)
	$(NETLIST_DP16KD)/good/dp16kd_tb | tee $(NETLIST_DP16KD)/good.run
	@grep -q '^1 passed, 0 failed$$' $(NETLIST_DP16KD)/good.run
	@echo "netlist-dp16kd: a model that reads the wrong 9-bit half must fail"
	sed -f tests/cases/netlist/swapped_halves.sed tb/netlist/cells/DP16KD.v > $(NETLIST_DP16KD)/DP16KD_swapped.v
	@if cmp -s tb/netlist/cells/DP16KD.v $(NETLIST_DP16KD)/DP16KD_swapped.v; then echo "netlist-dp16kd: FAIL the sed script changed nothing"; exit 1; fi
	$(call netlist_dp16kd_build,$(NETLIST_DP16KD)/bad,$(NETLIST_DP16KD)/DP16KD_swapped.v)
	$(NETLIST_DP16KD)/bad/dp16kd_tb > $(NETLIST_DP16KD)/bad.run
	@if grep -q '^0 passed, 1 failed$$' $(NETLIST_DP16KD)/bad.run; then \
	    grep -m2 FAIL $(NETLIST_DP16KD)/bad.run; echo "netlist-dp16kd: swapped halves refused as expected"; \
	else echo "netlist-dp16kd: FAIL the swapped model was not refused"; exit 1; fi
