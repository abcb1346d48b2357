SHELL = /bin/bash
SIGNOFF_CONFIG = signoff/colyton_ldc.toml
JOBS ?= 4

.PHONY: all bench bench-4state model-check test place early signoff

all: bench synth

include tools/synth.mk
include tools/flow.mk
-include model/murphi/model.mk

# testbench
bench:
	bash scripts/run_bench.sh -j $(JOBS)

bench-4state:
	bash scripts/run_bench.sh --four-state -j $(JOBS)

model-check:
	python3 model/test_ldc_model.py

# sign-off of the sources: lock, design, bench and mutants
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/test

# layout through placement, with the floorplan check and the picture
place: synth pnr-place pnr-view

# constraints and taps of the placed design
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_RESULTS)/3_place.odb.def -j $(JOBS) --out build/signoff/early

signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS)
