# loop unit tests: make -C tests/unit/loop [pred|loop|loop-seeds] SEED=n

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/loop
SEED ?= 1
SEEDS ?= 1 2
VERILATOR ?= verilator
# a run that hangs fails instead of holding up the caller
RUN_LIMIT := timeout 600
VFLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique

MODELS := $(ROOT)/tb/models/ICGx1_ASAP7_75t_L.sv $(ROOT)/tb/models/fakeram_256x64.sv \
          $(ROOT)/tb/models/fakeram_256x128.sv
WRAPPERS := $(ROOT)/rtl/trq_clock_gate.sv $(ROOT)/rtl/trq_sram_256x64.sv $(ROOT)/rtl/trq_sram_256x128.sv
LOOP_RTL := $(ROOT)/rtl/trq_ctrl.sv $(ROOT)/rtl/trq_nbr.sv $(ROOT)/rtl/trq_pred.sv $(ROOT)/rtl/trq_recon.sv

.PHONY: all pred loop loop-seeds lint

all: pred loop

$(BUILD)/pred/tb_pred: $(ROOT)/rtl/trq_pred.sv tb_pred.sv loop_ref_pkg.sv
	mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module tb_pred -Mdir $(BUILD)/pred -o tb_pred \
	  $(ROOT)/rtl/trq_pkg.sv loop_ref_pkg.sv $(MODELS) $(WRAPPERS) $(ROOT)/rtl/trq_pred.sv \
	  tb_pred.sv

pred: $(BUILD)/pred/tb_pred
	$(RUN_LIMIT) $< +seed=$(SEED) | tee $(BUILD)/pred.log
	grep -q '^PASS' $(BUILD)/pred.log

$(BUILD)/loop/tb_loop: $(LOOP_RTL) tb_loop.sv loop_ref_pkg.sv
	mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module tb_loop -Mdir $(BUILD)/loop -o tb_loop \
	  $(ROOT)/rtl/trq_pkg.sv loop_ref_pkg.sv $(MODELS) $(WRAPPERS) $(LOOP_RTL) tb_loop.sv

loop: $(BUILD)/loop/tb_loop
	$(RUN_LIMIT) $< +seed=$(SEED) | tee $(BUILD)/loop.log
	grep -q '^PASS' $(BUILD)/loop.log

# every seed runs, and the target fails if any of them does
loop-seeds: $(BUILD)/loop/tb_loop
	status=0; for seed in $(SEEDS); do \
	  $(RUN_LIMIT) $< +seed=$$seed > $(BUILD)/loop_$$seed.log; \
	  grep -E '^(ERROR|scenario|rate|loop|PASS|FAIL)' $(BUILD)/loop_$$seed.log | sed "s/^/seed $$seed: /"; \
	  grep -q '^PASS' $(BUILD)/loop_$$seed.log || status=1; \
	done; exit $$status

lint:
	$(VERILATOR) --lint-only -Wall --top-module trq_pred $(ROOT)/rtl/trq_pkg.sv $(MODELS) $(WRAPPERS) \
	  $(ROOT)/rtl/trq_pred.sv
