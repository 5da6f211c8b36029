# babol-aft: atomic flow tracker, aft_top with four aft_slice partitions
SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CORES ?= 4
SIGNOFF_JOBS ?= 8
SIGNOFF_CPUS ?= 0-11

include flow/flow.mk

.PHONY: all ci model bench signoff clean

all: signoff

# Protocol and pipeline models, outside CI
model:
	$(MAKE) -C model model

# Testbench on the RTL through sign-off's function checks
bench:
	signoff run signoff/aft_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench_aft_top

# Every landing
ci:
	bash scripts/ci.sh

# Every level from a clean checkout to GDS, then the sign-off command on each
# and the project's own checks, as the chain of stages in flow/chain.toml;
# stages of the slice's and the top's branches run side by side. A stage runs
# again when the content of its inputs changed, and so does every stage that
# needs it. CHAIN_ARGS="--dry-run" says which would run and why.
CHAIN_ARGS ?=
signoff:
	python3 scripts/chain/chain.py --set SIGNOFF_CORES=$(SIGNOFF_CORES) \
		--set SIGNOFF_JOBS=$(SIGNOFF_JOBS) --set SIGNOFF_CPUS=$(SIGNOFF_CPUS) \
		--set SLICE_CPUS=$(SLICE_CPUS) --set SLICE_THREADS=$(SLICE_THREADS) \
		--set TOP_CPUS=$(TOP_CPUS) --set TOP_THREADS=$(TOP_THREADS) $(CHAIN_ARGS)

clean:
	rm -rf build/*
