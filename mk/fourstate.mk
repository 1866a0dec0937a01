# Four-state run of the whole image after reset, under Icarus Verilog

FOURSTATE_BUILD := $(BUILD)/fourstate

.PHONY: fourstate

FULL_TARGETS += fourstate

fourstate:
	@echo "fourstate: scenarios locked, early and second_reset, then the planted faults of tests/cases/fourstate/faults.txt"
	$(PYTHON) tb/fourstate/run_fourstate.py --build $(FOURSTATE_BUILD)
