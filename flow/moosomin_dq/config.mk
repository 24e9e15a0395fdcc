export PLATFORM = asap7
export DESIGN_NAME = moosomin_dq
export DESIGN_NICKNAME = moosomin_dq

project := $(abspath $(dir $(DESIGN_CONFIG))../..)
top := $(project)/flow/moosomin_dq
export DQ_COMMON = $(project)/flow/common
export DQ_TOP = $(top)

# tile views
# The top takes the tile's views after its ECO, and those of the routed base run until then.
tile_results := $(project)/build/dq_tile/results/asap7/dq_tile
TILE_DIR ?= $(patsubst %/dq_tile.lef,%,$(firstword $(wildcard $(tile_results)/eco/dq_tile.lef) $(tile_results)/base/dq_tile.lef))
TILE_LEF ?= $(TILE_DIR)/dq_tile.lef
TILE_SLOW_LIB ?= $(TILE_DIR)/dq_tile_slow.lib
TILE_FAST_LIB ?= $(TILE_DIR)/dq_tile_fast.lib
TILE_TYPICAL_LIB ?= $(TILE_DIR)/dq_tile_typical.lib
export ADDITIONAL_LEFS = $(TILE_LEF)
# the tile's routed layout, merged into the top's GDS
export ADDITIONAL_GDS = $(TILE_DIR)/6_final.gds
export ADDITIONAL_LIBS = $(TILE_SLOW_LIB)

# constraints
export SDC_FILE = $(project)/constraints/moosomin_dq_func.sdc
export DQ_SDC = $(SDC_FILE)

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_FAST_LIB)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TILE_TYPICAL_LIB)
export LAYER_PARASITICS_FILE = $(top)/setup.tcl

# synthesis
# dq_tile comes from its Liberty view as a black box, so its RTL is left out.
export SYNTH_HDL_FRONTEND = slang
sources := $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(project)/design.json)
export VERILOG_FILES = $(patsubst $(project)/rtl/dq_clock_gate.sv,$(DQ_COMMON)/dq_clock_gate_icg.sv, \
  $(filter-out $(project)/rtl/dq_tile.sv,$(addprefix $(project)/,$(sources))))
export ABC_CLOCK_PERIOD_IN_PS = 1250
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export POST_SYNTH_TCL = $(top)/synth.tcl

# floorplan
# The outline follows the tile's abstract. The tiles' x steps on 0.432 um, the least common
# multiple of the site width and the M5 pitch, and their y on the 0.27 um rows. Every channel
# is rounded down to those grids.
export TOP_WEST_CHANNEL = 10
export TOP_SPINE = 10
export TOP_STRIP = 10
export TOP_GAP = 5
tile_size := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(TILE_LEF) 2>/dev/null)
$(if $(tile_size),,$(error no tile abstract at $(TILE_LEF)))
outline := $(shell echo $(tile_size) | awk '{ \
  west = int($(TOP_WEST_CHANNEL) / 0.432) * 0.432; \
  column = int(($$1 + $(TOP_GAP)) / 0.432 + 0.5) * 0.432; \
  strip = int($(TOP_STRIP) / 0.27) * 0.27; \
  north = int((strip + $$2 + $(TOP_SPINE)) / 0.27) * 0.27; \
  printf "%.3f %.3f", west + 3 * column + $$1, north + $$2 + strip }')
export DIE_AREA = 0 0 $(outline)
# The core stops one row short of the top and bottom edges, where pdngen drops the rails' vias.
export CORE_AREA = 0 0.27 $(word 1,$(outline)) $(shell echo $(word 2,$(outline)) | awk '{printf "%.3f", $$1 - 0.27}')
export POST_FLOORPLAN_TCL = $(top)/floorplan.tcl
# Every pin stands where top run 14's pin placer put it (flow/moosomin_dq/write_pins.tcl), so
# that the placer's order of the rename pins no longer changes from run to run. With an empty
# FOOTPRINT_TCL the pin placer runs on the constraints in floorplan.tcl.
export FOOTPRINT_TCL ?= $(top)/pins.tcl
export PRE_IO_PLACEMENT_TCL = $(if $(FOOTPRINT_TCL),$(top)/pins_held.tcl)
export MACRO_ROWS_HALO_X = 2.5
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(top)/pdn.tcl
export POST_PDN_TCL = $(top)/bumps.tcl

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(top)/place.tcl
# the ready bits' place in the spine, east of the west channel (um)
export TOP_READY_X ?= 66
export DQ_BUFFER_CELL = BUFx2_ASAP7_75t_L
export PLACE_DENSITY_LB_ADDON = 0.10
export POST_GLOBAL_PLACE_TCL = $(top)/scan.tcl
export PRE_RESIZE_TCL = $(top)/resize.tcl
export POST_DETAIL_PLACE_TCL = $(DQ_COMMON)/supply.tcl

# clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export PRE_CTS_TCL = $(top)/clock.tcl
# The tile's mean insertion delay at its flops, from its routed report. Views written from a
# placed tile have an ideal clock and add none.
tile_reports := $(project)/build/dq_tile/reports/asap7/dq_tile
tile_report := $(firstword $(wildcard $(tile_reports)/eco/dq_6_final.txt) $(tile_reports)/base/dq_6_final.txt)
export TOP_TILE_INSERTION ?= $(if $(wildcard $(tile_report)),$(shell awk '/^clock insertion/ {print $$(NF-1)}' $(tile_report)),0)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(top)/trunk.tcl
export HOLD_SLACK_MARGIN = 10
# Sign-off of top run 9 read slew over the Liberty limit at 224 pins (0.734 ns at worst) that
# the flow's repair had passed on its own estimates. Repair keeps a fifth of each limit in hand.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# routing
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(top)/grt.tcl
# The register tree's non-leaf nets are routed alone first and keep those guides (grt.tcl).
export TOP_CLOCK_FIRST ?= 1
export POST_GLOBAL_ROUTE_TCL = $(top)/grt_post.tcl
# Repair after the clock tree works on the worst fifth of the failing endpoints and skips the
# last-gasp moves, which ran for half an hour after the clock tree without gaining.
export TNS_END_PERCENT = 20
export SKIP_LAST_GASP = 1
# No repair on the global routes. With the ready bits fixed (top run 17), the route converges only
# at its 28th iteration, and the incremental routes after the flow's repair there did not end
# within an hour on one thread: the 290 buffers of repair_design (top run 17) and the shift-mode
# hold buffers (top run 18, 928 endpoints) stand in the channels that the route had only just
# cleared. Setup, slew and hold in both modes are repaired on the routed database instead
# (moosomin_dq-eco, whose repair frees scan_en so that the shift paths get hold repair).
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_REPORT_METRICS = 1
