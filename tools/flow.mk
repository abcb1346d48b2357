PNR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
PNR_EXE ?= /usr/local/bin/laypnr
PNR_NETLIST ?= $(PNR_ROOT)/build/synth/colyton_ldc.v
PNR_SDC ?= $(PNR_ROOT)/constraints/func.sdc
PNR_WORK ?= $(PNR_ROOT)/build/pnr
PNR_VARIANT ?= base
PNR_THREADS ?= 6
PNR_ECO_TCL ?= $(PNR_ROOT)/tools/eco_routed.tcl
PNR_SIGNOFF_CONFIG ?= $(PNR_ROOT)/signoff/colyton_ldc.toml
PNR_AIM ?= 1

PNR_STAGE_DIR = ihp-sg13g2/colyton_ldc/$(PNR_VARIANT)
PNR_RESULTS = $(PNR_WORK)/results/$(PNR_STAGE_DIR)
PNR_REPORTS = $(PNR_WORK)/reports/$(PNR_STAGE_DIR)
PNR_LOGS = $(PNR_WORK)/logs/$(PNR_STAGE_DIR)
PNR_OBJECTS = $(PNR_WORK)/objects/$(PNR_STAGE_DIR)
PNR_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2

# The netlist enters as the flow's synthesis result. Make may not rebuild that
# file from the RTL sources (-o), so a new netlist clears the variant instead.
# A netlist and SDC that are only newer, with the content that the variant was
# built from, keep it.
PNR_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PNR_ROOT)/flow/config.mk WORK_HOME=$(PNR_WORK) FLOW_VARIANT=$(PNR_VARIANT) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) SYNTH_NETLIST_FILES=$(PNR_NETLIST) \
  SDC_FILE=$(PNR_SDC) POST_DETAIL_ROUTE_TCL=$(PNR_ECO_TCL) LDC_CLOCK_BALANCE_TCL=$(PNR_ROOT)/tools/clock_balance.tcl PNR_AIM="$(PNR_AIM)" -o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc

.PHONY: pnr-final-image pnr-cts pnr-grt pnr-route pnr-finish pnr-floorplan pnr-place pnr-def pnr-image pnr-congestion pnr-check pnr-times pnr-view pnr-clean

$(PNR_RESULTS)/1_2_yosys.v: $(PNR_NETLIST) $(PNR_SDC)
	if cmp -s $(PNR_NETLIST) $@ && cmp -s $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc; then \
	  echo "pnr: netlist and SDC unchanged, variant $(PNR_VARIANT) kept"; touch -h $@ $(PNR_RESULTS)/1_2_yosys.sdc; \
	else \
	  rm -rf $(PNR_RESULTS) $(PNR_REPORTS) $(PNR_LOGS) $(PNR_OBJECTS) && mkdir -p $(PNR_RESULTS) \
	    && cp $(PNR_NETLIST) $@ && cp $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc; \
	fi

pnr-floorplan: $(PNR_RESULTS)/1_2_yosys.v
	$(PNR_MAKE) floorplan

pnr-place: $(PNR_RESULTS)/1_2_yosys.v
	$(PNR_MAKE) place

pnr-cts: $(PNR_RESULTS)/1_2_yosys.v
	$(PNR_MAKE) cts

pnr-grt: $(PNR_RESULTS)/1_2_yosys.v
	$(PNR_MAKE) grt

pnr-route: $(PNR_RESULTS)/1_2_yosys.v
	$(PNR_MAKE) route

pnr-finish: $(PNR_RESULTS)/1_2_yosys.v
	$(PNR_MAKE) finish

# OpenROAD can't read laypnr's database, so the placed design goes on as DEF.
pnr-def:
	$(PNR_MAKE) 3_place.odb.def

# The pictures are drawn without a window: display controls go with each save_image.
PNR_HIDE = -display_option {Nets/* false} -display_option {{Shape Types/Routing/*} false}

pnr-image: pnr-def
	printf '%s\n' \
	  'read_lef $(PNR_PLATFORM)/lef/sg13g2_tech.lef' \
	  'read_lef $(PNR_PLATFORM)/lef/sg13g2_stdcell.lef' \
	  'read_lef $(PNR_PLATFORM)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef' \
	  'read_lef $(PNR_PLATFORM)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef' \
	  'read_def $(PNR_RESULTS)/3_place.odb.def' \
	  'save_image -width 1600 $(PNR_HIDE) $(PNR_WORK)/3_place.png' \
	  'save_image -width 1600 -display_option {Nets/* true} $(PNR_WORK)/3_place_grid.png' \
	  > $(PNR_OBJECTS)/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(PNR_OBJECTS)/picture.tcl

# Congestion of the placed design: a global route in a session of its own, which
# writes no database, with the layer adjustments meant for the routing stage.
pnr-congestion:
	printf '%s\n' \
	  'read_db $(PNR_RESULTS)/3_place.odb' \
	  'set_routing_layers -signal Metal2-Metal5' \
	  'set_global_routing_layer_adjustment Metal2 0.65' \
	  'set_global_routing_layer_adjustment Metal3 0.5' \
	  'set_global_routing_layer_adjustment Metal4-Metal5 0.15' \
	  'global_route -verbose -allow_congestion -congestion_report_file $(PNR_REPORTS)/3_congestion.rpt' \
	  > $(PNR_OBJECTS)/congestion.tcl
	$(PNR_EXE) -no_init -threads 4 -exit $(PNR_OBJECTS)/congestion.tcl > $(PNR_LOGS)/3_congestion.log 2>&1
	grep -A10 'Final congestion report' $(PNR_LOGS)/3_congestion.log

pnr-final-image:
	printf '%s\n' \
	  'read_lef $(PNR_PLATFORM)/lef/sg13g2_tech.lef' \
	  'read_lef $(PNR_PLATFORM)/lef/sg13g2_stdcell.lef' \
	  'read_lef $(PNR_PLATFORM)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef' \
	  'read_lef $(PNR_PLATFORM)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef' \
	  'read_def $(PNR_RESULTS)/6_final.def' \
	  'save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $(PNR_WORK)/6_final.png' \
	  > $(PNR_OBJECTS)/final_picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(PNR_OBJECTS)/final_picture.tcl

pnr-check: pnr-def
	python3 $(PNR_ROOT)/scripts/check_floorplan.py --def $(PNR_RESULTS)/3_place.odb.def \
	  --plan $(PNR_REPORTS)/floorplan.json --config $(PNR_ROOT)/flow/config.mk \
	  --platform $(PNR_PLATFORM) --pending $(PNR_ROOT)/signoff/pending

pnr-times:
	$(PNR_MAKE) elapsed

pnr-view: pnr-image pnr-check pnr-times

pnr-clean:
	rm -rf $(PNR_RESULTS) $(PNR_REPORTS) $(PNR_LOGS) $(PNR_OBJECTS)

# Timing ECO on sign-off's extraction, in three rounds: sign-off extracts the
# routed layout, eco_signoff.tcl repairs cells on those parasitics in a new
# variant, and the flow's final report and GDS steps finish it. Each later round
# starts from the one before's routed result, so that it sees the real wires of
# the earlier changes. Sign-off judges the last variant.
PNR_ECO_FIRST ?= eco1
PNR_ECO_SECOND ?= eco2
PNR_ECO_VARIANT ?= eco
PNR_ECO_FROM ?= $(PNR_VARIANT)
PNR_ECO_TO ?= $(PNR_ECO_VARIANT)
PNR_ECO_RC = $(PNR_WORK)/rc_$(PNR_ECO_FROM)
PNR_ECO_RESULTS = $(PNR_WORK)/results/ihp-sg13g2/colyton_ldc/$(PNR_ECO_VARIANT)
PNR_ECO_TO_DIRS = $(addsuffix /ihp-sg13g2/colyton_ldc/$(PNR_ECO_TO),$(addprefix $(PNR_WORK)/,results reports logs objects))
PNR_ECO_TO_RESULTS = $(PNR_WORK)/results/ihp-sg13g2/colyton_ldc/$(PNR_ECO_TO)
PNR_ECO_FROM_RESULTS = $(PNR_WORK)/results/ihp-sg13g2/colyton_ldc/$(PNR_ECO_FROM)
PNR_ECO_MAKE = $(PNR_MAKE) FLOW_VARIANT=$(PNR_ECO_TO) LDC_ECO_FROM=$(PNR_ECO_FROM) LDC_ECO_RC=$(PNR_ECO_RC)/parasitics

# The rounds run again only when an input's content differs from the record
# that the last complete run left in the eco variant (eco_inputs.txt), since a
# fresh checkout makes every source newer than the build. The record holds the
# base variant's final files, the sign-off extraction's configuration and kit
# rules, the ECO script and flow settings, the flow scripts and platform, and
# the tools' versions. Remove it to force the rounds.
PNR_ECO_STAMP = $(PNR_ECO_RESULTS)/eco_inputs.txt
PNR_ECO_CONFIGS = $(PNR_SIGNOFF_CONFIG) $(addprefix $(PNR_ROOT)/,$(shell sed -n 's/^include *= *//p' $(PNR_SIGNOFF_CONFIG) | tr -d '[],"'))
PNR_ECO_INPUTS = $(addprefix $(PNR_RESULTS)/,6_final.odb 6_final.sdc 6_final.def 1_2_yosys.v 1_2_yosys.sdc) \
  $(PNR_ROOT)/tools/eco_signoff.tcl $(PNR_ROOT)/flow/config.mk \
  $(PNR_SDC) $(PNR_ROOT)/constraints/func.sdc /opt/signoff $(PNR_PLATFORM) $(FLOW_HOME)/scripts $(FLOW_HOME)/Makefile \
  $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# The configurations count without the keys that only other checks read (the
# bench, faults, crossings, mutants' patience, feed points and the like), so
# that a new bench run or fault does not redo the rounds.
PNR_ECO_SKIPPED_KEYS = bench,spec,model,goal,lineage,patience,power,crossing,allow,retimed,fault,frozen,decks
PNR_ECO_DIGEST = { python3 $(PNR_ROOT)/scripts/input_digest.py --root $(PNR_ROOT) $(sort $(PNR_ECO_INPUTS)) \
  && python3 $(PNR_ROOT)/scripts/input_digest.py --root $(PNR_ROOT) --skip-keys $(PNR_ECO_SKIPPED_KEYS) \
     $(sort $(PNR_ECO_CONFIGS) $(PNR_ROOT)/design.json) \
  && echo "settings threads=$(PNR_THREADS) aim=$(PNR_AIM) revision=$(LDC_REVISION) rounds=$(PNR_ECO_FIRST),$(PNR_ECO_SECOND),$(PNR_ECO_VARIANT)" \
  && echo "layout tool $$($(PNR_EXE) -version 2>&1 | head -n 1)" \
  && echo "extraction $$(signoff --version 2>&1 | head -n 1), $$(openroad -version 2>&1 | head -n 1)" \
  && echo "stream $$(klayout -v 2>&1 | head -n 1)"; }
PNR_ECO_OUTPUTS = $(addprefix $(PNR_ECO_RESULTS)/6_final.,odb def gds v sdc)

.PHONY: pnr-eco pnr-eco-rounds pnr-eco-rc pnr-eco-signoff pnr-eco-round
pnr-eco:
	@digest=$$($(PNR_ECO_DIGEST)) || exit 1; \
	if [ -s $(PNR_ECO_STAMP) ] && [ "$$digest" = "$$(cat $(PNR_ECO_STAMP))" ] && ls $(PNR_ECO_OUTPUTS) > /dev/null 2>&1; then \
	  echo "pnr-eco: inputs unchanged since the rounds that made $(PNR_ECO_VARIANT) ($(PNR_ECO_STAMP)), no round is run"; \
	else \
	  if [ -s $(PNR_ECO_STAMP) ]; then diff $(PNR_ECO_STAMP) <(echo "$$digest") | sed -n 's/^> /pnr-eco: changed input: /p'; \
	  else echo "pnr-eco: no record of the inputs of $(PNR_ECO_VARIANT)"; fi; \
	  $(MAKE) --no-print-directory pnr-eco-rounds; \
	fi

# A layout built before the record existed adopts its eco variant with
# make pnr-eco-record, which records the present inputs without a round.
.PHONY: pnr-eco-record
pnr-eco-record:
	ls $(PNR_ECO_OUTPUTS) > /dev/null
	$(PNR_ECO_DIGEST) > $(PNR_ECO_STAMP)

# The record is taken before the first round and kept only once the last has ended.
pnr-eco-rounds:
	rm -f $(PNR_ECO_STAMP)
	$(PNR_ECO_DIGEST) > $(PNR_WORK)/eco_inputs.pending
	$(MAKE) --no-print-directory pnr-eco-round PNR_ECO_FROM=$(PNR_VARIANT) PNR_ECO_TO=$(PNR_ECO_FIRST)
	$(MAKE) --no-print-directory pnr-eco-round PNR_ECO_FROM=$(PNR_ECO_FIRST) PNR_ECO_TO=$(PNR_ECO_SECOND)
	$(MAKE) --no-print-directory pnr-eco-round PNR_ECO_FROM=$(PNR_ECO_SECOND) PNR_ECO_TO=$(PNR_ECO_VARIANT)
	mv $(PNR_WORK)/eco_inputs.pending $(PNR_ECO_STAMP)

pnr-eco-round:
	$(MAKE) --no-print-directory pnr-eco-rc
	$(MAKE) --no-print-directory pnr-eco-signoff

pnr-eco-rc:
	signoff run $(PNR_SIGNOFF_CONFIG) --only parasitics -D pnr=$(PNR_WORK) -D variant=$(PNR_ECO_FROM) --out $(PNR_ECO_RC)
	ls $(PNR_ECO_RC)/parasitics/*.spef

pnr-eco-signoff:
	rm -rf $(PNR_ECO_TO_DIRS)
	mkdir -p $(PNR_ECO_TO_RESULTS)
	cp $(PNR_ECO_FROM_RESULTS)/6_final.sdc $(PNR_ECO_TO_RESULTS)/6_1_fill.sdc
	cp $(PNR_RESULTS)/1_2_yosys.v $(PNR_RESULTS)/1_2_yosys.sdc $(PNR_ECO_TO_RESULTS)/
	$(PNR_ECO_MAKE) run RUN_SCRIPT=$(PNR_ROOT)/tools/eco_signoff.tcl RUN_LOG_NAME_STEM=6_0_eco_signoff
	test -s $(PNR_ECO_TO_RESULTS)/6_1_fill.odb
	$(PNR_ECO_MAKE) do-6_report do-gds
	cp $(PNR_ECO_TO_RESULTS)/6_1_fill.sdc $(PNR_ECO_TO_RESULTS)/6_final.sdc

# Abstracts of the final (eco) variant: a LEF and one Liberty timing view for
# each corner. Each corner runs in a session of its own, since with several
# corners loaded the fast view took the slow corner's delays, and reads that
# corner's parasitics from sign-off's extraction. The SDC leaves out the ports'
# driving cells, which would otherwise enter every arc of the view. The flow
# runs in a work folder of the views whose results link the final database, so
# that nothing is written beside it.
PNR_ABSTRACT_CORNERS = slow typ fast
PNR_ABSTRACT_WORK ?= $(PNR_WORK)/abstract
PNR_ABSTRACT_RC ?= $(PNR_ROOT)/build/signoff/$(basename $(notdir $(PNR_SIGNOFF_CONFIG)))/parasitics
PNR_ABSTRACT_THREADS ?= 4
PNR_ABSTRACT_RESULTS = $(PNR_ABSTRACT_WORK)/results/ihp-sg13g2/colyton_ldc/abstract
PNR_ABSTRACT_MAKE = $(PNR_MAKE) WORK_HOME=$(PNR_ABSTRACT_WORK) FLOW_VARIANT=abstract \
  ABSTRACT_SOURCE=7_abstract NUM_CORES=$(PNR_ABSTRACT_THREADS)

.PHONY: pnr-abstract
pnr-abstract:
	rm -rf $(PNR_ABSTRACT_WORK)
	mkdir -p $(PNR_ABSTRACT_RESULTS)
	ln -s $(PNR_ECO_RESULTS)/6_final.odb $(PNR_ABSTRACT_RESULTS)/7_abstract.odb
	grep -v '^ *set_driving_cell' $(PNR_ECO_RESULTS)/6_final.sdc > $(PNR_ABSTRACT_RESULTS)/7_abstract.sdc
	for corner in $(PNR_ABSTRACT_CORNERS); do \
	  spef=$$(ls $(PNR_ABSTRACT_RC)/$${corner}_*.spef 2> /dev/null); \
	  [ $$(echo $$spef | wc -w) = 1 ] || { echo "no single sign-off SPEF of corner $$corner in $(PNR_ABSTRACT_RC)"; exit 1; }; \
	  ln -sfn $$spef $(PNR_ABSTRACT_RESULTS)/7_abstract.spef; \
	  $(PNR_ABSTRACT_MAKE) do-generate_abstract CORNERS=$$corner > $(PNR_ABSTRACT_WORK)/abstract_$$corner.log 2>&1 \
	    || { tail -n 20 $(PNR_ABSTRACT_WORK)/abstract_$$corner.log; exit 1; }; \
	  test -s $(PNR_ABSTRACT_RESULTS)/colyton_ldc_$$corner.lib || exit 1; \
	done
	test -s $(PNR_ABSTRACT_RESULTS)/colyton_ldc.lef

# The clock latency that the port budgets count from, at each corner: the
# arrival at the reference pins of sign-off's SDC (PNR_REFERENCE_SDC, with
# CORNER in its name), with sign-off's parasitics, written to
# colyton_ldc_CORNER.latency in the abstract's results. Runs after pnr-abstract.
PNR_REFERENCE_SDC ?=
.PHONY: pnr-clock-reference
pnr-clock-reference:
	for corner in $(PNR_ABSTRACT_CORNERS); do \
	  spef=$$(ls $(PNR_ABSTRACT_RC)/$${corner}_*.spef 2> /dev/null); \
	  [ $$(echo $$spef | wc -w) = 1 ] || { echo "no single sign-off SPEF of corner $$corner in $(PNR_ABSTRACT_RC)"; exit 1; }; \
	  sdc=$$(ls $(subst CORNER,$${corner}_*,$(PNR_REFERENCE_SDC)) 2> /dev/null); \
	  [ $$(echo $$sdc | wc -w) = 1 ] || { echo "no single sign-off SDC of corner $$corner as $(PNR_REFERENCE_SDC)"; exit 1; }; \
	  ln -sfn $$spef $(PNR_ABSTRACT_RESULTS)/7_abstract.spef; \
	  cp $$sdc $(PNR_ABSTRACT_RESULTS)/7_reference.sdc; \
	  $(PNR_ABSTRACT_MAKE) run RUN_SCRIPT=$(PNR_ROOT)/tools/clock_reference.tcl RUN_LOG_NAME_STEM=7_reference_$$corner \
	    CORNERS=$$corner LDC_REFERENCE_SDC=7_reference.sdc \
	    LDC_REFERENCE_OUT=$(PNR_ABSTRACT_RESULTS)/colyton_ldc_$$corner.latency \
	    > $(PNR_ABSTRACT_WORK)/reference_$$corner.log 2>&1 \
	    || { tail -n 20 $(PNR_ABSTRACT_WORK)/reference_$$corner.log; exit 1; }; \
	  test -s $(PNR_ABSTRACT_RESULTS)/colyton_ldc_$$corner.latency || exit 1; \
	done

# the abstract's settings and tool, for the record of the views' inputs
PNR_ABSTRACT_SETTINGS = echo "abstract corners=$(PNR_ABSTRACT_CORNERS) threads=$(PNR_ABSTRACT_THREADS)" \
  && echo "layout tool $$($(PNR_EXE) -version 2>&1 | head -n 1)"
