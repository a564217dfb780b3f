# Nereid-EGU build

SHELL := /bin/bash
.DEFAULT_GOAL := all

# Speed grade: 800 builds release 1.0's design into build/, and 1000 the 1.0 GHz grade into build/1000
GRADE ?= 800
GRADES := 800 1000
$(if $(filter $(GRADE),$(GRADES)),,$(error GRADE must be one of $(GRADES)))
export SPEED_GRADE := $(GRADE)
BUILD := $(if $(filter 800,$(GRADE)),build,build/$(GRADE))
GRADE_SUFFIX := $(if $(filter 800,$(GRADE)),,-$(GRADE))
GRADE_PERIOD_PS := $(shell sed -n 's/^set core_period \([0-9]*\)$$/\1/p' constraints/grade_$(GRADE).tcl)
GRADE_PERIOD_NS := $(shell awk 'BEGIN { print $(GRADE_PERIOD_PS) / 1000 }')
GRADE_SIGNOFF := $(if $(GRADE_SUFFIX),-D grade=$(GRADE) -D suffix=$(GRADE_SUFFIX) -D build=$(BUILD))

include tools/synth.mk
include tools/layout.mk
include tools/eqcheck.mk
include tools/bench.mk
include tools/checks.mk

LEVELS := egu_bank egu_update nereid_egu

.PHONY: all model ci early check-floorplan-ci handoff handoff-read handoff-read-bad signoff

# Every level to its GDS, the partitions' views, and the README's picture
all: final abstract doc/images/nereid_egu$(GRADE_SUFFIX)_routed.png

# Collect the hand-off views (GDS, LEF, Liberty at each corner, netlist, SPEF, SDC of each mode),
# the partitions' port budgets and the top's pin order
# One SPEF serves every corner, because the kit has one set of extraction rules.
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_PARTITIONS := egu_bank egu_update

handoff: final abstract $(LAYOUT_BUILD)/nereid_egu/views/abstract.done port-budgets
	@for level in $(LEVELS); do \
	  folder=$(HANDOFF_DIR)/$$level; mkdir -p $$folder; \
	  cp $(BUILD)/$$level/5_final.gds $$folder/$$level.gds; \
	  cp $(BUILD)/$$level/views/$$level.lef $$folder/$$level.lef; \
	  for corner in $(HANDOFF_CORNERS); do cp $(BUILD)/$$level/views/$${level}_$$corner.lib $$folder/; done; \
	  cp $(BUILD)/$$level/5_final.v $$folder/$$level.v; \
	  cp $(BUILD)/$$level/5_final.spef $$folder/$$level.spef; \
	  for mode in $(HANDOFF_MODES); do cp $(BUILD)/$$level/handoff/$${level}_$$mode.sdc $$folder/; done; \
	  echo "handoff: $$level in $$folder"; ls $$folder; done
	@cp $(BUILD)/nereid_egu/handoff/nereid_egu_pins.csv $(HANDOFF_DIR)/nereid_egu/
	@echo "handoff: pin order of nereid_egu in $(HANDOFF_DIR)/nereid_egu/nereid_egu_pins.csv, by bus:"
	@python3 scripts/pin_groups.py $(HANDOFF_DIR)/nereid_egu/nereid_egu_pins.csv

# Read each hand-off view back once, as the chip team will
HANDOFF_READ_DIR = $(HANDOFF_DIR)/read
HANDOFF_PLATFORM := /opt/orfs/flow/platforms/asap7
HANDOFF_PYTHON := $(or $(PYTHON_EXE),python3)
handoff_read_env := PLATFORM_DIR=$(HANDOFF_PLATFORM) PYTHON=$(HANDOFF_PYTHON) READ_CLOCK_PERIOD_PS=$(GRADE_PERIOD_PS)

handoff-read: handoff
	@env $(handoff_read_env) scripts/handoff_read/run.sh $(HANDOFF_DIR) $(HANDOFF_READ_DIR)

# Read a bank LEF with a renamed pin, and its GDS against a wrong outline and top name, which must fail
HANDOFF_BAD_DIR = $(HANDOFF_READ_DIR)/bad
handoff-read-bad: handoff
	@rm -rf $(HANDOFF_BAD_DIR); mkdir -p $(HANDOFF_BAD_DIR)
	sed -E 's/^(  PIN|  END) in_credit$$/\1 in_credit_renamed/' $(HANDOFF_DIR)/egu_bank/egu_bank.lef > $(HANDOFF_BAD_DIR)/renamed_pin.lef
	sed -E 's/^(  SIZE [0-9.]+ BY )[0-9.]+ ;/\1100 ;/' $(HANDOFF_DIR)/egu_bank/egu_bank.lef > $(HANDOFF_BAD_DIR)/wrong_size.lef
	@grep -q '^  PIN in_credit_renamed$$' $(HANDOFF_BAD_DIR)/renamed_pin.lef && grep -q '^  SIZE .* BY 100 ;' $(HANDOFF_BAD_DIR)/wrong_size.lef \
	  || { echo "handoff-read-bad: the LEF copies were not changed"; exit 1; }
	@echo "handoff-read-bad: egu_bank abstract SS with in_credit renamed in the LEF"
	@! env $(handoff_read_env) READ_LEVEL=egu_bank READ_CORNER=SS READ_VIEW_DIR=$(HANDOFF_DIR)/egu_bank \
	  READ_OUT_DIR=$(HANDOFF_BAD_DIR) READ_LEF=$(HANDOFF_BAD_DIR)/renamed_pin.lef \
	  openroad -exit -no_init -no_splash scripts/handoff_read/abstract.tcl > $(HANDOFF_BAD_DIR)/abstract.log 2>&1
	@grep -q '^abstract read: pins in the LEF only: 1 in_credit_renamed$$' $(HANDOFF_BAD_DIR)/abstract.log \
	  && grep -q '^abstract read: pins in the Liberty only: 1 in_credit$$' $(HANDOFF_BAD_DIR)/abstract.log \
	  && grep -q '^abstract read: FAIL egu_bank SS: pins differ between LEF and Liberty$$' $(HANDOFF_BAD_DIR)/abstract.log \
	  || { echo "handoff-read-bad: the renamed pin was not caught"; exit 1; }
	@echo "handoff-read-bad: egu_bank gds against a LEF outline 100 um high"
	@! $(HANDOFF_PYTHON) scripts/handoff_read/gds.py --gds $(HANDOFF_DIR)/egu_bank/egu_bank.gds \
	  --lef $(HANDOFF_BAD_DIR)/wrong_size.lef --top egu_bank > $(HANDOFF_BAD_DIR)/gds_size.log 2>&1
	@grep -q '^gds read: FAIL egu_bank: bounding box differs from the LEF outline by more than 1 nm$$' $(HANDOFF_BAD_DIR)/gds_size.log \
	  || { echo "handoff-read-bad: the wrong outline was not caught"; exit 1; }
	@echo "handoff-read-bad: egu_bank gds expecting top cell egu_update"
	@! $(HANDOFF_PYTHON) scripts/handoff_read/gds.py --gds $(HANDOFF_DIR)/egu_bank/egu_bank.gds \
	  --lef $(HANDOFF_DIR)/egu_update/egu_update.lef --top egu_update > $(HANDOFF_BAD_DIR)/gds_name.log 2>&1
	@grep -q '^gds read: FAIL egu_update: top cell egu_bank instead of egu_update' $(HANDOFF_BAD_DIR)/gds_name.log \
	  || { echo "handoff-read-bad: the wrong top cell was not caught"; exit 1; }
	@echo "handoff-read-bad: every planted fault failed its read, as it should"

# Check the partitions' port budgets against the top's timing at their pins, in each mode
.PHONY: port-budgets port-budgets-bad

# Every port must lie inside its budget with this many ps to spare, at both grades
PORT_BUDGET_SPARE := 20
PORT_BUDGET_STRICT := --strict --spare $(PORT_BUDGET_SPARE)
port_budget_run = python3 scripts/port_budgets.py --partition $(1) --sdc $(BUILD)/$(1)/handoff/$(1)_$(2).sdc \
  --reference $(BUILD)/$(1)/handoff/$(1)_reference_$(2).csv --port-slack $(BUILD)/$(1)/handoff/$(1)_port_slack_$(2).csv \
  --top-pins $(BUILD)/nereid_egu/handoff/nereid_egu_partition_pins_$(2).csv $(PORT_BUDGET_STRICT)

port-budgets: $(foreach level,$(LEVELS),$(BUILD)/$(level)/handoff/handoff.done)
	@failed=""; \
	for partition in $(HANDOFF_PARTITIONS); do for mode in $(HANDOFF_MODES); do \
	  mkdir -p $(HANDOFF_DIR)/$$partition; \
	  $(call port_budget_run,$${partition},$${mode}) --output $(HANDOFF_DIR)/$$partition/$${partition}_budgets_$$mode.csv \
	    || failed="$$failed $$partition:$$mode"; done; done; \
	if [ -n "$$failed" ]; then echo "port-budgets: FAIL at$$failed"; exit 1; fi; echo "port-budgets: PASS"

# Budgets cut to a third must fail, and so must budgets that leave the closest port under its spare
port-budgets-bad: $(foreach level,$(LEVELS),$(BUILD)/$(level)/handoff/handoff.done)
	@mkdir -p $(BUILD)/port_budgets_bad
	@if $(call port_budget_run,egu_bank,func) --scale 0.33 --output $(BUILD)/port_budgets_bad/egu_bank_budgets_func.csv \
	    > $(BUILD)/port_budgets_bad/egu_bank.log; then \
	  cat $(BUILD)/port_budgets_bad/egu_bank.log; echo "port-budgets-bad: the check passed budgets cut to a third"; exit 1; fi
	@grep -q '^port budgets: FAIL egu_bank' $(BUILD)/port_budgets_bad/egu_bank.log \
	  || { cat $(BUILD)/port_budgets_bad/egu_bank.log; echo "port-budgets-bad: no budget failure reported"; exit 1; }
	@grep '^port budgets: FAIL' $(BUILD)/port_budgets_bad/egu_bank.log
	@echo "port-budgets-bad: the check failed at budgets cut to a third, as it should"
	@$(call port_budget_run,egu_bank,func) --output $(BUILD)/port_budgets_bad/egu_bank_budgets_closest.csv \
	  > $(BUILD)/port_budgets_bad/egu_bank_closest.log || { cat $(BUILD)/port_budgets_bad/egu_bank_closest.log; exit 1; }
	@closest=$$(sed -n 's/^port budgets: PASS .* by \(-\?[0-9.]*\) ps$$/\1/p' $(BUILD)/port_budgets_bad/egu_bank_closest.log); \
	  test -n "$$closest" || { echo "port-budgets-bad: no closest port in the passing run"; exit 1; }; \
	  shift=$$(awk "BEGIN { print $$closest - $(PORT_BUDGET_SPARE) / 2 }"); \
	  echo "port-budgets-bad: every bank budget $$shift ps shorter, leaving the closest port $(PORT_BUDGET_SPARE) / 2 ps"; \
	  if $(call port_budget_run,egu_bank,func) --shift $$shift --output $(BUILD)/port_budgets_bad/egu_bank_budgets_spare.csv \
	    > $(BUILD)/port_budgets_bad/egu_bank_spare.log; then \
	    cat $(BUILD)/port_budgets_bad/egu_bank_spare.log; echo "port-budgets-bad: the check passed a port under its spare"; exit 1; fi
	@grep -q '^port budgets: FAIL egu_bank: at [0-9]* ports the top leaves less than $(PORT_BUDGET_SPARE).0 ps' $(BUILD)/port_budgets_bad/egu_bank_spare.log \
	  || { cat $(BUILD)/port_budgets_bad/egu_bank_spare.log; echo "port-budgets-bad: no spare failure reported"; exit 1; }
	@grep '^port budgets: FAIL' $(BUILD)/port_budgets_bad/egu_bank_spare.log
	@echo "port-budgets-bad: the check failed on a port inside its budget by less than $(PORT_BUDGET_SPARE) ps, as it should"

# Static IR drop of each level with the specification's macro figures scaled from 800 MHz to the grade's
# clock, which the sign-off command counts at their 800 MHz values while the cells follow the clock.
# The figures that it adds are 4 x 1.5 + 1.0 mW in a bank and 2 x 1.8 mW in the update partition, and the
# top counts every partition's own total.
.PHONY: ir-estimate ir-estimate-bad
IR_RATIO := $(shell awk 'BEGIN { print 1250 / $(GRADE_PERIOD_PS) }')
ir_limit_egu_bank := 0.5
ir_limit_egu_update := 0.5
ir_limit_nereid_egu := 1.5
ir_fixed_egu_bank := 7.0
ir_fixed_egu_update := 3.6
ir_fixed_nereid_egu := 31.6
ir_estimate_run = python3 scripts/ir_estimate.py $(1) --limit $(ir_limit_$(2)) --factor $(IR_RATIO) --fixed-mw $(ir_fixed_$(2))

ir-estimate:
	@failed=""; \
	$(foreach level,$(LEVELS),$(call ir_estimate_run,$(BUILD)/signoff/$(level)/report.json,$(level)) || failed="$$failed $(level)"; ) \
	if [ -n "$$failed" ]; then echo "ir-estimate: FAIL at$$failed"; exit 1; fi; echo "ir-estimate: PASS"

# A bank report with 0.42% on VSS must fail at 1.25 times the clock
ir-estimate-bad:
	@! python3 scripts/ir_estimate.py tests/cases/ir_estimate_bad/report.json --limit 0.5 --factor 1.25
	@echo "ir-estimate-bad: the check failed on a drop that the faster clock takes past the limit, as it should"

# Hold gap g of each level: the ECO stage's hold at FF against the sign-off run's, at the same ends
# It measures the gap that the repair margin R of the ECO stage counts in, and needs make signoff first.
.PHONY: hold-gap hold-gap-bad
hold-gap:
	@for level in $(LEVELS); do \
	  python3 scripts/hold_gap.py --level $$level$(GRADE_SUFFIX) --stage $(BUILD)/$$level/reports/4_eco_hold_ff_ends.rpt \
	    --signoff $(BUILD)/signoff/$$level/timing/func/FF/sta.tsv || exit 1; done

# An empty list of the stage's ends must fail
hold-gap-bad:
	@! python3 scripts/hold_gap.py --level empty --stage /dev/null --signoff tests/cases/hold_gap_bad/sta.tsv
	@echo "hold-gap-bad: the measurement failed on an empty list of ends, as it should"

# Cells of every level by class, over every instance
.PHONY: cell-counts
cell-counts:
	python3 scripts/cell_counts.py --signoff $(BUILD)/signoff $(foreach level,$(LEVELS),$(BUILD)/$(level)/5_final.def)

# Sign off every level, then run the project's checks and list every failure
# The partitions are judged side by side and the top after them, because the top's drop analysis
# takes their power from their runs.
SIGNOFF_JOBS := 7
SIGNOFF_RECORD := --record
OWN_CHECKS := check-final-egu_bank check-final-egu_update check-final-nereid_egu check-floorplan-bad \
  check-spares-egu_bank check-spares-egu_update check-spares-nereid_egu check-spares-bad \
  scan-shift scan-shift-bad reset-check reset-check-bad flat-timing flat-timing-bad \
  latency latency-netlist latency-netlist-bad port-budgets port-budgets-bad \
  equivalence-egu_bank-routed equivalence-egu_bank-routed-bad \
  $(if $(GRADE_SUFFIX),ir-estimate ir-estimate-bad)

signoff_level = signoff run signoff/$(1).toml $(GRADE_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/$(1) \
  > $(BUILD)/signoff/$(1).log 2>&1

signoff: all
	@failed=""; \
	mkdir -p $(BUILD)/signoff; \
	echo "signoff: egu_bank and egu_update, logs in $(BUILD)/signoff"; \
	( $(call signoff_level,egu_bank) ) & bank=$$!; \
	( $(call signoff_level,egu_update) ) & update=$$!; \
	wait $$bank; wait $$update; \
	echo "signoff: nereid_egu, log in $(BUILD)/signoff"; \
	$(call signoff_level,nereid_egu); \
	for level in $(LEVELS); do \
	  grep -E '^(FAIL|OPEN) |^ +fail |^SIGNOFF ' $(BUILD)/signoff/$$level.log; \
	  grep -q "^SIGNOFF PASS $$level$(GRADE_SUFFIX):" $(BUILD)/signoff/$$level.log \
	    || failed="$$failed signoff:$$level($$(grep -o '^SIGNOFF [A-Z]*' $(BUILD)/signoff/$$level.log | tail -n 1 | cut -d' ' -f2))"; done; \
	for check in $(OWN_CHECKS); do \
	  echo "signoff: own check $$check"; \
	  $(MAKE) --no-print-directory $$check > $(BUILD)/signoff/$$check.log 2>&1 || failed="$$failed $$check"; \
	  tail -n 3 $(BUILD)/signoff/$$check.log; done; \
	if [ -n "$$failed" ]; then echo "signoff: not signed off:$$failed"; exit 1; fi; \
	echo "signoff: SIGNOFF PASS at every level, and every own check passed"

# Protocol models, outside CI
model:
	$(MAKE) -C model model

# Constraints and taps of every level before routing
early: place-egu_bank synth-egu_update synth-nereid_egu
	signoff run signoff/egu_bank.toml $(GRADE_SIGNOFF) --early $(BUILD)/egu_bank/2_place.def --out $(BUILD)/signoff/egu_bank.early
	signoff run signoff/egu_update.toml $(GRADE_SIGNOFF) --early $(BUILD)/egu_update/synth/synth.v --out $(BUILD)/signoff/egu_update.early
	signoff run signoff/nereid_egu.toml $(GRADE_SIGNOFF) --early $(BUILD)/nereid_egu/synth/synth.v --out $(BUILD)/signoff/nereid_egu.early

# The checks that run at every landing
ci:
	.ci/run

# The README's picture, from the top's layout picture
doc/images/nereid_egu$(GRADE_SUFFIX)_routed.png: $(BUILD)/nereid_egu/reports/5_final.png
	mkdir -p $(@D)
	convert $< -resize 640x $@
