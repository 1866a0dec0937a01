# Host port MAC, IP and UDP: unit bench and out-of-context timing

ETH_BUILD := $(BUILD)/eth
ETH_RTL   := $(addprefix $(CURDIR)/,rtl/timing/cdc_sync.sv rtl/timing/cdc_mailbox.sv rtl/top/reset_sync.sv \
               rtl/eth/eth_pkg.sv rtl/eth/eth_fifo.sv rtl/eth/eth_rx.sv rtl/eth/eth_tx.sv rtl/eth/eth_tx_write.sv \
               rtl/eth/eth_rx_read.sv rtl/eth/eth_mdio.sv rtl/eth/eth_regs.sv rtl/host/host_screen.sv rtl/eth/eth_core.sv)
ETH_PNR   := nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static
ETH_SEED  ?= 1
ETH_OOC   := $(ETH_BUILD)/ooc-seed$(ETH_SEED)
ETH_CLOCKS := eth_rx_clk=166 eth_tx_clk=166 solve_clk=120 mem_clk=133

CHECK_TARGETS += eth-test
FULL_TARGETS  += eth-test-full ooc-eth

.PHONY: eth-test eth-test-full ooc-eth

# Scenarios and the first planted faults, then the timing check on a report that must fail
eth-test:
	$(PYTHON) tb/eth/run_tests.py --build $(ETH_BUILD)
	@if $(PYTHON) tb/eth/check_ooc.py tests/cases/eth/ooc_report_slow.json $(ETH_CLOCKS) > $(ETH_BUILD)/bad_ooc.log; then \
	    echo "eth-test: FAIL a slow report passed"; exit 1; \
	else echo "eth-test: slow report refused as expected"; fi

eth-test-full:
	$(PYTHON) tb/eth/run_tests.py --build $(ETH_BUILD)/full --full

# eth_core without its I/O registers, every clock a third above its own
ooc-eth:
	mkdir -p $(ETH_OOC)
	cd $(ETH_OOC) && yosys -q -l synth.log \
	    -p "read_slang $(ETH_RTL) --top eth_core; synth_ecp5 -nowidelut -top eth_core -json eth_core.json; tee -q -o stat.txt stat"
	cd $(ETH_OOC) && $(ETH_PNR) --json eth_core.json --pre-pack $(CURDIR)/tb/eth/ooc_clocks.py \
	    --seed $(ETH_SEED) --report report.json --log pnr.log > /dev/null 2>&1
	$(PYTHON) tb/eth/check_ooc.py $(ETH_OOC)/report.json $(ETH_CLOCKS) --stat $(ETH_OOC)/stat.txt \
	    --log $(ETH_OOC)/pnr.log --lut-limit 4000 --ebr-limit 8
