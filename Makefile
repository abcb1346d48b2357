SHELL = /bin/bash
SIGNOFF_CONFIG = signoff/colyton_ldc.toml
JOBS ?= 4
# --record on the command line renews runs/signoff.csv
SIGNOFF_ARGS ?=

.PHONY: all bench bench-4state model-check test place early signoff
.PHONY: own-checks own-scan own-reset own-throughput own-full-frame own-pins own-utilization own-mutants

all: bench synth

# LDC_REVISION = 2 builds and signs off the second revision in a folder of its own
LDC_REVISION ?= 1
ifeq ($(LDC_REVISION),2)
SIGNOFF_CONFIG = signoff/colyton_ldc_rev2.toml
PNR_WORK = $(CURDIR)/build/pnr_rev2
endif
PNR_SIGNOFF_CONFIG = $(CURDIR)/$(SIGNOFF_CONFIG)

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

signoff: synth pnr-finish
	$(MAKE) --no-print-directory pnr-eco
	status=0; signoff run $(SIGNOFF_CONFIG) -j $(JOBS) $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) --no-print-directory own-checks || status=1; exit $$status

# the project's own checks of the final netlist and of a full frame
OWN_NETLIST ?= $(PNR_ECO_RESULTS)/6_final.v
OWN_CHAINS ?= $(PNR_REPORTS)/scan_chains.txt
OWN_CHECKS = own-scan own-reset own-throughput own-full-frame own-utilization own-mutants
ifeq ($(LDC_REVISION),2)
OWN_CHECKS += own-pins
endif

own-checks:
	@failed=0; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory -s $$check || failed=1; done; exit $$failed

own-scan:
	python3 scripts/check_scan.py $(OWN_NETLIST) --chains $(OWN_CHAINS) --threads $(JOBS)

own-reset:
	bash scripts/check_reset.sh $(OWN_NETLIST)

own-throughput:
	bash scripts/check_gate_throughput.sh $(OWN_NETLIST)

own-full-frame:
	bash scripts/check_full_frame.sh -j $(JOBS)

# final cells against the free core, by the floorplan check's definition
own-utilization:
	python3 scripts/check_floorplan.py --final --def $(PNR_ECO_RESULTS)/6_final.def \
	  --plan $(PNR_REPORTS)/floorplan.json --config flow/config.mk --platform $(PNR_PLATFORM) \
	  --pending signoff/pending

# survivors of sign-off's mutants check that its own proof left undecided
own-mutants:
	python3 scripts/prove_mutants.py

# the second revision's signal pins against the base outline's final layout
OWN_BASE_DEF ?= build/pnr/results/ihp-sg13g2/colyton_ldc/eco/6_final.def

own-pins:
	python3 scripts/compare_pins.py $(OWN_BASE_DEF) $(PNR_ECO_RESULTS)/6_final.def
