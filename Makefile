SHELL = /bin/bash
SIGNOFF_CONFIG = signoff/colyton_ldc.toml
JOBS ?= 4
# --record on the command line renews runs/signoff.csv
SIGNOFF_ARGS ?=

.PHONY: all bench bench-4state model-check test place early signoff signoff-run views views-build detours overview-image
.PHONY: own-checks own-scan own-reset own-throughput own-full-frame own-pins own-utilization own-mutants own-views

all: bench synth

# LDC_REVISION = 2 builds and signs off the second revision in a folder of its own
LDC_REVISION ?= 1
VIEWS_DIR = build/views
ifeq ($(LDC_REVISION),2)
SIGNOFF_CONFIG = signoff/colyton_ldc_rev2.toml
PNR_WORK = $(CURDIR)/build/pnr_rev2
VIEWS_DIR = build/views_rev2
endif
SIGNOFF_DIR = build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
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

# sign-off of the sources: lock, design, bench, coverage, mutants and planted faults
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,faults -j $(JOBS) --out build/signoff/test

# layout through placement, with the floorplan check and the picture
place: synth pnr-place pnr-view

# constraints and taps of the placed design
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_RESULTS)/3_place.odb.def -j $(JOBS) --out build/signoff/early

# Each step is a make of its own, so that make -n shows the plan and runs nothing.
signoff:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory pnr-finish
	$(MAKE) --no-print-directory pnr-eco
	status=0; $(MAKE) --no-print-directory signoff-run || status=1; \
	  $(MAKE) --no-print-directory views || status=1; \
	  $(MAKE) --no-print-directory own-checks || status=1; exit $$status

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) $(SIGNOFF_ARGS)

# hand-off views of the final layout
# They are built again only when an input's content differs from the record of
# the last build (inputs.txt in the views folder).
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES = func shift
VIEWS_SDC = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(SIGNOFF_DIR)/timing/$(mode)/$(corner)/effective.sdc))
VIEWS_INPUTS = $(addprefix $(PNR_ECO_RESULTS)/6_final.,odb sdc gds v def) \
  $(foreach corner,$(VIEWS_CORNERS),$(SIGNOFF_DIR)/parasitics/$(corner).spef) $(VIEWS_SDC) \
  $(PNR_PLATFORM) $(FLOW_HOME)/scripts tools/flow.mk tools/clock_reference.tcl
VIEWS_DIGEST = { python3 scripts/input_digest.py --root $(CURDIR) $(VIEWS_INPUTS) \
  && echo "settings corners=$(VIEWS_CORNERS) modes=$(VIEWS_MODES)" && $(PNR_ABSTRACT_SETTINGS); }
VIEWS_STAMP = $(VIEWS_DIR)/inputs.txt

views:
	@digest=$$($(VIEWS_DIGEST)) || exit 1; \
	if [ -s $(VIEWS_STAMP) ] && [ "$$digest" = "$$(cat $(VIEWS_STAMP))" ]; then \
	  echo "views: inputs unchanged since $(VIEWS_DIR) was built"; \
	else \
	  $(MAKE) --no-print-directory views-build; \
	fi

views-build:
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/lib $(VIEWS_DIR)/spef $(VIEWS_DIR)/sdc $(VIEWS_DIR)/logs $(VIEWS_DIR)/latency
	$(VIEWS_DIGEST) > $(VIEWS_DIR)/inputs.pending
	$(MAKE) --no-print-directory pnr-abstract PNR_ABSTRACT_WORK=$(CURDIR)/$(VIEWS_DIR)/work \
	  PNR_ABSTRACT_RC=$(CURDIR)/$(SIGNOFF_DIR)/parasitics
	$(MAKE) --no-print-directory pnr-clock-reference PNR_ABSTRACT_WORK=$(CURDIR)/$(VIEWS_DIR)/work \
	  PNR_ABSTRACT_RC=$(CURDIR)/$(SIGNOFF_DIR)/parasitics \
	  PNR_REFERENCE_SDC=$(CURDIR)/$(SIGNOFF_DIR)/timing/func/CORNER/effective.sdc
	for corner in $(VIEWS_CORNERS); do \
	  cp $(VIEWS_DIR)/work/results/ihp-sg13g2/colyton_ldc/abstract/colyton_ldc_$${corner%%_*}.lib $(VIEWS_DIR)/lib/colyton_ldc_$$corner.lib || exit 1; \
	  cp $(VIEWS_DIR)/work/results/ihp-sg13g2/colyton_ldc/abstract/colyton_ldc_$${corner%%_*}.latency $(VIEWS_DIR)/latency/colyton_ldc_$$corner.txt || exit 1; \
	  cp $(VIEWS_DIR)/work/reference_$${corner%%_*}.log $(VIEWS_DIR)/logs/ || exit 1; \
	  cp $(VIEWS_DIR)/work/abstract_$${corner%%_*}.log $(VIEWS_DIR)/logs/ || exit 1; \
	  cp $(SIGNOFF_DIR)/parasitics/$$corner.spef $(VIEWS_DIR)/spef/colyton_ldc_$$corner.spef || exit 1; \
	  for mode in $(VIEWS_MODES); do \
	    cp $(SIGNOFF_DIR)/timing/$$mode/$$corner/effective.sdc $(VIEWS_DIR)/sdc/colyton_ldc_$${mode}_$$corner.sdc || exit 1; \
	  done; \
	done
	cp $(VIEWS_DIR)/work/results/ihp-sg13g2/colyton_ldc/abstract/colyton_ldc.lef $(VIEWS_DIR)/colyton_ldc.lef
	cp $(PNR_ECO_RESULTS)/6_final.gds $(VIEWS_DIR)/colyton_ldc.gds
	cp $(PNR_ECO_RESULTS)/6_final.v $(VIEWS_DIR)/colyton_ldc.v
	rm -rf $(VIEWS_DIR)/work
	mv $(VIEWS_DIR)/inputs.pending $(VIEWS_STAMP)

# the project's own checks of the final netlist and of a full frame
OWN_NETLIST ?= $(PNR_ECO_RESULTS)/6_final.v
OWN_CHAINS ?= $(PNR_REPORTS)/scan_chains.txt
OWN_CHECKS = own-scan own-reset own-throughput own-full-frame own-utilization own-mutants own-views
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

# hand-off views against the port budgets and the final layout's pins
own-views:
	python3 scripts/check_views.py --views $(VIEWS_DIR) --def $(PNR_ECO_RESULTS)/6_final.def

# long nets of the final layout routed at more than twice their pins' half perimeter
DETOURS_DIR = $(PNR_WORK)/detours

detours:
	mkdir -p $(DETOURS_DIR)
	LDC_DEF=$(PNR_ECO_RESULTS)/6_final.def LDC_PLATFORM=$(PNR_PLATFORM) LDC_SPAN_REPORT=$(DETOURS_DIR)/spans.txt \
	  openroad -no_init -no_splash -threads 4 -exit scripts/count_detours.tcl > $(DETOURS_DIR)/spans.log 2>&1 \
	  || { tail -n 20 $(DETOURS_DIR)/spans.log; exit 1; }
	python3 scripts/count_detours.py $(PNR_ECO_RESULTS)/6_final.def $(DETOURS_DIR)/spans.txt --report $(DETOURS_DIR)/detours.txt

# small picture of the final layout: macros, and cells coloured by their region (KLayout's Python)
PYTHON_EXE ?= python3

overview-image:
	$(PYTHON_EXE) scripts/overview_picture.py $(PNR_ECO_RESULTS)/6_final.def $(PNR_WORK)/overview.png \
	  --lef $(PNR_PLATFORM)/lef/sg13g2_stdcell.lef --lef $(PNR_PLATFORM)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	  --lef $(PNR_PLATFORM)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
