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
PNR_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PNR_ROOT)/flow/config.mk WORK_HOME=$(PNR_WORK) FLOW_VARIANT=$(PNR_VARIANT) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) SYNTH_NETLIST_FILES=$(PNR_NETLIST) \
  SDC_FILE=$(PNR_SDC) POST_DETAIL_ROUTE_TCL=$(PNR_ECO_TCL) LDC_CLOCK_BALANCE_TCL=$(PNR_ROOT)/tools/clock_balance.tcl PNR_AIM="$(PNR_AIM)" -o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc

.PHONY: pnr-final-image pnr-cts pnr-grt pnr-route pnr-finish pnr-floorplan pnr-place pnr-def pnr-image pnr-congestion pnr-check pnr-times pnr-view pnr-clean

$(PNR_RESULTS)/1_2_yosys.v: $(PNR_NETLIST) $(PNR_SDC)
	rm -rf $(PNR_RESULTS) $(PNR_REPORTS) $(PNR_LOGS) $(PNR_OBJECTS)
	mkdir -p $(PNR_RESULTS)
	cp $(PNR_NETLIST) $@
	cp $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc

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

.PHONY: pnr-eco pnr-eco-rc pnr-eco-signoff pnr-eco-round
pnr-eco:
	$(MAKE) --no-print-directory pnr-eco-round PNR_ECO_FROM=$(PNR_VARIANT) PNR_ECO_TO=$(PNR_ECO_FIRST)
	$(MAKE) --no-print-directory pnr-eco-round PNR_ECO_FROM=$(PNR_ECO_FIRST) PNR_ECO_TO=$(PNR_ECO_SECOND)
	$(MAKE) --no-print-directory pnr-eco-round PNR_ECO_FROM=$(PNR_ECO_SECOND) PNR_ECO_TO=$(PNR_ECO_VARIANT)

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
# each corner, each corner in a session of its own, so that no view takes
# another corner's delays, and from an SDC without the ports' driving cells,
# which would otherwise enter every arc of the view.
PNR_ABSTRACT_CORNERS = slow typ fast

.PHONY: pnr-abstract
pnr-abstract:
	cp $(PNR_ECO_RESULTS)/6_final.odb $(PNR_ECO_RESULTS)/7_abstract.odb
	cp $(PNR_ECO_RESULTS)/6_final.spef $(PNR_ECO_RESULTS)/7_abstract.spef
	grep -v '^ *set_driving_cell' $(PNR_ECO_RESULTS)/6_1_fill.sdc > $(PNR_ECO_RESULTS)/7_abstract.sdc
	for corner in $(PNR_ABSTRACT_CORNERS); do \
	  $(PNR_ECO_MAKE) do-generate_abstract ABSTRACT_SOURCE=7_abstract CORNERS=$$corner || exit 1; \
	  test -s $(PNR_ECO_RESULTS)/colyton_ldc_$$corner.lib || exit 1; \
	done
	test -s $(PNR_ECO_RESULTS)/colyton_ldc.lef
	rm -f $(PNR_ECO_RESULTS)/7_abstract.odb $(PNR_ECO_RESULTS)/7_abstract.spef
