# Planted design faults that the latency and deglitch scenarios must catch

TB_BAD_LATENCY := $(BUILD)/tb/bad_latency

.PHONY: tb-bad-latency

tb-bad-latency: $(MODEL_LIBRARY) plants
	@mkdir -p $(TB_BAD_LATENCY)
	@echo "tb-bad-latency: every row of tests/cases/latency/bad_designs.txt"
	$(PYTHON) tb/top/bad_designs.py --table tests/cases/latency/bad_designs.txt --build $(TB_BAD_LATENCY) \
	  --plants $(PLANT_DIR) --model-include model/include --model-library $(MODEL_LIBRARY)

FULL_TARGETS += tb-bad-latency
