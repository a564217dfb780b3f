# Nereid-EGU build

SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/synth.mk
include tools/layout.mk
include tools/eqcheck.mk
include tools/bench.mk
include tools/checks.mk

LEVELS := egu_bank egu_update nereid_egu

.PHONY: all model ci early check-floorplan-ci handoff signoff

# Every level to its GDS, the partitions' views, and the README's picture
all: final abstract doc/images/nereid_egu_routed.png

# Hand-off views: the top's GDS, LEF, Liberty at each corner, netlist, SPEF and SDC, and the same of each partition
HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := SS TT FF

handoff: final abstract $(LAYOUT_BUILD)/nereid_egu/views/abstract.done
	@for level in $(LEVELS); do \
	  folder=$(HANDOFF_DIR)/$$level; rm -rf $$folder; mkdir -p $$folder; \
	  cp build/$$level/5_final.gds $$folder/$$level.gds; \
	  cp build/$$level/views/$$level.lef $$folder/$$level.lef; \
	  for corner in $(HANDOFF_CORNERS); do cp build/$$level/views/$${level}_$$corner.lib $$folder/; done; \
	  cp build/$$level/5_final.v $$folder/$$level.v; \
	  cp build/$$level/5_final.spef $$folder/$$level.spef; \
	  cp constraints/$${level}_func.sdc constraints/$${level}_shift.sdc $$folder/; \
	  echo "handoff: $$level in $$folder"; ls $$folder; done

# Sign-off of every level from its GDS, then the project's own checks; every failure is listed.
# The partitions are judged side by side, and the top after them, because its drop analysis takes
# their power from their runs.
SIGNOFF_JOBS := 7
SIGNOFF_RECORD := --record
OWN_CHECKS := check-final-egu_bank check-final-egu_update check-final-nereid_egu check-floorplan-bad \
  scan-shift scan-shift-bad reset-check reset-check-bad flat-timing flat-timing-bad \
  latency latency-netlist latency-netlist-bad

signoff_level = signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/$(1) \
  > build/signoff/$(1).log 2>&1

signoff: all handoff
	@failed=""; \
	mkdir -p build/signoff; \
	echo "signoff: egu_bank and egu_update, logs in build/signoff"; \
	( $(call signoff_level,egu_bank) ) & bank=$$!; \
	( $(call signoff_level,egu_update) ) & update=$$!; \
	wait $$bank; wait $$update; \
	echo "signoff: nereid_egu, log in build/signoff"; \
	$(call signoff_level,nereid_egu); \
	for level in $(LEVELS); do \
	  grep -E '^(FAIL|OPEN) |^ +fail |^SIGNOFF ' build/signoff/$$level.log; \
	  grep -q "^SIGNOFF PASS $$level:" build/signoff/$$level.log \
	    || failed="$$failed signoff:$$level($$(grep -o '^SIGNOFF [A-Z]*' build/signoff/$$level.log | tail -n 1 | cut -d' ' -f2))"; done; \
	for check in $(OWN_CHECKS); do \
	  echo "signoff: own check $$check"; \
	  $(MAKE) --no-print-directory $$check > build/signoff/$$check.log 2>&1 || failed="$$failed $$check"; \
	  tail -n 3 build/signoff/$$check.log; done; \
	if [ -n "$$failed" ]; then echo "signoff: not signed off:$$failed"; exit 1; fi; \
	echo "signoff: SIGNOFF PASS at every level, and every own check passed"

# Protocol models, outside CI
model:
	$(MAKE) -C model model

# Constraints and taps of every level before routing
early: place-egu_bank synth-egu_update synth-nereid_egu
	signoff run signoff/egu_bank.toml --early build/egu_bank/2_place.def --out build/signoff/egu_bank.early
	signoff run signoff/egu_update.toml --early build/egu_update/synth/synth.v --out build/signoff/egu_update.early
	signoff run signoff/nereid_egu.toml --early build/nereid_egu/synth/synth.v --out build/signoff/nereid_egu.early

# The checks that run at every landing
ci:
	.ci/run

# The README's picture, from the top's layout picture
doc/images/nereid_egu_routed.png: build/nereid_egu/reports/5_final.png
	mkdir -p $(@D)
	convert $< -resize 640x $@
