.DEFAULT_GOAL := help

include flow/common/common.mk
include flow/*/rules.mk

.PHONY: help ci-flow

help:
	@echo "blocks: $(BLOCKS)"
	@echo "targets: BLOCK-synth BLOCK-floorplan BLOCK-place BLOCK-abstract BLOCK-picture BLOCK-ci BLOCK-clean ci-flow"

ci-flow: $(CI_FLOW)

# continuous integration
ci_out := $(BUILD_DIR)/ci
tile_gp := $(BUILD_DIR)/dq_tile/results/asap7/dq_tile/base/3_3_place_gp.odb
top_synth := $(BUILD_DIR)/moosomin_dq/results/asap7/moosomin_dq/base/1_2_yosys.v

.PHONY: ci ci-function ci-tile ci-top-early ci-floorplan

ci: ci-function ci-tile ci-top-early ci-floorplan

ci-function:
	signoff run signoff/moosomin_dq.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(ci_out)/moosomin_dq.function

# the tile through global placement, its views from that database, and its early sign-off
ci-tile: dq_tile-ci
	$(call orfs_script,dq_tile,flow/common/abstract.tcl,abstract_slow,CORNERS=slow DQ_STAGE=3_3_place_gp)
	$(call orfs_script,dq_tile,flow/common/abstract.tcl,abstract_fast,CORNERS=fast DQ_STAGE=3_3_place_gp)
	$(call orfs_script,dq_tile,flow/common/abstract.tcl,abstract_typical,CORNERS=typical DQ_STAGE=3_3_place_gp)
	signoff run signoff/dq_tile.toml --early $(tile_gp) -j $(NUM_CORES) --out $(ci_out)/dq_tile.early

ci-top-early: ci-tile
	$(call orfs,moosomin_dq,synth)
	signoff run signoff/moosomin_dq.toml --early $(top_synth) -j $(NUM_CORES) --out $(ci_out)/moosomin_dq.early

ci-floorplan: ci-tile
	DQ_LEVEL=dq_tile DQ_ODB=$(tile_gp) DQ_CONFIG=flow/dq_tile/config.mk \
	  openroad -no_splash -exit scripts/check_floorplan.tcl

# flat timing
# Both levels' final netlists and parasitics in one sta session a corner.
flat_dir := $(BUILD_DIR)/flat
tile_final := $(dq_tile_signed)/6_final
top_final := $(moosomin_dq_signed)/6_final

.PHONY: flat-timing flat-timing-slow flat-timing-fast

flat-timing: flat-timing-slow flat-timing-fast

flat-timing-slow flat-timing-fast: flat-timing-%:
	mkdir -p $(flat_dir)
	FLOW_HOME=$(FLOW_HOME) DQ_CORNER=$* DQ_TILE_NETLIST=$(tile_final).v DQ_TILE_SPEF=$(tile_final).spef \
	  DQ_TOP_NETLIST=$(top_final).v DQ_TOP_SPEF=$(top_final).spef \
	  DQ_SDC=$(CURDIR)/constraints/moosomin_dq_func.sdc DQ_REPORT=$(flat_dir)/$*.txt \
	  sta -no_splash -exit scripts/flat_timing.tcl > $(flat_dir)/$*.log 2>&1 || { tail -5 $(flat_dir)/$*.log; exit 1; }
	cat $(flat_dir)/$*.txt

# hand-off
# Each level's layout, abstract, timing views, scan-inserted netlist, parasitics and mode constraints.
handoff_dir := $(BUILD_DIR)/handoff

.PHONY: handoff

handoff: dq_tile-views moosomin_dq-views
	for level in dq_tile moosomin_dq; do \
	  results=$(BUILD_DIR)/$$level/results/asap7/$$level/eco; \
	  rm -rf $(handoff_dir)/$$level; mkdir -p $(handoff_dir)/$$level; \
	  cp $$results/6_final.gds $(handoff_dir)/$$level/$$level.gds || exit 1; \
	  cp $$results/6_final.v $(handoff_dir)/$$level/$$level.v || exit 1; \
	  cp $$results/6_final.spef $(handoff_dir)/$$level/$$level.spef || exit 1; \
	  cp $$results/$$level.lef $$results/$${level}_slow.lib $$results/$${level}_fast.lib \
	    $$results/$${level}_typical.lib $(handoff_dir)/$$level/ || exit 1; \
	  cp constraints/$${level}_func.sdc constraints/$${level}_shift.sdc $(handoff_dir)/$$level/ || exit 1; \
	done
	ls -l $(handoff_dir)/*

# IR map
# The drop at every cell supply pin from a sign-off run's analysis, as a picture and a figure.
IR_RUN ?= $(BUILD_DIR)/signoff/moosomin_dq
IR_PNG ?= $(BUILD_DIR)/ir_map

.PHONY: ir-map

ir-map:
	$(PYTHON_EXE) scripts/ir_map.py $(IR_RUN)/ir/VDD.voltage.csv $(IR_PNG)_VDD.png
	$(PYTHON_EXE) scripts/ir_map.py $(IR_RUN)/ir/VSS.voltage.csv $(IR_PNG)_VSS.png --ground
