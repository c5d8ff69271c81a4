# Out-of-context build of one sector store

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD     := $(ROOT)/build/store
TOP       := sector_store
SEED      := 1

SOURCES := $(addprefix $(ROOT)/, \
	rtl/lib/secded_pkg.sv rtl/lib/tmr_vote.sv rtl/lib/tmr_reg.sv \
	rtl/engine/store_ecc_pkg.sv rtl/engine/store_syndrome.sv rtl/engine/store_bin_ram.sv \
	rtl/engine/store_table.sv rtl/engine/sector_store.sv)

.PHONY: all lint clean

all: $(BUILD)/$(TOP)_report.json

lint:
	verilator --lint-only -Wall --top-module $(TOP) $(SOURCES)

# Synthesis, hierarchy kept so every voter stays its own cell
$(BUILD)/$(TOP).json: $(SOURCES)
	mkdir -p $(BUILD)
	TMPDIR=/tmp yosys -q -l $(BUILD)/yosys.log -p "\
		read_slang --best-effort-hierarchy --top $(TOP) $(SOURCES); \
		synth_ecp5 -nowidelut -top $(TOP) -json $@; \
		tee -o $(BUILD)/$(TOP)_stat.txt stat"

# Placement and routing without I/O. The clock constraint is set by a
# pre-pack script, because an LPF would demand a site for every port.
$(BUILD)/$(TOP)_report.json: $(BUILD)/$(TOP).json $(ROOT)/flow/ooc/clocks.py
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
		--json $< --pre-pack $(ROOT)/flow/ooc/clocks.py --seed $(SEED) \
		--report $@ --log $(BUILD)/nextpnr.log
	grep "Max frequency for clock" $(BUILD)/nextpnr.log | tail -1

clean:
	rm -f $(BUILD)/$(TOP).json $(BUILD)/$(TOP)_report.json $(BUILD)/$(TOP)_stat.txt \
		$(BUILD)/yosys.log $(BUILD)/nextpnr.log
