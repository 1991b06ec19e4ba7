GATING_DIR := $(BUILD)/gating
GATING_CHECK := tests/gating/gating_pkg.sv tests/gating/macro_clock_check.sv tests/gating/clock_gate_check.sv
GATING_BENCH := model/trq_model_pkg.sv tb/trq_stim_pkg.sv tb/trq_tb.sv
GATING_CEILINGS := tests/gating/ceilings.txt
GATING_TESTS ?= workload
GATING_CEILING_TESTS := workload small chain
GATING_NETLIST ?= $(FLOW_DIR)/11_final.v
GATING_NETLIST_TEST ?= workload
GATING_CASES := $(wildcard tests/cases/gating/*.patch)
GATING_PLUSARGS = +gating_ceilings=$(abspath $(GATING_CEILINGS)) +gating_macros=8

.PHONY: gating gating-netlist gating-cases gating-ceilings

# every macro clock edge against the accesses, read data held while the clock stands, every clock gate against its ceiling
gating: $(SIM_MODELS) $(RTL) $(GATING_BENCH) $(GATING_CHECK) $(GATING_CEILINGS)
	@failed=""; \
	for test in $(GATING_TESTS); do \
	  run=$(GATING_DIR)/rtl_$$test; \
	  rm -rf $$run && mkdir -p $$run; \
	  printf '%s\n' $(abspath $(SIM_MODELS) $(RTL) $(GATING_BENCH) $(GATING_CHECK)) > $$run/files.f; \
	  NETLIST_SIM=$(NETLIST_SIM) tests/gating/run.sh $$run $$test $(GATING_PLUSARGS) || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "gating failed:$$failed"; exit 1; fi

# the same check on a netlist, whose ceilings are those of the RTL under the same names
gating-netlist: $(SIM_MODELS) $(GATING_NETLIST) $(GATING_BENCH) $(GATING_CHECK) $(GATING_CEILINGS)
	@run=$(GATING_DIR)/$(basename $(notdir $(GATING_NETLIST)))_$(GATING_NETLIST_TEST); \
	rm -rf $$run && mkdir -p $$run; \
	printf '%s\n' $(abspath $(SIM_MODELS) $(GATING_NETLIST) $(GATING_BENCH) $(GATING_CHECK)) > $$run/files.f; \
	echo "netlist $(GATING_NETLIST)"; \
	NETLIST_SIM=$(NETLIST_SIM) tests/gating/run.sh $$run $(GATING_NETLIST_TEST) $(GATING_PLUSARGS)

# Each case patches a copy of the RTL and names the fault line that the check must print for it.
# The target fails when a case passes, fails without that line, or cannot be built and run.
gating-cases: $(SIM_MODELS) $(RTL) $(GATING_BENCH) $(GATING_CHECK) $(GATING_CEILINGS) $(GATING_CASES)
	@failed=""; \
	test -n "$(GATING_CASES)" || { echo "no gating cases found"; exit 1; }; \
	for case in $(GATING_CASES); do \
	  name=$$(basename $$case .patch); dir=$(GATING_DIR)/cases/$$name; \
	  expect=$$(sed -n 's/^expect: //p' $$case); \
	  test -n "$$expect" || { echo "$$case: no expect line"; failed="$$failed $$name"; continue; }; \
	  rm -rf $$dir && mkdir -p $$dir && cp -r rtl $$dir/; \
	  (cd $$dir && patch -s -p1 < $(CURDIR)/$$case) || { echo "$$case: does not apply"; failed="$$failed $$name"; continue; }; \
	  { printf '%s\n' $(abspath $(SIM_MODELS)); \
	    for file in $(RTL); do echo $(abspath $(GATING_DIR))/cases/$$name/$$file; done; \
	    printf '%s\n' $(abspath $(GATING_BENCH) $(GATING_CHECK)); } > $$dir/files.f; \
	  NETLIST_SIM=$(NETLIST_SIM) tests/gating/run.sh $$dir workload $(GATING_PLUSARGS) > $$dir/run.txt; status=$$?; \
	  if [ $$status -eq 1 ] && grep -qE "^GATING FAIL $$expect" $$dir/sim.log; then \
	    echo "$$case: failed as it must"; \
	    grep -m 1 -E "^GATING FAIL $$expect" $$dir/sim.log; \
	    grep -E '^(GATING FAIL test|BENCH (PASS|FAIL)|test workload:)' $$dir/run.txt; \
	  else \
	    cat $$dir/run.txt; echo "$$case: the check did not report '$$expect'"; failed="$$failed $$name"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "gating cases failed:$$failed"; exit 1; fi

# Ceilings are measured on the RTL and raised by the margin in ceilings.py. Run this after a
# change that moves the gates' activity, and commit the file with the change.
gating-ceilings: $(SIM_MODELS) $(RTL) $(GATING_BENCH) $(GATING_CHECK) tests/gating/ceilings.py
	@logs=""; \
	for test in $(GATING_CEILING_TESTS); do \
	  run=$(GATING_DIR)/measure_$$test; \
	  rm -rf $$run && mkdir -p $$run; \
	  printf '%s\n' $(abspath $(SIM_MODELS) $(RTL) $(GATING_BENCH) $(GATING_CHECK)) > $$run/files.f; \
	  NETLIST_SIM=$(NETLIST_SIM) tests/gating/run.sh $$run $$test $(GATING_PLUSARGS) > $$run/run.txt; \
	  logs="$$logs $$run/sim.log"; \
	done; \
	python3 tests/gating/ceilings.py $(GATING_CEILINGS) $$logs
