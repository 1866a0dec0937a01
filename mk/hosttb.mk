# Host side of the top-level testbench: PHY model, codecs, host client and their self test

HOSTTB_BUILD := $(BUILD)/hosttb
HOSTTB_CXXFLAGS := -O2 -std=c++17 -Wall -Wextra -MMD -MP -Imodel/include -Itb/top/host
HOSTTB_NAMES := net rgmii_phy host_client protocol_cases probes responder selftest
HOSTTB_OBJECTS := $(HOSTTB_NAMES:%=$(HOSTTB_BUILD)/obj/%.o)
HOSTTB_PLANTS := 1 2 3 4
# File that holds each planted fault
HOSTTB_PLANT_FILE_1 := responder
HOSTTB_PLANT_FILE_2 := rgmii_phy
HOSTTB_PLANT_FILE_3 := net
HOSTTB_PLANT_FILE_4 := responder

.PHONY: hosttb-selftest hosttb-scenarios-compile

$(HOSTTB_BUILD)/obj/%.o: tb/top/host/%.cpp
	@mkdir -p $(@D)
	g++ $(HOSTTB_CXXFLAGS) -c $< -o $@

$(HOSTTB_BUILD)/selftest: $(HOSTTB_OBJECTS) $(MODEL_LIBRARY)
	g++ -o $@ $^

# The file with a planted fault is built once more for its fault
define HOSTTB_PLANT_RULES
$(HOSTTB_BUILD)/plant$(1)/$(HOSTTB_PLANT_FILE_$(1)).o: tb/top/host/$(HOSTTB_PLANT_FILE_$(1)).cpp
	@mkdir -p $$(@D)
	g++ $(HOSTTB_CXXFLAGS) -DHOSTTB_PLANT=$(1) -c $$< -o $$@

$(HOSTTB_BUILD)/plant$(1)/selftest: $(filter-out %/$(HOSTTB_PLANT_FILE_$(1)).o,$(HOSTTB_OBJECTS)) $(HOSTTB_BUILD)/plant$(1)/$(HOSTTB_PLANT_FILE_$(1)).o $(MODEL_LIBRARY)
	g++ -o $$@ $$^
endef
$(foreach plant,$(HOSTTB_PLANTS),$(eval $(call HOSTTB_PLANT_RULES,$(plant))))

# The scenarios link only with the verilated image, so the self test compiles them alone
hosttb-scenarios-compile:
	@echo "hosttb: compiling the top-level host scenarios against the bench header"
	g++ $(filter-out -MMD -MP,$(HOSTTB_CXXFLAGS)) -Itb/top -Itb/sdram -fsyntax-only tb/top/host/scenarios.cpp tb/top/host/host_bench.cpp

hosttb-selftest: $(HOSTTB_BUILD)/selftest $(HOSTTB_PLANTS:%=$(HOSTTB_BUILD)/plant%/selftest) hosttb-scenarios-compile
	@echo "hosttb: self test of the PHY model, codecs, host client and probe words"
	$(HOSTTB_BUILD)/selftest --cases tests/cases/protocol | tee $(HOSTTB_BUILD)/selftest.log
	@grep -q '^[1-9][0-9]* passed, 0 failed$$' $(HOSTTB_BUILD)/selftest.log
	@for plant in $(HOSTTB_PLANTS); do \
	    echo "hosttb: planted fault $$plant must fail"; \
	    if $(HOSTTB_BUILD)/plant$$plant/selftest --cases tests/cases/protocol --short > $(HOSTTB_BUILD)/plant$$plant.log 2>&1; then \
	        echo "hosttb: FAIL planted fault $$plant passed"; exit 1; \
	    fi; \
	    grep -m 2 'FAIL' $(HOSTTB_BUILD)/plant$$plant.log; tail -1 $(HOSTTB_BUILD)/plant$$plant.log; \
	done
	@echo "hosttb: passed"

CHECK_TARGETS += hosttb-selftest

-include $(wildcard $(HOSTTB_BUILD)/obj/*.d $(HOSTTB_BUILD)/plant*/*.d)

# The PHY model's pin conventions against the IDDRX1F and ODDRX1F models, and a loop with swapped samples
HOSTTB_LOOP_SOURCES := tb/top/host/rgmii_loop_test.cpp tb/top/host/rgmii_phy.cpp tb/top/host/net.cpp

define HOSTTB_LOOP_BUILD
	@mkdir -p $(1)
	verilator --cc --exe --build -j 2 --timescale 1ns/1ps --top-module rgmii_loop -y tb/prims --Mdir $(1) \
	  -o rgmii_loop -CFLAGS "-O2 -std=c++17 -I$(CURDIR)/tb/top/host" $(2) $(addprefix $(CURDIR)/,$(HOSTTB_LOOP_SOURCES)) \
	  > $(1)/verilate.log 2>&1 || { tail -20 $(1)/verilate.log; exit 1; }
endef

$(HOSTTB_BUILD)/loop/rgmii_loop: tb/top/host/rgmii_loop.sv $(HOSTTB_LOOP_SOURCES) tb/top/host/rgmii_phy.hpp tb/top/host/net.hpp
	$(call HOSTTB_LOOP_BUILD,$(@D),tb/top/host/rgmii_loop.sv)

$(HOSTTB_BUILD)/loop_swapped/rgmii_loop: tests/cases/hosttb/rgmii_loop_swapped.sv $(HOSTTB_LOOP_SOURCES) tb/top/host/rgmii_phy.hpp tb/top/host/net.hpp
	$(call HOSTTB_LOOP_BUILD,$(@D),tests/cases/hosttb/rgmii_loop_swapped.sv)

.PHONY: hosttb-loop
hosttb-loop: $(HOSTTB_BUILD)/loop/rgmii_loop $(HOSTTB_BUILD)/loop_swapped/rgmii_loop
	@echo "hosttb-loop: PHY model through the I/O primitive models"
	$(HOSTTB_BUILD)/loop/rgmii_loop | tee $(HOSTTB_BUILD)/loop.log
	@grep -q '^[1-9][0-9]* passed, 0 failed$$' $(HOSTTB_BUILD)/loop.log
	@echo "hosttb-loop: the loop with swapped samples must fail"
	@if $(HOSTTB_BUILD)/loop_swapped/rgmii_loop > $(HOSTTB_BUILD)/loop_swapped.log; then \
	    echo "hosttb-loop: FAIL the swapped loop passed"; exit 1; \
	else grep FAIL $(HOSTTB_BUILD)/loop_swapped.log; tail -1 $(HOSTTB_BUILD)/loop_swapped.log; fi

CHECK_TARGETS += hosttb-loop
