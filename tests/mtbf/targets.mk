# synchronizer MTBF: the first-stage flops characterized in the circuit simulator at SS and TT,
# then the resolution time of every synchronizer bit on the routed layout at SS
MTBF_DIR := $(BUILD)/mtbf
# the kit's cell netlists and transistor models
PDK_ROOT ?= /opt/pdk
export PDK_ROOT
MTBF_CELLS := SDFHx1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L
MTBF_JOBS ?= 4
MTBF_DB ?= $(FLOW_DIR)/11_final.odb
MTBF_SPEF ?= $(FLOW_DIR)/11_final.spef
MTBF_CASE := tests/cases/mtbf/sweep_past_metastable.txt

.PHONY: mtbf-fit mtbf

# A fits.json is written only when every cell of the corner fits.
$(MTBF_DIR)/%/fits.json: scripts/mtbf/characterize.py scripts/mtbf/fit.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/mtbf/characterize.py --corner $* --out $(@D) --jobs $(MTBF_JOBS) $(MTBF_CELLS) > $(@D)/fit.log 2>&1 \
	  || { grep '^FAIL' $(@D)/fit.log || tail -5 $(@D)/fit.log; exit 1; }

# The case starts the sweep past the metastable point, and the fit must fail on it.
mtbf-fit: $(MTBF_DIR)/SS/fits.json $(MTBF_DIR)/TT/fits.json
	@cat $(MTBF_DIR)/SS/fit.log $(MTBF_DIR)/TT/fit.log
	@if $(PYTHON_EXE) scripts/mtbf/characterize.py --corner SS --out $(MTBF_DIR)/case --jobs $(MTBF_JOBS) --case $(MTBF_CASE) \
	    SDFHx1_ASAP7_75t_L > $(MTBF_DIR)/case.log 2>&1; then \
	  echo "$(MTBF_CASE): the fit passed a sweep that misses the metastable point"; exit 1; \
	elif grep -E '^FAIL .*(log-linear region|does not grow toward)' $(MTBF_DIR)/case.log; then \
	  echo "$(MTBF_CASE): the fit failed as it must"; \
	else \
	  tail -3 $(MTBF_DIR)/case.log; echo "$(MTBF_CASE): the characterization could not run"; exit 1; \
	fi

mtbf: $(MTBF_DIR)/SS/fits.json $(MTBF_DB)
	CHECK_DB=$(abspath $(MTBF_DB)) CHECK_SPEF=$(abspath $(MTBF_SPEF)) MTBF_TABLE=$(abspath $(MTBF_DIR)/resolution.tsv) \
	  $(LAYOUT) scripts/mtbf/resolution.tcl > $(MTBF_DIR)/resolution.log 2>&1 \
	  || { grep '^FAIL' $(MTBF_DIR)/resolution.log || tail -3 $(MTBF_DIR)/resolution.log; exit 1; }
	@sed -n '/^corner /,$$p' $(MTBF_DIR)/resolution.log
	$(PYTHON_EXE) scripts/mtbf/mtbf.py --fits $(MTBF_DIR)/SS/fits.json --resolution $(MTBF_DIR)/resolution.tsv
