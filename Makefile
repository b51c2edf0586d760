# BOULDER-RDEC
SHELL := /bin/bash
.DEFAULT_GOAL := ci
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/rdec.toml

-include tb/bench.mk
-include flow/flow.mk
-include scripts/checks.mk
-include flow/views.mk

.PHONY: ci model-test cases function early signoff own-cases

# MODEL AND VECTORS
model-test:
	$(PYTHON) -m pytest -q model/tests

cases:
	$(PYTHON) -m model.gen_cases

# BROKEN INPUTS OF THE OWN SCRIPTS THAT NEED NO DATABASE
own-cases: final-hold-buffers-cases scan-order-cases

# SIGN-OFF GROUPS RUN BY CI
SIGNOFF_JOBS ?= 6

function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff-function

# WHOLE SIGN-OFF
# The flow to the stream from a clean checkout, then the sign-off run and the own checks.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory final || status=1; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	exit $$status

early: $(PLACE_ODB)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACE_ODB) --out build/signoff-early

# CI: every step runs, and the last line counts them. The sign-off function group runs beside
# the flow, which it does not read, and its log is printed when all is done.
# The threads are pinned. The flow keeps the full build's 8, and the function group gets 4 jobs
# since it overlaps synthesis, which uses one core. The flow leaves out the drop analysis, whose
# figures CI does not read.
# The checks of the placed database run side by side. Each gets -o on the database, since their
# stamp rules would otherwise race on the same files and could start the flow again.
CI_THREADS := 8
CI_FUNCTION_JOBS := 4
CI_CHECKS := check-place check-floorplan early

ci:
	@mkdir -p build/ci
	@rm -f build/ci/*.status
	@echo "ci: $$(nproc) processors, the flow on $(CI_THREADS) threads and the function group on $(CI_FUNCTION_JOBS) jobs"
	@passed=0; failed=0; \
	( $(MAKE) --no-print-directory function SIGNOFF_JOBS=$(CI_FUNCTION_JOBS) > build/ci/function.log 2>&1; \
	  echo $$? > build/ci/function.status; echo "function ended $$(date -u +%T)" >> build/ci/function.log ) & \
	for step in model-test own-cases place; do \
	  echo "=== $$step (start $$(date -u +%T))"; \
	  if $(MAKE) --no-print-directory $$step NUM_CORES=$(CI_THREADS) OPENROAD_PROGRAM=$(CURDIR)/.ci/openroad_without_drop; \
	  then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	for file in $(SYNTH_ODB) $(PDN_ODB) $(FLOW_BUILD)/scan_chains.txt $(FLOW_BUILD)/place_timing.txt $(PLACE_ODB); do \
	  echo "ci: $$(basename $$file) written $$(date -u -r $$file +%T 2>/dev/null || echo never)"; \
	done; \
	echo "=== $(CI_CHECKS) (start $$(date -u +%T))"; \
	for step in $(CI_CHECKS); do \
	  if [ -f $(PLACE_ODB) ]; then \
	    ( $(MAKE) --no-print-directory $$step NUM_CORES=$(CI_THREADS) -o $(PLACE_ODB) > build/ci/$$step.log 2>&1; \
	      echo $$? > build/ci/$$step.status; echo "$$step ended $$(date -u +%T)" >> build/ci/$$step.log ) & \
	  else echo "no placed database, so $$step did not run" > build/ci/$$step.log; fi; \
	done; \
	wait; \
	for step in $(CI_CHECKS) function; do \
	  echo "=== $$step"; cat build/ci/$$step.log; \
	  if [ "$$(cat build/ci/$$step.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# PLACEMENT GATE
# The placed database must have no unconstrained endpoint, no constraint that matches nothing,
# no illegal macro and no unconnected supply pin, in each mode.
CHECK_PLACE_ODB ?= build/flow/4_place.odb
CHECK_PLACE_ENV = RDEC_ROOT=$(CURDIR) PLATFORM_DIR=$(CURDIR)/build/platform/asap7
CHECK_PLACE_TCL = openroad -no_init -no_splash -exit -threads 4 scripts/place_gate/check_place.tcl

.PHONY: check-place check-place-cases

check-place:
	@test -f $(CHECK_PLACE_ODB) || { echo "check_place: FAIL, no database $(CHECK_PLACE_ODB)"; exit 1; }
	@mkdir -p build/place_gate
	@for mode in func shift; do \
	  unconstrained=$$([ $$mode = func ] && echo 1 || echo 0); \
	  $(CHECK_PLACE_ENV) CHECK_ODB=$(CHECK_PLACE_ODB) CHECK_SDC=constraints/rdec_$$mode.sdc CHECK_LOG=build/place_gate/$$mode.log \
	    CHECK_UNCONSTRAINED=$$unconstrained \
	    timeout 1200 $(CHECK_PLACE_TCL) > build/place_gate/$$mode.log 2>&1; \
	  status=$$?; \
	  grep '^check_place' build/place_gate/$$mode.log | sed "s/^/$$mode: /"; \
	  if [ $$status -ne 0 ] || ! grep -qx 'check_place: PASS' build/place_gate/$$mode.log; then exit 1; fi; \
	done

# Each bad input must fail for its own reason.
check-place-cases:
	@test -f $(CHECK_PLACE_ODB) || { echo "check_place: FAIL, no database $(CHECK_PLACE_ODB)"; exit 1; }
	@mkdir -p build/place_gate/cases
	@sed -f tests/cases/place_gate/faults.sed constraints/rdec_func.sdc > build/place_gate/cases/faults.sdc
	@$(CHECK_PLACE_ENV) CHECK_ODB=$(CHECK_PLACE_ODB) FAULT_ODB=build/place_gate/cases/faults.odb \
	  timeout 1200 openroad -no_init -no_splash -exit -threads 4 tests/cases/place_gate/faults.tcl > build/place_gate/cases/write.log 2>&1
	@$(CHECK_PLACE_ENV) CHECK_ODB=build/place_gate/cases/faults.odb CHECK_SDC=build/place_gate/cases/faults.sdc \
	  CHECK_LOG=build/place_gate/cases/check.log CHECK_UNCONSTRAINED=1 timeout 1200 $(CHECK_PLACE_TCL) > build/place_gate/cases/check.log 2>&1; \
	  status=$$?; \
	  for reason in 'constraint matches nothing' 'unconstrained endpoints' 'has orientation R180' 'is unconnected'; do \
	    if grep -q "$$reason" build/place_gate/cases/check.log; then echo "check_place case: caught '$$reason'"; \
	    else echo "check_place case: MISSED '$$reason'"; exit 1; fi; \
	  done; \
	  test $$status -ne 0
