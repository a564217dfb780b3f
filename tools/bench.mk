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
	test=lane_corners,seed=11
export BENCH_RUNS

BENCH_PERIOD_NS = 1.25
BENCH_DIR = build/bench
BENCH_RTL = rtl/egu_pkg.sv $(filter-out rtl/egu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MACROS = $(sort $(wildcard macros/*.sv))
BENCH_CELLS = $(sort $(wildcard tb/cells/*.sv))
BENCH_TB = tb/egu_ref_pkg.sv tb/egu_tb_pkg.sv tb/egu_tb_link.sv tb/egu_tb_axi.sv tb/egu_tb_ring.sv tb/egu_tb.sv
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

# Latency on the RTL
LATENCY_DIR = build/latency
LATENCY_TB = tests/latency/egu_latency_tb.sv

$(LATENCY_DIR)/rtl/egu_latency_tb: $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_CELLS) $(LATENCY_TB)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top-module egu_latency_tb -Mdir $(@D) -o egu_latency_tb \
	  $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_CELLS) $(LATENCY_TB)

latency: $(LATENCY_DIR)/rtl/egu_latency_tb
	$< +period_ns=$(BENCH_PERIOD_NS) | tee $(LATENCY_DIR)/rtl/latency.log
	grep -q '^LATENCY PASS' $(LATENCY_DIR)/rtl/latency.log

# Latency on a netlist that keeps u_hub and u_bank0 to u_bank3, with the kit's cell models.
# LATENCY_DEFINES may map the probes (LATENCY_PUSH, LATENCY_POP, LATENCY_CREDIT_RETURN) to renamed nets.
# The kit ships RVT models only, so LVT and SLVT copies are made by renaming the cells.
ASAP7_CELL_MODELS = $(sort $(wildcard /opt/orfs/flow/platforms/asap7/verilog/stdcell/*.v))
LATENCY_NETLIST ?=
LATENCY_DEFINES ?=

$(LATENCY_DIR)/netlist/cells.v: $(ASAP7_CELL_MODELS)
	mkdir -p $(@D)
	cat $(ASAP7_CELL_MODELS) > $@
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(ASAP7_CELL_MODELS) >> $@
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(ASAP7_CELL_MODELS) >> $@

latency-netlist: $(LATENCY_DIR)/netlist/cells.v
	test -n "$(LATENCY_NETLIST)" || { echo "set LATENCY_NETLIST to a netlist of nereid_egu"; exit 1; }
	verilator $(VERILATOR_FLAGS) --x-initial unique --x-assign unique -Wno-lint -Wno-style $(LATENCY_DEFINES) \
	  --top-module egu_latency_tb -Mdir $(LATENCY_DIR)/netlist -o egu_latency_tb \
	  rtl/egu_pkg.sv $(LATENCY_DIR)/netlist/cells.v $(BENCH_MACROS) $(LATENCY_NETLIST) $(LATENCY_TB)
	$(LATENCY_DIR)/netlist/egu_latency_tb +verilator+rand+reset+2 +period_ns=$(BENCH_PERIOD_NS) \
	  | tee $(LATENCY_DIR)/netlist/latency.log
	grep -q '^LATENCY PASS' $(LATENCY_DIR)/netlist/latency.log

# Four-state reset check: no control output is unknown after reset; the second target
# holds the resets high from the start and must fail
RESET_DIR = build/reset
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
