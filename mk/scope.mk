# Scope capture and trigger: unit testbench, planted faults, full-depth run and out-of-context timing

SCOPE_BUILD  := $(BUILD)/scope
SCOPE_CASES  := $(wildcard tests/cases/protocol/capture_*.txt)
SCOPE_RTL    := $(addprefix $(CURDIR)/,rtl/timing/cdc_sync.sv rtl/timing/cdc_mailbox.sv rtl/scope/scope_select.sv \
                  rtl/scope/scope_control.sv rtl/scope/scope_fifo.sv rtl/scope/capture_writer.sv rtl/scope/scope.sv)
SCOPE_PNR    := nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static
SCOPE_SEEDS  ?= 1 2

CHECK_TARGETS += scope-test
FULL_TARGETS  += scope-fulldepth ooc-scope scope-image

.PHONY: scope-test scope-fulldepth ooc-scope scope-image

scope-test:
	@echo "scope-test: unit tests, capture scenarios and a refused bad scenario"
	$(PYTHON) tb/scope/run_scope_tests.py --build $(SCOPE_BUILD)/tb --cases $(SCOPE_CASES) \
	    --bad-cases tests/cases/scope/bad_arm_while_held.txt
	@echo "scope-test: planted faults, each must fail a test"
	$(PYTHON) tb/scope/run_scope_tests.py --build $(SCOPE_BUILD)/faults --faults tests/cases/scope/planted_faults.txt

# Whole address space: 2^25 words, about 1.3 s of simulated capture
scope-fulldepth:
	$(PYTHON) tb/scope/run_scope_tests.py --build $(SCOPE_BUILD)/full --addr-bits 25 --tests fulldepth --timeout 14400 --stream

# The unit at solve_clk 120 MHz and mem_clk 133 MHz, two seeds side by side
ooc-scope:
	@if $(PYTHON) tb/scope/check_ooc.py --ooc tests/cases/scope/ooc_unrouted solve_clk=120 mem_clk=133 --seeds 1 \
	    > /dev/null; then echo "ooc-scope: FAIL an unrouted run was accepted"; exit 1; \
	else echo "ooc-scope: unrouted run and a carry count over the allocation refused as expected"; fi
	@if $(PYTHON) tb/scope/check_ooc.py --ooc tests/cases/scope/ooc_ram_count solve_clk=120 mem_clk=133 --seeds 1 \
	    > /dev/null; then echo "ooc-scope: FAIL a distributed RAM count over the allocation was accepted"; exit 1; \
	else echo "ooc-scope: distributed RAM count over the allocation refused as expected"; fi
	mkdir -p $(SCOPE_BUILD)/ooc
	cd $(SCOPE_BUILD)/ooc && yosys -q -l synth.log \
	    -p "read_slang $(SCOPE_RTL) --top scope; synth_ecp5 -nowidelut -top scope -json scope.json; tee -q -o stat.txt stat"
	for seed in $(SCOPE_SEEDS); do \
	    mkdir -p $(SCOPE_BUILD)/ooc/seed$$seed; \
	    (cd $(SCOPE_BUILD)/ooc/seed$$seed && $(SCOPE_PNR) --json ../scope.json --pre-pack $(CURDIR)/tb/scope/ooc_clocks.py \
	        --seed $$seed --report report.json --log pnr.log > /dev/null 2>&1; echo $$? > status) & \
	done; wait
	$(PYTHON) tb/scope/check_ooc.py --ooc $(SCOPE_BUILD)/ooc solve_clk=120 mem_clk=133 --seeds $(SCOPE_SEEDS)

# The scope's cells in the synthesized image against the unit alone, by submodule
scope-image: $(FLOW_DIR)/dovetail.json
	@if $(PYTHON) tb/scope/image_cells.py --image tests/cases/scope/image_over/image.json \
	    --ooc tests/cases/scope/image_over/alone.json --allocation 3 > /dev/null; then \
	    echo "scope-image: FAIL a unit over its allocation in the image was accepted"; exit 1; \
	else echo "scope-image: unit over its allocation in the image refused as expected"; fi
	mkdir -p $(SCOPE_BUILD)/image
	cd $(SCOPE_BUILD)/image && yosys -q -l synth.log \
	    -p "read_slang $(SCOPE_RTL) --top scope; synth_ecp5 -nowidelut -top scope -json scope.json"
	$(PYTHON) tb/scope/image_cells.py --image $(FLOW_DIR)/dovetail.json --ooc $(SCOPE_BUILD)/image/scope.json
