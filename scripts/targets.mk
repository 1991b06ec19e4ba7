RULES_DB ?= $(FLOW_DIR)/11_final.odb
RULES_SETTINGS := $(abspath flow/settings.tcl) $(abspath $(FLOW_DIR)/kit/reserved_m7.tcl)
RULES_ABSTRACT ?= $(FLOW_DIR)/views/trq.lef
RULES_CHIP_DEF ?= $(BUILD)/rules/chip_macro.def
RULES_LOG ?= $(FLOW_DIR)/rules_case.log

# each spoiled case with the script that must catch it
RULES_CASES := count_rules:tests/cases/rules/reserved_m7_wire.tcl \
  count_rules:tests/cases/rules/clock_trunk_m3.tcl \
  count_rules:tests/cases/rules/cell_beside_flop.tcl \
  vt_mix:tests/cases/rules/slvt_swap.tcl \
  utilization:tests/cases/rules/core_area_lost.tcl

# the block in a chip, flattened under u_trq or placed as a macro from its abstract
# Each entry gives the result that the count must reach, the layout, the chip's reserved M7 origin and the case.
RULES_CHIP_CASES := pass:flat:-39.920:chip_flattened.tcl \
  fail:flat:-39.856:chip_flattened.tcl \
  fail:flat:-39.920:chip_flattened_wire.tcl \
  fail:flat:-39.920:chip_flattened_trunk.tcl \
  fail:flat:-39.920:chip_flattened_padding.tcl \
  pass:macro:0.144: \
  fail:macro:0.208: \
  fail:macro:0.144:chip_macro_wire.tcl \
  fail:macro:0.144:chip_macro_mirrored.tcl

.PHONY: rules vt-mix utilization rules-cases

# product rules: reserved M7 tracks, clock trunk layers, padding
rules: $(RULES_DB) $(FLOW_DIR)/kit/make_tracks.tcl
	CHECK_DB=$(abspath $(RULES_DB)) RULES_SETTINGS="$(RULES_SETTINGS)" $(LAYOUT) scripts/count_rules.tcl

vt-mix: $(RULES_DB)
	CHECK_DB=$(abspath $(RULES_DB)) $(LAYOUT) scripts/vt_mix.tcl

utilization: $(RULES_DB)
	CHECK_DB=$(abspath $(RULES_DB)) $(LAYOUT) scripts/utilization.tcl

$(RULES_CHIP_DEF): tests/cases/rules/chip_macro.tcl
	tclsh tests/cases/rules/chip_macro.tcl $@

# A case passes only when its script reports the fault, so a script that stops on an error counts as a miss.
rules-cases: $(RULES_DB) $(FLOW_DIR)/kit/make_tracks.tcl $(RULES_ABSTRACT) $(RULES_CHIP_DEF)
	@for pair in $(RULES_CASES); do \
	  script=$${pair%%:*}; case=$${pair#*:}; \
	  case $$script in \
	    count_rules) caught='^(reserved_m7_tracks|clock_trunk_layers|padding) [1-9]' ;; \
	    vt_mix) caught='^slvt share .* is above' ;; \
	    utilization) caught='^utilization unmeasured' ;; \
	  esac; \
	  if CHECK_DB=$(abspath $(RULES_DB)) CHECK_CASE=$(abspath $$case) RULES_SETTINGS="$(RULES_SETTINGS)" \
	      $(LAYOUT) scripts/$$script.tcl > $(RULES_LOG) 2>&1; then \
	    echo "$$case: $$script passed a spoiled design"; exit 1; \
	  elif grep -E "$$caught" $(RULES_LOG); then \
	    echo "$$case: $$script failed as it must"; \
	  else \
	    tail -3 $(RULES_LOG); echo "$$case: $$script could not run"; exit 1; \
	  fi; \
	done
	@for entry in $(RULES_CHIP_CASES); do \
	  set -- $$(echo $$entry | tr : ' '); \
	  if [ $$2 = flat ]; then \
	    layout="CHECK_DB=$(abspath $(RULES_DB))"; \
	  else \
	    layout="CHECK_DEF=$(abspath $(RULES_CHIP_DEF))"; \
	  fi; \
	  case=$${4:+$(abspath tests/cases/rules)/$$4}; \
	  env $$layout CHECK_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(abspath $(RULES_ABSTRACT))" \
	    CHECK_CASE=$$case RULES_INSTANCE=u_trq RULES_M7_ORIGIN=$$3 RULES_SETTINGS="$(RULES_SETTINGS)" \
	    $(LAYOUT) scripts/count_rules.tcl > $(RULES_LOG) 2>&1; \
	  status=$$?; \
	  if [ $$1 = pass ] && [ $$status -eq 0 ] && grep -q '^reserved_m7_tracks 0$$' $(RULES_LOG); then \
	    echo "$$entry: clean chip passed"; \
	  elif [ $$1 = fail ] && [ $$status -ne 0 ] && grep -E '^(reserved_m7_tracks|clock_trunk_layers|padding) [1-9]' $(RULES_LOG); then \
	    echo "$$entry: spoiled chip failed as it must"; \
	  else \
	    tail -3 $(RULES_LOG); echo "$$entry: count_rules did not reach $$1"; exit 1; \
	  fi; \
	done

# path ends by class at SS, from a placed or routed layout (CHECK_SPEF for extracted wires)
ENDS_DB ?= $(FLOW_DIR)/7_clock_tree.odb
ENDS_SLACK ?= 50
ENDS_CSV ?= $(BUILD)/path_ends.csv
# 0 for a layout before the clock tree
ENDS_TREE ?= 1

.PHONY: path-classes
path-classes: $(ENDS_DB)
	CHECK_DB=$(abspath $(ENDS_DB)) ENDS_TREE=$(ENDS_TREE) ENDS_SLACK=$(ENDS_SLACK) ENDS_CSV=$(abspath $(ENDS_CSV)) $(LAYOUT) scripts/path_ends.tcl
	$(PYTHON_EXE) scripts/path_classes.py $(ENDS_CSV)
