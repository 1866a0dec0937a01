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

CHECK_TARGETS += synth pack hold-routed-test
FULL_TARGETS  += pnr

.PHONY: synth pack pnr pnr-seeds hold-routed-test FORCE
.PRECIOUS: $(FLOW_DIR)/seed%/report.json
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
# A recording run keeps going past a missed clock so its figures and paths are
# written, and flow_report.py still fails the stage; a release run sets
# PNR_TIMING empty.
PNR_TIMING  ?= --timing-allow-fail
PNR_ROUTER  ?= router1

$(FLOW_DIR)/seed%/report.json: $(FLOW_DIR)/dovetail.json $(LPF_FILES)
	@mkdir -p $(@D)
	@echo "pnr: seed $*"
	nextpnr-ecp5 $(DEVICE_FLAGS) --json $< $(addprefix --lpf ,$(LPF_FILES)) \
	    --placer static --router $(PNR_ROUTER) --seed $* --threads 1 $(PNR_TIMING) \
	    --report $(@D)/report.json.new --write $(@D)/routed.json \
	    --textcfg $(@D)/dovetail.config --log $(@D)/pnr.log > /dev/null
	mv $(@D)/report.json.new $@
	$(PYTHON) scripts/placement_png.py $(@D)/routed.json $(@D)/placement.png
	HOLD_CELLS=$(TRELLIS_TIMING)/cells.json HOLD_OUT=$(@D)/hold.txt nextpnr-ecp5 $(DEVICE_FLAGS) \
	    --json $(@D)/routed.json --run scripts/hold_routed.py > $(@D)/hold.log 2>&1; \
	    echo $$? > $(@D)/hold.status; cat $(@D)/hold.txt
	$(PYTHON) scripts/flow_report.py pnr $(@D)/pnr.log --report $@
	@test "$$(cat $(@D)/hold.status)" = 0

pnr: $(FLOW_DIR)/seed$(SEED)/report.json

pnr-seeds: $(foreach seed,$(PNR_SEEDS),$(FLOW_DIR)/seed$(seed)/report.json)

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
