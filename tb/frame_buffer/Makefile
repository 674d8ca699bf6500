ROOT := $(abspath ../..)
RTL ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/frame_buffer/sim

PACKAGE := $(RTL)/rim_pkg.sv
LIBRARY := $(RTL)/reset_sync.sv $(RTL)/cdc_async_fifo.sv $(RTL)/cdc_bit_sync.sv
UNIT := $(RTL)/sdram_controller.sv $(RTL)/sdram_phy.sv $(RTL)/fb_row_mover.sv $(RTL)/fb_packet_queue.sv \
        $(RTL)/fb_writer.sv $(RTL)/fb_reader.sv $(RTL)/frame_buffer.sv
PRIMITIVES := $(ROOT)/tb/primitives/ODDRX1F.v $(ROOT)/tb/primitives/IDDRX1F.v
BENCH := $(ROOT)/tb/models/sdram_model.sv tb_frame_buffer.sv

# Row mover of cd725f5, the last before the stale-row count was taken from the queue instead of from
# commit. The two must agree on every output in every cycle.
REFERENCE ?= cd725f5

.PHONY: all lint run lockstep clean

all: lint run

lint:
	verilator --lint-only -Wall --timescale 1ps/1ps lint.vlt $(PACKAGE) $(UNIT) $(PRIMITIVES) --top frame_buffer
	verilator --lint-only -Wall --timescale 1ps/1ps --timing lint.vlt $(PACKAGE) $(LIBRARY) $(UNIT) $(PRIMITIVES) \
	  $(BENCH) --top tb_frame_buffer

$(BUILD)/Vtb_frame_buffer: $(PACKAGE) $(LIBRARY) $(UNIT) $(PRIMITIVES) $(BENCH) lint.vlt
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ps/1ps -O2 -Wno-fatal --Mdir $(BUILD) lint.vlt $(PACKAGE) $(LIBRARY) \
	  $(UNIT) $(PRIMITIVES) $(BENCH) --top tb_frame_buffer -o Vtb_frame_buffer > $(BUILD)/verilate.log

# every clock at the nominal rate, 200 ppm fast and 200 ppm slow against the SDRAM model
REFERENCE_PPM := 0 200 -200

run: $(BUILD)/Vtb_frame_buffer
	@pids=""; for ppm in $(REFERENCE_PPM); do \
	  $(BUILD)/Vtb_frame_buffer +reference_ppm=$$ppm > $(BUILD)/run_$$ppm.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for ppm in $(REFERENCE_PPM); do cat $(BUILD)/run_$$ppm.log; done; \
	exit $$status

# every output of the row mover against the REFERENCE revision, cycle by cycle, on random rows and notices
lockstep:
	python3 ../lockstep/run.py --unit row_mover --reference $(REFERENCE)

clean:
	rm -rf $(BUILD)
