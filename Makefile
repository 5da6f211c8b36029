# babol-aft: atomic flow tracker, aft_top with four aft_slice partitions
SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CORES ?= 4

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

# Every level from a clean checkout, then the sign-off command on each. The flow
# ends at placement for now, so the whole runs fail on the layout checks.
signoff: slice-place slice-report slice-abstract top-place top-report
	signoff run signoff/aft_slice.toml -j $(SIGNOFF_CORES)
	signoff run signoff/aft_top.toml -j $(SIGNOFF_CORES)

clean:
	rm -rf build/*
