sim_dir := $(BUILD_DIR)/sim
sim_sources := $(shell $(PYTHON_EXE) -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' design.json)
kit_cells := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
kit_logic := $(addprefix $(kit_cells)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SCAN_TILE_NETLIST ?= $(dq_tile_signed)/6_final.v
SCAN_TOP_NETLIST ?= $(moosomin_dq_signed)/6_final.v
RESET_SIM_ARGS ?=

.PHONY: reset-sim scan-shift-dq_tile scan-shift-moosomin_dq

# RTL reset, with +skip_reset or +x_rename in RESET_SIM_ARGS as inputs that must fail
reset-sim:
	mkdir -p $(sim_dir)/reset
	iverilog -g2012 -s reset_sim -o $(sim_dir)/reset/sim.vvp $(sim_sources) scripts/reset_sim.sv \
	  > $(sim_dir)/reset/build.log 2>&1 || (tail -20 $(sim_dir)/reset/build.log; exit 1)
	vvp -n $(sim_dir)/reset/sim.vvp $(RESET_SIM_ARGS) | tee $(sim_dir)/reset/sim.log
	grep -q '^reset sim passed' $(sim_dir)/reset/sim.log

# the kit has RVT models only, so the LVT and SLVT cells are renamed copies
$(sim_dir)/cells/stamp: scripts/scan_cells.v
	rm -rf $(@D)
	mkdir -p $(@D)
	for flavour in L SL; do \
	  for file in $(kit_logic) scripts/scan_cells.v; do \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$flavour'/g' $$file > $(@D)/$$flavour.$$(basename $$file); \
	  done; \
	done
	touch $@

# scan shift through every chain, $(call scan_shift,TOP,NETLISTS,SYNCHRONIZER PAIRS)
define scan_shift
mkdir -p $(sim_dir)/$(1)
$(PYTHON_EXE) scripts/scan_chains.py --top $(1) --synchronizers $(or $(3),0) --out $(sim_dir)/$(1)/chains.vh $(2)
iverilog -g2012 -s scan_shift -I $(sim_dir)/$(1) -o $(sim_dir)/$(1)/sim.vvp \
  $(kit_logic) scripts/scan_cells.v $(sim_dir)/cells/*.v $(2) scripts/scan_shift.sv \
  > $(sim_dir)/$(1)/build.log 2>&1 || (tail -20 $(sim_dir)/$(1)/build.log; exit 1)
vvp -n $(sim_dir)/$(1)/sim.vvp | tee $(sim_dir)/$(1)/sim.log
grep -q '^scan shift passed' $(sim_dir)/$(1)/sim.log
endef

scan-shift-dq_tile: $(sim_dir)/cells/stamp
	$(call scan_shift,dq_tile,$(SCAN_TILE_NETLIST))

scan-shift-moosomin_dq: $(sim_dir)/cells/stamp
	$(call scan_shift,moosomin_dq,$(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST),6)
