# OWN CHECKS: xcheck, scan-shift, check-slvt
# None of them starts the flow: a missing database, netlist or chain list fails the check.

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_BUILD := $(CHECKS_ROOT)/build/checks
CHECKS_THREADS := 2
FLOW_HOME ?= /opt/orfs/flow

.PHONY: xcheck scan-shift scan-shift-cases check-slvt checks-force

# FOUR-STATE RESET CHECK
# XCHECK_SOURCES may be replaced, for example by a copy of the RTL with one file changed.
XCHECK_BUILD := $(CHECKS_BUILD)/xcheck
XCHECK_MACROS := $(CHECKS_ROOT)/tb/macros/rdec_probe_pkg.sv \
                 $(filter-out %/rdec_probe_pkg.sv,$(sort $(wildcard $(CHECKS_ROOT)/tb/macros/*.sv)))
XCHECK_SOURCES ?= $(XCHECK_MACROS) $(sort $(wildcard $(CHECKS_ROOT)/rtl/*.sv))

xcheck:
	@mkdir -p $(XCHECK_BUILD)
	@rm -f $(XCHECK_BUILD)/rdec_xcheck.vvp $(XCHECK_BUILD)/run.log
	@timeout 600 iverilog -g2012 -o $(XCHECK_BUILD)/rdec_xcheck.vvp -s rdec_xcheck \
	  $(XCHECK_SOURCES) $(CHECKS_ROOT)/scripts/xcheck/rdec_xcheck.sv > $(XCHECK_BUILD)/compile.log 2>&1 \
	  || { grep -v -e 'constant selects in always_' -e 'non-integral' $(XCHECK_BUILD)/compile.log | head -n 30; \
	       echo "xcheck: FAIL, Icarus did not compile the design (log in $(XCHECK_BUILD)/compile.log)"; exit 1; }
	@timeout 300 vvp -n $(XCHECK_BUILD)/rdec_xcheck.vvp > $(XCHECK_BUILD)/run.log 2>&1; \
	  status=$$?; \
	  grep '^XCHECK' $(XCHECK_BUILD)/run.log; \
	  if [ $$status -ne 0 ] || ! grep -qx 'XCHECK PASS' $(XCHECK_BUILD)/run.log; then \
	    echo "xcheck: FAIL (exit $$status, log in $(XCHECK_BUILD)/run.log)"; exit 1; \
	  fi

# NETLIST FROM THE PLACED DATABASE
# CHECKS_NETLIST may name a Verilog netlist instead, such as a broken case. The netlist is
# written again whenever the database's content differs from the one it was written from.
CHECKS_ODB ?= $(CHECKS_ROOT)/build/flow/4_place.odb
CHECKS_ODB_NETLIST := $(CHECKS_BUILD)/$(basename $(notdir $(CHECKS_ODB))).v
CHECKS_NETLIST ?= $(CHECKS_ODB_NETLIST)

$(CHECKS_ODB_NETLIST): checks-force
	@test -f $(CHECKS_ODB) || { echo "checks: FAIL, no database $(CHECKS_ODB)"; exit 1; }
	@mkdir -p $(@D)
	@hash=$$(sha256sum < $(CHECKS_ODB)); \
	if [ ! -f $@ ] || [ "$$hash" != "$$(cat $@.source 2>/dev/null)" ]; then \
	  rm -f $@.source; \
	  CHECKS_ODB=$(CHECKS_ODB) CHECKS_NETLIST=$@ timeout 600 openroad -no_init -no_splash -exit -threads $(CHECKS_THREADS) \
	    $(CHECKS_ROOT)/scripts/scan_shift/write_netlist.tcl > $(CHECKS_BUILD)/netlist.log 2>&1 \
	    || { tail -n 20 $(CHECKS_BUILD)/netlist.log; rm -f $@; echo "checks: FAIL, no netlist from $(CHECKS_ODB)"; exit 1; }; \
	  echo "$$hash" > $@.source; \
	fi

checks-force:

# SCAN SHIFT THROUGH EVERY CHAIN
SCAN_CHAINS ?= $(CHECKS_ROOT)/build/flow/scan_chains.txt
SCAN_BUILD := $(CHECKS_BUILD)/scan_shift
SCAN_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_CELL_LIBS := $(foreach flavour,LVT RVT SLVT,$(sort $(wildcard $(SCAN_LIB_DIR)/asap7sc7p5t_*_$(flavour)_SS_nldm_2*.lib*)))
SCAN_CELL_MODELS := $(CHECKS_BUILD)/cells/asap7_cells.v

# Yosys leaves out the clock gates, whose function is a state table: tb/macros has the ICGx1 model.
$(SCAN_CELL_MODELS): $(SCAN_CELL_LIBS)
	@test -n "$(SCAN_CELL_LIBS)" || { echo "scan-shift: FAIL, no ASAP7 Liberty in $(SCAN_LIB_DIR)"; exit 1; }
	@mkdir -p $(@D)
	timeout 600 yosys -q -l $(@D)/yosys.log -p "$(foreach lib,$^,read_liberty -overwrite -ignore_miss_func $(lib);) write_verilog -noattr $@.new" \
	  || { rm -f $@.new; echo "scan-shift: FAIL, no cell models"; exit 1; }
	@mv $@.new $@

scan-shift: $(CHECKS_NETLIST) $(SCAN_CELL_MODELS)
	@test -f $(SCAN_CHAINS) || { echo "scan-shift: FAIL, no chain list $(SCAN_CHAINS)"; exit 1; }
	@rm -rf $(SCAN_BUILD) && mkdir -p $(SCAN_BUILD)
	python3 $(CHECKS_ROOT)/scripts/scan_shift/chains.py $(CHECKS_NETLIST) $(SCAN_CHAINS) \
	  $(SCAN_BUILD)/rdec_scan_chains_pkg.sv $(SCAN_BUILD)/physical_cells.v $(SCAN_BUILD)/rdec_scan_positions.svh
	@timeout 1800 verilator --binary --timing -j $(CHECKS_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -I$(SCAN_BUILD) \
	  --top-module rdec_scan_shift -Mdir $(SCAN_BUILD)/obj $(SCAN_BUILD)/rdec_scan_chains_pkg.sv \
	  $(SCAN_CELL_MODELS) $(SCAN_BUILD)/physical_cells.v $(CHECKS_ROOT)/tb/macros/ICGx1_ASAP7_75t_R.sv \
	  $(CHECKS_ROOT)/tb/macros/rdec_probe_pkg.sv $(wildcard $(CHECKS_ROOT)/tb/macros/fake*.sv) \
	  $(CHECKS_NETLIST) $(CHECKS_ROOT)/scripts/scan_shift/rdec_scan_shift.sv > $(SCAN_BUILD)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(SCAN_BUILD)/build.log; echo "scan-shift: FAIL, Verilator did not build the netlist"; exit 1; }
	@timeout 600 $(SCAN_BUILD)/obj/Vrdec_scan_shift +verilator+quiet > $(SCAN_BUILD)/run.log 2>&1; \
	  status=$$?; \
	  grep '^SCAN' $(SCAN_BUILD)/run.log; \
	  if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(SCAN_BUILD)/run.log)" != "SCAN PASS" ]; then \
	    echo "scan-shift: FAIL (exit $$status, log in $(SCAN_BUILD)/run.log)"; exit 1; \
	  fi

# SLVT SHARE
check-slvt: $(CHECKS_NETLIST)
	python3 $(CHECKS_ROOT)/scripts/check_slvt.py $(CHECKS_NETLIST)

# The shift check must fail on a chain list with two neighbours of chain 5 swapped, which keeps
# every chain's length and polarity.
scan-shift-cases:
	@test -f $(SCAN_CHAINS) || { echo "scan-shift-cases: FAIL, no chain list $(SCAN_CHAINS)"; exit 1; }
	@mkdir -p $(CHECKS_BUILD)/scan_cases
	awk '$$1 == 5 && $$2 == 10 { held = $$3; next } $$1 == 5 && $$2 == 11 { print "5 10 " $$3; print "5 11 " held; next } { print }' \
	  $(SCAN_CHAINS) > $(CHECKS_BUILD)/scan_cases/swapped.txt
	@if cmp -s $(SCAN_CHAINS) $(CHECKS_BUILD)/scan_cases/swapped.txt; then echo "scan-shift-cases: the swap changed nothing"; exit 1; fi
	@if $(MAKE) --no-print-directory scan-shift SCAN_CHAINS=$(CHECKS_BUILD)/scan_cases/swapped.txt > $(CHECKS_BUILD)/scan_cases/swapped.log 2>&1; then \
	  echo "scan-shift-cases: the swapped list passed, it must fail"; exit 1; fi
	@grep -q 'chain 5 position 10 holds another bit' $(CHECKS_BUILD)/scan_cases/swapped.log \
	  || { tail -n 5 $(CHECKS_BUILD)/scan_cases/swapped.log; echo "scan-shift-cases: failed for another reason"; exit 1; }
	@grep 'chain 5,' $(CHECKS_BUILD)/scan_cases/swapped.log
	@echo "scan-shift-cases: the swapped list failed as it must"
