# Gate capture, sub-step timing, channel extrapolator and supervisor

GATE_BUILD := $(BUILD)/gate

.PHONY: gate-test ooc-gate

gate-test:
	$(PYTHON) tb/units_f/run_units.py --build $(GATE_BUILD)

CHECK_TARGETS += gate-test
FULL_TARGETS += ooc-gate

# Out-of-context place and route of each unit, a third above its clocks
GATE_OOC   := $(GATE_BUILD)/ooc
GATE_SEEDS ?= 1 2 3 4
GATE_UNITS := gate_capture_unit plant_sequencer channel_extrapolator supervisor
GATE_COMMA := ,

GATE_RTL_gate_capture_unit := rtl/timing/cdc_sync.sv rtl/timing/cdc_mailbox.sv rtl/gate/gate_capture.sv \
                              rtl/gate/gate_capture_unit.sv
GATE_RTL_plant_sequencer   := rtl/timing/plant_sequencer.sv
GATE_RTL_channel_extrapolator := rtl/interface/channel_extrapolator.sv
GATE_RTL_supervisor        := rtl/timing/cdc_sync.sv rtl/timing/cdc_mailbox.sv rtl/supervisor/clock_monitor.sv \
                              rtl/supervisor/supervisor.sv

# sup_clk is 38.75 MHz +15% and mem_clk 100 MHz, each with a third of margin
GATE_CLOCKS_gate_capture_unit := gate_clk=200,solve_clk=120
GATE_CLOCKS_plant_sequencer   := solve_clk=120
GATE_CLOCKS_channel_extrapolator := solve_clk=120
GATE_CLOCKS_supervisor        := sup_clk=60,gate_clk=200,solve_clk=120,mem_clk=134

define GATE_OOC_UNIT
$(GATE_OOC)/$(1)/unit.json: $(GATE_RTL_$(1))
	@mkdir -p $$(@D)
	@echo "ooc-gate: synth_ecp5 of $(1)"
	yosys -q -l $$(@D)/synth.log -p "read_slang $(GATE_RTL_$(1)) --top $(1)" \
	  -p "synth_ecp5 -top $(1) -nowidelut -json $$@.new" -p "tee -q -o $$(@D)/stat.txt stat"
	mv $$@.new $$@

$(GATE_OOC)/$(1)/clocks.py: mk/gate.mk
	@mkdir -p $$(@D)
	for clock in $(subst $(GATE_COMMA), ,$(GATE_CLOCKS_$(1))); do \
	  echo "ctx.addClock(\"$$$${clock%=*}\", $$$${clock#*=})"; done > $$@

# A run that misses timing still leaves its log for the checker
$(GATE_OOC)/$(1)/seed%/pnr.log: $(GATE_OOC)/$(1)/unit.json $(GATE_OOC)/$(1)/clocks.py
	@mkdir -p $$(@D)
	@echo "ooc-gate: nextpnr-ecp5 $(1) seed $$*"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --json $$< \
	  --pre-pack $(GATE_OOC)/$(1)/clocks.py --placer static --seed $$* --threads 1 \
	  --report $$(@D)/report.json --log $$@.new > /dev/null 2>&1 || true
	mv $$@.new $$@
endef

$(foreach u,$(GATE_UNITS),$(eval $(call GATE_OOC_UNIT,$(u))))

ooc-gate:
	$(MAKE) -j2 $(foreach u,$(GATE_UNITS),$(foreach s,$(GATE_SEEDS),$(GATE_OOC)/$(u)/seed$(s)/pnr.log))
	$(PYTHON) tb/units_f/check_ooc.py --ooc $(GATE_OOC) --seeds $(GATE_SEEDS) \
	  $(foreach u,$(GATE_UNITS),--unit $(u)=$(GATE_CLOCKS_$(u)))
