# power analysis: enabled cycles and input transitions of each macro in the workload (RTL), and the
# power of a sign-off run by class, unit and macro
ACTIVITY_DIR := $(BUILD)/power/activity
POWER_RUN ?= $(BUILD)/signoff/trq
POWER_NETLIST ?= $(FLOW_DIR)/11_final.v
# the specification's macro powers at 1.2 GHz, which sign-off adds to each macro instance: 4 x 3.6 mW and 4 x 2.4 mW
FIXED_MACRO_MW := 24

.PHONY: macro-activity power-breakdown

macro-activity: $(SIM_MODELS) $(RTL) tests/power/macro_activity.sv
	@mkdir -p $(ACTIVITY_DIR)
	@printf '%s\n' $(abspath $(SIM_MODELS) $(RTL) model/trq_model_pkg.sv tb/trq_stim_pkg.sv tb/trq_tb.sv tests/power/macro_activity.sv) > $(ACTIVITY_DIR)/files.f
	@$(NETLIST_SIM) $(ACTIVITY_DIR) trq_tb $(abspath $(ACTIVITY_DIR)/files.f) +test=workload > $(ACTIVITY_DIR)/sim.log 2>&1; status=$$?; \
	grep -E '^(FIGURE|BENCH|ACTIVITY)' $(ACTIVITY_DIR)/sim.log; \
	test $$status -eq 0 && grep -q '^BENCH PASS' $(ACTIVITY_DIR)/sim.log && test $$(grep -c '^ACTIVITY' $(ACTIVITY_DIR)/sim.log) -eq 8

power-breakdown: $(POWER_RUN)/power/instances.tsv $(POWER_NETLIST)
	python3 scripts/power_breakdown.py --instances $(POWER_RUN)/power/instances.tsv --netlist $(POWER_NETLIST) --fixed-macro-mw $(FIXED_MACRO_MW)
