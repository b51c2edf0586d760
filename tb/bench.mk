# TESTBENCH

BENCH_DIR ?= build/bench
BENCH_JOBS ?= 4
BENCH_PERIOD_NS ?= 1.111
BENCH_RTL ?= $(sort $(wildcard rtl/*.sv))
BENCH_MACROS ?= tb/macros/rdec_probe_pkg.sv $(filter-out tb/macros/rdec_probe_pkg.sv,$(sort $(wildcard tb/macros/*.sv)))
BENCH_SOURCES ?= tb/rdec_tb_pkg.sv tb/rdec_tb_channel.sv tb/rdec_tb_scoreboard.sv tb/rdec_tb_info_check.sv \
                 tb/rdec_tb_parser.sv tb/rdec_tb_transform.sv tb/rdec_tb_axi.sv tb/rdec_tb.sv

# One entry for each run, with commas between the plusargs of an entry.
BENCH_RUNS ?= test=workload test=sizes test=tools test=wavefront test=dense test=isp test=malformed \
              test=backpressure test=core_reset,release_edges=4 test=axi_reset test=registers test=backpressure,seed=2 \
              test=sizes,first_word_gap=24 test=sizes,tail_words=1 test=sizes,first_word_gap=24,return_stall=40 test=backpressure,tail_words=1 \
              test=core_reset,release_edges=4,first_word_gap=24,reset_case=quiet_start

BENCH_BINARY := $(BENCH_DIR)/obj/Vrdec_tb

.PHONY: bench bench-build

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_MACROS) $(BENCH_RTL) $(BENCH_SOURCES) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module rdec_tb -Mdir $(BENCH_DIR)/obj $(BENCH_MACROS) $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(BENCH_DIR)/build.log; exit 1; }

# A run passes when its last line before the simulator's own report is BENCH PASS and nothing else reports an error.
bench: $(BENCH_BINARY)
	@failed=0; start=$$(date +%s%N); \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr '=' '_' | tr ',' '_'); \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS)"; \
	  run_start=$$(date +%s%N); \
	  timeout 120 $(BENCH_BINARY) $$args > $(BENCH_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - run_start) / 1000000 )); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'ERROR' $(BENCH_DIR)/$$name.log; then \
	    verdict=PASS; \
	  else \
	    verdict=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  printf '%-4s %-28s %6d ms  %s\n' $$verdict "$$run" $$milliseconds "$$(grep '^FIGURE' $(BENCH_DIR)/$$name.log | cut -d' ' -f2- | paste -sd, -)"; \
	done; \
	echo "bench: $$(( ($$(date +%s%N) - start) / 1000000 )) ms for all runs, $$failed failed"; \
	test $$failed -eq 0

# FAULT SHIM
# Each entry names a fault of tb/faults/rdec.sv and the run that it must make fail.
BENCH_FAULTS ?= async_reset:test=core_reset axi_late:test=registers lost_word:test=sizes registered_ready:test=backpressure \
                withdrawn:test=sizes data_change:test=sizes info_order:test=sizes coef_latency:test=sizes irq_low:test=registers
BENCH_FAULT_BINARY := $(BENCH_DIR)/faults/Vrdec_tb

$(BENCH_FAULT_BINARY): $(BENCH_MACROS) $(BENCH_RTL) $(BENCH_SOURCES) tb/faults/rdec.sv tb/bench.mk
	@mkdir -p $(BENCH_DIR)/faults
	sed 's/^module rdec\b/module rdec_design/' rtl/rdec.sv > $(BENCH_DIR)/faults/rdec_design.sv
	verilator --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module rdec_tb -Mdir $(BENCH_DIR)/faults $(BENCH_MACROS) $(filter-out rtl/rdec.sv,$(BENCH_RTL)) \
	  $(BENCH_DIR)/faults/rdec_design.sv tb/faults/rdec.sv $(BENCH_SOURCES) > $(BENCH_DIR)/faults/build.log 2>&1 \
	  || { tail -n 40 $(BENCH_DIR)/faults/build.log; exit 1; }

.PHONY: bench-faults

bench-faults: $(BENCH_FAULT_BINARY)
	@missed=0; \
	for entry in $(BENCH_FAULTS); do \
	  fault=$${entry%%:*}; run=$${entry#*:}; \
	  args="+$$(echo $$run | sed 's/,/ +/g') +fault=$$fault +period_ns=$(BENCH_PERIOD_NS)"; \
	  timeout 120 $(BENCH_FAULT_BINARY) $$args > $(BENCH_DIR)/faults/$$fault.log 2>&1; \
	  if [ "$$(grep -v '^- ' $(BENCH_DIR)/faults/$$fault.log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "MISSED $$fault on $$run"; missed=$$((missed + 1)); \
	  else \
	    echo "CAUGHT $$fault on $$run: $$(grep -m 1 'ERROR' $(BENCH_DIR)/faults/$$fault.log | cut -c1-150)"; \
	  fi; \
	done; \
	test $$missed -eq 0

# BAD CASES
# A copy of the cases with each bubbles.hex off by one, then one without them. The tools run must
# report every counted case in each copy.
BENCH_BAD_DIR := $(BENCH_DIR)/bad_cases
BENCH_COUNTED ?= $(patsubst tests/cases/%/bubbles.hex,%,$(wildcard tests/cases/*/bubbles.hex))

.PHONY: bench-bad-cases

bench-bad-cases: $(BENCH_BINARY)
	@test -n "$(BENCH_COUNTED)" || { echo "no case under tests/cases has a bubbles.hex"; exit 1; }
	@missed=0; \
	for variant in miscount missing; do \
	  rm -rf $(BENCH_BAD_DIR)/$$variant; mkdir -p $(BENCH_BAD_DIR)/$$variant; cp -r tests/cases/. $(BENCH_BAD_DIR)/$$variant/; \
	  for name in $(BENCH_COUNTED); do \
	    if [ $$variant = miscount ]; then \
	      sed -i -f tests/cases/bubble_miscount.sed $(BENCH_BAD_DIR)/$$variant/$$name/bubbles.hex; \
	    else \
	      rm -f $(BENCH_BAD_DIR)/$$variant/$$name/bubbles.hex; \
	    fi; \
	  done; \
	  timeout 120 $(BENCH_BINARY) +test=tools +cases=$(BENCH_BAD_DIR)/$$variant/ +period_ns=$(BENCH_PERIOD_NS) \
	    > $(BENCH_BAD_DIR)/$$variant.log 2>&1; \
	  for name in $(BENCH_COUNTED); do \
	    if grep -q "ERROR case $$name: \(BUBBLE_COUNT reads\|no .*bubbles.hex\)" $(BENCH_BAD_DIR)/$$variant.log; then \
	      echo "CAUGHT $$variant on $$name: $$(grep -m 1 "ERROR case $$name" $(BENCH_BAD_DIR)/$$variant.log | cut -c1-150)"; \
	    else \
	      echo "MISSED $$variant on $$name"; missed=$$((missed + 1)); \
	    fi; \
	  done; \
	  if [ "$$(grep -v '^- ' $(BENCH_BAD_DIR)/$$variant.log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "MISSED $$variant: the run passed"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	test $$missed -eq 0
