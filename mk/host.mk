# Host port: unit testbench, planted faults and out-of-context timing

HOST_BUILD := $(BUILD)/host
HOST_RTL   := rtl/timing/cdc_sync.sv rtl/host/host_answer_ram.sv rtl/host/register_arbiter.sv \
              rtl/host/host_watchdog.sv rtl/host/host_protocol.sv rtl/host/host_readout.sv \
              rtl/host/host_transmit.sv rtl/host/host_port.sv
HOST_TB    := $(HOST_BUILD)/tb/Vhost_port

.PHONY: host-lint host-test host-full host-faults host-fourstate ooc-host host-budget

host-lint:
	@echo "host-lint: verilator -Wall on $(words $(HOST_RTL)) files"
	verilator --lint-only -Wall --top-module host_port $(HOST_RTL)

$(HOST_TB): $(HOST_RTL) tb/host/host_tb.cpp
	@mkdir -p $(HOST_BUILD)/tb
	rm -f $@
	verilator --cc --exe --build -j 2 --top-module host_port --Mdir $(HOST_BUILD)/tb \
	  -CFLAGS "-O2 -std=c++17" $(abspath $(HOST_RTL)) $(CURDIR)/tb/host/host_tb.cpp

# Short form for CI, then the budget check on stat excerpts over, within and without figures
host-test: host-lint $(HOST_TB)
	$(PYTHON) tb/host/run_host_tests.py --bench $(HOST_TB) --short
	@for case in over unparsed; do \
	    if $(PYTHON) tb/host/check_budget.py tests/cases/host/budget/$${case}_stat.txt --lut-limit 4000 --ebr-limit 12 \
	        > $(HOST_BUILD)/budget_$$case.log; then echo "host-test: FAIL budget_$$case accepted"; exit 1; \
	    else echo "host-test: budget_$$case refused as expected"; fi; \
	done
	@if $(PYTHON) tb/host/check_budget.py tests/cases/host/budget/within_stat.txt --lut-limit 4000 --ebr-limit 12 \
	    > $(HOST_BUILD)/budget_within.log; then echo "host-test: budget_within accepted as expected"; \
	else echo "host-test: FAIL budget_within refused"; exit 1; fi

host-full: host-lint $(HOST_TB)
	$(PYTHON) tb/host/run_host_tests.py --bench $(HOST_TB)

# Plant each fault of the list in a copy of the RTL and require a failing scenario
host-faults:
	$(PYTHON) tb/host/run_host_tests.py --faults tests/cases/host/faults.txt --build $(HOST_BUILD)/faults

# Four-state run after reset under Icarus, and a copy with a reset left out that it must refuse
host-fourstate:
	$(PYTHON) tb/host/run_fourstate.py --build $(HOST_BUILD)/fourstate

# Register block against stand-in units with set answer times, a too-late one included
REGISTERS_BUILD := $(BUILD)/registers

.PHONY: registers-test

registers-test:
	@mkdir -p $(REGISTERS_BUILD)
	@echo "registers-test: verilator --binary of tb_register_block"
	verilator --binary --timing --timescale 1ns/1ps -j 2 --top-module tb_register_block --Mdir $(REGISTERS_BUILD)/obj \
	  $(CURDIR)/rtl/top/register_block.sv $(CURDIR)/tb/registers/tb_register_block.sv > $(REGISTERS_BUILD)/build.log 2>&1 \
	  || { tail -20 $(REGISTERS_BUILD)/build.log; echo "registers-test: FAIL build"; exit 1; }
	$(REGISTERS_BUILD)/obj/Vtb_register_block | tee $(REGISTERS_BUILD)/run.log
	@grep -q "^[1-9][0-9]* passed, 0 failed" $(REGISTERS_BUILD)/run.log || { echo "registers-test: FAIL"; exit 1; }

# Request screen alone, with both of its clocks. The testbench drives its stimulus with
# nonblocking assignments from initial blocks, which INITIALDLY would refuse.
SCREEN_BUILD := $(BUILD)/screen

.PHONY: host-screen-test

host-screen-test:
	@mkdir -p $(SCREEN_BUILD)
	@echo "host-screen-test: verilator --binary of tb_host_screen"
	verilator --binary --timing --timescale 1ns/1ps -Wno-INITIALDLY -j 2 --top-module tb_host_screen --Mdir $(SCREEN_BUILD)/obj \
	  $(CURDIR)/rtl/timing/cdc_sync.sv $(CURDIR)/rtl/host/host_screen.sv $(CURDIR)/tb/host/tb_host_screen.sv \
	  > $(SCREEN_BUILD)/build.log 2>&1 || { tail -20 $(SCREEN_BUILD)/build.log; echo "host-screen-test: FAIL build"; exit 1; }
	$(SCREEN_BUILD)/obj/Vtb_host_screen | tee $(SCREEN_BUILD)/run.log
	@grep -q "^[1-9][0-9]* passed, 0 failed" $(SCREEN_BUILD)/run.log || { echo "host-screen-test: FAIL"; exit 1; }

CHECK_TARGETS += host-test host-fourstate host-screen-test registers-test
FULL_TARGETS  += host-full host-faults ooc-host host-budget

# Out of context, solve_clk at 120 MHz and mem_clk at 133 MHz in one run per seed
HOST_OOC   := $(HOST_BUILD)/ooc
HOST_SEEDS ?= 1 2
# The static placer left one of the five DP16KD overlapping after 4,900 iterations, so the heap placer is used
HOST_PNR   := nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context

$(HOST_OOC)/host_port.json: $(HOST_RTL)
	@mkdir -p $(@D)
	@echo "ooc-host: synth_ecp5 of host_port"
	yosys -q -l $(@D)/synth.log -p "read_slang $(abspath $(HOST_RTL)) --top host_port" \
	  -p "synth_ecp5 -nowidelut -top host_port -json $@.new" -p "tee -q -o $(@D)/stat.txt stat"
	mv $@.new $@

$(HOST_OOC)/seed%/report.json: $(HOST_OOC)/host_port.json tb/host/ooc_clocks.py
	@mkdir -p $(@D)
	@echo "ooc-host: nextpnr-ecp5 seed $*"
	$(HOST_PNR) --json $< --pre-pack $(CURDIR)/tb/host/ooc_clocks.py --seed $* \
	  --report $@.new --log $(@D)/pnr.log > /dev/null 2>&1
	mv $@.new $@

ooc-host: $(foreach s,$(HOST_SEEDS),$(HOST_OOC)/seed$(s)/report.json)
	@for s in $(HOST_SEEDS); do \
	    echo "ooc-host: seed $$s"; \
	    $(PYTHON) tb/link/check_ooc.py $(HOST_OOC)/seed$$s/report.json solve_clk=120 mem_clk=133 \
	      --log $(HOST_OOC)/seed$$s/pnr.log --cross-max 15 || exit 1; \
	done

# The MAC and the host port together against their shared allocation, each CCU2C counted twice
# and each DPR16X4 six times
HOST_BUDGET := $(HOST_BUILD)/budget

$(HOST_BUDGET)/eth_stat.txt: $(ETH_RTL)
	@mkdir -p $(@D)
	@echo "host-budget: synth_ecp5 of eth_core"
	yosys -q -l $(@D)/eth_synth.log -p "read_slang $(ETH_RTL) --top eth_core" \
	  -p "synth_ecp5 -nowidelut -top eth_core" -p "tee -q -o $@.new stat"
	mv $@.new $@

host-budget: $(HOST_BUDGET)/eth_stat.txt $(HOST_OOC)/host_port.json
	$(PYTHON) tb/host/check_budget.py $(HOST_BUDGET)/eth_stat.txt $(HOST_OOC)/stat.txt --lut-limit 4000 --ebr-limit 12
