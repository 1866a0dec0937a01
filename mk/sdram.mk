# SDRAM controller, SECDED and arbiter: unit testbench, full-rate run and out-of-context timing

SDRAM_BUILD := $(BUILD)/sdram

.PHONY: sdram-test sdram-fullrate sdram-bad-designs sdram-refresh-long ooc-sdram

sdram-test:
	$(PYTHON) tb/sdram/run_sdram.py --build $(SDRAM_BUILD)/test --ms 2 --planted trcd_short

# Capture at 1.28 Gb/s and readout at 900 Mb/s under both arbiter modes, 10 ms each
sdram-fullrate:
	$(PYTHON) tb/sdram/run_sdram.py --build $(SDRAM_BUILD)/fullrate --skip-unit --planted none \
	  --ms 10 --fullrate $(SDRAM_BUILD)/fullrate/fullrate.csv --sweep

sdram-bad-designs:
	$(PYTHON) tb/sdram/run_sdram.py --build $(SDRAM_BUILD)/bad --skip-unit --planted all

# Refresh against 8,192 in 64 ms over 70 ms of traffic
sdram-refresh-long:
	$(PYTHON) tb/sdram/run_sdram.py --build $(SDRAM_BUILD)/long --ms 70 --planted none

CHECK_TARGETS += sdram-test
FULL_TARGETS  += sdram-fullrate sdram-bad-designs sdram-refresh-long ooc-sdram

# Out-of-context place and route of the core on two seeds, a third above mem_clk and solve_clk.
# The pins need top-level I/O, so they are counted in the synthesis of the whole subsystem only.
SDRAM_OOC   := $(SDRAM_BUILD)/ooc
SDRAM_SEEDS ?= 1 2
SDRAM_RTL   := rtl/timing/cdc_sync.sv rtl/timing/cdc_mailbox.sv $(addprefix rtl/sdram/,sdram_pkg.sv sdram_secded.sv \
                 sdram_controller.sv sdram_registers.sv sdram_core.sv sdram_pins.sv sdram_subsystem.sv)
SDRAM_CELLS := -v /usr/local/share/yosys/ecp5/cells_bb.v

$(SDRAM_OOC)/subsystem/stat.txt: $(SDRAM_RTL)
	@mkdir -p $(@D)
	@echo "ooc-sdram: synth_ecp5 of sdram_subsystem"
	yosys -q -l $(@D)/synth.log -p "read_slang --allow-lib-module-redef $(SDRAM_CELLS) $(SDRAM_RTL) --top sdram_subsystem" \
	  -p "synth_ecp5 -top sdram_subsystem -nowidelut" -p "tee -q -o $@.new stat"
	mv $@.new $@

$(SDRAM_OOC)/core/unit.json: $(SDRAM_RTL)
	@mkdir -p $(@D)
	@echo "ooc-sdram: synth_ecp5 of sdram_core"
	yosys -q -l $(@D)/synth.log -p "read_slang $(SDRAM_RTL) --top sdram_core" \
	  -p "synth_ecp5 -top sdram_core -nowidelut -json $@.new" -p "tee -q -o $(@D)/stat.txt stat"
	mv $@.new $@

$(SDRAM_OOC)/core/clocks.py: mk/sdram.mk
	@mkdir -p $(@D)
	printf 'ctx.addClock("mem_clk", 133)\nctx.addClock("solve_clk", 120)\n' > $@

# A run that misses timing still leaves its report for the checker
$(SDRAM_OOC)/core/seed%/report.json: $(SDRAM_OOC)/core/unit.json $(SDRAM_OOC)/core/clocks.py
	@mkdir -p $(@D)
	@echo "ooc-sdram: nextpnr-ecp5 sdram_core seed $*"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --json $< \
	  --pre-pack $(SDRAM_OOC)/core/clocks.py --placer static --seed $* --threads 1 \
	  --report $@.new --log $(@D)/pnr.log > /dev/null 2>&1 || true
	mv $@.new $@

ooc-sdram:
	$(MAKE) -j2 $(SDRAM_OOC)/subsystem/stat.txt $(foreach s,$(SDRAM_SEEDS),$(SDRAM_OOC)/core/seed$(s)/report.json)
	$(PYTHON) tb/sdram/check_ooc.py --stat $(SDRAM_OOC)/subsystem/stat.txt \
	  $(foreach s,$(SDRAM_SEEDS),--report $(SDRAM_OOC)/core/seed$(s)/report.json) --clock mem_clk=133 --clock solve_clk=120

# Placement of the subsystem on its real pins, to show that every DQ pin packs its IDDRX1F, ODDRX1F and
# tristate into one I/O cell. A copy with the IDDRX1F on a second clock must be refused.
sdram-pin-trial:
	$(PYTHON) tb/sdram/pin_trial.py --build $(SDRAM_BUILD)/pin-trial

FULL_TARGETS += sdram-pin-trial
.PHONY: sdram-pin-trial
