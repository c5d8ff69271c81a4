# Top-level testbench build

ROOT     := $(abspath ../..)
BUILD    ?= $(ROOT)/build/tb
CORE     ?= real
RTL_DIR  ?= $(ROOT)/rtl
CORE_FILE ?= $(RTL_DIR)/core/coinc_core.sv
JOBS     ?= 8

RTL_LIB    := $(RTL_DIR)/lib/secded_pkg.sv $(filter-out %/secded_pkg.sv,$(sort $(wildcard $(RTL_DIR)/lib/*.sv)))
RTL_BLOCKS := $(sort $(wildcard $(RTL_DIR)/link/*.sv $(RTL_DIR)/engine/*.sv $(RTL_DIR)/net/*.sv $(RTL_DIR)/control/*.sv))

# Packages first, so that every block sees them
ifeq ($(CORE),stub)
RTL := $(BUILD)/stub/coinc_core.sv
else ifeq ($(CORE),netlist)
# Synthesized core (tb/netlist/synth_core.py) behind the RTL ports, with the cell models
NETLIST ?= $(ROOT)/build/netlist/coinc_core.v
CELL_MODELS := $(shell yosys-config --datdir)/ecp5
RTL := $(ROOT)/tb/netlist/coinc_core.sv $(NETLIST) $(ROOT)/tb/netlist/logic_cells.v $(ROOT)/tb/netlist/block_cells.v
else
RTL_ALL := $(RTL_LIB) $(RTL_BLOCKS)
RTL := $(CURDIR)/register_bridge.vlt $(filter %_pkg.sv,$(RTL_ALL)) $(filter-out %_pkg.sv,$(RTL_ALL)) $(CORE_FILE)
endif

SOURCES  := $(sort $(wildcard *.cpp))
HEADERS  := $(wildcard *.h)
TRACE    ?= 0
COVERAGE ?= 0
SUFFIX   := $(CORE)$(if $(filter 1,$(TRACE)),_trace)$(if $(filter 1,$(COVERAGE)),_coverage)

# Line coverage variant
# The bound module's final block writes coverage.dat through DPI, because the
# bench owns the Verilator context and never writes the data itself.
COVERAGE_DIR     := $(ROOT)/tb/coverage
COVERAGE_SOURCES := $(if $(filter 1,$(COVERAGE)),$(COVERAGE_DIR)/coverage_dump.sv $(COVERAGE_DIR)/coverage_write.cpp)
OBJ      := $(BUILD)/obj_$(SUFFIX)
BINARY   := $(BUILD)/coinc_tb_$(SUFFIX)

# Only the rate counter memories are opened to VPI, for the backdoor read and
# the rate counter upsets, and
# the register and receive crossings that the reset tests watch (probes.vlt)
PUBLIC   := $(BUILD)/rate_access_$(SUFFIX).vlt

# The netlist has no RTL internals to probe, and its cell models raise lint
# warnings by the thousand, so those are turned off for it alone
ifeq ($(CORE),netlist)
PUBLIC   := $(ROOT)/tb/netlist/rate_view.vlt
PROBES   :=
NETLIST_FLAGS := -I$(CELL_MODELS) +define+NO_INCLUDES -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN
else
PROBES   := $(abspath probes.vlt)
NETLIST_FLAGS :=
endif

VERILATOR_FLAGS := --cc --exe --build -j $(JOBS) -O2 --x-assign unique --x-initial unique \
  -Wall -Wno-fatal $(NETLIST_FLAGS) --top-module coinc_core -Mdir $(OBJ) -o $(BINARY) --vpi $(PUBLIC) \
  -CFLAGS "-O2 -std=c++17 $(if $(filter real,$(CORE)),-DBRIDGE_UPSETS)" -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1" \
  $(if $(filter 1,$(TRACE)),--trace-fst --trace-structs) \
  $(if $(filter 1,$(COVERAGE)),--coverage-line)

.PHONY: all selftest sdram-selftest clean print-rtl

all: $(BINARY)

ifneq ($(CORE),netlist)
$(PUBLIC): $(RTL) rate_access.py ../faults/public_state.py
	@mkdir -p $(BUILD)
	python3 rate_access.py $(RTL) > $@
endif

# Warnings stay visible but never stop the build
# The pair FIFO's ports are opened for the word-order checks
$(BINARY): $(PUBLIC) $(PROBES) $(RTL) $(SOURCES) $(HEADERS) taps.vlt Makefile $(COVERAGE_SOURCES)
	@mkdir -p $(OBJ)
	@echo "verilate $(CORE) core into $(OBJ)"
	verilator $(VERILATOR_FLAGS) $(abspath taps.vlt) $(PROBES) $(RTL) $(COVERAGE_SOURCES) $(abspath $(SOURCES)) 2>&1 | tee $(BUILD)/verilate_$(SUFFIX).log
	@test -x $(BINARY)
	@echo "$$(grep -c '^%Warning' $(BUILD)/verilate_$(SUFFIX).log) Verilator warnings, listed in $(BUILD)/verilate_$(SUFFIX).log"
	@grep '^%Warning' $(BUILD)/verilate_$(SUFFIX).log | sed 's/^/  /' | head -40

# Harness checks without the design
selftest: $(BUILD)/coinc_selftest
	$(BUILD)/coinc_selftest

$(BUILD)/coinc_selftest: selftest/selftest.cpp codes.cpp common.cpp sector.cpp phy.cpp checker.cpp $(HEADERS)
	@mkdir -p $(BUILD)
	g++ -O2 -std=c++17 -Wall -I. -o $@ selftest/selftest.cpp codes.cpp common.cpp sector.cpp phy.cpp checker.cpp

# SDRAM model rules, each shown firing on a bad command sequence
sdram-selftest: $(BUILD)/sdram_selftest
	$(BUILD)/sdram_selftest

$(BUILD)/sdram_selftest: selftest/sdram_selftest.cpp sdram.cpp common.cpp sdram.h common.h
	@mkdir -p $(BUILD)
	g++ -O2 -std=c++17 -Wall -I. -o $@ selftest/sdram_selftest.cpp sdram.cpp common.cpp

clean:
	rm -rf $(BUILD)/obj_* $(BUILD)/coinc_tb_* $(BUILD)/coinc_selftest $(BUILD)/sdram_selftest

print-rtl:
	@echo $(filter %.sv,$(RTL))
