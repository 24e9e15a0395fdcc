POWER_DIR ?= $(BUILD_DIR)/power
power_dir := $(POWER_DIR)
power_runs := workload two_cluster idle
POWER_THREADS ?= 3
POWER_TARGETS ?=
POWER_TILE_NETLIST ?= $(BUILD_DIR)/dq_tile/results/asap7/dq_tile/base/1_2_yosys.v
POWER_TOP_NETLIST ?= $(BUILD_DIR)/moosomin_dq/results/asap7/moosomin_dq/base/1_2_yosys.v
POWER_TILE_SPEF ?=
POWER_TOP_SPEF ?=
power_cell_models := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
power_bench := $(shell $(PYTHON_EXE) -c 'import json, sys; print(*json.load(open(sys.argv[1]))["bench"]["files"])' design.json)
power_sources := $(addprefix $(power_dir)/src/,rtl/dq_pkg.sv $(power_bench) flow/power/power_window.sv)

# steady windows in core cycles
power_window_workload := +power_trigger=window +power_skip=20 +power_cycles=2960
power_window_two_cluster := +power_trigger=window +power_skip=20 +power_cycles=2460
power_window_idle := +power_trigger=ready +power_skip=200 +power_cycles=2000

.PHONY: power-synth power-final power-clean $(addprefix power-run-,$(power_runs))

power-synth: $(addprefix power-run-,$(power_runs))
	$(PYTHON_EXE) flow/power/units.py $(power_dir) $(power_dir)/units.txt --lib $(FLOW_HOME)/platforms/asap7/lib/NLDM
	$(PYTHON_EXE) flow/power/summary.py $(power_dir) $(power_dir)/summary.txt --package $(power_dir)/src/rtl/dq_pkg.sv $(POWER_TARGETS)

# the same three runs on both levels' routed netlists
power-final:
	$(MAKE) --no-print-directory power-synth POWER_DIR=$(BUILD_DIR)/power_final \
	  POWER_TILE_NETLIST=$(dq_tile_signed)/6_final.v \
	  POWER_TOP_NETLIST=$(moosomin_dq_signed)/6_final.v \
	  POWER_TILE_SPEF=$(dq_tile_signed)/6_final.spef \
	  POWER_TOP_SPEF=$(moosomin_dq_signed)/6_final.spef

power-clean:
	rm -rf $(power_dir)

# the simulator is built from copies, so that a source edited during the long build
# is newer than its copy and triggers the next build
$(power_dir)/src/%: %
	mkdir -p $(@D)
	cp $< $@

$(power_dir)/netlist/dq_tile.v: $(POWER_TILE_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(power_dir)/netlist/moosomin_dq.v: $(POWER_TOP_NETLIST)
	mkdir -p $(@D)
	cp $< $@

# the kit has RVT models only, so the other flavours are copies under their own names
$(power_dir)/cells/stamp: flow/power/cells_seq.v
	rm -rf $(@D)
	mkdir -p $(@D)
	for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020; do \
	  sed '/^primitive/,/^endprimitive/d' $(power_cell_models)/asap7sc7p5t_$$group.v > $(@D)/$$group.R.v; \
	done
	cp flow/power/cells_seq.v $(@D)/seq.R.v
	for file in $(@D)/*.R.v; do \
	  for flavour in L SL; do \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$flavour'/g' $$file > $${file%.R.v}.$$flavour.v; \
	  done; \
	done
	touch $@

# -fno-gate avoids an internal error of the simulator on this bench with tracing
$(power_dir)/obj/sim: $(power_dir)/cells/stamp $(power_dir)/netlist/dq_tile.v $(power_dir)/netlist/moosomin_dq.v \
  $(power_sources)
	rm -rf $(@D)
	verilator --binary --timing -fno-gate -j $(POWER_THREADS) \
	  --trace-saif --trace-underscore --trace-max-width 1024 \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --top-module moosomin_dq_tb -Mdir $(@D) -o sim \
	  $(power_dir)/src/rtl/dq_pkg.sv $(power_dir)/cells/*.v \
	  $(power_dir)/netlist/dq_tile.v $(power_dir)/netlist/moosomin_dq.v \
	  $(filter-out %/dq_pkg.sv,$(power_sources)) > $(power_dir)/build.log 2>&1 \
	  || (tail -20 $(power_dir)/build.log; exit 1)

$(addprefix power-run-,$(power_runs)): power-run-%: $(power_dir)/obj/sim
	rm -rf $(power_dir)/$*
	mkdir -p $(power_dir)/$*
	cd $(power_dir)/$* && ../obj/sim +test=$* +period_ns=1.25 > check.log
	cd $(power_dir)/$* && ../obj/sim +test=$* +period_ns=1.25 $(power_window_$*) \
	  +power_saif=start.saif +power_finish=start > start.log
	cd $(power_dir)/$* && ../obj/sim +test=$* +period_ns=1.25 $(power_window_$*) \
	  +power_saif=end.saif +power_finish=end > end.log
	$(PYTHON_EXE) flow/power/saif_window.py $(power_dir)/$*/start.saif $(power_dir)/$*/end.saif \
	  $(power_dir)/$*/window.saif --log $(power_dir)/$*/end.log
	rm $(power_dir)/$*/start.saif $(power_dir)/$*/end.saif
	POWER_BUILD=$(power_dir) POWER_RUN=$* POWER_LIB_DIR=$(FLOW_HOME)/platforms/asap7/lib/NLDM \
	  POWER_TILE_SPEF=$(POWER_TILE_SPEF) POWER_TOP_SPEF=$(POWER_TOP_SPEF) \
	  sta -no_init -exit flow/power/power.tcl > $(power_dir)/$*/sta.log 2>&1
