RANDOM ?= 300
SEED ?= 1
JOBS ?= 8
# Engine of cb8c909, the last before the area rewrite. The model testbench, the top-level scenarios and
# the netlist smoke test were run on it, and it was written apart from the present engine.
REFERENCE ?= cb8c909

.PHONY: all multiplier engine lockstep
all: multiplier engine

multiplier:
	python3 check_multiplier.py

engine:
	python3 run.py --random $(RANDOM) --seed $(SEED) --jobs $(JOBS)

# every output against the REFERENCE revision, cycle by cycle
lockstep:
	python3 ../lockstep/run.py --unit engine --reference $(REFERENCE) --random $(RANDOM) --seed $(SEED)
