BENCH_DIR = $(BUILD)/bench
BENCH_SEED ?= 1
BENCH_PERIOD = +period_ns=0.7092
BENCH_RUNS = workload patterns errors backpressure rx_reset tx_reset core_reset control transmit review protocol registers cfg_clock

BENCH_RTL = rtl/common/ecte_pkg.sv $(filter-out rtl/common/ecte_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/rail/*.sv)) $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/models/*.v))
BENCH_CELLS = tb/models/ICGx2_ASAP7_75t_L.v
BENCH_TB = tb/ecte_model_pkg.sv tb/ecte_bench_pkg.sv tb/ecte_axil_master.sv tb/ecte_control_check.sv \
  tb/ecte_dma_sink.sv tb/ecte_dma_source.sv tb/ecte_rail_sink.sv tb/ecte_rail_source.sv \
  tb/ecte_stream_check.sv tb/ecte_tb.sv

RAIL_BENCH_RUNS = decode
RAIL_BENCH_RTL = $(filter-out rtl/common/ecte_ram_256x32.sv rtl/top/% rtl/models/fakeram7_256x32.v,$(BENCH_RTL))
RAIL_BENCH_TB = tb/ecte_model_pkg.sv tb/ecte_bench_pkg.sv tb/ecte_rail_source.sv tb/ecte_stream_check.sv \
  tb/ecte_rail_tb.sv

include tools/sim.mk

.PHONY: bench bench-twostate fourstate bench-rail bench-rail-twostate

$(BENCH_DIR)/files.f: $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_TB)
	mkdir -p $(BENCH_DIR)
	printf '%s\n' $^ > $@

# a run passes when it exits cleanly, prints no BENCH FAIL and ends on BENCH PASS;
# runs named in tb/pending are reported as listed misses
define bench_verdict
	if [ $$status -eq 0 ] && ! grep -q 'BENCH FAIL' $$log && [ "$$(grep '^BENCH ' $$log | tail -1)" = "BENCH PASS" ]; then \
	  echo "PASS test=$$run"; \
	elif grep -qE "^(\*|ecte_top):bench:test=$$run( |$$)" tb/pending 2>/dev/null; then \
	  echo "MISS test=$$run (listed in tb/pending)"; \
	else \
	  echo "FAIL test=$$run, see $$log"; failed=1; \
	fi
endef

# every run in the four-state simulator; the core reset and cfg clock runs start the design from random values
bench: $(BENCH_DIR)/files.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$run.log; \
	  if [ $$run = core_reset ] || [ $$run = cfg_clock ]; then \
	    $(call sim_random_start,$<,ecte_tb,$(BENCH_SEED),+test=$$run $(BENCH_PERIOD),ecte_top) > $$log 2>&1; \
	  else \
	    $(call sim_fourstate,$<,ecte_tb,$(BENCH_SEED),+test=$$run $(BENCH_PERIOD)) > $$log 2>&1; \
	  fi; \
	  status=$$?; \
	  $(bench_verdict); \
	done; \
	exit $$failed

# the two-state build and runs that sign-off makes, with the wall time of each run
$(BENCH_DIR)/twostate.f: $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_TB)
	mkdir -p $(BENCH_DIR)
	printf '%s\n' $(abspath $^) > $@

$(BENCH_DIR)/twostate/Vecte_tb: $(BENCH_DIR)/twostate.f
	$(call sim_twostate_build,$(abspath $<),ecte_tb,$(abspath $(BENCH_DIR)/twostate)) > $(BENCH_DIR)/twostate_build.log 2>&1

bench-twostate: $(BENCH_DIR)/twostate/Vecte_tb
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$run.twostate.log; \
	  start=$$(date +%s.%N); \
	  $(call sim_twostate_run,$(BENCH_DIR)/twostate,ecte_tb,$(BENCH_SEED),+test=$$run $(BENCH_PERIOD)) > $$log 2>&1; \
	  status=$$?; \
	  echo "wall $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	  $(bench_verdict); \
	done; \
	exit $$failed

# no control output of ecte_top is unknown once the resets have ended
fourstate: $(BENCH_DIR)/files.f
	@log=$(BENCH_DIR)/fourstate.log; run=fourstate; failed=0; \
	$(call sim_fourstate,$<,ecte_tb,$(BENCH_SEED),+test=fourstate $(BENCH_PERIOD)) > $$log 2>&1; \
	status=$$?; \
	$(bench_verdict); \
	exit $$failed

# the partition alone, driven and checked at its spine ports
$(BENCH_DIR)/rail_files.f: $(RAIL_BENCH_RTL) $(BENCH_CELLS) $(RAIL_BENCH_TB)
	mkdir -p $(BENCH_DIR)
	printf '%s\n' $(abspath $^) > $@

bench-rail: $(BENCH_DIR)/rail_files.f
	@failed=0; \
	for run in $(RAIL_BENCH_RUNS); do \
	  log=$(BENCH_DIR)/rail_$$run.log; \
	  $(call sim_fourstate,$<,ecte_rail_tb,$(BENCH_SEED),+test=$$run $(BENCH_PERIOD)) > $$log 2>&1; \
	  status=$$?; \
	  $(bench_verdict); \
	done; \
	exit $$failed

$(BENCH_DIR)/rail_twostate/Vecte_rail_tb: $(BENCH_DIR)/rail_files.f
	$(call sim_twostate_build,$(abspath $<),ecte_rail_tb,$(abspath $(BENCH_DIR)/rail_twostate)) > $(BENCH_DIR)/rail_twostate_build.log 2>&1

bench-rail-twostate: $(BENCH_DIR)/rail_twostate/Vecte_rail_tb
	@failed=0; \
	for run in $(RAIL_BENCH_RUNS); do \
	  log=$(BENCH_DIR)/rail_$$run.twostate.log; \
	  start=$$(date +%s.%N); \
	  $(call sim_twostate_run,$(BENCH_DIR)/rail_twostate,ecte_rail_tb,$(BENCH_SEED),+test=$$run $(BENCH_PERIOD)) > $$log 2>&1; \
	  status=$$?; \
	  echo "wall $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	  $(bench_verdict); \
	done; \
	exit $$failed
