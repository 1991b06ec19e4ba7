# release 1.1: the rounding-offset ECO on the routed database of release 1.0
include tools/eco.mk

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH := $(ECO_DIR)/synth
ECO_FLOW := $(ECO_DIR)/flow
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))
ECO_VIEW_DIR := $(ECO_FLOW)/views
ECO_VIEW_LIBS := $(foreach mode,func shift,$(foreach corner,ss ff,$(ECO_VIEW_DIR)/trq_$(mode)_$(corner).lib))
ECO_LEF := $(ECO_VIEW_DIR)/trq.lef

.PHONY: eco-src eco-synth eco-layout eco-gds eco-views eco-function eco-equiv eco-signoff eco-handoff eco-update-views eco-checks eco-model-check eco-change-case eco-stage-cases eco-picture

$(STAMPS)/eco_src: eco/rtl.patch eco/bench.patch $(RTL) $(wildcard tb/*.sv model/*.sv) FORCE
	$(call stamp)
$(STAMPS)/eco_synth: $(STAMPS)/eco_src $(STAMPS)/synth $(FUNC_SDC) tools/synth.tcl tools/synth_like.tcl FORCE
	$(call stamp,width $(WIDTH))
$(STAMPS)/eco_layout: $(STAMPS)/eco_synth $(STAMPS)/final eco/find_changes.py eco/eco.tcl eco/expected_changes.txt $(FLOW_COMMON) flow/product_rules.tcl FORCE
	$(call stamp)

# patched copy of the RTL, testbench and reference model
$(ECO_SRC)/patched: $(STAMPS)/eco_src
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	cd $(ECO_SRC) && patch -s -p1 < $(abspath eco/rtl.patch) && patch -s -p1 < $(abspath eco/bench.patch)
	touch $@

$(ECO_RTL): $(ECO_SRC)/patched ;

# The synthesis script of release 1.0 is run again on the release RTL to write how it built its operators, and
# that run must repeat the release netlist exactly. The patched RTL is then synthesized by the same script with
# those choices and the release netlist's registers as hints, so that unchanged logic keeps its structure and the
# ECO layout can be proved against the new netlist.
ECO_REFERENCE := $(ECO_DIR)/reference
$(ECO_REFERENCE)/choices.txt: $(SYNTH_DIR)/trq.v tools/synth_like.tcl
	@mkdir -p $(@D)
	SYNTH_CHOICES=$(abspath $@) $(SYNTHESIZE_LIKE) $(ECO_REFERENCE) $(WIDTH) $(FUNC_SDC) $(RTL) > $(ECO_REFERENCE)/synth.log 2>&1 || (tail -20 $(ECO_REFERENCE)/synth.log; exit 1)
	cmp $(ECO_REFERENCE)/trq.v $(SYNTH_DIR)/trq.v || (echo "the reference synthesis did not repeat the netlist of release 1.0"; rm $@; exit 1)

$(ECO_SYNTH)/trq.v: $(STAMPS)/eco_synth $(ECO_SRC)/patched $(ECO_REFERENCE)/choices.txt
	@mkdir -p $(@D)
	SYNTH_CHOICES=$(abspath $(ECO_REFERENCE)/choices.txt) SYNTH_REFERENCE=$(abspath $(SYNTH_DIR)/trq.v) \
	  $(SYNTHESIZE_LIKE) $(ECO_SYNTH) $(WIDTH) $(FUNC_SDC) $(ECO_RTL) > $(ECO_SYNTH)/synth.log 2>&1 || (tail -20 $(ECO_SYNTH)/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]|FLOW-063' $(ECO_SYNTH)/synth.log

# changed logic by function, then the layout edit on release 1.0's final database
$(ECO_FLOW)/11_final.odb: $(STAMPS)/eco_layout $(ECO_SYNTH)/trq.v $(FLOW_DIR)/11_final.odb
	rm -rf $(ECO_FLOW) && mkdir -p $(ECO_FLOW)
	cp -r $(FLOW_DIR)/kit $(ECO_FLOW)/kit
	python3 eco/find_changes.py --lib-dir $(PLATFORM_DIR)/lib/NLDM --layout $(FLOW_DIR)/11_final.v --synth $(ECO_SYNTH)/trq.v \
	  --tcl $(ECO_FLOW)/changes.tcl --report $(ECO_FLOW)/changes.rpt
	$(ECO_CHANGE_CHECK) eco/expected_changes.txt
	FLOW_BUILD=$(abspath $(ECO_FLOW)) ECO_START=$(abspath $(FLOW_DIR)/11_final.odb) ECO_CHANGES=$(abspath $(ECO_FLOW)/changes.tcl) \
	  $(LAYOUT) eco/eco.tcl > $(ECO_FLOW)/eco.log 2>&1 || (tail -20 $(ECO_FLOW)/eco.log; exit 1)
	$(CHECK_LOG) $(ECO_FLOW)/eco.log
	grep '^eco:' $(ECO_FLOW)/eco.log

# The registers that the comparison finds added or changed must be exactly those of the plan.
ECO_CHANGE_CHECK = grep -E '^(added|changed) ' $(ECO_FLOW)/changes.rpt | cut -d' ' -f1,2 | diff - 

# The case leaves one new flop out of the expected list, and the check must fail on it.
eco-change-case: $(ECO_FLOW)/11_final.odb
	@if $(ECO_CHANGE_CHECK) tests/cases/eco/expected_without_flop.txt > $(ECO_FLOW)/change_case.log; then \
	  echo "tests/cases/eco/expected_without_flop.txt: the change check passed a wrong list"; exit 1; \
	elif grep -q '^< added u_requant.low_rounding' $(ECO_FLOW)/change_case.log; then \
	  echo "tests/cases/eco/expected_without_flop.txt: failed as it must"; \
	else \
	  cat $(ECO_FLOW)/change_case.log; echo "tests/cases/eco/expected_without_flop.txt: the change check could not run"; exit 1; \
	fi

# picture of the ECO layout with the cells that the ECO added highlighted
eco-picture: runs/eco_1_1.png
runs/eco_1_1.png: $(ECO_FLOW)/11_final.odb $(FLOW_DIR)/11_final.odb scripts/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=$(abspath $@) PICTURE_DEF=$(abspath $(ECO_FLOW)/11_final.def) \
	  PICTURE_START_DEF=$(abspath $(FLOW_DIR)/11_final.def) openroad -no_init -exit scripts/eco_picture.tcl

# stage cases: copies of the patched RTL whose requantizer chooses the offset a stage early (from the descriptor
# before it is registered) or a stage late (through one more register). The rounding test flips the field
# between TUs that follow each other without a stall, so it must fail on each copy.
ECO_STAGE_DIR := $(ECO_DIR)/stage_cases
ECO_STAGE_CASES := $(wildcard tests/cases/eco/offset_*.patch)
eco-stage-cases: $(ECO_SRC)/patched $(SIM_MODELS) $(ECO_STAGE_CASES)
	@failed=""; \
	for case in $(ECO_STAGE_CASES); do \
	  name=$$(basename $$case .patch); dir=$(ECO_STAGE_DIR)/$$name; \
	  rm -rf $$dir && mkdir -p $$dir && cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $$dir/; \
	  (cd $$dir && patch -s -p1 < $(CURDIR)/$$case) || { failed="$$failed $$name"; continue; }; \
	  { for f in $(abspath $(SIM_MODELS)); do echo $$f; done; \
	    for f in $(patsubst rtl/%,%,$(RTL)); do echo $(abspath $(ECO_STAGE_DIR))/$$name/rtl/$$f; done; \
	    echo $(abspath $(ECO_STAGE_DIR))/$$name/model/trq_model_pkg.sv; \
	    echo $(abspath $(ECO_STAGE_DIR))/$$name/tb/trq_stim_pkg.sv; \
	    echo $(abspath $(ECO_STAGE_DIR))/$$name/tb/trq_tb.sv; } > $$dir/files.f; \
	  $(NETLIST_SIM) $$dir trq_tb $(abspath $(ECO_STAGE_DIR))/$$name/files.f +test=config,rounding +seed=9 > $$dir/sim.log 2>&1; \
	  if grep -q '^BENCH ERROR.*differs' $$dir/sim.log && ! grep -q '^BENCH PASS' $$dir/sim.log; then \
	    echo "$$case: failed as it must: $$(grep -m1 '^BENCH ERROR' $$dir/sim.log)"; \
	  else \
	    tail -5 $$dir/sim.log; echo "$$case: the rounding test did not fail on a wrong offset stage"; failed="$$failed $$name"; \
	  fi; \
	done; \
	test -n "$(ECO_STAGE_CASES)" || { echo "no stage cases found"; exit 1; }; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

$(ECO_FLOW)/11_final.v $(ECO_FLOW)/11_final.spef $(ECO_FLOW)/11_equiv.v: $(ECO_FLOW)/11_final.odb ;

$(ECO_FLOW)/11_final.gds: $(ECO_FLOW)/11_final.odb scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py $(ECO_FLOW)/11_final.def $@

# hand-off views of the ECO layout, one mode and corner a session
$(ECO_VIEW_DIR)/trq_%.lib: $(ECO_FLOW)/11_final.gds flow/views.tcl $(FUNC_SDC) $(SHIFT_SDC)
	@mkdir -p $(@D)
	FLOW_BUILD=$(abspath $(ECO_FLOW)) VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(call view_corner,$*) \
	  $(LAYOUT) flow/views.tcl > $(ECO_FLOW)/views_$*.log 2>&1 || (tail -20 $(ECO_FLOW)/views_$*.log; exit 1)

$(ECO_LEF): $(ECO_FLOW)/11_final.odb flow/abstract.tcl flow/settings.tcl
	@mkdir -p $(@D)
	FLOW_BUILD=$(abspath $(ECO_FLOW)) ABSTRACT_LEF=$(abspath $@) $(LAYOUT) flow/abstract.tcl > $(ECO_FLOW)/abstract.log 2>&1 || (tail -20 $(ECO_FLOW)/abstract.log; exit 1)
	grep '^obstructions' $(ECO_FLOW)/abstract.log

eco-src: $(ECO_SRC)/patched
eco-synth: $(ECO_SYNTH)/trq.v
eco-layout: $(ECO_FLOW)/11_final.odb
eco-gds: $(ECO_FLOW)/11_final.gds
eco-views: $(ECO_VIEW_LIBS) $(ECO_LEF)

# The sign-off equivalence check leaves the next state of 80 registers of the forward transform's sums
# undecided, since synthesis of the patched copy built those unchanged operators anew. This proves the
# routed ECO netlist equal to the resynthesized one, and that one equal to the patched RTL.
eco-equiv: $(ECO_FLOW)/11_equiv.v $(ECO_SYNTH)/trq.v
	$(EQUIVALENCE) $(ECO_DIR)/equiv $(ECO_SYNTH)/trq.v $(ECO_FLOW)/11_equiv.v $(ECO_SYNTH)/stages $(WIDTH) $(ECO_RTL)

# the patched bench on the patched RTL, in the continuous run
eco-function: $(ECO_SRC)/patched
	$(SIGNOFF) run signoff/trq_eco.toml -j $(FUNCTION_JOBS) --only design,bench --out $(BUILD)/signoff/eco_function

# The text views of release 1.1 are committed under views_1_1/, with the frozen table that the ECO run writes.
eco-update-views: $(ECO_VIEW_LIBS) $(ECO_LEF)
	mkdir -p views_1_1
	cp $(ECO_VIEW_LIBS) $(ECO_LEF) $(ECO_VIEW_DIR)/trq_func.sdc $(ECO_VIEW_DIR)/trq_shift.sdc views_1_1/
	cp $(ECO_FLOW)/frozen.toml eco/frozen.toml

ECO_HANDOFF_RUN ?= make eco-handoff in a working checkout
eco-handoff: $(ECO_VIEW_LIBS) $(ECO_LEF)
	HANDOFF_RUN='$(ECO_HANDOFF_RUN)' HANDOFF_RELEASE=1.1 scripts/handoff.sh $(ECO_VIEW_DIR) $(BUILD)/handoff_1_1

# the project's own checks on the ECO layout
ECO_CHECKS := rules vt-mix utilization
eco-checks: $(ECO_FLOW)/11_final.gds $(ECO_VIEW_LIBS) $(ECO_LEF)
	@failed=""; \
	sed -n '/^registers/,/^gates/p' $(ECO_FLOW)/changes.rpt | head -2; \
	$(MAKE) --no-print-directory eco-equiv || failed="$$failed eco-equiv"; \
	$(MAKE) --no-print-directory eco-change-case || failed="$$failed eco-change-case"; \
	grep '^eco:' $(ECO_FLOW)/eco.log; \
	for target in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$target RULES_DB=$(ECO_FLOW)/11_final.odb || failed="$$failed $$target"; \
	done; \
	CHECK_DB=$(abspath $(ECO_FLOW)/11_final.odb) CHECK_LEF=$(abspath $(ECO_LEF)) RULES_SETTINGS="$(ABSTRACT_SETTINGS)" \
	  $(LAYOUT) scripts/check_abstract.tcl || failed="$$failed abstract-check"; \
	$(MAKE) --no-print-directory eco-model-check || failed="$$failed model-check"; \
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(ECO_FLOW)/11_final.odb CLOCK_SPEF=$(ECO_FLOW)/11_final.spef || failed="$$failed clock-report"; \
	COPY_NETLIST=$(abspath $(ECO_SYNTH)/trq.v) COPY_PATTERN='$(COPY_PATTERN)' $(LAYOUT) scripts/copy_fanout.tcl || failed="$$failed copy-fanout"; \
	COPY_DB=$(abspath $(ECO_FLOW)/11_final.odb) COPY_PATTERN='$(COPY_PATTERN)' $(LAYOUT) scripts/copy_fanout.tcl || failed="$$failed copy-fanout"; \
	$(MAKE) --no-print-directory dft DFT_NETLIST=$(ECO_FLOW)/11_final.v STITCH_REPORT= DFT_DIR=$(BUILD)/dft_eco || failed="$$failed dft"; \
	$(MAKE) --no-print-directory eco-handoff || failed="$$failed eco-handoff"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# the ECO's own sign-off and the project's checks on its layout
eco-signoff: $(ECO_FLOW)/11_final.gds $(ECO_VIEW_LIBS) $(ECO_LEF)
	@failed=""; \
	$(SIGNOFF) run signoff/trq_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || failed="$$failed eco-sign-off"; \
	$(MAKE) --no-print-directory eco-checks || failed="$$failed eco-checks"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# each model of the ECO layout against the flow's own timing of its final netlist
eco-model-check: $(ECO_VIEW_LIBS)
	@for view in func_slow func_fast shift_slow shift_fast; do \
	  log=$(ECO_FLOW)/model_check_$$view.log; \
	  FLOW_BUILD=$(abspath $(ECO_FLOW)) MODEL_MODE=$${view%_*} MODEL_CORNER=$${view#*_} $(LAYOUT) scripts/check_models.tcl > $$log 2>&1; status=$$?; \
	  sed -n '/^class/,$$p' $$log; \
	  if [ $$status -ne 0 ]; then grep '^FAIL' $$log || tail -5 $$log; exit 1; fi; \
	done
