# rounding stage cases: copies of the RTL whose requantizer takes the rounding offset a stage early
# (from the descriptor before it is registered) or a stage late (through one more register). The
# rounding test flips the field between TUs that follow each other without a stall, so it must fail
# on each copy.
ROUNDING_DIR := $(BUILD)/rounding
ROUNDING_CASES := $(wildcard tests/cases/rounding/offset_*.patch)

.PHONY: rounding-cases

rounding-cases: $(SIM_MODELS) $(ROUNDING_CASES) $(RTL)
	@failed=""; \
	test -n "$(ROUNDING_CASES)" || { echo "no rounding cases found"; exit 1; }; \
	for case in $(ROUNDING_CASES); do \
	  name=$$(basename $$case .patch); dir=$(ROUNDING_DIR)/$$name; \
	  rm -rf $$dir && mkdir -p $$dir && cp -r rtl tb model $$dir/; \
	  (cd $$dir && patch -s -p1 < $(CURDIR)/$$case) || { failed="$$failed $$name"; continue; }; \
	  { for f in $(abspath $(SIM_MODELS)); do echo $$f; done; \
	    for f in $(RTL) model/trq_model_pkg.sv tb/trq_stim_pkg.sv tb/trq_tb.sv; do echo $(abspath $(ROUNDING_DIR))/$$name/$$f; done; } > $$dir/files.f; \
	  $(NETLIST_SIM) $$dir trq_tb $(abspath $(ROUNDING_DIR))/$$name/files.f +test=config,rounding +seed=9 > $$dir/sim.log 2>&1; \
	  if grep -q '^BENCH ERROR.*differs' $$dir/sim.log && ! grep -q '^BENCH PASS' $$dir/sim.log; then \
	    echo "$$case: failed as it must: $$(grep -m1 '^BENCH ERROR' $$dir/sim.log)"; \
	  else \
	    tail -5 $$dir/sim.log; echo "$$case: the rounding test did not fail on a wrong offset stage"; failed="$$failed $$name"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
