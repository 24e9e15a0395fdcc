# hand-off
# Each level's layout, abstract, timing views, scan-inserted netlist, parasitics and mode
# constraints, from its ECO database and with no flow stage run, then read back.
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
handoff_dir := $(HANDOFF_DIR)
handoff_check_dir := $(handoff_dir)_check
handoff_corners := slow fast typical
handoff_modes := func shift
handoff_inputs := 6_final.odb 6_final.spef 6_final.v 6_final.gds

# the top's sessions and read-back take the tile's views from the hand-off
handoff_settings_moosomin_dq := TILE_DIR=$(handoff_dir)/dq_tile
handoff_libraries_moosomin_dq := $(handoff_dir)/dq_tile/dq_tile_$$corner.lib
handoff_instances_moosomin_dq := dq_tile=8

.PHONY: handoff handoff-dq_tile handoff-moosomin_dq handoff-check handoff-check-dq_tile handoff-check-moosomin_dq

handoff: handoff-dq_tile handoff-moosomin_dq
	$(MAKE) --no-print-directory handoff-check

handoff-moosomin_dq: handoff-dq_tile

handoff-dq_tile handoff-moosomin_dq: handoff-%:
	@for file in $(addprefix $($*_signed)/,$(handoff_inputs)); do \
	  test -f $$file || { echo "handoff: $$file is missing. The hand-off reads the ECO database of each level and builds none (make $*-eco does)." >&2; exit 1; }; \
	done
	rm -rf $(handoff_dir)/$*
	mkdir -p $(handoff_dir)/$*
	cp $($*_signed)/6_final.gds $(handoff_dir)/$*/$*.gds
	cp $($*_signed)/6_final.v $(handoff_dir)/$*/$*.v
	cp $($*_signed)/6_final.spef $(handoff_dir)/$*/$*.spef

# timing views and abstract, one session a corner
	for corner in $(handoff_corners); do \
	  $(call orfs_script,$*,flow/common/abstract.tcl,handoff_views_$$corner,FLOW_VARIANT=eco DQ_STAGE=6_final \
	    CORNERS=$$corner DQ_VIEWS_DIR=$(handoff_dir)/$* $(handoff_settings_$*)) || exit 1; \
	done

# constraints of each mode and corner, with the port budgets resolved to numbers
	for mode in $(handoff_modes); do \
	  for corner in $(handoff_corners); do \
	    $(call orfs_script,$*,flow/handoff/sdc.tcl,handoff_sdc_$${mode}_$$corner,FLOW_VARIANT=eco DQ_STAGE=6_final \
	      CORNERS=$$corner DQ_MODE=$$mode DQ_SDC=$(CURDIR)/constraints/$*_$$mode.sdc \
	      DQ_HANDOFF_SDC=$(handoff_dir)/$*/$*_$${mode}_$$corner.sdc $(handoff_settings_$*)) || exit 1; \
	  done; \
	done

# read-back
# Layout in KLayout, abstract in OpenROAD, the netlist with its parasitics and each constraint
# file in sta, and each Liberty model in sta within a wrapper. Any error or warning fails.
handoff-check: handoff-check-dq_tile handoff-check-moosomin_dq

handoff-check-dq_tile handoff-check-moosomin_dq: handoff-check-%:
	rm -rf $(handoff_check_dir)/$*
	mkdir -p $(handoff_check_dir)/$*
	$(PYTHON_EXE) flow/handoff/read_gds.py $(handoff_dir)/$*/$*.gds $(handoff_dir)/$*/$*.lef $* \
	  --instances $(handoff_instances_$*) > $(handoff_check_dir)/$*/gds.log 2>&1 || { cat $(handoff_check_dir)/$*/gds.log; exit 1; }
	DQ_DESIGN=$* DQ_TECH_LEF=$(firstword $(ASAP7_LEFS)) DQ_LEF=$(handoff_dir)/$*/$*.lef DQ_NETLIST=$(handoff_dir)/$*/$*.v \
	  openroad -no_splash -exit flow/handoff/read_lef.tcl > $(handoff_check_dir)/$*/lef.log 2>&1 \
	  || { tail -5 $(handoff_check_dir)/$*/lef.log; exit 1; }
	for corner in $(handoff_corners); do \
	  for mode in $(handoff_modes); do \
	    log=$(handoff_check_dir)/$*/netlist_$${mode}_$$corner.log; \
	    FLOW_HOME=$(FLOW_HOME) DQ_CORNER=$$corner DQ_MODE=$$mode DQ_DESIGN=$* DQ_LIBERTY="$(handoff_libraries_$*)" \
	      DQ_NETLIST=$(handoff_dir)/$*/$*.v DQ_SPEF=$(handoff_dir)/$*/$*.spef DQ_SDC=$(handoff_dir)/$*/$*_$${mode}_$$corner.sdc \
	      sta -no_splash -exit flow/handoff/read_back.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	  done; \
	  log=$(handoff_check_dir)/$*/model_$$corner.log; \
	  FLOW_HOME=$(FLOW_HOME) DQ_CORNER=$$corner DQ_MODE=func DQ_DESIGN=$* DQ_LIBERTY=$(handoff_dir)/$*/$*_$$corner.lib \
	    DQ_NETLIST=$(handoff_dir)/$*/$*.v DQ_WRAPPER=$(handoff_check_dir)/$*/$*_model.v DQ_SDC=$(handoff_dir)/$*/$*_func_$$corner.sdc \
	    sta -no_splash -exit flow/handoff/read_back.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	done
	! grep -E '^(Error|Warning)' $(handoff_check_dir)/$*/*.log
	grep -h '^read back' $(handoff_check_dir)/$*/*.log
