# SDRAM controller, SECDED and arbiter: unit testbench, full-rate run and out-of-context timing

SDRAM_BUILD := $(BUILD)/sdram

.PHONY: sdram-test sdram-fullrate sdram-bad-designs sdram-refresh-long ooc-sdram

sdram-test:
	$(PYTHON) tb/sdram/run_sdram.py --build $(SDRAM_BUILD)/test --ms 2 --planted trcd_short

# Capture at 1.28 Gb/s and readout at 900 Mb/s under both arbiter modes
sdram-fullrate:
	$(PYTHON) tb/sdram/run_sdram.py --build $(SDRAM_BUILD)/fullrate --skip-unit --planted none \
	  --ms 2 --fullrate $(SDRAM_BUILD)/fullrate/fullrate.csv --sweep

sdram-bad-designs:
	$(PYTHON) tb/sdram/run_sdram.py --build $(SDRAM_BUILD)/bad --skip-unit --planted all

# Refresh against 8,192 in 64 ms over 70 ms of traffic
sdram-refresh-long:
	$(PYTHON) tb/sdram/run_sdram.py --build $(SDRAM_BUILD)/long --ms 70 --planted none

CHECK_TARGETS += sdram-test
FULL_TARGETS  += sdram-fullrate sdram-bad-designs sdram-refresh-long ooc-sdram
