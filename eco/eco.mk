# RETURN-POSITION ECO ON THE BASE LAYOUT
# The patches are applied to copies under build/eco/src, the patched RTL is synthesized there by
# the flow's own synthesis rule, and the ECO edits the base's routed database before fill.

# A sub-make that runs a base rule on the ECO's folders sets ECO_SUBMAKE, so that the rules below,
# whose targets are then the base rule's own, stay out of it.
ifeq ($(ECO_SUBMAKE),)

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_BUILD := $(ECO_ROOT)/build/eco
ECO_SOURCES := $(ECO_BUILD)/src
ECO_SYNTH_BUILD := $(ECO_BUILD)/synth
ECO_FLOW := $(ECO_BUILD)/flow
ECO_PLATFORM := $(ECO_BUILD)/platform/asap7
ECO_STAMPS := $(ECO_FLOW)/stamps
ECO_LOGS := $(ECO_FLOW)/logs
ECO_PATCHES := $(ECO_ROOT)/eco/rtl.patch $(ECO_ROOT)/eco/bench.patch
ECO_CONFIG := signoff/rdec_eco.toml
ECO_THREADS ?= 8

ECO_START_ODB := $(ECO_ROOT)/build/flow/5_eco.odb
ECO_SYNTH_NETLIST := $(ECO_SYNTH_BUILD)/rdec_synth.v
ECO_ROUTE_ODB := $(ECO_FLOW)/5_eco.odb
ECO_FINAL_ODB := $(ECO_FLOW)/6_final.odb
ECO_FINAL_GDS := $(ECO_FLOW)/6_final.gds

ECO_ENV := RDEC_ROOT=$(ECO_ROOT) FLOW_BUILD=$(ECO_FLOW) PLATFORM_DIR=$(ECO_ROOT)/build/platform/asap7 NUM_CORES=$(ECO_THREADS) \
  ECO_START=$(ECO_START_ODB) ECO_SYNTH=$(ECO_SYNTH_NETLIST) ECO_BASE_BUILD=$(ECO_ROOT)/build/flow
ECO_OPENROAD := openroad -no_init -no_splash -exit -threads $(ECO_THREADS)

.PHONY: eco-sources eco-synth eco-route eco-final eco-gds eco-bench eco-bench-erratum eco-function eco-signoff

# PATCHED COPIES
# design.json of the copy names the patched RTL and bench; every other path stays at the root.
ECO_SOURCE_INPUTS = $(sort $(wildcard $(ECO_ROOT)/rtl/*.sv) $(wildcard $(ECO_ROOT)/tb/*.sv) $(wildcard $(ECO_ROOT)/tb/*/*.sv)) \
  $(ECO_ROOT)/tb/bench.mk $(ECO_ROOT)/design.json $(ECO_PATCHES)

eco-sources: $(ECO_SOURCES)/design.json

$(ECO_BUILD)/stamps/sources.hash: flow-force
	$(call content_stamp,$(ECO_SOURCE_INPUTS),)

$(ECO_SOURCES)/design.json: $(ECO_BUILD)/stamps/sources.hash
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp -r $(ECO_ROOT)/rtl $(ECO_ROOT)/tb $(ECO_ROOT)/design.json $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(ECO_SOURCES) --no-backup-if-mismatch < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	ln -s $(ECO_ROOT)/tests $(ECO_SOURCES)/tests
	sed -i -e 's#"rtl/#"build/eco/src/rtl/#' -e 's#"tb/#"build/eco/src/tb/#' $@
	@if grep -q '"\(rtl\|tb\)/' $@; then echo "eco: design.json of the copy still names the root's sources"; exit 1; fi

# PATCHED SYNTHESIS
# The same synthesis rule and settings, with a platform copy of its own so that the base flow's
# copy is never rewritten under a running stage.
eco-synth: eco-sources
	@$(MAKE) --no-print-directory synth ECO_SUBMAKE=1 FLOW_BUILD=$(ECO_SYNTH_BUILD) PLATFORM_COPY=$(ECO_PLATFORM) \
	  RDEC_RTL="$$(echo $(ECO_SOURCES)/rtl/*.sv)" NUM_CORES=$(ECO_THREADS)

# ECO STAGE
# The edit and placement, a hold session for each mode, the routing of the touched nets, and
# setup at SS on extracted wires of the start and of the result, for the touched nets' slack.
# The start database's rule is left out of the stamp's prerequisites, so that the ECO can be built
# beside the base's sign-off without a second make walking the base's stamps; eco-route builds
# the base first.
eco-route:
	@$(MAKE) --no-print-directory final
	@$(MAKE) --no-print-directory $(ECO_ROUTE_ODB)

ECO_SCRIPTS := $(addprefix $(ECO_ROOT)/eco/,return_common.tcl return_position.tcl return_hold.tcl return_route.tcl return_timing.tcl)

$(ECO_STAMPS)/eco.hash: flow-force eco-synth
	@test -f $(ECO_START_ODB) || { echo "eco: no start database $(ECO_START_ODB); make final first"; exit 1; }
	$(call content_stamp,$(ECO_START_ODB) $(ECO_SYNTH_NETLIST) $(ECO_ROOT)/build/flow/scan_order.txt $(ECO_SCRIPTS) \
	  $(addprefix $(ECO_ROOT)/flow/,setup.tcl mode_timing.tcl route_retry.tcl) $(ECO_ROOT)/constraints/rdec_func.sdc $(ECO_ROOT)/constraints/rdec_shift.sdc,)

define eco_session
	$(ECO_ENV) $(2) $(ECO_OPENROAD) $(ECO_ROOT)/eco/$(1).tcl > $(ECO_LOGS)/$(3).log 2>&1 \
	  || { tail -40 $(ECO_LOGS)/$(3).log; exit 1; }
endef

$(ECO_ROUTE_ODB): $(ECO_STAMPS)/eco.hash
	rm -f $@ $(ECO_FLOW)/5_eco_*.odb
	mkdir -p $(ECO_LOGS)
	$(call eco_session,return_position,,return_position)
	$(call eco_session,return_hold,ECO_MODE=func ECO_INPUT=$(ECO_FLOW)/5_eco_edit.odb ECO_OUTPUT=$(ECO_FLOW)/5_eco_func.odb,return_hold_func)
	$(call eco_session,return_hold,ECO_MODE=shift ECO_INPUT=$(ECO_FLOW)/5_eco_func.odb ECO_OUTPUT=$(ECO_FLOW)/5_eco_shift.odb,return_hold_shift)
	$(call eco_session,return_route,,return_route)
	$(call eco_session,return_timing,ECO_TIMING_ODB=$(ECO_START_ODB) ECO_TIMING_TAG=start,return_timing_start)
	$(call eco_session,return_timing,ECO_TIMING_ODB=$(ECO_FLOW)/5_eco.odb ECO_TIMING_TAG=eco,return_timing_eco)
	python3 $(ECO_ROOT)/eco/touched_nets.py $(ECO_FLOW)/eco_timing_start.txt $(ECO_FLOW)/eco_timing_eco.txt \
	  > $(ECO_FLOW)/eco_touched.txt || { cat $(ECO_FLOW)/eco_touched.txt; exit 1; }
	cat $(ECO_FLOW)/eco_touched.txt
	test -f $@

# FILL, NETLIST AND STREAM
# The base flow's fill stage and stream rule, run on the ECO's folder.
eco-final: $(ECO_FINAL_ODB)

$(ECO_STAMPS)/final.hash: flow-force $(ECO_ROUTE_ODB)
	$(call content_stamp,$(ECO_ROUTE_ODB) $(addprefix $(ECO_ROOT)/flow/,setup.tcl final.tcl),)

$(ECO_FINAL_ODB): $(ECO_STAMPS)/final.hash
	$(ECO_ENV) $(ECO_OPENROAD) $(ECO_ROOT)/flow/final.tcl > $(ECO_LOGS)/final.log 2>&1 \
	  || { tail -40 $(ECO_LOGS)/final.log; exit 1; }
	test -f $@

eco-gds: $(ECO_FINAL_GDS)

$(ECO_FINAL_GDS): $(ECO_FINAL_ODB) $(ECO_ROOT)/flow/stream_def.py
	rm -f $@
	mkdir -p $(ECO_FLOW)/orfs/logs/asap7/rdec/base $(ECO_FLOW)/orfs/reports/asap7/rdec/base
	$(MAKE) --no-print-directory gds ECO_SUBMAKE=1 FLOW_BUILD=$(ECO_FLOW) -o $(ECO_FINAL_ODB)
	test -f $@

# BENCH ON THE PATCHED COPIES
# The bench's own rules run inside the copy, where rtl/, tb/ and tests/ are the patched ones.
ECO_BENCH_DIR := $(ECO_BUILD)/bench
ECO_BENCH = $(MAKE) --no-print-directory -C $(ECO_SOURCES) -f tb/bench.mk bench

eco-bench: eco-sources
	@$(ECO_BENCH) BENCH_DIR=$(ECO_BENCH_DIR)/patched

# The gap runs must fail on release 1.1's RTL with the patched bench, on the returned position,
# and pass on the patched RTL.
ECO_ERRATUM_RUNS ?= test=sizes,first_word_gap=24 test=sizes,first_word_gap=24,return_stall=40 \
  test=core_reset,release_edges=4,first_word_gap=24,reset_case=quiet_start

eco-bench-erratum: eco-sources
	@$(ECO_BENCH) BENCH_DIR=$(ECO_BENCH_DIR)/release BENCH_RTL="$(sort $(wildcard $(ECO_ROOT)/rtl/*.sv))" \
	  BENCH_RUNS="$(ECO_ERRATUM_RUNS)" > $(ECO_BUILD)/erratum_release.log 2>&1; \
	  status=$$?; cat $(ECO_BUILD)/erratum_release.log; \
	  if [ $$status -eq 0 ]; then echo "eco-bench-erratum: FAIL, the gap runs pass on release 1.1's RTL"; exit 1; fi; \
	  errors=$$(cat $(ECO_BENCH_DIR)/release/*.log | grep -c 'ERROR'); \
	  position=$$(cat $(ECO_BENCH_DIR)/release/*.log | awk '/^[0-9.]+ ns return [0-9]+ of case .* bit position/ \
	    { if ($$9 == $$20 && $$11 == $$21 && $$14 != $$22 && $$16 == $$23 ",") count++ } END { print count + 0 }'); \
	  echo "eco-bench-erratum: release 1.1's RTL, $$errors errors, $$position returns wrong in the bit position alone"; \
	  if [ $$position -eq 0 ] || [ $$position -ne $$errors ]; then \
	    echo "eco-bench-erratum: FAIL, release 1.1's RTL failed otherwise than on the returned position"; exit 1; fi
	@$(ECO_BENCH) BENCH_DIR=$(ECO_BENCH_DIR)/patched BENCH_RUNS="$(ECO_ERRATUM_RUNS)"
	@echo "eco-bench-erratum: PASS, the gap runs fail on release 1.1's RTL and pass on the patched copy"

# SIGN-OFF GROUPS RUN BY CI ON THE ECO'S CONFIGURATION
eco-function: eco-sources
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff-eco-function

# WHOLE SIGN-OFF OF THE ECO
# The base's sign-off steps on the ECO's folder, with its own views, configuration and chain list.
ECO_VIEWS := VIEWS_DIR=$(ECO_BUILD)/views VIEWS_ODB=$(ECO_FINAL_ODB) VIEWS_GDS=$(ECO_FINAL_GDS)
ECO_SIGNOFF_STEPS := eco-gds eco-views eco-views-check eco-signoff-run eco-xcheck eco-scan-shift eco-check-slvt \
  eco-check-floorplan eco-keepout-wires eco-withdrawn-macro eco-hold-buffers eco-bench-erratum

.PHONY: eco-views eco-views-check eco-signoff-run eco-xcheck eco-scan-shift eco-check-slvt eco-check-floorplan \
  eco-keepout-wires eco-withdrawn-macro eco-hold-buffers

eco-views:
	@$(MAKE) --no-print-directory views $(ECO_VIEWS)

eco-views-check:
	@$(MAKE) --no-print-directory views-check $(ECO_VIEWS)

eco-signoff-run:
	@$(MAKE) --no-print-directory signoff-run $(ECO_VIEWS) SIGNOFF_CONFIG=$(ECO_CONFIG) SIGNOFF_OUT=build/signoff-eco

eco-xcheck: eco-sources
	@$(MAKE) --no-print-directory xcheck XCHECK_SOURCES="$(XCHECK_MACROS) $$(echo $(ECO_SOURCES)/rtl/*.sv)"

# The ECO's chain table among its views, traced from its final database; the ECO's own list
# (scan_chains.txt in its flow folder) must agree with it.
eco-scan-shift:
	@$(MAKE) --no-print-directory $(ECO_BUILD)/views/rdec_scan_chains.txt $(ECO_VIEWS)
	@grep -v '^#' $(ECO_FLOW)/scan_chains.txt | diff -q - <(grep -v '^#' $(ECO_BUILD)/views/rdec_scan_chains.txt) > /dev/null \
	  || { echo "eco-scan-shift: FAIL, the ECO's chain list and the chains traced in its database differ"; exit 1; }
	@$(MAKE) --no-print-directory scan-shift CHECKS_ODB=$(ECO_FINAL_ODB) SCAN_CHAINS=$(ECO_BUILD)/views/rdec_scan_chains.txt

eco-hold-buffers:
	@$(MAKE) --no-print-directory final-hold-buffers SIGNOFF_NETLIST=$(ECO_FLOW)/6_final.v

eco-check-slvt:
	@$(MAKE) --no-print-directory check-slvt CHECKS_ODB=$(ECO_FINAL_ODB)

eco-check-floorplan:
	@$(MAKE) --no-print-directory final-check-floorplan SIGNOFF_ODB=$(ECO_FINAL_ODB) $(ECO_VIEWS)

eco-keepout-wires:
	@$(MAKE) --no-print-directory final-keepout-wires SIGNOFF_DEF=$(ECO_FLOW)/6_final.def

eco-withdrawn-macro:
	@$(MAKE) --no-print-directory final-withdrawn-macro SIGNOFF_NETLIST=$(ECO_FLOW)/6_final.v

eco-signoff:
	@passed=0; failed=0; results=""; \
	for step in $(ECO_SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); results="$$results$$step: passed\n"; \
	  else failed=$$((failed + 1)); results="$$results$$step: FAILED\n"; echo "eco-signoff: $$step failed"; \
	    if [ $$step = eco-gds ]; then results="$$results(the steps after eco-gds were not run: they would read an older database)\n"; break; fi; fi; \
	done; \
	echo "==="; printf "$$results"; \
	echo "eco-signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

endif
