# Top-level testbench: primitive models, link decoder and the whole image against the model

TB_BUILD := $(BUILD)/tb
TB_TOP := $(TB_BUILD)/top/Vtb_harness
TB_DECODER := $(TB_BUILD)/decoder/decoder_test
TB_RTL = $(shell sed -e 's/#.*//' rtl/sources.f)
TB_SOURCES := tb/top/tb_top.cpp tb/top/bench.cpp tb/top/link_decoder.cpp tb/sdram/sdram_model.cpp \
  $(addprefix tb/top/host/,net.cpp rgmii_phy.cpp host_client.cpp protocol_cases.cpp probes.cpp host_bench.cpp scenarios.cpp scenarios_eth.cpp)
TB_CXXFLAGS := -O2 -std=c++17 -I$(CURDIR)/model/include -I$(CURDIR)/tb/top -I$(CURDIR)/tb/top/host -I$(CURDIR)/tb/sdram

.PHONY: tb-prims tb-decoder tb-build tb-test tb-full tb-coverage tb-bad-host tb-bad-legs

tb-prims:
	@mkdir -p $(TB_BUILD)/prims
	@echo "tb-prims: primitive models under Icarus"
	iverilog -g2012 -o $(TB_BUILD)/prims/prims_tb.vvp -y tb/prims tb/prims/prims_tb.sv
	vvp -n $(TB_BUILD)/prims/prims_tb.vvp | tee $(TB_BUILD)/prims/prims.log
	@grep -q '^[1-9][0-9]* passed, 0 failed$$' $(TB_BUILD)/prims/prims.log
	@echo "tb-prims: an ODDRX1F with D0 and D1 swapped must fail"
	iverilog -g2012 -o $(TB_BUILD)/prims/bad_tb.vvp -y tests/cases/prims -y tb/prims tb/prims/prims_tb.sv
	vvp -n $(TB_BUILD)/prims/bad_tb.vvp > $(TB_BUILD)/prims/bad.log
	@if grep -q '^[0-9]* passed, 0 failed$$' $(TB_BUILD)/prims/bad.log; then \
	    echo "tb-prims: FAIL the swapped model passed"; exit 1; \
	else grep '^FAIL' $(TB_BUILD)/prims/bad.log; echo "tb-prims: swapped model refused as expected"; fi

$(TB_DECODER): tb/top/decoder_test.cpp tb/top/link_decoder.cpp tb/top/link_decoder.hpp $(MODEL_LIBRARY)
	@mkdir -p $(@D)
	g++ $(TB_CXXFLAGS) -o $@ tb/top/decoder_test.cpp tb/top/link_decoder.cpp $(MODEL_LIBRARY)

tb-decoder: $(TB_DECODER)
	@echo "tb-decoder: link decoder against the model's frame builder"
	$(TB_DECODER)

$(TB_TOP): $(TB_RTL) rtl/sources.f tb/top/tb_harness.sv $(TB_SOURCES) tb/top/bench.hpp tb/top/link_decoder.hpp tb/sdram/sdram_model.hpp $(wildcard tb/top/host/*.hpp) $(MODEL_LIBRARY)
	@mkdir -p $(@D)
	@echo "tb-build: verilating dovetail_top with DOVETAIL_TB"
	verilator --cc --exe --build -j 2 --timescale 1ns/1ps -DDOVETAIL_TB --top-module tb_harness \
	  -y tb/prims --Mdir $(@D) -o Vtb_harness \
	  -CFLAGS "$(TB_CXXFLAGS)" -LDFLAGS "$(abspath $(MODEL_LIBRARY))" \
	  $(TB_RTL) tb/top/tb_harness.sv $(addprefix $(CURDIR)/,$(TB_SOURCES)) > $(@D)/verilate.log 2>&1 \
	  || { tail -40 $(@D)/verilate.log; exit 1; }

tb-build: $(TB_TOP)

# Same image with a scope ring of 2^14 words, for the overwritten-record scenario. Verilator takes no
# defparam two levels down, so the top level is copied with the scope's parameter changed.
TB_SMALL := $(TB_BUILD)/small/Vtb_harness
TB_SMALL_RTL = $(filter-out rtl/top/dovetail_top.sv,$(TB_RTL)) $(TB_BUILD)/small/dovetail_top.sv

$(TB_SMALL): $(TB_RTL) rtl/sources.f tb/top/tb_harness.sv $(TB_SOURCES) tb/top/bench.hpp tb/top/link_decoder.hpp tb/sdram/sdram_model.hpp $(wildcard tb/top/host/*.hpp) $(MODEL_LIBRARY)
	@mkdir -p $(@D)
	@echo "tb-build: verilating dovetail_top with a 2^14-word scope ring"
	sed -e 's/scope #(.ADDR_BITS(25))/scope #(.ADDR_BITS(14))/' rtl/top/dovetail_top.sv > $(@D)/dovetail_top.sv
	@grep -q 'scope #(.ADDR_BITS(14))' $(@D)/dovetail_top.sv || { echo "tb-build: FAIL no scope #(.ADDR_BITS(25)) in rtl/top/dovetail_top.sv"; exit 1; }
	verilator --cc --exe --build -j 2 --timescale 1ns/1ps -DDOVETAIL_TB --top-module tb_harness \
	  -y tb/prims --Mdir $(@D) -o Vtb_harness \
	  -CFLAGS "$(TB_CXXFLAGS) -DTB_SCOPE_ADDR_BITS=14" -LDFLAGS "$(abspath $(MODEL_LIBRARY))" \
	  $(TB_SMALL_RTL) tb/top/tb_harness.sv $(addprefix $(CURDIR)/,$(TB_SOURCES)) > $(@D)/verilate.log 2>&1 \
	  || { tail -40 $(@D)/verilate.log; exit 1; }

# The register block's own bus timing, on the testbench port that only this build connects
TB_DIRECT := $(TB_BUILD)/direct/Vtb_harness
TB_DIRECT_SOURCES := $(TB_SOURCES) tb/top/direct_port.cpp

$(TB_DIRECT): $(TB_RTL) rtl/sources.f tb/top/tb_harness.sv $(TB_DIRECT_SOURCES) tb/top/bench.hpp tb/top/direct_port.hpp tb/top/link_decoder.hpp tb/sdram/sdram_model.hpp $(wildcard tb/top/host/*.hpp) $(MODEL_LIBRARY)
	@mkdir -p $(@D)
	@echo "tb-build: verilating dovetail_top with the testbench port of the register bus"
	verilator --cc --exe --build -j 2 --timescale 1ns/1ps -DDOVETAIL_TB -DTB_DIRECT_REGISTERS --top-module tb_harness \
	  -y tb/prims --Mdir $(@D) -o Vtb_harness \
	  -CFLAGS "$(TB_CXXFLAGS) -DTB_DIRECT_REGISTERS" -LDFLAGS "$(abspath $(MODEL_LIBRARY))" \
	  $(TB_RTL) tb/top/tb_harness.sv $(addprefix $(CURDIR)/,$(TB_DIRECT_SOURCES)) > $(@D)/verilate.log 2>&1 \
	  || { tail -40 $(@D)/verilate.log; exit 1; }

.PHONY: tb-direct
tb-direct: $(TB_DIRECT) plants
	@echo "tb-direct: register block checks on the testbench port"
	$(TB_DIRECT) --plants $(PLANT_DIR)

tb-test: tb-prims tb-decoder $(TB_TOP) plants
	@echo "tb-test: short runs of every scenario"
	$(TB_TOP) --plants $(PLANT_DIR)
	@echo "tb-test: a listed scenario that passes must fail the run"
	@if $(TB_TOP) --plants $(PLANT_DIR) --known tests/cases/hosttb/known_but_passing.txt host_link > $(TB_BUILD)/known_but_passing.log; then \
	    echo "tb-test: FAIL host_link listed as a known failure and the run passed"; exit 1; \
	else grep 'listed as a known failure' $(TB_BUILD)/known_but_passing.log; fi

tb-full: tb-prims tb-decoder $(TB_TOP) $(TB_SMALL) plants plants-full
	@echo "tb-full: full-length runs"
	$(TB_TOP) --plants $(PLANT_DIR) --full
	@echo "tb-full: a record past the top of a 2^14-word scope ring"
	$(TB_SMALL) --plants $(PLANT_DIR) host_overwritten

# Line coverage of the RTL over the short scenarios
TB_COVERAGE := $(TB_BUILD)/coverage

$(TB_COVERAGE)/Vtb_harness: $(TB_RTL) rtl/sources.f tb/top/tb_harness.sv $(TB_SOURCES) tb/top/bench.hpp tb/top/link_decoder.hpp tb/sdram/sdram_model.hpp $(MODEL_LIBRARY)
	@mkdir -p $(@D)
	@echo "tb-coverage: verilating with line coverage"
	verilator --cc --exe --build -j 2 --coverage-line --timescale 1ns/1ps -DDOVETAIL_TB --top-module tb_harness \
	  -y tb/prims --Mdir $(@D) -o Vtb_harness \
	  -CFLAGS "$(TB_CXXFLAGS)" -LDFLAGS "$(abspath $(MODEL_LIBRARY))" \
	  $(TB_RTL) tb/top/tb_harness.sv $(addprefix $(CURDIR)/,$(TB_SOURCES)) > $(@D)/verilate.log 2>&1 \
	  || { tail -40 $(@D)/verilate.log; exit 1; }

tb-coverage: $(TB_COVERAGE)/Vtb_harness plants
	@rm -rf $(TB_COVERAGE)/data && mkdir -p $(TB_COVERAGE)/data
	TB_COVERAGE_DIR=$(TB_COVERAGE)/data $(TB_COVERAGE)/Vtb_harness --plants $(PLANT_DIR) > $(TB_COVERAGE)/run.log
	verilator_coverage --write-info $(TB_COVERAGE)/coverage.info $(TB_COVERAGE)/data/*.dat
	$(PYTHON) tb/top/coverage.py $(TB_COVERAGE)/coverage.info

# Planted faults that the host, SDRAM and state export scenarios must catch
tb-bad-host: $(MODEL_LIBRARY) plants
	@mkdir -p $(TB_BUILD)/bad_host
	@echo "tb-bad-host: every row of tests/cases/hosttb/bad_designs.txt"
	$(PYTHON) tb/top/bad_designs.py --table tests/cases/hosttb/bad_designs.txt --build $(TB_BUILD)/bad_host \
	  --plants $(PLANT_DIR) --model-include model/include --model-library $(MODEL_LIBRARY)

# Planted faults in the gate pins of leg 6
tb-bad-legs: $(MODEL_LIBRARY) plants
	@mkdir -p $(TB_BUILD)/bad_legs
	@echo "tb-bad-legs: every row of tests/cases/legs/bad_designs.txt"
	$(PYTHON) tb/top/bad_designs.py --table tests/cases/legs/bad_designs.txt --build $(TB_BUILD)/bad_legs \
	  --plants $(PLANT_DIR) --model-include model/include --model-library $(MODEL_LIBRARY)

CHECK_TARGETS += tb-test tb-direct
FULL_TARGETS += tb-full tb-coverage tb-bad-host tb-bad-legs
