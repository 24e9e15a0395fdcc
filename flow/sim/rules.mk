sim_dir := $(BUILD_DIR)/sim
sim_sources := $(shell $(PYTHON_EXE) -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' design.json)
kit_cells := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
kit_logic := $(addprefix $(kit_cells)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SCAN_TILE_NETLIST ?= $(dq_tile_signed)/6_final.v
SCAN_TOP_NETLIST ?= $(moosomin_dq_signed)/6_final.v
RESET_SIM_ARGS ?=

.PHONY: reset-sim bench-random-start scan-shift-dq_tile scan-shift-moosomin_dq

# RTL reset, with +skip_reset or +x_rename in RESET_SIM_ARGS as inputs that must fail
reset-sim:
	mkdir -p $(sim_dir)/reset
	iverilog -g2012 -s reset_sim -o $(sim_dir)/reset/sim.vvp $(sim_sources) scripts/reset_sim.sv \
	  > $(sim_dir)/reset/build.log 2>&1 || (tail -20 $(sim_dir)/reset/build.log; exit 1)
	vvp -n $(sim_dir)/reset/sim.vvp $(RESET_SIM_ARGS) | tee $(sim_dir)/reset/sim.log
	grep -q '^reset sim passed' $(sim_dir)/reset/sim.log

# The bench's core_reset run with every variable of the RTL and the bench started at random
# values (Verilator's random reset, one run a seed) and at all ones, so that the first core reset
# may begin with the block gate shut and S1, S2 and the hold counters away from their reset
# values. RANDOM_START_ROOT names another tree with rtl/, tb/ and design.json, as an input that
# must fail. A run passes when it exits with 0 and prints BENCH PASS and no BENCH FAIL, and the
# target fails if any run does not pass. The C++ is compiled without optimization: at -O1 the
# largest generated file alone took over 20 minutes, and a run takes under 2 s at -O0.
RANDOM_START_ROOT ?= $(CURDIR)
RANDOM_START_SEEDS ?= 1 2 3 4 5 6 7 8
random_start_dir := $(sim_dir)/random_start
random_start_sources = $(shell cd $(RANDOM_START_ROOT) && $(PYTHON_EXE) -c 'import json; d = json.load(open("design.json")); print(*d["files"], *d["bench"]["files"])')

bench-random-start:
	rm -rf $(random_start_dir)
	mkdir -p $(random_start_dir)
	cd $(RANDOM_START_ROOT) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module moosomin_dq_tb \
	  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -j $(NUM_CORES) \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0" --Mdir $(random_start_dir)/obj -o sim $(random_start_sources) \
	  > $(random_start_dir)/build.log 2>&1 || (tail -20 $(random_start_dir)/build.log; exit 1)
	failed=0; \
	for start in $(addprefix 2+seed+,$(RANDOM_START_SEEDS)) 1+seed+1; do \
	  log=$(random_start_dir)/rand+reset+$$start.log; \
	  if $(random_start_dir)/obj/sim +test=core_reset +period_ns=1.25 +verilator+rand+reset+$${start%%+*} \
	       +verilator+$${start#*+} > $$log 2>&1 && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS random start rand+reset+$$start"; \
	  else \
	    echo "FAIL random start rand+reset+$$start"; grep -m 5 'ERROR\|%Error\|Assertion' $$log; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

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
