# Synthesis, pack and place-and-route of the whole image

FLOW_DIR      := $(BUILD)/flow
RTL_SOURCES    = $(shell sed -e 's/#.*//' rtl/sources.f)
# The engine builds its row adders from CCU2C cells that synthesis must keep as they are
SYNTH_DEFINES := --blackboxed-module CCU2C -DENGINE_CARRY_CELLS

# Memory images read by $$readmemh, named relative to the top of the tree
RTL_DATA       = rtl/slow/sine_quarter.hex
LPF_FILES      = $(wildcard constraints/*.lpf)
ECP5_CELLS    := -v /usr/local/share/yosys/ecp5/cells_bb.v -v /usr/local/share/yosys/ecp5/cells_sim.v
DEVICE_FLAGS  := --85k --package CABGA554 --speed 8
# Seed 2 is committed: it was the first of seeds 1 to 4 whose routing finished
SEED          ?= 2
PNR_SEEDS     ?= 1 2 3 4

TRELLIS_TIMING ?= /usr/local/share/trellis/database/ECP5/timing/speed_8

CHECK_TARGETS += synth pack hold-routed-test flow-report-test
FULL_TARGETS  += pnr-release

.PHONY: synth pack pnr pnr-seeds pnr-release flow-report-test hold-routed-test FORCE
.PRECIOUS: $(FLOW_DIR)/seed%/verdict.json
FORCE:

# Redo a stage only when the content of its inputs changes
$(FLOW_DIR)/synth.sig: FORCE
	@mkdir -p $(@D)
	@{ cat rtl/sources.f $(RTL_SOURCES) $(RTL_DATA) flow/synth.ys; echo '$(SYNTH_DEFINES)'; } | sha256sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(FLOW_DIR)/dovetail.json: $(FLOW_DIR)/synth.sig
	@echo "synth: yosys synth_ecp5 on $(words $(RTL_SOURCES)) files"
	ln -sfn $(CURDIR)/rtl $(FLOW_DIR)/rtl
	cd $(FLOW_DIR) && TMPDIR=/tmp yosys -q -l synth.log \
	    -p "read_slang --allow-lib-module-redef $(SYNTH_DEFINES) $(ECP5_CELLS) $(addprefix $(CURDIR)/,$(RTL_SOURCES)) --top dovetail_top" \
	    -p "script $(CURDIR)/flow/synth.ys"
	$(PYTHON) scripts/flow_report.py synth $(FLOW_DIR)/synth.log

synth: $(FLOW_DIR)/dovetail.json

$(FLOW_DIR)/pack.log: $(FLOW_DIR)/dovetail.json $(LPF_FILES)
	@echo "pack: nextpnr-ecp5 --pack-only"
	nextpnr-ecp5 $(DEVICE_FLAGS) --json $< $(addprefix --lpf ,$(LPF_FILES)) \
	    --pack-only --log $@.new > /dev/null
	mv $@.new $@
	$(PYTHON) scripts/flow_report.py pack $@

pack: $(FLOW_DIR)/pack.log

# Full place and route, outside CI; seeds run side by side with make -j.
# A seed's rule records its verdict and figures even when nextpnr fails, so
# that every seed is reported; pnr and pnr-release then judge the verdicts.
# A recording run that must write its paths past a missed clock can set
# PNR_TIMING=--timing-allow-fail, and its verdict then fails.
PNR_TIMING  ?=
PNR_ROUTER  ?= router1
PNR_CLOCKS  := flow/clocks.txt

$(FLOW_DIR)/seed%/verdict.json: $(FLOW_DIR)/dovetail.json $(LPF_FILES) $(PNR_CLOCKS)
	@mkdir -p $(@D)
	@rm -f $(@D)/routed.json $(@D)/report.json $(@D)/hold.status
	@echo "pnr: seed $*"
	nextpnr-ecp5 $(DEVICE_FLAGS) --json $< $(addprefix --lpf ,$(LPF_FILES)) \
	    --placer static --router $(PNR_ROUTER) --seed $* --threads 1 $(PNR_TIMING) \
	    --report $(@D)/report.json --write $(@D)/routed.json \
	    --textcfg $(@D)/dovetail.config --log $(@D)/pnr.log > /dev/null; \
	    echo $$? > $(@D)/pnr.status
	if [ -s $(@D)/routed.json ]; then \
	    $(PYTHON) scripts/placement_png.py $(@D)/routed.json $(@D)/placement.png; \
	    HOLD_CELLS=$(TRELLIS_TIMING)/cells.json HOLD_OUT=$(@D)/hold.txt nextpnr-ecp5 $(DEVICE_FLAGS) \
	        --json $(@D)/routed.json --run scripts/hold_routed.py > $(@D)/hold.log 2>&1; \
	        echo $$? > $(@D)/hold.status; cat $(@D)/hold.txt; \
	fi
	$(PYTHON) scripts/flow_report.py pnr $(@D)/pnr.log --report $(@D)/report.json \
	    $(addprefix --lpf ,$(LPF_FILES)) --clocks $(PNR_CLOCKS) --status $$(cat $(@D)/pnr.status) \
	    --options="$(PNR_TIMING)" --verdict $@

# The committed seed alone, failing on any miss
pnr: $(FLOW_DIR)/seed$(SEED)/verdict.json
	$(PYTHON) scripts/flow_report.py release --committed $(SEED) --seeds $(SEED) --flow $(FLOW_DIR) --alone

# The release: the committed seed and at least one other meet every clock and hold
pnr-release: $(foreach seed,$(PNR_SEEDS),$(FLOW_DIR)/seed$(seed)/verdict.json)
	$(PYTHON) scripts/flow_report.py release --committed $(SEED) --seeds $(PNR_SEEDS) --flow $(FLOW_DIR)

pnr-seeds: pnr-release

# Release verdicts on hand-written log excerpts, each bad one refused

flow-report-test:
	$(PYTHON) tests/cases/flowreport/run_cases.py \
	    $(addprefix --lpf ,$(LPF_FILES)) --clocks $(PNR_CLOCKS) --build $(BUILD)/flowreport

# Routed hold estimate on a register pair, and its refusal of a hold time above the route
HOLD_TEST := $(BUILD)/hold

hold-routed-test:
	@mkdir -p $(HOLD_TEST)
	yosys -q -p "read_slang tests/cases/hold/pair.sv --top pair" \
	    -p "synth_ecp5 -top pair -json $(HOLD_TEST)/pair.json"
	nextpnr-ecp5 $(DEVICE_FLAGS) --out-of-context --json $(HOLD_TEST)/pair.json --freq 100 \
	    --write $(HOLD_TEST)/routed.json --log $(HOLD_TEST)/pnr.log > /dev/null
	HOLD_CELLS=$(TRELLIS_TIMING)/cells.json HOLD_OUT=$(HOLD_TEST)/pass.txt \
	    nextpnr-ecp5 $(DEVICE_FLAGS) --out-of-context --json $(HOLD_TEST)/routed.json \
	    --run scripts/hold_routed.py > $(HOLD_TEST)/pass.log 2>&1
	cat $(HOLD_TEST)/pass.txt
	! HOLD_CELLS=tests/cases/hold/long_hold.json HOLD_OUT=$(HOLD_TEST)/fail.txt \
	    nextpnr-ecp5 $(DEVICE_FLAGS) --out-of-context --json $(HOLD_TEST)/routed.json \
	    --run scripts/hold_routed.py > $(HOLD_TEST)/fail.log 2>&1
	grep FAIL $(HOLD_TEST)/fail.txt
	@echo "hold-routed-test: the long hold time was refused as expected"
