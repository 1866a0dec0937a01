# Planted design faults in the held-write paths

HOLDS_BAD_BUILD := $(BUILD)/tb/bad_holds

.PHONY: tb-bad-holds

tb-bad-holds: $(MODEL_LIBRARY) plants
	@echo "tb-bad-holds: every row of tests/cases/holds/bad_designs.txt must fail held_writes"
	@mkdir -p $(HOLDS_BAD_BUILD)
	$(PYTHON) tb/top/bad_designs.py --table tests/cases/holds/bad_designs.txt --build $(HOLDS_BAD_BUILD) \
	  --plants $(PLANT_DIR) --model-include model/include --model-library $(MODEL_LIBRARY)

FULL_TARGETS += tb-bad-holds
