# Logic budget of the whole image against the 75% ceiling

BUDGET_BUILD := $(BUILD)/budget
BUDGET_PACK  := $(BUILD)/flow/pack.log

.PHONY: budget budget-test

# flow.mk is read after this fragment, so the stage reaches the pack log through its prerequisite
CHECK_TARGETS += budget-test budget

budget-test:
	$(PYTHON) tests/cases/budget/run_cases.py --build $(BUDGET_BUILD)
	$(PYTHON) tests/cases/fftiles/run_cases.py --build $(BUDGET_BUILD)/fftiles

# The logic cells fit their ceiling, so no listed miss is passed for them; the units over their
# allocation and the flip-flop tiles carry listed misses
budget: $(BUDGET_PACK)
	@mkdir -p $(BUDGET_BUILD)
	$(PYTHON) scripts/unit_budget.py --pack $(BUDGET_PACK) --netlist $(BUILD)/flow/dovetail.json \
	    --listed-units flow/unit_misses.txt > $(BUDGET_BUILD)/budget.txt; status=$$?; cat $(BUDGET_BUILD)/budget.txt; \
	$(PYTHON) scripts/ff_tiles.py $(BUILD)/flow/dovetail.json --ceiling $(FF_TILE_CEILING) \
	    --listed flow/ff_tiles_miss.txt || status=1; test $$status = 0

# The flip-flops' tile bound of the last image that legalised its placement (1b15651) was 59.7%
FF_TILE_CEILING := 60
