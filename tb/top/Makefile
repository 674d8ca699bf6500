ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/top
PYTHON ?= python3
JOBS ?= $(shell nproc)
COVERAGE_MINIMUM ?= 90

RTL_DIR := $(ROOT)/rtl
PACKAGES := $(RTL_DIR)/rim_pkg.sv $(filter-out $(RTL_DIR)/rim_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*_pkg.sv)))
RTL := $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard $(RTL_DIR)/*.sv)))
PRIMITIVES := $(sort $(wildcard $(ROOT)/tb/primitives/*.v))
MODELS := $(ROOT)/tb/models/adc_model.sv $(ROOT)/tb/models/sdram_model.sv $(ROOT)/tb/models/rgmii_phy_model.sv \
          $(ROOT)/tb/models/spi_master.sv $(ROOT)/tb/models/spi_flash_model.sv
BENCH := tb_top.sv
INCLUDES := probes.svh

CANCELLER_SCENARIOS := canceller_toggle canceller_overrun canceller_side_loss canceller_mem_reset \
                       canceller_proc_reset canceller_zero_filled
TRIGGER_SCENARIOS := trigger_stop trigger_slip
COUNTER_SCENARIOS := span_counters span_deadline
CI_SCENARIOS := base resets_pll resets_ports sides_loss sides_dropout skew_low skew_high skew_beyond worstcase \
                settings_change status_registers frame_end_reset frame_config_change flash_access \
                proc_reset_open_frame frame_config_no_side first_sample_change first_sample_no_side \
                $(CANCELLER_SCENARIOS) trigger_stop $(COUNTER_SCENARIOS)
RESET_SCENARIOS := resets_pll resets_ports frame_end_reset proc_reset_open_frame
SIDE_SCENARIOS := sides_loss sides_dropout skew_low skew_high skew_beyond

VERILATOR_FLAGS := --binary --timing -O2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -I$(CURDIR) \
                   --top-module tb_top --build-jobs $(JOBS)

SIM := $(BUILD)/sim/Vtb_top
COVERAGE_SIM := $(BUILD)/coverage/Vtb_top
RUN := $(PYTHON) run.py --jobs $(JOBS) --build $(BUILD)

.PHONY: ci base resets sides canceller canceller-selftest worstcase worstcase-full fieldrate registers triggers counters \
        selftest fourstate coverage lint clean

ci: $(SIM)
	$(RUN) --binary $(SIM) $(CI_SCENARIOS)

base: $(SIM)
	$(RUN) --binary $(SIM) base

resets: $(SIM)
	$(RUN) --binary $(SIM) $(RESET_SCENARIOS)

sides: $(SIM)
	$(RUN) --binary $(SIM) $(SIDE_SCENARIOS)

canceller: $(SIM)
	$(RUN) --binary $(SIM) $(CANCELLER_SCENARIOS)

worstcase: $(SIM)
	$(RUN) --binary $(SIM) worstcase

registers: $(SIM)
	$(RUN) --binary $(SIM) settings_change status_registers frame_config_change first_sample_change \
	  first_sample_no_side

triggers: $(SIM)
	$(RUN) --binary $(SIM) $(TRIGGER_SCENARIOS)

counters: $(SIM)
	$(RUN) --binary $(SIM) $(COUNTER_SCENARIOS)

worstcase-full: $(SIM)
	$(RUN) --binary $(SIM) --timeout 14400 worstcase_full

fieldrate: $(SIM)
	$(RUN) --binary $(SIM) --timeout 14400 fieldrate

$(SIM): $(RTL) $(PRIMITIVES) $(MODELS) $(BENCH) $(INCLUDES) Makefile
	mkdir -p $(BUILD)/sim
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/sim/obj -o ../Vtb_top $(RTL) $(PRIMITIVES) $(MODELS) $(BENCH) \
	  > $(BUILD)/sim/build.log 2>&1 || { tail -40 $(BUILD)/sim/build.log; echo "0 passed, 1 failed"; exit 1; }

# the checker must reject a run whose payload was altered
selftest:
	@test -s $(BUILD)/base/packets.txt || { echo "FAIL no base run to corrupt, run make base first"; exit 1; }
	@$(PYTHON) check.py --corrupt $(BUILD)/base > $(BUILD)/selftest.log 2>&1; status=$$?; \
	grep -A1 '^FAIL bins of every packet' $(BUILD)/selftest.log; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL bins of every packet' $(BUILD)/selftest.log; then \
	  echo "FAIL checker passed a corrupted bin"; echo "0 passed, 1 failed"; exit 1; fi; \
	echo "pass checker rejects a corrupted bin"; echo "1 passed, 0 failed"

# the canceller checks must accept the packets they expect and reject one flipped bin among them
canceller-selftest:
	@test -s $(BUILD)/canceller_toggle/packets.txt || { echo "FAIL no canceller_toggle run, run make canceller first"; \
	  echo "0 passed, 1 failed"; exit 1; }
	@rm -rf $(BUILD)/canceller_selftest && cp -r $(BUILD)/canceller_toggle $(BUILD)/canceller_selftest
	@$(PYTHON) check.py $(BUILD)/canceller_toggle --expected-packets $(BUILD)/canceller_selftest/packets.txt > /dev/null 2>&1; \
	$(PYTHON) check.py $(BUILD)/canceller_selftest > $(BUILD)/canceller_selftest/clean.log 2>&1; \
	$(PYTHON) check.py --corrupt $(BUILD)/canceller_selftest > $(BUILD)/canceller_selftest/corrupt.log 2>&1; \
	good=1; for name in 'bins of every packet bit-exact to the model' 'metadata of every packet matches the model and the tick' \
	  'canceller flags 12 and 13 follow the reference rule' 'sample-index offset found by exact match'; do \
	  grep -q "^FAIL $$name" $(BUILD)/canceller_selftest/clean.log && { echo "FAIL expected packets rejected: $$name"; good=0; }; \
	  grep -q "^pass $$name" $(BUILD)/canceller_selftest/clean.log || { [ "$$name" = 'sample-index offset found by exact match' ] \
	    || { echo "FAIL no verdict on $$name"; good=0; }; }; done; \
	grep -q '^FAIL bins of every packet' $(BUILD)/canceller_selftest/corrupt.log || { echo "FAIL checker passed a corrupted bin"; good=0; }; \
	if [ $$good -eq 1 ]; then echo "pass canceller checks accept the expected packets and reject a flipped bin"; \
	  echo "1 passed, 0 failed"; else echo "0 passed, 1 failed"; exit 1; fi

coverage: $(COVERAGE_SIM)
	-$(RUN) --binary $(COVERAGE_SIM) --build $(BUILD)/coverage --coverage base
	@test -s $(BUILD)/coverage/base/coverage.dat || { echo "FAIL no coverage data"; exit 1; }
	verilator_coverage --write-info $(BUILD)/coverage/coverage.info $(BUILD)/coverage/base/coverage.dat
	$(PYTHON) coverage.py $(BUILD)/coverage/coverage.info $(RTL_DIR) $(COVERAGE_MINIMUM)

$(COVERAGE_SIM): $(RTL) $(PRIMITIVES) $(MODELS) $(BENCH) $(INCLUDES) Makefile
	mkdir -p $(BUILD)/coverage
	verilator $(VERILATOR_FLAGS) --coverage-line -Mdir $(BUILD)/coverage/obj -o ../Vtb_top $(RTL) $(PRIMITIVES) \
	  $(MODELS) $(BENCH) > $(BUILD)/coverage/build.log 2>&1 || { tail -40 $(BUILD)/coverage/build.log; echo "0 passed, 1 failed"; exit 1; }

fourstate:
	mkdir -p $(BUILD)/fourstate
	iverilog -g2012 -o $(BUILD)/fourstate/tb.vvp -s tb_fourstate -I$(CURDIR) $(RTL) $(PRIMITIVES) tb_fourstate.sv \
	  > $(BUILD)/fourstate/build.log 2>&1 || { head -60 $(BUILD)/fourstate/build.log; echo "0 passed, 1 failed"; exit 1; }
	cd $(BUILD)/fourstate && timeout 600 vvp -n tb.vvp > run.log 2>&1; status=$$?; cat run.log | tail -40; \
	  [ $$status -eq 0 ] && grep -Eq '^[0-9]+ passed, 0 failed$$' run.log

lint:
	verilator --lint-only -Wall --timing $(ROOT)/tb/models/spi_master.sv --top-module spi_master
	verilator --lint-only -Wall --timing --timescale 1ps/1ps -I$(CURDIR) lint.vlt $(RTL) $(PRIMITIVES) $(MODELS) \
	  $(BENCH) --top-module tb_top

clean:
	rm -rf $(BUILD)
