ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(ROOT)/build/model
SOURCES = $(ROOT)/model/trq_model_pkg.sv $(ROOT)/tests/model/trq_model_test.sv

.PHONY: test
test: $(BUILD)/Vtrq_model_test
	time $(BUILD)/Vtrq_model_test

$(BUILD)/Vtrq_model_test: $(SOURCES)
	verilator --binary --timing -O3 -j 4 --top-module trq_model_test \
		--Mdir $(BUILD)/verilator -o ../Vtrq_model_test $(SOURCES)
