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

ci: ci-function ci-tile ci-top-early ci-floorplan formal-control bench-random-start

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

# sign-off of both levels
# Both levels from RTL to GDS with their ECOs and views, the whole sign-off run of each, and the
# project's own scripts on the signed databases. Every step after the build runs, its log goes
# to build/signoff, and the target fails at the end if any step failed or could not run.
signoff_dir := $(BUILD_DIR)/signoff
signoff_summary := $(signoff_dir)/summary.txt
SIGNOFF_FLAGS ?=
tile_placed := $(BUILD_DIR)/dq_tile/results/asap7/dq_tile/base/3_place.odb

# $(call signoff_step,NAME,COMMAND)
signoff_step = mkdir -p $(signoff_dir); if { $(2); } > $(signoff_dir)/$(1).log 2>&1; then echo "PASS $(1)" >> $(signoff_summary); \
	else echo "FAIL $(1)" >> $(signoff_summary); fi

# Each step of the checks is a target of its own, so that `make -j N signoff-checks` runs them side
# by side; only the IR maps wait, for the sign-off run whose analysis they read. The summary lists
# each step once, sorted, and the target fails at the end if any step failed or could not run.
signoff_check_steps := signoff_dq_tile signoff_moosomin_dq flat_timing scan_shift_dq_tile scan_shift_moosomin_dq \
	reset_sim random_start power floorplan_dq_tile_placed floorplan_dq_tile floorplan_moosomin_dq ir_map_dq_tile ir_map_moosomin_dq handoff

step_signoff_dq_tile = signoff run signoff/dq_tile.toml -j 8 --out $(signoff_dir)/dq_tile $(SIGNOFF_FLAGS) \
	  | tee $(signoff_dir)/dq_tile.txt; tail -1 $(signoff_dir)/dq_tile.txt | grep -q "^SIGNOFF PASS"
step_signoff_moosomin_dq = signoff run signoff/moosomin_dq.toml -j 12 --out $(signoff_dir)/moosomin_dq $(SIGNOFF_FLAGS) \
	  | tee $(signoff_dir)/moosomin_dq.txt; tail -1 $(signoff_dir)/moosomin_dq.txt | grep -q "^SIGNOFF PASS"
step_flat_timing = $(MAKE) --no-print-directory flat-timing
step_scan_shift_dq_tile = $(MAKE) --no-print-directory scan-shift-dq_tile
step_scan_shift_moosomin_dq = $(MAKE) --no-print-directory scan-shift-moosomin_dq
step_reset_sim = $(MAKE) --no-print-directory reset-sim
step_random_start = $(MAKE) --no-print-directory bench-random-start
step_power = $(MAKE) --no-print-directory power-final POWER_TARGETS=--targets
step_floorplan_dq_tile_placed = DQ_LEVEL=dq_tile DQ_ODB=$(tile_placed) DQ_CONFIG=flow/dq_tile/config.mk \
	  openroad -no_splash -exit scripts/check_floorplan.tcl
step_floorplan_dq_tile = DQ_LEVEL=dq_tile DQ_ODB=$(dq_tile_signed)/6_final.odb DQ_ROUTED=1 \
	  DQ_CONFIG=flow/dq_tile/config.mk openroad -no_splash -exit scripts/check_floorplan.tcl
step_floorplan_moosomin_dq = DQ_LEVEL=moosomin_dq DQ_ODB=$(moosomin_dq_signed)/6_final.odb DQ_ROUTED=1 \
	  DQ_CONFIG=flow/moosomin_dq/config.mk openroad -no_splash -exit scripts/check_floorplan.tcl
step_ir_map_dq_tile = $(MAKE) --no-print-directory ir-map IR_RUN=$(signoff_dir)/dq_tile IR_PNG=$(signoff_dir)/dq_tile_ir
step_ir_map_moosomin_dq = $(MAKE) --no-print-directory ir-map IR_RUN=$(signoff_dir)/moosomin_dq IR_PNG=$(signoff_dir)/moosomin_dq_ir
step_handoff = $(MAKE) --no-print-directory handoff

.PHONY: signoff signoff-build signoff-checks signoff-checks-start $(addprefix signoff-check-,$(signoff_check_steps))

# The build's stages run one after another whatever -j make was given; the checks run
# SIGNOFF_JOBS at a time, the two sign-off runs one after the other (8 and 12 threads).
SIGNOFF_JOBS ?= 4

signoff: signoff-build
	$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) signoff-checks

signoff-build:
	$(MAKE) --no-print-directory -j 1 dq_tile-place dq_tile-cts dq_tile-grt dq_tile-final dq_tile-views
	$(MAKE) --no-print-directory -j 1 moosomin_dq-place moosomin_dq-cts moosomin_dq-grt moosomin_dq-final moosomin_dq-eco \
	  moosomin_dq-eco-again moosomin_dq-eco-skew moosomin_dq-eco-vt moosomin_dq-views

signoff-checks-start:
	mkdir -p $(signoff_dir)
	rm -f $(signoff_summary)

$(addprefix signoff-check-,$(signoff_check_steps)): signoff-check-%: | signoff-checks-start
	$(call signoff_step,$*,$(step_$*))

signoff-check-signoff_moosomin_dq: signoff-check-signoff_dq_tile
signoff-check-ir_map_dq_tile: signoff-check-signoff_dq_tile
signoff-check-ir_map_moosomin_dq: signoff-check-signoff_moosomin_dq

signoff-checks: $(addprefix signoff-check-,$(signoff_check_steps))
	sort -k 2 $(signoff_summary)
	test `wc -l < $(signoff_summary)` -eq $(words $(signoff_check_steps))
	! grep -q "^FAIL" $(signoff_summary)

# IR map
# The drop at every cell supply pin from a sign-off run's analysis, as a picture and a figure.
IR_RUN ?= $(BUILD_DIR)/signoff/moosomin_dq
IR_PNG ?= $(BUILD_DIR)/ir_map

.PHONY: ir-map

ir-map:
	$(PYTHON_EXE) scripts/ir_map.py $(IR_RUN)/ir/VDD.voltage.csv $(IR_PNG)_VDD.png
	$(PYTHON_EXE) scripts/ir_map.py $(IR_RUN)/ir/VSS.voltage.csv $(IR_PNG)_VSS.png --ground
