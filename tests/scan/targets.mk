DFT_NETLIST ?= $(FLOW_DIR)/6_detail_place.v
STITCH_REPORT ?= $(FLOW_DIR)/5_scan_stitch.log
DFT_DIR := $(BUILD)/dft
SCAN_RUN ?= $(DFT_DIR)/scan
RESET_RUN ?= $(DFT_DIR)/reset
RESET_ARGS ?=
NETLIST_SIM ?= tools/netlist_sim.sh
CELL_MODELS := $(DFT_DIR)/cells/asap7_L.v $(DFT_DIR)/cells/asap7_SL.v
SIM_MODELS := $(CELL_MODELS) tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv
SCAN_CASES := $(wildcard tests/cases/scan_*.sed)
RESET_CASES := $(wildcard tests/cases/reset_*.args)

.PHONY: dft scan-shift reset-sim dft-cases

dft: scan-shift reset-sim dft-cases

$(FLOW_DIR)/6_detail_place.v: $(FLOW_DIR)/6_detail_place.odb ;

# cell models under the netlist's Vt names
# The kit's models carry RVT names only, so each flavor gets a renamed copy, less the clock gate that tb/models replaces.
$(DFT_DIR)/cells/asap7_%.v: $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v
	@mkdir -p $(@D)
	cat $^ | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
	  | awk '$$1 == "module" && $$2 ~ /^ICGx1_ASAP7_75t_L[ (;]*$$/ { skip = 1 } !skip { print } skip && $$1 == "endmodule" { skip = 0 }' > $@

# A run passes only when the simulator exits 0 and the testbench printed its PASS line.
define sim_result
	grep -E '^(FAIL|PASS|ERROR)' $(1)/sim.log || tail -5 $(1)/sim.log; \
	test $$status -eq 0 && grep -q '^PASS' $(1)/sim.log
endef

# scan shift through every chain
scan-shift: $(DFT_NETLIST) $(CELL_MODELS) tests/scan/chains.py tests/scan/scan_shift_tb.sv
	@rm -rf $(SCAN_RUN) && mkdir -p $(SCAN_RUN)
	python3 tests/scan/chains.py $(DFT_NETLIST) $(SCAN_RUN)/chains.svh $(if $(STITCH_REPORT),--report $(STITCH_REPORT)) > $(SCAN_RUN)/chains.txt || (cat $(SCAN_RUN)/chains.txt; exit 1)
	@cat $(SCAN_RUN)/chains.txt
	@printf '%s\n' $(abspath $(SIM_MODELS) $(DFT_NETLIST) tests/scan/scan_shift_tb.sv) > $(SCAN_RUN)/files.f
	@$(NETLIST_SIM) $(SCAN_RUN) scan_shift_tb $(abspath $(SCAN_RUN)/files.f) > $(SCAN_RUN)/sim.log 2>&1; status=$$?; \
	$(call sim_result,$(SCAN_RUN))

# reset from an unknown state
reset-sim: $(DFT_NETLIST) $(CELL_MODELS) tests/reset/fanin.py tests/reset/reset_tb.sv
	@rm -rf $(RESET_RUN) && mkdir -p $(RESET_RUN)
	python3 tests/reset/fanin.py $(DFT_NETLIST) $(RESET_RUN)/control_flops.svh
	@printf '%s\n' $(abspath $(SIM_MODELS) $(DFT_NETLIST) tests/reset/reset_tb.sv) > $(RESET_RUN)/files.f
	@$(NETLIST_SIM) $(RESET_RUN) reset_tb $(abspath $(RESET_RUN)/files.f) $(RESET_ARGS) > $(RESET_RUN)/sim.log 2>&1; status=$$?; \
	$(call sim_result,$(RESET_RUN))

# Each case spoils the netlist or the reset sequence, and the simulation must report the fault.
dft-cases: $(DFT_NETLIST) $(CELL_MODELS)
	@for case in $(SCAN_CASES); do \
	  run=$(DFT_DIR)/cases/$$(basename $$case .sed); \
	  mkdir -p $$run; \
	  sed -f $$case $(DFT_NETLIST) > $$run/netlist.v; \
	  if cmp -s $$run/netlist.v $(DFT_NETLIST); then echo "$$case: changed nothing in the netlist"; exit 1; fi; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan-shift DFT_NETLIST=$$run/netlist.v SCAN_RUN=$$run/scan > $$run/make.log 2>&1; then \
	    echo "$$case: the scan shift passed a spoiled netlist"; exit 1; \
	  elif grep -m 3 '^FAIL' $$run/scan/sim.log; then \
	    echo "$$case: failed as it must"; \
	  else \
	    tail -5 $$run/make.log; echo "$$case: the scan shift could not run"; exit 1; \
	  fi; \
	done
	@for case in $(RESET_CASES); do \
	  run=$(DFT_DIR)/cases/$$(basename $$case .args); \
	  mkdir -p $$run; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory reset-sim RESET_RUN=$$run/reset RESET_ARGS="$$(cat $$case)" > $$run/make.log 2>&1; then \
	    echo "$$case: the reset simulation passed a spoiled run"; exit 1; \
	  elif grep -m 3 '^FAIL' $$run/reset/sim.log; then \
	    echo "$$case: failed as it must"; \
	  else \
	    tail -5 $$run/make.log; echo "$$case: the reset simulation could not run"; exit 1; \
	  fi; \
	done
