ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/fft
RTL := $(ROOT)/rtl/rim_pkg.sv $(wildcard $(ROOT)/rtl/fft_*.sv) $(ROOT)/rtl/range_fft_unit.sv
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wall --assert -O2 --top-module tb_range_fft_unit

# The reference of the lockstep comparison is release 1.0, the last revision without the canceller. With the
# enable clear every word must equal that revision's, one cycle later, and its unit, top-level and netlist
# checks were run on it.
REFERENCE ?= cd725f5

.PHONY: all test vectors lint stages four-state lockstep clean

all: test

lint:
	verilator --lint-only -Wall lint.vlt $(RTL) --top-module range_fft_unit

vectors:
	python3 make_vectors.py --out $(BUILD)/vectors

$(BUILD)/unit%/Vtb_range_fft_unit: $(RTL) tb_range_fft_unit.sv lint.vlt
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -GUNIT=$* --Mdir $(BUILD)/unit$* lint.vlt $(RTL) tb_range_fft_unit.sv > $(BUILD)/unit$*.log 2>&1 \
	  || (tail -n 30 $(BUILD)/unit$*.log; exit 1)

test: lint vectors $(BUILD)/unit0/Vtb_range_fft_unit $(BUILD)/unit1/Vtb_range_fft_unit stages
	./run_cases.sh $(BUILD)

# the butterflies and twiddle multipliers alone with full-scale operands, which reach every saturation limit
$(BUILD)/stages/Vtb_fft_stages: $(RTL) tb_fft_stages.sv lint.vlt
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wall --assert -O2 --top-module tb_fft_stages --Mdir $(BUILD)/stages \
	  lint.vlt $(RTL) tb_fft_stages.sv > $(BUILD)/stages_build.log 2>&1 || (tail -n 30 $(BUILD)/stages_build.log; exit 1)

stages: $(BUILD)/stages/Vtb_fft_stages
	timeout 600 $(BUILD)/stages/Vtb_fft_stages > $(BUILD)/stages.log 2>&1 || true
	tail -n 16 $(BUILD)/stages.log
	grep -q '^PASS' $(BUILD)/stages.log

# every output against the REFERENCE revision, the row words with the canceller stage's one cycle
lockstep:
	python3 ../lockstep/run.py --unit fft --reference $(REFERENCE)

four-state:
	mkdir -p $(BUILD)/icarus
	iverilog -g2012 -o $(BUILD)/icarus/four_state -s tb_fft_four_state $(RTL) tb_fft_four_state.sv
	vvp -n $(BUILD)/icarus/four_state | tee $(BUILD)/icarus/four_state.log
	grep -q '^PASS' $(BUILD)/icarus/four_state.log

clean:
	rm -rf $(BUILD)
