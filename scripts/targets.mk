RULES_DB ?= $(FLOW_DIR)/11_final.odb
RULES_SETTINGS := $(abspath flow/settings.tcl) $(abspath $(FLOW_DIR)/kit/reserved_m7.tcl)

# each spoiled case with the script that must catch it
RULES_CASES := count_rules:tests/cases/rules/reserved_m7_wire.tcl \
  count_rules:tests/cases/rules/clock_trunk_m3.tcl \
  count_rules:tests/cases/rules/cell_beside_flop.tcl \
  vt_mix:tests/cases/rules/slvt_swap.tcl \
  utilization:tests/cases/rules/core_area_lost.tcl

.PHONY: rules vt-mix utilization rules-cases

# product rules: reserved M7 tracks, clock trunk layers, padding
rules: $(RULES_DB) $(FLOW_DIR)/kit/make_tracks.tcl
	CHECK_DB=$(abspath $(RULES_DB)) RULES_SETTINGS="$(RULES_SETTINGS)" $(LAYOUT) scripts/count_rules.tcl

vt-mix: $(RULES_DB)
	CHECK_DB=$(abspath $(RULES_DB)) $(LAYOUT) scripts/vt_mix.tcl

utilization: $(RULES_DB)
	CHECK_DB=$(abspath $(RULES_DB)) $(LAYOUT) scripts/utilization.tcl

# A case passes only when its script reports the fault, so a script that stops on an error counts as a miss.
rules-cases: $(RULES_DB) $(FLOW_DIR)/kit/make_tracks.tcl
	@for pair in $(RULES_CASES); do \
	  script=$${pair%%:*}; case=$${pair#*:}; \
	  case $$script in \
	    count_rules) caught='^(reserved_m7_tracks|clock_trunk_layers|padding) [1-9]' ;; \
	    vt_mix) caught='^slvt share .* is above' ;; \
	    utilization) caught='^utilization unmeasured' ;; \
	  esac; \
	  if CHECK_DB=$(abspath $(RULES_DB)) CHECK_CASE=$(abspath $$case) RULES_SETTINGS="$(RULES_SETTINGS)" \
	      $(LAYOUT) scripts/$$script.tcl > $(FLOW_DIR)/rules_case.log 2>&1; then \
	    echo "$$case: $$script passed a spoiled design"; exit 1; \
	  elif grep -E "$$caught" $(FLOW_DIR)/rules_case.log; then \
	    echo "$$case: $$script failed as it must"; \
	  else \
	    tail -3 $(FLOW_DIR)/rules_case.log; echo "$$case: $$script could not run"; exit 1; \
	  fi; \
	done
