# Testbench and latency simulation

BENCH_RUNS = test=workload \
	test=random,seed=2 \
	test=markers,seed=3 \
	test=full_set,seed=4 \
	test=evict_merge,seed=5 \
	test=release_lookup,seed=6 \
	test=core_reset,seed=7 \
	test=ring_reset,seed=8 \
	test=axi_errors,seed=9 \
	test=one_bank,seed=10 \
	test=lane_corners,seed=11 \
	test=workload_three,seed=12
export BENCH_RUNS

BENCH_PERIOD_NS = $(GRADE_PERIOD_NS)
BENCH_DIR = $(BUILD)/bench
BENCH_RTL = rtl/egu_pkg.sv $(filter-out rtl/egu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MACROS = $(sort $(wildcard macros/*.sv))
BENCH_CELLS = $(sort $(wildcard tb/cells/*.sv))
BENCH_TB = tb/egu_ref_pkg.sv tb/egu_tb_pkg.sv tb/egu_tb_link.sv tb/egu_tb_axi.sv tb/egu_tb_ring.sv tb/egu_tb.sv \
  tb/egu_tb_profile.sv
BENCH_SOURCES = $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_CELLS) $(BENCH_TB)

VERILATOR_FLAGS = --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps
POPPY_FLAGS = --timescale 1ns/1ps --threads 4

.PHONY: bench-verilator bench-sim latency latency-netlist

# Verilator, as sign-off runs the bench
$(BENCH_DIR)/verilator/egu_tb: $(BENCH_SOURCES)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top-module egu_tb -Mdir $(@D) -o egu_tb $(BENCH_SOURCES)

bench-verilator: $(BENCH_DIR)/verilator/egu_tb
	sh tb/run_bench.sh $(BENCH_DIR)/verilator/logs $(BENCH_PERIOD_NS) $(BENCH_DIR)/verilator/egu_tb

# Poppy in four states, compiled once for every run from its cache
$(BENCH_DIR)/poppy/sources.f: $(BENCH_SOURCES)
	mkdir -p $(@D)
	printf '%s\n' $(BENCH_SOURCES) > $@

bench-sim: $(BENCH_DIR)/poppy/sources.f
	sh tb/run_bench.sh $(BENCH_DIR)/poppy/logs $(BENCH_PERIOD_NS) \
	  poppy sim $(POPPY_FLAGS) --cache $(BENCH_DIR)/poppy/cache -f $(BENCH_DIR)/poppy/sources.f --top egu_tb --seed 1

# Workload profile, row trace and intake model
# The profile monitor probes the RTL's hierarchy, and it is therefore bound into the bench here and
# not in sign-off.
PROFILE_DIR = $(BUILD)/profile
PROFILE_LINES = 'window:' 'link beats per cycle:' 'link idle' 'hub waiting for bank 0:' 'hub waiting for bank 3:' \
  'bank 0 while waited for:' 'bank 3 while waited for:' 'all banks while waited for:' 'gather output empty:' \
  'update lanes busy:' 'update lanes idle' 'rows in window:' 'AXI write bursts in window:'
MODEL_OPTIONS = ideal stall interleave

.PHONY: profile intake-model

profile: $(BENCH_DIR)/verilator/egu_tb
	mkdir -p $(PROFILE_DIR)
	@echo "profile: workload run with the monitor and the row trace, log in $(PROFILE_DIR)/workload.log"
	@rm -f $(PROFILE_DIR)/workload.trace
	@$< +test=workload +profile +trace +period_ns=$(BENCH_PERIOD_NS) \
	  > $(PROFILE_DIR)/workload.log 2>&1; status=$$?; \
	  grep '^PROFILE \|^FIGURE ' $(PROFILE_DIR)/workload.log; \
	  test $$status -eq 0 && grep -q '^BENCH PASS$$' $(PROFILE_DIR)/workload.log \
	    && ! grep -q 'BENCH FAIL' $(PROFILE_DIR)/workload.log \
	    || { grep -m 1 'BENCH FAIL' $(PROFILE_DIR)/workload.log; echo "profile: the workload run failed"; exit 1; }
	@for line in $(PROFILE_LINES); do \
	  grep -q "^PROFILE $$line" $(PROFILE_DIR)/workload.log || { echo "profile: no line PROFILE $$line"; exit 1; }; done
	@grep -q '^FIGURE intake_cycles_per_row [0-9.]*$$' $(PROFILE_DIR)/workload.log \
	  || { echo "profile: no intake figure"; exit 1; }
	@{ echo '# position key bank first_beat_cycle'; sed -n 's/^TRACE //p' $(PROFILE_DIR)/workload.log; } \
	  > $(PROFILE_DIR)/workload.trace
	@test "$$(grep -vc '^#' $(PROFILE_DIR)/workload.trace)" -eq 2304 \
	  || { echo "profile: the row trace does not hold 2304 rows"; exit 1; }
	@echo "profile: done"

intake-model: profile
	@for option in $(MODEL_OPTIONS); do \
	  python3 scripts/intake_model.py --bank $$option $(PROFILE_DIR)/workload.trace > $(PROFILE_DIR)/model_$$option.log 2>&1 \
	    || { cat $(PROFILE_DIR)/model_$$option.log; echo "intake-model: the $$option model failed"; exit 1; }; \
	  cat $(PROFILE_DIR)/model_$$option.log; \
	  for line in "$$option intake_cycles_per_row" "$$option update bound"; do \
	    grep -q "^MODEL $$line [0-9]" $(PROFILE_DIR)/model_$$option.log \
	      || { echo "intake-model: no line MODEL $$line"; exit 1; }; done; done

# Latency on the RTL
LATENCY_DIR = $(BUILD)/latency
LATENCY_TB = tests/latency/egu_latency_tb.sv

$(LATENCY_DIR)/rtl/egu_latency_tb: $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_CELLS) $(LATENCY_TB)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top-module egu_latency_tb -Mdir $(@D) -o egu_latency_tb \
	  $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_CELLS) $(LATENCY_TB)

latency: $(LATENCY_DIR)/rtl/egu_latency_tb
	$< +period_ns=$(BENCH_PERIOD_NS) | tee $(LATENCY_DIR)/rtl/latency.log
	grep -q '^LATENCY PASS' $(LATENCY_DIR)/rtl/latency.log

# Latency on the routed netlists in Poppy
# The top's netlist holds the hub flattened into it and instantiates the partitions. The testbench reads
# its probes from registers there (LATENCY_NETLIST). Because the kit ships RVT models only, LVT and SLVT
# copies are made by renaming the cells.
LATENCY_NETLISTS = $(BUILD)/nereid_egu/5_final.v $(BUILD)/egu_bank/5_final.v $(BUILD)/egu_update/5_final.v
LATENCY_KIT_MODELS = $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020, \
  /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_$(group).v) /opt/orfs/flow/platforms/asap7/verilog/stdcell/empty.v
LATENCY_SIM_FLAGS = $(POPPY_FLAGS) --build-threads 4 -nospecify +define+LATENCY_NETLIST
LATENCY_SIM_SECONDS = 900

.PHONY: latency-netlist-bad

$(LATENCY_DIR)/netlist/cells.v: $(LATENCY_KIT_MODELS)
	mkdir -p "$$(readlink -m $(@D))"
	cat $(LATENCY_KIT_MODELS) > $@.new
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(LATENCY_KIT_MODELS) >> $@.new
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(LATENCY_KIT_MODELS) >> $@.new
	mv -f $@.new $@

# Simulate into a run folder with extra plusargs (folder, plusargs)
# A verdict counts only with the simulator's exit status 0 and the four figure lines, because a run that stops
# early or does not resolve a probe prints no verdict at all.
define latency_netlist_run
@for file in $(LATENCY_NETLISTS); do \
  test -s $$file || { echo "latency: $$file is missing"; echo "LATENCY FAIL"; exit 1; }; done
@mkdir -p "$$(readlink -m $(1))"
@echo "latency: simulating $(LATENCY_NETLISTS) into $(1)"
@set -o pipefail; start=$$(date +%s); \
  timeout $(LATENCY_SIM_SECONDS) poppy sim $(LATENCY_SIM_FLAGS) --cache $(1)/cache --top egu_latency_tb \
    rtl/egu_pkg.sv $(LATENCY_DIR)/netlist/cells.v $(BENCH_MACROS) $(LATENCY_NETLISTS) $(LATENCY_TB) \
    +period_ns=$(BENCH_PERIOD_NS) $(2) 2>&1 | tee $(1)/latency.log; \
  status=$$?; echo "latency: simulator exit status $$status after $$(( $$(date +%s) - start )) s"; \
  test $$status -eq 0 && test $$(grep -c '^bank [0-3]: link capture to intake queue write [0-9]* edges' $(1)/latency.log) -eq 4 \
    || { echo "latency: the simulation did not run to its verdict"; exit 1; }
endef

latency-netlist: $(LATENCY_DIR)/netlist/cells.v $(LATENCY_TB)
	$(call latency_netlist_run,$(LATENCY_DIR)/netlist/run)
	@grep -q '^LATENCY PASS$$' $(LATENCY_DIR)/netlist/run/latency.log && ! grep -q '^LATENCY FAIL' $(LATENCY_DIR)/netlist/run/latency.log

# The same simulation with a link limit of 3 edges must fail on that limit alone
latency-netlist-bad: $(LATENCY_DIR)/netlist/cells.v $(LATENCY_TB)
	$(call latency_netlist_run,$(LATENCY_DIR)/netlist/bad,+link_limit=3)
	@grep -q '^LATENCY FAIL$$' $(LATENCY_DIR)/netlist/bad/latency.log \
	  && grep -q '^limits: 3 edges' $(LATENCY_DIR)/netlist/bad/latency.log \
	  && ! grep -q 'expected 8\|faults in the netlist probes\|without a beat\|^LATENCY PASS' $(LATENCY_DIR)/netlist/bad/latency.log \
	  || { echo "latency-netlist-bad: the 3-edge link limit was not caught"; exit 1; }
	@echo "latency-netlist-bad: the check failed at a 3-edge link limit, as it should"

# Check in four states that no control output is unknown after reset
# The second target holds the resets high from the start and must fail.
RESET_DIR = $(BUILD)/reset
RESET_SOURCES = $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_CELLS) tests/reset/egu_reset_tb.sv

.PHONY: reset-check reset-check-bad

reset-check:
	mkdir -p $(RESET_DIR)
	poppy sim $(POPPY_FLAGS) --cache $(RESET_DIR)/cache --top egu_reset_tb $(RESET_SOURCES) > $(RESET_DIR)/reset.log 2>&1; \
	  status=$$?; grep '^reset check\|^RESET CHECK' $(RESET_DIR)/reset.log | tail -n 12; \
	  test $$status -eq 0 && grep -q '^RESET CHECK PASS' $(RESET_DIR)/reset.log

reset-check-bad:
	mkdir -p $(RESET_DIR)
	! poppy sim $(POPPY_FLAGS) --cache $(RESET_DIR)/cache --top egu_reset_tb $(RESET_SOURCES) +skip_reset=1 \
	  > $(RESET_DIR)/reset_bad.log 2>&1
	grep '^reset check\|^RESET CHECK' $(RESET_DIR)/reset_bad.log | tail -n 4
	grep -q '^RESET CHECK FAIL' $(RESET_DIR)/reset_bad.log
