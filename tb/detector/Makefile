ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/detector
SIM := $(BUILD)/obj/Vtb_burst_detector
RTL := $(addprefix $(ROOT)/rtl/,rim_pkg.sv dsp_multiplier.sv detector_windows.sv detector_threshold.sv \
       detector_spans.sv burst_detector.sv)

# the detector feeding a repair engine, for ticks that come early
EARLY := $(BUILD)/early/Vtb_early_tick
ENGINE := $(ROOT)/rtl/burg_pkg.sv $(filter-out %/burg_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/burg_*.sv)))

# Detector of 8853ae5, the first with the offset step in place 4 cycles after sample 511. Against cb8c909,
# the last before the area rewrite, it differs only in the quick_tick case, which the old detector fails
# against the model.
REFERENCE ?= 8853ae5

.PHONY: test lint selftest early lockstep clean

test: lint $(SIM) early
	python3 run.py --sim $(SIM) --cases $(ROOT)/tests/cases/detector --out $(BUILD)/vectors

lint:
	verilator --lint-only -Wall lint.vlt $(RTL) --top-module burst_detector
	verilator --lint-only -Wall --timing lint.vlt $(RTL) tb_burst_detector.sv --top-module tb_burst_detector

early: $(EARLY)
	timeout 300 $(EARLY) > $(BUILD)/early/run.log 2>&1; status=$$?; cat $(BUILD)/early/run.log; \
	  [ $$status -eq 0 ] && grep -Eq '^[0-9]+ passed, 0 failed$$' $(BUILD)/early/run.log

$(EARLY): $(RTL) $(ENGINE) tb_early_tick.sv lint.vlt
	mkdir -p $(BUILD)/early
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style lint.vlt $(RTL) $(ENGINE) tb_early_tick.sv \
	  --top-module tb_early_tick -Mdir $(BUILD)/early/obj -o ../Vtb_early_tick > $(BUILD)/early/build.log 2>&1 \
	  || { tail -40 $(BUILD)/early/build.log; exit 1; }

# every output against the REFERENCE revision, cycle by cycle
lockstep:
	python3 ../lockstep/run.py --unit detector --reference $(REFERENCE)

selftest: $(SIM)
	python3 run.py --sim $(SIM) --cases $(ROOT)/tests/cases/detector --out $(BUILD)/corrupt --corrupt

$(SIM): $(RTL) tb_burst_detector.sv lint.vlt
	mkdir -p $(BUILD)/obj
	verilator --binary --timing -Wall lint.vlt $(RTL) tb_burst_detector.sv \
	  --top-module tb_burst_detector -Mdir $(BUILD)/obj -o Vtb_burst_detector

clean:
	rm -rf $(BUILD)/obj $(BUILD)/vectors $(BUILD)/corrupt $(BUILD)/early
