RANDOM ?= 300
SEED ?= 1
REFERENCE ?= HEAD

.PHONY: all multiplier engine lockstep
all: multiplier engine

multiplier:
	python3 check_multiplier.py

engine:
	python3 run.py --random $(RANDOM) --seed $(SEED)

# every output against the REFERENCE revision, cycle by cycle
lockstep:
	python3 ../lockstep/run.py --unit engine --reference $(REFERENCE) --random $(RANDOM) --seed $(SEED)
