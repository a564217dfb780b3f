# Scan shift and flat timing checks

SHELL := /bin/bash

CHECKS_BUILD ?= $(BUILD)
CHECKS_PLATFORM ?= /opt/orfs/flow/platforms/asap7
CHECKS_THREADS := 4
CHECKS_PYTHON ?= python3

.PHONY: scan-shift scan-shift-bad flat-timing flat-timing-bad
.PHONY: scan-shift-egu_bank scan-shift-egu_update scan-shift-nereid_egu

# Scan shift simulation of every chain on the routed netlists
SCAN_DIR = $(CHECKS_BUILD)/scan_shift
SCAN_LEVELS := egu_bank egu_update nereid_egu
SCAN_KIT_MODELS := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020, \
  $(CHECKS_PLATFORM)/verilog/stdcell/asap7sc7p5t_$(group).v) $(CHECKS_PLATFORM)/verilog/stdcell/empty.v
SCAN_MACROS := $(sort $(wildcard macros/*.sv))
SCAN_SIM_FLAGS := --timescale 1ns/1ps --threads $(CHECKS_THREADS) -nospecify
SCAN_SOURCES := scripts/scan_shift/netlist.py scripts/scan_shift/trace_chains.py scripts/scan_shift/scan_shift_tb.sv

scan_netlists_egu_bank = $(CHECKS_BUILD)/egu_bank/5_final.v
scan_netlists_egu_update = $(CHECKS_BUILD)/egu_update/5_final.v
scan_netlists_nereid_egu = $(CHECKS_BUILD)/nereid_egu/5_final.v $(scan_netlists_egu_bank) $(scan_netlists_egu_update)
scan_reports_egu_bank = egu_bank=$(CHECKS_BUILD)/egu_bank/reports/scan_chains.rpt
scan_reports_egu_update = egu_update=$(CHECKS_BUILD)/egu_update/reports/scan_chains.rpt
scan_reports_nereid_egu = nereid_egu=$(CHECKS_BUILD)/nereid_egu/reports/scan_chains.rpt $(scan_reports_egu_bank) $(scan_reports_egu_update)

# Copy the RVT models as LVT and SLVT, because the kit ships RVT models only
$(SCAN_DIR)/cells.v: $(SCAN_KIT_MODELS)
	@mkdir -p "$$(readlink -m $(@D))"
	cat $(SCAN_KIT_MODELS) > $@.new
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(SCAN_KIT_MODELS) >> $@.new
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(SCAN_KIT_MODELS) >> $@.new
	mv -f $@.new $@

# Trace and shift the chains of one level (level, run folder, netlists, chain reports)
# The verdict is the testbench's last line, which a simulator that stops early does not write.
define scan_run
@for file in $(3) $(foreach report,$(4),$(lastword $(subst =, ,$(report)))); do \
  test -s $$file || { echo "scan shift: $$file is missing"; echo "SCAN SHIFT FAIL"; exit 1; }; done
@mkdir -p "$$(readlink -m $(2))"
@echo "scan shift: $(1) in $(2)"
$(CHECKS_PYTHON) scripts/scan_shift/trace_chains.py --top $(1) $(addprefix --netlist ,$(3)) $(addprefix --report ,$(4)) \
  --out $(2) 2>&1 | tee $(2)/trace.log; test $${PIPESTATUS[0]} -eq 0
poppy sim $(SCAN_SIM_FLAGS) --cache $(2)/cache -I $(2) --top scan_shift_tb \
  $(SCAN_DIR)/cells.v $(SCAN_MACROS) $(3) scripts/scan_shift/scan_shift_tb.sv 2>&1 | tee $(2)/shift.log
endef

$(addprefix scan-shift-,$(SCAN_LEVELS)): scan-shift-%: $(SCAN_DIR)/cells.v $(SCAN_SOURCES)
	$(call scan_run,$*,$(SCAN_DIR)/$*,$(scan_netlists_$*),$(scan_reports_$*))
	@grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/$*/shift.log

# Check each level in turn
# The verdict holds only if all chains of all levels passed.
scan-shift: $(SCAN_DIR)/cells.v
	@failed=""; for level in $(SCAN_LEVELS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift-$$level || failed="$$failed $$level"; done; \
	echo "scan shift: chains per level"; \
	for level in $(SCAN_LEVELS); do \
	  grep -h '^scan shift: chain' $(SCAN_DIR)/$$level/shift.log 2>/dev/null | sed "s/^scan shift:/  $$level/"; done; \
	if [ -n "$$failed" ]; then echo "scan shift: failed at$$failed"; echo "SCAN SHIFT FAIL"; exit 1; fi; \
	echo "SCAN SHIFT PASS"

# A copy of the bank's netlist with one flop's scan input tied low must fail, on that chain alone
SCAN_BAD_DIR = $(SCAN_DIR)/egu_bank_bad
scan-shift-bad: $(SCAN_DIR)/cells.v $(SCAN_SOURCES) scripts/scan_shift/break_chain.py $(scan_netlists_egu_bank)
	@mkdir -p "$$(readlink -m $(SCAN_BAD_DIR))"
	$(CHECKS_PYTHON) scripts/scan_shift/break_chain.py --top egu_bank --netlist $(scan_netlists_egu_bank) \
	  --chain 1 --out $(SCAN_BAD_DIR)/5_final.v
	$(call scan_run,egu_bank,$(SCAN_BAD_DIR),$(SCAN_BAD_DIR)/5_final.v,$(scan_reports_egu_bank))
	@grep -q '^SCAN SHIFT FAIL' $(SCAN_BAD_DIR)/shift.log \
	  && grep -q '^scan shift: chain 1 .*FAIL$$' $(SCAN_BAD_DIR)/shift.log \
	  && grep -q '^scan shift: chain 0 .*PASS$$' $(SCAN_BAD_DIR)/shift.log \
	  || { echo "scan-shift-bad: the broken chain was not caught"; exit 1; }
	@echo "scan-shift-bad: the check failed on the broken chain, as it should"

# Flat timing of the top with every partition copy linked in, one corner and mode a session
FLAT_DIR = $(CHECKS_BUILD)/flat_timing
FLAT_RUNS := SS_func SS_shift FF_func FF_shift
FLAT_INSTANCES := u_bank0 u_bank1 u_bank2 u_bank3 u_update
FLAT_PARTITIONS := egu_bank egu_update
flat_checks_SS = setup hold
flat_checks_FF = hold
flat_partition_of = $(if $(filter u_update,$(1)),egu_update,egu_bank)

# Each level's netlist and parasitics as the sign-off command exported and extracted them, one SPEF
# a corner; without a sign-off run of every level the check cannot run, and fails
FLAT_SIGNOFF ?= $(CHECKS_BUILD)/signoff
flat_netlist = $(FLAT_SIGNOFF)/$(1)/layout/final.v
flat_spef = $(FLAT_SIGNOFF)/$(1)/parasitics/$(2).spef
FLAT_INPUTS = $(foreach level,nereid_egu $(FLAT_PARTITIONS),$(call flat_netlist,$(level)) $(foreach corner,SS FF,$(call flat_spef,$(level),$(corner)))) \
  constraints/nereid_egu_func.sdc constraints/nereid_egu_shift.sdc scripts/flat_timing/flat_timing.tcl scripts/flat_timing/summary.py

$(FLAT_SIGNOFF)/%/layout/final.v $(FLAT_SIGNOFF)/%/parasitics/SS.spef $(FLAT_SIGNOFF)/%/parasitics/FF.spef:
	@echo "flat timing: FAIL $@ is missing: run the sign-off command on every level first (make signoff)"; exit 1

# Run each corner and mode into a folder (folder, extra environment)
define flat_run
@for run in $(FLAT_RUNS); do \
  corner=$${run%_*}; mode=$${run#*_}; checks="$(flat_checks_SS)"; [ $$corner = FF ] && checks="$(flat_checks_FF)"; \
  mkdir -p "$$(readlink -m $(1))/$$run"; rm -f $(1)/$$run/summary.txt; \
  env PLATFORM_DIR=$(CHECKS_PLATFORM) FLAT_THREADS=$(CHECKS_THREADS) FLAT_CORNER=$$corner FLAT_MODE=$$mode \
    FLAT_CHECKS="$$checks" FLAT_RUN_DIR=$(1)/$$run FLAT_TOP=nereid_egu FLAT_SDC=constraints/nereid_egu_$$mode.sdc \
    FLAT_TOP_NETLIST=$(call flat_netlist,nereid_egu) FLAT_TOP_SPEF=$(call flat_spef,nereid_egu,$$corner) \
    FLAT_PARTITION_NETLISTS="$(foreach level,$(FLAT_PARTITIONS),$(call flat_netlist,$(level)))" \
    FLAT_PARTITION_SPEFS="$(foreach instance,$(FLAT_INSTANCES),$(instance) $(call flat_spef,$(call flat_partition_of,$(instance)),$$corner))" \
    FLAT_INSTANCES="$(FLAT_INSTANCES)" $(2) \
    laypnr -threads $(CHECKS_THREADS) -exit scripts/flat_timing/flat_timing.tcl > $(1)/$$run/flat_timing.log 2>&1; \
  status=$$?; grep -E '^flat timing:|ERROR|^Error' $(1)/$$run/flat_timing.log; \
  [ $$status -eq 0 ] || { echo "flat timing: $$run failed, see $(1)/$$run/flat_timing.log"; rm -f $(1)/$$run/summary.txt; }; \
done
endef

# Hold must keep the sign-off hold target H of the constraints document, in ps
FLAT_HOLD_TARGET := 10
flat_summary = $(CHECKS_PYTHON) scripts/flat_timing/summary.py --runs $(1) --expect $(FLAT_RUNS) --hold-target $(FLAT_HOLD_TARGET) \
  | tee $(1)/summary.rpt; \
  test $${PIPESTATUS[0]} -eq 0

flat-timing: $(FLAT_INPUTS)
	$(call flat_run,$(FLAT_DIR))
	@$(call flat_summary,$(FLAT_DIR))

# The same run with the core clock cut to 64% of the grade's period must fail on setup, and its
# summary must fail on hold against a target of 1000 ps
FLAT_BAD_PERIOD_PS = $(shell awk 'BEGIN { print $(GRADE_PERIOD_PS) * 16 / 25 }')
flat-timing-bad: $(FLAT_INPUTS)
	$(call flat_run,$(FLAT_DIR)_bad,FLAT_CLOCK_PERIOD=$(FLAT_BAD_PERIOD_PS))
	-@$(call flat_summary,$(FLAT_DIR)_bad)
	@grep -q '^FLAT TIMING FAIL' $(FLAT_DIR)_bad/summary.rpt \
	  && grep -q '^flat timing: FAIL SS func setup slack -' $(FLAT_DIR)_bad/summary.rpt \
	  || { echo "flat-timing-bad: the short clock was not caught"; exit 1; }
	@echo "flat-timing-bad: the check failed at $(FLAT_BAD_PERIOD_PS) ps, as it should"
	@$(CHECKS_PYTHON) scripts/flat_timing/summary.py --runs $(FLAT_DIR)_bad --expect $(FLAT_RUNS) --hold-target 1000 \
	  > $(FLAT_DIR)_bad/hold_target.rpt; \
	  grep -q '^flat timing: FAIL FF func hold slack .* under the target of 1000 ps$$' $(FLAT_DIR)_bad/hold_target.rpt \
	  || { echo "flat-timing-bad: a hold target of 1000 ps was not caught"; exit 1; }
	@echo "flat-timing-bad: the check failed on a hold target of 1000 ps, as it should"
