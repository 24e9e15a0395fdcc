formal_dir := $(BUILD_DIR)/formal
FORMAL_CORE_RTL ?= rtl/dq_control_core.sv

.PHONY: formal-control

# read_data stability of the control core by k-induction, with the core read from FORMAL_CORE_RTL
formal-control:
	mkdir -p $(formal_dir)
	FORMAL_CORE_RTL=$(abspath $(FORMAL_CORE_RTL)) sby -f -j 1 -d $(formal_dir)/control_core formal/control_core.sby \
	  > $(formal_dir)/control_core.log 2>&1 || { tail -12 $(formal_dir)/control_core.log; exit 1; }
	grep -E 'summary:|DONE' $(formal_dir)/control_core.log
	grep -q '^PASS' $(formal_dir)/control_core/status
