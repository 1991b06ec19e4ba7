WIDTH ?= 4
BUILD := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
STAMPS := $(BUILD)/stamps
RTL := rtl/trq_pkg.sv $(filter-out rtl/trq_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/trq_func.sdc
SHIFT_SDC := constraints/trq_shift.sdc
CASES := $(wildcard tests/cases/*.tcl)
PYTHON_EXE ?= /opt/eda/bin/python3
SIGNOFF_CORES ?= 4
# --record renews runs/signoff.csv after a change that moves the main figures
SIGNOFF_FLAGS ?=

include tools/tools.mk

export PLATFORM_DIR
export FLOW_BUILD := $(abspath $(FLOW_DIR))
export FUNC_SDC := $(abspath $(FUNC_SDC))
export NETLIST := $(abspath $(SYNTH_DIR)/trq.v)
export NET_LAYERS_HOOK

.PHONY: all test function ci handoff-cases unit-xform unit-xform-cases unit-stream unit-stream-cases unit-loop reset-ready reset-header reset-cases signoff handoff model-check update-views copy-fanout clock-report clock-case macro-table abstract abstract-check abstract-cases synth floorplan pdn scan place stitch detail cts groute route eco final gds views equiv early check check-cases picture clean FORCE

all: detail

include tests/scan/targets.mk
include tests/rounding/targets.mk
include tests/power/targets.mk
include tests/dropin/targets.mk
include tests/gating/targets.mk
include scripts/targets.mk
include tests/mtbf/targets.mk
include tests/reset/targets.mk

# content stamps
# A stamp is rewritten only when the hash of its inputs changes, so a stage runs again for new content, never for a new date.
# Only the contents are hashed, so a checkout in another folder keeps its stamps.
define stamp
@mkdir -p $(@D)
@(for input in $(filter-out FORCE,$^); do sha256sum < $$input; done; echo '$(1)') | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_COMMON := flow/settings.tcl flow/load.tcl flow/vt_recover.tcl

$(STAMPS)/synth: $(RTL) $(FUNC_SDC) tools/synth.tcl FORCE
	$(call stamp,width $(WIDTH))
$(STAMPS)/kit: flow/kit_rules.tcl flow/settings.tcl FORCE
	$(call stamp)
$(STAMPS)/floorplan: $(STAMPS)/synth $(STAMPS)/kit $(FLOW_COMMON) flow/floorplan.tcl flow/keepout.tcl flow/macros.tcl flow/pins.tcl flow/pin_frame.txt FORCE
	$(call stamp)
$(STAMPS)/pdn: $(STAMPS)/floorplan $(FLOW_COMMON) flow/pdn.tcl FORCE
	$(call stamp)
$(STAMPS)/scan: $(STAMPS)/pdn $(FLOW_COMMON) flow/scan_swap.tcl FORCE
	$(call stamp)
$(STAMPS)/place: $(STAMPS)/scan $(FLOW_COMMON) flow/global_place.tcl flow/macro_gates.tcl flow/reset_syncs.tcl flow/product_rules.tcl FORCE
	$(call stamp)
$(STAMPS)/stitch: $(STAMPS)/place $(FLOW_COMMON) flow/scan_stitch.tcl FORCE
	$(call stamp)
$(STAMPS)/detail: $(STAMPS)/stitch $(FLOW_COMMON) flow/detail_place.tcl flow/product_rules.tcl FORCE
	$(call stamp)
$(STAMPS)/cts: $(STAMPS)/detail $(FLOW_COMMON) flow/clock_tree.tcl flow/scan_reorder.tcl flow/product_rules.tcl FORCE
	$(call stamp)
$(STAMPS)/groute: $(STAMPS)/cts $(FLOW_COMMON) flow/global_route.tcl flow/product_rules.tcl flow/clock_trunk.tcl $(NET_LAYERS_HOOK) FORCE
	$(call stamp)
$(STAMPS)/route: $(STAMPS)/groute $(FLOW_COMMON) flow/detail_route.tcl flow/product_rules.tcl FORCE
	$(call stamp)
$(STAMPS)/eco: $(STAMPS)/route $(FLOW_COMMON) flow/route_eco.tcl flow/product_rules.tcl flow/clock_trunk.tcl $(NET_LAYERS_HOOK) FORCE
	$(call stamp)
$(STAMPS)/final: $(STAMPS)/eco $(FLOW_COMMON) flow/final.tcl FORCE
	$(call stamp)
$(STAMPS)/gds: $(STAMPS)/final scripts/stream_gds.py FORCE
	$(call stamp)

# synthesis
$(SYNTH_DIR)/trq.v: $(STAMPS)/synth
	@mkdir -p $(@D)
	$(SYNTHESIZE) $(SYNTH_DIR) $(WIDTH) $(FUNC_SDC) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log

# layout stages
$(FLOW_DIR)/kit/make_tracks.tcl: $(STAMPS)/kit
	tclsh flow/kit_rules.tcl

define layout_stage
$(FLOW_DIR)/$(1).odb: $(STAMPS)/$(2) $(3)
	@mkdir -p $(FLOW_DIR)
	$(LAYOUT) flow/$(4).tcl > $(FLOW_DIR)/$(1).log 2>&1 || (tail -20 $(FLOW_DIR)/$(1).log; exit 1)
	$(CHECK_LOG) $(FLOW_DIR)/$(1).log
endef

$(eval $(call layout_stage,1_floorplan,floorplan,$(SYNTH_DIR)/trq.v $(FLOW_DIR)/kit/make_tracks.tcl,floorplan))
$(eval $(call layout_stage,2_pdn,pdn,$(FLOW_DIR)/1_floorplan.odb,pdn))
$(eval $(call layout_stage,3_scan_swap,scan,$(FLOW_DIR)/2_pdn.odb,scan_swap))
$(eval $(call layout_stage,4_global_place,place,$(FLOW_DIR)/3_scan_swap.odb,global_place))
$(eval $(call layout_stage,5_scan_stitch,stitch,$(FLOW_DIR)/4_global_place.odb,scan_stitch))
$(eval $(call layout_stage,6_detail_place,detail,$(FLOW_DIR)/5_scan_stitch.odb,detail_place))
$(eval $(call layout_stage,7_clock_tree,cts,$(FLOW_DIR)/6_detail_place.odb,clock_tree))
$(eval $(call layout_stage,8_global_route,groute,$(FLOW_DIR)/7_clock_tree.odb,global_route))
$(eval $(call layout_stage,9_detail_route,route,$(FLOW_DIR)/8_global_route.odb,detail_route))
$(eval $(call layout_stage,10_route_eco,eco,$(FLOW_DIR)/9_detail_route.odb,route_eco))
$(eval $(call layout_stage,11_final,final,$(FLOW_DIR)/10_route_eco.odb,final))

# layout stream
$(FLOW_DIR)/11_final.gds: $(STAMPS)/gds $(FLOW_DIR)/11_final.odb
	$(PYTHON_EXE) scripts/stream_gds.py $(FLOW_DIR)/11_final.def $@

# hand-off views: Liberty for each mode at SS and FF, the SDC of both modes, netlist, SPEF and GDS in build/flow/views
VIEW_DIR := $(FLOW_DIR)/views
VIEW_LIBS := $(foreach mode,func shift,$(foreach corner,ss ff,$(VIEW_DIR)/trq_$(mode)_$(corner).lib))
view_corner = $(patsubst ss,slow,$(patsubst ff,fast,$(word 2,$(subst _, ,$(1)))))
MODEL_CASES := $(wildcard tests/cases/models/*.tcl)

VIEW_SDCS := $(VIEW_DIR)/trq_func.sdc $(VIEW_DIR)/trq_shift.sdc

# one SDC view a mode, as the chip reads it
$(VIEW_DIR)/trq_%.sdc: constraints/trq_%.sdc flow/sdc_views.tcl
	@mkdir -p $(@D)
	tclsh flow/sdc_views.tcl $* $< $@

# one mode and one corner a session, with the input tables raised to the layout where they lie below it
$(VIEW_DIR)/trq_%.lib: $(FLOW_DIR)/11_final.gds flow/views.tcl flow/model_tables.tcl $(FUNC_SDC) $(SHIFT_SDC)
	@mkdir -p $(@D)
	VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(call view_corner,$*) $(LAYOUT) flow/views.tcl > $(FLOW_DIR)/views_$*.log 2>&1 || (tail -20 $(FLOW_DIR)/views_$*.log; exit 1)
	@grep -E '^(largest|no) (setup|hold) ' $(FLOW_DIR)/views_$*.log

# each model against the flow's own timing of the final netlist at its corner, then the spoiled models
model-check: $(VIEW_LIBS)
	@for view in func_slow func_fast shift_slow shift_fast; do \
	  log=$(FLOW_DIR)/model_check_$$view.log; \
	  MODEL_MODE=$${view%_*} MODEL_CORNER=$${view#*_} $(LAYOUT) scripts/check_models.tcl > $$log 2>&1; status=$$?; \
	  sed -n '/^class/,$$p' $$log; \
	  if [ $$status -ne 0 ]; then grep '^FAIL' $$log || tail -5 $$log; exit 1; fi; \
	done
	@for case in $(MODEL_CASES); do \
	  log=$(FLOW_DIR)/model_case.log; \
	  if MODEL_CASE=$(abspath $$case) MODEL_MODE=func MODEL_CORNER=slow $(LAYOUT) scripts/check_models.tcl > $$log 2>&1; then \
	    echo "$$case: the model check passed a spoiled model"; exit 1; \
	  elif grep -E '^FAIL [a-z_]+: ' $$log; then \
	    echo "$$case: the model check failed as it must"; \
	  else \
	    tail -3 $$log; echo "$$case: the model check could not run"; exit 1; \
	  fi; \
	done

# abstract for the chip top, by query of the final layout
ABSTRACT_LEF := $(FLOW_DIR)/views/trq.lef
ABSTRACT_SETTINGS := $(abspath flow/settings.tcl) $(abspath $(FLOW_DIR)/kit/reserved_m7.tcl)
ABSTRACT_CASES := $(wildcard tests/cases/abstract/*.tcl)

$(ABSTRACT_LEF): $(FLOW_DIR)/11_final.odb $(FLOW_DIR)/kit/make_tracks.tcl flow/abstract.tcl flow/settings.tcl
	@mkdir -p $(@D)
	ABSTRACT_LEF=$(abspath $@) $(LAYOUT) flow/abstract.tcl > $(FLOW_DIR)/abstract.log 2>&1 || (tail -20 $(FLOW_DIR)/abstract.log; exit 1)
	grep '^obstructions' $(FLOW_DIR)/abstract.log

abstract-check: $(ABSTRACT_LEF)
	CHECK_DB=$(abspath $(FLOW_DIR)/11_final.odb) CHECK_LEF=$(abspath $(ABSTRACT_LEF)) RULES_SETTINGS="$(ABSTRACT_SETTINGS)" \
	  $(LAYOUT) scripts/check_abstract.tcl

# Each case spoils the abstract's text in one way, and the check must fail on it.
abstract-cases: $(ABSTRACT_LEF)
	@for case in $(ABSTRACT_CASES); do \
	  if CHECK_DB=$(abspath $(FLOW_DIR)/11_final.odb) CHECK_LEF=$(abspath $(ABSTRACT_LEF)) CHECK_CASE=$(abspath $$case) \
	      RULES_SETTINGS="$(ABSTRACT_SETTINGS)" $(LAYOUT) scripts/check_abstract.tcl > $(FLOW_DIR)/abstract_case.log 2>&1; then \
	    echo "$$case: the check passed a spoiled abstract"; exit 1; \
	  elif grep -m 1 '^FAIL' $(FLOW_DIR)/abstract_case.log; then \
	    echo "$$case: failed as it must"; \
	  else \
	    tail -3 $(FLOW_DIR)/abstract_case.log; echo "$$case: the check could not run"; exit 1; \
	  fi; \
	done

synth: $(SYNTH_DIR)/trq.v
floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn: $(FLOW_DIR)/2_pdn.odb
scan: $(FLOW_DIR)/3_scan_swap.odb
place: $(FLOW_DIR)/4_global_place.odb
stitch: $(FLOW_DIR)/5_scan_stitch.odb
detail: $(FLOW_DIR)/6_detail_place.odb
cts: $(FLOW_DIR)/7_clock_tree.odb
groute: $(FLOW_DIR)/8_global_route.odb
route: $(FLOW_DIR)/9_detail_route.odb
eco: $(FLOW_DIR)/10_route_eco.odb
final: $(FLOW_DIR)/11_final.odb
gds: $(FLOW_DIR)/11_final.gds
views: $(VIEW_LIBS) $(VIEW_SDCS) $(ABSTRACT_LEF)
abstract: $(ABSTRACT_LEF)

# equivalence of the placed netlist with the RTL
equiv: $(FLOW_DIR)/6_detail_place.odb
	$(EQUIVALENCE) $(BUILD)/equiv $(SYNTH_DIR)/trq.v $(FLOW_DIR)/6_equiv.v $(SYNTH_DIR)/stages $(WIDTH) $(RTL)

# constraints and taps on the placed DEF
early: $(FLOW_DIR)/6_detail_place.odb
	$(SIGNOFF) run signoff/trq.toml --early $(FLOW_DIR)/6_detail_place.def

# floorplan and scan targets
check: $(FLOW_DIR)/6_detail_place.odb
	CHECK_DB=$(abspath $(FLOW_DIR)/6_detail_place.odb) $(LAYOUT) scripts/check_layout.tcl

# Each case spoils the placed design in one way, and the check must fail on it.
check-cases: $(FLOW_DIR)/6_detail_place.odb
	@for case in $(CASES); do \
	  if CHECK_DB=$(abspath $(FLOW_DIR)/6_detail_place.odb) CHECK_CASE=$(abspath $$case) $(LAYOUT) scripts/check_layout.tcl > $(FLOW_DIR)/check_case.log 2>&1; then \
	    echo "$$case: the check passed a spoiled design"; exit 1; \
	  elif grep '^FAIL' $(FLOW_DIR)/check_case.log; then \
	    echo "$$case: failed as it must"; \
	  else \
	    tail -3 $(FLOW_DIR)/check_case.log; echo "$$case: the check could not run"; exit 1; \
	  fi; \
	done

# per-tap copies of the inverse transform's odd operand choice, in the synthesized and the final netlist
COPY_PATTERN := u_inv.source_s0*
copy-fanout: $(SYNTH_DIR)/trq.v $(FLOW_DIR)/11_final.odb
	COPY_NETLIST=$(abspath $(SYNTH_DIR)/trq.v) COPY_PATTERN='$(COPY_PATTERN)' $(LAYOUT) scripts/copy_fanout.tcl
	COPY_DB=$(abspath $(FLOW_DIR)/11_final.odb) COPY_PATTERN='$(COPY_PATTERN)' $(LAYOUT) scripts/copy_fanout.tcl
	@if COPY_NETLIST=$(abspath $(SYNTH_DIR)/trq.v) COPY_PATTERN='$(COPY_PATTERN)' CHECK_CASE=$(abspath tests/cases/copies/shared_copy.tcl) \
	    $(LAYOUT) scripts/copy_fanout.tcl > $(FLOW_DIR)/copy_case.log 2>&1; then \
	  echo "tests/cases/copies/shared_copy.tcl: the count passed a shared copy"; exit 1; \
	elif grep '^FAIL' $(FLOW_DIR)/copy_case.log; then \
	  echo "tests/cases/copies/shared_copy.tcl: failed as it must"; \
	else \
	  tail -3 $(FLOW_DIR)/copy_case.log; echo "tests/cases/copies/shared_copy.tcl: the count could not run"; exit 1; \
	fi

# insertion delay and skew of both clocks at SS and FF, one corner a session
CLOCK_DB ?= $(FLOW_DIR)/11_final.odb
CLOCK_SPEF ?= $(FLOW_DIR)/11_final.spef
CLOCK_CASE := tests/cases/clock/sram_clock_cut.tcl

clock-report: $(CLOCK_DB)
	@for corner in SS FF; do \
	  CHECK_DB=$(abspath $(CLOCK_DB)) CHECK_SPEF=$(abspath $(CLOCK_SPEF)) CLOCK_CORNER=$$corner \
	    $(LAYOUT) scripts/clock_tree_report.tcl > $(FLOW_DIR)/clock_tree_$$corner.rpt 2>&1 \
	    || { grep '^FAIL' $(FLOW_DIR)/clock_tree_$$corner.rpt || tail -3 $(FLOW_DIR)/clock_tree_$$corner.rpt; exit 1; }; \
	  sed -n '/^corner /,$$p' $(FLOW_DIR)/clock_tree_$$corner.rpt; \
	done

# The case cuts one SRAM clock pin from the tree, and the report must fail on it.
clock-case: $(CLOCK_DB)
	@if CHECK_DB=$(abspath $(CLOCK_DB)) CHECK_SPEF=$(abspath $(CLOCK_SPEF)) CLOCK_CORNER=SS CHECK_CASE=$(abspath $(CLOCK_CASE)) \
	    $(LAYOUT) scripts/clock_tree_report.tcl > $(FLOW_DIR)/clock_case.log 2>&1; then \
	  echo "$(CLOCK_CASE): the clock report passed a spoiled design"; exit 1; \
	elif grep -E '^FAIL .*(no propagated clock arrival|no clk arrival)' $(FLOW_DIR)/clock_case.log; then \
	  echo "$(CLOCK_CASE): failed as it must"; \
	else \
	  tail -3 $(FLOW_DIR)/clock_case.log; echo "$(CLOCK_CASE): the clock report could not run"; exit 1; \
	fi

# macro origins, orientations, pin sides, facing logic and M9 straps
macro-table: $(CLOCK_DB)
	CHECK_DB=$(abspath $(CLOCK_DB)) $(LAYOUT) scripts/macro_table.tcl > $(FLOW_DIR)/macro_table.rpt 2>&1 || (tail -3 $(FLOW_DIR)/macro_table.rpt; exit 1)
	sed -n '/^die /,$$p' $(FLOW_DIR)/macro_table.rpt

picture: runs/placement.png runs/layout.png runs/floorplan.png
PICTURE_RUN ?= grade-6

# standard cells coloured by unit, macros, keep-out and pin groups, without wires
runs/floorplan.png: $(FLOW_DIR)/11_final.odb scripts/floorplan_picture.py
	$(PYTHON_EXE) scripts/floorplan_picture.py --run $(PICTURE_RUN) $(FLOW_DIR)/11_final.def $@
runs/placement.png: $(FLOW_DIR)/6_detail_place.odb scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=$(abspath $@) PICTURE_DEF=$(abspath $(FLOW_DIR)/6_detail_place.def) PICTURE_WIRES=0 openroad -no_init -exit scripts/picture.tcl
runs/layout.png: $(FLOW_DIR)/11_final.odb scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=$(abspath $@) PICTURE_DEF=$(abspath $(FLOW_DIR)/11_final.def) PICTURE_WIRES=1 openroad -no_init -exit scripts/picture.tcl

# flow pieces of the continuous run
FLOW_PIECES := synth detail equiv early check check-cases dft rounding-cases gating gating-cases unit-xform unit-xform-cases unit-stream unit-stream-cases unit-loop handoff-cases reset-ready reset-header reset-cases

# Every piece runs even when an earlier one fails, and the run fails if any did. The sign-off
# piece needs only the sources, so it runs beside the flow and its log is printed at the end.
# the continuous run: testbench and mutants through sign-off, and the flow through placement
test:
	@mkdir -p $(BUILD); \
	$(MAKE) --no-print-directory function > $(BUILD)/function.log 2>&1 & function_job=$$!; \
	failed=""; passed=0; count=0; \
	for target in $(FLOW_PIECES); do \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); else failed="$$failed $$target"; count=$$((count + 1)); fi; \
	done; \
	if wait $$function_job; then passed=$$((passed + 1)); else failed="$$failed function"; count=$$((count + 1)); fi; \
	cat $(BUILD)/function.log; \
	echo "$$passed passed, $$count failed"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# transform unit tests, which also hold each block's transpose placement to the specification's windows
unit-xform:
	tests/unit/xform/run.sh trq_fwd_xform
	tests/unit/xform/run.sh trq_inv_xform

# Each case moves a transpose window in a copy of the RTL, and the inverse test must report the placement.
XFORM_CASES := $(wildcard tests/cases/xform/*.patch)

unit-xform-cases: $(XFORM_CASES)
	@test -n "$(XFORM_CASES)" || { echo "no transform cases found"; exit 1; }
	@for case in $(XFORM_CASES); do \
	  dir=$(BUILD)/xform_cases/$$(basename $$case .patch); \
	  rm -rf $$dir && mkdir -p $$dir/tests/unit $$dir/tb && cp -r rtl $$dir/ && cp -r tests/unit/xform $$dir/tests/unit/ && cp -r tb/models $$dir/tb/; \
	  (cd $$dir && patch -s -p1 < $(CURDIR)/$$case) || exit 1; \
	  if $$dir/tests/unit/xform/run.sh trq_inv_xform > $$dir/run.log 2>&1; then \
	    echo "$$case: the placement check passed a moved window"; exit 1; \
	  elif grep -m 1 '^ERROR: transpose block' $$dir/build/xform/trq_inv_xform/run.log; then \
	    echo "$$case: failed as it must"; \
	  else \
	    tail -5 $$dir/run.log; echo "$$case: the transform test could not run"; exit 1; \
	  fi; \
	done

# stream unit tests, the unpack one holding every descriptor field to the record layout
# run.sh finds each RTL module by name in rtl/, so only the cell and macro models are listed
STREAM_MODELS := tb/models/ICGx1_ASAP7_75t_L.sv tb/models/INVx1_ASAP7_75t_L.sv tb/models/AO22x1_ASAP7_75t_L.sv \
  tb/models/fakeram_256x64.sv tests/unit/stream/DFFASRHQNx1_ASAP7_75t_L.sv

unit-stream:
	tests/unit/stream/run.sh trq_in_fifo $(STREAM_MODELS)
	tests/unit/stream/run.sh trq_unpack $(STREAM_MODELS)
	tests/unit/stream/run.sh trq_pack $(STREAM_MODELS)
	tests/unit/stream/run.sh trq_requant $(STREAM_MODELS)

# Each case spoils the low_rounding bit of the configuration in a copy of the RTL, and the unpack test must name that field alone.
STREAM_CASES := $(wildcard tests/cases/stream/*.patch)

unit-stream-cases: $(STREAM_CASES)
	@test -n "$(STREAM_CASES)" || { echo "no stream cases found"; exit 1; }
	@for case in $(STREAM_CASES); do \
	  dir=$(BUILD)/stream_cases/$$(basename $$case .patch); \
	  rm -rf $$dir && mkdir -p $$dir/tests/unit && cp -r rtl $$dir/ && cp -r tests/unit/stream $$dir/tests/unit/; \
	  (cd $$dir && patch -s -p1 < $(CURDIR)/$$case) || exit 1; \
	  if $$dir/tests/unit/stream/run.sh trq_unpack $(STREAM_MODELS) > $$dir/run.log 2>&1; then \
	    echo "$$case: the unpack test passed a wrong low_rounding"; exit 1; \
	  elif grep -m 1 '^ERROR dispatch [0-9]* differs in low_rounding:' $$dir/build/stream/trq_unpack/run.log; then \
	    echo "$$case: failed as it must"; \
	  else \
	    tail -5 $$dir/run.log; echo "$$case: the unpack test did not name low_rounding"; exit 1; \
	  fi; \
	done

# loop unit tests: the predictor alone, then control, neighbour store, predictor and reconstruction together
unit-loop:
	$(MAKE) -C tests/unit/loop pred loop-seeds

# cores for the sign-off piece, beside the flow's THREADS
FUNCTION_JOBS ?= 6

# Goals are judged by the whole run only, since the outline goal needs a layout. The bench still
# prints its figures here.
function:
	$(SIGNOFF) run signoff/trq.toml -j $(FUNCTION_JOBS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/function

ci:
	@failed=""; \
	for target in $(FLOW_PIECES); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# the whole sign-off: every stage through GDS, the sign-off command, then the project's own checks on the final layout
signoff: $(FLOW_DIR)/11_final.gds $(VIEW_LIBS) $(VIEW_SDCS) $(ABSTRACT_LEF)
	@failed=""; \
	$(SIGNOFF) run signoff/trq.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || failed="$$failed sign-off"; \
	for target in rules vt-mix utilization rules-cases abstract-check abstract-cases dropin dropin-cases model-check clock-report clock-case copy-fanout gating-netlist handoff handoff-cases mtbf-fit mtbf reset-ready reset-header; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	$(MAKE) --no-print-directory dft DFT_NETLIST=$(FLOW_DIR)/11_final.v DFT_DIR=$(BUILD)/dft_final || failed="$$failed dft"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# what the chip top receives, with a manifest of checksums, the commit and the run
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_RUN ?= make handoff in a working checkout
handoff: $(VIEW_LIBS) $(VIEW_SDCS) $(ABSTRACT_LEF)
	HANDOFF_RUN='$(HANDOFF_RUN)' scripts/handoff.sh $(VIEW_DIR) $(HANDOFF_DIR)

# Each case spoils an SDC view in one way, and the view check must fail on it.
HANDOFF_CASES := $(wildcard tests/cases/handoff/*.sdc)

handoff-cases:
	@test -n "$(HANDOFF_CASES)" || { echo "no hand-off cases found"; exit 1; }
	@for case in $(HANDOFF_CASES); do \
	  if log=$$(scripts/check_sdc_view.sh $$case 2>&1); then \
	    echo "$$case: the view check passed a spoiled view"; exit 1; \
	  elif echo "$$log" | grep '^FAIL'; then \
	    echo "$$case: failed as it must"; \
	  else \
	    echo "$$log" | tail -3; echo "$$case: the view check could not run"; exit 1; \
	  fi; \
	done

# The text views are committed under views/, and sign-off holds them equal to the built ones.
update-views: $(VIEW_LIBS) $(VIEW_SDCS) $(ABSTRACT_LEF)
	cp $(VIEW_LIBS) $(ABSTRACT_LEF) $(VIEW_DIR)/trq_func.sdc $(VIEW_DIR)/trq_shift.sdc views/

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(STAMPS) $(BUILD)/equiv $(ROUNDING_DIR) $(GATING_DIR)

