# Scope full-depth capture through the SDRAM controller onto the SDRAM model

FULLDEPTH_BUILD := $(BUILD)/fulldepth

FULL_TARGETS += scope-fulldepth-sdram scope-fulldepth-sdram-planted

.PHONY: scope-fulldepth-sdram scope-fulldepth-sdram-planted

# Whole address space, 2^21 sets of 16 words, about 1.34 s simulated, with one row read every 100 us
scope-fulldepth-sdram:
	$(PYTHON) tb/fulldepth/run_fulldepth.py --build $(FULLDEPTH_BUILD)/full --timeout 2400 -- --readout-us=100

# A short record with each planted fault, which must fail exactly the checks it aims at
scope-fulldepth-sdram-planted:
	$(PYTHON) tb/fulldepth/run_fulldepth.py --build $(FULLDEPTH_BUILD)/planted --expect-fail "wrong or out of order" -- \
	    --length=65536 --armed-ms=40 --plant=flip
	$(PYTHON) tb/fulldepth/run_fulldepth.py --build $(FULLDEPTH_BUILD)/planted --expect-fail "trigger step" -- \
	    --length=65536 --armed-ms=40 --plant=trigger
	$(PYTHON) tb/fulldepth/run_fulldepth.py --build $(FULLDEPTH_BUILD)/planted --expect-fail "rows read during the capture|1 uncorrectable" -- \
	    --length=65536 --armed-ms=40 --readout-us=100 --plant=background
