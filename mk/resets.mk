# Planted design faults that the reset and restart scenarios must catch

TB_BAD_BUILD := $(BUILD)/tb/bad

.PHONY: tb-bad-designs

tb-bad-designs: $(MODEL_LIBRARY) plants
	@echo "tb-bad-designs: a table row whose line is not in the design must fail"
	@mkdir -p $(TB_BAD_BUILD)
	@if $(PYTHON) tb/top/bad_designs.py --table tests/cases/resets/missing_line.txt --build $(TB_BAD_BUILD)/missing \
	    --plants $(PLANT_DIR) --model-include model/include --model-library $(MODEL_LIBRARY) > $(TB_BAD_BUILD)/missing.log; then \
	    echo "tb-bad-designs: FAIL the missing line was accepted"; exit 1; \
	else grep '^FAIL' $(TB_BAD_BUILD)/missing.log; echo "tb-bad-designs: missing line refused as expected"; fi
	@echo "tb-bad-designs: every row of tests/cases/resets/bad_designs.txt"
	$(PYTHON) tb/top/bad_designs.py --build $(TB_BAD_BUILD) --plants $(PLANT_DIR) \
	  --model-include model/include --model-library $(MODEL_LIBRARY)

FULL_TARGETS += tb-bad-designs
