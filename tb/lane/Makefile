# Lane testbench: `make` runs the CI set, `make full` the 1 MB objects, `make rle` the raw and RLE
# objects only. Each run ends with a wrong expectation that must be caught. `make` and `make full` then run
# the first objects with random initial values on 12 and 64 seeds, and `make random-init` runs only those.

# make COVERAGE=1 builds with line coverage. The flag reaches the verilator calls through
# VERILATOR_TEST_FLAGS, which verilator's own wrapper appends to its arguments.
COVERAGE ?=
export VERILATOR_TEST_FLAGS += $(if $(COVERAGE),--coverage-line)

.PHONY: test full rle random-init mutants

test:
	bash run.sh ci

full:
	bash run.sh full

rle:
	bash run.sh rle

random-init:
	bash run.sh random_init

# planted faults in copies of the RTL, each of which must fail the CI set (several minutes)
mutants:
	python3 mutants.py
