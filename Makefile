PYTHON ?= python3
BUILD ?= build

# full rtl list in dependency order
RTL_PACKAGE := rtl/rim_pkg.sv $(filter-out rtl/rim_pkg.sv,$(wildcard rtl/*_pkg.sv))
RTL := $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))

CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v

UNIT_BENCHES := cdc watchdog registers flash detector burg fft capture frame_buffer streamer

.PHONY: mutants all lint test test-model test-units test-top lpf-check synth pack pnr pnr-seeds model release ci clean

all: test

lint:
	verilator --lint-only -Wall tb/rtl_lint.vlt -v $(CELLS) $(RTL) --top-module shelter_rim_top

test-model:
	$(PYTHON) -m pytest -q tests

test-units:
	@for bench in $(UNIT_BENCHES); do $(MAKE) -C tb/$$bench || exit 1; done

lpf-check:
	$(PYTHON) scripts/check_lpf.py constraints/shelter_rim.lpf

pins:
	scripts/pin_probe.sh

synth: $(BUILD)/synth/shelter_rim_top.json

# yosys cuts long read_slang command lines, so the sources go through a command file
$(BUILD)/rtl.f: $(RTL)
	mkdir -p $(BUILD)
	printf '%s\n' $(RTL) "-v $(CELLS)" > $@

$(BUILD)/synth/shelter_rim_top.json: $(BUILD)/rtl.f $(RTL) scripts/synth.ys
	mkdir -p $(BUILD)/synth
	yosys -l $(BUILD)/synth/yosys.log -p "read_slang -f $(BUILD)/rtl.f --top shelter_rim_top; script scripts/synth.ys"

pack: $(BUILD)/synth/shelter_rim_top.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $< --lpf constraints/shelter_rim.lpf --pack-only \
		-l $(BUILD)/synth/pack.log

# place and route of the committed synthesis on one seed, or on seeds 1 to 4 side by side;
# a seed past PNR_LIMIT minutes is a failed seed
SEED ?= 1
SEEDS ?= 1 2 3 4
PNR_LIMIT ?= 120
PNR_OUT ?= $(BUILD)/pnr
FLOORPLAN ?= scripts/floorplan.py
PNR_PLACER ?= heap
PNR_OPTIONS ?= --placer-heap-beta 0.8
export FLOORPLAN PNR_PLACER PNR_OPTIONS

# the netlist is made once, so that seeds started side by side share it
$(PNR_OUT)/design.json: $(BUILD)/synth/shelter_rim_top.json scripts/pnr_netlist.py
	mkdir -p $(PNR_OUT) && $(PYTHON) scripts/pnr_netlist.py $< $@

pnr: $(PNR_OUT)/design.json
	PNR_JSON=$(PNR_OUT)/design.json scripts/pnr.sh $(SEED) $(PNR_OUT) $(PNR_LIMIT)

pnr-seeds: $(PNR_OUT)/design.json
	status=0; pids=""; \
	for seed in $(SEEDS); do PNR_JSON=$(PNR_OUT)/design.json scripts/pnr.sh $$seed $(PNR_OUT) $(PNR_LIMIT) & \
		pids="$$pids $$!"; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	$(PYTHON) scripts/timing_summary.py $(PNR_OUT) $(SEEDS) > $(PNR_OUT)/timing_summary.txt || status=1; \
	cat $(PNR_OUT)/timing_summary.txt; exit $$status

test-top:
	$(MAKE) -C tb/top

model:
	scripts/run_murphi.sh

release:
	PNR_LIMIT=$(PNR_LIMIT) scripts/release.sh

clean:
	rm -rf $(BUILD)/*

mutants:
	$(PYTHON) scripts/mutants.py run

# clock crossings and reset release bounded on the routed design of every seed in PNR_OUT; the
# synthesized netlist that was routed names the instances, PNR_OUT/design.json when it is there
.PHONY: routed-checks
routed-checks:
	netlist=$(PNR_OUT)/design.json; [ -f $$netlist ] || netlist=$(BUILD)/synth/shelter_rim_top.json; \
	status=0; \
	for seed in $(SEEDS); do \
		$(PYTHON) scripts/check_crossings.py $(PNR_OUT) $$seed --netlist $$netlist \
			--details $(PNR_OUT)/crossings_$$seed.txt || status=1; \
		$(PYTHON) scripts/check_reset_release.py $(PNR_OUT) $$seed --netlist $$netlist \
			--details $(PNR_OUT)/reset_release_$$seed.txt || status=1; \
	done; exit $$status
