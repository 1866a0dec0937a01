# Host port: unit testbench, planted faults and out-of-context timing

HOST_BUILD := $(BUILD)/host
HOST_RTL   := rtl/timing/cdc_sync.sv rtl/host/host_answer_ram.sv rtl/host/register_arbiter.sv \
              rtl/host/host_watchdog.sv rtl/host/host_protocol.sv rtl/host/host_readout.sv \
              rtl/host/host_transmit.sv rtl/host/host_port.sv
HOST_TB    := $(HOST_BUILD)/tb/Vhost_port

.PHONY: host-lint host-test host-full host-faults ooc-host

host-lint:
	@echo "host-lint: verilator -Wall on $(words $(HOST_RTL)) files"
	verilator --lint-only -Wall --top-module host_port $(HOST_RTL)

$(HOST_TB): $(HOST_RTL) tb/host/host_tb.cpp
	@mkdir -p $(HOST_BUILD)/tb
	rm -f $@
	verilator --cc --exe --build -j 2 --top-module host_port --Mdir $(HOST_BUILD)/tb \
	  -CFLAGS "-O2 -std=c++17" $(abspath $(HOST_RTL)) $(CURDIR)/tb/host/host_tb.cpp

# Short form for CI
host-test: host-lint $(HOST_TB)
	$(PYTHON) tb/host/run_host_tests.py --bench $(HOST_TB) --short

host-full: host-lint $(HOST_TB)
	$(PYTHON) tb/host/run_host_tests.py --bench $(HOST_TB)

# Plant each fault of the list in a copy of the RTL and require a failing scenario
host-faults:
	$(PYTHON) tb/host/run_host_tests.py --faults tests/cases/host/faults.txt --build $(HOST_BUILD)/faults

CHECK_TARGETS += host-test host-faults
FULL_TARGETS  += host-full ooc-host
