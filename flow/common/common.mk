FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR := $(CURDIR)/build
NUM_CORES := 4
# each level's stages run on a fixed thread count, so that its runs repeat; the tile's detailed
# route took 2 h 34 min on 4 threads and the reroute of its ECO 1 h 40 min on 8. The top runs to
# its global route and takes its ECO on 7 threads (so that two trials share the machine), and
# routes on 8.
dq_tile_CORES := 8
moosomin_dq_CORES := 7
moosomin_dq-final: moosomin_dq_CORES := 8

# Each level's timing ECO starts from the routed database of a variant (base unless named on the
# command line) and writes the variant eco, which is signed off and handed on.
dq_tile_routed ?= base
moosomin_dq_routed ?= base
dq_tile_signed := $(BUILD_DIR)/dq_tile/results/asap7/dq_tile/eco
moosomin_dq_signed := $(BUILD_DIR)/moosomin_dq/results/asap7/moosomin_dq/eco

# the platform overwrites DONT_USE_CELLS, so it is given on make's command line
# DFFHQx4 has no scan twin, and yosys maps every flop to it unless barred
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# $(call orfs,BLOCK,TARGETS AND SETTINGS)
# The flow's own makefile is not safe for parallel jobs, so it runs one job at a time whatever
# the outer make was given.
orfs = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD_DIR)/$(1) \
	NUM_CORES=$(or $($(1)_CORES),$(NUM_CORES)) \
	DONT_USE_CELLS='$(DONT_USE)' \
	$(2)

# $(call orfs_script,BLOCK,SCRIPT,LOG STEM,SETTINGS)
orfs_script = $(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(3) $(4))

# $(call eco_accept,BLOCK)
# The installed openroad ended with signal 11 as it exited after the ECO script of tile run 9, 0.2 s
# after the script had written its last file (its stack names the global router's callback
# removal). The ECO step then stands only if the script reached its last line, "eco: done", which
# it prints after both results are written; a stop anywhere before that fails the step.
eco_accept = { grep -q '^eco: done' $(BUILD_DIR)/$(1)/logs/asap7/$(1)/eco/6_eco.log && \
	echo "eco: openroad exited abnormally after the script had written its results"; }

ASAP7_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef)
PYTHON_EXE ?= python3
