RTL_DIR ?= ../../rtl
BUILD_DIR ?= ../../build/cdc
TIMEOUT ?= 900

RTL = $(RTL_DIR)/reset_sync.sv $(RTL_DIR)/cdc_bit_sync.sv $(RTL_DIR)/cdc_pulse.sv $(RTL_DIR)/cdc_handshake.sv \
      $(RTL_DIR)/cdc_async_fifo.sv $(RTL_DIR)/cdc_register_copy.sv
LIBRARY = $(RTL)
BENCH = drift_clock.sv reset_driver.sv fifo_check.sv handshake_check.sv copy_check.sv pulse_check.sv tb_cdc.sv

.PHONY: run lint clean

run: lint $(BUILD_DIR)/Vtb_cdc
	@timeout $(TIMEOUT) $(BUILD_DIR)/Vtb_cdc > $(BUILD_DIR)/run.log 2>&1; status=$$?; \
	grep -v '^pass ' $(BUILD_DIR)/run.log; \
	if [ $$status -ne 0 ]; then echo "testbench exit status $$status"; exit 1; fi; \
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(BUILD_DIR)/run.log

$(BUILD_DIR)/Vtb_cdc: $(RTL) $(BENCH) Makefile
	@mkdir -p $(BUILD_DIR)
	@verilator --binary --timing --timescale 1ps/1ps -O2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_cdc \
	  -Mdir $(BUILD_DIR)/obj -o ../Vtb_cdc $(RTL) $(BENCH) > $(BUILD_DIR)/build.log 2>&1 \
	  || { tail -40 $(BUILD_DIR)/build.log; exit 1; }

lint:
	@for top in reset_sync cdc_bit_sync cdc_pulse cdc_handshake cdc_async_fifo cdc_register_copy; do \
	  verilator --lint-only --quiet -Wall --top-module $$top $(LIBRARY) || exit 1; done
	@verilator --lint-only --quiet -Wall --top-module ooc_fifo_large $(RTL_DIR)/cdc_bit_sync.sv \
	  $(RTL_DIR)/cdc_async_fifo.sv ooc_fifo_large.sv
	@verilator --lint-only --quiet -Wall --timing --timescale 1ps/1ps --top-module tb_cdc lint.vlt $(RTL) $(BENCH)

clean:
	rm -rf $(BUILD_DIR)
