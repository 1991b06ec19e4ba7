# drop-in frame: the abstract must keep the outline, pins, keep-out and reserved tracks of release 1.1
DROPIN_USED := views/trq_release_1_1.lef
DROPIN_CASES := $(wildcard tests/cases/dropin/*.sed)
DROPIN_DIR := $(BUILD)/dropin

.PHONY: dropin dropin-cases

dropin: $(ABSTRACT_LEF) $(DROPIN_USED) scripts/compare_abstract.py
	python3 scripts/compare_abstract.py $(DROPIN_USED) $(ABSTRACT_LEF)

# Each case moves something in a copy of the new abstract, and the comparison must fail on it.
dropin-cases: $(ABSTRACT_LEF) $(DROPIN_USED) scripts/compare_abstract.py
	@mkdir -p $(DROPIN_DIR)
	@test -n "$(DROPIN_CASES)" || { echo "no drop-in cases found"; exit 1; }
	@for case in $(DROPIN_CASES); do \
	  copy=$(DROPIN_DIR)/$$(basename $$case .sed).lef; \
	  sed -f $$case $(ABSTRACT_LEF) > $$copy; \
	  if cmp -s $$copy $(ABSTRACT_LEF); then echo "$$case: changed nothing in the abstract"; exit 1; fi; \
	  if python3 scripts/compare_abstract.py $(DROPIN_USED) $$copy > $(DROPIN_DIR)/case.log 2>&1; then \
	    echo "$$case: the comparison passed a moved frame"; exit 1; \
	  elif grep -m 2 '^FAIL pin' $(DROPIN_DIR)/case.log; then \
	    echo "$$case: failed as it must"; \
	  else \
	    tail -3 $(DROPIN_DIR)/case.log; echo "$$case: the comparison could not run"; exit 1; \
	  fi; \
	done
