# BOULDER-RDEC
SHELL := /bin/bash
.DEFAULT_GOAL := ci
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/rdec.toml

-include tb/bench.mk
-include flow/flow.mk
-include scripts/checks.mk

.PHONY: ci model-test cases function early signoff

# MODEL AND VECTORS
model-test:
	$(PYTHON) -m pytest -q model/tests

cases:
	$(PYTHON) -m model.gen_cases

# SIGN-OFF GROUPS RUN BY CI
function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff-function

early: $(PLACE_ODB)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACE_ODB) --out build/signoff-early

# CI: every step runs, and the last line counts them
ci:
	@passed=0; failed=0; \
	for step in model-test function place check-floorplan early; do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
