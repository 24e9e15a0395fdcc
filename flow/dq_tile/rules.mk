BLOCKS += dq_tile
CI_FLOW += dq_tile-ci

dq_tile_results := $(BUILD_DIR)/dq_tile/results/asap7/dq_tile/base

.PHONY: dq_tile-synth dq_tile-floorplan dq_tile-place dq_tile-abstract dq_tile-cts dq_tile-grt dq_tile-final \
  dq_tile-views dq_tile-ci dq_tile-picture dq_tile-routed-picture dq_tile-eco dq_tile-clean

dq_tile-synth:
	$(call orfs,dq_tile,synth)

dq_tile-floorplan:
	$(call orfs,dq_tile,floorplan)

dq_tile-place:
	$(call orfs,dq_tile,place)
	$(call orfs_script,dq_tile,flow/common/report.tcl,3_report,DQ_STAGE=3_place)

# views from the placed tile, one session a corner
dq_tile-abstract: dq_tile-place
	$(call orfs_script,dq_tile,flow/common/abstract.tcl,abstract_slow,CORNERS=slow DQ_STAGE=3_place)
	$(call orfs_script,dq_tile,flow/common/abstract.tcl,abstract_fast,CORNERS=fast DQ_STAGE=3_place)
	$(call orfs_script,dq_tile,flow/common/abstract.tcl,abstract_typical,CORNERS=typical DQ_STAGE=3_place)

dq_tile-cts:
	$(call orfs,dq_tile,cts)
	$(call orfs_script,dq_tile,flow/common/report.tcl,4_report,DQ_STAGE=4_cts)

dq_tile-grt:
	$(call orfs,dq_tile,grt)
	$(call orfs_script,dq_tile,flow/common/report.tcl,5_report,DQ_STAGE=5_1_grt)

dq_tile-final:
	$(call orfs,dq_tile,finish)
	$(call orfs_script,dq_tile,flow/common/report.tcl,6_report,DQ_STAGE=6_final)

# hand-off views from the tile after its ECO, one session a corner
dq_tile-views: dq_tile-eco
	$(call orfs_script,dq_tile,flow/common/abstract.tcl,abstract_slow,CORNERS=slow DQ_STAGE=6_final FLOW_VARIANT=eco)
	$(call orfs_script,dq_tile,flow/common/abstract.tcl,abstract_fast,CORNERS=fast DQ_STAGE=6_final FLOW_VARIANT=eco)
	$(call orfs_script,dq_tile,flow/common/abstract.tcl,abstract_typical,CORNERS=typical DQ_STAGE=6_final FLOW_VARIANT=eco)

dq_tile-ci:
	$(call orfs,dq_tile,3_3_place_gp)
	$(call orfs_script,dq_tile,flow/common/checks.tcl,ci_func,DQ_STAGE=3_3_place_gp DQ_MODE=func DQ_CHECK_SDC=$(CURDIR)/constraints/dq_tile_func.sdc)
	$(call orfs_script,dq_tile,flow/common/checks.tcl,ci_shift,DQ_STAGE=3_3_place_gp DQ_MODE=shift DQ_CHECK_SDC=$(CURDIR)/constraints/dq_tile_shift.sdc)

dq_tile-clean:
	rm -rf $(BUILD_DIR)/dq_tile

dq_tile-picture:
	$(call orfs,dq_tile,3_place.odb.def)
	$(PYTHON_EXE) flow/common/picture.py $(dq_tile_results)/3_place.odb.def runs/dq_tile_placed.png --lef $(ASAP7_LEFS)

# the flow's picture of the routed tile, made small for runs/
dq_tile-routed-picture:
	convert $(BUILD_DIR)/dq_tile/reports/asap7/dq_tile/eco/final_routing.webp.png \
	  -resize 480x -colors 64 runs/dq_tile_routed.png

# timing ECO on the routed database, as a flow variant of its own
# Repair reads sign-off's extraction of the routed database. Its hold margin of 12 ps leaves the
# 4 to 6 ps that flat timing takes from a block's hold on top of the 2 ps that sign-off read
# below the flow's 6 ps margin in the first tile ECO. The route is incremental: the nets of
# changed cells and their neighbours, and those whose wires were cut inside one of their pins
# (the cause of the DRT-1231 stops), lose their wires, and the rest keep them.
dq_tile-eco:
	mkdir -p $(foreach kind,results logs reports objects,$(BUILD_DIR)/dq_tile/$(kind)/asap7/dq_tile/eco)
	signoff run signoff/dq_tile.toml --only parasitics -D variant=$(dq_tile_routed) -j $(NUM_CORES) \
	  --out $(BUILD_DIR)/signoff/dq_tile-$(dq_tile_routed)
	$(call orfs_script,dq_tile,flow/common/eco.tcl,6_eco,FLOW_VARIANT=eco \
	  DQ_ECO_SOURCE=$(BUILD_DIR)/dq_tile/results/asap7/dq_tile/$(dq_tile_routed) \
	  DQ_ECO_PARASITICS=$(BUILD_DIR)/signoff/dq_tile-$(dq_tile_routed)/parasitics \
	  NUM_CORES=8 HOLD_SLACK_MARGIN=12) || $(call eco_accept,dq_tile)
	cp $(BUILD_DIR)/dq_tile/results/asap7/dq_tile/eco/6_1_fill.sdc $(BUILD_DIR)/dq_tile/results/asap7/dq_tile/eco/6_final.sdc
	$(call orfs,dq_tile,FLOW_VARIANT=eco do-6_report do-gds)
	$(call orfs_script,dq_tile,flow/common/report.tcl,6_dq,DQ_STAGE=6_final FLOW_VARIANT=eco)
