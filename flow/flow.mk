RDEC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD := $(RDEC_ROOT)/build/flow
FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_LOGS := $(FLOW_BUILD)/logs
PLATFORM_COPY := $(RDEC_ROOT)/build/platform/asap7
ORFS_WORK := $(FLOW_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/rdec/base

RDEC_RTL ?= $(sort $(wildcard $(RDEC_ROOT)/rtl/*.sv))
NUM_CORES ?= 8
LANES ?=
# The platform's own list is replaced on the command line, so it is repeated here.
RDEC_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SYNTH_NETLIST := $(FLOW_BUILD)/rdec_synth.v
SYNTH_ODB := $(FLOW_BUILD)/1_synth.odb
FLOORPLAN_ODB := $(FLOW_BUILD)/2_floorplan.odb
PDN_ODB := $(FLOW_BUILD)/3_pdn.odb
PLACE_ODB := $(FLOW_BUILD)/4_place.odb
CTS_ODB := $(FLOW_BUILD)/5_cts.odb
GRT_ODB := $(FLOW_BUILD)/5_grt.odb
ROUTE_ODB := $(FLOW_BUILD)/5_route.odb
ECO_ODB := $(FLOW_BUILD)/5_eco.odb
ECO_LAST_ODB := $(FLOW_BUILD)/5_eco_last.odb
FINAL_ODB := $(FLOW_BUILD)/6_final.odb
FINAL_GDS := $(FLOW_BUILD)/6_final.gds

FLOW_ENV := RDEC_ROOT=$(RDEC_ROOT) FLOW_BUILD=$(FLOW_BUILD) PLATFORM_DIR=$(PLATFORM_COPY) NUM_CORES=$(NUM_CORES)
# CI sets OPENROAD_PROGRAM to a wrapper that leaves out the drop analysis.
OPENROAD_PROGRAM ?= openroad
FLOW_OPENROAD := $(OPENROAD_PROGRAM) -no_init -no_splash -exit -threads $(NUM_CORES)

.PHONY: platform synth floorplan pdn place cts grt route eco final gds congestion check-floorplan check-floorplan-cases flow-force

# STAMPS
# A stage restarts only when the hash of its inputs' content and settings changes, so a new
# date on an unchanged file starts nothing. content_stamp hashes the files in $(1) and the
# settings in $(2), and rewrites $@ only when the hash differs.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.list
	@echo '$(2)' >> $@.list
	@sha256sum < $@.list > $@.new && rm -f $@.list
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "flow: $(notdir $(basename $@)) inputs changed"; fi
endef

# One of the own Tcl stages, with its log in logs/.
define flow_stage
	mkdir -p $(FLOW_LOGS)
	$(FLOW_ENV) $(FLOW_OPENROAD) $(RDEC_ROOT)/flow/$(1).tcl > $(FLOW_LOGS)/$(1).log 2>&1 \
	  || { tail -40 $(FLOW_LOGS)/$(1).log; exit 1; }
endef

# PLATFORM
platform: $(PLATFORM_COPY)/config.mk

$(FLOW_STAMPS)/platform.hash: flow-force
	$(call content_stamp,$(RDEC_ROOT)/flow/platform.sh,$(FLOW_HOME))

$(PLATFORM_COPY)/config.mk: $(FLOW_STAMPS)/platform.hash
	FLOW_HOME=$(FLOW_HOME) $(RDEC_ROOT)/flow/platform.sh $(PLATFORM_COPY)
	touch $@

# SYNTHESIS
synth: $(SYNTH_ODB)

# RTL_COMMIT names a commit to synthesize in place of the working tree, for when the RTL in
# the checkout is half edited.
RTL_COMMIT ?=
RTL_REVISION := $(if $(RTL_COMMIT),$(shell git -C $(RDEC_ROOT) rev-parse --verify $(RTL_COMMIT)))
RTL_STAMPED := $(if $(RTL_COMMIT),,$(RDEC_RTL))

$(FLOW_STAMPS)/synth.hash: flow-force $(PLATFORM_COPY)/config.mk
	@test -z "$(RTL_COMMIT)" -o -n "$(RTL_REVISION)" || { echo "flow: no commit $(RTL_COMMIT)"; exit 1; }
	$(call content_stamp,$(RTL_STAMPED) $(FLOW_STAMPS)/platform.hash $(RDEC_ROOT)/flow/config.mk \
	  $(RDEC_ROOT)/constraints/rdec_func.sdc $(RDEC_ROOT)/flow/cell_count.py,$(LANES) $(RDEC_DONT_USE) $(RTL_REVISION))

# The RTL keeps moving during a run, so synthesis reads a copy, and run_info.txt records the
# commit, the changed files and the hash of every file that went in.
RTL_COPY := $(FLOW_BUILD)/rtl
RUN_INFO := $(FLOW_BUILD)/run_info.txt

$(SYNTH_ODB): $(FLOW_STAMPS)/synth.hash
	@test -n "$(RDEC_RTL)" || { echo "flow: no RTL in rtl/"; exit 1; }
	rm -rf $(ORFS_WORK) $(RTL_COPY)
	mkdir -p $(FLOW_LOGS) $(RTL_COPY)
ifeq ($(RTL_COMMIT),)
	cp $(RDEC_RTL) $(RTL_COPY)/
else
	git -C $(RDEC_ROOT) archive $(RTL_REVISION) rtl | tar -x -C $(RTL_COPY) --strip-components=1 --wildcards 'rtl/*.sv'
endif
	{ echo "synthesis started $$(date -u '+%Y-%m-%d %H:%M:%S UTC')"; \
	  echo "commit $$(git -C $(RDEC_ROOT) rev-parse HEAD)"; \
	  echo "RTL read from $(if $(RTL_COMMIT),commit $(RTL_REVISION),the working tree)"; \
	  echo "git status --short rtl:"; git -C $(RDEC_ROOT) status --short rtl; \
	  echo "sha256 of the RTL read:"; cd $(RTL_COPY) && sha256sum *.sv; } > $(RUN_INFO)
	env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(RDEC_ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) PLATFORM_DIR=$(PLATFORM_COPY) \
	  RDEC_ROOT=$(RDEC_ROOT) RDEC_RTL="$$(echo $(RTL_COPY)/*.sv)" LANES=$(LANES) NUM_CORES=$(NUM_CORES) \
	  DONT_USE_CELLS="$(RDEC_DONT_USE)" synth > $(FLOW_LOGS)/synth.log 2>&1 \
	  || { tail -30 $(FLOW_LOGS)/synth.log; exit 1; }
	cp $(ORFS_RESULTS)/1_2_yosys.v $(SYNTH_NETLIST)
	python3 $(RDEC_ROOT)/scripts/check_no_withdrawn_macro.py $(SYNTH_NETLIST)
	python3 $(RDEC_ROOT)/flow/cell_count.py $(SYNTH_NETLIST) > $(FLOW_BUILD)/synth_cells.txt \
	  || { cat $(FLOW_BUILD)/synth_cells.txt; exit 1; }
	cat $(FLOW_BUILD)/synth_cells.txt
	cp $(ORFS_RESULTS)/1_synth.odb $@

# FLOORPLAN, SCAN SWAP INCLUDED
floorplan: $(FLOORPLAN_ODB)

$(FLOW_STAMPS)/floorplan.hash: flow-force $(SYNTH_ODB)
	$(call content_stamp,$(SYNTH_ODB) $(addprefix $(RDEC_ROOT)/flow/,setup.tcl floorplan.tcl scan_replace.tcl) \
	  $(RDEC_ROOT)/constraints/rdec_func.sdc,$(RDEC_DONT_USE))

$(FLOORPLAN_ODB): $(FLOW_STAMPS)/floorplan.hash
	mkdir -p $(FLOW_LOGS)
	$(FLOW_ENV) $(FLOW_OPENROAD) $(RDEC_ROOT)/flow/floorplan.tcl > $(FLOW_LOGS)/floorplan.log 2>&1 \
	  || { tail -40 $(FLOW_LOGS)/floorplan.log; exit 1; }
	test -f $@

# POWER GRID AND DROP
pdn: $(PDN_ODB)

$(FLOW_STAMPS)/pdn.hash: flow-force $(FLOORPLAN_ODB)
	$(call content_stamp,$(FLOORPLAN_ODB) $(addprefix $(RDEC_ROOT)/flow/,setup.tcl pdn.tcl),)

$(PDN_ODB): $(FLOW_STAMPS)/pdn.hash
	mkdir -p $(FLOW_LOGS)
	$(FLOW_ENV) $(FLOW_OPENROAD) $(RDEC_ROOT)/flow/pdn.tcl > $(FLOW_LOGS)/pdn.log 2>&1 \
	  || { tail -40 $(FLOW_LOGS)/pdn.log; exit 1; }
	test -f $@

# PLACEMENT, SCAN STITCH INCLUDED
place: $(PLACE_ODB)

$(FLOW_STAMPS)/place.hash: flow-force $(PDN_ODB)
	$(call content_stamp,$(PDN_ODB) $(addprefix $(RDEC_ROOT)/flow/,setup.tcl place.tcl scan_stitch.tcl) \
	  $(RDEC_ROOT)/constraints/rdec_func.sdc $(RDEC_ROOT)/constraints/rdec_shift.sdc,$(RDEC_DONT_USE))

$(PLACE_ODB): $(FLOW_STAMPS)/place.hash
	mkdir -p $(FLOW_LOGS)
	$(FLOW_ENV) $(FLOW_OPENROAD) $(RDEC_ROOT)/flow/place.tcl > $(FLOW_LOGS)/place.log 2>&1 \
	  || { tail -40 $(FLOW_LOGS)/place.log; exit 1; }
	test -f $@

# CLOCK TREE, ROUTING AND FILL
# Each stage reads the database of the one before and restarts only when its inputs change.
cts: $(CTS_ODB)
grt: $(GRT_ODB)
route: $(ROUTE_ODB)
eco: $(ECO_ODB)
final: $(FINAL_ODB)

$(FLOW_STAMPS)/cts.hash: flow-force $(PLACE_ODB)
	$(call content_stamp,$(PLACE_ODB) $(addprefix $(RDEC_ROOT)/flow/,setup.tcl cts.tcl clock_slew.tcl cts_repeaters.tcl cts_repair.tcl) $(RDEC_ROOT)/constraints/rdec_func.sdc,$(RDEC_DONT_USE))

$(FLOW_STAMPS)/grt.hash: flow-force $(CTS_ODB)
	$(call content_stamp,$(CTS_ODB) $(FLOW_BUILD)/scan_chains.txt \
	  $(addprefix $(RDEC_ROOT)/flow/,setup.tcl mode_timing.tcl grt_skew.tcl scan_clocks.tcl scan_order.py scan_restitch.tcl grt.tcl grt_fast.tcl grt_shift.tcl) \
	  $(RDEC_ROOT)/constraints/rdec_func.sdc $(RDEC_ROOT)/constraints/rdec_shift.sdc,$(RDEC_DONT_USE))

$(FLOW_STAMPS)/route.hash: flow-force $(GRT_ODB)
	$(call content_stamp,$(GRT_ODB) $(addprefix $(RDEC_ROOT)/flow/,setup.tcl drt.tcl scan_enable_tree.tcl route_retry.tcl route_markers.tcl),)

$(FLOW_STAMPS)/eco.hash: flow-force $(ROUTE_ODB)
	$(call content_stamp,$(ROUTE_ODB) $(addprefix $(RDEC_ROOT)/flow/,setup.tcl mode_timing.tcl eco_common.tcl eco_extract.tcl eco.tcl eco_hold.tcl eco_hold_buffers.tcl eco_slew.tcl route_retry.tcl route_markers.tcl) \
	  $(RDEC_ROOT)/constraints/rdec_func.sdc $(RDEC_ROOT)/constraints/rdec_shift.sdc,$(RDEC_DONT_USE))

$(FLOW_STAMPS)/eco_last.hash: flow-force $(ECO_ODB)
	$(call content_stamp,$(ECO_ODB) $(addprefix $(RDEC_ROOT)/flow/,setup.tcl mode_timing.tcl eco_common.tcl eco_last_extract.tcl eco_last.tcl eco_last_hold.tcl) \
	  $(RDEC_ROOT)/constraints/rdec_func.sdc $(RDEC_ROOT)/constraints/rdec_shift.sdc,)

$(FLOW_STAMPS)/final.hash: flow-force $(ECO_LAST_ODB)
	$(call content_stamp,$(ECO_LAST_ODB) $(addprefix $(RDEC_ROOT)/flow/,setup.tcl final.tcl),)

# The tree is built and shaped in one session, its long nets get repeaters in a second, and it
# is repaired in a third.
$(CTS_ODB): $(FLOW_STAMPS)/cts.hash
	rm -f $(FLOW_BUILD)/5_cts_tree.odb $(FLOW_BUILD)/5_cts_repeated.odb
	$(call flow_stage,cts)
	$(call flow_stage,cts_repeaters)
	$(call flow_stage,cts_repair)
	test -f $@

# Leaf delays for useful skew; the scan chains ordered on the tree's arrivals at SS and at FF,
# each corner in a session of its own, and stitched again; global routing with repair at SS,
# then hold repair at FF in sessions of their own, one for each mode.
$(GRT_ODB): $(FLOW_STAMPS)/grt.hash
	rm -f $(FLOW_BUILD)/5_grt_skew.odb $(FLOW_BUILD)/5_scan.odb $(FLOW_BUILD)/5_grt_slow.odb $(FLOW_BUILD)/5_grt_fast.odb
	$(call flow_stage,grt_skew)
	for corner in SS FF; do \
	  $(FLOW_ENV) SCAN_CORNER=$$corner $(FLOW_OPENROAD) $(RDEC_ROOT)/flow/scan_clocks.tcl > $(FLOW_LOGS)/scan_clocks_$$corner.log 2>&1 \
	    || { tail -40 $(FLOW_LOGS)/scan_clocks_$$corner.log; exit 1; }; \
	done
	python3 $(RDEC_ROOT)/flow/scan_order.py $(FLOW_BUILD)/scan_clocks_SS.txt $(FLOW_BUILD)/scan_clocks_FF.txt \
	  $(FLOW_BUILD)/scan_chains.txt $(FLOW_BUILD)/scan_order.txt $(FLOW_BUILD)/scan_order_report.txt > $(FLOW_LOGS)/scan_order.log 2>&1 \
	  || { tail -40 $(FLOW_LOGS)/scan_order.log; exit 1; }
	$(call flow_stage,scan_restitch)
	$(call flow_stage,grt)
	$(call flow_stage,grt_fast)
	$(call flow_stage,grt_shift)
	test -f $@

$(ROUTE_ODB): $(FLOW_STAMPS)/route.hash
	$(call flow_stage,drt)
	test -f $@

# Threshold swaps for setup at SS on the extracted wires of the routed design, then a session
# at FF for each mode that undoes the swaps which would cost hold and lists the endpoints left
# short of hold, then a buffer on each net whose routed wires come near the slew limit and delay
# buffers before each endpoint listed, with every net then routed again on its guide.
$(ECO_ODB): $(FLOW_STAMPS)/eco.hash
	rm -f $@ $(FLOW_BUILD)/5_eco_setup.odb $(FLOW_BUILD)/5_eco_func.odb $(FLOW_BUILD)/5_eco_hold.odb
	$(call flow_stage,eco_extract)
	$(call flow_stage,eco)
	$(FLOW_ENV) ECO_MODE=func ECO_INPUT=$(FLOW_BUILD)/5_eco_setup.odb ECO_OUTPUT=$(FLOW_BUILD)/5_eco_func.odb \
	  $(FLOW_OPENROAD) $(RDEC_ROOT)/flow/eco_hold.tcl > $(FLOW_LOGS)/eco_hold_func.log 2>&1 \
	  || { tail -40 $(FLOW_LOGS)/eco_hold_func.log; exit 1; }
	$(FLOW_ENV) ECO_MODE=shift ECO_INPUT=$(FLOW_BUILD)/5_eco_func.odb ECO_OUTPUT=$(FLOW_BUILD)/5_eco_hold.odb \
	  $(FLOW_OPENROAD) $(RDEC_ROOT)/flow/eco_hold.tcl > $(FLOW_LOGS)/eco_hold_shift.log 2>&1 \
	  || { tail -40 $(FLOW_LOGS)/eco_hold_shift.log; exit 1; }
	$(call flow_stage,eco_slew)
	rm -f $(FLOW_BUILD)/eco_SS.spef
	test -f $@

# Setup at SS on the wires of the ECO's result, swaps on the endpoints under 1 ps, and hold at FF
# in each mode, which fails the stage under zero.
$(ECO_LAST_ODB): $(FLOW_STAMPS)/eco_last.hash
	rm -f $@ $(FLOW_BUILD)/5_eco_last_input.odb $(FLOW_BUILD)/5_eco_last_setup.odb
	$(call flow_stage,eco_last_extract)
	$(call flow_stage,eco_last)
	for mode in func shift; do \
	  $(FLOW_ENV) ECO_MODE=$$mode $(FLOW_OPENROAD) $(RDEC_ROOT)/flow/eco_last_hold.tcl > $(FLOW_LOGS)/eco_last_hold_$$mode.log 2>&1 \
	    || { tail -40 $(FLOW_LOGS)/eco_last_hold_$$mode.log; exit 1; }; \
	done
	rm -f $(FLOW_BUILD)/eco_last_SS.spef $(FLOW_BUILD)/5_eco_last_input.odb
	mv $(FLOW_BUILD)/5_eco_last_setup.odb $@

$(FINAL_ODB): $(FLOW_STAMPS)/final.hash
	$(call flow_stage,final)
	test -f $@

# GDS
# The stock klayout merge of the flow streams 6_final.def with the cells' GDS and the platform's
# layer map. The macros have no layout and stay empty cells. stream_def.py first drops the
# router's zero-extension stubs, which a DEF reader would draw shorter than the database holds.
gds: $(FINAL_GDS)

$(FINAL_GDS): $(FINAL_ODB) $(RDEC_ROOT)/flow/stream_def.py
	mkdir -p $(ORFS_RESULTS)
	python3 $(RDEC_ROOT)/flow/stream_def.py $(FLOW_BUILD)/6_final.def $(ORFS_RESULTS)/6_final.def
	env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(RDEC_ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) PLATFORM_DIR=$(PLATFORM_COPY) \
	  RDEC_ROOT=$(RDEC_ROOT) RDEC_RTL="$(RDEC_RTL)" NUM_CORES=$(NUM_CORES) \
	  do-klayout_tech do-klayout do-gds-merged > $(FLOW_LOGS)/gds.log 2>&1 \
	  || { tail -30 $(FLOW_LOGS)/gds.log; exit 1; }
	cp $(ORFS_RESULTS)/6_1_merged.gds $@

# CONGESTION OF THE PLACED DESIGN
# A global route of 4_place.odb for its overflow; the database is left as it is.
congestion: $(PLACE_ODB)
	$(FLOW_ENV) $(FLOW_OPENROAD) $(RDEC_ROOT)/flow/congestion.tcl > $(FLOW_LOGS)/congestion.log 2>&1 \
	  || { tail -40 $(FLOW_LOGS)/congestion.log; exit 1; }
	grep -A12 "Final congestion report" $(FLOW_LOGS)/congestion.log
	cat $(FLOW_BUILD)/place_congestion.txt

# CHECKS
# CHECK_INPUT may name another database or DEF, such as a broken case from tests/cases.
CHECK_INPUT ?= $(PLACE_ODB)

check-floorplan: $(PLACE_ODB)
	$(FLOW_ENV) CHECK_INPUT=$(CHECK_INPUT) $(FLOW_OPENROAD) $(RDEC_ROOT)/scripts/check_floorplan.tcl

# The check must reject each broken copy of the placed design.
check-floorplan-cases: $(PLACE_ODB)
	$(FLOW_ENV) $(FLOW_OPENROAD) $(RDEC_ROOT)/tests/cases/floorplan_bad_cases.tcl > $(FLOW_LOGS)/check_cases.log 2>&1
	for case in macro_r180:macro_orientation pin_moved:pin_sides; do \
	  def=$(FLOW_BUILD)/check_cases/$${case%%:*}.def; rule=$${case##*:}; \
	  if $(FLOW_ENV) CHECK_INPUT=$$def $(FLOW_OPENROAD) $(RDEC_ROOT)/scripts/check_floorplan.tcl > $$def.log 2>&1; then \
	    echo "check-floorplan-cases: $$def passed, it must fail"; exit 1; fi; \
	  grep "^FAIL $$rule" $$def.log || { echo "check-floorplan-cases: $$def failed without FAIL $$rule"; exit 1; }; \
	done

flow-force:

# BROKEN INPUTS OF THE CHAIN ORDER
# flow/scan_order.py must refuse corners that list different flip-flops; the inputs are written
# by tests/cases/scan_order/make_cases.py.
SCAN_ORDER_CASES := $(RDEC_ROOT)/tests/cases/scan_order

.PHONY: scan-order-cases
scan-order-cases:
	@mkdir -p $(FLOW_BUILD)/scan_order_cases
	@if python3 $(RDEC_ROOT)/flow/scan_order.py $(SCAN_ORDER_CASES)/clocks_SS.txt $(SCAN_ORDER_CASES)/clocks_FF_missing.txt \
	    $(SCAN_ORDER_CASES)/placed.txt $(FLOW_BUILD)/scan_order_cases/order.txt $(FLOW_BUILD)/scan_order_cases/report.txt \
	    > $(FLOW_BUILD)/scan_order_cases/missing.log 2>&1; then \
	  echo "scan-order-cases: a corner without one flip-flop passed, it must fail"; exit 1; fi
	@grep -q 'the two corners list different flip-flops' $(FLOW_BUILD)/scan_order_cases/missing.log \
	  || { cat $(FLOW_BUILD)/scan_order_cases/missing.log; echo "scan-order-cases: failed for another reason"; exit 1; }
	@echo "scan-order-cases: a corner without one flip-flop failed as it must"
