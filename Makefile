# Coincidence processor build

BUILD   ?= build
PYTHON  ?= python3
export TMPDIR ?= /tmp
export PYTHONPATH := $(CURDIR)/model

RTL_PKGS    := rtl/lib/secded_pkg.sv $(filter-out rtl/lib/secded_pkg.sv,$(sort $(wildcard rtl/*/*_pkg.sv)))
RTL_LIB     := $(filter-out $(RTL_PKGS),$(sort $(wildcard rtl/lib/*.sv)))
RTL_BLOCKS  := $(filter-out $(RTL_PKGS),$(sort $(wildcard rtl/link/*.sv rtl/engine/*.sv rtl/net/*.sv rtl/control/*.sv)))
RTL_CORE    := $(RTL_PKGS) $(RTL_LIB) $(RTL_BLOCKS) rtl/core/coinc_core.sv
RTL_TOP     := $(RTL_CORE) $(sort $(wildcard rtl/io/*.sv)) rtl/top/clocking.sv rtl/top/coinc_top.sv

.PHONY: all test lint model-test unit-test tool-test tb-test long-test pins-test synth pack fit-test \
        faults-test upset-test coverage netlist-smoke four-state pnr release model sdram-burst print-rtl \
        print-core clean

all: test

# CI entry point
test: lint model-test unit-test tool-test pins-test tb-test synth crossing-check pack fit-test faults-test

# Lint the core and the restart sequencer
lint:
	@mkdir -p $(BUILD)/lint
	@echo "lint: coinc_core"
	verilator --lint-only -Wall -Wno-fatal -Wno-PINCONNECTEMPTY --top-module coinc_core $(RTL_CORE) 2>&1 | tee $(BUILD)/lint/core.log
	@! grep -q '%Error' $(BUILD)/lint/core.log
	@echo "lint: eclk_restart"
	verilator --lint-only -Wall -Wno-fatal -Wno-PINCONNECTEMPTY -Wno-DECLFILENAME --top-module eclk_restart \
	  rtl/lib/secded_pkg.sv $(RTL_LIB) rtl/top/clocking.sv 2>&1 | tee $(BUILD)/lint/eclk_restart.log
	@! grep -q '%Error' $(BUILD)/lint/eclk_restart.log

# Model tests
model-test:
	$(PYTHON) -m pytest -q tests/model

# Unit tests of RTL blocks
unit-test:
	BUILD=$(abspath $(BUILD)) $(PYTHON) -m pytest -q tests/rtl

# Checks of the project's own scripts, each shown failing on a bad input
tool-test:
	$(PYTHON) scripts/gen_secded.py --check
	$(PYTHON) scripts/gen_secded.py --self-check
	bash tests/cases/tmr/run.sh
	$(PYTHON) scripts/check_flow.py
	$(MAKE) -s -C tb/core sdram-selftest BUILD=$(abspath $(BUILD))/tb

# Pin plan against the device database
pins-test:
	$(PYTHON) -m pytest -q tests/pins

# Top-level testbench against the model
tb-test:
	BUILD=$(abspath $(BUILD)) $(PYTHON) -m pytest -q tests/tb -m "not long and not faults"

long-test:
	BUILD=$(abspath $(BUILD)) $(PYTHON) -m pytest -q tests/tb -m "long and not faults"

# Fault injection into every triplicated register and every RAM, outside CI
upset-test:
	$(PYTHON) -m pytest -q tests/tb -m faults

# Line coverage of the testbench's CI set, outside CI
coverage:
	$(PYTHON) -m pytest -q tests/coverage
	BUILD=$(abspath $(BUILD)) bash tb/coverage/run.sh

# Smoke case on the synthesized core, outside CI
netlist-smoke:
	$(PYTHON) tb/netlist/run_netlist.py smoke --jobs 4

# Four-state run of the core after reset in Icarus, and a dropped reset that it must catch, outside CI
four-state:
	$(PYTHON) tb/four_state/run_four_state.py --build $(BUILD)/four_state $(RTL_CORE)
	FOUR_STATE_NETLIST=$(abspath $(BUILD))/four_state/coinc_core.v BUILD=$(abspath $(BUILD)) \
	  $(PYTHON) -m pytest -q tests/tb/test_four_state.py

# Synthesis of the whole image
synth: $(BUILD)/synth/coinc_top.json

$(BUILD)/synth/coinc_top.json: $(RTL_TOP) flow/synth_units.py flow/carry_map.v flow/carry_ends.py
	@mkdir -p $(BUILD)/synth
	$(PYTHON) flow/synth_units.py --output $@ $(RTL_TOP)
	$(PYTHON) scripts/check_tmr.py $@ > $(BUILD)/synth/check_tmr.log || (tail -20 $(BUILD)/synth/check_tmr.log; exit 1)
	@tail -1 $(BUILD)/synth/check_tmr.log

# Clock crossings of the synthesized image, apart from synth because the image still fails it
.PHONY: crossing-check
crossing-check: $(BUILD)/synth/coinc_top.json
	@$(PYTHON) scripts/check_crossings.py $< > $(BUILD)/synth/check_crossings.log; status=$$?; \
	  tail -25 $(BUILD)/synth/check_crossings.log; exit $$status

# Packing for the device
pack: $(BUILD)/synth/coinc_top.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constraints/coinc.lpf \
	  --json $< --pack-only --log $(BUILD)/synth/pack.log

# Device fit of the packed image
fit-test: pack
	BUILD=$(abspath $(BUILD)) $(PYTHON) -m pytest -q -rxX tests/flow

# Planted faults, each of which a check must catch
faults-test:
	$(PYTHON) -m pytest -q tests/faults -m "not faults"
	$(PYTHON) scripts/plant_faults.py run --build $(abspath $(BUILD))/faults

# Full place and route, outside CI
# Place with timing on the block RAM floorplan, then route each placement with
# timing by router1 in a run of its own
pnr:
	$(PYTHON) flow/run_pnr.py --seeds 1 2 3 4 --router router1 --copy-regions none --split-run \
	  --build $(BUILD)/pnr

release: test pnr

# Burst buffer fed 20 M words/s for one second and drained at 12 M words/s, outside CI
sdram-burst:
	$(MAKE) -C tb/sdram_burst run BUILD=$(abspath $(BUILD))/sdram_burst

# Protocol models, outside CI
model:
	$(MAKE) -C formal/murphi BUILD=$(abspath $(BUILD))/murphi

print-rtl:
	@echo $(RTL_TOP)

print-core:
	@echo $(RTL_CORE)

clean:
	rm -rf $(BUILD)/lint $(BUILD)/synth $(BUILD)/pnr $(BUILD)/tb $(BUILD)/murphi $(BUILD)/four_state*
