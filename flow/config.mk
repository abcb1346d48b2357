LDC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
LDC_FLOW = $(LDC_ROOT)/flow

export DESIGN_NAME = colyton_ldc
export DESIGN_NICKNAME = colyton_ldc
export PLATFORM = ihp-sg13g2

export SDC_FILE ?= $(LDC_ROOT)/constraints/func.sdc

# macros and corners
LDC_SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(LDC_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(LDC_SRAMS),$(PLATFORM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(LDC_SRAMS),$(PLATFORM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(LDC_SRAMS),$(PLATFORM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(LDC_SRAMS),$(PLATFORM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# floorplan
# The die follows the synthesized cell area, grown by the tree, scan and repair,
# at the target utilization of the free core, and LDC_REVISION = 2 cuts the
# south strip. The growth is that of the final cells in runs signoff-08 (1.291)
# and rev2-signoff-01 (1.302), taps, trees, scan, repair and ECO included,
# rounded up. The outline is frozen at the synthesized area of the RTL freeze
# (run signoff-10), 3173.76 x 1984.50 um: the read data register of the APB
# bridge, added after, grew the netlist by 0.4% and the die of run signoff-11
# to 3178.56 x 1988.28 um, over the die area that the specification allows.
export CORE_MARGIN = 30
export LDC_SYNTH_AREA_UM2 ?= 1730730.8
export LDC_AREA_GROWTH = 1.31
export LDC_UTILIZATION = 0.58
export LDC_DIE_ASPECT = 1.6
export LDC_REVISION ?= 1
export LDC_SOUTH_STRIP = 0.06
export LDC_EAST_COLUMN = 100
# height of the output stage's band of the east column, centred on its pins: the
# east zone's 42,300 um2 of cells at about 56% (run signoff-12 spread them at 24%
# over the whole column)
export LDC_EAST_BAND = 840
export LDC_MACRO_HALO = 10
export LDC_MOUTH_WIDTH = 20
export LDC_PIN_REACH = 20
# Channel heights follow each channel's routed cell area in run route-02: the
# slice channels grew by 27% from synthesis (hold buffers, repair of the
# filters), the coordinate channel by 14%, so weights taken from the
# synthesized netlist left the slice channels 72% full and their routes long.
export LDC_CHANNEL_WEIGHTS = 580127 302294 297346 294278
# The second revision takes its whole cut from the coordinate channel (345.5 to
# 272.4 um), so the slice channels keep their base heights. Shared out by the
# base weights, the cut took 11% off the slice channels, whose horizontal tracks
# were nearly full in the base outline, and left 859 gcell edges short. The
# coordinate channel's wiring is sparse: it had no horizontal overflow even with
# 55% of Metal3 held back, and it routes clean at 86% cell density.
ifeq ($(LDC_REVISION),2)
export LDC_REVISION_CHANNEL_WEIGHTS = 397445 302294 297346 294278
endif
export PRE_FLOORPLAN_TCL = $(LDC_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(LDC_FLOW)/post_floorplan.tcl
export IO_CONSTRAINTS = $(LDC_FLOW)/pins.tcl
export MAKE_TRACKS = $(LDC_FLOW)/tracks.tcl
export MACRO_PLACEMENT_TCL = $(LDC_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 0 0
export PDN_TCL = $(LDC_FLOW)/pdn.tcl
export TAPCELL_TCL = $(LDC_FLOW)/tapcell.tcl
export REMOVE_ABC_BUFFERS = 1

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(LDC_FLOW)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(LDC_FLOW)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(LDC_FLOW)/post_detail_place.tcl

# clock tree
# CTS_ARGS replaces the cluster and distance settings, so they are given again here
export LDC_FUNC_SDC = $(LDC_ROOT)/constraints/func.sdc
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.3
export POST_CTS_TCL = $(LDC_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LDC_SRAM_CLOCK_LEAD = 0.8
# Port registers later than this after the mean move up their clock path. On
# run signoff-10's layout, sign-off's extraction put some up to 0.27 ns later
# against the mean than the estimate at this stage, and the limit is 0.5 ns.
export LDC_PORT_CLOCK_WINDOW = 0.15
# distance in um from a pulled register to the driver of its new net
export LDC_PORT_CLOCK_REACH = 100
export HOLD_SLACK_MARGIN = 0.1
# sign-off extracts at 12% over the flow's nominal wires, so repairs keep a margin on slew and load
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SETUP_SLACK_MARGIN = 0.2

# routing
export PRE_GLOBAL_ROUTE_TCL = $(LDC_FLOW)/pre_global_route.tcl
# A few gcell edges may stay short after the congestion iterations: the detailed
# router, whose violations sign-off counts, settles them.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# routed-timing ECO
export LDC_ECO_SETUP_MARGIN = 0.2
export LDC_ECO_HOLD_MARGIN = 0.05
# sign-off-extraction ECO: setup slack that the resizing aims to keep in hand
export LDC_ECO_SO_SETUP_MARGIN = 0.1
# hold slack that it keeps at ends that would miss it, at every corner
export LDC_ECO_SO_HOLD_MARGIN = 0.03
# slew at register clock pins, slow corner, that the ECO keeps under: sign-off's
# limit is 0.15 ns at the typical corner, which reads about 1.66 times faster
export LDC_ECO_CLOCK_SLEW = 0.2
# window around the registers' mean clock arrival, on sign-off's wires at the
# slow corner, that the ECO brings the port registers back into (sign-off's
# limit is 0.5 ns at every corner)
export LDC_ECO_PORT_WINDOW = 0.35

# sign-off reads the far end of a 2 mm tree net 30% slower than the ECO's timer
# (2.57 ns against 1.98), so that ECO repairs slew with a wider margin
export LDC_ECO_SLEW_MARGIN = 40
