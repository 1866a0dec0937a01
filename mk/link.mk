# Analog output link: unit tests and out-of-context timing

LINK_BUILD   := $(BUILD)/link
LINK_RTL     := $(addprefix $(CURDIR)/rtl/link/,link_sync.sv link_serializer.sv link_frame.sv \
                  link_tx.sv link_scaler.sv link_set_cdc.sv link_safe_cdc.sv link_top.sv)
LINK_PNR     := nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static
LINK_SEED    ?= 1
LINK_OOC     := $(LINK_BUILD)/ooc-seed$(LINK_SEED)

CHECK_TARGETS += link-test snapshot-test
FULL_TARGETS  += ooc-link

.PHONY: link-test link-coverage ooc-link snapshot-test

link-test:
	$(PYTHON) tb/link/run_tests.py --build $(LINK_BUILD)

# Register-bus snapshot of the engine and node streams
snapshot-test:
	$(PYTHON) tb/snapshot/run_tests.py --build $(BUILD)/snapshot

link-coverage:
	$(PYTHON) tb/link/run_tests.py --build $(LINK_BUILD)/coverage --coverage

# Frame builder and serializer at 133 MHz, scaler at 120 MHz, then the whole unit with both
ooc-link:
	mkdir -p $(LINK_OOC)
	cd $(LINK_OOC) && yosys -q -l link_tx.synth.log \
	    -p "read_slang $(LINK_RTL) --top link_tx; synth_ecp5 -nowidelut -top link_tx -json link_tx.json"
	cd $(LINK_OOC) && $(LINK_PNR) --json link_tx.json --freq 133 --seed $(LINK_SEED) \
	    --report link_tx.report.json --log link_tx.pnr.log > /dev/null
	$(PYTHON) tb/link/check_ooc.py $(LINK_OOC)/link_tx.report.json clk=133
	cd $(LINK_OOC) && yosys -q -l link_scaler.synth.log \
	    -p "read_slang $(LINK_RTL) --top link_scaler; synth_ecp5 -nowidelut -top link_scaler -json link_scaler.json"
	cd $(LINK_OOC) && $(LINK_PNR) --json link_scaler.json --freq 120 --seed $(LINK_SEED) \
	    --report link_scaler.report.json --log link_scaler.pnr.log > /dev/null
	$(PYTHON) tb/link/check_ooc.py $(LINK_OOC)/link_scaler.report.json clk=120
	cd $(LINK_OOC) && yosys -q -l link_top.synth.log \
	    -p "read_slang $(LINK_RTL) --top link_top; synth_ecp5 -nowidelut -top link_top -json link_top.json"
	cd $(LINK_OOC) && $(LINK_PNR) --json link_top.json --pre-pack $(CURDIR)/tb/link/ooc_clocks.py \
	    --seed $(LINK_SEED) --report link_top.report.json --log link_top.pnr.log > /dev/null
	$(PYTHON) tb/link/check_ooc.py $(LINK_OOC)/link_top.report.json solve_clk=120 mem_clk=133 \
	    --log $(LINK_OOC)/link_top.pnr.log --cross-max 15
