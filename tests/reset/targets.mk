# full-design reset tests, run on the RTL with clk at 0.833 ns and in_clk at 1.25 ns
RESET_TEST_DIR := $(BUILD)/reset
RESET_PATCHES := $(wildcard tests/cases/reset/*.patch)

.PHONY: reset-ready reset-header reset-cases

# no beat taken while either reset is asserted, and in_ready up within 10 ns of release
reset-ready:
	tests/reset/ready.sh

# in_rst_n swept over the core period after a lone TU header
reset-header:
	tests/reset/header_cut.sh

# Each case patches a copy of the RTL and names the script to run and the line that it must print.
# The copies are built side by side, and the target fails when a case passes, fails without that
# line, or cannot be built and run.
reset-cases: $(RESET_PATCHES)
	@failed=""; started=""; \
	test -n "$(RESET_PATCHES)" || { echo "no reset cases found"; exit 1; }; \
	for case in $(RESET_PATCHES); do \
	  name=$$(basename $$case .patch); dir=$(RESET_TEST_DIR)/cases/$$name; \
	  script=$$(sed -n 's/^run: //p' $$case); expect=$$(sed -n 's/^expect: //p' $$case); \
	  if [ -z "$$script" ] || [ -z "$$expect" ]; then echo "$$case: no run or expect line"; failed="$$failed $$name"; continue; fi; \
	  rm -rf $$dir && mkdir -p $$dir/tests/unit/stream $$dir/tb && cp -r rtl model $$dir/ && cp -r tests/reset $$dir/tests/ && \
	    cp -r tb/models $$dir/tb/ && cp tests/unit/stream/DFFASRHQNx1_ASAP7_75t_L.sv $$dir/tests/unit/stream/; \
	  (cd $$dir && patch -s -p1 < $(CURDIR)/$$case) || { echo "$$case: does not apply"; failed="$$failed $$name"; continue; }; \
	  { $$dir/tests/reset/$$script > $$dir/run.txt 2>&1; echo $$? > $$dir/status; } & \
	  started="$$started $$case"; \
	done; \
	wait; \
	for case in $$started; do \
	  name=$$(basename $$case .patch); dir=$(RESET_TEST_DIR)/cases/$$name; \
	  script=$$(sed -n 's/^run: //p' $$case); expect=$$(sed -n 's/^expect: //p' $$case); \
	  log=$$dir/build/reset/$$(basename $$script .sh)/run.log; \
	  if [ "$$(cat $$dir/status)" = 0 ]; then \
	    echo "$$case: $$script passed a spoiled design"; failed="$$failed $$name"; \
	  elif [ -f $$log ] && grep -m 1 -E "^$$expect" $$log; then \
	    echo "$$case: failed as it must"; \
	  else \
	    tail -5 $$dir/run.txt; echo "$$case: $$script did not print '$$expect'"; failed="$$failed $$name"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "reset cases failed:$$failed"; exit 1; fi
