# UNIT TIMING RUNS: make -C flow/unit entropy | binloop
# Synthesis, floorplan and global placement with resizing (ORFS up to stage 3_4), then OpenSTA with placement parasitics.

RDEC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_HOME ?= /opt/orfs/flow
UNIT_BUILD := $(RDEC_ROOT)/build/entropy
PLATFORM_COPY := $(UNIT_BUILD)/platform/asap7
NUM_CORES ?= 4

# RTL selects another source folder, TAG keeps a second run of the same unit apart
RTL ?= $(RDEC_ROOT)/rtl
TAG ?=

ORFS = env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(MAKE) -C $(FLOW_HOME) --no-print-directory \
       DESIGN_CONFIG=$(RDEC_ROOT)/flow/unit/config.mk RDEC_ROOT=$(RDEC_ROOT) PLATFORM_DIR=$(PLATFORM_COPY) \
       NUM_CORES=$(NUM_CORES) RTL=$(RTL)

.PHONY: entropy binloop platform

platform: $(PLATFORM_COPY)/config.mk

$(PLATFORM_COPY)/config.mk:
	FLOW_HOME=$(FLOW_HOME) $(RDEC_ROOT)/flow/platform.sh $(PLATFORM_COPY)

entropy binloop: $(PLATFORM_COPY)/config.mk
	rm -rf $(UNIT_BUILD)/orfs/$@$(TAG)
	mkdir -p $(UNIT_BUILD)/orfs
	$(ORFS) UNIT=$@ WORK_HOME=$(UNIT_BUILD)/orfs/$@$(TAG) synth > $(UNIT_BUILD)/orfs/$@$(TAG)_synth.log 2>&1 \
	  || { tail -30 $(UNIT_BUILD)/orfs/$@$(TAG)_synth.log; exit 1; }
	$(ORFS) UNIT=$@ WORK_HOME=$(UNIT_BUILD)/orfs/$@$(TAG) floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	  do-3_4_place_resized > $(UNIT_BUILD)/orfs/$@$(TAG)_place.log 2>&1 \
	  || { tail -30 $(UNIT_BUILD)/orfs/$@$(TAG)_place.log; exit 1; }
	grep "^read_liberty" $(UNIT_BUILD)/orfs/$@$(TAG)/logs/asap7/$@/base/3_4_place_resized.log > $(UNIT_BUILD)/orfs/$@$(TAG)_libs.txt \
	  || { echo "unit: no library list in the placement log"; exit 1; }
	LIB_LIST=$(UNIT_BUILD)/orfs/$@$(TAG)_libs.txt PLATFORM_DIR=$(PLATFORM_COPY) \
	  STAGE_ODB=$(UNIT_BUILD)/orfs/$@$(TAG)/results/asap7/$@/base/3_4_place_resized.odb \
	  STAGE_SDC=$(UNIT_BUILD)/orfs/$@$(TAG)/results/asap7/$@/base/2_floorplan.sdc \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) $(RDEC_ROOT)/flow/unit/timing.tcl \
	  > $(UNIT_BUILD)/orfs/$@$(TAG)_timing.rpt 2>&1 || { tail -30 $(UNIT_BUILD)/orfs/$@$(TAG)_timing.rpt; exit 1; }
	grep -m1 " cells$$" $(UNIT_BUILD)/orfs/$@$(TAG)/reports/asap7/$@/base/synth_stat.txt
	grep "^wns\|^tns\|^worst slack" $(UNIT_BUILD)/orfs/$@$(TAG)_timing.rpt
