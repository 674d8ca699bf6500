RANDOM ?= 300
SEED ?= 1
JOBS ?= 8
# Engine of cb8c909, the last before the area rewrite. The model testbench, the top-level scenarios and
# the netlist smoke test were run on it, and it was written apart from the present engine.
REFERENCE ?= cb8c909

ROOT := $(abspath ../..)
MASKED := $(ROOT)/build/burg/masked

.PHONY: all multiplier engine masked lockstep
all: multiplier engine masked

multiplier:
	python3 check_multiplier.py

engine:
	python3 run.py --random $(RANDOM) --seed $(SEED) --jobs $(JOBS)

# span counts of chirps cut by an early tick, one of them before its span map is complete
masked:
	mkdir -p $(MASKED)
	verilator --binary --timing -Wall -Wno-fatal lint.vlt $(addprefix $(ROOT)/,$(file < files.f)) tb_masked_whole.sv \
	  --top-module tb_masked_whole -Mdir $(MASKED)/obj -o tb_masked_whole > $(MASKED)/build.log 2>&1 \
	  || { tail -40 $(MASKED)/build.log; exit 1; }
	timeout 300 $(MASKED)/obj/tb_masked_whole > $(MASKED)/run.log 2>&1; status=$$?; \
	  cat $(MASKED)/run.log; [ $$status -eq 0 ] && grep -Eq '^[0-9]+ passed, 0 failed$$' $(MASKED)/run.log

# every output against the REFERENCE revision, cycle by cycle
lockstep:
	python3 ../lockstep/run.py --unit engine --reference $(REFERENCE) --random $(RANDOM) --seed $(SEED)
